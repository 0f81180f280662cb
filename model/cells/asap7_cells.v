// ============================================================================
// asap7_cells.v : ASAP7 cells the Liberty models leave out
// ============================================================================

// ----------------------------------------------------------------------------
// Integrated clock gates
// ----------------------------------------------------------------------------
// The enable latch is transparent while CLK is low and has no delay, so an
// enable that changes after the rising edge reaches GCLK only at the next
// cycle, as in the cell.
`define ASAP7_ICG(name) \
module name ( \
    output wire GCLK, \
    input  wire ENA, \
    input  wire SE, \
    input  wire CLK \
); \
    reg enable_latched; \
    always @(CLK or ENA or SE) begin \
        if (!CLK) begin \
            enable_latched = ENA | SE; \
        end \
    end \
    assign GCLK = CLK & enable_latched; \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_R)

`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_L)

`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx3_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_SL)

`undef ASAP7_ICG

// ----------------------------------------------------------------------------
// Physical-only cells
// ----------------------------------------------------------------------------
// Fillers, decaps and taps have no signal pins and no Liberty cell, but the
// final netlist still lists them.
`define ASAP7_PHYSICAL(name) \
module name; \
endmodule

`ASAP7_PHYSICAL(FILLER_ASAP7_75t_R)
`ASAP7_PHYSICAL(FILLERxp5_ASAP7_75t_R)
`ASAP7_PHYSICAL(DECAPx1_ASAP7_75t_R)
`ASAP7_PHYSICAL(DECAPx2_ASAP7_75t_R)
`ASAP7_PHYSICAL(DECAPx2b_ASAP7_75t_R)
`ASAP7_PHYSICAL(DECAPx4_ASAP7_75t_R)
`ASAP7_PHYSICAL(DECAPx6_ASAP7_75t_R)
`ASAP7_PHYSICAL(DECAPx10_ASAP7_75t_R)
`ASAP7_PHYSICAL(TAPCELL_ASAP7_75t_R)
`ASAP7_PHYSICAL(TAPCELL_WITH_FILLER_ASAP7_75t_R)

`ASAP7_PHYSICAL(FILLER_ASAP7_75t_L)
`ASAP7_PHYSICAL(FILLERxp5_ASAP7_75t_L)
`ASAP7_PHYSICAL(DECAPx1_ASAP7_75t_L)
`ASAP7_PHYSICAL(DECAPx2_ASAP7_75t_L)
`ASAP7_PHYSICAL(DECAPx2b_ASAP7_75t_L)
`ASAP7_PHYSICAL(DECAPx4_ASAP7_75t_L)
`ASAP7_PHYSICAL(DECAPx6_ASAP7_75t_L)
`ASAP7_PHYSICAL(DECAPx10_ASAP7_75t_L)
`ASAP7_PHYSICAL(TAPCELL_ASAP7_75t_L)
`ASAP7_PHYSICAL(TAPCELL_WITH_FILLER_ASAP7_75t_L)

`ASAP7_PHYSICAL(FILLER_ASAP7_75t_SL)
`ASAP7_PHYSICAL(FILLERxp5_ASAP7_75t_SL)
`ASAP7_PHYSICAL(DECAPx1_ASAP7_75t_SL)
`ASAP7_PHYSICAL(DECAPx2_ASAP7_75t_SL)
`ASAP7_PHYSICAL(DECAPx2b_ASAP7_75t_SL)
`ASAP7_PHYSICAL(DECAPx4_ASAP7_75t_SL)
`ASAP7_PHYSICAL(DECAPx6_ASAP7_75t_SL)
`ASAP7_PHYSICAL(DECAPx10_ASAP7_75t_SL)
`ASAP7_PHYSICAL(TAPCELL_ASAP7_75t_SL)
`ASAP7_PHYSICAL(TAPCELL_WITH_FILLER_ASAP7_75t_SL)

`undef ASAP7_PHYSICAL
