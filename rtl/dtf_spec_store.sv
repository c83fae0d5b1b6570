// Speculative row store and its read issue.
//
// Eight single-port macros hold 256 rows of 64 bytes, row s at address
// s mod 256 with macro k holding bytes 8k to 8k+7. A free-running phase
// alternates write slots, which take the packer's oldest closed row, and read
// slots, which read the next row once it is both committed and written and
// two link credits are in hand.

module dtf_spec_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [8:0]   row_seq,
  input  logic [511:0] row_data,
  output logic         row_take,

  input  logic [8:0]   commit_seq,
  input  logic         rollback,
  input  logic [8:0]   rollback_seq,
  output logic [8:0]   read_seq,

  input  logic         credit_return,

  output logic         rd_valid,
  output logic [511:0] rd_data,

  output logic [8:0]   stat_rows,
  output logic [6:0]   stat_credits
);

  localparam int MACROS = 8;

  logic       read_request;
  logic       read_issue;
  logic [8:0] written_seq_q;
  logic [8:0] read_seq_q;
  logic [6:0] credits_q;
  logic       credit_return_q;

  // slot phase
  // Each macro has its own copy of the phase so that the address and enable
  // muxes do not hang on one flop.
  logic                         write_slot_q;
  (* keep *) logic [MACROS-1:0] macro_write_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b1;
      macro_write_slot_q <= '1;
    end else begin
      write_slot_q <= ~write_slot_q;
      macro_write_slot_q <= ~macro_write_slot_q;
    end
  end

  // macros
  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    logic       chip_enable;
    logic [7:0] address;

    assign chip_enable = macro_write_slot_q[k] ? row_valid : read_request;
    assign address = macro_write_slot_q[k] ? row_seq[7:0] : read_seq_q[7:0];

    dtf_sram sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (macro_write_slot_q[k]),
      .address      (address),
      .write_data   (row_data[64*k +: 64]),
      .read_data    (rd_data[64*k +: 64]),
      .test_hold    (scan_en)
    );
  end

  // sequence distances
  // Every compare is made on distances from read_seq, because the raw 9-bit
  // numbers wrap and written_seq can sit one past the packer's head for the
  // cycle after an abort.
  logic [8:0] written_distance;
  logic [8:0] commit_distance;
  logic [8:0] rollback_distance;
  logic       written_past_rollback;

  assign written_distance = written_seq_q - read_seq_q;
  assign commit_distance = commit_seq - read_seq_q;
  assign rollback_distance = rollback_seq - read_seq_q;

  // write slot
  assign row_take = write_slot_q & row_valid;

  // A row taken in the rollback cycle is always below the rollback point,
  // because the packer drops the aborted rows at the abort edge, so the
  // compare can leave this cycle's write out.
  assign written_past_rollback = written_distance > rollback_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_seq_q <= '0;
    end else if (rollback && written_past_rollback) begin
      written_seq_q <= rollback_seq;
    end else if (row_take) begin
      written_seq_q <= row_seq + 9'd1;
    end
  end

  // read slot
  assign read_request = (commit_distance != 9'd0) & (written_distance != 9'd0) & (credits_q >= 7'd2);
  assign read_issue = ~write_slot_q & read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seq_q <= '0;
    end else if (read_issue) begin
      read_seq_q <= read_seq_q + 9'd1;
    end
  end

  assign read_seq = read_seq_q;

  // link credits
  // The port flop has nothing in front of it, so a returned credit reaches
  // the count one cycle later and is usable from the cycle after that.
  always_ff @(posedge clk) begin
    credit_return_q <= credit_return;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q - (read_issue ? 7'd2 : 7'd0) + {6'd0, credit_return_q};
    end
  end

  // status
  assign stat_rows = written_distance;
  assign stat_credits = credits_q;

  // read data is valid in the cycle after the read slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_issue;
    end
  end

endmodule
