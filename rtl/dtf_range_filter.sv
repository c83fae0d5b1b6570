// Address range filter for one lane
//
// Each of the eight ranges compares the captured address against its
// inclusive low and high bounds. A range hits when it is enabled, the address
// is inside it, and the record is outside a transaction or the range is
// marked speculative. The record is kept when tracing is on, an including
// range hits and no excluding range hits.

module dtf_range_filter #(
  parameter int RANGES = 8
) (
  input  logic                  clk,
  input  logic                  core_ready,
  input  logic                  in_txn_now,
  input  logic                  trace_enable,
  input  logic [RANGES*48-1:0]  range_low,
  input  logic [RANGES*48-1:0]  range_high,
  input  logic [RANGES*3-1:0]   range_flags,
  input  logic                  cap_valid,
  input  logic [47:0]           cap_addr,
  input  logic [63:0]           cap_data,
  input  logic [1:0]            cap_size,
  input  logic [2:0]            cap_type,
  input  logic [15:0]           cap_ctx,
  output logic                  keep,
  output logic [47:0]           f_addr,
  output logic [63:0]           f_data,
  output logic [1:0]            f_size,
  output logic [2:0]            f_type,
  output logic [15:0]           f_ctx
);

  localparam int FLAG_ENABLE = 0;
  localparam int FLAG_EXCLUDE = 1;
  localparam int FLAG_SPECULATIVE = 2;

  logic [RANGES-1:0] hit;
  logic [RANGES-1:0] include_hit;
  logic [RANGES-1:0] exclude_hit;
  logic              keep_next;

  // Range compares
  for (genvar r = 0; r < RANGES; r++) begin : range
    logic [47:0] low;
    logic [47:0] high;
    logic [2:0]  flags;
    logic        in_window;
    logic        allowed;

    assign low = range_low[r*48 +: 48];
    assign high = range_high[r*48 +: 48];
    assign flags = range_flags[r*3 +: 3];
    assign in_window = (cap_addr >= low) && (cap_addr <= high);
    assign allowed = !in_txn_now || flags[FLAG_SPECULATIVE];
    assign hit[r] = flags[FLAG_ENABLE] && in_window && allowed;
    assign include_hit[r] = hit[r] && !flags[FLAG_EXCLUDE];
    assign exclude_hit[r] = hit[r] && flags[FLAG_EXCLUDE];
  end

  assign keep_next = cap_valid && core_ready && trace_enable && (|include_hit) && !(|exclude_hit);

  // Keep decision and record
  // core_ready is low through reset, so keep needs no reset of its own.
  always_ff @(posedge clk) begin
    keep <= keep_next;
    f_addr <= cap_addr;
    f_data <= cap_data;
    f_size <= cap_size;
    f_type <= cap_type;
    f_ctx <= cap_ctx;
  end

endmodule
