# ============================================================================
# router_switch.sdc : switch partition timing constraints
# ============================================================================
# Times in ps, loads in fF. Sign-off names the mode in SIGNOFF_MODE. The
# implementation flow leaves it unset, times the func clock and leaves the
# scan enable and test mode free, so that shift paths get hold repair too.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode       $::env(SIGNOFF_MODE)
    set test_fixed 1
} else {
    set mode       func
    set test_fixed 0
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period [dict get {func 909 shift 10000} $mode]

create_clock -name fabric_clk -period $period [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Both SRAM macros have a typical view only
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only
# Checks scale by their own derate, and a larger hold time is the
# pessimistic one, so hold takes 1.10 as well
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late  -cell_check 1.10 $typical_only

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
if {$test_fixed} {
    set test_value [dict get {func 0 shift 1} $mode]
    # Scan enable and test mode are 0 in func and 1 in shift, where test
    # mode also opens every clock gate.
    set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Partition views are written without drivers, which the timing model
# would count into every arc
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fabric_clk]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set reg_inputs   [get_ports -filter "direction == input"  {fabric_rst_n scan_en test_mode scan_in* p?_arrive_* p?_credit* p?_mark* ctl_*}]
set reg_outputs  [get_ports -filter "direction == output" {scan_out* ctl_*}]
set route_select [get_ports p?_route_*]
set crossbar     [get_ports p?_flit*]
set read_address [get_ports p?_grant_*]
set crc_generate [get_ports p?_tx_*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# In func, each through path's port and switch shares plus 65 ps for the far
# side's skew and OCV fill the period less uncertainty (882 ps). An input is
# given the far share plus 65 ps, an output the period less uncertainty and
# the own share. Signals to and from the ports and the top are register to
# register with the driving side's 250 ps.
#
#   path             port  switch  input  output
#   register         250   567     315    632
#   route select     517   300     582
#   crossbar         300   517     365
#   read address     567   250            632
#   CRC generation   667   150            732
#
# The local port has 400 ps outside the tile and, as the mesh link, 100 ps
# of top-level wire. In shift every port has 4 ns outside.
set usable [expr {$period - 27}]
set inputs [all_inputs -no_clocks]

if {$mode eq "shift"} {
    set_input_delay  {*}$fabric -max 4000 $inputs
    set_output_delay {*}$fabric -max 4000 [all_outputs]
} else {
    set_input_delay  {*}$fabric -max 500                    [get_ports local_in_*]
    set_input_delay  {*}$fabric -max [expr {250 + 65}]      $reg_inputs
    set_input_delay  {*}$fabric -max [expr {517 + 65}]      $route_select
    set_input_delay  {*}$fabric -max [expr {300 + 65}]      $crossbar

    set_output_delay {*}$fabric -max 500                    [get_ports local_out_*]
    set_output_delay {*}$fabric -max [expr {$usable - 250}] $reg_outputs
    set_output_delay {*}$fabric -max [expr {$usable - 250}] $read_address
    set_output_delay {*}$fabric -max [expr {$usable - 150}] $crc_generate
}

# Output hold budget. Every output holds 30 ps past the partition's mean
# clock arrival, so that the top may clock a far register that much later.
set output_hold 30

set_input_delay  {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -min [expr {-$output_hold}] [all_outputs]
