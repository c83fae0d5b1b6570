// Trace link output stage, two beats per row

module dtf_trace_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_valid,
  input  logic [511:0] rd_data,
  output logic         trace_valid,
  output logic [255:0] trace_data
);

  logic         beat1_pending_q;
  logic [255:0] beat1_data_q;

  // upper half waits one cycle
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      beat1_data_q <= rd_data[511:256];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat1_pending_q <= 1'b0;
    end else begin
      beat1_pending_q <= rd_valid;
    end
  end

  // port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
    end else begin
      trace_valid <= rd_valid | beat1_pending_q;
    end
  end

  // Between rows the port keeps showing beat 1, so it does not toggle.
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      trace_data <= rd_data[255:0];
    end else begin
      trace_data <= beat1_data_q;
    end
  end

endmodule
