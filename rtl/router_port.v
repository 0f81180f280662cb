// ============================================================================
// router_port.v : mesh link port with CRC and input unit
// ============================================================================
`ifndef ROUTER_NUM_VCS
`define ROUTER_NUM_VCS 2
`endif

module router_port #(
    parameter NUM_VCS = `ROUTER_NUM_VCS,
    parameter VC_BITS = (NUM_VCS > 2) ? 2 : 1
) (
    input  wire                 fabric_clk,
    input  wire                 fabric_rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  wire                 scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  wire                 test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]           scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]           scan_out,

    // Link word in
    input  wire                 link_in_valid,
    input  wire [VC_BITS-1:0]   link_in_vc,
    input  wire [271:0]         link_in_flit,
    input  wire [NUM_VCS-1:0]   link_in_credit,
    input  wire [15:0]          link_in_crc,

    // Link word out
    output reg                  link_out_valid,
    output reg  [VC_BITS-1:0]   link_out_vc,
    output reg  [271:0]         link_out_flit,
    output reg  [NUM_VCS-1:0]   link_out_credit,
    output reg  [15:0]          link_out_crc,

    // Switch
    output wire                 sw_arrive_valid,
    output wire [VC_BITS-1:0]   sw_arrive_vc,
    output wire                 sw_arrive_tail,
    output reg  [NUM_VCS-1:0]   sw_credit,
    output reg  [NUM_VCS-1:0]   sw_mark,
    output wire                 sw_route_valid,
    output wire [VC_BITS-1:0]   sw_route_vc,
    output wire [2:0]           sw_route_port,
    output wire                 sw_route_epoch,
    input  wire                 sw_grant_valid,
    input  wire [VC_BITS-1:0]   sw_grant_vc,
    output wire [271:0]         sw_flit,
    input  wire                 sw_tx_valid,
    input  wire [VC_BITS-1:0]   sw_tx_vc,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [271:0]         sw_tx_flit,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [NUM_VCS-1:0]   sw_tx_mark,

    // Top
    input  wire                 ctl_link_up,
    input  wire                 ctl_credit_hold,
    input  wire [4:0]           ctl_live_mask,
    input  wire [1:0]           ctl_table_valid,
    input  wire                 ctl_tbl_we,
    input  wire                 ctl_tbl_slot,
    input  wire [7:0]           ctl_tbl_addr,
    input  wire [31:0]          ctl_tbl_wdata,
    output reg                  ctl_crc_error,
    output wire                 ctl_poisoned
);

    localparam WORD_BITS = 1 + VC_BITS + NUM_VCS + 272;

    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // RX register
    // ------------------------------------------------------------------------
    reg                 rx_valid;
    reg [VC_BITS-1:0]   rx_vc;
    reg [271:0]         rx_flit;
    reg [NUM_VCS-1:0]   rx_credit;
    reg [15:0]          rx_crc;
    reg                 link_up;
    reg                 credit_hold;
    reg  [4:0]          live_mask;
    reg  [1:0]          table_valid;

    // The live mask and table valid bits are registered once more here
    // because their route select paths end at a switch input. A head routed
    // to an output in the cycle that it is declared down is discarded by the
    // switch at its queue head. A neighbour sends heads of a new epoch only
    // after this tile's TABLES_READY, which follows the valid bit by many cycles.
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            rx_valid    <= 1'b0;
            link_up     <= 1'b0;
            credit_hold <= 1'b0;
            live_mask   <= 5'd0;
            table_valid <= 2'd0;
        end else begin
            rx_valid    <= link_in_valid;
            link_up     <= ctl_link_up;
            credit_hold <= ctl_credit_hold;
            live_mask   <= ctl_live_mask;
            table_valid <= ctl_table_valid;
        end
    end

    always @(posedge fabric_clk) begin
        rx_vc     <= link_in_vc;
        rx_flit   <= link_in_flit;
        rx_credit <= link_in_credit;
        rx_crc    <= link_in_crc;
    end

    // ------------------------------------------------------------------------
    // CRC check
    // ------------------------------------------------------------------------
    wire [15:0] rx_syndrome;
    wire        crc_ok;
    wire        word_good;
    reg         crc_failed;

    // The received CRC is run through the generator behind the word, which
    // leaves 0 for a good word. Each syndrome bit is then one XOR tree, with no
    // compare after it.
    crc16 #(
        .MSG_BITS (WORD_BITS + 16)
    ) u_crc_check (
        .message ({rx_valid, rx_vc, rx_credit, rx_flit, rx_crc}),
        .crc     (rx_syndrome)
    );

    assign crc_ok    = ~|rx_syndrome;
    assign word_good = link_up & ~crc_failed & crc_ok;

    // A CRC error while UP closes the input until the link has left UP, since
    // the neighbour sends the rest of its packet at full rate and the top
    // sees the error only some cycles later. Errors in ACKED are not held,
    // because a neighbour still in TRAIN sends failing words.
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            crc_failed <= 1'b0;
        end else begin
            crc_failed <= link_up & ~credit_hold & (crc_failed | ~crc_ok);
        end
    end

    // While the input is closed, ctl_crc_error reports a head in a good word
    // instead, which the top counts as a discard.
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            ctl_crc_error <= 1'b0;
            sw_credit     <= {NUM_VCS{1'b0}};
            sw_mark       <= {NUM_VCS{1'b0}};
        end else begin
            ctl_crc_error <= (link_up & ~crc_failed) ? ~crc_ok : (crc_ok & rx_valid & rx_flit[256]);
            sw_credit     <= word_good ? rx_credit : {NUM_VCS{1'b0}};
            if (word_good) begin
                sw_mark <= rx_flit[268 +: NUM_VCS];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Input unit
    // ------------------------------------------------------------------------
    wire [NUM_VCS-1:0] credit_owed;

    input_unit #(
        .NUM_VCS     (NUM_VCS),
        .VC_BITS     (VC_BITS),
        .STAMP_EPOCH (0)
    ) u_input (
        .clk          (fabric_clk),
        .rst_n        (fabric_rst_n),
        .test_mode    (test_mode),
        .wr_valid     (rx_valid & word_good),
        .wr_vc        (rx_vc),
        .wr_flit      (rx_flit),
        .link_up      (link_up),
        .credit_hold  (credit_hold),
        .stamp_epoch  (1'b0),
        .arrive_valid (sw_arrive_valid),
        .arrive_vc    (sw_arrive_vc),
        .arrive_tail  (sw_arrive_tail),
        .route_valid  (sw_route_valid),
        .route_vc     (sw_route_vc),
        .route_port   (sw_route_port),
        .route_epoch  (sw_route_epoch),
        .grant_valid  (sw_grant_valid),
        .grant_vc     (sw_grant_vc),
        .rd_flit      (sw_flit),
        .credit_out   (credit_owed),
        .live_mask    (live_mask),
        .table_valid  (table_valid),
        .tbl_we       (ctl_tbl_we),
        .tbl_slot     (ctl_tbl_slot),
        .tbl_addr     (ctl_tbl_addr),
        .tbl_wdata    (ctl_tbl_wdata),
        .poisoned     (ctl_poisoned)
    );

    // ------------------------------------------------------------------------
    // TX word and CRC generation
    // ------------------------------------------------------------------------
    wire                tx_valid;
    wire [VC_BITS-1:0]  tx_vc;
    wire [2:0]          tx_mark;
    wire [271:0]        tx_flit;
    wire [15:0]         busy_crc;
    wire [15:0]         idle_crc;
    wire [15:0]         tx_crc;
    reg  [1:0]          link_up_past;

    // Flits granted before the switch saw the link leave reach this register
    // up to three cycles later. All of them are dropped, even when the link
    // is back, so that no part of a packet that the switch cut is sent.
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            link_up_past <= 2'b00;
        end else begin
            link_up_past <= {link_up_past[0], link_up};
        end
    end

    assign tx_valid = sw_tx_valid & link_up & (&link_up_past);
    assign tx_vc    = sw_tx_vc & {VC_BITS{tx_valid}};

    generate
        if (NUM_VCS < 3) begin : gen_mark_pad
            assign tx_mark = {{(3-NUM_VCS){1'b0}}, sw_tx_mark};
        end else begin : gen_mark_full
            assign tx_mark = sw_tx_mark[2:0];
        end
    endgenerate

    assign tx_flit = {sw_tx_flit[271] & tx_valid, tx_mark, sw_tx_flit[267:0] & {268{tx_valid}}};

    // The CRC is formed for a sent word and for an idle one, which carries only
    // the credits and markers, and the valid bit picks one at the register. This
    // keeps the gating of the word out of the path through the XOR tree.
    crc16 #(
        .MSG_BITS (WORD_BITS)
    ) u_crc_busy (
        .message ({1'b1, sw_tx_vc, credit_owed, sw_tx_flit[271], tx_mark, sw_tx_flit[267:0]}),
        .crc     (busy_crc)
    );

    crc16 #(
        .MSG_BITS (WORD_BITS)
    ) u_crc_idle (
        .message ({1'b0, {VC_BITS{1'b0}}, credit_owed, 1'b0, tx_mark, 268'd0}),
        .crc     (idle_crc)
    );

    // A link that is not up sends a failing CRC, so that a neighbour that
    // still holds the link up sees errors and retrains. A word is sent only
    // while the link is up.
    assign tx_crc = tx_valid ? busy_crc : idle_crc ^ {16{~link_up}};

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            link_out_valid <= 1'b0;
        end else begin
            link_out_valid <= tx_valid;
        end
    end

    always @(posedge fabric_clk) begin
        link_out_vc     <= tx_vc;
        link_out_flit   <= tx_flit;
        link_out_credit <= credit_owed;
        link_out_crc    <= tx_crc;
    end

endmodule
