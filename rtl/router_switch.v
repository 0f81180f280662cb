// ============================================================================
// router_switch.v : switch partition with allocators, crossbar and local port
// ============================================================================
`ifndef ROUTER_NUM_VCS
`define ROUTER_NUM_VCS 2
`endif

module router_switch #(
    parameter NUM_VCS = `ROUTER_NUM_VCS,
    parameter VC_BITS = (NUM_VCS > 2) ? 2 : 1
) (
    input  wire                 fabric_clk,
    input  wire                 fabric_rst_n,
    // scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                 scan_en,
    input  wire [15:0]          scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                 test_mode,
    output wire [15:0]          scan_out,

    // north port
    input  wire                 pn_arrive_valid,
    input  wire [VC_BITS-1:0]   pn_arrive_vc,
    input  wire                 pn_arrive_tail,
    input  wire [NUM_VCS-1:0]   pn_credit,
    input  wire [NUM_VCS-1:0]   pn_mark,
    input  wire                 pn_route_valid,
    input  wire [VC_BITS-1:0]   pn_route_vc,
    input  wire [2:0]           pn_route_port,
    input  wire                 pn_route_epoch,
    input  wire [271:0]         pn_flit,
    output wire                 pn_grant_valid,
    output wire [VC_BITS-1:0]   pn_grant_vc,
    output wire                 pn_tx_valid,
    output wire [VC_BITS-1:0]   pn_tx_vc,
    output wire [271:0]         pn_tx_flit,
    output wire [NUM_VCS-1:0]   pn_tx_mark,

    // east port
    input  wire                 pe_arrive_valid,
    input  wire [VC_BITS-1:0]   pe_arrive_vc,
    input  wire                 pe_arrive_tail,
    input  wire [NUM_VCS-1:0]   pe_credit,
    input  wire [NUM_VCS-1:0]   pe_mark,
    input  wire                 pe_route_valid,
    input  wire [VC_BITS-1:0]   pe_route_vc,
    input  wire [2:0]           pe_route_port,
    input  wire                 pe_route_epoch,
    input  wire [271:0]         pe_flit,
    output wire                 pe_grant_valid,
    output wire [VC_BITS-1:0]   pe_grant_vc,
    output wire                 pe_tx_valid,
    output wire [VC_BITS-1:0]   pe_tx_vc,
    output wire [271:0]         pe_tx_flit,
    output wire [NUM_VCS-1:0]   pe_tx_mark,

    // south port
    input  wire                 ps_arrive_valid,
    input  wire [VC_BITS-1:0]   ps_arrive_vc,
    input  wire                 ps_arrive_tail,
    input  wire [NUM_VCS-1:0]   ps_credit,
    input  wire [NUM_VCS-1:0]   ps_mark,
    input  wire                 ps_route_valid,
    input  wire [VC_BITS-1:0]   ps_route_vc,
    input  wire [2:0]           ps_route_port,
    input  wire                 ps_route_epoch,
    input  wire [271:0]         ps_flit,
    output wire                 ps_grant_valid,
    output wire [VC_BITS-1:0]   ps_grant_vc,
    output wire                 ps_tx_valid,
    output wire [VC_BITS-1:0]   ps_tx_vc,
    output wire [271:0]         ps_tx_flit,
    output wire [NUM_VCS-1:0]   ps_tx_mark,

    // west port
    input  wire                 pw_arrive_valid,
    input  wire [VC_BITS-1:0]   pw_arrive_vc,
    input  wire                 pw_arrive_tail,
    input  wire [NUM_VCS-1:0]   pw_credit,
    input  wire [NUM_VCS-1:0]   pw_mark,
    input  wire                 pw_route_valid,
    input  wire [VC_BITS-1:0]   pw_route_vc,
    input  wire [2:0]           pw_route_port,
    input  wire                 pw_route_epoch,
    input  wire [271:0]         pw_flit,
    output wire                 pw_grant_valid,
    output wire [VC_BITS-1:0]   pw_grant_vc,
    output wire                 pw_tx_valid,
    output wire [VC_BITS-1:0]   pw_tx_vc,
    output wire [271:0]         pw_tx_flit,
    output wire [NUM_VCS-1:0]   pw_tx_mark,

    // local port
    input  wire                 local_in_valid,
    input  wire [VC_BITS-1:0]   local_in_vc,
    input  wire [271:0]         local_in_flit,
    input  wire [NUM_VCS-1:0]   local_in_credit,
    input  wire                 local_in_up,
    output wire                 local_out_valid,
    output wire [VC_BITS-1:0]   local_out_vc,
    output wire [271:0]         local_out_flit,
    output wire [NUM_VCS-1:0]   local_out_credit,
    output wire                 local_out_up,

    // control
    input  wire [3:0]           ctl_link_up,
    input  wire [3:0]           ctl_link_dead,
    input  wire [4:0]           ctl_live_mask,
    input  wire [1:0]           ctl_table_valid,
    input  wire                 ctl_tbl_we,
    input  wire                 ctl_tbl_slot,
    input  wire [7:0]           ctl_tbl_addr,
    input  wire [31:0]          ctl_tbl_wdata,
    input  wire                 ctl_inject_epoch,
    input  wire                 ctl_change_active,
    // the local input row is always taken as delivered
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [24:0]          ctl_turn_old,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]           ctl_peer_ready,
    input  wire                 ctl_local_ready,
    output wire                 ctl_retired,
    output wire [4:0]           ctl_discard,
    output wire                 ctl_poisoned
);

    localparam SLOTS = 5 * NUM_VCS;

    // local receive register
    reg                  rx_valid;
    reg  [VC_BITS-1:0]   rx_vc;
    reg  [271:0]         rx_flit;
    reg  [NUM_VCS-1:0]   rx_credit;
    reg                  rx_up;
    reg                  local_ready;
    wire                 rx_clk;
    wire                 local_link_up;

    // local input unit
    wire                 local_arrive_valid;
    wire [VC_BITS-1:0]   local_arrive_vc;
    wire                 local_arrive_tail;
    wire                 local_route_valid;
    wire [VC_BITS-1:0]   local_route_vc;
    wire [2:0]           local_route_port;
    wire                 local_route_epoch;
    wire [271:0]         local_read_flit;
    wire [NUM_VCS-1:0]   local_credit_out;

    // inputs, index i
    wire [4:0]           arrive_valid;
    wire [5*VC_BITS-1:0] arrive_vc;
    wire [4:0]           arrive_tail;
    wire [4:0]           route_valid;
    wire [5*VC_BITS-1:0] route_vc;
    wire [14:0]          route_port;
    wire [4:0]           route_epoch;
    wire [5*272-1:0]     flit_in;
    wire [4*NUM_VCS-1:0] mark_in;

    // outputs, index o
    wire [4:0]           link_up;
    wire [4:0]           link_down;
    reg  [4:0]           output_up;
    reg  [4:0]           output_down;
    wire [SLOTS-1:0]     credit_return;

    // input VC state, index i*NUM_VCS+v
    wire [SLOTS-1:0]     flit_ready;
    wire [SLOTS-1:0]     flit_tail;
    wire [SLOTS-1:0]     flit_take;
    wire [5*SLOTS-1:0]   route_target;
    wire [SLOTS-1:0]     route_discard;
    wire [SLOTS-1:0]     route_head_epoch;
    wire [SLOTS-1:0]     route_pop;

    // grant register
    wire [4:0]           grant_valid;
    wire [5*VC_BITS-1:0] grant_vc;
    wire [24:0]          grant_output;
    wire [24:0]          pop_target;
    wire [4:0]           pop_epoch;

    // markers, the local one kept for retirement only
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SLOTS-1:0]     mark_out;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2*SLOTS-1:0]   new_blocked;

    // switch traversal, the local mark field not forwarded
    wire [24:0]          st_source;
    wire [4:0]           st_valid;
    wire [5*VC_BITS-1:0] st_vc;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5*272-1:0]     st_flit;
    /* verilator lint_on UNUSEDSIGNAL */

    // local transmit register
    reg                  tx_valid;
    reg  [VC_BITS-1:0]   tx_vc;
    reg  [268:0]         tx_flit;
    reg  [NUM_VCS-1:0]   tx_credit;
    wire                 tx_clk;
    wire                 tx_open;

    // packets cut after their tail was granted, index i
    wire [4:0]           discard_grant;
    reg  [3:0]           select_tail;
    reg  [4:0]           output_up_past;
    reg                  local_up_oldest;
    reg  [4:0]           local_source;
    reg  [4:0]           discard_hold;
    reg  [4:0]           discard_mesh;
    reg  [4:0]           discard_all;
    reg  [3:0]           tail_granted;
    reg  [4:0]           cut_mesh;
    wire [4:0]           cut_local;

    genvar gi;
    genvar gv;

    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Local receive
    // ------------------------------------------------------------------------
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            rx_valid    <= 1'b0;
            rx_vc       <= {VC_BITS{1'b0}};
            rx_credit   <= {NUM_VCS{1'b0}};
            rx_up       <= 1'b0;
            local_ready <= 1'b0;
        end else begin
            rx_valid    <= local_in_valid;
            rx_vc       <= local_in_vc;
            rx_credit   <= local_in_credit;
            rx_up       <= local_in_up;
            local_ready <= ctl_local_ready;
        end
    end

    clock_gate u_rx_gate (
        .clk       (fabric_clk),
        .enable    (local_in_valid),
        .test_mode (test_mode),
        .gated_clk (rx_clk)
    );

    always @(posedge rx_clk) begin
        rx_flit <= local_in_flit;
    end

    assign local_out_up  = local_ready;
    assign local_link_up = local_ready & rx_up;

    input_unit #(
        .NUM_VCS     (NUM_VCS),
        .STAMP_EPOCH (1)
    ) u_local_input (
        .clk          (fabric_clk),
        .rst_n        (fabric_rst_n),
        .test_mode    (test_mode),
        .wr_valid     (rx_valid & local_link_up),
        .wr_vc        (rx_vc),
        .wr_flit      (rx_flit),
        .link_up      (local_link_up),
        .credit_hold  (1'b0),
        .stamp_epoch  (ctl_inject_epoch),
        .arrive_valid (local_arrive_valid),
        .arrive_vc    (local_arrive_vc),
        .arrive_tail  (local_arrive_tail),
        .route_valid  (local_route_valid),
        .route_vc     (local_route_vc),
        .route_port   (local_route_port),
        .route_epoch  (local_route_epoch),
        .grant_valid  (grant_valid[4]),
        .grant_vc     (grant_vc[4*VC_BITS +: VC_BITS]),
        .rd_flit      (local_read_flit),
        .credit_out   (local_credit_out),
        .live_mask    (ctl_live_mask),
        .table_valid  (ctl_table_valid),
        .tbl_we       (ctl_tbl_we),
        .tbl_slot     (ctl_tbl_slot),
        .tbl_addr     (ctl_tbl_addr),
        .tbl_wdata    (ctl_tbl_wdata),
        .poisoned     (ctl_poisoned)
    );

    // ------------------------------------------------------------------------
    // Input and output vectors
    // ------------------------------------------------------------------------
    assign arrive_valid = {local_arrive_valid, pw_arrive_valid, ps_arrive_valid, pe_arrive_valid, pn_arrive_valid};
    assign arrive_vc    = {local_arrive_vc, pw_arrive_vc, ps_arrive_vc, pe_arrive_vc, pn_arrive_vc};
    assign arrive_tail  = {local_arrive_tail, pw_arrive_tail, ps_arrive_tail, pe_arrive_tail, pn_arrive_tail};
    assign route_valid  = {local_route_valid, pw_route_valid, ps_route_valid, pe_route_valid, pn_route_valid};
    assign route_vc     = {local_route_vc, pw_route_vc, ps_route_vc, pe_route_vc, pn_route_vc};
    assign route_port   = {local_route_port, pw_route_port, ps_route_port, pe_route_port, pn_route_port};
    assign route_epoch  = {local_route_epoch, pw_route_epoch, ps_route_epoch, pe_route_epoch, pn_route_epoch};
    assign flit_in      = {local_read_flit, pw_flit, ps_flit, pe_flit, pn_flit};
    assign mark_in      = {pw_mark, ps_mark, pe_mark, pn_mark};
    assign credit_return = {rx_credit, pw_credit, ps_credit, pe_credit, pn_credit};

    // the local output is UP and DOWN with the NI
    assign link_up   = {rx_up, ctl_link_up & ~ctl_link_dead};
    assign link_down = {~rx_up, ctl_link_dead};

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            output_up   <= 5'd0;
            output_down <= 5'd0;
        end else begin
            output_up   <= link_up;
            output_down <= link_down;
        end
    end

    // ------------------------------------------------------------------------
    // Flit and route queues
    // ------------------------------------------------------------------------
    generate
        for (gi = 0; gi < 5; gi = gi + 1) begin : g_input
            for (gv = 0; gv < NUM_VCS; gv = gv + 1) begin : g_vc
                localparam [VC_BITS-1:0] VC = gv;
                localparam               SLOT = gi * NUM_VCS + gv;

                flit_queue u_flit_queue (
                    .clk         (fabric_clk),
                    .rst_n       (fabric_rst_n),
                    .arrive      (arrive_valid[gi] && arrive_vc[gi*VC_BITS +: VC_BITS] == VC),
                    .arrive_tail (arrive_tail[gi]),
                    .take        (flit_take[SLOT]),
                    .ready       (flit_ready[SLOT]),
                    .head_tail   (flit_tail[SLOT])
                );

                route_queue u_route_queue (
                    .clk          (fabric_clk),
                    .rst_n        (fabric_rst_n),
                    .push         (route_valid[gi] && route_vc[gi*VC_BITS +: VC_BITS] == VC),
                    .push_port    (route_port[gi*3 +: 3]),
                    .push_epoch   (route_epoch[gi]),
                    .pop          (route_pop[SLOT]),
                    .head_target  (route_target[SLOT*5 +: 5]),
                    .head_discard (route_discard[SLOT]),
                    .head_epoch   (route_head_epoch[SLOT])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------
    switch_allocator #(
        .NUM_VCS (NUM_VCS)
    ) u_allocator (
        .clk           (fabric_clk),
        .rst_n         (fabric_rst_n),
        .flit_ready    (flit_ready),
        .flit_tail     (flit_tail),
        .route_target  (route_target),
        .route_discard (route_discard),
        .route_epoch   (route_head_epoch),
        .flit_take     (flit_take),
        .route_pop     (route_pop),
        .link_up       (link_up),
        .output_up     (output_up),
        .output_down   (output_down),
        .credit_return (credit_return),
        .new_blocked   (new_blocked),
        .grant_valid   (grant_valid),
        .grant_vc      (grant_vc),
        .grant_output  (grant_output),
        .pop_target    (pop_target),
        .pop_epoch     (pop_epoch),
        .discard       (discard_grant)
    );

    output_markers #(
        .NUM_VCS (NUM_VCS)
    ) u_markers (
        .clk            (fabric_clk),
        .rst_n          (fabric_rst_n),
        .push_valid     (route_valid),
        .push_vc        (route_vc),
        .push_port      (route_port),
        .push_epoch     (route_epoch),
        .pop_target     (pop_target),
        .pop_vc         (grant_vc),
        .pop_epoch      (pop_epoch),
        .mark_in        (mark_in),
        .change_active  (ctl_change_active),
        .inject_epoch   (ctl_inject_epoch),
        .output_down    (output_down),
        .turn_old       (ctl_turn_old[19:0]),
        .peer_ready     (ctl_peer_ready),
        .mark_out       (mark_out),
        .new_blocked    (new_blocked),
        .retired        (ctl_retired)
    );

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------
    crossbar #(
        .NUM_VCS (NUM_VCS)
    ) u_crossbar (
        .clk          (fabric_clk),
        .rst_n        (fabric_rst_n),
        .test_mode    (test_mode),
        .grant_output (grant_output),
        .grant_vc     (grant_vc),
        .flit_in      (flit_in),
        .source       (st_source),
        .st_valid     (st_valid),
        .st_vc        (st_vc),
        .st_flit      (st_flit)
    );

    assign pn_grant_valid = grant_valid[0];
    assign pn_grant_vc    = grant_vc[0*VC_BITS +: VC_BITS];
    assign pn_tx_valid    = st_valid[0];
    assign pn_tx_vc       = st_vc[0*VC_BITS +: VC_BITS];
    assign pn_tx_flit     = st_flit[0*272 +: 272];
    assign pn_tx_mark     = mark_out[0*NUM_VCS +: NUM_VCS];

    assign pe_grant_valid = grant_valid[1];
    assign pe_grant_vc    = grant_vc[1*VC_BITS +: VC_BITS];
    assign pe_tx_valid    = st_valid[1];
    assign pe_tx_vc       = st_vc[1*VC_BITS +: VC_BITS];
    assign pe_tx_flit     = st_flit[1*272 +: 272];
    assign pe_tx_mark     = mark_out[1*NUM_VCS +: NUM_VCS];

    assign ps_grant_valid = grant_valid[2];
    assign ps_grant_vc    = grant_vc[2*VC_BITS +: VC_BITS];
    assign ps_tx_valid    = st_valid[2];
    assign ps_tx_vc       = st_vc[2*VC_BITS +: VC_BITS];
    assign ps_tx_flit     = st_flit[2*272 +: 272];
    assign ps_tx_mark     = mark_out[2*NUM_VCS +: NUM_VCS];

    assign pw_grant_valid = grant_valid[3];
    assign pw_grant_vc    = grant_vc[3*VC_BITS +: VC_BITS];
    assign pw_tx_valid    = st_valid[3];
    assign pw_tx_vc       = st_vc[3*VC_BITS +: VC_BITS];
    assign pw_tx_flit     = st_flit[3*272 +: 272];
    assign pw_tx_mark     = mark_out[3*NUM_VCS +: NUM_VCS];

    // ------------------------------------------------------------------------
    // Local transmit
    // ------------------------------------------------------------------------
    // The word registered while local_in_up is low carries no flit and no
    // credit, so the pin itself gates the register. Flits granted before the
    // allocator saw the NI leave arrive up to four cycles after the pin fell,
    // also when it has risen again, and are dropped too.
    assign tx_open = local_in_up & rx_up & output_up[4] & output_up_past[4] & local_up_oldest;

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            tx_valid  <= 1'b0;
            tx_vc     <= {VC_BITS{1'b0}};
            tx_credit <= {NUM_VCS{1'b0}};
        end else begin
            tx_valid  <= st_valid[4] & tx_open;
            tx_vc     <= st_vc[4*VC_BITS +: VC_BITS];
            tx_credit <= local_credit_out & {NUM_VCS{local_in_up}};
        end
    end

    clock_gate u_tx_gate (
        .clk       (fabric_clk),
        .enable    (st_valid[4]),
        .test_mode (test_mode),
        .gated_clk (tx_clk)
    );

    // the mark field is driven as 0 towards the NI
    always @(posedge tx_clk) begin
        tx_flit <= {st_flit[4*272+271], st_flit[4*272 +: 268]};
    end

    assign local_out_valid  = tx_valid;
    assign local_out_vc     = tx_vc;
    assign local_out_flit   = {tx_flit[268], 3'b000, tx_flit[267:0]};
    assign local_out_credit = tx_credit;

    // ------------------------------------------------------------------------
    // Discards
    // ------------------------------------------------------------------------
    // A tail that is dropped at a transmit register ends a packet that the
    // allocator no longer counts, so it is counted here for the input that
    // sent it. The count goes into the slot of the tail's own grant, which
    // that input cannot have used for a discard, and the allocator's counts
    // are delayed to meet it. A mesh port's drop is known a cycle before TX
    // from output_up and link_up, and the local one at TX from tx_open.
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            select_tail     <= 4'd0;
            output_up_past  <= 5'd0;
            local_up_oldest <= 1'b0;
            local_source    <= 5'd0;
            discard_hold    <= 5'd0;
            discard_mesh    <= 5'd0;
            discard_all     <= 5'd0;
        end else begin
            select_tail     <= tail_granted;
            output_up_past  <= output_up;
            local_up_oldest <= output_up_past[4];
            local_source    <= st_source[20 +: 5];
            discard_hold    <= discard_grant;
            discard_mesh    <= discard_hold | cut_mesh;
            discard_all     <= discard_mesh | cut_local;
        end
    end

    always @(*) begin : b_tail_granted
        integer i;
        integer o;
        for (o = 0; o < 4; o = o + 1) begin
            tail_granted[o] = 1'b0;
            for (i = 0; i < 5; i = i + 1) begin
                tail_granted[o] = tail_granted[o] | (grant_output[i*5+o] & pop_target[i*5+o]);
            end
        end
    end

    always @(*) begin : b_cut_mesh
        integer i;
        integer o;
        for (i = 0; i < 5; i = i + 1) begin
            cut_mesh[i] = 1'b0;
            for (o = 0; o < 4; o = o + 1) begin
                cut_mesh[i] = cut_mesh[i] |
                              (st_source[o*5+i] & select_tail[o] &
                               ~(output_up_past[o] & output_up[o] & link_up[o]));
            end
        end
    end

    assign cut_local   = local_source & {5{st_valid[4] & st_flit[4*272+257] & ~tx_open}};
    assign ctl_discard = discard_all;

endmodule
