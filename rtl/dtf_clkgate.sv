// Clock gate wrapper around the ASAP7 integrated clock gate cell
//
// The gate stands in the clock tree as a leaf buffer does and drives at most
// 16 registers, so it is a strong SLVT cell like the tree's buffers.

module dtf_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx3_ASAP7_75t_SL icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
