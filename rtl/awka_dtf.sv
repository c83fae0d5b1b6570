// Awka-DTF load/store data trace filter, top level
module awka_dtf (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic         lane0_valid,
  input  logic [47:0]  lane0_addr,
  input  logic [63:0]  lane0_data,
  input  logic [1:0]   lane0_size,
  input  logic [2:0]   lane0_type,
  input  logic [15:0]  lane0_ctx,
  input  logic         lane1_valid,
  input  logic [47:0]  lane1_addr,
  input  logic [63:0]  lane1_data,
  input  logic [1:0]   lane1_size,
  input  logic [2:0]   lane1_type,
  input  logic [15:0]  lane1_ctx,
  input  logic         lane2_valid,
  input  logic [47:0]  lane2_addr,
  input  logic [63:0]  lane2_data,
  input  logic [1:0]   lane2_size,
  input  logic [2:0]   lane2_type,
  input  logic [15:0]  lane2_ctx,
  input  logic         lane3_valid,
  input  logic [47:0]  lane3_addr,
  input  logic [63:0]  lane3_data,
  input  logic [1:0]   lane3_size,
  input  logic [2:0]   lane3_type,
  input  logic [15:0]  lane3_ctx,

  input  logic         txn_begin,
  input  logic         txn_commit,
  input  logic         txn_abort,

  output logic         trace_valid,
  output logic [255:0] trace_data,
  input  logic         credit_return,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched into the netlist after placement
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int N_STREAMS = 12;
  localparam int LANES = 4;

  assign scan_out = '0;

  // Reset synchronisers
  logic core_rst_n;
  logic ring_rst_n;

  dtf_sync u_core_reset_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (rst_core_n),
    .q    (core_rst_n)
  );

  dtf_sync u_ring_reset_sync (
    .clk  (clk_ring),
    .rst_n(1'b1),
    .d    (rst_ring_n),
    .q    (ring_rst_n)
  );

  // Lane ports in lane order
  logic [LANES-1:0]    lane_valid;
  logic [LANES*48-1:0] lane_addr;
  logic [LANES*64-1:0] lane_data;
  logic [LANES*2-1:0]  lane_size;
  logic [LANES*3-1:0]  lane_type;
  logic [LANES*16-1:0] lane_ctx;

  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_addr = {lane3_addr, lane2_addr, lane1_addr, lane0_addr};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_size = {lane3_size, lane2_size, lane1_size, lane0_size};
  assign lane_type = {lane3_type, lane2_type, lane1_type, lane0_type};
  assign lane_ctx = {lane3_ctx, lane2_ctx, lane1_ctx, lane0_ctx};

  // Configuration and status
  logic [8*48-1:0] range_low;
  logic [8*48-1:0] range_high;
  logic [8*3-1:0]  range_flags;
  logic            trace_enable;
  logic [7:0]      idle_cycles;
  logic            core_ready;
  logic            in_txn_now;
  logic [31:0]     stat_kept;
  logic [15:0]     stat_refused_out;
  logic [15:0]     stat_refused_in;
  logic [7:0]      stat_illegal;
  logic [15:0]     stat_commits;
  logic [15:0]     stat_aborts;
  logic            stat_in_txn;
  logic [8:0]      stat_rows;
  logic [6:0]      stat_credits;

  // Capture, filter and code, one slice a lane
  logic [LANES-1:0]    cap_valid;
  logic [LANES*48-1:0] cap_addr;
  logic [LANES*64-1:0] cap_data;
  logic [LANES*2-1:0]  cap_size;
  logic [LANES*3-1:0]  cap_type;
  logic [LANES*16-1:0] cap_ctx;
  logic [LANES-1:0]    keep;
  logic [LANES*48-1:0] f_addr;
  logic [LANES*64-1:0] f_data;
  logic [LANES*2-1:0]  f_size;
  logic [LANES*3-1:0]  f_type;
  logic [LANES*16-1:0] f_ctx;
  logic [LANES-1:0]    s_valid;
  logic [LANES*48-1:0] s_addr;
  logic [LANES*64-1:0] s_data;
  logic [LANES*2-1:0]  s_size;
  logic [LANES*3-1:0]  s_type;
  logic [LANES*16-1:0] s_ctx;
  logic [LANES*48-1:0] s_last_addr;
  logic [LANES*64-1:0] s_last_data;
  logic [LANES-1:0]    pkt_valid;
  logic [LANES*5-1:0]  pkt_len;
  logic [LANES*144-1:0] pkt_bytes;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dtf_lane_capture u_capture (
      .clk       (clk_core),
      .lane_valid(lane_valid[l]),
      .lane_addr (lane_addr[l*48 +: 48]),
      .lane_data (lane_data[l*64 +: 64]),
      .lane_size (lane_size[l*2 +: 2]),
      .lane_type (lane_type[l*3 +: 3]),
      .lane_ctx  (lane_ctx[l*16 +: 16]),
      .cap_valid (cap_valid[l]),
      .cap_addr  (cap_addr[l*48 +: 48]),
      .cap_data  (cap_data[l*64 +: 64]),
      .cap_size  (cap_size[l*2 +: 2]),
      .cap_type  (cap_type[l*3 +: 3]),
      .cap_ctx   (cap_ctx[l*16 +: 16])
    );

    dtf_range_filter u_filter (
      .clk         (clk_core),
      .core_ready  (core_ready),
      .in_txn_now  (in_txn_now),
      .trace_enable(trace_enable),
      .range_low   (range_low),
      .range_high  (range_high),
      .range_flags (range_flags),
      .cap_valid   (cap_valid[l]),
      .cap_addr    (cap_addr[l*48 +: 48]),
      .cap_data    (cap_data[l*64 +: 64]),
      .cap_size    (cap_size[l*2 +: 2]),
      .cap_type    (cap_type[l*3 +: 3]),
      .cap_ctx     (cap_ctx[l*16 +: 16]),
      .keep        (keep[l]),
      .f_addr      (f_addr[l*48 +: 48]),
      .f_data      (f_data[l*64 +: 64]),
      .f_size      (f_size[l*2 +: 2]),
      .f_type      (f_type[l*3 +: 3]),
      .f_ctx       (f_ctx[l*16 +: 16])
    );

    dtf_delta_coder u_coder (
      .clk        (clk_core),
      .s_valid    (s_valid[l]),
      .s_addr     (s_addr[l*48 +: 48]),
      .s_data     (s_data[l*64 +: 64]),
      .s_size     (s_size[l*2 +: 2]),
      .s_type     (s_type[l*3 +: 3]),
      .s_ctx      (s_ctx[l*16 +: 16]),
      .s_last_addr(s_last_addr[l*48 +: 48]),
      .s_last_data(s_last_data[l*64 +: 64]),
      .lane_index (2'(l)),
      .pkt_valid  (pkt_valid[l]),
      .pkt_len    (pkt_len[l*5 +: 5]),
      .pkt_bytes  (pkt_bytes[l*144 +: 144])
    );
  end

  // Transaction control
  logic                 admit_ok;
  logic                 admit;
  logic                 refuse_in_txn;
  logic [N_STREAMS-1:0] capture_drive;
  logic [N_STREAMS-1:0] restore_drive;
  logic                 pk_in_txn;
  logic [2:0]           pk_refused;
  logic                 pk_commit;
  logic                 pk_abort;
  logic                 pk_begin;
  logic [1:0]           begins_upstream;

  dtf_txn_ctrl #(.N_STREAMS(N_STREAMS)) u_txn_ctrl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .txn_begin       (txn_begin),
    .txn_commit      (txn_commit),
    .txn_abort       (txn_abort),
    .core_ready      (core_ready),
    .in_txn_now      (in_txn_now),
    .keep            (keep),
    .admit_ok        (admit_ok),
    .admit           (admit),
    .refuse_in_txn   (refuse_in_txn),
    .capture_drive   (capture_drive),
    .restore_drive   (restore_drive),
    .pk_in_txn       (pk_in_txn),
    .pk_refused      (pk_refused),
    .pk_commit       (pk_commit),
    .pk_abort        (pk_abort),
    .pk_begin        (pk_begin),
    .begins_upstream (begins_upstream),
    .stat_kept       (stat_kept),
    .stat_refused_out(stat_refused_out),
    .stat_refused_in (stat_refused_in),
    .stat_illegal    (stat_illegal),
    .stat_commits    (stat_commits),
    .stat_aborts     (stat_aborts),
    .stat_in_txn     (stat_in_txn)
  );

  // Stream state
  dtf_stream_array #(.N_STREAMS(N_STREAMS)) u_stream_array (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .keep         (keep),
    .f_addr       (f_addr),
    .f_data       (f_data),
    .f_size       (f_size),
    .f_type       (f_type),
    .f_ctx        (f_ctx),
    .admit        (admit),
    .capture_drive(capture_drive),
    .restore_drive(restore_drive),
    .s_valid      (s_valid),
    .s_addr       (s_addr),
    .s_data       (s_data),
    .s_size       (s_size),
    .s_type       (s_type),
    .s_ctx        (s_ctx),
    .s_last_addr  (s_last_addr),
    .s_last_data  (s_last_data)
  );

  // Packer, store and output
  logic         row_valid;
  logic [8:0]   row_seq;
  logic [511:0] row_data;
  logic         row_take;
  logic [8:0]   commit_seq;
  logic         rollback;
  logic [8:0]   rollback_seq;
  logic [8:0]   read_seq;
  logic         rd_valid;
  logic [511:0] rd_data;

  dtf_packer u_packer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pkt_valid   (pkt_valid),
    .pkt_len     (pkt_len),
    .pkt_bytes   (pkt_bytes),
    .pk_in_txn   (pk_in_txn),
    .pk_refused  (pk_refused),
    .pk_commit   (pk_commit),
    .pk_abort    (pk_abort),
    .pk_begin    (pk_begin),
    .begins_upstream(begins_upstream),
    .idle_cycles (idle_cycles),
    .admit_ok    (admit_ok),
    .row_valid   (row_valid),
    .row_seq     (row_seq),
    .row_data    (row_data),
    .row_take    (row_take),
    .commit_seq  (commit_seq),
    .rollback    (rollback),
    .rollback_seq(rollback_seq),
    .read_seq    (read_seq)
  );

  dtf_spec_store u_spec_store (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_seq      (row_seq),
    .row_data     (row_data),
    .row_take     (row_take),
    .commit_seq   (commit_seq),
    .rollback     (rollback),
    .rollback_seq (rollback_seq),
    .read_seq     (read_seq),
    .credit_return(credit_return),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .stat_rows    (stat_rows),
    .stat_credits (stat_credits)
  );

  dtf_trace_out u_trace_out (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .trace_valid(trace_valid),
    .trace_data (trace_data)
  );

  // Register ring
  logic       reg_write;
  logic       reg_command_write;
  logic [7:0] reg_address;
  logic [7:0] reg_write_data;
  logic [7:0] reg_read_data;
  logic       reg_error;
  logic       reg_unavailable;

  dtf_ring_node u_ring_node (
    .clk              (clk_ring),
    .rst_n            (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .reg_write        (reg_write),
    .reg_command_write(reg_command_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .reg_unavailable  (reg_unavailable)
  );

  dtf_regs u_regs (
    .ring_clk         (clk_ring),
    .ring_rst_n       (ring_rst_n),
    .reg_write        (reg_write),
    .reg_command_write(reg_command_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .reg_unavailable  (reg_unavailable),
    .core_clk         (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .refuse_in_txn    (refuse_in_txn),
    .stat_kept        (stat_kept),
    .stat_refused_out (stat_refused_out),
    .stat_refused_in  (stat_refused_in),
    .stat_illegal     (stat_illegal),
    .stat_commits     (stat_commits),
    .stat_aborts      (stat_aborts),
    .stat_in_txn      (stat_in_txn),
    .stat_rows        (stat_rows),
    .stat_credits     (stat_credits),
    .range_low        (range_low),
    .range_high       (range_high),
    .range_flags      (range_flags),
    .trace_enable     (trace_enable),
    .idle_cycles      (idle_cycles)
  );

endmodule
