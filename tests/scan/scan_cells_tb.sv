// Sequential model check against the kit

`timescale 1ns/1ps

module scan_cells_tb;

  localparam int CELLS = 17;
  localparam int CYCLES = 2000;

  logic clock = 1'b0;
  logic d, se, si, ena;
  wire [CELLS-1:0] own;
  wire [CELLS-1:0] kit;
  int compared = 0;
  int wrong = 0;

  // Pair each own model with the kit's, renamed with a kit_ prefix
`define CHECK_SDFH(index, cell) \
  cell own_``index (.QN(own[index]), .D(d), .SE(se), .SI(si), .CLK(clock)); \
  kit_``cell kit_``index (.QN(kit[index]), .D(d), .SE(se), .SI(si), .CLK(clock));
`define CHECK_DFFHQN(index, cell) \
  cell own_``index (.QN(own[index]), .D(d), .CLK(clock)); \
  kit_``cell kit_``index (.QN(kit[index]), .D(d), .CLK(clock));
`define CHECK_ICG(index, cell) \
  cell own_``index (.GCLK(own[index]), .ENA(ena), .SE(se), .CLK(clock)); \
  kit_``cell kit_``index (.GCLK(kit[index]), .ENA(ena), .SE(se), .CLK(clock));

  `CHECK_SDFH(0, SDFHx1_ASAP7_75t_R)
  `CHECK_SDFH(1, SDFHx2_ASAP7_75t_R)
  `CHECK_SDFH(2, SDFHx3_ASAP7_75t_R)
  `CHECK_SDFH(3, SDFHx4_ASAP7_75t_R)
  `CHECK_DFFHQN(4, DFFHQNx1_ASAP7_75t_R)
  `CHECK_DFFHQN(5, DFFHQNx2_ASAP7_75t_R)
  `CHECK_DFFHQN(6, DFFHQNx3_ASAP7_75t_R)
  `CHECK_ICG(7, ICGx1_ASAP7_75t_R)
  `CHECK_ICG(8, ICGx2_ASAP7_75t_R)
  `CHECK_ICG(9, ICGx2p67DC_ASAP7_75t_R)
  `CHECK_ICG(10, ICGx3_ASAP7_75t_R)
  `CHECK_ICG(11, ICGx4_ASAP7_75t_R)
  `CHECK_ICG(12, ICGx4DC_ASAP7_75t_R)
  `CHECK_ICG(13, ICGx5_ASAP7_75t_R)
  `CHECK_ICG(14, ICGx5p33DC_ASAP7_75t_R)
  `CHECK_ICG(15, ICGx6p67DC_ASAP7_75t_R)
  `CHECK_ICG(16, ICGx8DC_ASAP7_75t_R)

  // Compare the outputs
  task automatic compare(string phase);
    for (int i = 0; i < CELLS; i++) begin
      compared++;
      if (own[i] !== kit[i]) begin
        wrong++;
        if (wrong <= 10) begin
          $display("scan_cells: cell %0d gives %b, the kit's model %b (%s, d=%b se=%b si=%b ena=%b)",
                   i, own[i], kit[i], phase, d, se, si, ena);
        end
      end
    end
  endtask

  // Change the inputs in both clock phases, away from the edges, and sample in each
  initial begin
    {d, se, si, ena} = 4'b0000;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #2 {d, se, si, ena} = $urandom;
      #2 clock = 1'b1;
      #1 if (cycle > 1) compare("clock high");
      #2 {d, se, si, ena} = $urandom;
      #1 if (cycle > 1) compare("clock high, inputs changed");
      #1 clock = 1'b0;
      #1 if (cycle > 1) compare("clock low");
    end
    if (wrong == 0 && compared > 0) begin
      $display("scan_cells: PASS, %0d cells agree with the kit's models in %0d samples", CELLS, compared);
    end else begin
      $display("scan_cells: FAIL, %0d of %0d samples differ", wrong, compared);
    end
    $finish;
  end

endmodule
