// ============================================================================
// router_tile.v : bad case, one partition given a parameter
// ============================================================================
`ifndef ROUTER_NUM_VCS
`define ROUTER_NUM_VCS 2
`endif

module router_tile #(
    parameter NUM_VCS = `ROUTER_NUM_VCS
) ();
    router_port u_port_n ();
    router_port #(.NUM_VCS (3)) u_port_e ();
    router_port u_port_s ();
    router_port u_port_w ();
    router_switch u_switch ();
endmodule
