// ============================================================================
// recompute_engine.v : epoch recomputation and distance-vector exchange
// ============================================================================
module recompute_engine (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,

    input  wire [7:0]    node_id,
    input  wire [8:0]    dest_count,
    input  wire [7:0]    rounds,
    input  wire [24:0]   turn0,
    input  wire [24:0]   turn1,
    input  wire          release_cmd,
    input  wire          sb_down,

    input  wire [3:0]    link_dead,
    input  wire [3:0]    link_event,

    input  wire [3:0]    rx_valid,
    // Bits 11:8 of every received message are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]   rx_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]    rx_ready,

    output wire [3:0]    tx_valid,
    output wire [63:0]   tx_data,
    input  wire [3:0]    tx_ready,

    output reg           tbl_we,
    output reg           tbl_slot,
    output reg  [7:0]    tbl_addr,
    output reg  [159:0]  tbl_wdata,

    output wire [1:0]    table_valid,
    output wire          inject_epoch,
    output wire          change_active,
    output wire [24:0]   turn_old,
    output wire [3:0]    old_closed,
    output wire [3:0]    mark_skip,
    output wire [3:0]    peer_ready,
    output wire          local_ready,
    output wire          fresh,
    input  wire          retired,

    output wire [2:0]    state,
    output wire [7:0]    epoch,
    output reg           irq_recompute,
    output reg           protocol_error
);

    localparam [2:0] IDLE       = 3'd0;
    localparam [2:0] WAIT       = 3'd1;
    localparam [2:0] FLOOD      = 3'd2;
    localparam [2:0] ROUNDS     = 3'd3;
    localparam [2:0] WRITE      = 3'd4;
    localparam [2:0] CHANGEOVER = 3'd5;

    localparam [3:0] MSG_FAULT        = 4'h4;
    localparam [3:0] MSG_TABLES_READY = 4'h5;
    localparam [3:0] MSG_DISTANCE     = 4'h6;

    // bit 5i+i of a turn matrix
    localparam [24:0] UTURN = 25'h1041041;

    genvar o;

    reg          link_event_q;
    reg  [3:0]   link_up_q;
    reg  [3:0]   training_q;
    reg  [3:0]   settle_q;
    reg  [2:0]   state_q;
    reg  [7:0]   epoch_q;
    reg  [7:0]   target_q;
    reg  [1:0]   valid_q;
    reg          fresh_q;
    reg  [3:0]   peer_ready_q;
    reg  [3:0]   early_ready_q;
    reg          release_seen_q;
    reg          flood_sent_q;
    reg          source_valid_q;
    reg  [1:0]   source_q;
    reg          pending_q;
    reg          pending_fault_q;
    reg  [7:0]   pending_epoch_q;
    reg          pending_source_valid_q;
    reg  [1:0]   pending_source_q;

    reg  [3:0]   message_full_q;
    reg  [3:0]   message_fault_q;
    reg  [3:0]   message_ready_q;
    reg  [31:0]  message_epoch_q;
    reg  [3:0]   pick;
    reg  [1:0]   pick_link;

    reg  [3:0]   tx_valid_q;
    reg  [3:0]   tx_type_q;
    reg  [31:0]  tx_arg_q;
    reg  [3:0]   ready_owed_q;

    reg  [3:0]   member_q;
    reg  [3:0]   heard_q;
    reg  [3:0]   built_q;
    reg  [3:0]   stale_q;
    reg  [3:0]   ahead_q;
    reg  [3:0]   apart_q;
    reg  [3:0]   closed_q;
    reg  [3:0]   apart_seen_q;
    reg  [24:0]  turn_slot0_q;
    reg  [24:0]  turn_slot1_q;

    reg          back_busy_q;
    reg  [7:0]   back_dest_q;
    reg  [3:0]   waiting_q;
    reg  [31:0]  received_q;

    reg  [7:0]   front_dest_q;
    reg          front_first_q;
    reg  [7:0]   rounds_left_q;
    reg          front_done_q;
    reg          staged_valid_q;

    reg          dv_ce_q;
    reg          dv_we_q;
    reg  [7:0]   dv_addr_q;
    reg  [31:0]  dv_wdata_q;
    wire [31:0]  dv_rdata;

    reg          fetch_valid_q;
    reg          fetch_first_q;
    reg          read_valid_q;
    reg          read_first_q;
    reg  [7:0]   read_dest_q;
    reg          via_valid_q;
    reg          via_local_q;
    reg  [7:0]   via_dest_q;
    reg  [31:0]  via_q;

    // ------------------------------------------------------------------------
    // State decode
    // ------------------------------------------------------------------------
    wire in_idle       = state_q == IDLE;
    wire in_wait       = state_q == WAIT;
    wire in_flood      = state_q == FLOOD;
    wire in_rounds     = state_q == ROUNDS;
    wire in_write      = state_q == WRITE;
    wire in_changeover = state_q == CHANGEOVER;
    wire in_progress   = in_flood | in_rounds | in_write | in_changeover;

    wire [3:0]  link_live  = ~link_dead;
    wire [7:0]  epoch_next = epoch_q + 8'd1;
    wire [7:0]  last_dest  = dest_count[8] ? 8'hFF : dest_count[7:0] - 8'd1;
    wire        tx_idle    = ~|tx_valid_q;

    // ------------------------------------------------------------------------
    // Link events
    // ------------------------------------------------------------------------
    // The link managers' events are registered on arrival, so that they do
    // not cross the tile into the dispatches' ready in the same cycle. The
    // engine therefore takes a link event one cycle after link_dead changes.
    always @(posedge clk) begin
        if (!rst_n) begin
            link_event_q <= 1'b0;
            link_up_q    <= 4'b0000;
        end else begin
            link_event_q <= |link_event;
            link_up_q    <= link_event & ~link_dead;
        end
    end

    // A port keeps the marker of the last word it took, so a link that has
    // left DOWN shows a stale marker until it is UP. Retirement waits for such
    // a link, and for 15 cycles after it comes UP, which covers the path of
    // the first new marker from the port to the retired flag.
    always @(posedge clk) begin
        if (!rst_n) begin
            training_q <= 4'b0000;
            settle_q   <= 4'd0;
        end else begin
            training_q <= (training_q | link_dead) & ~link_up_q;
            if (|link_up_q) begin
                settle_q <= 4'd15;
            end else if (settle_q != 4'd0) begin
                settle_q <= settle_q - 4'd1;
            end
        end
    end

    wire training_hold = |(training_q & ~link_dead) | (settle_q != 4'd0);

    // A link that is DOWN, or has left DOWN and is not yet UP, at some time
    // in the changeover may bring flits of the old epoch from a neighbour
    // that is still in it, and a neighbour held apart sends heads of its own
    // epoch sequence. Such an input takes the old table as not valid until
    // the retirement, so that they are discarded before any output that has
    // sent the new parity. The flag reaches the ports with the table's valid
    // bits, which it masks from the write on; outside a changeover the other
    // slot is not valid. The marker of a neighbour held apart says nothing of
    // this tile's epochs and is not awaited, for the same time.
    always @(posedge clk) begin
        if (!rst_n) begin
            closed_q     <= 4'b0000;
            apart_seen_q <= 4'b0000;
        end else begin
            closed_q     <= {4{in_changeover}} & (closed_q | training_q | link_dead | apart_q);
            apart_seen_q <= {4{in_changeover}} & (apart_seen_q | apart_q);
        end
    end

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------
    // A DISTANCE that belongs to a later destination or to a recomputation
    // still to come is held in the crossing with ready low. Messages on a
    // DOWN link are dropped without a count, because the neighbour may not
    // know yet, and no DISTANCE is left behind for a later exchange.
    // A neighbour outside the exchange that asked for the same epoch with
    // FAULT may send one DISTANCE before this tile's TABLES_READY takes it
    // out of its own exchange. That DISTANCE is dropped up to the
    // neighbour's TABLES_READY, so that no later exchange takes it as a step.
    wire        distance_drop = ~pending_q & ~link_event_q & ((in_idle & ~release_cmd) | in_write | in_changeover);
    wire [3:0]  rx_distance;
    wire [3:0]  stale_ready;
    wire [3:0]  distance_pop;
    wire [3:0]  stale_pop;
    wire [3:0]  message_pop;

    generate
        for (o = 0; o < 4; o = o + 1) begin : g_rx
            assign rx_distance[o]  = rx_data[16*o+12 +: 4] == MSG_DISTANCE;
            assign stale_ready[o]  = stale_q[o] & ~message_full_q[o];
            assign rx_ready[o]     = rx_distance[o] ? ((waiting_q[o] & ~stale_q[o]) | link_dead[o] | stale_ready[o] |
                                                      (distance_drop & ~message_full_q[o])) :
                                                      ~message_full_q[o];
            assign distance_pop[o] = rx_valid[o] & rx_distance[o] & waiting_q[o] & ~stale_q[o] & ~link_dead[o];
            assign stale_pop[o]    = rx_valid[o] & rx_distance[o] & stale_ready[o] & ~link_dead[o];
            assign message_pop[o]  = rx_valid[o] & rx_ready[o] & ~distance_pop[o] & ~stale_pop[o] & ~link_dead[o];
        end
    endgenerate

    // other messages wait one per link
    always @(posedge clk) begin
        if (!rst_n) begin
            message_full_q <= 4'b0000;
        end else begin
            message_full_q <= (message_full_q & ~pick) | message_pop;
        end
    end

    generate
        for (o = 0; o < 4; o = o + 1) begin : g_message
            always @(posedge clk) begin
                if (message_pop[o]) begin
                    message_fault_q[o]         <= rx_data[16*o+12 +: 4] == MSG_FAULT;
                    message_ready_q[o]         <= rx_data[16*o+12 +: 4] == MSG_TABLES_READY;
                    message_epoch_q[8*o +: 8]  <= rx_data[16*o +: 8];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Message decisions, lowest link first
    // ------------------------------------------------------------------------
    always @* begin
        casez (message_full_q)
            4'b???1: begin
                pick      = 4'b0001;
                pick_link = 2'd0;
            end
            4'b??10: begin
                pick      = 4'b0010;
                pick_link = 2'd1;
            end
            4'b?100: begin
                pick      = 4'b0100;
                pick_link = 2'd2;
            end
            4'b1000: begin
                pick      = 4'b1000;
                pick_link = 2'd3;
            end
            default: begin
                pick      = 4'b0000;
                pick_link = 2'd0;
            end
        endcase
    end

    wire       pick_fault = |(pick & message_fault_q);
    wire       pick_ready = |(pick & message_ready_q);
    wire [7:0] pick_epoch = ({8{pick[0]}} & message_epoch_q[7:0])
                          | ({8{pick[1]}} & message_epoch_q[15:8])
                          | ({8{pick[2]}} & message_epoch_q[23:16])
                          | ({8{pick[3]}} & message_epoch_q[31:24]);

    // A FAULT names its sender's exchange, and the DISTANCEs behind it
    // belong to that exchange. The tile's own exchange is the next epoch in
    // IDLE and the target from WAIT on. A sender one epoch ahead is held
    // for the next exchange, one epoch behind is dropped up to its
    // TABLES_READY, and one further apart takes no part.
    wire [7:0] exchange_epoch = in_idle ? epoch_next : target_q;
    wire fault_same   = pick_epoch == exchange_epoch;
    wire fault_next   = pick_epoch == exchange_epoch + 8'd1;
    wire fault_behind = pick_epoch == exchange_epoch - 8'd1;
    wire fault_silent = (~in_idle & fault_same)
                      | (pending_fault_q & (pick_epoch == pending_epoch_q))
                      | (~fresh_q & (pick_epoch == epoch_q));
    wire fault_valid  = (pick_epoch == epoch_next) | fresh_q;
    wire fault_accept = pick_fault & ~fault_silent & fault_valid;
    wire fault_ahead  = pick_fault & ~fault_accept & ~fresh_q & ~in_changeover & fault_next;
    wire fault_lag    = pick_fault & ~fault_accept & ~fault_ahead & fault_behind;
    wire fault_apart  = pick_fault & ~fault_accept & ~fault_ahead & ~fault_lag &
                        ~fault_silent;
    // The target is the epoch being built, and from CHANGEOVER on it is the
    // new current epoch.
    wire ready_match   = pick_ready & (pick_epoch == target_q);
    wire ready_current = pick_ready & (pick_epoch == epoch_q);
    // A neighbour may finish the next epoch while this tile still changes
    // over, so its TABLES_READY is kept until the recomputation starts.
    wire ready_early   = pick_ready & ~fresh_q & (in_idle | in_changeover) & (pick_epoch == epoch_next);
    wire message_bad   = |message_full_q & ~fault_accept & ~(pick_fault & fault_silent) &
                         ~fault_ahead & ~fault_lag & ~ready_match & ~ready_current & ~ready_early;

    // ------------------------------------------------------------------------
    // Sequencer events
    // ------------------------------------------------------------------------
    // sb_down comes from the tile's synchronizer across the tile, so the
    // engine takes it a cycle later, as the link managers do
    reg  sb_down_q;

    always @(posedge clk) begin
        sb_down_q <= sb_down;
    end

    wire abandon     = sb_down_q & (in_flood | in_rounds | in_write);
    wire request     = link_event_q | release_cmd | pending_q | fault_accept | fault_ahead;
    wire start_wait  = in_idle & request;
    wire start_flood = in_wait & (release_cmd | release_seen_q);
    wire flood_load  = in_flood & ~flood_sent_q & tx_idle;
    wire flood_done  = in_flood & flood_sent_q & tx_idle;
    wire front_busy  = fetch_valid_q | read_valid_q | via_valid_q;
    wire rounds_done = in_rounds & front_done_q & ~front_busy & ~staged_valid_q & ~back_busy_q;
    wire write_done  = in_write & ~sb_down_q & front_done_q & ~front_busy & ~tbl_we;
    wire retire      = in_changeover & retired & ~training_hold;

    wire pending_usable = pending_fault_q & ~valid_q[pending_epoch_q[0]];
    // the epoch after the next waits for the start after this one
    wire pending_keep   = pending_fault_q & (pending_epoch_q == epoch_next + 8'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
        end else if (abandon) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE:       if (request)     state_q <= WAIT;
                WAIT:       if (start_flood) state_q <= FLOOD;
                FLOOD:      if (flood_done)  state_q <= ROUNDS;
                ROUNDS:     if (rounds_done) state_q <= WRITE;
                WRITE:      if (write_done)  state_q <= CHANGEOVER;
                CHANGEOVER: if (retire)      state_q <= IDLE;
                default:                     state_q <= IDLE;
            endcase
        end
    end

    // target epoch and the link that sent its FAULT
    always @(posedge clk) begin
        if (!rst_n) begin
            target_q       <= 8'd0;
            source_valid_q <= 1'b0;
        end else if (start_wait | (in_wait & fault_accept)) begin
            if (fault_accept) begin
                target_q       <= pick_epoch;
                source_valid_q <= ~link_event_q;
            end else if (pending_usable) begin
                target_q       <= pending_epoch_q;
                source_valid_q <= pending_source_valid_q;
            end else begin
                target_q       <= epoch_next;
                source_valid_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start_wait | (in_wait & fault_accept)) begin
            source_q <= fault_accept ? pick_link : pending_source_q;
        end
    end

    // A request that arrives after the FLOOD has begun waits for IDLE. An
    // abandoned recomputation is retried with the same epoch number.
    always @(posedge clk) begin
        if (!rst_n) begin
            pending_q       <= 1'b0;
            pending_fault_q <= 1'b0;
        end else if (in_idle) begin
            pending_q       <= pending_keep | fault_ahead;
            pending_fault_q <= pending_keep | fault_ahead;
        end else begin
            if ((in_progress & (link_event_q | fault_accept | abandon)) | fault_ahead) begin
                pending_q <= 1'b1;
            end
            if ((in_progress & (fault_accept | abandon)) | fault_ahead) begin
                pending_fault_q <= 1'b1;
            end
        end
    end

    // Requests merge into one, which leaves out the FAULT to a neighbour
    // only when every request came from that neighbour.
    wire fault_other = pick_fault & pending_fault_q & (pick_epoch == pending_epoch_q) &
                       (pick_link != pending_source_q);

    always @(posedge clk) begin
        if ((in_progress & fault_accept) | fault_ahead) begin
            pending_epoch_q        <= pick_epoch;
            pending_source_valid_q <= (~pending_q | in_idle) & ~link_event_q;
            pending_source_q       <= pick_link;
        end else if (abandon & ~pending_fault_q) begin
            pending_epoch_q        <= target_q;
            pending_source_valid_q <= 1'b0;
        end else if (in_progress & (link_event_q | fault_other)) begin
            pending_source_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            release_seen_q <= 1'b0;
            flood_sent_q   <= 1'b0;
            irq_recompute  <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            release_seen_q <= in_idle & release_cmd;
            flood_sent_q   <= in_flood & (flood_sent_q | flood_load);
            irq_recompute  <= start_wait;
            protocol_error <= message_bad;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            peer_ready_q  <= 4'b0000;
            early_ready_q <= 4'b0000;
        end else if (start_wait) begin
            peer_ready_q  <= early_ready_q | (pick & {4{ready_early}});
            early_ready_q <= 4'b0000;
        end else begin
            peer_ready_q  <= peer_ready_q | (pick & {4{ready_match}});
            early_ready_q <= early_ready_q | (pick & {4{ready_early}});
        end
    end

    // ------------------------------------------------------------------------
    // Neighbours of the exchange
    // ------------------------------------------------------------------------
    // The set is taken when FLOOD starts and only shrinks. A neighbour whose
    // TABLES_READY for the target comes before any DISTANCE from it has built
    // the epoch without this tile, and sends no DISTANCE for it.
    wire [3:0] member_left = link_dead | (peer_ready_q & ~heard_q) | ahead_q | apart_q;
    wire [3:0] member      = member_q & ~member_left;
    wire [3:0] stale_set   = (pick & ~member_q & {4{pick_fault & in_progress & (pick_epoch == target_q)}})
                           | (pick & {4{fault_lag | fault_apart}});
    wire [3:0] ahead_set   = pick & {4{fault_ahead | (fault_accept & in_progress)}};
    wire       ahead_clear = start_wait & ~pending_keep;

    always @(posedge clk) begin
        if (!rst_n) begin
            member_q <= 4'b0000;
            heard_q  <= 4'b0000;
            built_q  <= 4'b1111;
            stale_q  <= 4'b0000;
        end else begin
            if (start_flood) begin
                member_q <= link_live & ~peer_ready_q;
                heard_q  <= 4'b0000;
            end else begin
                member_q <= member;
                heard_q  <= heard_q | distance_pop;
            end
            if (rounds_done) begin
                built_q <= member;
            end
            stale_q <= (stale_q | stale_set) & ~(pick & {4{pick_ready}}) & ~link_dead;
        end
    end

    // A neighbour ahead rejoins at the exchange of its epoch, and one apart
    // when a FAULT of its no longer is.
    always @(posedge clk) begin
        if (!rst_n) begin
            ahead_q <= 4'b0000;
            apart_q <= 4'b0000;
        end else begin
            ahead_q <= ((ahead_q & ~{4{ahead_clear}}) | ahead_set) & ~link_dead;
            apart_q <= ((apart_q & ~(pick & {4{pick_fault}})) | (pick & {4{fault_apart}})) & ~link_dead;
        end
    end

    // ------------------------------------------------------------------------
    // Epoch and table state
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            epoch_q <= 8'd0;
            fresh_q <= 1'b1;
            valid_q <= 2'b00;
        end else if (write_done) begin
            epoch_q              <= target_q;
            fresh_q              <= 1'b0;
            valid_q[target_q[0]] <= 1'b1;
        end else if (retire) begin
            valid_q[~epoch_q[0]] <= 1'b0;
        end
    end

    assign state         = state_q;
    assign epoch         = epoch_q;
    assign table_valid   = valid_q;
    assign inject_epoch  = epoch_q[0];
    assign change_active = in_changeover;
    assign turn_old      = valid_q[~epoch_q[0]] ? (epoch_q[0] ? turn_slot0_q : turn_slot1_q) & ~UTURN : 25'd0;
    assign old_closed    = closed_q | training_q | link_dead | apart_q;
    assign mark_skip     = apart_q | apart_seen_q;
    assign peer_ready    = peer_ready_q | ~built_q;
    assign local_ready   = valid_q[epoch_q[0]];
    assign fresh         = fresh_q;

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------
    wire        issue;
    wire [3:0]  source_mask  = source_valid_q ? (4'b0001 << source_q) : 4'b0000;
    wire        tx_load      = flood_load | issue | write_done;
    wire        ready_resend = in_changeover & tx_idle & |ready_owed_q;
    wire [31:0] staged_distance = {tbl_wdata[108:101], tbl_wdata[76:69], tbl_wdata[44:37], tbl_wdata[12:5]};
    wire        tx_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_valid_q <= 4'b0000;
        end else if (abandon) begin
            tx_valid_q <= 4'b0000;
        end else if (flood_load) begin
            tx_valid_q <= (member | (apart_q & ~link_dead)) & ~source_mask;
        end else if (issue) begin
            tx_valid_q <= member;
        end else if (write_done) begin
            tx_valid_q <= link_live;
        end else if (ready_resend) begin
            tx_valid_q <= ready_owed_q & ~link_dead;
        end else begin
            tx_valid_q <= tx_valid_q & ~tx_ready & ~link_dead;
        end
    end

    // A link brought up from DOWN is live at this end before the other end
    // leaves DOWN and drops what it receives, so a link that comes UP from
    // DOWN during the changeover is sent TABLES_READY again.
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_owed_q <= 4'b0000;
        end else begin
            ready_owed_q <= {4{in_changeover}} & ((ready_owed_q & ~{4{ready_resend}}) | link_up_q) & ~link_dead;
        end
    end

    always @(posedge clk) begin
        if (flood_load) begin
            tx_type_q <= MSG_FAULT;
        end else if (issue) begin
            tx_type_q <= MSG_DISTANCE;
        end else if (write_done) begin
            tx_type_q <= MSG_TABLES_READY;
        end
    end

    clock_gate u_tx_gate (
        .clk       (clk),
        .enable    (tx_load),
        .test_mode (test_mode),
        .gated_clk (tx_clk)
    );

    always @(posedge tx_clk) begin
        tx_arg_q <= issue ? staged_distance : {4{target_q}};
    end

    generate
        for (o = 0; o < 4; o = o + 1) begin : g_tx
            assign tx_data[16*o +: 16] = {tx_type_q, 4'b0000, tx_arg_q[8*o +: 8]};
        end
    endgenerate

    assign tx_valid = tx_valid_q;

    // ------------------------------------------------------------------------
    // Rounds, exchange side
    // ------------------------------------------------------------------------
    // One destination is exchanged at a time. It completes when every send
    // has left and every awaited DISTANCE has arrived, and its received word
    // is then written back to the distance-vector memory. A neighbour in
    // training is awaited, because its link either returns to UP or goes
    // DOWN.
    wire completing = back_busy_q & ~|waiting_q & tx_idle;

    assign issue = in_rounds & staged_valid_q & (~back_busy_q | completing);

    always @(posedge clk) begin
        if (!rst_n) begin
            back_busy_q <= 1'b0;
            waiting_q   <= 4'b0000;
        end else if (abandon) begin
            back_busy_q <= 1'b0;
            waiting_q   <= 4'b0000;
        end else if (issue) begin
            back_busy_q <= 1'b1;
            waiting_q   <= member;
        end else begin
            back_busy_q <= back_busy_q & ~completing;
            waiting_q   <= waiting_q & ~distance_pop & ~member_left;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            back_dest_q <= tbl_addr;
        end
    end

    // a neighbour that is not awaited counts as 255
    generate
        for (o = 0; o < 4; o = o + 1) begin : g_received
            always @(posedge clk) begin
                if (issue | link_dead[o]) begin
                    received_q[8*o +: 8] <= 8'hFF;
                end else if (distance_pop[o]) begin
                    received_q[8*o +: 8] <= rx_data[16*o +: 8];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Rounds and write, memory side
    // ------------------------------------------------------------------------
    // In ROUNDS one destination is fetched ahead of the exchange. A fetch
    // never passes the pending write of its own address, which matters only
    // when there is a single destination.
    wire hazard        = back_busy_q & (back_dest_q == front_dest_q);
    wire rounds_launch = in_rounds & ~front_done_q & ~front_busy & (~staged_valid_q | issue) & ~completing & ~hazard;
    wire write_launch  = in_write & ~front_done_q;
    wire launch        = rounds_launch | write_launch;
    wire front_wrap    = front_dest_q == last_dest;
    wire front_start   = flood_done | rounds_done;

    always @(posedge clk) begin
        if (front_start) begin
            front_dest_q  <= 8'd0;
            front_first_q <= 1'b1;
            rounds_left_q <= rounds - 8'd1;
            front_done_q  <= flood_done & (rounds == 8'd0);
        end else if (launch) begin
            front_dest_q <= front_wrap ? 8'd0 : front_dest_q + 8'd1;
            if (front_wrap) begin
                front_first_q <= 1'b0;
                rounds_left_q <= rounds_left_q - 8'd1;
                front_done_q  <= in_write | (rounds_left_q == 8'd0);
            end
        end
    end

    // memory port, the exchange write first
    wire dv_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            dv_ce_q <= 1'b0;
            dv_we_q <= 1'b0;
        end else begin
            dv_ce_q <= completing | launch;
            dv_we_q <= completing;
        end
    end

    always @(posedge clk) begin
        if (completing | launch) begin
            dv_addr_q <= completing ? back_dest_q : front_dest_q;
        end
    end

    clock_gate u_dv_gate (
        .clk       (clk),
        .enable    (completing),
        .test_mode (test_mode),
        .gated_clk (dv_clk)
    );

    always @(posedge dv_clk) begin
        dv_wdata_q <= received_q;
    end

    table_ram u_dv (
        .clk     (clk),
        .ce      (dv_ce_q),
        .we      (dv_we_q),
        .addr    (dv_addr_q),
        .wr_data (dv_wdata_q),
        .rd_data (dv_rdata)
    );

    // fetch pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid_q <= 1'b0;
            read_valid_q  <= 1'b0;
            via_valid_q   <= 1'b0;
        end else if (abandon) begin
            fetch_valid_q <= 1'b0;
            read_valid_q  <= 1'b0;
            via_valid_q   <= 1'b0;
        end else begin
            fetch_valid_q <= launch;
            read_valid_q  <= fetch_valid_q;
            via_valid_q   <= read_valid_q;
        end
    end

    // Before the first round every received distance is taken as 255, and so
    // is every one in WRITE when ROUNDS is 0.
    always @(posedge clk) begin
        fetch_first_q <= in_rounds ? front_first_q : (rounds == 8'd0);
        read_first_q  <= fetch_first_q;
        read_dest_q   <= dv_addr_q;
        via_local_q   <= read_dest_q == node_id;
        via_dest_q    <= read_dest_q;
    end

    wire via_clk;

    clock_gate u_via_gate (
        .clk       (clk),
        .enable    (read_valid_q),
        .test_mode (test_mode),
        .gated_clk (via_clk)
    );

    generate
        for (o = 0; o < 4; o = o + 1) begin : g_via
            wire [7:0] stored = dv_rdata[8*o +: 8];

            always @(posedge via_clk) begin
                via_q[8*o +: 8] <= (read_first_q | (&stored)) ? 8'hFF : stored + 8'd1;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Distances and table entries
    // ------------------------------------------------------------------------
    wire [39:0] distance;
    wire [24:0] allowed;
    wire [19:0] turn_mesh;
    wire        turn0_clk;
    wire        turn1_clk;
    wire        entry_clk;

    // turn matrix of each slot, taken when its epoch is built
    clock_gate u_turn0_gate (
        .clk       (clk),
        .enable    (flood_load & ~target_q[0]),
        .test_mode (test_mode),
        .gated_clk (turn0_clk)
    );

    clock_gate u_turn1_gate (
        .clk       (clk),
        .enable    (flood_load & target_q[0]),
        .test_mode (test_mode),
        .gated_clk (turn1_clk)
    );

    always @(posedge turn0_clk) begin
        turn_slot0_q <= turn0;
    end

    always @(posedge turn1_clk) begin
        turn_slot1_q <= turn1;
    end

    // mesh outputs of the target slot's turn matrix
    generate
        for (o = 0; o < 5; o = o + 1) begin : g_turn
            assign turn_mesh[4*o +: 4] = target_q[0] ? turn_slot1_q[5*o +: 4] : turn_slot0_q[5*o +: 4];
        end
    endgenerate

    distance_update u_update (
        .via        (via_q),
        .live       (member_q),
        .turn       (turn_mesh),
        .local_dest (via_local_q),
        .distance   (distance),
        .allowed    (allowed)
    );

    clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (via_valid_q),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
    );

    // ROUNDS stages the next distances in the entry register, with tbl_we low
    always @(posedge entry_clk) begin
        tbl_addr  <= via_dest_q;
        tbl_wdata <= {19'd0, distance[39:32], allowed[24:20],
                      19'd0, distance[31:24], allowed[19:15],
                      19'd0, distance[23:16], allowed[14:10],
                      19'd0, distance[15:8],  allowed[9:5],
                      19'd0, distance[7:0],   allowed[4:0]};
    end

    always @(posedge clk) begin
        tbl_slot <= target_q[0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tbl_we         <= 1'b0;
            staged_valid_q <= 1'b0;
        end else if (abandon) begin
            tbl_we         <= 1'b0;
            staged_valid_q <= 1'b0;
        end else begin
            tbl_we         <= via_valid_q & in_write;
            staged_valid_q <= (via_valid_q & in_rounds) | (staged_valid_q & ~issue);
        end
    end

endmodule
