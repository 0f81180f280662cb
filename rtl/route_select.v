// ============================================================================
// route_select.v : output choice from a route table entry
// ============================================================================
module route_select (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lookup_valid,
    input  wire        table_ok,
    input  wire [12:0] entry,
    input  wire [4:0]  live_mask,
    output wire [2:0]  route_port
);

    // Selection pointer kept as the mask of outputs at or after it. Local is
    // always in the mask, so it needs no flip-flop.
    reg  [3:0] pointer_mask;

    wire [4:0] allowed;
    wire [4:0] upper;
    wire       discard;
    wire [2:0] code;
    wire [3:0] next_mask;

    function [2:0] first_output;
        input [4:0] outputs;
        begin
            casez (outputs)
                5'b????1: first_output = 3'd0;
                5'b???10: first_output = 3'd1;
                5'b??100: first_output = 3'd2;
                5'b?1000: first_output = 3'd3;
                default:  first_output = 3'd4;
            endcase
        end
    endfunction

    assign allowed = entry[4:0] & live_mask;
    assign discard = ~table_ok | (&entry[12:5]) | ~(|allowed);

    // First allowed output at or after the pointer, wrapping to N. Both
    // searches run in parallel because the entry arrives late from the table.
    assign upper = allowed & {1'b1, pointer_mask};
    assign code  = (|upper) ? first_output(upper) : first_output(allowed);

    assign route_port = code | {3{discard}};

    // Pointer moves past the chosen output
    assign next_mask[0] = (code == 3'd4);
    assign next_mask[1] = (code == 3'd4) | (code < 3'd1);
    assign next_mask[2] = (code == 3'd4) | (code < 3'd2);
    assign next_mask[3] = (code == 3'd4) | (code < 3'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            pointer_mask <= 4'b1111;
        end else if (lookup_valid && !discard) begin
            pointer_mask <= next_mask;
        end
    end

endmodule
