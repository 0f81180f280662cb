// ============================================================================
// switch_allocator.v : VC and switch allocation with credit counters
// ============================================================================
module switch_allocator #(
    parameter NUM_VCS = 2,
    parameter VC_BITS = (NUM_VCS > 2) ? 2 : 1
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // input VC state, index i*NUM_VCS+v
    input  wire [5*NUM_VCS-1:0]   flit_ready,
    input  wire [5*NUM_VCS-1:0]   flit_tail,
    input  wire [25*NUM_VCS-1:0]  route_target,
    input  wire [5*NUM_VCS-1:0]   route_discard,
    input  wire [5*NUM_VCS-1:0]   route_epoch,
    output wire [5*NUM_VCS-1:0]   flit_take,
    output wire [5*NUM_VCS-1:0]   route_pop,

    // output state, index o*NUM_VCS+v
    input  wire [4:0]             link_up,
    input  wire [4:0]             output_up,
    input  wire [4:0]             output_down,
    input  wire [5*NUM_VCS-1:0]   credit_return,
    input  wire [10*NUM_VCS-1:0]  new_blocked,

    // grant register, index i or i*5+o
    output reg  [4:0]             grant_valid,
    output reg  [5*VC_BITS-1:0]   grant_vc,
    output reg  [24:0]            grant_output,
    output reg  [24:0]            pop_target,
    output reg  [4:0]             pop_epoch,
    output reg  [4:0]             discard
);

    localparam SLOTS = 5 * NUM_VCS;

    // packet state per input VC, one of at_head, forwarding and dropping
    reg  [SLOTS-1:0]   at_head;
    reg  [SLOTS-1:0]   forwarding;
    reg  [SLOTS-1:0]   dropping;
    reg  [SLOTS-1:0]   discard_pending;
    reg  [SLOTS-1:0]   head_down;

    // output VC state, open meaning a credit and no owner
    reg  [SLOTS-1:0]   busy;
    reg  [SLOTS-1:0]   open;
    wire [SLOTS-1:0]   credit_ready;
    wire [SLOTS-1:0]   credit_ready_next;
    wire [SLOTS-1:0]   busy_next;

    wire [5*SLOTS-1:0] go_request;
    wire [SLOTS-1:0]   drop_request;
    wire [SLOTS-1:0]   any_request;
    wire [SLOTS-1:0]   vc_pick;
    reg  [24:0]        input_go;
    reg  [4:0]         input_drop;
    wire [24:0]        output_pick;
    reg  [4:0]         granted;
    wire [SLOTS-1:0]   vc_granted;
    reg  [SLOTS-1:0]   take;
    reg  [SLOTS-1:0]   busy_set;
    reg  [SLOTS-1:0]   busy_release;
    wire [SLOTS-1:0]   pick_body;
    wire [SLOTS-1:0]   pick_tail;

    reg  [5*VC_BITS-1:0] grant_vc_next;
    reg  [24:0]          pop_target_next;
    reg  [4:0]           pop_epoch_next;
    reg  [4:0]           discard_next;

    genvar  gi;
    genvar  go;
    genvar  gs;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    generate
        for (gs = 0; gs < SLOTS; gs = gs + 1) begin : g_slot
            localparam VC = gs % NUM_VCS;

            for (go = 0; go < 5; go = go + 1) begin : g_output
                wire blocked;

                assign blocked = route_epoch[gs] ? new_blocked[SLOTS+go*NUM_VCS+VC] :
                                                   new_blocked[go*NUM_VCS+VC];

                assign go_request[gs*5+go] = flit_ready[gs] & route_target[gs*5+go] &
                                             ((forwarding[gs] & credit_ready[go*NUM_VCS+VC]) |
                                              (at_head[gs] & ~head_down[gs] & open[go*NUM_VCS+VC] & ~blocked));
            end

            assign drop_request[gs] = flit_ready[gs] &
                                      (dropping[gs] | (at_head[gs] & (route_discard[gs] | head_down[gs])));
            assign any_request[gs]  = (|go_request[gs*5 +: 5]) | drop_request[gs];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------
    generate
        for (gi = 0; gi < 5; gi = gi + 1) begin : g_input
            rr_arbiter #(
                .WIDTH (NUM_VCS)
            ) u_vc_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (any_request[gi*NUM_VCS +: NUM_VCS]),
                .advance (granted[gi]),
                .grant   (vc_pick[gi*NUM_VCS +: NUM_VCS])
            );
        end
    endgenerate

    always @(*) begin : b_input_stage
        integer i;
        integer v;
        integer o;
        input_go   = 25'd0;
        input_drop = 5'd0;
        for (i = 0; i < 5; i = i + 1) begin
            for (v = 0; v < NUM_VCS; v = v + 1) begin
                for (o = 0; o < 5; o = o + 1) begin
                    input_go[i*5+o] = input_go[i*5+o] |
                                      (vc_pick[i*NUM_VCS+v] & go_request[(i*NUM_VCS+v)*5+o]);
                end
                input_drop[i] = input_drop[i] | (vc_pick[i*NUM_VCS+v] & drop_request[i*NUM_VCS+v]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------
    generate
        for (go = 0; go < 5; go = go + 1) begin : g_output
            wire [4:0] request;

            for (gi = 0; gi < 5; gi = gi + 1) begin : g_request
                assign request[gi] = input_go[gi*5+go];
            end

            rr_arbiter #(
                .WIDTH (5)
            ) u_input_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (request),
                .advance (|request),
                .grant   (output_pick[go*5 +: 5])
            );
        end
    endgenerate

    // A drop needs only the input stage
    always @(*) begin : b_granted
        integer i;
        integer o;
        for (i = 0; i < 5; i = i + 1) begin
            granted[i] = input_drop[i];
            for (o = 0; o < 5; o = o + 1) begin
                granted[i] = granted[i] | output_pick[o*5+i];
            end
        end
    end

    generate
        for (gs = 0; gs < SLOTS; gs = gs + 1) begin : g_grant
            assign vc_granted[gs] = vc_pick[gs] & granted[gs/NUM_VCS];
        end
    endgenerate

    assign flit_take = vc_granted;
    assign route_pop = vc_granted & flit_tail;

    // ------------------------------------------------------------------------
    // Credits and output VC ownership
    // ------------------------------------------------------------------------
    // The winner of an output owns its VC after the grant unless the flit
    // was a tail. An owner whose output leaves UP is cut at once.
    assign pick_body = vc_pick & ~flit_tail;
    assign pick_tail = vc_pick & flit_tail;

    always @(*) begin : b_output_state
        integer i;
        integer v;
        integer o;
        take         = {SLOTS{1'b0}};
        busy_set     = {SLOTS{1'b0}};
        busy_release = {SLOTS{1'b0}};
        for (o = 0; o < 5; o = o + 1) begin
            for (v = 0; v < NUM_VCS; v = v + 1) begin
                for (i = 0; i < 5; i = i + 1) begin
                    take[o*NUM_VCS+v]         = take[o*NUM_VCS+v] |
                                                (output_pick[o*5+i] & vc_pick[i*NUM_VCS+v]);
                    busy_set[o*NUM_VCS+v]     = busy_set[o*NUM_VCS+v] |
                                                (output_pick[o*5+i] & pick_body[i*NUM_VCS+v]);
                    busy_release[o*NUM_VCS+v] = busy_release[o*NUM_VCS+v] |
                                                (output_pick[o*5+i] & pick_tail[i*NUM_VCS+v]);
                end
                busy_release[o*NUM_VCS+v] = busy_release[o*NUM_VCS+v] | ~output_up[o];
            end
        end
    end

    assign busy_next = busy_set | (busy & ~busy_release);

    generate
        for (gs = 0; gs < SLOTS; gs = gs + 1) begin : g_credit
            credit_counter u_credit (
                .clk        (clk),
                .rst_n      (rst_n),
                .link_up    (link_up[gs/NUM_VCS]),
                .credit     (credit_return[gs]),
                .take       (take[gs]),
                .ready      (credit_ready[gs]),
                .ready_next (credit_ready_next[gs])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= {SLOTS{1'b0}};
            open <= {SLOTS{1'b0}};
        end else begin
            busy <= busy_next;
            open <= credit_ready_next & ~busy_next;
        end
    end

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------
    // A packet whose output leaves UP is cut at once, even with no flit
    // buffered, so that it never resumes without its head if the link
    // returns. A head for a DOWN output is dropped from the next cycle on,
    // which keeps the output check out of the allocation loop. Such a head
    // cannot be granted meanwhile, because a DOWN output has no credit. The
    // local output can hold credits again while the mark is still set, after
    // local_in_up was low for one cycle, so the mark also blocks the grant.
    generate
        for (gs = 0; gs < SLOTS; gs = gs + 1) begin : g_state
            wire output_lost;

            assign output_lost = |(route_target[gs*5 +: 5] & ~output_up);

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_down[gs] <= 1'b0;
                end else begin
                    head_down[gs] <= ~route_pop[gs] & (|(route_target[gs*5 +: 5] & output_down));
                end
            end

            // after a grant the VC is at a head exactly when the flit was a tail
            always @(posedge clk) begin
                if (!rst_n) begin
                    at_head[gs]         <= 1'b1;
                    forwarding[gs]      <= 1'b0;
                    dropping[gs]        <= 1'b0;
                    discard_pending[gs] <= 1'b0;
                end else if (vc_granted[gs]) begin
                    at_head[gs]         <= flit_tail[gs];
                    forwarding[gs]      <= ~flit_tail[gs] & (forwarding[gs] | (at_head[gs] & ~input_drop[gs/NUM_VCS]));
                    dropping[gs]        <= ~flit_tail[gs] & (dropping[gs] | (at_head[gs] & input_drop[gs/NUM_VCS]));
                    discard_pending[gs] <= 1'b0;
                end else if (forwarding[gs] && output_lost) begin
                    forwarding[gs]      <= 1'b0;
                    dropping[gs]        <= 1'b1;
                    discard_pending[gs] <= 1'b1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grant register
    // ------------------------------------------------------------------------
    always @(*) begin : b_grant_next
        integer i;
        integer v;
        integer o;
        integer b;
        grant_vc_next   = {5*VC_BITS{1'b0}};
        pop_target_next = 25'd0;
        pop_epoch_next  = 5'd0;
        discard_next    = 5'd0;
        for (i = 0; i < 5; i = i + 1) begin
            for (v = 0; v < NUM_VCS; v = v + 1) begin
                for (b = 0; b < VC_BITS; b = b + 1) begin
                    if (((v >> b) & 1) != 0) begin
                        grant_vc_next[i*VC_BITS+b] = grant_vc_next[i*VC_BITS+b] | vc_pick[i*NUM_VCS+v];
                    end
                end
                for (o = 0; o < 5; o = o + 1) begin
                    pop_target_next[i*5+o] = pop_target_next[i*5+o] |
                                             (vc_granted[i*NUM_VCS+v] & flit_tail[i*NUM_VCS+v] &
                                              route_target[(i*NUM_VCS+v)*5+o]);
                end
                pop_epoch_next[i] = pop_epoch_next[i] | (vc_pick[i*NUM_VCS+v] & route_epoch[i*NUM_VCS+v]);
                discard_next[i]   = discard_next[i] |
                                    (vc_pick[i*NUM_VCS+v] &
                                     (at_head[i*NUM_VCS+v] | discard_pending[i*NUM_VCS+v]));
            end
            discard_next[i] = discard_next[i] & input_drop[i];
        end
    end

    always @(posedge clk) begin : b_grant
        integer i;
        integer o;
        if (!rst_n) begin
            grant_valid  <= 5'd0;
            grant_vc     <= {5*VC_BITS{1'b0}};
            grant_output <= 25'd0;
            pop_target   <= 25'd0;
            pop_epoch    <= 5'd0;
            discard      <= 5'd0;
        end else begin
            grant_valid  <= granted;
            grant_vc     <= grant_vc_next;
            pop_target   <= pop_target_next;
            pop_epoch    <= pop_epoch_next;
            discard      <= discard_next;
            for (i = 0; i < 5; i = i + 1) begin
                for (o = 0; o < 5; o = o + 1) begin
                    grant_output[i*5+o] <= output_pick[o*5+i];
                end
            end
        end
    end

endmodule
