// Sequential cell models for the scan shift

// The kit's flop and clock gate models drive their outputs from primitives with no delay, so a flop
// further down a clock tree samples its neighbour's new value on the same edge and the chain loses a
// bit. These models update with nonblocking assignments, and scan.sh compares them with the kit's
// models before each run. Every flavour is renamed to RVT in the simulated netlists.

`define SCAN_SDFH(cell) \
  module cell (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define SCAN_DFFHQN(cell) \
  module cell (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(posedge CLK) QN <= ~D; \
  endmodule

// The enable latch is open while the clock is low.
`define SCAN_ICG(cell) \
  module cell (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

`SCAN_SDFH(SDFHx1_ASAP7_75t_R)
`SCAN_SDFH(SDFHx2_ASAP7_75t_R)
`SCAN_SDFH(SDFHx3_ASAP7_75t_R)
`SCAN_SDFH(SDFHx4_ASAP7_75t_R)

`SCAN_DFFHQN(DFFHQNx1_ASAP7_75t_R)
`SCAN_DFFHQN(DFFHQNx2_ASAP7_75t_R)
`SCAN_DFFHQN(DFFHQNx3_ASAP7_75t_R)

`SCAN_ICG(ICGx1_ASAP7_75t_R)
`SCAN_ICG(ICGx2_ASAP7_75t_R)
`SCAN_ICG(ICGx2p67DC_ASAP7_75t_R)
`SCAN_ICG(ICGx3_ASAP7_75t_R)
`SCAN_ICG(ICGx4_ASAP7_75t_R)
`SCAN_ICG(ICGx4DC_ASAP7_75t_R)
`SCAN_ICG(ICGx5_ASAP7_75t_R)
`SCAN_ICG(ICGx5p33DC_ASAP7_75t_R)
`SCAN_ICG(ICGx6p67DC_ASAP7_75t_R)
`SCAN_ICG(ICGx8DC_ASAP7_75t_R)
