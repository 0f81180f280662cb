// ============================================================================
// router_tile_vcs3_tb.sv : reset word and credits of the three-VC tile
// ============================================================================
`timescale 1ns/1ps

module router_tile_vcs3_tb;

    localparam int NUM_VCS = 3;
    localparam int DEPTH   = 64 / NUM_VCS;
    localparam int WINDOW  = 400;

    localparam logic [31:0] BASE         = 32'h4001_0000;
    localparam logic [7:0]  R_NODE_ID    = 8'h00;
    localparam logic [7:0]  R_DEST_COUNT = 8'h04;
    localparam logic [7:0]  R_ROUNDS     = 8'h08;
    localparam logic [7:0]  R_CMD        = 8'h28;
    localparam logic [7:0]  R_STATUS     = 8'h2C;

    localparam logic [3:0]  M_HEARTBEAT  = 4'h1;
    localparam logic [3:0]  M_TRAIN_REQ  = 4'h2;
    localparam logic [3:0]  M_TRAIN_ACK  = 4'h3;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    logic         fabric_clk;
    logic         sb_clk;
    logic         fabric_rst_n;
    logic         sb_rst_n;
    wire  [55:0]  scan_out;
    wire          irq;

    logic [15:0]  in_crc     [4];
    wire          out_valid  [5];
    wire  [1:0]   out_vc     [5];
    wire  [271:0] out_flit   [5];
    wire  [2:0]   out_credit [5];
    wire  [15:0]  out_crc    [4];

    logic         sbi_valid  [4];
    logic [15:0]  sbi_data   [4];
    wire          sbi_ready  [4];
    wire          sbo_valid  [4];
    wire  [15:0]  sbo_data   [4];

    logic         local_in_up;
    wire          local_out_up;

    logic         ahb_hsel;
    logic [31:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [31:0]  ahb_hwdata;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;

    router_tile #(.NUM_VCS(NUM_VCS)) dut (
        .fabric_clk       (fabric_clk),
        .fabric_rst_n     (fabric_rst_n),
        .sb_clk           (sb_clk),
        .sb_rst_n         (sb_rst_n),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (56'd0),
        .scan_out         (scan_out),
        .irq              (irq),
        .n_in_valid       (1'b0),
        .n_in_vc          (2'b00),
        .n_in_flit        (272'd0),
        .n_in_credit      (3'b000),
        .n_in_crc         (in_crc[0]),
        .n_out_valid      (out_valid[0]),
        .n_out_vc         (out_vc[0]),
        .n_out_flit       (out_flit[0]),
        .n_out_credit     (out_credit[0]),
        .n_out_crc        (out_crc[0]),
        .e_in_valid       (1'b0),
        .e_in_vc          (2'b00),
        .e_in_flit        (272'd0),
        .e_in_credit      (3'b000),
        .e_in_crc         (in_crc[1]),
        .e_out_valid      (out_valid[1]),
        .e_out_vc         (out_vc[1]),
        .e_out_flit       (out_flit[1]),
        .e_out_credit     (out_credit[1]),
        .e_out_crc        (out_crc[1]),
        .s_in_valid       (1'b0),
        .s_in_vc          (2'b00),
        .s_in_flit        (272'd0),
        .s_in_credit      (3'b000),
        .s_in_crc         (in_crc[2]),
        .s_out_valid      (out_valid[2]),
        .s_out_vc         (out_vc[2]),
        .s_out_flit       (out_flit[2]),
        .s_out_credit     (out_credit[2]),
        .s_out_crc        (out_crc[2]),
        .w_in_valid       (1'b0),
        .w_in_vc          (2'b00),
        .w_in_flit        (272'd0),
        .w_in_credit      (3'b000),
        .w_in_crc         (in_crc[3]),
        .w_out_valid      (out_valid[3]),
        .w_out_vc         (out_vc[3]),
        .w_out_flit       (out_flit[3]),
        .w_out_credit     (out_credit[3]),
        .w_out_crc        (out_crc[3]),
        .n_sb_in_valid    (sbi_valid[0]),
        .n_sb_in_data     (sbi_data[0]),
        .n_sb_in_ready    (sbi_ready[0]),
        .n_sb_out_valid   (sbo_valid[0]),
        .n_sb_out_data    (sbo_data[0]),
        .n_sb_out_ready   (1'b1),
        .e_sb_in_valid    (sbi_valid[1]),
        .e_sb_in_data     (sbi_data[1]),
        .e_sb_in_ready    (sbi_ready[1]),
        .e_sb_out_valid   (sbo_valid[1]),
        .e_sb_out_data    (sbo_data[1]),
        .e_sb_out_ready   (1'b1),
        .s_sb_in_valid    (sbi_valid[2]),
        .s_sb_in_data     (sbi_data[2]),
        .s_sb_in_ready    (sbi_ready[2]),
        .s_sb_out_valid   (sbo_valid[2]),
        .s_sb_out_data    (sbo_data[2]),
        .s_sb_out_ready   (1'b1),
        .w_sb_in_valid    (sbi_valid[3]),
        .w_sb_in_data     (sbi_data[3]),
        .w_sb_in_ready    (sbi_ready[3]),
        .w_sb_out_valid   (sbo_valid[3]),
        .w_sb_out_data    (sbo_data[3]),
        .w_sb_out_ready   (1'b1),
        .local_in_valid   (1'b0),
        .local_in_vc      (2'b00),
        .local_in_flit    (272'd0),
        .local_in_credit  (3'b000),
        .local_in_up      (local_in_up),
        .local_out_valid  (out_valid[4]),
        .local_out_vc     (out_vc[4]),
        .local_out_flit   (out_flit[4]),
        .local_out_credit (out_credit[4]),
        .local_out_up     (local_out_up),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (3'b010),
        .ahb_hburst       (3'b000),
        .ahb_hprot        (4'b0011),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hreadyout),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .ahb_hrdata       (ahb_hrdata)
    );

    // ------------------------------------------------------------------------
    // CRC-16 over {valid, vc, credit, flit}, 278 bits
    // ------------------------------------------------------------------------
    function automatic logic [15:0] link_crc(input logic valid, input logic [1:0] vc,
                                             input logic [2:0] credit, input logic [271:0] flit);
        logic [277:0] message;
        logic [15:0]  c;
        message = {valid, vc, credit, flit};
        c = 16'hFFFF;
        for (int i = 277; i >= 0; i--) begin
            logic feedback;
            feedback = c[15] ^ message[i];
            c = {c[14:0], 1'b0};
            if (feedback) begin
                c = c ^ 16'h1021;
            end
        end
        return c;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    initial begin
        fabric_clk = 1'b0;
        #(0.3);
        forever begin
            #(0.455) fabric_clk = 1'b1;
            #(0.454) fabric_clk = 1'b0;
        end
    end

    initial begin
        sb_clk = 1'b0;
        #(1.3);
        forever begin
            #(2.5) sb_clk = 1'b1;
            #(2.5) sb_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Checks and counts
    // ------------------------------------------------------------------------
    int     errors;
    bit     count_local;
    bit     count_north;
    bit     check_north;
    int     local_credits [NUM_VCS];
    int     north_credits [NUM_VCS];
    int     north_raw     [NUM_VCS];
    int     north_bad_crc;

    task automatic fail(input string message);
        errors++;
        $display("VCS3 FAIL %0t: %0s", $realtime, message);
    endtask

    always @(posedge fabric_clk) begin
        bit good;
        good = out_crc[0] == link_crc(out_valid[0], out_vc[0], out_credit[0], out_flit[0]);
        for (int v = 0; v < NUM_VCS; v++) begin
            if (count_local && out_credit[4][v]) begin
                local_credits[v]++;
            end
            if (count_north && out_credit[0][v]) begin
                north_raw[v]++;
                if (good) begin
                    north_credits[v]++;
                end
            end
        end
        if (check_north && !good) begin
            north_bad_crc++;
        end
    end

    // ------------------------------------------------------------------------
    // Neighbour N: heartbeats, and TRAIN_ACK for every TRAIN_REQ
    // ------------------------------------------------------------------------
    bit ack_owed;
    int since_beat;

    always @(posedge sb_clk) begin
        if (sbi_valid[0] && sbi_ready[0]) begin
            sbi_valid[0] <= 1'b0;
            since_beat <= 0;
        end else if (!sbi_valid[0]) begin
            since_beat <= since_beat + 1;
        end
        if (sbo_valid[0] && sbo_data[0][15:12] == M_TRAIN_REQ) begin
            ack_owed <= 1'b1;
        end
        if (!sbi_valid[0] || sbi_ready[0]) begin
            if (ack_owed) begin
                sbi_valid[0] <= 1'b1;
                sbi_data[0] <= {M_TRAIN_ACK, 12'h000};
                ack_owed <= 1'b0;
            end else if (since_beat >= 16) begin
                sbi_valid[0] <= 1'b1;
                sbi_data[0] <= {M_HEARTBEAT, 12'h000};
            end
        end
    end

    // ------------------------------------------------------------------------
    // AHB-Lite
    // ------------------------------------------------------------------------
    // Pins change 0.1 ns after an edge and are sampled mid-cycle, clear of the edges
    task automatic ahb_step(output logic [31:0] data);
        bit ready;
        do begin
            @(negedge fabric_clk);
            ready = ahb_hreadyout;
            data = ahb_hrdata;
            @(posedge fabric_clk);
            #(0.1);
        end while (!ready);
    endtask

    task automatic ahb_write(input logic [7:0] offset, input logic [31:0] data);
        logic [31:0] unused;
        @(posedge fabric_clk);
        #(0.1);
        ahb_hsel = 1'b1;
        ahb_haddr = BASE | {24'h0, offset};
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_step(unused);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = data;
        ahb_step(unused);
    endtask

    task automatic ahb_read(input logic [7:0] offset, output logic [31:0] data);
        @(posedge fabric_clk);
        #(0.1);
        ahb_hsel = 1'b1;
        ahb_haddr = BASE | {24'h0, offset};
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_step(data);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_step(data);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    initial begin
        logic [15:0] idle_crc;
        logic [31:0] status;
        int          t;
        $timeformat(-9, 1, " ns", 0);
        errors = 0;
        count_local = 0;
        count_north = 0;
        check_north = 0;
        north_bad_crc = 0;
        for (int v = 0; v < NUM_VCS; v++) begin
            local_credits[v] = 0;
            north_credits[v] = 0;
            north_raw[v] = 0;
        end
        ack_owed = 0;
        since_beat = 0;
        fabric_rst_n = 1'b0;
        sb_rst_n = 1'b0;
        local_in_up = 1'b1;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = '0;
        idle_crc = link_crc(1'b0, 2'b00, 3'b000, 272'd0);
        for (int d = 0; d < 4; d++) begin
            in_crc[d] = d == 0 ? idle_crc : 16'h0000;
            sbi_valid[d] = 1'b0;
            sbi_data[d] = 16'h0000;
        end

        // Idle word in reset
        #(50.0);
        $display("CRC of the 278-bit zero message %h, inverted %h", idle_crc, ~idle_crc);
        for (int d = 0; d < 4; d++) begin
            if (out_crc[d] !== ~idle_crc || out_valid[d] !== 1'b0 || out_vc[d] !== 2'b00
                || out_credit[d] !== 3'b000 || out_flit[d] !== 272'd0) begin
                fail($sformatf("link %0d in reset sends valid %b vc %b credit %b CRC %h, expected an idle word with CRC %h",
                               d, out_valid[d], out_vc[d], out_credit[d], out_crc[d], ~idle_crc));
            end
        end
        #(10.0);
        sb_rst_n = 1'b1;
        #(1.7);
        fabric_rst_n = 1'b1;
        repeat (8) @(posedge fabric_clk);

        // Tables with every link DOWN, then the local port comes up
        ahb_write(R_NODE_ID, 8);
        ahb_write(R_DEST_COUNT, 16);
        ahb_write(R_ROUNDS, 1);
        count_local = 1;
        ahb_write(R_CMD, 32'h1);
        t = 0;
        while (!local_out_up && t < 5000) begin
            @(posedge fabric_clk);
            t++;
        end
        if (!local_out_up) begin
            fail("local_out_up did not rise");
        end
        repeat (WINDOW) @(posedge fabric_clk);
        count_local = 0;
        for (int v = 0; v < NUM_VCS; v++) begin
            if (local_credits[v] != DEPTH) begin
                fail($sformatf("local port returned %0d credits on VC %0d, expected %0d", local_credits[v], v, DEPTH));
            end
        end

        // Bring-up of N
        count_north = 1;
        ahb_write(R_CMD, 32'h10);
        t = 0;
        do begin
            repeat (20) @(posedge fabric_clk);
            ahb_read(R_STATUS, status);
            t += 20;
        end while (status[17:16] != 2'd2 && t < 5000);
        if (status[17:16] != 2'd2) begin
            fail($sformatf("link N did not come UP, STATUS %h", status));
        end
        check_north = 1;
        repeat (WINDOW) @(posedge fabric_clk);
        count_north = 0;
        check_north = 0;
        for (int v = 0; v < NUM_VCS; v++) begin
            if (north_credits[v] != DEPTH) begin
                fail($sformatf("link N returned %0d credits on VC %0d in words with a valid CRC (%0d in all words), expected %0d",
                               north_credits[v], v, north_raw[v], DEPTH));
            end
        end
        if (north_bad_crc != 0) begin
            fail($sformatf("%0d words on link N with a CRC that is not valid while the link is UP", north_bad_crc));
        end
        ahb_read(R_STATUS, status);
        if (status[17:16] != 2'd2) begin
            fail($sformatf("link N left UP on the testbench's idle words, STATUS %h", status));
        end

        if (errors == 0) begin
            $display("VCS3 PASS");
        end else begin
            $display("VCS3 FAIL %0d mismatches", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(100000.0);
        $display("VCS3 FAIL watchdog expired");
        $finish;
    end

endmodule
