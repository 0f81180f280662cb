// ============================================================================
// input_unit.v : flit buffer, credits and route lookup of one input
// ============================================================================
module input_unit #(
    parameter NUM_VCS     = 2,
    parameter VC_BITS     = (NUM_VCS > 2) ? 2 : 1,
    parameter STAMP_EPOCH = 0
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_mode,

    // Accepted word
    input  wire                 wr_valid,
    input  wire [VC_BITS-1:0]   wr_vc,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [271:0]         wr_flit,
    // verilator lint_on UNUSEDSIGNAL
    input  wire                 link_up,
    input  wire                 credit_hold,
    input  wire                 stamp_epoch,

    // Arrival notice
    output reg                  arrive_valid,
    output reg  [VC_BITS-1:0]   arrive_vc,
    output reg                  arrive_tail,

    // Route select
    output wire                 route_valid,
    output wire [VC_BITS-1:0]   route_vc,
    output wire [2:0]           route_port,
    output wire                 route_epoch,

    // Grant and read data
    input  wire                 grant_valid,
    input  wire [VC_BITS-1:0]   grant_vc,
    output wire [271:0]         rd_flit,

    // Credits to the sender
    output wire [NUM_VCS-1:0]   credit_out,

    // Control from the top
    input  wire [4:0]           live_mask,
    input  wire [1:0]           table_valid,
    input  wire                 tbl_we,
    input  wire                 tbl_slot,
    input  wire [7:0]           tbl_addr,
    input  wire [31:0]          tbl_wdata,
    output reg                  poisoned
);

    localparam VC_DEPTH = 64 / NUM_VCS;
    localparam ENTRIES  = NUM_VCS * VC_DEPTH;
    localparam CTL_BITS = 13;

    // Stored control bits: reserved, dest, poison, epoch, tail, head.
    // The mark field is not stored because every output rewrites it.
    localparam [CTL_BITS-1:0] POISON_CTL = 13'h00A;

    genvar v;
    genvar e;
    genvar b;

    // ------------------------------------------------------------------------
    // Write selection
    // ------------------------------------------------------------------------
    wire [NUM_VCS-1:0]        flit_write;
    wire [NUM_VCS-1:0]        poison_ready;
    reg  [NUM_VCS-1:0]        poison_first;
    reg                       poison_taken;
    wire                      poison_any;
    wire [NUM_VCS-1:0]        poison_write;
    wire [NUM_VCS-1:0]        vc_write;
    wire                      write_any;
    wire                      write_poison;
    wire [6*NUM_VCS-1:0]      write_pointers;
    reg  [5:0]                flit_address;
    reg  [5:0]                poison_address;
    reg  [VC_BITS-1:0]        poison_vc;
    wire [5:0]                write_address;
    wire [VC_BITS-1:0]        write_vc;

    wire                      head_epoch;
    wire                      store_epoch;
    wire [CTL_BITS-1:0]       flit_ctl;
    wire [CTL_BITS-1:0]       ctl_in;

    // Poisoned tails use free write cycles, lowest VC first
    always @* begin : poison_pick
        integer i;
        poison_first = {NUM_VCS{1'b0}};
        poison_taken = 1'b0;
        for (i = 0; i < NUM_VCS; i = i + 1) begin
            poison_first[i] = poison_ready[i] & ~poison_taken;
            poison_taken    = poison_taken | poison_ready[i];
        end
    end

    always @* begin : address_pick
        integer i;
        flit_address   = 6'd0;
        poison_address = 6'd0;
        poison_vc      = {VC_BITS{1'b0}};
        for (i = 0; i < NUM_VCS; i = i + 1) begin
            if (wr_vc == i[VC_BITS-1:0]) begin
                flit_address = flit_address | write_pointers[6*i +: 6];
            end
            if (poison_first[i]) begin
                poison_address = poison_address | write_pointers[6*i +: 6];
                poison_vc      = poison_vc | i[VC_BITS-1:0];
            end
        end
    end

    // In the port wr_valid carries the CRC check, so it only picks between the
    // word and the poisoned tail after both are formed from registers.
    assign poison_any    = |poison_ready;
    assign poison_write  = poison_first & {NUM_VCS{~wr_valid}};
    assign vc_write      = flit_write | poison_write;
    assign write_any     = |vc_write;
    assign write_poison  = poison_any & ~wr_valid;
    assign write_address = wr_valid ? flit_address : poison_address;
    assign write_vc      = wr_valid ? wr_vc : poison_vc;

    assign head_epoch  = (STAMP_EPOCH != 0) ? stamp_epoch : wr_flit[258];
    assign store_epoch = wr_flit[256] ? head_epoch : wr_flit[258];
    assign flit_ctl    = {wr_flit[271], wr_flit[267:259], store_epoch, wr_flit[257:256]};
    assign ctl_in      = wr_valid ? flit_ctl : POISON_CTL;

    // ------------------------------------------------------------------------
    // Read selection
    // ------------------------------------------------------------------------
    wire [NUM_VCS-1:0]          vc_read;
    wire [6*NUM_VCS-1:0]        read_pointers;
    reg  [5:0]                  read_address;
    wire [ENTRIES*CTL_BITS-1:0] ctl_array;
    wire [NUM_VCS*CTL_BITS-1:0] head_ctl;

    always @* begin : read_pick
        integer i;
        read_address = 6'd0;
        for (i = 0; i < NUM_VCS; i = i + 1) begin
            if (vc_read[i]) begin
                read_address = read_address | read_pointers[6*i +: 6];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Per-VC queue state and credits
    // ------------------------------------------------------------------------
    generate
        for (v = 0; v < NUM_VCS; v = v + 1) begin : gen_vc
            localparam integer       FIRST      = v * VC_DEPTH;
            localparam integer       LAST       = FIRST + VC_DEPTH - 1;
            localparam [VC_BITS-1:0] VC_ID      = v;
            localparam [5:0]         FIRST_SLOT = FIRST[5:0];
            localparam [5:0]         LAST_SLOT  = LAST[5:0];
            localparam [5:0]         DEPTH      = VC_DEPTH[5:0];

            reg  [5:0]          write_pointer;
            reg  [5:0]          read_pointer;
            reg  [5:0]          fill;
            reg  [5:0]          owed;
            reg                 open;
            reg                 pending;
            reg  [CTL_BITS-1:0] head;

            wire [5:0] fill_up;
            wire [5:0] fill_down;
            wire [5:0] fill_next;
            wire [5:0] idle_free;
            wire [5:0] read_free;
            wire       idle_pending;
            wire [5:0] idle_owed;
            wire [5:0] read_owed;
            wire [5:0] owed_down;
            wire [5:0] owed_kept;
            wire [5:0] owed_added;
            wire [5:0] owed_up;
            wire       full;
            wire       read_credit;
            wire       credit;

            assign flit_write[v]   = wr_valid & (wr_vc == VC_ID);
            assign vc_read[v]      = grant_valid & (grant_vc == VC_ID);
            assign full            = (fill == DEPTH);
            assign poison_ready[v] = pending & ~full;

            assign write_pointers[6*v +: 6] = write_pointer;
            assign read_pointers[6*v +: 6]  = read_pointer;

            // Fill after a write or none, picked late by the write
            assign fill_up   = fill + {5'd0, ~vc_read[v]};
            assign fill_down = fill - {5'd0, vc_read[v]};
            assign fill_next = vc_write[v] ? fill_up : fill_down;

            // While the link is down no word is accepted, so the owed count is
            // loaded from the registered fill and the poisoned tail written now,
            // which keeps the CRC check out of it. The read is picked last.
            assign idle_free    = DEPTH - fill - {5'd0, poison_first[v]};
            assign read_free    = idle_free + 6'd1;
            assign idle_pending = (pending & ~poison_first[v]) | open;
            assign idle_owed    = idle_free - {5'd0, idle_pending & (idle_free != 6'd0)};
            assign read_owed    = read_free - {5'd0, idle_pending & (read_free != 6'd0)};
            assign owed_down    = vc_read[v] ? read_owed : idle_owed;

            // A full VC that still owes its poisoned tail gives the next freed
            // slot to the tail, so that read returns no credit. Credits also
            // wait until the tail is written, so no new flit can overtake it
            // when the link comes back first.
            assign read_credit = vc_read[v] & ~(pending & full);
            assign credit      = link_up & ~credit_hold & (owed != 6'd0) & ~pending;
            assign owed_kept   = credit ? owed - 6'd1 : owed;
            assign owed_added  = credit ? owed : owed + 6'd1;
            assign owed_up     = read_credit ? owed_added : owed_kept;

            assign credit_out[v] = credit;

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer <= FIRST_SLOT;
                    read_pointer  <= FIRST_SLOT;
                    fill          <= 6'd0;
                    owed          <= 6'd0;
                    open          <= 1'b0;
                    pending       <= 1'b0;
                end else begin
                    if (vc_write[v]) begin
                        write_pointer <= (write_pointer == LAST_SLOT) ? FIRST_SLOT : write_pointer + 6'd1;
                    end

                    if (vc_read[v]) begin
                        read_pointer <= (read_pointer == LAST_SLOT) ? FIRST_SLOT : read_pointer + 6'd1;
                    end

                    fill    <= fill_next;
                    pending <= (pending & ~poison_write[v]) | (open & ~link_up);

                    if (!link_up) begin
                        open <= 1'b0;
                    end else if (flit_write[v]) begin
                        open <= ~wr_flit[257] & (wr_flit[256] | open);
                    end

                    owed <= link_up ? owed_up : owed_down;
                end
            end

            // Head entry of the VC, selected ahead of the grant
            always @* begin : head_pick
                integer i;
                head = {CTL_BITS{1'b0}};
                for (i = FIRST; i <= LAST; i = i + 1) begin
                    if (read_pointer == i[5:0]) begin
                        head = head | ctl_array[i*CTL_BITS +: CTL_BITS];
                    end
                end
            end

            assign head_ctl[v*CTL_BITS +: CTL_BITS] = head;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Payload buffer
    // ------------------------------------------------------------------------
    wire [255:0] buffer_data;

    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_buffer
            buffer_ram u_buffer (
                .clk     (clk),
                .wr_en   (write_any),
                .wr_addr (write_address),
                .wr_data (wr_flit[64*b +: 64] & {64{~write_poison}}),
                .rd_en   (grant_valid),
                .rd_addr (read_address),
                .rd_data (buffer_data[64*b +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Control array
    // ------------------------------------------------------------------------
    reg  [CTL_BITS-1:0] ctl_read;
    reg  [CTL_BITS-1:0] ctl_granted;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
            localparam integer VC    = e / VC_DEPTH;
            localparam [5:0]   SLOT  = e;

            wire                entry_clk;
            reg  [CTL_BITS-1:0] entry;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (vc_write[VC] & (write_pointers[6*VC +: 6] == SLOT)),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= ctl_in;
            end

            assign ctl_array[e*CTL_BITS +: CTL_BITS] = entry;
        end
    endgenerate

    always @* begin : grant_pick
        integer i;
        ctl_granted = {CTL_BITS{1'b0}};
        for (i = 0; i < NUM_VCS; i = i + 1) begin
            if (vc_read[i]) begin
                ctl_granted = ctl_granted | head_ctl[i*CTL_BITS +: CTL_BITS];
            end
        end
    end

    always @(posedge clk) begin
        if (grant_valid) begin
            ctl_read <= ctl_granted;
        end
    end

    assign rd_flit = {ctl_read[12], 3'b000, ctl_read[11:0], buffer_data};

    // ------------------------------------------------------------------------
    // Route tables
    // ------------------------------------------------------------------------
    wire [1:0]  table_write;
    wire [1:0]  table_lookup;
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] table_data_0;
    wire [31:0] table_data_1;
    // verilator lint_on UNUSEDSIGNAL

    assign table_write[0] = tbl_we & ~tbl_slot;
    assign table_write[1] = tbl_we & tbl_slot;

    // The lookup is not qualified by the CRC check, to keep the check out of
    // the macro enable path. A rejected word never reaches route select.
    assign table_lookup[0] = wr_flit[256] & ~head_epoch;
    assign table_lookup[1] = wr_flit[256] & head_epoch;

    table_ram u_table_0 (
        .clk     (clk),
        .ce      (table_write[0] | table_lookup[0]),
        .we      (table_write[0]),
        .addr    (table_write[0] ? tbl_addr : wr_flit[267:260]),
        .wr_data (tbl_wdata),
        .rd_data (table_data_0)
    );

    table_ram u_table_1 (
        .clk     (clk),
        .ce      (table_write[1] | table_lookup[1]),
        .we      (table_write[1]),
        .addr    (table_write[1] ? tbl_addr : wr_flit[267:260]),
        .wr_data (tbl_wdata),
        .rd_data (table_data_1)
    );

    // ------------------------------------------------------------------------
    // Head lookup and route select
    // ------------------------------------------------------------------------
    reg                lookup_valid;
    reg  [VC_BITS-1:0] lookup_vc;
    reg                lookup_epoch;

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= wr_valid & wr_flit[256];
        end
    end

    always @(posedge clk) begin
        lookup_vc    <= wr_vc;
        lookup_epoch <= head_epoch;
    end

    route_select u_route_select (
        .clk          (clk),
        .rst_n        (rst_n),
        .lookup_valid (lookup_valid),
        .table_ok     (table_valid[lookup_epoch]),
        .entry        (lookup_epoch ? table_data_1[12:0] : table_data_0[12:0]),
        .live_mask    (live_mask),
        .route_port   (route_port)
    );

    assign route_valid = lookup_valid;
    assign route_vc    = lookup_vc;
    assign route_epoch = lookup_epoch;

    // ------------------------------------------------------------------------
    // Arrival notice
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            arrive_valid <= 1'b0;
            poisoned     <= 1'b0;
        end else begin
            arrive_valid <= write_any;
            poisoned     <= write_poison;
        end
    end

    always @(posedge clk) begin
        arrive_vc   <= write_vc;
        arrive_tail <= write_poison | wr_flit[257];
    end

endmodule
