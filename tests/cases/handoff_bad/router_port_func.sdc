source /opt/signoff/sdc.tcl
create_clock -name fabric_clk -period 909 [get_ports fabric_clk]
set_input_delay 315 -clock fabric_clk [get_ports ctl_link_up]
set_output_delay 277 -clock fabric_clk [get_ports ctl_poisoned]
set_load 5 [get_ports ctl_poisoned]
