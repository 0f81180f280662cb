# ============================================================================
# router_tile.sdc : tile top level timing constraints
# ============================================================================
# Times in ps, loads in fF. Sign-off names the mode in SIGNOFF_MODE. The
# implementation flow leaves it unset, times the func clocks and leaves the
# scan enable and test mode free, so that shift paths get hold repair too.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode       $::env(SIGNOFF_MODE)
    set test_fixed 1
} else {
    set mode       func
    set test_fixed 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set fabric_period [dict get {func 909  shift 10000} $mode]
set sb_period     [dict get {func 5000 shift 10000} $mode]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
create_clock -name sb_clk     -period $sb_period     [get_ports sb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The engine's distance-vector SRAM has a typical view only. The partitions'
# views come at the slow, fast and typical corners and need no extra derate.
set typical_only [get_lib_cells */fakeram7_256x32]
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
} else {
    # The flow leaves both free for the hold repair of shift paths. Their
    # setup is judged in shift, at 10 ns, and not at the func clock.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Constant partition outputs
# ----------------------------------------------------------------------------
# With two VCs the third marker bit of each mesh link, every marker bit that
# a port hands to the switch and the markers of the local port are tied low
# inside the partitions, whose views therefore have no arc to these pins.
set tied {u_switch/local_out_flit[268] u_switch/local_out_flit[269] u_switch/local_out_flit[270]}
foreach port {u_port_n u_port_e u_port_s u_port_w} {
    lappend tied $port/link_out_flit\[270\] $port/sw_flit\[268\] $port/sw_flit\[269\] $port/sw_flit\[270\]
}
# The partition pins above are constant 0
set_case_analysis 0 [get_pins $tied]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set fabric   [at_mean_arrival fabric_clk]
set sideband [at_mean_arrival sb_clk]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set mesh_inputs      [get_ports {n_in_* e_in_* s_in_* w_in_*}]
set mesh_outputs     [get_ports {n_out_* e_out_* s_out_* w_out_*}]
set local_inputs     [get_ports local_in_*]
set local_outputs    [get_ports local_out_*]
set ahb_inputs       [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs      [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set sideband_inputs  [get_ports {?_sb_in_valid ?_sb_in_data* ?_sb_out_ready}]
set sideband_outputs [get_ports {?_sb_in_ready ?_sb_out_valid ?_sb_out_data*}]

# Chains 0 to 53 belong to fabric_clk, 54 and 55 to sb_clk
set fabric_scan_in  {}
set fabric_scan_out {}
for {set chain 0} {$chain < 54} {incr chain} {
    lappend fabric_scan_in  "scan_in\[$chain\]"
    lappend fabric_scan_out "scan_out\[$chain\]"
}
set test_inputs      [get_ports [concat scan_en test_mode $fabric_scan_in]]
set test_outputs     [get_ports $fabric_scan_out]
set sb_test_inputs   [get_ports {scan_in[54] scan_in[55]}]
set sb_test_outputs  [get_ports {scan_out[54] scan_out[55]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each budget is the time outside the tile. The mesh links get the 455 ps of
# the later chip floorplan from the start. Test ports move only in shift,
# so func gives them a nominal 100 ps outside. In shift every port has 4 ns
# outside.
if {$mode eq "shift"} {
    set mesh_delay     4000
    set local_delay    4000
    set ahb_delay      4000
    set sideband_delay 4000
    set test_delay     4000
    set reset_delay    4000
} else {
    set mesh_delay     455
    set local_delay    400
    set ahb_delay      410
    set sideband_delay 2500
    set test_delay     100
    set reset_delay    0
}

set_input_delay  {*}$fabric   -max $mesh_delay     $mesh_inputs
set_input_delay  {*}$fabric   -max $local_delay    $local_inputs
set_input_delay  {*}$fabric   -max $ahb_delay      $ahb_inputs
set_input_delay  {*}$sideband -max $sideband_delay $sideband_inputs
set_input_delay  {*}$fabric   -max $test_delay     $test_inputs
set_input_delay  {*}$sideband -max $test_delay     $sb_test_inputs
set_input_delay  {*}$fabric   -max $reset_delay    [get_ports fabric_rst_n]
set_input_delay  {*}$sideband -max $reset_delay    [get_ports sb_rst_n]

set_output_delay {*}$fabric   -max $mesh_delay     $mesh_outputs
set_output_delay {*}$fabric   -max $local_delay    $local_outputs
set_output_delay {*}$fabric   -max $ahb_delay      $ahb_outputs
set_output_delay {*}$sideband -max $sideband_delay $sideband_outputs
set_output_delay {*}$fabric   -max $test_delay     $test_outputs
set_output_delay {*}$sideband -max $test_delay     $sb_test_outputs

set fabric_inputs [concat $mesh_inputs $local_inputs $ahb_inputs $test_inputs [get_ports fabric_rst_n]]
set sb_inputs     [concat $sideband_inputs $sb_test_inputs [get_ports sb_rst_n]]
set_input_delay  {*}$fabric   -min 0 $fabric_inputs
set_input_delay  {*}$sideband -min 0 $sb_inputs
set_output_delay {*}$fabric   -min 0 [concat $mesh_outputs $local_outputs $ahb_outputs $test_outputs]
set_output_delay {*}$sideband -min 0 [concat $sideband_outputs $sb_test_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both reset pins are asynchronous and each ends at the first stage of its
# own domain's reset synchronizer, within one fabric period after its input
# delay.
set reset_bound [expr {$reset_delay + 909}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {fabric_rst_n sb_rst_n}]
# The synchronizer, not a hold check, covers the asynchronous reset pins
set_false_path -hold -from [get_ports {fabric_rst_n sb_rst_n}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# fabric_clk and sb_clk are asynchronous. Every path between them is a Gray
# FIFO pointer or a request or acknowledge bit into a two-stage synchronizer,
# or a FIFO word or held setting that is read only after such a bit has been
# synchronized. Each is bounded by one fabric period, the shorter clock, so
# that the bits of a pointer arrive within one cycle of each other.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sb_clk]
# Sideband to fabric crossings, bounded as above
set_max_delay 909 -ignore_clock_latency -from [get_clocks sb_clk] -to [get_clocks fabric_clk]
# Crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sb_clk]
# Sideband to fabric crossings have no hold relation either
set_false_path -hold -from [get_clocks sb_clk] -to [get_clocks fabric_clk]
