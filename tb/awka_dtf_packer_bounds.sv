// Packer window bounds, bound into the packer under the top-level testbench
module awka_dtf_packer_bounds (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] fill_q,
  input logic [7:0] end_pos
);
  // The fill offset is at most 63 and a bundle at most 80 bytes (four
  // packets of 18 and a marker of 8), so a write ends by byte 143 of the
  // window, or by byte 111 when the fill offset is 31 or less. The row byte
  // enables and the upper rotation steps rely on both.
  localparam int ROW_BYTES = 64;
  localparam int BUNDLE_BYTES = 80;
  localparam int LOW_FILL = 31;

  initial $display("packer bounds: checking %m");

  // Registers hold no known value until the first reset edge
  bit reset_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1;
  end

  // Largest ends seen, to show how near the runs come
  int widest_end = 0;
  int widest_low_fill_end = 0;

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (int'(end_pos) > widest_end) widest_end <= int'(end_pos);
      if (int'(fill_q) <= LOW_FILL && int'(end_pos) > widest_low_fill_end) widest_low_fill_end <= int'(end_pos);
    end
  end

  final $display("packer bounds: largest end_pos %0d, %0d with the fill offset at %0d or less",
                 widest_end, widest_low_fill_end, LOW_FILL);

  always @(posedge clk) begin : packer_window_end
    if (rst_n && reset_seen && int'(end_pos) > ROW_BYTES - 1 + BUNDLE_BYTES) begin
      awka_dtf_tb.fail($sformatf("packer_window_end: end_pos %0d past byte %0d, fill offset %0d",
                                 end_pos, ROW_BYTES - 1 + BUNDLE_BYTES, fill_q));
    end
  end

  always @(posedge clk) begin : packer_low_fill_end
    if (rst_n && reset_seen && int'(fill_q) <= LOW_FILL && int'(end_pos) > LOW_FILL + BUNDLE_BYTES) begin
      awka_dtf_tb.fail($sformatf("packer_low_fill_end: end_pos %0d past byte %0d, fill offset %0d",
                                 end_pos, LOW_FILL + BUNDLE_BYTES, fill_q));
    end
  end
endmodule

// Sign-off's bench may not reach inside the design, so only the project's own
// build (make packer-bounds) compiles this file with the testbench.
bind dtf_packer awka_dtf_packer_bounds u_bounds (
  .clk    (clk),
  .rst_n  (rst_n),
  .fill_q (fill_q),
  .end_pos(end_pos)
);
