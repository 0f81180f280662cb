// ============================================================================
// router_tile.v : bad case, tile default NUM_VCS above the partitions'
// ============================================================================
module router_tile #(
    parameter NUM_VCS = 3
) ();
    router_port u_port_n ();
    router_port u_port_e ();
    router_port u_port_s ();
    router_port u_port_w ();
    router_switch u_switch ();
endmodule
