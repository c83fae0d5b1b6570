// Record packet coder for one lane
//
// The address is coded as its difference from the stream's last address,
// cut to the fewest bytes whose sign extension gives it back, and the data
// as its XOR with the last data, cut after its highest nonzero byte. The
// packet is laid out as header, context, address bytes and data bytes, with
// every byte past the packet length at zero.

module dtf_delta_coder (
  input  logic         clk,
  input  logic         s_valid,
  input  logic [47:0]  s_addr,
  input  logic [63:0]  s_data,
  input  logic [1:0]   s_size,
  input  logic [2:0]   s_type,
  input  logic [15:0]  s_ctx,
  input  logic [47:0]  s_last_addr,
  input  logic [63:0]  s_last_data,
  input  logic [1:0]   lane_index,
  output logic         pkt_valid,
  output logic [4:0]   pkt_len,
  output logic [143:0] pkt_bytes
);

  localparam int ADDR_BYTES = 6;
  localparam int DATA_BYTES = 8;
  localparam int HEADER_BYTES = 4;
  localparam int BODY_BYTES = ADDR_BYTES + DATA_BYTES;
  localparam logic [1:0] KIND_RECORD = 2'd1;

  logic [47:0]              addr_delta;
  logic [63:0]              data_delta;
  logic [ADDR_BYTES:0]      addr_fits;
  logic [ADDR_BYTES:0]      addr_len_select;
  logic [2:0]               addr_len;
  logic [DATA_BYTES-1:0]    data_nonzero;
  logic [3:0]               data_len;
  logic [4:0]               length;
  logic [BODY_BYTES*8-1:0]  body;
  logic [HEADER_BYTES*8-1:0] header;

  assign addr_delta = s_addr - s_last_addr;
  assign data_delta = s_data ^ s_last_data;

  // Address length
  // addr_fits[n] is set when the delta is its own sign extension from n
  // bytes, which is monotonic in n. Waiting for the subtract and then
  // checking its top bits is too slow for one cycle, so we test the top of
  // the sum s_addr + ~s_last_addr + 1 directly. From the bit where the sign
  // must start, the sum is all zeros or all ones exactly when every carry
  // equals what those sum bits need, which is a local check on each bit. Only
  // the carry into the sign bit comes from a compare of the low bits.
  logic [47:0] addr_inverse;
  logic [47:0] zero_sum_carry;
  logic [46:7] zero_chain;
  logic [46:7] ones_chain;

  assign addr_inverse = ~s_last_addr;
  assign zero_sum_carry = s_addr ^ addr_inverse;
  for (genvar i = 7; i < 47; i++) begin : chain
    assign zero_chain[i] = zero_sum_carry[i+1] == (s_addr[i] || addr_inverse[i]);
    assign ones_chain[i] = !zero_sum_carry[i+1] == (s_addr[i] && addr_inverse[i]);
  end

  assign addr_fits[0] = s_addr == s_last_addr;
  for (genvar n = 1; n < ADDR_BYTES; n++) begin : fits
    localparam int SIGN = 8 * n - 1;
    logic sign_carry;

    assign sign_carry = s_addr[SIGN-1:0] >= s_last_addr[SIGN-1:0];
    assign addr_fits[n] = (sign_carry == zero_sum_carry[SIGN]) ? (&zero_chain[46:SIGN]) : (&ones_chain[46:SIGN]);
  end
  assign addr_fits[ADDR_BYTES] = 1'b1;

  assign addr_len_select[0] = addr_fits[0];
  for (genvar n = 1; n <= ADDR_BYTES; n++) begin : first_fit
    assign addr_len_select[n] = addr_fits[n] && !addr_fits[n-1];
  end

  always_comb begin
    addr_len = 3'd0;
    for (int n = 0; n <= ADDR_BYTES; n++) begin
      addr_len = addr_len | (addr_len_select[n] ? 3'(n) : 3'd0);
    end
  end

  // Data length
  for (genvar i = 0; i < DATA_BYTES; i++) begin : data_byte
    assign data_nonzero[i] = |data_delta[8*i +: 8];
  end

  always_comb begin
    data_len = 4'd0;
    for (int i = 0; i < DATA_BYTES; i++) begin
      if (data_nonzero[i]) begin
        data_len = 4'(i + 1);
      end
    end
  end

  // Packet length, one sum per address length so only the select waits for
  // the subtract
  always_comb begin
    length = 5'd0;
    for (int n = 0; n <= ADDR_BYTES; n++) begin
      length = length | (addr_len_select[n] ? 5'(HEADER_BYTES + n) + 5'(data_len) : 5'd0);
    end
  end

  // Body layout
  // Address bytes beyond addr_len are cleared. Data bytes beyond data_len
  // are zero already, so the packet needs no other mask.
  always_comb begin
    body = '0;
    for (int p = 0; p < BODY_BYTES; p++) begin
      if (p < ADDR_BYTES) begin
        body[8*p +: 8] = addr_fits[p] ? 8'd0 : addr_delta[8*p +: 8];
      end
      for (int n = 0; n <= ADDR_BYTES; n++) begin
        if (p - n >= 0 && p - n < DATA_BYTES) begin
          body[8*p +: 8] = body[8*p +: 8] | (addr_len_select[n] ? data_delta[8*(p-n) +: 8] : 8'd0);
        end
      end
    end
  end

  assign header = {s_ctx, data_len, addr_len, s_type[2], s_type[1:0], s_size, lane_index, KIND_RECORD};

  // Packet register (E4)
  // s_valid is reset in the stream array, so pkt_valid is clean one edge
  // into reset and needs no reset here.
  always_ff @(posedge clk) begin
    pkt_valid <= s_valid;
    pkt_len <= length;
    pkt_bytes <= {body, header};
  end

endmodule
