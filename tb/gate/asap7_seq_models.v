// ASAP7 scan flop and clock gate models for zero-delay gate-level runs

// The kit's own flop model changes QN in the active region, so in a zero-delay run a flop
// behind a few more clock buffers takes its neighbour's new value and a scan chain shifts
// two places in one edge. These flops update in the NBA region instead, after the whole
// clock tree has settled.

`timescale 1ns/1ps

`ifdef VERILATOR

`define GATE_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) \
    QN <= SE ? !SI : !D; \
endmodule

`define GATE_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latch; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`else

// Four-state: an edge that is only possible (0 to X, X to 1) keeps the state where it equals
// the next state and makes it X elsewhere, and the clock gate's latch goes X while the clock
// is unknown and its enable differs from what it holds.
`define GATE_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  reg last_clock; \
  wire next_state = SE ? !SI : !D; \
  always @(CLK) begin \
    if (last_clock === 1'b0 && CLK === 1'b1) \
      QN <= next_state; \
    else if (last_clock !== 1'b1 && CLK !== 1'b0 && last_clock !== CLK) \
      QN <= (QN === next_state) ? QN : 1'bx; \
    last_clock = CLK; \
  end \
endmodule

`define GATE_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latch; \
  always @(CLK or ENA or SE) \
    if (CLK === 1'b0) \
      enable_latch = ENA | SE; \
    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) \
      enable_latch = 1'bx; \
  assign GCLK = CLK & enable_latch; \
endmodule

`endif

// scan flops
`GATE_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`GATE_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`GATE_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`GATE_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`GATE_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`GATE_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// clock gates
`GATE_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`GATE_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`GATE_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`GATE_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`GATE_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`GATE_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`GATE_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`GATE_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`GATE_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`GATE_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`GATE_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`GATE_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
