// Stream state and checkpoint
//
// Every stream keeps the last address and data that it coded, and a shadow
// copy taken at transaction begin. In C2 we register each lane's record and
// decode its stream, and in C3 we read the stream for the coder and update
// it, or restore it from the shadow on abort. Each bank sits behind its own
// clock gate, which opens only for an update, a restore, a capture or reset.

module dtf_stream_array #(
  parameter int N_STREAMS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           keep,
  input  logic [4*48-1:0]      f_addr,
  input  logic [4*64-1:0]      f_data,
  input  logic [4*2-1:0]       f_size,
  input  logic [4*3-1:0]       f_type,
  input  logic [4*16-1:0]      f_ctx,
  input  logic                 admit,
  input  logic [N_STREAMS-1:0] capture_drive,
  input  logic [N_STREAMS-1:0] restore_drive,
  output logic [3:0]           s_valid,
  output logic [4*48-1:0]      s_addr,
  output logic [4*64-1:0]      s_data,
  output logic [4*2-1:0]       s_size,
  output logic [4*3-1:0]       s_type,
  output logic [4*16-1:0]      s_ctx,
  output logic [4*48-1:0]      s_last_addr,
  output logic [4*64-1:0]      s_last_data
);

  localparam int LANES = 4;
  localparam int SPL = N_STREAMS / LANES;
  localparam int WORD = 48 + 64;
  localparam int GATE_BITS = 16;
  localparam int GATES = (WORD + GATE_BITS - 1) / GATE_BITS;

  logic [N_STREAMS-1:0] update_q;
  logic [WORD-1:0]      state_word [N_STREAMS];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    logic [SPL-1:0]  select;
    logic [47:0]     addr_q;
    logic [63:0]     data_q;
    logic [1:0]      size_q;
    logic [2:0]      type_q;
    logic [15:0]     ctx_q;
    logic [WORD-1:0] record;
    logic [WORD-1:0] last_word;

    // Stream decode (C2)
    for (genvar j = 0; j < SPL; j++) begin : decode
      assign select[j] = (f_ctx[lane*16 +: 16] % 16'(SPL)) == 16'(j);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_q[lane*SPL +: SPL] <= '0;
      end else begin
        update_q[lane*SPL +: SPL] <= (keep[lane] && admit) ? select : '0;
      end
    end

    // The record is cleared in reset and loaded into both banks, which
    // saves a reset gate on every bank flop.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        addr_q <= '0;
        data_q <= '0;
      end else begin
        addr_q <= f_addr[lane*48 +: 48];
        data_q <= f_data[lane*64 +: 64];
      end
    end

    always_ff @(posedge clk) begin
      size_q <= f_size[lane*2 +: 2];
      type_q <= f_type[lane*3 +: 3];
      ctx_q <= f_ctx[lane*16 +: 16];
    end

    assign record = {data_q, addr_q};

    // Stream banks (C3)
    for (genvar j = 0; j < SPL; j++) begin : stream
      localparam int S = lane * SPL + j;
      logic [WORD-1:0] state_q;
      logic [WORD-1:0] shadow_q;
      logic            restore;
      logic            shadow_from_record;

      assign restore = restore_drive[S] && rst_n;
      assign shadow_from_record = update_q[S] || !rst_n;

      // Each bank is gated in parts of GATE_BITS registers, so that a gate
      // drives its registers directly, as a leaf buffer of the tree would,
      // and gating adds no level to the clock tree.
      for (genvar g = 0; g < GATES; g++) begin : part
        localparam int LO = g * GATE_BITS;
        localparam int W = (WORD - LO < GATE_BITS) ? WORD - LO : GATE_BITS;
        logic state_clk;
        logic shadow_clk;

        dtf_clkgate state_gate (
          .clk        (clk),
          .enable     (restore_drive[S] || update_q[S] || !rst_n),
          .test_enable(scan_en),
          .gated_clk  (state_clk)
        );

        dtf_clkgate shadow_gate (
          .clk        (clk),
          .enable     (capture_drive[S] || !rst_n),
          .test_enable(scan_en),
          .gated_clk  (shadow_clk)
        );

        // The shadow copies the state as it is after this cycle's update, so
        // a begin checkpoints the records of its own cycle. On abort and
        // begin together it therefore takes the pre-restore state.
        always_ff @(posedge state_clk) begin
          state_q[LO +: W] <= restore ? shadow_q[LO +: W] : record[LO +: W];
        end

        always_ff @(posedge shadow_clk) begin
          shadow_q[LO +: W] <= shadow_from_record ? record[LO +: W] : state_q[LO +: W];
        end
      end

      assign state_word[S] = state_q;
    end

    // Stream read (C3)
    always_comb begin
      last_word = '0;
      for (int j = 0; j < SPL; j++) begin
        last_word = last_word | ({WORD{update_q[lane*SPL + j]}} & state_word[lane*SPL + j]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s_valid[lane] <= 1'b0;
      end else begin
        s_valid[lane] <= |update_q[lane*SPL +: SPL];
      end
    end

    always_ff @(posedge clk) begin
      s_addr[lane*48 +: 48] <= addr_q;
      s_data[lane*64 +: 64] <= data_q;
      s_size[lane*2 +: 2] <= size_q;
      s_type[lane*3 +: 3] <= type_q;
      s_ctx[lane*16 +: 16] <= ctx_q;
      s_last_addr[lane*48 +: 48] <= last_word[47:0];
      s_last_data[lane*64 +: 64] <= last_word[WORD-1:48];
    end
  end

endmodule
