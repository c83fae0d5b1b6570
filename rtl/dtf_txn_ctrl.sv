// Transaction control
//
// We accept the begin, commit and abort pins in C1 against the in-transaction
// bit and carry the accepted events beside the records of their own cycle.
// In C2 the accepted begin and abort form the capture and restore selects,
// registered in one drive flop per stream for the stream array's banks.
// Admission and the status counters are kept here too.

module dtf_txn_ctrl #(
  parameter int N_STREAMS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 txn_begin,
  input  logic                 txn_commit,
  input  logic                 txn_abort,
  output logic                 core_ready,
  output logic                 in_txn_now,
  input  logic [3:0]           keep,
  input  logic                 admit_ok,
  output logic                 admit,
  output logic                 refuse_in_txn,
  output logic [N_STREAMS-1:0] capture_drive,
  output logic [N_STREAMS-1:0] restore_drive,
  output logic                 pk_in_txn,
  output logic [2:0]           pk_refused,
  output logic                 pk_commit,
  output logic                 pk_abort,
  output logic                 pk_begin,
  output logic [1:0]           begins_upstream,
  output logic [31:0]          stat_kept,
  output logic [15:0]          stat_refused_out,
  output logic [15:0]          stat_refused_in,
  output logic [7:0]           stat_illegal,
  output logic [15:0]          stat_commits,
  output logic [15:0]          stat_aborts,
  output logic                 stat_in_txn
);

  // The reset reaches us two edges after rst_core_n rises, through the
  // synchroniser in the top. We then count 34 more edges, so core_ready rises
  // at the 37th edge with rst_core_n high and the first lane or event sample
  // that counts is the one taken at that edge.
  localparam int QUIET_CYCLES = 34;
  localparam int PIPE_DEPTH = 3;

  logic       begin_port_q;
  logic       commit_port_q;
  logic       abort_port_q;
  logic [5:0] quiet_count_q;
  logic       core_ready_q;

  logic       begin_seen;
  logic       commit_seen;
  logic       abort_seen;
  logic       begin_accept;
  logic       commit_accept;
  logic       abort_accept;
  logic       begin_illegal;
  logic       commit_illegal;
  logic       abort_illegal;
  logic [1:0] illegal_count;
  logic       in_txn_q;
  logic       in_txn_next;

  logic       begin_accepted_q;
  logic       commit_accepted_q;
  logic       abort_accepted_q;
  logic       records_in_txn_q;

  logic       capture_select;
  logic       restore_select;
  logic [2:0] kept_count;
  logic [2:0] refused_count;
  logic       refuse;

  // Event pins
  always_ff @(posedge clk) begin
    begin_port_q <= txn_begin;
    commit_port_q <= txn_commit;
    abort_port_q <= txn_abort;
  end

  // Quiet period after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count_q <= '0;
      core_ready_q <= 1'b0;
    end else begin
      if (quiet_count_q != 6'(QUIET_CYCLES)) begin
        quiet_count_q <= quiet_count_q + 6'd1;
      end
      core_ready_q <= quiet_count_q == 6'(QUIET_CYCLES);
    end
  end

  assign core_ready = core_ready_q;

  // Event acceptance (C1)
  assign begin_seen = begin_port_q && core_ready_q;
  assign commit_seen = commit_port_q && core_ready_q;
  assign abort_seen = abort_port_q && core_ready_q;

  assign abort_accept = abort_seen && in_txn_q;
  assign commit_accept = commit_seen && in_txn_q && !abort_seen;
  assign begin_accept = begin_seen && (!in_txn_q || commit_seen || abort_seen);

  assign begin_illegal = begin_seen && !begin_accept;
  assign commit_illegal = commit_seen && !commit_accept;
  assign abort_illegal = abort_seen && !abort_accept;
  assign illegal_count = 2'(begin_illegal) + 2'(commit_illegal) + 2'(abort_illegal);

  assign in_txn_next = begin_accept || (in_txn_q && !commit_seen && !abort_seen);
  assign in_txn_now = in_txn_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_txn_q <= 1'b0;
      begin_accepted_q <= 1'b0;
      commit_accepted_q <= 1'b0;
      abort_accepted_q <= 1'b0;
      records_in_txn_q <= 1'b0;
    end else begin
      in_txn_q <= in_txn_next;
      begin_accepted_q <= begin_accept;
      commit_accepted_q <= commit_accept;
      abort_accepted_q <= abort_accept;
      records_in_txn_q <= in_txn_q;
    end
  end

  // Capture and restore select root (C2)
  // This is the single place that forms the capture select, next to a spare
  // island, because revision B0 changes it by a metal-only edit.
  assign capture_select = begin_accepted_q;
  assign restore_select = abort_accepted_q;

  // One drive flop per stream. The selects come from reset flops and reset
  // lasts more than two edges, so the drive flops need no reset of their own.
  // Synthesis merges equal flops unless the keep is on the process, so each
  // stream has its own.
  for (genvar s = 0; s < N_STREAMS; s++) begin : stream_drive
    (* keep *) logic capture_drive_q;
    (* keep *) logic restore_drive_q;

    (* keep *) always_ff @(posedge clk) begin
      capture_drive_q <= capture_select;
      restore_drive_q <= restore_select;
    end

    assign capture_drive[s] = capture_drive_q;
    assign restore_drive[s] = restore_drive_q;
  end

  // Admission (C2)
  assign kept_count = 3'(keep[0]) + 3'(keep[1]) + 3'(keep[2]) + 3'(keep[3]);
  assign admit = admit_ok;
  assign refuse = (|keep) && !admit_ok;
  assign refuse_in_txn = refuse && records_in_txn_q;
  assign refused_count = admit_ok ? 3'd0 : kept_count;

  // Event and refusal delay to the packer (E2 to E4)
  logic [PIPE_DEPTH-1:0]      pipe_in_txn_q;
  logic [PIPE_DEPTH-1:0][2:0] pipe_refused_q;
  logic [PIPE_DEPTH-1:0]      pipe_commit_q;
  logic [PIPE_DEPTH-1:0]      pipe_abort_q;
  logic [PIPE_DEPTH-1:0]      pipe_begin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_in_txn_q <= '0;
      pipe_refused_q <= '0;
      pipe_commit_q <= '0;
      pipe_abort_q <= '0;
      pipe_begin_q <= '0;
    end else begin
      pipe_in_txn_q <= {pipe_in_txn_q[PIPE_DEPTH-2:0], records_in_txn_q};
      pipe_refused_q <= {pipe_refused_q[PIPE_DEPTH-2:0], refused_count};
      pipe_commit_q <= {pipe_commit_q[PIPE_DEPTH-2:0], commit_accepted_q};
      pipe_abort_q <= {pipe_abort_q[PIPE_DEPTH-2:0], abort_accepted_q};
      pipe_begin_q <= {pipe_begin_q[PIPE_DEPTH-2:0], begin_accepted_q};
    end
  end

  assign pk_in_txn = pipe_in_txn_q[PIPE_DEPTH-1];
  assign pk_refused = pipe_refused_q[PIPE_DEPTH-1];
  assign pk_commit = pipe_commit_q[PIPE_DEPTH-1];
  assign pk_abort = pipe_abort_q[PIPE_DEPTH-1];
  assign pk_begin = pipe_begin_q[PIPE_DEPTH-1];

  // Begins in C2, C3 and C4, whose row padding the packer must reserve
  assign begins_upstream = 2'(begin_accepted_q) + 2'(pipe_begin_q[0]) + 2'(pipe_begin_q[1]);

  // Status counters
  logic [31:0] kept_total_q;
  logic [15:0] refused_out_q;
  logic [15:0] refused_in_q;
  logic [7:0]  illegal_q;
  logic [15:0] commits_q;
  logic [15:0] aborts_q;
  logic [16:0] refused_out_sum;
  logic [16:0] refused_in_sum;
  logic [8:0]  illegal_sum;

  assign refused_out_sum = {1'b0, refused_out_q} + 17'(records_in_txn_q ? 3'd0 : refused_count);
  assign refused_in_sum = {1'b0, refused_in_q} + 17'(records_in_txn_q ? refused_count : 3'd0);
  assign illegal_sum = {1'b0, illegal_q} + 9'(illegal_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_total_q <= '0;
      refused_out_q <= '0;
      refused_in_q <= '0;
      illegal_q <= '0;
      commits_q <= '0;
      aborts_q <= '0;
    end else begin
      if (admit_ok) begin
        kept_total_q <= kept_total_q + 32'(kept_count);
      end
      refused_out_q <= refused_out_sum[16] ? 16'hffff : refused_out_sum[15:0];
      refused_in_q <= refused_in_sum[16] ? 16'hffff : refused_in_sum[15:0];
      illegal_q <= illegal_sum[8] ? 8'hff : illegal_sum[7:0];
      if (commit_accepted_q) begin
        commits_q <= commits_q + 16'd1;
      end
      if (abort_accepted_q) begin
        aborts_q <= aborts_q + 16'd1;
      end
    end
  end

  assign stat_kept = kept_total_q;
  assign stat_refused_out = refused_out_q;
  assign stat_refused_in = refused_in_q;
  assign stat_illegal = illegal_q;
  assign stat_commits = commits_q;
  assign stat_aborts = aborts_q;
  assign stat_in_txn = in_txn_q;

endmodule
