// Shift models of the ASAP7 scan flop and clock gate, for scripts/scan_shift.sh. The kit's own
// models of these cells leave their delayed_* nets undriven in Icarus unless timing checks are
// compiled in, and that library file then stops on an edge-sensitive ifnone path. The flop
// updates by nonblocking assignment, so that a clock that passes gates and buffers a few delta
// cycles late still samples the old data.
`timescale 1ns/1ps

// every drive strength shares one model
`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) \
    QN <= SE ? ~SI : ~D; \
endmodule

// latch transparent while the clock is low
`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg open; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      open <= ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
