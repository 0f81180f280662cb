// ============================================================================
// output_markers.v : epoch markers, packet counts and retirement
// ============================================================================
module output_markers #(
    parameter NUM_VCS = 2,
    parameter VC_BITS = (NUM_VCS > 2) ? 2 : 1
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // routes written to the route queues, per input
    input  wire [4:0]             push_valid,
    input  wire [5*VC_BITS-1:0]   push_vc,
    input  wire [14:0]            push_port,
    input  wire [4:0]             push_epoch,

    // tails granted or dropped, from the grant register
    input  wire [24:0]            pop_target,
    input  wire [5*VC_BITS-1:0]   pop_vc,
    input  wire [4:0]             pop_epoch,

    // changeover control
    input  wire [4*NUM_VCS-1:0]   mark_in,
    input  wire                   change_active,
    input  wire                   inject_epoch,
    input  wire [4:0]             output_down,
    input  wire [19:0]            turn_old,
    input  wire [3:0]             peer_ready,

    output reg  [5*NUM_VCS-1:0]   mark_out,
    output reg  [10*NUM_VCS-1:0]  new_blocked,
    output reg                    retired
);

    localparam SLOTS    = 5 * NUM_VCS;
    localparam COUNTERS = 2 * SLOTS;

    reg  [4:0]            push_valid_q;
    reg  [5*VC_BITS-1:0]  push_vc_q;
    reg  [14:0]           push_port_q;
    reg  [4:0]            push_epoch_q;
    reg  [4*NUM_VCS-1:0]  mark_in_q;
    reg                   change_q;
    reg                   inject_current;
    reg                   inject_previous;

    // packet count per output VC and epoch parity, index (o*NUM_VCS+v)*2+e
    reg  [8*COUNTERS-1:0] count;
    reg  [3*COUNTERS-1:0] increment;
    reg  [3*COUNTERS-1:0] decrement;
    reg  [COUNTERS-1:0]   clean;

    reg  [SLOTS-1:0]      mark_state;
    reg  [SLOTS-1:0]      mark_next;
    reg                   inputs_done;
    reg                   all_sent;
    reg                   all_delivered;
    reg                   all_clean;
    wire                  local_settled;
    wire                  parity;
    wire [4:0]            peer_ok;

    // ------------------------------------------------------------------------
    // Registered inputs
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            push_valid_q    <= 5'd0;
            push_vc_q       <= {5*VC_BITS{1'b0}};
            push_port_q     <= 15'd0;
            push_epoch_q    <= 5'd0;
            mark_in_q       <= {4*NUM_VCS{1'b0}};
            change_q        <= 1'b0;
            inject_current  <= 1'b0;
            inject_previous <= 1'b0;
        end else begin
            push_valid_q    <= push_valid;
            push_vc_q       <= push_vc;
            push_port_q     <= push_port;
            push_epoch_q    <= push_epoch;
            mark_in_q       <= mark_in;
            change_q        <= change_active;
            inject_current  <= inject_epoch;
            inject_previous <= inject_current;
        end
    end

    assign parity  = inject_current;
    assign peer_ok = {1'b1, peer_ready};

    // Heads stamped by the local input just before the epoch switch reach
    // the route queue a cycle later, so the local input is taken as
    // delivered only once the new parity has been held for two cycles.
    assign local_settled = (inject_current == inject_previous);

    // ------------------------------------------------------------------------
    // Packet counts
    // ------------------------------------------------------------------------
    always @(*) begin : b_events
        integer i;
        integer o;
        integer v;
        integer e;
        integer c;
        increment = {3*COUNTERS{1'b0}};
        decrement = {3*COUNTERS{1'b0}};
        for (o = 0; o < 5; o = o + 1) begin
            for (v = 0; v < NUM_VCS; v = v + 1) begin
                for (e = 0; e < 2; e = e + 1) begin
                    c = (o * NUM_VCS + v) * 2 + e;
                    for (i = 0; i < 5; i = i + 1) begin
                        if (push_valid_q[i] &&
                            push_port_q[i*3 +: 3] == o[2:0] &&
                            push_vc_q[i*VC_BITS +: VC_BITS] == v[VC_BITS-1:0] &&
                            push_epoch_q[i] == e[0]) begin
                            increment[c*3 +: 3] = increment[c*3 +: 3] + 3'd1;
                        end
                        if (pop_target[i*5+o] &&
                            pop_vc[i*VC_BITS +: VC_BITS] == v[VC_BITS-1:0] &&
                            pop_epoch[i] == e[0]) begin
                            decrement[c*3 +: 3] = decrement[c*3 +: 3] + 3'd1;
                        end
                    end
                end
            end
        end
    end

    always @(posedge clk) begin : b_count
        integer c;
        if (!rst_n) begin
            count <= {8*COUNTERS{1'b0}};
        end else begin
            for (c = 0; c < COUNTERS; c = c + 1) begin
                count[c*8 +: 8] <= count[c*8 +: 8] + {5'd0, increment[c*3 +: 3]} -
                                   {5'd0, decrement[c*3 +: 3]};
            end
        end
    end

    // no packet counted and none about to be
    always @(*) begin : b_clean
        integer c;
        for (c = 0; c < COUNTERS; c = c + 1) begin
            clean[c] = (count[c*8 +: 8] == 8'd0) & (increment[c*3 +: 3] == 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Markers
    // ------------------------------------------------------------------------
    // A DOWN output waits for its old flits and its inputs' markers like any
    // other, since its link may come UP again within the changeover; only
    // its neighbour's TABLES_READY is not awaited.
    always @(*) begin : b_mark
        integer i;
        integer o;
        integer v;
        for (o = 0; o < 5; o = o + 1) begin
            for (v = 0; v < NUM_VCS; v = v + 1) begin
                inputs_done = local_settled;
                for (i = 0; i < 4; i = i + 1) begin
                    inputs_done = inputs_done &
                                  (~turn_old[5*i+o] | (mark_in_q[i*NUM_VCS+v] == parity) | output_down[i]);
                end
                if (change_q && clean[(o*NUM_VCS+v)*2 + {31'd0, ~parity}] && inputs_done &&
                    (peer_ok[o] || output_down[o])) begin
                    mark_next[o*NUM_VCS+v] = parity;
                end else begin
                    mark_next[o*NUM_VCS+v] = mark_state[o*NUM_VCS+v];
                end
            end
        end
    end

    // The allocator works with mark_state, and mark_out follows a cycle
    // later. A tail granted at edge G is counted out at G+1, so the marker
    // can rise at G+2 and reach the link word one word after that tail.
    // new_blocked holds heads of the new parity (upper half for parity 1)
    // while their output VC has not sent its marker.
    always @(posedge clk) begin
        if (!rst_n) begin
            mark_state  <= {SLOTS{1'b0}};
            mark_out    <= {SLOTS{1'b0}};
            new_blocked <= {2*SLOTS{1'b0}};
        end else begin
            mark_state  <= mark_next;
            mark_out    <= mark_state;
            new_blocked <= {{SLOTS{change_active & inject_epoch}}, {SLOTS{change_active & ~inject_epoch}}} &
                           {2{mark_next ^ {SLOTS{inject_epoch}}}};
        end
    end

    // ------------------------------------------------------------------------
    // Retirement
    // ------------------------------------------------------------------------
    always @(*) begin : b_retire
        integer i;
        integer o;
        integer v;
        all_sent      = 1'b1;
        all_delivered = local_settled;
        all_clean     = 1'b1;
        for (o = 0; o < 5; o = o + 1) begin
            for (v = 0; v < NUM_VCS; v = v + 1) begin
                all_sent  = all_sent & (mark_out[o*NUM_VCS+v] == parity);
                all_clean = all_clean & clean[(o*NUM_VCS+v)*2 + {31'd0, ~parity}];
            end
        end
        for (i = 0; i < 4; i = i + 1) begin
            for (v = 0; v < NUM_VCS; v = v + 1) begin
                all_delivered = all_delivered & ((mark_in_q[i*NUM_VCS+v] == parity) | output_down[i]);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            retired <= 1'b0;
        end else begin
            retired <= change_q & all_sent & all_delivered & all_clean;
        end
    end

endmodule
