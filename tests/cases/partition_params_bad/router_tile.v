// ============================================================================
// router_tile.v : bad case, one partition built at another NUM_VCS
// ============================================================================
module router_tile #(
    parameter NUM_VCS = 2
) ();
    router_port #(.NUM_VCS (NUM_VCS)) u_port_n ();
    router_port #(.NUM_VCS (3))       u_port_e ();
    router_port #(.NUM_VCS (NUM_VCS)) u_port_s ();
    router_port #(.NUM_VCS (NUM_VCS)) u_port_w ();
    router_switch #(.NUM_VCS (NUM_VCS)) u_switch ();
endmodule
