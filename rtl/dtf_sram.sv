// Wrapper for one fakeram_256x64 store macro

module dtf_sram (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        test_hold
);

  logic chip_enable_gated;
  logic write_enable_gated;

  // scan shift must not disturb the array
  assign chip_enable_gated = chip_enable & ~test_hold;
  assign write_enable_gated = write_enable & ~test_hold;

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (chip_enable_gated),
    .we_in   (write_enable_gated),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
