// ============================================================================
// crossbar.v : crossbar select and switch traversal registers
// ============================================================================
module crossbar #(
    parameter NUM_VCS = 2,
    parameter VC_BITS = (NUM_VCS > 2) ? 2 : 1
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,

    // grant register, index i or i*5+o
    input  wire [24:0]            grant_output,
    input  wire [5*VC_BITS-1:0]   grant_vc,

    // read data of the inputs, valid in the cycle after the grant
    input  wire [5*272-1:0]       flit_in,

    // input that feeds each output, index o*5+i
    output wire [24:0]            source,

    // switch traversal registers, index o
    output reg  [4:0]             st_valid,
    output reg  [5*VC_BITS-1:0]   st_vc,
    output wire [5*272-1:0]       st_flit
);

    // select registers, index o*5+i
    reg  [24:0]          select;
    reg  [4:0]           select_valid;
    reg  [5*VC_BITS-1:0] select_vc;
    reg  [24:0]          select_next;
    reg  [4:0]           select_valid_next;
    reg  [5*VC_BITS-1:0] select_vc_next;

    genvar  go;

    // ------------------------------------------------------------------------
    // Select, a cycle after the grant
    // ------------------------------------------------------------------------
    always @(*) begin : b_select
        integer i;
        integer o;
        select_valid_next = 5'd0;
        select_vc_next    = {5*VC_BITS{1'b0}};
        for (o = 0; o < 5; o = o + 1) begin
            for (i = 0; i < 5; i = i + 1) begin
                select_next[o*5+i]                    = grant_output[i*5+o];
                select_valid_next[o]                  = select_valid_next[o] | grant_output[i*5+o];
                select_vc_next[o*VC_BITS +: VC_BITS]  = select_vc_next[o*VC_BITS +: VC_BITS] |
                                                        ({VC_BITS{grant_output[i*5+o]}} &
                                                         grant_vc[i*VC_BITS +: VC_BITS]);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            select       <= 25'd0;
            select_valid <= 5'd0;
            select_vc    <= {5*VC_BITS{1'b0}};
        end else begin
            select       <= select_next;
            select_valid <= select_valid_next;
            select_vc    <= select_vc_next;
        end
    end

    assign source = select;

    // ------------------------------------------------------------------------
    // Switch traversal
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            st_valid <= 5'd0;
            st_vc    <= {5*VC_BITS{1'b0}};
        end else begin
            st_valid <= select_valid;
            st_vc    <= select_vc;
        end
    end

    generate
        for (go = 0; go < 5; go = go + 1) begin : g_output
            wire          gated_clk;
            reg  [271:0]  flit_next;
            reg  [271:0]  flit_q;
            integer       k;

            always @(*) begin
                flit_next = 272'd0;
                for (k = 0; k < 5; k = k + 1) begin
                    flit_next = flit_next | ({272{select[go*5+k]}} & flit_in[k*272 +: 272]);
                end
            end

            clock_gate u_gate (
                .clk       (clk),
                .enable    (select_valid[go]),
                .test_mode (test_mode),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                flit_q <= flit_next;
            end

            assign st_flit[go*272 +: 272] = flit_q;
        end
    endgenerate

endmodule
