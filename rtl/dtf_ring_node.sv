// Register ring node. Every byte taken from ring_in leaves on ring_out two
// cycles later, one in the port flops and one in the node. A request with a nonzero hop count leaves with the count one
// lower, and a request with a hop count of zero is answered in its own four
// byte slots. Its status goes in byte 2, because it depends on the address and
// byte 0 has already left by the time the address arrives.
module dtf_ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       reg_write,
  output logic       reg_command_write,
  output logic [7:0] reg_address,
  output logic [7:0] reg_write_data,
  input  logic [7:0] reg_read_data,
  input  logic       reg_error,
  input  logic       reg_unavailable
);

  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic [1:0] ignore_count_q;
  logic [1:0] byte_count_q;
  logic       own_frame_q;
  logic       command_write_q;
  logic [7:0] address_q;
  logic       refused_q;
  logic [7:0] read_value_q;

  logic       take;
  logic       own_request;
  logic       refused;
  logic [7:0] out_byte;

  // Port flops
  always_ff @(posedge clk) begin
    in_valid_q <= ring_in_valid;
    in_data_q <= ring_in_data;
  end

  assign take = in_valid_q & (ignore_count_q == 2'd0);
  assign own_request = in_data_q == 8'h00;
  assign refused = reg_error | reg_unavailable;

  // Register access
  assign reg_command_write = command_write_q;
  assign reg_address = (byte_count_q == 2'd2) ? in_data_q : address_q;
  assign reg_write_data = in_data_q;
  assign reg_write = take & own_frame_q & (byte_count_q == 2'd3) & command_write_q & ~refused_q;

  // Outgoing byte
  always_comb begin
    out_byte = in_data_q;
    case (byte_count_q)
      2'd0: begin
        if (own_request) begin
          out_byte = 8'h80;
        end else if (!in_data_q[7]) begin
          out_byte = {1'b0, in_data_q[6:0] - 7'd1};
        end
      end
      2'd2: begin
        if (own_frame_q) begin
          out_byte = {6'd0, reg_unavailable, reg_error};
        end
      end
      2'd3: begin
        if (own_frame_q && !command_write_q) begin
          out_byte = read_value_q;
        end else if (own_frame_q && refused_q) begin
          out_byte = 8'h00;
        end
      end
      default: begin
      end
    endcase
  end

  // Frame position
  // The ignore count holds off the first two edges after the synchronised
  // reset ends, so bytes sampled at edges 1 to 3 after rst_ring_n rises are
  // dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ignore_count_q <= 2'd2;
      byte_count_q <= 2'd0;
      own_frame_q <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      if (ignore_count_q != 2'd0) begin
        ignore_count_q <= ignore_count_q - 2'd1;
      end
      ring_out_valid <= take;
      if (take) begin
        byte_count_q <= byte_count_q + 2'd1;
      end
      if (take && byte_count_q == 2'd0) begin
        own_frame_q <= own_request;
      end
    end
  end

  // Frame fields
  always_ff @(posedge clk) begin
    if (take) begin
      ring_out_data <= out_byte;
    end
    if (take && byte_count_q == 2'd1) begin
      command_write_q <= in_data_q[0];
    end
    if (take && byte_count_q == 2'd2) begin
      address_q <= in_data_q;
      refused_q <= refused;
      read_value_q <= refused ? 8'h00 : reg_read_data;
    end
  end

endmodule
