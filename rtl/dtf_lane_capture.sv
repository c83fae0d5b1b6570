// Lane port register at the west edge

module dtf_lane_capture (
  input  logic        clk,
  input  logic        lane_valid,
  input  logic [47:0] lane_addr,
  input  logic [63:0] lane_data,
  input  logic [1:0]  lane_size,
  input  logic [2:0]  lane_type,
  input  logic [15:0] lane_ctx,
  output logic        cap_valid,
  output logic [47:0] cap_addr,
  output logic [63:0] cap_data,
  output logic [1:0]  cap_size,
  output logic [2:0]  cap_type,
  output logic [15:0] cap_ctx
);

  // Port flops take the pins directly, so they have no reset. Everything
  // downstream masks cap_valid with core_ready.
  always_ff @(posedge clk) begin
    cap_valid <= lane_valid;
    cap_addr <= lane_addr;
    cap_data <= lane_data;
    cap_size <= lane_size;
    cap_type <= lane_type;
    cap_ctx <= lane_ctx;
  end

endmodule
