// ============================================================================
// router_tile.v : Kemmerer-RTR mesh router tile top level
// ============================================================================
// VCs per port of the tile and its partitions, which are instantiated
// without parameters as hardened blocks
`ifndef ROUTER_NUM_VCS
`define ROUTER_NUM_VCS 2
`endif

module router_tile #(
    parameter NUM_VCS = `ROUTER_NUM_VCS,
    parameter VC_BITS = (NUM_VCS > 2) ? 2 : 1
) (
    input  wire                 fabric_clk,
    input  wire                 fabric_rst_n,
    input  wire                 sb_clk,
    input  wire                 sb_rst_n,
    input  wire                 scan_en,
    input  wire                 test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [55:0]          scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [55:0]          scan_out,
    output wire                 irq,

    // N link
    input  wire                 n_in_valid,
    input  wire [VC_BITS-1:0]   n_in_vc,
    input  wire [271:0]         n_in_flit,
    input  wire [NUM_VCS-1:0]   n_in_credit,
    input  wire [15:0]          n_in_crc,
    output wire                 n_out_valid,
    output wire [VC_BITS-1:0]   n_out_vc,
    output wire [271:0]         n_out_flit,
    output wire [NUM_VCS-1:0]   n_out_credit,
    output wire [15:0]          n_out_crc,

    // E link
    input  wire                 e_in_valid,
    input  wire [VC_BITS-1:0]   e_in_vc,
    input  wire [271:0]         e_in_flit,
    input  wire [NUM_VCS-1:0]   e_in_credit,
    input  wire [15:0]          e_in_crc,
    output wire                 e_out_valid,
    output wire [VC_BITS-1:0]   e_out_vc,
    output wire [271:0]         e_out_flit,
    output wire [NUM_VCS-1:0]   e_out_credit,
    output wire [15:0]          e_out_crc,

    // S link
    input  wire                 s_in_valid,
    input  wire [VC_BITS-1:0]   s_in_vc,
    input  wire [271:0]         s_in_flit,
    input  wire [NUM_VCS-1:0]   s_in_credit,
    input  wire [15:0]          s_in_crc,
    output wire                 s_out_valid,
    output wire [VC_BITS-1:0]   s_out_vc,
    output wire [271:0]         s_out_flit,
    output wire [NUM_VCS-1:0]   s_out_credit,
    output wire [15:0]          s_out_crc,

    // W link
    input  wire                 w_in_valid,
    input  wire [VC_BITS-1:0]   w_in_vc,
    input  wire [271:0]         w_in_flit,
    input  wire [NUM_VCS-1:0]   w_in_credit,
    input  wire [15:0]          w_in_crc,
    output wire                 w_out_valid,
    output wire [VC_BITS-1:0]   w_out_vc,
    output wire [271:0]         w_out_flit,
    output wire [NUM_VCS-1:0]   w_out_credit,
    output wire [15:0]          w_out_crc,

    // N sideband
    input  wire                 n_sb_in_valid,
    input  wire [15:0]          n_sb_in_data,
    output wire                 n_sb_in_ready,
    output wire                 n_sb_out_valid,
    output wire [15:0]          n_sb_out_data,
    input  wire                 n_sb_out_ready,

    // E sideband
    input  wire                 e_sb_in_valid,
    input  wire [15:0]          e_sb_in_data,
    output wire                 e_sb_in_ready,
    output wire                 e_sb_out_valid,
    output wire [15:0]          e_sb_out_data,
    input  wire                 e_sb_out_ready,

    // S sideband
    input  wire                 s_sb_in_valid,
    input  wire [15:0]          s_sb_in_data,
    output wire                 s_sb_in_ready,
    output wire                 s_sb_out_valid,
    output wire [15:0]          s_sb_out_data,
    input  wire                 s_sb_out_ready,

    // W sideband
    input  wire                 w_sb_in_valid,
    input  wire [15:0]          w_sb_in_data,
    output wire                 w_sb_in_ready,
    output wire                 w_sb_out_valid,
    output wire [15:0]          w_sb_out_data,
    input  wire                 w_sb_out_ready,

    // Local port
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

    // AHB-Lite slave
    input  wire                 ahb_hsel,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0]          ahb_haddr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [1:0]           ahb_htrans,
    input  wire                 ahb_hwrite,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [2:0]           ahb_hsize,
    input  wire [2:0]           ahb_hburst,
    input  wire [3:0]           ahb_hprot,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0]          ahb_hwdata,
    input  wire                 ahb_hready,
    output wire                 ahb_hreadyout,
    output wire                 ahb_hresp,
    output wire [31:0]          ahb_hrdata
);

    // The top's own chains are stitched after synthesis
    assign scan_out[55:48] = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // Each end of a crossing is cleared after the other end has seen the
    // reset, so no end ever samples a pointer that jumps back to 0. The
    // fabric ends therefore wait for the sideband side's view of the fabric
    // reset, echoed back, instead of using the fabric reset itself.
    wire fabric_reset_n;
    wire sb_reset_n;
    wire fabric_reset_n_sb;
    wire sb_reset_n_fabric;
    wire fabric_reset_echo_n;
    wire sb_side_n;
    wire fabric_side_n;
    wire link_reset_n;
    wire sb_down;

    reset_sync u_fabric_reset (
        .clk       (fabric_clk),
        .rst_n_in  (fabric_rst_n),
        .rst_n_out (fabric_reset_n)
    );

    reset_sync u_sb_reset (
        .clk       (sb_clk),
        .rst_n_in  (sb_rst_n),
        .rst_n_out (sb_reset_n)
    );

    sync_bit u_fabric_reset_to_sb (
        .clk   (sb_clk),
        .rst_n (1'b1),
        .d     (fabric_reset_n),
        .q     (fabric_reset_n_sb)
    );

    sync_bit u_sb_reset_to_fabric (
        .clk   (fabric_clk),
        .rst_n (1'b1),
        .d     (sb_reset_n),
        .q     (sb_reset_n_fabric)
    );

    sync_bit u_fabric_reset_echo (
        .clk   (fabric_clk),
        .rst_n (1'b1),
        .d     (fabric_reset_n_sb),
        .q     (fabric_reset_echo_n)
    );

    assign sb_side_n     = sb_reset_n & fabric_reset_n_sb;
    assign fabric_side_n = sb_reset_n_fabric & fabric_reset_echo_n;
    assign link_reset_n  = fabric_reset_n & fabric_side_n;
    assign sb_down       = ~sb_reset_n_fabric;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    wire [7:0]   node_id;
    wire [8:0]   dest_count;
    wire [7:0]   rounds;
    wire [15:0]  hb_period;
    wire [3:0]   hb_miss_limit;
    wire [3:0]   retrain_limit;
    wire [15:0]  retrain_window;
    wire [15:0]  train_timeout;
    wire [24:0]  turn0;
    wire [24:0]  turn1;
    wire         hb_update;
    wire         release_cmd;
    wire [3:0]   bringup;
    wire [7:0]   link_state;
    wire         recompute_event;
    wire [3:0]   retrain;
    wire [3:0]   dispatch_error;
    wire [3:0]   manager_error;
    wire         engine_error;
    wire         engine_irq;
    wire [3:0]   link_event;
    wire [1:0]   table_valid;
    wire         inject_epoch;
    wire         change_active;
    wire [2:0]   engine_state;
    wire [7:0]   epoch;
    reg  [3:0]   crc_error_seen;
    reg  [4:0]   poisoned_seen;
    reg  [4:0]   discard_seen;
    reg  [3:0]   port_up_seen;
    wire [3:0]   crc_error;
    wire [3:0]   head_ignored;

    assign recompute_event = engine_irq | (|link_event);

    wire [3:0]  link_up;

    ahb_regs u_regs (
        .clk             (fabric_clk),
        .rst_n           (fabric_reset_n),
        .test_mode       (test_mode),
        .hsel            (ahb_hsel),
        .haddr           (ahb_haddr[7:2]),
        .htrans          (ahb_htrans),
        .hwrite          (ahb_hwrite),
        .hwdata          (ahb_hwdata),
        .hready          (ahb_hready),
        .hreadyout       (ahb_hreadyout),
        .hresp           (ahb_hresp),
        .hrdata          (ahb_hrdata),
        .node_id         (node_id),
        .dest_count      (dest_count),
        .rounds          (rounds),
        .hb_period       (hb_period),
        .hb_miss_limit   (hb_miss_limit),
        .retrain_limit   (retrain_limit),
        .retrain_window  (retrain_window),
        .train_timeout   (train_timeout),
        .turn0           (turn0),
        .turn1           (turn1),
        .hb_update       (hb_update),
        .release_cmd     (release_cmd),
        .bringup         (bringup),
        .table_valid     (table_valid),
        .inject_epoch    (inject_epoch),
        .change_active   (change_active),
        .engine_state    (engine_state),
        .epoch           (epoch),
        .link_state      (link_state),
        .recompute_event (recompute_event),
        .crc_error       (crc_error & link_up),
        .retrain         (retrain),
        .poisoned        (poisoned_seen),
        .discard         ({head_ignored, discard_seen}),
        .protocol_error  ({engine_error, manager_error, dispatch_error}),
        .irq             (irq)
    );

    // ------------------------------------------------------------------------
    // Heartbeat settings crossing
    // ------------------------------------------------------------------------
    wire [15:0] hb_last_count;
    wire [3:0]  hb_last_miss;

    sideband_config u_sideband_config (
        .fabric_clk       (fabric_clk),
        .fabric_rst_n     (fabric_side_n),
        .update           (hb_update),
        .hb_period_in     (hb_period),
        .hb_miss_limit_in (hb_miss_limit),
        .sb_clk           (sb_clk),
        .sb_rst_n         (sb_side_n),
        .hb_last_count    (hb_last_count),
        .hb_last_miss     (hb_last_miss)
    );

    // ------------------------------------------------------------------------
    // Links
    // ------------------------------------------------------------------------
    wire [3:0]  sb_in_valid;
    wire [63:0] sb_in_data;
    wire [3:0]  sb_in_ready;
    wire [3:0]  sb_out_valid;
    wire [63:0] sb_out_data;
    wire [3:0]  sb_out_ready;
    wire [3:0]  link_active;
    wire [3:0]  credit_hold;
    wire [3:0]  link_dead;
    wire        fresh;
    wire [3:0]  engine_rx_valid;
    wire [63:0] engine_rx_data;
    wire [3:0]  engine_rx_ready;
    wire [3:0]  engine_tx_valid;
    wire [63:0] engine_tx_data;
    wire [3:0]  engine_tx_ready;

    assign sb_in_valid  = {w_sb_in_valid, s_sb_in_valid, e_sb_in_valid, n_sb_in_valid};
    assign sb_in_data   = {w_sb_in_data, s_sb_in_data, e_sb_in_data, n_sb_in_data};
    assign sb_out_ready = {w_sb_out_ready, s_sb_out_ready, e_sb_out_ready, n_sb_out_ready};
    assign n_sb_in_ready  = sb_in_ready[0];
    assign n_sb_out_valid = sb_out_valid[0];
    assign n_sb_out_data  = sb_out_data[15:0];
    assign e_sb_in_ready  = sb_in_ready[1];
    assign e_sb_out_valid = sb_out_valid[1];
    assign e_sb_out_data  = sb_out_data[31:16];
    assign s_sb_in_ready  = sb_in_ready[2];
    assign s_sb_out_valid = sb_out_valid[2];
    assign s_sb_out_data  = sb_out_data[47:32];
    assign w_sb_in_ready  = sb_in_ready[3];
    assign w_sb_out_valid = sb_out_valid[3];
    assign w_sb_out_data  = sb_out_data[63:48];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_link
            wire        tx_full;
            wire        tx_push;
            wire [15:0] tx_data;
            wire        tx_empty;
            wire [15:0] tx_head;
            wire        tx_pop;
            wire        rx_full;
            wire        rx_push;
            wire [16:0] rx_word;
            wire        rx_empty;
            wire [16:0] rx_head;
            wire        rx_pop;
            wire        train_req;
            wire        train_ack;
            wire        train_done;
            wire        peer_fresh;
            wire        heartbeat_lost;
            wire        manager_tx_valid;
            wire [15:0] manager_tx_data;
            wire        manager_tx_ready;

            // The crossings' fabric-side reset and sb_down reach every side
            // of the tile from one pair of synchronizers, and the training
            // registers from the register file; each link takes a registered
            // copy beside its units.
            reg         side_reset_n_q;
            reg         link_reset_n_q;
            reg         sb_down_q;
            reg  [15:0] train_timeout_q;
            reg  [3:0]  retrain_limit_q;
            reg  [15:0] retrain_window_q;

            always @(posedge fabric_clk) begin
                side_reset_n_q   <= fabric_side_n;
                link_reset_n_q   <= link_reset_n;
                sb_down_q        <= sb_down;
                train_timeout_q  <= train_timeout;
                retrain_limit_q  <= retrain_limit;
                retrain_window_q <= retrain_window;
            end

            // sb_clk side
            sideband_unit u_sideband (
                .clk             (sb_clk),
                .rst_n           (sb_side_n),
                .hb_last_count   (hb_last_count),
                .hb_last_miss    (hb_last_miss),
                .tx_empty        (tx_empty),
                .tx_data         (tx_head),
                .tx_pop          (tx_pop),
                .sb_out_valid    (sb_out_valid[i]),
                .sb_out_data     (sb_out_data[16*i +: 16]),
                .sb_out_ready    (sb_out_ready[i]),
                .sb_in_valid     (sb_in_valid[i]),
                .sb_in_data      (sb_in_data[16*i +: 16]),
                .sb_in_ready     (sb_in_ready[i]),
                .rx_full         (rx_full),
                .rx_push         (rx_push),
                .rx_data         (rx_word)
            );

            // crossings
            async_fifo #(
                .WIDTH (16)
            ) u_tx_fifo (
                .test_mode   (test_mode),
                .write_clk   (fabric_clk),
                .write_rst_n (side_reset_n_q),
                .write_en    (tx_push),
                .write_data  (tx_data),
                .full        (tx_full),
                .read_clk    (sb_clk),
                .read_rst_n  (sb_side_n),
                .read_en     (tx_pop),
                .read_data   (tx_head),
                .empty       (tx_empty)
            );

            async_fifo #(
                .WIDTH (17)
            ) u_rx_fifo (
                .test_mode   (test_mode),
                .write_clk   (sb_clk),
                .write_rst_n (sb_side_n),
                .write_en    (rx_push),
                .write_data  (rx_word),
                .full        (rx_full),
                .read_clk    (fabric_clk),
                .read_rst_n  (side_reset_n_q),
                .read_en     (rx_pop),
                .read_data   (rx_head),
                .empty       (rx_empty)
            );

            // fabric_clk side
            message_dispatch u_dispatch (
                .clk              (fabric_clk),
                .rst_n            (link_reset_n_q),
                .rx_empty         (rx_empty),
                .rx_data          (rx_head),
                .rx_pop           (rx_pop),
                .train_req        (train_req),
                .train_ack        (train_ack),
                .train_done       (train_done),
                .peer_fresh       (peer_fresh),
                .heartbeat_lost   (heartbeat_lost),
                .manager_tx_valid (manager_tx_valid),
                .manager_tx_data  (manager_tx_data),
                .manager_tx_ready (manager_tx_ready),
                .engine_rx_valid  (engine_rx_valid[i]),
                .engine_rx_data   (engine_rx_data[16*i +: 16]),
                .engine_rx_ready  (engine_rx_ready[i]),
                .engine_tx_valid  (engine_tx_valid[i]),
                .engine_tx_data   (engine_tx_data[16*i +: 16]),
                .engine_tx_ready  (engine_tx_ready[i]),
                .tx_full          (tx_full),
                .tx_push          (tx_push),
                .tx_data          (tx_data),
                .protocol_error   (dispatch_error[i])
            );

            link_manager u_link_manager (
                .clk            (fabric_clk),
                .rst_n          (fabric_reset_n),
                .sb_down        (sb_down_q),
                .bringup        (bringup[i]),
                .crc_error      (crc_error[i]),
                .heartbeat_lost (heartbeat_lost),
                .train_req      (train_req),
                .train_ack      (train_ack),
                .train_done     (train_done),
                .peer_fresh     (peer_fresh),
                .fresh          (fresh),
                .train_timeout  (train_timeout_q),
                .retrain_limit  (retrain_limit_q),
                .retrain_window (retrain_window_q),
                .status         (link_state[2*i +: 2]),
                .link_up        (link_up[i]),
                .link_active    (link_active[i]),
                .credit_hold    (credit_hold[i]),
                .link_dead      (link_dead[i]),
                .link_event     (link_event[i]),
                .retrain        (retrain[i]),
                .protocol_error (manager_error[i]),
                .tx_valid       (manager_tx_valid),
                .tx_data        (manager_tx_data),
                .tx_ready       (manager_tx_ready)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------
    wire         engine_tbl_we;
    wire         engine_tbl_slot;
    wire [7:0]   engine_tbl_addr;
    wire [159:0] engine_tbl_wdata;
    wire [24:0]  turn_old;
    wire [3:0]   old_closed;
    wire [3:0]   mark_skip;
    wire [3:0]   peer_ready;
    wire         local_ready;
    reg          retired_seen;

    recompute_engine u_engine (
        .clk            (fabric_clk),
        .rst_n          (fabric_reset_n),
        .test_mode      (test_mode),
        .node_id        (node_id),
        .dest_count     (dest_count),
        .rounds         (rounds),
        .turn0          (turn0),
        .turn1          (turn1),
        .release_cmd    (release_cmd),
        .sb_down        (sb_down),
        .link_dead      (link_dead),
        .link_event     (link_event),
        .rx_valid       (engine_rx_valid),
        .rx_data        (engine_rx_data),
        .rx_ready       (engine_rx_ready),
        .tx_valid       (engine_tx_valid),
        .tx_data        (engine_tx_data),
        .tx_ready       (engine_tx_ready),
        .tbl_we         (engine_tbl_we),
        .tbl_slot       (engine_tbl_slot),
        .tbl_addr       (engine_tbl_addr),
        .tbl_wdata      (engine_tbl_wdata),
        .table_valid    (table_valid),
        .inject_epoch   (inject_epoch),
        .change_active  (change_active),
        .turn_old       (turn_old),
        .old_closed     (old_closed),
        .mark_skip      (mark_skip),
        .peer_ready     (peer_ready),
        .local_ready    (local_ready),
        .fresh          (fresh),
        .retired        (retired_seen),
        .state          (engine_state),
        .epoch          (epoch),
        .irq_recompute  (engine_irq),
        .protocol_error (engine_error)
    );

    // old epoch's table, off at an input closed for it
    wire [7:0]   port_old_off;
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_old_off
            assign port_old_off[2*p +: 2] = {2{old_closed[p]}} & {~inject_epoch, inject_epoch};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Partition control registers
    // ------------------------------------------------------------------------
    reg  [3:0]   ctl_link_up;
    reg  [3:0]   ctl_credit_hold;
    reg  [3:0]   ctl_link_dead;
    reg  [4:0]   ctl_live_mask;
    reg  [1:0]   ctl_table_valid;
    reg  [7:0]   ctl_port_table_valid;
    reg          ctl_inject_epoch;
    reg          ctl_change_active;
    reg  [24:0]  ctl_turn_old;
    reg  [3:0]   ctl_peer_ready;
    reg  [3:0]   ctl_mark_skip;
    reg          ctl_local_ready;
    reg          ctl_tbl_we;
    reg          ctl_tbl_slot;
    reg  [7:0]   ctl_tbl_addr;
    reg  [159:0] ctl_tbl_wdata;
    wire         table_write_clk;

    always @(posedge fabric_clk) begin
        if (!fabric_reset_n) begin
            ctl_link_up       <= 4'd0;
            ctl_credit_hold   <= 4'd0;
            ctl_link_dead     <= 4'hF;
            ctl_live_mask     <= 5'd0;
            ctl_table_valid   <= 2'd0;
            ctl_port_table_valid <= 8'd0;
            ctl_inject_epoch  <= 1'b0;
            ctl_change_active <= 1'b0;
            ctl_turn_old      <= 25'd0;
            ctl_peer_ready    <= 4'd0;
            ctl_mark_skip     <= 4'd0;
            ctl_local_ready   <= 1'b0;
            ctl_tbl_we        <= 1'b0;
        end else begin
            ctl_link_up       <= link_active;
            ctl_credit_hold   <= credit_hold;
            ctl_link_dead     <= link_dead;
            ctl_live_mask     <= {local_in_up, ~link_dead};
            ctl_table_valid   <= table_valid;
            ctl_port_table_valid <= {4{table_valid}} & ~port_old_off;
            ctl_inject_epoch  <= inject_epoch;
            ctl_change_active <= change_active;
            ctl_turn_old      <= turn_old;
            ctl_peer_ready    <= peer_ready;
            ctl_mark_skip     <= mark_skip;
            ctl_local_ready   <= local_ready;
            ctl_tbl_we        <= engine_tbl_we;
        end
    end

    clock_gate u_table_write_gate (
        .clk       (fabric_clk),
        .enable    (engine_tbl_we),
        .test_mode (test_mode),
        .gated_clk (table_write_clk)
    );

    always @(posedge table_write_clk) begin
        ctl_tbl_slot  <= engine_tbl_slot;
        ctl_tbl_addr  <= engine_tbl_addr;
        ctl_tbl_wdata <= engine_tbl_wdata;
    end

    // partition events, registered on arrival
    wire [3:0] port_crc_error;
    wire [3:0] port_poisoned;
    wire       switch_poisoned;
    wire [4:0] switch_discard;
    wire       switch_retired;

    always @(posedge fabric_clk) begin
        if (!fabric_reset_n) begin
            crc_error_seen <= 4'd0;
            poisoned_seen  <= 5'd0;
            discard_seen   <= 5'd0;
            retired_seen   <= 1'b0;
        end else begin
            crc_error_seen <= port_crc_error;
            poisoned_seen  <= {switch_poisoned, port_poisoned};
            discard_seen   <= switch_discard;
            retired_seen   <= switch_retired;
        end
    end

    // A port reports a CRC error while it sees its link ACKED or UP, and a
    // head in a good word while it does not. After a CRC error in UP it
    // reports heads until it sees the link leave. It sees ctl_link_up and
    // ctl_credit_hold one edge late and its report arrives here two edges
    // after that, so the same three edges of delay, and a copy of the port's
    // error latch, tell the two apart.
    reg  [3:0] port_up_1;
    reg  [3:0] port_up_2;
    reg  [3:0] port_hold_1;
    reg  [3:0] port_hold_2;
    reg  [3:0] port_hold_seen;
    reg  [3:0] port_failed_seen;
    wire [3:0] port_open_seen;

    always @(posedge fabric_clk) begin
        if (!fabric_reset_n) begin
            port_up_1        <= 4'd0;
            port_up_2        <= 4'd0;
            port_up_seen     <= 4'd0;
            port_hold_1      <= 4'd0;
            port_hold_2      <= 4'd0;
            port_hold_seen   <= 4'd0;
            port_failed_seen <= 4'd0;
        end else begin
            port_up_1        <= ctl_link_up;
            port_up_2        <= port_up_1;
            port_up_seen     <= port_up_2;
            port_hold_1      <= ctl_credit_hold;
            port_hold_2      <= port_hold_1;
            port_hold_seen   <= port_hold_2;
            port_failed_seen <= port_up_seen & ~port_hold_seen & (port_failed_seen | crc_error_seen);
        end
    end

    assign port_open_seen = port_up_seen & ~port_failed_seen;
    assign crc_error      = crc_error_seen & port_open_seen;
    assign head_ignored   = crc_error_seen & ~port_open_seen;

    // ------------------------------------------------------------------------
    // Port to switch buses
    // ------------------------------------------------------------------------
    wire                 pn_arrive_valid;
    wire [VC_BITS-1:0]   pn_arrive_vc;
    wire                 pn_arrive_tail;
    wire [NUM_VCS-1:0]   pn_credit;
    wire [NUM_VCS-1:0]   pn_mark;
    wire                 pn_route_valid;
    wire [VC_BITS-1:0]   pn_route_vc;
    wire [2:0]           pn_route_port;
    wire                 pn_route_epoch;
    wire [271:0]         pn_flit;
    wire                 pn_grant_valid;
    wire [VC_BITS-1:0]   pn_grant_vc;
    wire                 pn_tx_valid;
    wire [VC_BITS-1:0]   pn_tx_vc;
    wire [271:0]         pn_tx_flit;
    wire [NUM_VCS-1:0]   pn_tx_mark;
    wire                 pe_arrive_valid;
    wire [VC_BITS-1:0]   pe_arrive_vc;
    wire                 pe_arrive_tail;
    wire [NUM_VCS-1:0]   pe_credit;
    wire [NUM_VCS-1:0]   pe_mark;
    wire                 pe_route_valid;
    wire [VC_BITS-1:0]   pe_route_vc;
    wire [2:0]           pe_route_port;
    wire                 pe_route_epoch;
    wire [271:0]         pe_flit;
    wire                 pe_grant_valid;
    wire [VC_BITS-1:0]   pe_grant_vc;
    wire                 pe_tx_valid;
    wire [VC_BITS-1:0]   pe_tx_vc;
    wire [271:0]         pe_tx_flit;
    wire [NUM_VCS-1:0]   pe_tx_mark;
    wire                 ps_arrive_valid;
    wire [VC_BITS-1:0]   ps_arrive_vc;
    wire                 ps_arrive_tail;
    wire [NUM_VCS-1:0]   ps_credit;
    wire [NUM_VCS-1:0]   ps_mark;
    wire                 ps_route_valid;
    wire [VC_BITS-1:0]   ps_route_vc;
    wire [2:0]           ps_route_port;
    wire                 ps_route_epoch;
    wire [271:0]         ps_flit;
    wire                 ps_grant_valid;
    wire [VC_BITS-1:0]   ps_grant_vc;
    wire                 ps_tx_valid;
    wire [VC_BITS-1:0]   ps_tx_vc;
    wire [271:0]         ps_tx_flit;
    wire [NUM_VCS-1:0]   ps_tx_mark;
    wire                 pw_arrive_valid;
    wire [VC_BITS-1:0]   pw_arrive_vc;
    wire                 pw_arrive_tail;
    wire [NUM_VCS-1:0]   pw_credit;
    wire [NUM_VCS-1:0]   pw_mark;
    wire                 pw_route_valid;
    wire [VC_BITS-1:0]   pw_route_vc;
    wire [2:0]           pw_route_port;
    wire                 pw_route_epoch;
    wire [271:0]         pw_flit;
    wire                 pw_grant_valid;
    wire [VC_BITS-1:0]   pw_grant_vc;
    wire                 pw_tx_valid;
    wire [VC_BITS-1:0]   pw_tx_vc;
    wire [271:0]         pw_tx_flit;
    wire [NUM_VCS-1:0]   pw_tx_mark;
    // markers to the switch; a neighbour held apart is taken as delivered
    wire [NUM_VCS-1:0]   pn_mark_switch = ctl_mark_skip[0] ? {NUM_VCS{ctl_inject_epoch}} : pn_mark;
    wire [NUM_VCS-1:0]   pe_mark_switch = ctl_mark_skip[1] ? {NUM_VCS{ctl_inject_epoch}} : pe_mark;
    wire [NUM_VCS-1:0]   ps_mark_switch = ctl_mark_skip[2] ? {NUM_VCS{ctl_inject_epoch}} : ps_mark;
    wire [NUM_VCS-1:0]   pw_mark_switch = ctl_mark_skip[3] ? {NUM_VCS{ctl_inject_epoch}} : pw_mark;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    router_port u_port_n (
        .fabric_clk      (fabric_clk),
        .fabric_rst_n    (fabric_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:0]),
        .scan_out        (scan_out[7:0]),
        .link_in_valid   (n_in_valid),
        .link_in_vc      (n_in_vc),
        .link_in_flit    (n_in_flit),
        .link_in_credit  (n_in_credit),
        .link_in_crc     (n_in_crc),
        .link_out_valid  (n_out_valid),
        .link_out_vc     (n_out_vc),
        .link_out_flit   (n_out_flit),
        .link_out_credit (n_out_credit),
        .link_out_crc    (n_out_crc),
        .sw_arrive_valid (pn_arrive_valid),
        .sw_arrive_vc    (pn_arrive_vc),
        .sw_arrive_tail  (pn_arrive_tail),
        .sw_credit       (pn_credit),
        .sw_mark         (pn_mark),
        .sw_route_valid  (pn_route_valid),
        .sw_route_vc     (pn_route_vc),
        .sw_route_port   (pn_route_port),
        .sw_route_epoch  (pn_route_epoch),
        .sw_grant_valid  (pn_grant_valid),
        .sw_grant_vc     (pn_grant_vc),
        .sw_flit         (pn_flit),
        .sw_tx_valid     (pn_tx_valid),
        .sw_tx_vc        (pn_tx_vc),
        .sw_tx_flit      (pn_tx_flit),
        .sw_tx_mark      (pn_tx_mark),
        .ctl_link_up     (ctl_link_up[0]),
        .ctl_credit_hold (ctl_credit_hold[0]),
        .ctl_live_mask   (ctl_live_mask),
        .ctl_table_valid (ctl_port_table_valid[1:0]),
        .ctl_tbl_we      (ctl_tbl_we),
        .ctl_tbl_slot    (ctl_tbl_slot),
        .ctl_tbl_addr    (ctl_tbl_addr),
        .ctl_tbl_wdata   (ctl_tbl_wdata[31:0]),
        .ctl_crc_error   (port_crc_error[0]),
        .ctl_poisoned    (port_poisoned[0])
    );

    router_port u_port_e (
        .fabric_clk      (fabric_clk),
        .fabric_rst_n    (fabric_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8]),
        .link_in_valid   (e_in_valid),
        .link_in_vc      (e_in_vc),
        .link_in_flit    (e_in_flit),
        .link_in_credit  (e_in_credit),
        .link_in_crc     (e_in_crc),
        .link_out_valid  (e_out_valid),
        .link_out_vc     (e_out_vc),
        .link_out_flit   (e_out_flit),
        .link_out_credit (e_out_credit),
        .link_out_crc    (e_out_crc),
        .sw_arrive_valid (pe_arrive_valid),
        .sw_arrive_vc    (pe_arrive_vc),
        .sw_arrive_tail  (pe_arrive_tail),
        .sw_credit       (pe_credit),
        .sw_mark         (pe_mark),
        .sw_route_valid  (pe_route_valid),
        .sw_route_vc     (pe_route_vc),
        .sw_route_port   (pe_route_port),
        .sw_route_epoch  (pe_route_epoch),
        .sw_grant_valid  (pe_grant_valid),
        .sw_grant_vc     (pe_grant_vc),
        .sw_flit         (pe_flit),
        .sw_tx_valid     (pe_tx_valid),
        .sw_tx_vc        (pe_tx_vc),
        .sw_tx_flit      (pe_tx_flit),
        .sw_tx_mark      (pe_tx_mark),
        .ctl_link_up     (ctl_link_up[1]),
        .ctl_credit_hold (ctl_credit_hold[1]),
        .ctl_live_mask   (ctl_live_mask),
        .ctl_table_valid (ctl_port_table_valid[3:2]),
        .ctl_tbl_we      (ctl_tbl_we),
        .ctl_tbl_slot    (ctl_tbl_slot),
        .ctl_tbl_addr    (ctl_tbl_addr),
        .ctl_tbl_wdata   (ctl_tbl_wdata[63:32]),
        .ctl_crc_error   (port_crc_error[1]),
        .ctl_poisoned    (port_poisoned[1])
    );

    router_port u_port_s (
        .fabric_clk      (fabric_clk),
        .fabric_rst_n    (fabric_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16]),
        .link_in_valid   (s_in_valid),
        .link_in_vc      (s_in_vc),
        .link_in_flit    (s_in_flit),
        .link_in_credit  (s_in_credit),
        .link_in_crc     (s_in_crc),
        .link_out_valid  (s_out_valid),
        .link_out_vc     (s_out_vc),
        .link_out_flit   (s_out_flit),
        .link_out_credit (s_out_credit),
        .link_out_crc    (s_out_crc),
        .sw_arrive_valid (ps_arrive_valid),
        .sw_arrive_vc    (ps_arrive_vc),
        .sw_arrive_tail  (ps_arrive_tail),
        .sw_credit       (ps_credit),
        .sw_mark         (ps_mark),
        .sw_route_valid  (ps_route_valid),
        .sw_route_vc     (ps_route_vc),
        .sw_route_port   (ps_route_port),
        .sw_route_epoch  (ps_route_epoch),
        .sw_grant_valid  (ps_grant_valid),
        .sw_grant_vc     (ps_grant_vc),
        .sw_flit         (ps_flit),
        .sw_tx_valid     (ps_tx_valid),
        .sw_tx_vc        (ps_tx_vc),
        .sw_tx_flit      (ps_tx_flit),
        .sw_tx_mark      (ps_tx_mark),
        .ctl_link_up     (ctl_link_up[2]),
        .ctl_credit_hold (ctl_credit_hold[2]),
        .ctl_live_mask   (ctl_live_mask),
        .ctl_table_valid (ctl_port_table_valid[5:4]),
        .ctl_tbl_we      (ctl_tbl_we),
        .ctl_tbl_slot    (ctl_tbl_slot),
        .ctl_tbl_addr    (ctl_tbl_addr),
        .ctl_tbl_wdata   (ctl_tbl_wdata[95:64]),
        .ctl_crc_error   (port_crc_error[2]),
        .ctl_poisoned    (port_poisoned[2])
    );

    router_port u_port_w (
        .fabric_clk      (fabric_clk),
        .fabric_rst_n    (fabric_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24]),
        .link_in_valid   (w_in_valid),
        .link_in_vc      (w_in_vc),
        .link_in_flit    (w_in_flit),
        .link_in_credit  (w_in_credit),
        .link_in_crc     (w_in_crc),
        .link_out_valid  (w_out_valid),
        .link_out_vc     (w_out_vc),
        .link_out_flit   (w_out_flit),
        .link_out_credit (w_out_credit),
        .link_out_crc    (w_out_crc),
        .sw_arrive_valid (pw_arrive_valid),
        .sw_arrive_vc    (pw_arrive_vc),
        .sw_arrive_tail  (pw_arrive_tail),
        .sw_credit       (pw_credit),
        .sw_mark         (pw_mark),
        .sw_route_valid  (pw_route_valid),
        .sw_route_vc     (pw_route_vc),
        .sw_route_port   (pw_route_port),
        .sw_route_epoch  (pw_route_epoch),
        .sw_grant_valid  (pw_grant_valid),
        .sw_grant_vc     (pw_grant_vc),
        .sw_flit         (pw_flit),
        .sw_tx_valid     (pw_tx_valid),
        .sw_tx_vc        (pw_tx_vc),
        .sw_tx_flit      (pw_tx_flit),
        .sw_tx_mark      (pw_tx_mark),
        .ctl_link_up     (ctl_link_up[3]),
        .ctl_credit_hold (ctl_credit_hold[3]),
        .ctl_live_mask   (ctl_live_mask),
        .ctl_table_valid (ctl_port_table_valid[7:6]),
        .ctl_tbl_we      (ctl_tbl_we),
        .ctl_tbl_slot    (ctl_tbl_slot),
        .ctl_tbl_addr    (ctl_tbl_addr),
        .ctl_tbl_wdata   (ctl_tbl_wdata[127:96]),
        .ctl_crc_error   (port_crc_error[3]),
        .ctl_poisoned    (port_poisoned[3])
    );

    // ------------------------------------------------------------------------
    // Switch
    // ------------------------------------------------------------------------
    router_switch u_switch (
        .fabric_clk        (fabric_clk),
        .fabric_rst_n      (fabric_reset_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[47:32]),
        .scan_out          (scan_out[47:32]),
        .pn_arrive_valid   (pn_arrive_valid),
        .pn_arrive_vc      (pn_arrive_vc),
        .pn_arrive_tail    (pn_arrive_tail),
        .pn_credit         (pn_credit),
        .pn_mark           (pn_mark_switch),
        .pn_route_valid    (pn_route_valid),
        .pn_route_vc       (pn_route_vc),
        .pn_route_port     (pn_route_port),
        .pn_route_epoch    (pn_route_epoch),
        .pn_flit           (pn_flit),
        .pn_grant_valid    (pn_grant_valid),
        .pn_grant_vc       (pn_grant_vc),
        .pn_tx_valid       (pn_tx_valid),
        .pn_tx_vc          (pn_tx_vc),
        .pn_tx_flit        (pn_tx_flit),
        .pn_tx_mark        (pn_tx_mark),
        .pe_arrive_valid   (pe_arrive_valid),
        .pe_arrive_vc      (pe_arrive_vc),
        .pe_arrive_tail    (pe_arrive_tail),
        .pe_credit         (pe_credit),
        .pe_mark           (pe_mark_switch),
        .pe_route_valid    (pe_route_valid),
        .pe_route_vc       (pe_route_vc),
        .pe_route_port     (pe_route_port),
        .pe_route_epoch    (pe_route_epoch),
        .pe_flit           (pe_flit),
        .pe_grant_valid    (pe_grant_valid),
        .pe_grant_vc       (pe_grant_vc),
        .pe_tx_valid       (pe_tx_valid),
        .pe_tx_vc          (pe_tx_vc),
        .pe_tx_flit        (pe_tx_flit),
        .pe_tx_mark        (pe_tx_mark),
        .ps_arrive_valid   (ps_arrive_valid),
        .ps_arrive_vc      (ps_arrive_vc),
        .ps_arrive_tail    (ps_arrive_tail),
        .ps_credit         (ps_credit),
        .ps_mark           (ps_mark_switch),
        .ps_route_valid    (ps_route_valid),
        .ps_route_vc       (ps_route_vc),
        .ps_route_port     (ps_route_port),
        .ps_route_epoch    (ps_route_epoch),
        .ps_flit           (ps_flit),
        .ps_grant_valid    (ps_grant_valid),
        .ps_grant_vc       (ps_grant_vc),
        .ps_tx_valid       (ps_tx_valid),
        .ps_tx_vc          (ps_tx_vc),
        .ps_tx_flit        (ps_tx_flit),
        .ps_tx_mark        (ps_tx_mark),
        .pw_arrive_valid   (pw_arrive_valid),
        .pw_arrive_vc      (pw_arrive_vc),
        .pw_arrive_tail    (pw_arrive_tail),
        .pw_credit         (pw_credit),
        .pw_mark           (pw_mark_switch),
        .pw_route_valid    (pw_route_valid),
        .pw_route_vc       (pw_route_vc),
        .pw_route_port     (pw_route_port),
        .pw_route_epoch    (pw_route_epoch),
        .pw_flit           (pw_flit),
        .pw_grant_valid    (pw_grant_valid),
        .pw_grant_vc       (pw_grant_vc),
        .pw_tx_valid       (pw_tx_valid),
        .pw_tx_vc          (pw_tx_vc),
        .pw_tx_flit        (pw_tx_flit),
        .pw_tx_mark        (pw_tx_mark),
        .local_in_valid    (local_in_valid),
        .local_in_vc       (local_in_vc),
        .local_in_flit     (local_in_flit),
        .local_in_credit   (local_in_credit),
        .local_in_up       (local_in_up),
        .local_out_valid   (local_out_valid),
        .local_out_vc      (local_out_vc),
        .local_out_flit    (local_out_flit),
        .local_out_credit  (local_out_credit),
        .local_out_up      (local_out_up),
        .ctl_link_up       (ctl_link_up),
        .ctl_link_dead     (ctl_link_dead),
        .ctl_live_mask     (ctl_live_mask),
        .ctl_table_valid   (ctl_table_valid),
        .ctl_tbl_we        (ctl_tbl_we),
        .ctl_tbl_slot      (ctl_tbl_slot),
        .ctl_tbl_addr      (ctl_tbl_addr),
        .ctl_tbl_wdata     (ctl_tbl_wdata[159:128]),
        .ctl_inject_epoch  (ctl_inject_epoch),
        .ctl_change_active (ctl_change_active),
        .ctl_turn_old      (ctl_turn_old),
        .ctl_peer_ready    (ctl_peer_ready),
        .ctl_local_ready   (ctl_local_ready),
        .ctl_retired       (switch_retired),
        .ctl_discard       (switch_discard),
        .ctl_poisoned      (switch_poisoned)
    );

endmodule
