// ============================================================================
// asap7_gate_latch_models.sv : ASAP7 clock gate and latch models
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Integrated clock gates
// ============================================================================

// latch_posedge_precontrol: the enable latch is open while CLK is low
`define ASAP7_ICG(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_q; \
  always @(CLK or ENA or SE) if (!CLK) enable_q = ENA | SE; \
  assign GCLK = CLK & enable_q; \
endmodule

`define ASAP7_ICG_VT(drive) \
`ASAP7_ICG(ICG``drive``_ASAP7_75t_R) \
`ASAP7_ICG(ICG``drive``_ASAP7_75t_L) \
`ASAP7_ICG(ICG``drive``_ASAP7_75t_SL)

`ASAP7_ICG_VT(x1)
`ASAP7_ICG_VT(x2)
`ASAP7_ICG_VT(x2p67DC)
`ASAP7_ICG_VT(x3)
`ASAP7_ICG_VT(x4)
`ASAP7_ICG_VT(x4DC)
`ASAP7_ICG_VT(x5)
`ASAP7_ICG_VT(x5p33DC)
`ASAP7_ICG_VT(x6p67DC)
`ASAP7_ICG_VT(x8DC)

// ============================================================================
// Latches
// ============================================================================

`define ASAP7_LATCH(name, open) \
module name (input CLK, input D, output reg Q); \
  always @(CLK or D) if (CLK == open) Q = D; \
endmodule

`define ASAP7_LATCH_VT(kind, drive, open) \
`ASAP7_LATCH(kind``drive``_ASAP7_75t_R, open) \
`ASAP7_LATCH(kind``drive``_ASAP7_75t_L, open) \
`ASAP7_LATCH(kind``drive``_ASAP7_75t_SL, open)

`ASAP7_LATCH_VT(DHL, x1, 1'b1)
`ASAP7_LATCH_VT(DHL, x2, 1'b1)
`ASAP7_LATCH_VT(DHL, x3, 1'b1)
`ASAP7_LATCH_VT(DLL, x1, 1'b0)
`ASAP7_LATCH_VT(DLL, x2, 1'b0)
`ASAP7_LATCH_VT(DLL, x3, 1'b0)

`undef ASAP7_ICG
`undef ASAP7_ICG_VT
`undef ASAP7_LATCH
`undef ASAP7_LATCH_VT
