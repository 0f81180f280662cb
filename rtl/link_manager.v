// ============================================================================
// link_manager.v : mesh link training and state
// ============================================================================
module link_manager (
    input  wire        clk,
    input  wire        rst_n,

    // Causes
    input  wire        sb_down,
    input  wire        bringup,
    input  wire        crc_error,
    input  wire        heartbeat_lost,
    input  wire        train_req,
    input  wire        train_ack,
    input  wire        train_done,
    input  wire        peer_fresh,
    input  wire        fresh,

    // Settings
    input  wire [15:0] train_timeout,
    input  wire [3:0]  retrain_limit,
    input  wire [15:0] retrain_window,

    // State and events
    output wire [1:0]  status,
    output wire        link_up,
    output wire        link_active,
    output wire        credit_hold,
    output wire        link_dead,
    output reg         link_event,
    output reg         retrain,
    output reg         protocol_error,

    // Training messages
    output reg         tx_valid,
    output reg  [15:0] tx_data,
    input  wire        tx_ready
);

    // ACKED is reported as TRAIN
    localparam [1:0] DOWN  = 2'd0;
    localparam [1:0] TRAIN = 2'd1;
    localparam [1:0] UP    = 2'd2;
    localparam [1:0] ACKED = 2'd3;

    localparam [3:0] TYPE_TRAIN_REQ  = 4'h2;
    localparam [3:0] TYPE_TRAIN_ACK  = 4'h3;
    localparam [3:0] TYPE_TRAIN_DONE = 4'h7;

    reg  [1:0]  state;
    reg         was_up;
    reg         pending;
    reg  [15:0] wait_count;
    reg         window_open;
    reg  [15:0] window_count;
    reg  [3:0]  retrain_count;
    reg         reply_owed;
    reg  [2:0]  reply_delay;

    wire        in_down;
    wire        in_acked;
    wire        in_up;
    wire        force_down;
    wire        fresh_fail;
    wire        window_active;
    wire [4:0]  retrain_number;
    wire        retrain_start;
    wire        retrain_last;
    wire        wait_expired;

    assign in_down  = (state == DOWN);
    assign in_acked = (state == ACKED);
    assign in_up    = (state == UP);

    assign status      = in_acked ? TRAIN : state;
    assign link_up     = in_up;
    assign link_active = in_up | in_acked;
    assign credit_hold = in_acked;
    assign link_dead   = in_down;

    assign force_down     = sb_down | heartbeat_lost;
    assign fresh_fail     = was_up & peer_fresh & (train_req | train_ack);
    assign window_active  = window_open & (window_count < retrain_window);
    assign retrain_number = window_active ? ({1'b0, retrain_count} + 5'd1) : 5'd1;
    assign retrain_start  = ~force_down & in_up & (train_req | crc_error);
    assign retrain_last   = (retrain_number >= {1'b0, retrain_limit});
    assign wait_expired   = (wait_count >= train_timeout);

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------
    reg  [1:0] next_state;
    reg        queue_request;
    reg        queue_ack;
    reg        queue_done;

    always @(*) begin
        next_state    = state;
        queue_request = 1'b0;
        queue_ack     = 1'b0;
        queue_done    = 1'b0;
        if (force_down) begin
            next_state = DOWN;
        end else begin
            case (state)
                DOWN: begin
                    if (train_req && (pending || bringup)) begin
                        next_state = ACKED;
                        queue_ack  = 1'b1;
                    end else if (bringup) begin
                        next_state    = TRAIN;
                        queue_request = 1'b1;
                    end
                end
                TRAIN: begin
                    if (fresh_fail) begin
                        next_state = DOWN;
                    end else if (train_ack) begin
                        next_state = UP;
                        queue_done = 1'b1;
                    end else if (train_req) begin
                        next_state = ACKED;
                        queue_ack  = 1'b1;
                    end else if (reply_owed && reply_delay == 3'd0) begin
                        next_state = ACKED;
                        queue_ack  = 1'b1;
                    end else if (wait_expired && !reply_owed) begin
                        next_state = DOWN;
                    end
                end
                // A TRAIN_ACK here means both ends sent TRAIN_REQ at once. CRC
                // errors are ignored, because the peer still in TRAIN sends
                // idle words with an inverted CRC.
                ACKED: begin
                    if (fresh_fail) begin
                        next_state = DOWN;
                    end else if (train_done) begin
                        next_state = UP;
                    end else if (train_ack) begin
                        next_state = UP;
                        queue_done = 1'b1;
                    end else if (train_req) begin
                        queue_ack = 1'b1;
                    end else if (wait_expired) begin
                        next_state = DOWN;
                    end
                end
                default: begin
                    if (train_req) begin
                        if (peer_fresh || retrain_last) begin
                            next_state = DOWN;
                        end else begin
                            next_state = TRAIN;
                        end
                    end else if (crc_error) begin
                        queue_request = 1'b1;
                        next_state    = retrain_last ? DOWN : TRAIN;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            state   <= DOWN;
            was_up  <= 1'b0;
            pending <= 1'b0;
        end else begin
            state <= next_state;

            if (in_up) begin
                was_up <= 1'b1;
            end else if (in_down) begin
                was_up <= 1'b0;
            end

            if (bringup && in_down) begin
                pending <= 1'b1;
            end else if (next_state == UP) begin
                pending <= 1'b0;
            end
        end
    end

    // A TRAIN_REQ on an UP link is answered only after the link has been
    // inactive for a few cycles, so that the partitions see it leave UP,
    // close open packets and clear their credit counters.
    always @(posedge clk) begin
        if (!rst_n) begin
            reply_owed  <= 1'b0;
            reply_delay <= 3'd0;
        end else if (in_up && next_state == TRAIN && train_req) begin
            reply_owed  <= 1'b1;
            reply_delay <= 3'd5;
        end else if (next_state != TRAIN) begin
            reply_owed  <= 1'b0;
        end else if (reply_delay != 3'd0) begin
            reply_delay <= reply_delay - 3'd1;
        end
    end

    // TRAIN_TIMEOUT counts from the last TRAIN_REQ or TRAIN_ACK sent
    // The count is only looked at after a message has restarted it
    always @(posedge clk) begin
        if (queue_request || queue_ack) begin
            wait_count <= 16'd1;
        end else if (wait_count != 16'hFFFF) begin
            wait_count <= wait_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Retrain window
    // ------------------------------------------------------------------------
    // The window opens at a retrain outside any window and lasts
    // RETRAIN_WINDOW cycles, and every retrain inside it is counted.
    always @(posedge clk) begin
        if (!rst_n) begin
            window_open <= 1'b0;
        end else if (next_state == DOWN) begin
            window_open <= 1'b0;
        end else if (retrain_start) begin
            window_open <= 1'b1;
        end else if (!window_active) begin
            window_open <= 1'b0;
        end
    end

    // count and length matter only while the window is open
    always @(posedge clk) begin
        if (retrain_start) begin
            retrain_count <= retrain_number[4] ? 4'hF : retrain_number[3:0];
            if (window_active) begin
                window_count <= window_count + 16'd1;
            end else begin
                window_count <= 16'd1;
            end
        end else if (window_active) begin
            window_count <= window_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    // A TRAIN_REQ on a DOWN link follows every heartbeat loss, and a late
    // TRAIN_DONE in TRAIN follows a crossing retrain, so neither is counted.
    always @(posedge clk) begin
        if (!rst_n) begin
            link_event     <= 1'b0;
            retrain        <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            link_event     <= (next_state == DOWN && !in_down) ||
                              (next_state == UP && !in_up && !was_up);
            retrain        <= retrain_start;
            protocol_error <= in_down && (train_ack || train_done);
        end
    end

    // ------------------------------------------------------------------------
    // Training messages
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n || sb_down) begin
            tx_valid <= 1'b0;
        end else if (queue_ack || queue_request || queue_done) begin
            tx_valid <= 1'b1;
        end else if (tx_ready) begin
            tx_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (queue_ack) begin
            tx_data <= {TYPE_TRAIN_ACK, 11'd0, fresh};
        end else if (queue_request) begin
            tx_data <= {TYPE_TRAIN_REQ, 11'd0, fresh};
        end else if (queue_done) begin
            tx_data <= {TYPE_TRAIN_DONE, 12'd0};
        end
    end

endmodule
