// Awka-DTF top-level testbench with its own trace decoder and scoreboard
module awka_dtf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Every context that the bench drives is 60k + j with j < 4, which lands on
  // stream j of its lane for 16, 20 and 24 streams alike.
  localparam int STREAMS_PER_LANE = 3;
  localparam int STREAMS = 4 * STREAMS_PER_LANE;
  localparam int CREDIT_LOOP = 5;
  localparam int CREDIT_MAX = 127;
  localparam int QUIET_EDGES = 36;
  localparam int RING_QUIET_EDGES = 3;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_IDLE = 8'h02;
  localparam logic [7:0] REG_APPLY = 8'h04;
  localparam logic [7:0] REG_SNAPSHOT = 8'h05;
  localparam logic [7:0] REG_HANDSHAKE = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h90;

  localparam int TXN_OPEN = 1;
  localparam int TXN_COMMITTED = 2;
  localparam int TXN_ABORTED = 3;

  localparam int GEN_STRIDE = 0;
  localparam int GEN_WIDE = 1;
  localparam int GEN_LIST = 2;

  typedef struct packed {
    logic        valid;
    logic [47:0] addr;
    logic [63:0] data;
    logic [1:0]  size;
    logic [2:0]  access;
    logic [15:0] ctx;
  } record_t;

  typedef struct packed {
    record_t [3:0] lane;
    logic          begin_event;
    logic          commit_event;
    logic          abort_event;
  } core_input_t;

  typedef struct packed {
    logic [7:0][47:0] low;
    logic [7:0][47:0] high;
    logic [7:0][2:0]  flags;
    logic [7:0]       control;
    logic [7:0]       idle;
  } config_t;

  typedef struct {
    bit          is_override;
    longint      cycle;
    int          lane;
    record_t     rec;
    int          txn;
    int          window;
    bit          conditional;
    bit          new_only;
    int          stream;
    logic [47:0] addr;
    logic [63:0] data;
  } expect_t;

  typedef struct {
    longint start;
    longint finish;
    bit     may_drop;
    longint s_low;
    longint s_high;
  } window_t;

  typedef struct {
    bit          ok;
    logic [31:0] kept;
    logic [15:0] refused_out;
    logic [15:0] refused_in;
    logic [7:0]  illegal;
    logic [15:0] commits;
    logic [15:0] aborts;
    logic [8:0]  rows;
    logic [7:0]  state;
    logic [7:0]  credits;
  } status_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] data;
  } ring_byte_t;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [3:0]   lane_valid = '0;
  logic [47:0]  lane_addr [4];
  logic [63:0]  lane_data [4];
  logic [1:0]   lane_size [4];
  logic [2:0]   lane_type [4];
  logic [15:0]  lane_ctx [4];
  logic         txn_begin = 1'b0;
  logic         txn_commit = 1'b0;
  logic         txn_abort = 1'b0;
  logic         credit_return = 1'b0;
  logic         trace_valid;
  logic [255:0] trace_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  awka_dtf dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .lane0_valid    (lane_valid[0]),
    .lane0_addr     (lane_addr[0]),
    .lane0_data     (lane_data[0]),
    .lane0_size     (lane_size[0]),
    .lane0_type     (lane_type[0]),
    .lane0_ctx      (lane_ctx[0]),
    .lane1_valid    (lane_valid[1]),
    .lane1_addr     (lane_addr[1]),
    .lane1_data     (lane_data[1]),
    .lane1_size     (lane_size[1]),
    .lane1_type     (lane_type[1]),
    .lane1_ctx      (lane_ctx[1]),
    .lane2_valid    (lane_valid[2]),
    .lane2_addr     (lane_addr[2]),
    .lane2_data     (lane_data[2]),
    .lane2_size     (lane_size[2]),
    .lane2_type     (lane_type[2]),
    .lane2_ctx      (lane_ctx[2]),
    .lane3_valid    (lane_valid[3]),
    .lane3_addr     (lane_addr[3]),
    .lane3_data     (lane_data[3]),
    .lane3_size     (lane_size[3]),
    .lane3_type     (lane_type[3]),
    .lane3_ctx      (lane_ctx[3]),
    .txn_begin      (txn_begin),
    .txn_commit     (txn_commit),
    .txn_abort      (txn_abort),
    .trace_valid    (trace_valid),
    .trace_data     (trace_data),
    .credit_return  (credit_return),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options
  string  test_name = "workload";
  int     seed = 1;
  bit     revision_b0 = 0;
  real    core_period_ns = 0.888888;
  bit     core_clock_paused = 0;

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    forever begin
      #(core_period_ns / 2.0);
      if (clk_core) clk_core = 1'b0;
      else if (!core_clock_paused) clk_core = 1'b1;
    end
  end

  // The ring clock starts on an odd phase so that its edges wander across the
  // core cycle.
  initial begin
    #3.217;
    forever #5 clk_ring = ~clk_ring;
  end

  // Cycle and edge counters
  longint cyc = 0;
  int     core_edge = 0;
  int     core_low_edges = 0;
  longint ring_cyc = 0;
  int     ring_edge = 0;
  int     ring_low_edges = 0;

  always @(posedge clk_core) begin
    cyc++;
    if (rst_core_n) core_edge++;
    else core_edge = 0;
    if (rst_core_n) core_low_edges = 0;
    else core_low_edges++;
  end

  always @(posedge clk_ring) begin
    ring_cyc++;
    if (rst_ring_n) ring_edge++;
    else ring_edge = 0;
    if (rst_ring_n) ring_low_edges = 0;
    else ring_low_edges++;
  end

  // Failure reporting
  int failures = 0;

  string fail_queue[$];

  function automatic void fail(string message);
    fail_queue.push_back($sformatf("cycle %0d: %s", cyc, message));
  endfunction

  // Each kind of failure is printed twice at most, so that one repeated fault
  // does not hide the others
  int fail_kinds[string];

  function automatic string fail_kind(string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len(); i++) begin
      if (message[i] == "0" && i + 1 < message.len() && message[i + 1] == "x") begin
        i += 2;
        while (i < message.len() && ((message[i] >= "0" && message[i] <= "9") || (message[i] >= "a" && message[i] <= "f"))) i++;
      end
      if (i < message.len() && !(message[i] >= "0" && message[i] <= "9")) kind = {kind, message.substr(i, i)};
    end
    return kind;
  endfunction

  initial begin
    forever begin
      string message;
      string kind;
      wait (fail_queue.size() > 0);
      message = fail_queue.pop_front();
      kind = fail_kind(message);
      failures++;
      if (!fail_kinds.exists(kind)) fail_kinds[kind] = 0;
      fail_kinds[kind] = fail_kinds[kind] + 1;
      if (fail_kinds[kind] <= 2) $display("BENCH FAIL [%s] %s", test_name, message);
      if (failures == 500) begin
        $display("BENCH FAIL [%s] %0d failures of %0d kinds, stopping", test_name, failures, fail_kinds.num());
        $finish;
      end
    end
  end

  function automatic void note(string message);
    $display("[%s] cycle %0d: %s", test_name, cyc, message);
  endfunction

  // Range filter model
  function automatic bit keeps(config_t c, logic [47:0] addr, bit speculative);
    bit hit_include = 0;
    bit hit_exclude = 0;
    if (!c.control[0]) return 0;
    for (int r = 0; r < 8; r++) begin
      if (c.flags[r][0] && c.low[r] <= addr && addr <= c.high[r] && (!speculative || c.flags[r][2])) begin
        if (c.flags[r][1]) hit_exclude = 1;
        else hit_include = 1;
      end
    end
    return hit_include && !hit_exclude;
  endfunction

  function automatic int stream_of(int lane, logic [15:0] ctx);
    return lane * STREAMS_PER_LANE + int'(ctx % STREAMS_PER_LANE);
  endfunction

  // Predictor state, one epoch per core reset
  config_t     cfg_active;
  config_t     cfg_staged;
  config_t     cfg_window_new;
  bit          cfg_unknown = 0;
  bit          window_open = 0;
  int          window_id = -1;
  window_t     windows[$];
  bit          scoreboard_on = 0;
  bit          in_txn = 0;
  int          txn_id = 0;
  int          txn_count = 0;
  int          txn_state[int];
  int          txn_kept[int];
  int          txn_conditional[int];
  longint      txn_begin_cycle[int];
  bit          debug_missing = 0;
  logic [47:0] p_addr [STREAMS];
  logic [63:0] p_data [STREAMS];
  logic [47:0] shadow_addr [STREAMS];
  logic [63:0] shadow_data [STREAMS];
  bit          shadow_stale = 0;
  bit          txn_streams [STREAMS];
  bit          stale_streams [STREAMS];
  int          illegal_n = 0;
  int          commits_n = 0;
  int          aborts_n = 0;
  longint      kept_n = 0;
  int          kept_in_aborted = 0;
  int          conditional_in_aborted = 0;
  expect_t     expected[$];
  longint      hist_cycle[$];
  longint      hist_kept[$];
  int          hist_commits[$];
  int          hist_aborts[$];
  int          hist_illegal[$];
  bit          hist_in_txn[$];
  bit          keep_history = 0;

  // Decoder and scoreboard state
  logic [47:0] d_addr [STREAMS];
  logic [63:0] d_data [STREAMS];
  logic [7:0]  packet[$];
  int          packet_row = 0;
  int          packet_offset = 0;
  int          packet_end = 0;
  bit          decoder_lost = 0;
  longint      decoded_n = 0;
  longint      missing_n = 0;
  longint      ambiguous_n = 0;
  expect_t     deferred[$];
  longint      lost_sum = 0;
  longint      aborts_sum = 0;
  longint      aborted_refused_sum = 0;
  int          markers_n = 0;
  longint      group_admitted = -1;
  longint      group_refused = -1;
  int          last_record_txn = 0;
  bit          marker_since_record = 0;
  int          marker_row = -1;
  int          txn_seen[int];
  longint      record_bytes = 0;

  // Trace link state
  bit          trace_checks_on = 0;
  longint      grace_until = 0;
  bit          expect_second_beat = 0;
  logic [255:0] row_beat0;
  logic [255:0] row_beat1;
  longint      beats_seen = 0;
  longint      rows_seen = 0;
  longint      last_beat_cycle = 0;
  longint      beat_log[$];
  longint      credit_total = 0;
  longint      credit_prev = 0;

  // Fabric model
  int          fab_delay = 3;
  bit          fab_hold = 0;
  bit          fab_return = 1;
  int          fab_grant = 0;
  longint      fab_due[$];

  // Measurements
  longint      rate_from = NEVER;
  longint      rate_to = NEVER;
  longint      rate_records = 0;
  longint      txn_rate_from = NEVER;
  longint      txn_rate_to = NEVER;
  longint      txn_rate_records = 0;
  longint      probe_cycle = -1;
  int          probe_latency = -1;
  longint      marker_probe_cycle = -1;
  bit          marker_probe_seen = 0;
  bit          marker_probe_before = 0;
  bit          marker_probe_same_row = 0;

  // Vectors
  bit          vectors_mode = 0;
  int          vector_rows_expected = 0;
  int          vector_row_index = 0;
  int          vector_mismatches = 0;

  // Stimulus generator
  bit          gen_on = 0;
  bit          chaos_on = 0;
  int          gen_mode = GEN_STRIDE;
  int          gen_density = 100;
  int          gen_event_pct = 0;
  int          gen_txn_period = 0;
  int          gen_txn_length = 0;
  longint      gen_txn_origin = 0;
  logic [47:0] gen_base = 48'h1000_0000_0000;
  logic [47:0] gen_span = 48'h0000_0100_0000;
  logic [47:0] addr_list[$];
  logic [47:0] g_addr [STREAMS];
  logic [63:0] g_data [STREAMS];
  int          script[$];
  core_input_t literal_steps[$];

  function automatic void epoch_start();
    expected.delete();
    windows.delete();
    window_open = 0;
    window_id = -1;
    cfg_unknown = 0;
    cfg_active = '0;
    in_txn = 0;
    txn_id = 0;
    txn_state.delete();
    txn_kept.delete();
    txn_conditional.delete();
    txn_begin_cycle.delete();
    shadow_stale = 0;
    for (int s = 0; s < STREAMS; s++) begin
      p_addr[s] = '0;
      p_data[s] = '0;
      shadow_addr[s] = '0;
      shadow_data[s] = '0;
      txn_streams[s] = 0;
      stale_streams[s] = 0;
      d_addr[s] = '0;
      d_data[s] = '0;
    end
    illegal_n = 0;
    commits_n = 0;
    aborts_n = 0;
    kept_n = 0;
    kept_in_aborted = 0;
    conditional_in_aborted = 0;
    hist_cycle.delete();
    hist_kept.delete();
    hist_commits.delete();
    hist_aborts.delete();
    hist_illegal.delete();
    hist_in_txn.delete();
    packet.delete();
    decoder_lost = 0;
    decoded_n = 0;
    missing_n = 0;
    ambiguous_n = 0;
    deferred.delete();
    lost_sum = 0;
    aborts_sum = 0;
    aborted_refused_sum = 0;
    markers_n = 0;
    group_admitted = -1;
    group_refused = -1;
    last_record_txn = 0;
    marker_since_record = 0;
    txn_seen.delete();
    expect_second_beat = 0;
    beats_seen = 0;
    rows_seen = 0;
    beat_log.delete();
    credit_total = 0;
    credit_prev = 0;
    fab_due.delete();
    fab_grant = 0;
    fab_hold = 0;
  endfunction

  // Predictor: one call per driven core cycle
  function automatic void predict(core_input_t in);
    bit accepted;
    bit speculative;
    accepted = scoreboard_on && rst_core_n && (core_edge + 1 > QUIET_EDGES);
    if (!accepted) return;
    speculative = in_txn;

    for (int l = 0; l < 4; l++) begin
      record_t r;
      bit keep_old;
      bit keep_new;
      expect_t e;
      r = in.lane[l];
      if (!r.valid) continue;
      keep_old = keeps(cfg_active, r.addr, speculative);
      keep_new = window_open ? keeps(cfg_window_new, r.addr, speculative) : keep_old;
      if (!keep_old && !keep_new) continue;
      if (cfg_unknown) fail("bench: a kept record was sent while the active configuration is unknown");
      e.is_override = 0;
      e.cycle = cyc;
      e.lane = l;
      e.rec = r;
      e.txn = speculative ? txn_id : 0;
      e.window = window_id;
      e.conditional = keep_old != keep_new;
      e.new_only = keep_new;
      e.stream = stream_of(l, r.ctx);
      e.addr = r.addr;
      e.data = r.data;
      expected.push_back(e);
      if (e.conditional) begin
        if (speculative) txn_conditional[txn_id] = txn_conditional[txn_id] + 1;
      end else begin
        kept_n++;
        p_addr[e.stream] = r.addr;
        p_data[e.stream] = r.data;
        if (speculative) begin
          txn_kept[txn_id] = txn_kept[txn_id] + 1;
          txn_streams[e.stream] = 1;
        end
      end
    end

    // Events act after the records of their cycle
    if (!speculative) begin
      if (in.begin_event) begin
        open_transaction();
      end
      if (in.commit_event) illegal_n++;
      if (in.abort_event) illegal_n++;
    end else if (in.abort_event) begin
      logic [47:0] before_addr [STREAMS];
      logic [63:0] before_data [STREAMS];
      before_addr = p_addr;
      before_data = p_data;
      aborts_n++;
      txn_state[txn_id] = TXN_ABORTED;
      kept_in_aborted += txn_kept[txn_id];
      conditional_in_aborted += txn_conditional[txn_id];
      p_addr = shadow_addr;
      p_data = shadow_data;
      if (shadow_stale) push_overrides();
      if (in.commit_event) illegal_n++;
      if (in.begin_event) begin
        stale_streams = txn_streams;
        open_transaction();
        if (!revision_b0) begin
          // A0 checkpoints the state before the restore
          shadow_addr = before_addr;
          shadow_data = before_data;
          shadow_stale = 1;
        end
      end else begin
        in_txn = 0;
      end
    end else if (in.commit_event) begin
      commits_n++;
      txn_state[txn_id] = TXN_COMMITTED;
      shadow_stale = 0;
      if (in.begin_event) open_transaction();
      else in_txn = 0;
    end else if (in.begin_event) begin
      illegal_n++;
    end

    if (keep_history) begin
      hist_cycle.push_back(cyc);
      hist_kept.push_back(kept_n);
      hist_commits.push_back(commits_n);
      hist_aborts.push_back(aborts_n);
      hist_illegal.push_back(illegal_n);
      hist_in_txn.push_back(in_txn);
    end
  endfunction

  function automatic void open_transaction();
    txn_count++;
    txn_id = txn_count;
    txn_state[txn_id] = TXN_OPEN;
    txn_kept[txn_id] = 0;
    txn_conditional[txn_id] = 0;
    txn_begin_cycle[txn_id] = cyc;
    in_txn = 1;
    shadow_addr = p_addr;
    shadow_data = p_data;
    shadow_stale = 0;
    for (int s = 0; s < STREAMS; s++) txn_streams[s] = 0;
  endfunction

  // After an abort restores an A0 checkpoint the streams hold aborted
  // records, which the decoder can only learn from the bench. Only the
  // streams that the aborted transaction wrote are overridden, because the
  // predictor also holds records that were refused and never changed a
  // stream.
  function automatic void push_overrides();
    for (int s = 0; s < STREAMS; s++) begin
      expect_t e;
      if (!stale_streams[s]) continue;
      e.is_override = 1;
      e.cycle = cyc;
      e.stream = s;
      e.addr = shadow_addr[s];
      e.data = shadow_data[s];
      e.txn = 0;
      e.conditional = 0;
      expected.push_back(e);
    end
    shadow_stale = 0;
  endfunction

  // Apply windows
  function automatic void window_begin(bit may_drop);
    window_t w;
    w.start = cyc;
    w.finish = NEVER;
    w.may_drop = may_drop;
    w.s_low = cyc;
    w.s_high = NEVER;
    windows.push_back(w);
    window_id = windows.size() - 1;
    window_open = 1;
    cfg_window_new = cfg_staged;
  endfunction

  function automatic void window_landed();
    if (!window_open) return;
    windows[window_id].finish = cyc;
    window_open = 0;
    cfg_active = cfg_window_new;
    cfg_unknown = 0;
  endfunction

  function automatic void window_refused();
    if (!window_open) return;
    windows[window_id].finish = cyc;
    windows[window_id].may_drop = 1;
    windows[window_id].s_low = NEVER;
    window_open = 0;
  endfunction

  function automatic void window_unresolved();
    if (!window_open) return;
    windows[window_id].finish = cyc;
    window_open = 0;
    cfg_unknown = 1;
  endfunction

  function automatic void constrain(expect_t e, bit present);
    if (e.window < 0 || e.window >= windows.size()) begin
      fail("bench: conditional record without a window");
      return;
    end
    if (present == e.new_only) begin
      if (e.cycle < windows[e.window].s_high) windows[e.window].s_high = e.cycle;
    end else begin
      if (e.cycle + 1 > windows[e.window].s_low) windows[e.window].s_low = e.cycle + 1;
    end
  endfunction

  function automatic void check_windows();
    foreach (windows[i]) begin
      window_t w;
      w = windows[i];
      if (w.s_low > w.s_high) begin
        fail($sformatf("apply %0d (cycles %0d to %0d): records match no single switch from the old set to the new set (switch after %0d, before %0d)", i, w.start, w.finish, w.s_low, w.s_high));
      end else if (!w.may_drop && w.s_low > w.finish + 1) begin
        fail($sformatf("apply %0d took effect after it was reported done at cycle %0d", i, w.finish));
      end else if (w.may_drop && w.s_low > w.finish + 1 && w.s_high != NEVER) begin
        fail($sformatf("apply %0d landed at cycle %0d, after its handshake had ended", i, w.s_low));
      end
    end
  endfunction

  // Trace decoder
  function automatic int packet_length(logic [7:0] b0, logic [7:0] b1);
    if (b0[1:0] == 2'd1) begin
      if (b1[3:1] > 3'd6 || b1[7:4] > 4'd8) return -1;
      return 4 + int'(b1[3:1]) + int'(b1[7:4]);
    end
    if (b0 == 8'h02 && b1 == 8'h00) return 8;
    return -1;
  endfunction

  function automatic void row_done();
    logic [511:0] row;
    row = {row_beat1, row_beat0};
    rows_seen++;
    if (vectors_mode) begin
      vector_row_done(row);
      return;
    end
    if (!scoreboard_on || decoder_lost) return;
    for (int pos = 0; pos < 64; pos++) begin
      logic [7:0] b;
      int need;
      b = row[8 * pos +: 8];
      if (packet.size() == 0) begin
        if (b == 8'h00) begin
          for (int k = pos + 1; k < 64; k++) begin
            if (row[8 * k +: 8] != 8'h00) begin
              fail($sformatf("row %0d: padding byte %0d is 0x%02x", rows_seen, k, row[8 * k +: 8]));
              break;
            end
          end
          break;
        end
        packet_row = int'(rows_seen);
        packet_offset = pos;
      end
      packet.push_back(b);
      if (packet.size() >= 2) begin
        need = packet_length(packet[0], packet[1]);
        if (need < 0) begin
          fail($sformatf("row %0d byte %0d: bad packet header 0x%02x 0x%02x", rows_seen, packet_offset, packet[0], packet[1]));
          decoder_lost = 1;
          packet.delete();
          return;
        end
        if (packet.size() == need) begin
          packet_end = pos;
          if (packet[0][1:0] == 2'd2) marker_done();
          else record_done();
          packet.delete();
        end
      end
    end
  endfunction

  function automatic void marker_done();
    longint aborts;
    longint lost;
    longint aborted_refused;
    aborts = {packet[3], packet[2]};
    lost = {packet[5], packet[4]};
    aborted_refused = {packet[7], packet[6]};
    markers_n++;
    aborts_sum += aborts;
    lost_sum += lost;
    aborted_refused_sum += aborted_refused;
    if (aborts == 0 && lost == 0 && aborted_refused == 0) fail($sformatf("row %0d: marker with nothing to report", rows_seen));
    if (aborts_sum > aborts_n) fail($sformatf("markers report %0d aborts, only %0d acted", aborts_sum, aborts_n));
    if (aborted_refused > 0 && aborts == 0) fail("marker reports refusals of an aborted transaction but no abort");
    marker_since_record = 1;
    marker_row = packet_row;
  endfunction

  function automatic logic [47:0] sign_extend(logic [47:0] value, int length);
    logic [47:0] result;
    if (length == 0) return '0;
    result = value;
    for (int k = 8 * length; k < 48; k++) result[k] = value[8 * length - 1];
    return result;
  endfunction

  function automatic void drain_head();
    while (expected.size() > 0) begin
      if (expected[0].is_override) begin
        d_addr[expected[0].stream] = expected[0].addr;
        d_data[expected[0].stream] = expected[0].data;
        void'(expected.pop_front());
      end else if (expected[0].txn != 0 && txn_state[expected[0].txn] == TXN_ABORTED) begin
        void'(expected.pop_front());
      end else begin
        break;
      end
    end
  endfunction

  function automatic void record_done();
    int          lane;
    int          address_length;
    int          data_length;
    logic [15:0] ctx;
    logic [47:0] address_delta;
    logic [63:0] data_delta;
    int          s;
    record_t     r;
    lane = int'(packet[0][3:2]);
    address_length = int'(packet[1][3:1]);
    data_length = int'(packet[1][7:4]);
    ctx = {packet[3], packet[2]};
    address_delta = '0;
    for (int k = 0; k < address_length; k++) address_delta[8 * k +: 8] = packet[4 + k];
    address_delta = sign_extend(address_delta, address_length);
    data_delta = '0;
    for (int k = 0; k < data_length; k++) data_delta[8 * k +: 8] = packet[4 + address_length + k];
    record_bytes += packet.size();

    // Lengths must be the shortest that hold the deltas
    if (address_length > 0 && sign_extend(address_delta, address_length - 1) == address_delta)
      fail($sformatf("row %0d: address delta 0x%012x coded in %0d bytes, fewer suffice", rows_seen, address_delta, address_length));
    if (data_length > 0 && packet[4 + address_length + data_length - 1] == 8'h00)
      fail($sformatf("row %0d: data delta coded with a zero top byte", rows_seen));

    drain_head();
    s = stream_of(lane, ctx);
    r.valid = 1;
    r.addr = d_addr[s] + address_delta;
    r.data = d_data[s] ^ data_delta;
    r.size = packet[0][5:4];
    r.access = {packet[1][0], packet[0][7:6]};
    r.ctx = ctx;
    d_addr[s] = r.addr;
    d_data[s] = r.data;
    match_record(lane, r);
  endfunction

  function automatic bit same_record(expect_t e, int lane, record_t r);
    return !e.is_override && e.lane == lane && e.rec.addr == r.addr && e.rec.data == r.data && e.rec.size == r.size && e.rec.access == r.access && e.rec.ctx == r.ctx;
  endfunction

  function automatic string record_text(int lane, record_t r);
    return $sformatf("lane %0d ctx 0x%04x addr 0x%012x data 0x%016x size %0d type %0d", lane, r.ctx, r.addr, r.data, r.size, r.access);
  endfunction

  function automatic void skip_entry(expect_t e);
    if (e.is_override) return;
    if (e.txn != 0 && txn_state[e.txn] == TXN_ABORTED) return;
    // A conditional record that is missing was either not kept or refused,
    // which only the final marker count can tell apart
    if (e.conditional) begin
      ambiguous_n++;
      deferred.push_back(e);
      return;
    end
    if (e.txn != 0 && txn_state[e.txn] == TXN_OPEN) begin
      fail($sformatf("a record of open transaction %0d (cycle %0d) is passed over", e.txn, e.cycle));
      return;
    end
    if (group_admitted == e.cycle) fail($sformatf("cycle %0d: some kept records were admitted and some refused", e.cycle));
    group_refused = e.cycle;
    missing_n++;
    if (debug_missing) note($sformatf("missing: cycle %0d lane %0d transaction %0d (begun at %0d)", e.cycle, e.lane, e.txn, e.txn != 0 ? txn_begin_cycle[e.txn] : 0));
  endfunction

  function automatic void match_record(int lane, record_t r);
    while (1) begin
      int found;
      expect_t e;
      drain_head();
      if (expected.size() == 0) begin
        fail($sformatf("row %0d: decoded record not expected: %s", rows_seen, record_text(lane, r)));
        decoder_lost = 1;
        return;
      end
      found = -1;
      for (int i = 0; i < expected.size() && expected[i].cycle == expected[0].cycle; i++) begin
        if (same_record(expected[i], lane, r)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        e = expected.pop_front();
        if (!e.is_override && !(e.txn != 0 && txn_state[e.txn] == TXN_ABORTED) && !e.conditional && e.txn != 0 && txn_state[e.txn] == TXN_OPEN) begin
          fail($sformatf("row %0d: decoded %s, but the next expected record (cycle %0d, %s) belongs to open transaction %0d", rows_seen, record_text(lane, r), e.cycle, record_text(e.lane, e.rec), e.txn));
          decoder_lost = 1;
          return;
        end
        skip_entry(e);
        continue;
      end
      e = expected[found];
      expected.delete(found);
      if (e.txn != 0 && txn_state[e.txn] == TXN_OPEN)
        fail($sformatf("record of open transaction %0d left before its commit: %s", e.txn, record_text(lane, r)));
      if (e.txn != 0 && txn_state[e.txn] == TXN_ABORTED)
        fail($sformatf("record of aborted transaction %0d reached the trace: %s", e.txn, record_text(lane, r)));
      if (group_refused == e.cycle) fail($sformatf("cycle %0d: some kept records were admitted and some refused", e.cycle));
      group_admitted = e.cycle;
      if (e.conditional) constrain(e, 1);
      if (lost_sum > missing_n + ambiguous_n) fail($sformatf("markers report %0d lost records, only %0d are missing before this point", lost_sum, missing_n + ambiguous_n));
      if (marker_since_record && e.txn != 0 && e.txn == last_record_txn) fail($sformatf("marker written inside transaction %0d", e.txn));
      if (e.txn != 0 && !txn_seen.exists(e.txn)) begin
        txn_seen[e.txn] = 1;
        if (packet_offset != 0) fail($sformatf("transaction %0d starts at byte %0d of row %0d, not on a row boundary", e.txn, packet_offset, packet_row));
      end
      if (e.cycle == marker_probe_cycle && !marker_probe_seen) begin
        marker_probe_seen = 1;
        marker_probe_before = marker_since_record;
        marker_probe_same_row = marker_row == packet_row;
      end
      marker_since_record = 0;
      last_record_txn = e.txn;
      decoded_n++;
      if (e.cycle >= rate_from && e.cycle < rate_to) rate_records++;
      if (e.cycle >= txn_rate_from && e.cycle < txn_rate_to) txn_rate_records++;
      if (e.cycle == probe_cycle && packet_end == 63 && probe_latency < 0) probe_latency = int'(cyc - e.cycle);
      return;
    end
  endfunction

  // Trace monitor, fabric and core drivers, in this order at every falling edge
  function automatic void monitor_trace();
    longint allowed;
    allowed = credit_prev;
    credit_prev = credit_total;
    if (!trace_checks_on || cyc < grace_until) return;
    if ($isunknown(trace_valid)) begin
      fail("trace_valid is unknown after reset");
      return;
    end
    if (trace_valid && (!rst_core_n || core_edge <= QUIET_EDGES)) fail("beat on trace_data during core reset or its quiet time");
    if (expect_second_beat) begin
      expect_second_beat = 0;
      if (!trace_valid) begin
        fail("beat 1 of a row is not on the cycle after beat 0");
        return;
      end
      row_beat1 = trace_data;
      beat_seen();
      row_done();
    end else if (trace_valid) begin
      if (beats_seen + 2 > allowed) fail($sformatf("row started with %0d credits returned and %0d beats sent", allowed, beats_seen));
      row_beat0 = trace_data;
      expect_second_beat = 1;
      beat_seen();
    end
  endfunction

  function automatic void beat_seen();
    beats_seen++;
    last_beat_cycle = cyc;
    beat_log.push_back(cyc);
    if (fab_return) fab_due.push_back(cyc + fab_delay);
  endfunction

  function automatic void drive_credit();
    bit pulse;
    pulse = 0;
    if (chaos_on) begin
      credit_return = 1'($urandom);
      return;
    end
    if (rst_core_n && core_edge + 1 > QUIET_EDGES && !fab_hold && credit_total - beats_seen < CREDIT_MAX) begin
      if (fab_grant > 0) begin
        fab_grant--;
        pulse = 1;
      end else if (fab_due.size() > 0 && fab_due[0] <= cyc) begin
        void'(fab_due.pop_front());
        pulse = 1;
      end
    end
    credit_return = pulse;
    if (pulse) credit_total++;
  endfunction

  function automatic record_t make_record(int lane, int forced_class);
    record_t r;
    int class_index;
    int s;
    int pick;
    logic [47:0] step;
    logic [47:0] addr;
    logic [63:0] data;
    class_index = forced_class >= 0 ? forced_class : int'($urandom_range(0, STREAMS_PER_LANE - 1));
    s = lane * STREAMS_PER_LANE + class_index;
    r.valid = 1;
    r.ctx = 16'(60 * $urandom_range(0, 1091) + class_index);
    r.size = 2'($urandom);
    r.access = 3'($urandom);
    addr = g_addr[s];
    data = g_data[s];
    if (gen_mode == GEN_STRIDE) begin
      pick = int'($urandom_range(0, 99));
      if (pick < 88) begin
        case ($urandom_range(0, 6))
          0: step = 48'd8;
          1: step = 48'd16;
          2: step = 48'd24;
          3: step = 48'd32;
          4: step = 48'd64;
          5: step = -48'd8;
          default: step = -48'd64;
        endcase
        addr = addr + step;
      end else if (pick < 98) begin
        addr = addr + 48'($urandom_range(256, 4096));
      end else begin
        addr = gen_base + 48'({$urandom, $urandom} % gen_span);
      end
      if (addr < gen_base || addr >= gen_base + gen_span) addr = gen_base + 48'({$urandom, $urandom} % gen_span);
      pick = int'($urandom_range(0, 99));
      if (pick < 15) data = data;
      else if (pick < 50) data = data ^ 64'($urandom_range(1, 255));
      else if (pick < 85) data = data ^ {48'd0, 8'($urandom_range(1, 255)), 8'($urandom)};
      else data = data ^ {32'd0, 8'($urandom_range(1, 255)), 24'($urandom)};
    end else if (gen_mode == GEN_WIDE) begin
      addr = gen_base + 48'({$urandom, $urandom} % gen_span);
      data = {$urandom, $urandom};
    end else begin
      if (addr_list.size() > 0) addr = addr_list[$urandom_range(0, addr_list.size() - 1)];
      else addr = gen_base;
      data = {32'd0, $urandom};
    end
    r.addr = addr;
    r.data = data;
    g_addr[s] = addr;
    g_data[s] = data;
    return r;
  endfunction

  function automatic core_input_t random_events(core_input_t in);
    int pick;
    pick = int'($urandom_range(0, 99));
    if (in_txn) begin
      if (pick < 40) in.commit_event = 1;
      else if (pick < 65) in.abort_event = 1;
      else if (pick < 72) in.begin_event = 1;
      else if (pick < 90) begin
        in.commit_event = 1;
        in.begin_event = 1;
      end else if (pick < 95 || !revision_b0) begin
        in.commit_event = 1;
        in.abort_event = 1;
      end else begin
        // Abort with begin is allowed from B0 only
        in.abort_event = 1;
        in.begin_event = 1;
        in.commit_event = pick[0];
      end
    end else begin
      if (pick < 70) in.begin_event = 1;
      else if (pick < 78) in.commit_event = 1;
      else if (pick < 86) in.abort_event = 1;
      else if (pick < 91) begin
        in.begin_event = 1;
        in.commit_event = 1;
      end else if (pick < 94) begin
        in.begin_event = 1;
        in.abort_event = 1;
      end else if (pick < 97) begin
        in.commit_event = 1;
        in.abort_event = 1;
      end else begin
        in.begin_event = 1;
        in.commit_event = 1;
        in.abort_event = 1;
      end
    end
    return in;
  endfunction

  function automatic core_input_t generate_cycle();
    core_input_t in;
    in = '0;
    for (int l = 0; l < 4; l++) begin
      if (int'($urandom_range(0, 99)) < gen_density) in.lane[l] = make_record(l, -1);
    end
    if (gen_txn_period > 0) begin
      longint phase;
      phase = (cyc - gen_txn_origin) % gen_txn_period;
      if (phase == 0 && !in_txn) in.begin_event = 1;
      if (phase == gen_txn_length && in_txn) in.commit_event = 1;
    end
    if (gen_event_pct > 0 && int'($urandom_range(0, 99)) < gen_event_pct) in = random_events(in);
    return in;
  endfunction

  function automatic void drive_core_inputs();
    core_input_t in;
    in = '0;
    if (chaos_on) begin
      for (int l = 0; l < 4; l++) in.lane[l] = {1'($urandom), 48'({$urandom, $urandom}), {$urandom, $urandom}, 2'($urandom), 3'($urandom), 16'($urandom)};
      in.begin_event = 1'($urandom);
      in.commit_event = 1'($urandom);
      in.abort_event = 1'($urandom);
    end else if (script.size() > 0) begin
      int code;
      code = script.pop_front();
      if (code < 0) begin
        in = literal_steps.pop_front();
      end else begin
        in = cycle_with(code % 16, (code / 16) % 16 - 1, (code / 256) % 16 - 1);
        in.begin_event = code[12];
        in.commit_event = code[13];
        in.abort_event = code[14];
      end
    end else if (gen_on) begin
      in = generate_cycle();
    end
    for (int l = 0; l < 4; l++) begin
      lane_valid[l] = in.lane[l].valid;
      if (in.lane[l].valid) begin
        lane_addr[l] = in.lane[l].addr;
        lane_data[l] = in.lane[l].data;
        lane_size[l] = in.lane[l].size;
        lane_type[l] = in.lane[l].access;
        lane_ctx[l] = in.lane[l].ctx;
      end else begin
        lane_addr[l] = 48'({$urandom, $urandom});
        lane_data[l] = {$urandom, $urandom};
        lane_size[l] = 2'($urandom);
        lane_type[l] = 3'($urandom);
        lane_ctx[l] = 16'($urandom);
      end
    end
    txn_begin = in.begin_event;
    txn_commit = in.commit_event;
    txn_abort = in.abort_event;
    predict(in);
  endfunction

  always @(negedge clk_core) begin
    monitor_trace();
    drive_credit();
    drive_core_inputs();
  end

  // Register ring controller model
  ring_byte_t ring_tx[$];
  logic [7:0] ring_rx[$];
  bit         ring_checks_on = 0;
  bit         debug_ring = 0;
  bit         ring_reset_seen = 0;
  int         ring_grace = 0;

  function automatic bit ring_must_be_quiet();
    return (!rst_ring_n && ring_low_edges >= 3) || (rst_ring_n && ring_reset_seen && ring_edge <= RING_QUIET_EDGES);
  endfunction

  always @(negedge clk_ring) begin
    if (ring_grace > 0) ring_grace--;
    if (debug_ring && (ring_in_valid || ring_out_valid)) $display("ring %0d: in %0d %02x out %0d %02x", ring_cyc, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (ring_checks_on && ring_must_be_quiet() && ring_out_valid !== 1'b0) fail("ring_out_valid is not low during ring reset or its quiet cycles");
    if (ring_checks_on && rst_ring_n && $isunknown(ring_out_valid)) fail("ring_out_valid is unknown after reset");
    if (ring_checks_on && ring_out_valid === 1'b1 && rst_ring_n && ring_grace == 0) ring_rx.push_back(ring_out_data);
    if (chaos_on) begin
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
    end else if (ring_tx.size() > 0) begin
      ring_byte_t b;
      b = ring_tx.pop_front();
      ring_in_valid = b.valid;
      ring_in_data = b.data;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  end

  task automatic ring_ready();
    int waited;
    waited = 0;
    while ((!rst_ring_n || ring_edge < RING_QUIET_EDGES) && waited < 1000) begin
      @(posedge clk_ring);
      #1;
      waited++;
    end
    #1;
  endtask

  task automatic ring_settle();
    while (ring_tx.size() > 0) @(negedge clk_ring);
    @(posedge clk_ring);
    #1;
  endtask

  task automatic ring_send(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3, input int max_gap);
    logic [7:0] bytes [4];
    bytes[0] = b0;
    bytes[1] = b1;
    bytes[2] = b2;
    bytes[3] = b3;
    for (int i = 0; i < 4; i++) begin
      int gap;
      gap = max_gap > 0 && i > 0 ? int'($urandom_range(0, max_gap)) : 0;
      repeat (gap) ring_tx.push_back({1'b0, 8'($urandom)});
      ring_tx.push_back({1'b1, bytes[i]});
    end
  endtask

  task automatic ring_collect(output logic [3:0][7:0] response, output bit ok);
    int waited;
    waited = 0;
    ok = 0;
    response = '0;
    while (ring_rx.size() < 4 && waited < 200) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_rx.size() < 4) begin
      fail($sformatf("no response on the ring (%0d bytes)", ring_rx.size()));
      ring_rx.delete();
      return;
    end
    for (int i = 0; i < 4; i++) response[i] = ring_rx.pop_front();
    ok = 1;
  endtask

  task automatic ring_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3, input int max_gap, output logic [3:0][7:0] response, output bit ok);
    ring_ready();
    while (ring_tx.size() > 0) @(negedge clk_ring);
    if (ring_rx.size() != 0) begin
      fail($sformatf("%0d unexpected bytes on ring_out", ring_rx.size()));
      ring_rx.delete();
    end
    ring_send(b0, b1, b2, b3, max_gap);
    ring_collect(response, ok);
  endtask

  // Register accesses are served by one thread, so that the frame code exists
  // once in the compiled bench
  bit         ring_busy = 0;
  bit         ring_request_write;
  logic [7:0] ring_request_address;
  logic [7:0] ring_request_value;
  logic [7:0] ring_answer_result;
  logic [7:0] ring_answer_flags;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [7:0] value, output logic [7:0] result, output logic [7:0] flags);
    wait (!ring_busy && !burst_busy);
    ring_request_write = write;
    ring_request_address = address;
    ring_request_value = value;
    ring_busy = 1;
    wait (!ring_busy);
    result = ring_answer_result;
    flags = ring_answer_flags;
  endtask

  initial begin
    forever begin
      logic [7:0] result;
      logic [7:0] flags;
      wait (ring_busy);
      serve_register(ring_request_write, ring_request_address, ring_request_value, result, flags);
      ring_answer_result = result;
      ring_answer_flags = flags;
      ring_busy = 0;
    end
  end

  // One register frame; flags are the status in response byte 2
  task automatic serve_register(input bit write, input logic [7:0] address, input logic [7:0] value, output logic [7:0] result, output logic [7:0] flags);
    logic [3:0][7:0] response;
    logic [7:0] command;
    bit ok;
    command = {7'($urandom), write};
    ring_frame(8'h00, command, address, write ? value : 8'($urandom), 0, response, ok);
    flags = 8'hff;
    result = 8'h00;
    if (!ok) return;
    check_response_head(address, command, response);
    flags = response[2];
    result = response[3];
    if (write && flags[1:0] == 2'b00 && result !== value) fail($sformatf("register 0x%02x: write of 0x%02x answered with 0x%02x", address, value, result));
    if (write && flags[1:0] != 2'b00 && result !== 8'h00) fail($sformatf("register 0x%02x: refused write of 0x%02x answered with data 0x%02x", address, value, result));
  endtask

  function automatic void check_response_head(logic [7:0] address, logic [7:0] command, logic [3:0][7:0] response);
    if (response[0] !== 8'h80) fail($sformatf("register 0x%02x: response byte 0 is 0x%02x, not 0x80", address, response[0]));
    if (response[1] !== command) fail($sformatf("register 0x%02x: command 0x%02x echoed as 0x%02x", address, command, response[1]));
    if (response[2][7:2] !== 6'd0) fail($sformatf("register 0x%02x: status byte 0x%02x has bits other than error and unavailable", address, response[2]));
  endfunction

  // Frames for this node sent back to back, answers collected in order
  bit         burst_busy = 0;
  bit         burst_write[$];
  logic [7:0] burst_address[$];
  logic [7:0] burst_value[$];
  logic [7:0] burst_result[$];
  logic [7:0] burst_flags[$];

  function automatic void burst_clear();
    burst_write.delete();
    burst_address.delete();
    burst_value.delete();
  endfunction

  function automatic void burst_add(bit write, logic [7:0] address, logic [7:0] value);
    burst_write.push_back(write);
    burst_address.push_back(address);
    burst_value.push_back(value);
  endfunction

  task automatic ring_burst(input int max_gap);
    logic [7:0] commands[$];
    wait (!ring_busy && !burst_busy);
    burst_busy = 1;
    ring_ready();
    while (ring_tx.size() > 0) @(negedge clk_ring);
    if (ring_rx.size() != 0) begin
      fail($sformatf("%0d unexpected bytes on ring_out", ring_rx.size()));
      ring_rx.delete();
    end
    burst_result.delete();
    burst_flags.delete();
    foreach (burst_address[i]) begin
      logic [7:0] command;
      command = {7'($urandom), burst_write[i]};
      commands.push_back(command);
      ring_send(8'h00, command, burst_address[i], burst_write[i] ? burst_value[i] : 8'($urandom), max_gap);
    end
    foreach (burst_address[i]) begin
      logic [3:0][7:0] response;
      bit ok;
      ring_collect(response, ok);
      if (!ok) break;
      check_response_head(burst_address[i], commands[i], response);
      burst_flags.push_back(response[2]);
      burst_result.push_back(response[3]);
      if (burst_write[i] && response[2][1:0] == 2'b00 && response[3] !== burst_value[i])
        fail($sformatf("register 0x%02x: write of 0x%02x answered with 0x%02x", burst_address[i], burst_value[i], response[3]));
      if (burst_write[i] && response[2][1:0] != 2'b00 && response[3] !== 8'h00)
        fail($sformatf("register 0x%02x: refused write of 0x%02x answered with data 0x%02x", burst_address[i], burst_value[i], response[3]));
    end
    while (burst_flags.size() < burst_address.size()) begin
      burst_flags.push_back(8'hff);
      burst_result.push_back(8'h00);
    end
    burst_busy = 0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] flags;
    reg_access(0, address, 8'h00, value, flags);
    if (flags[1:0] != 2'b00) fail($sformatf("read of register 0x%02x answered with flags 0x%02x", address, flags));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] flags;
    logic [7:0] result;
    reg_access(1, address, value, result, flags);
    if (flags[1:0] != 2'b00) fail($sformatf("write of 0x%02x to register 0x%02x answered with flags 0x%02x", value, address, flags));
    else stage(address, value);
  endtask

  function automatic void stage(logic [7:0] address, logic [7:0] value);
    int r;
    int offset;
    if (address == REG_CONTROL) cfg_staged.control = value;
    else if (address == REG_IDLE) cfg_staged.idle = value;
    else if (address >= 8'h10 && address < 8'h90) begin
      r = int'(address - 8'h10) / 16;
      offset = int'(address - 8'h10) % 16;
      if (offset < 6) cfg_staged.low[r][8 * offset +: 8] = value;
      else if (offset < 12) cfg_staged.high[r][8 * (offset - 6) +: 8] = value;
      else if (offset == 12) cfg_staged.flags[r] = value[2:0];
    end
  endfunction

  function automatic logic [7:0] staged_value(config_t c, logic [7:0] address);
    int r;
    int offset;
    if (address == REG_CONTROL) return c.control;
    if (address == REG_IDLE) return c.idle;
    r = int'(address - 8'h10) / 16;
    offset = int'(address - 8'h10) % 16;
    if (offset < 6) return c.low[r][8 * offset +: 8];
    if (offset < 12) return c.high[r][8 * (offset - 6) +: 8];
    return {5'd0, c.flags[r]};
  endfunction

  function automatic logic [7:0] staged_address(int index);
    if (index == 0) return REG_CONTROL;
    if (index == 1) return REG_IDLE;
    return 8'h10 + 8'(16 * ((index - 2) / 13)) + 8'((index - 2) % 13);
  endfunction

  localparam int STAGED_COUNT = 2 + 8 * 13;

  task automatic write_config(input config_t c);
    write_staged_burst(c, 0, STAGED_COUNT, 0);
  endtask

  task automatic write_staged_burst(input config_t c, input int first, input int count, input int max_gap);
    burst_clear();
    for (int i = first; i < first + count; i++) burst_add(1, staged_address(i), staged_value(c, staged_address(i)));
    ring_burst(max_gap);
    foreach (burst_address[i]) begin
      if (burst_flags[i][1:0] != 2'b00) fail($sformatf("write of 0x%02x to register 0x%02x answered with flags 0x%02x", burst_value[i], burst_address[i], burst_flags[i]));
      else stage(burst_address[i], burst_value[i]);
    end
  endtask

  task automatic check_staged_burst(input config_t c, input int max_gap);
    burst_clear();
    for (int i = 0; i < STAGED_COUNT; i++) burst_add(0, staged_address(i), 8'h00);
    ring_burst(max_gap);
    foreach (burst_address[i]) begin
      if (burst_flags[i][1:0] != 2'b00) fail($sformatf("read of register 0x%02x answered with flags 0x%02x", burst_address[i], burst_flags[i]));
      else if (burst_result[i] !== staged_value(c, burst_address[i])) fail($sformatf("register 0x%02x reads 0x%02x, written 0x%02x", burst_address[i], burst_result[i], staged_value(c, burst_address[i])));
    end
  endtask

  task automatic write_range(input config_t c, input int r);
    for (int i = 2 + 13 * r; i < 2 + 13 * (r + 1); i++) reg_write(staged_address(i), staged_value(c, staged_address(i)));
  endtask

  task automatic read_handshake(output logic [7:0] value);
    reg_read(REG_HANDSHAKE, value);
  endtask

  task automatic wait_core_available();
    logic [7:0] value;
    for (int i = 0; i < 40; i++) begin
      read_handshake(value);
      if (value[0]) return;
    end
    fail("HANDSHAKE never shows the core available");
  endtask

  // Apply the staged set and wait for the core to load it
  task automatic apply_staged();
    logic [7:0] flags;
    logic [7:0] result;
    logic [7:0] value;
    window_begin(0);
    reg_access(1, REG_APPLY, 8'h01, result, flags);
    if (flags[1:0] != 2'b00) begin
      fail($sformatf("APPLY refused with flags 0x%02x", flags));
      window_refused();
      return;
    end
    for (int i = 0; i < 40; i++) begin
      read_handshake(value);
      if (!value[1]) begin
        if (value[2]) fail($sformatf("HANDSHAKE 0x%02x still shows an apply dropped after an accepted apply", value));
        window_landed();
        return;
      end
    end
    fail("apply still pending after 40 polls");
    window_unresolved();
  endtask

  task automatic take_snapshot(output status_t st);
    logic [7:0] flags;
    logic [7:0] result;
    logic [7:0] value;
    logic [7:0] bytes [16];
    st.ok = 0;
    reg_access(1, REG_SNAPSHOT, 8'h01, result, flags);
    if (flags[1:0] != 2'b00) begin
      fail($sformatf("SNAPSHOT refused with flags 0x%02x", flags));
      return;
    end
    value = 8'h08;
    for (int i = 0; i < 40 && (value[3] || !value[4]); i++) begin
      read_handshake(value);
      if (value[3] && value[4]) fail($sformatf("HANDSHAKE 0x%02x shows a snapshot both pending and valid", value));
    end
    if (value[3] || !value[4]) begin
      fail($sformatf("snapshot not done, HANDSHAKE 0x%02x", value));
      return;
    end
    burst_clear();
    for (int i = 0; i < 16; i++) burst_add(0, REG_STATUS + 8'(i), 8'h00);
    ring_burst(0);
    for (int i = 0; i < 16; i++) begin
      bytes[i] = burst_result[i];
      if (burst_flags[i][1:0] != 2'b00) begin
        fail($sformatf("read of register 0x%02x answered with flags 0x%02x", burst_address[i], burst_flags[i]));
        return;
      end
    end
    st.kept = {bytes[3], bytes[2], bytes[1], bytes[0]};
    st.refused_out = {bytes[5], bytes[4]};
    st.refused_in = {bytes[7], bytes[6]};
    st.illegal = bytes[8];
    st.commits = {bytes[10], bytes[9]};
    st.aborts = {bytes[12], bytes[11]};
    st.rows = {bytes[14][0], bytes[13]};
    st.state = bytes[14];
    st.credits = bytes[15];
    st.ok = 1;
  endtask

  // Resets
  task automatic core_reset_pulse(input int low_cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    grace_until = cyc + 3;
    epoch_start();
    repeat (low_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int low_cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_reset_seen = 1;
    ring_tx.delete();
    ring_grace = 3;
    repeat (low_cycles) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_rx.delete();
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Push a scripted cycle so that it is driven at the next falling edge
  task automatic core_settle();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic wait_script_done();
    int waited;
    waited = 0;
    while (script.size() > 0 && waited < 200000) begin
      @(negedge clk_core);
      waited++;
    end
    @(negedge clk_core);
  endtask

  task automatic wait_quiet(input int quiet_cycles, input int limit);
    longint start;
    start = cyc;
    while (cyc - last_beat_cycle < quiet_cycles || cyc - start < quiet_cycles) begin
      if (cyc - start > limit) begin
        fail($sformatf("trace never went quiet within %0d cycles", limit));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_reset_seen = 1;
    epoch_start();
    repeat (6) @(negedge clk_ring);
    trace_checks_on = 1;
    ring_checks_on = 1;
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    scoreboard_on = 1;
  endtask

  task automatic bring_up(input config_t c, input int grant, input int delay);
    logic [7:0] value;
    power_on();
    fab_delay = delay;
    fab_return = 1;
    fab_grant = grant;
    reg_read(REG_ID, value);
    if (value !== 8'hA7) fail($sformatf("ID reads 0x%02x", value));
    wait_core_available();
    write_config(c);
    cfg_staged = c;
    apply_staged();
  endtask

  // Stop traffic, close a transaction, and let everything leave
  task automatic settle_trace(input int quiet_cycles);
    core_input_t in;
    gen_on = 0;
    gen_txn_period = 0;
    gen_event_pct = 0;
    wait_script_done();
    if (in_txn) begin
      in = '0;
      in.commit_event = 1;
      push_literal(in);
      wait_script_done();
    end
    fab_hold = 0;
    wait_quiet(quiet_cycles, 20000);
  endtask

  bit finalize_busy = 0;
  bit finalize_status = 0;

  task automatic finalize_epoch(input bit with_status);
    wait (!finalize_busy);
    finalize_status = with_status;
    finalize_busy = 1;
    wait (!finalize_busy);
  endtask

  initial begin
    forever begin
      wait (finalize_busy);
      finalize_body(finalize_status);
      finalize_busy = 0;
    end
  end

  // Final accounting of an epoch, optionally against the status counters
  task automatic finalize_body(input bit with_status);
    status_t st;
    longint kept_low;
    longint kept_high;
    while (expected.size() > 0) begin
      expect_t e;
      e = expected.pop_front();
      if (!e.is_override && e.txn != 0 && txn_state[e.txn] == TXN_OPEN) begin
        fail($sformatf("record of transaction %0d still open at the end of the epoch", e.txn));
        continue;
      end
      skip_entry(e);
    end
    if (lost_sum == missing_n) begin
      foreach (deferred[i]) constrain(deferred[i], 0);
    end else if (ambiguous_n > 0) begin
      note($sformatf("%0d records missing during applies, of which %0d were refused: only records that arrived decide the switch", ambiguous_n, lost_sum - missing_n));
    end
    deferred.delete();
    check_windows();
    if (packet.size() != 0) fail($sformatf("trace stopped inside a packet (%0d bytes)", packet.size()));
    if (lost_sum < missing_n || lost_sum > missing_n + ambiguous_n) fail($sformatf("%0d committed records missing (%0d more unsure), markers report %0d lost", missing_n, ambiguous_n, lost_sum));
    missing_n = lost_sum;
    ambiguous_n = 0;
    if (aborts_sum != aborts_n) fail($sformatf("%0d aborts acted, markers report %0d", aborts_n, aborts_sum));
    if (aborted_refused_sum > kept_in_aborted + conditional_in_aborted) fail($sformatf("markers report %0d refused in aborted transactions, only %0d were kept", aborted_refused_sum, kept_in_aborted));
    note($sformatf("decoded %0d records in %0d rows, %0d missing, markers %0d (lost %0d, aborts %0d, aborted_refused %0d), commits %0d, aborts %0d, illegal %0d",
                   decoded_n, rows_seen, missing_n, markers_n, lost_sum, aborts_sum, aborted_refused_sum, commits_n, aborts_n, illegal_n));
    if (!with_status) return;

    take_snapshot(st);
    if (!st.ok) return;
    kept_low = decoded_n + kept_in_aborted - aborted_refused_sum;
    kept_high = kept_low + conditional_in_aborted;
    if (longint'(st.kept) < (kept_low & 64'hffff_ffff) || longint'(st.kept) > (kept_high & 64'hffff_ffff))
      fail($sformatf("KEPT reads %0d, expected %0d to %0d", st.kept, kept_low, kept_high));
    if (longint'(st.refused_out) + longint'(st.refused_in) != lost_sum + aborted_refused_sum)
      fail($sformatf("REFUSED_OUT %0d + REFUSED_IN %0d, markers report %0d", st.refused_out, st.refused_in, lost_sum + aborted_refused_sum));
    if (st.refused_in < aborted_refused_sum) fail($sformatf("REFUSED_IN %0d is below the aborted refusals %0d", st.refused_in, aborted_refused_sum));
    if (st.illegal != 8'(illegal_n > 255 ? 255 : illegal_n)) fail($sformatf("ILLEGAL reads %0d, expected %0d", st.illegal, illegal_n));
    if (st.commits != 16'(commits_n)) fail($sformatf("COMMITS reads %0d, expected %0d", st.commits, commits_n));
    if (st.aborts != 16'(aborts_n)) fail($sformatf("ABORTS reads %0d, expected %0d", st.aborts, aborts_n));
    if (st.rows != 9'd0) fail($sformatf("ROWS reads %0d after the trace drained", st.rows));
    if (st.state[1] != in_txn) fail($sformatf("STATE in-transaction bit reads %0d, expected %0d", st.state[1], in_txn));
    if (st.state[2] != (revision_b0 && st.refused_in != 0)) fail($sformatf("STATE transaction-loss bit reads %0d", st.state[2]));
    if (longint'(st.credits) != credit_total - beats_seen) fail($sformatf("CREDITS reads %0d, the fabric granted %0d unused", st.credits, credit_total - beats_seen));
    note($sformatf("status KEPT %0d REFUSED_OUT %0d REFUSED_IN %0d ILLEGAL %0d COMMITS %0d ABORTS %0d ROWS %0d STATE 0x%02x CREDITS %0d",
                   st.kept, st.refused_out, st.refused_in, st.illegal, st.commits, st.aborts, st.rows, st.state, st.credits));
  endtask

  // Configurations
  function automatic logic [47:0] random_address();
    return 48'({$urandom, $urandom});
  endfunction

  function automatic config_t config_blank(int idle);
    config_t c;
    for (int r = 0; r < 8; r++) begin
      c.low[r] = random_address();
      c.high[r] = random_address();
      c.flags[r] = 3'd0;
    end
    c.control = 8'h01;
    c.idle = 8'(idle);
    return c;
  endfunction

  function automatic config_t config_cover(logic [47:0] base, logic [47:0] span, int idle);
    config_t c;
    c = config_blank(idle);
    c.low[0] = base;
    c.high[0] = base + span - 1;
    c.flags[0] = 3'b101;
    return c;
  endfunction

  function automatic core_input_t cycle_with(int lanes, int forced_lane, int forced_class);
    core_input_t in;
    in = '0;
    for (int l = 0; l < 4; l++) begin
      if (l == forced_lane) in.lane[l] = make_record(l, forced_class);
      else if (int'($urandom_range(0, 3)) < lanes) in.lane[l] = make_record(l, -1);
    end
    return in;
  endfunction

  function automatic void push_literal(core_input_t in);
    literal_steps.push_back(in);
    script.push_back(-1);
  endfunction

  // A generated cycle: lanes (0 to 4 in quarters), an optional forced lane
  // and stream class, and the events
  function automatic void push_event(int lanes, int forced_lane, int forced_class, bit b, bit c, bit a);
    script.push_back(lanes + 16 * (forced_lane + 1) + 256 * (forced_class + 1) + 4096 * int'(b) + 8192 * int'(c) + 16384 * int'(a));
  endfunction

  function automatic void push_cycles(int count, int lanes, int forced_lane, int forced_class);
    for (int i = 0; i < count; i++) push_event(lanes, forced_lane, forced_class, 0, 0, 0);
  endfunction

  // Drain rate over the beats after a release point
  function automatic real drain_rate(longint after, output longint beats);
    longint first;
    longint last;
    first = -1;
    last = -1;
    beats = 0;
    foreach (beat_log[i]) begin
      if (beat_log[i] > after) begin
        if (first < 0) first = beat_log[i];
        last = beat_log[i];
        beats++;
      end
    end
    if (beats == 0) return 0.0;
    return 32.0 * real'(beats) / real'(last - first + 1);
  endfunction

  // Runs
  task automatic test_workload();
    config_t c;
    longint start;
    longint release_cycle;
    longint beats;
    real records_per_cycle;
    real drain;
    c = config_cover(48'h1000_0000_0000, 48'h0000_0100_0000, 32);
    bring_up(c, 64, 3);

    gen_mode = GEN_STRIDE;
    gen_base = 48'h1000_0000_0000;
    gen_span = 48'h0000_0100_0000;
    gen_density = 100;
    gen_txn_period = 0;
    core_settle();
    start = cyc;
    rate_from = start + 200;
    rate_to = start + 1400;
    gen_on = 1;
    core_wait(1500);

    // The same traffic with a transaction every 100 cycles. A begin pads the
    // open row, and admission keeps room for that padding, so some records
    // are refused here at full load: this part gives activity, not the rate.
    gen_txn_period = 100;
    gen_txn_length = 30;
    gen_txn_origin = cyc + 10;
    txn_rate_from = cyc + 100;
    txn_rate_to = cyc + 1100;
    core_wait(1200);

    // Backlog: credits held while traffic goes on
    fab_hold = 1;
    core_wait(250);
    settle_trace_without_release();
    core_wait(60);
    release_cycle = cyc;
    fab_grant = 32;
    fab_hold = 0;
    wait_quiet(200, 5000);
    drain = drain_rate(release_cycle, beats);
    if (beats < 80) fail($sformatf("backlog too small to measure the drain rate (%0d beats)", beats));

    settle_trace(200);
    finalize_epoch(1);
    records_per_cycle = real'(rate_records) / real'(rate_to - rate_from);
    note($sformatf("records per cycle %0.3f over cycles %0d to %0d, average record packet %0.2f bytes, drain window %0d beats",
                   records_per_cycle, rate_from, rate_to, real'(record_bytes) / real'(decoded_n > 0 ? decoded_n : 1), beats));
    note($sformatf("records per cycle %0.3f over cycles %0d to %0d with transactions", real'(txn_rate_records) / real'(txn_rate_to - txn_rate_from), txn_rate_from, txn_rate_to));
    $display("FIGURE records_per_cycle %0.3f", records_per_cycle);
    $display("FIGURE drain_bytes_per_cycle %0.3f", drain);
  endtask

  task automatic settle_trace_without_release();
    core_input_t in;
    gen_on = 0;
    gen_txn_period = 0;
    gen_event_pct = 0;
    wait_script_done();
    if (in_txn) begin
      in = '0;
      in.commit_event = 1;
      push_literal(in);
      wait_script_done();
    end
  endtask

  // Idle time against a begin. An abort leaves counts pending, and after a
  // gap of X cycles either a record or a begin follows. Events travel with
  // the records of their own cycle and a begin acts before the idle close of
  // its edge, so a begin must hold back the idle marker at exactly the gaps
  // at which a record does. The record shows this by the row of its marker,
  // the begin by whether the marker comes ahead of its transaction.
  task automatic idle_event_trial(input int gap, input bit with_begin, output int outcome);
    int idle;
    longint start;
    idle = int'(cfg_active.idle);
    core_settle();
    start = cyc;
    push_event(0, -1, -1, 1, 0, 0);
    push_cycles(1, 0, 1, 0);
    push_event(0, -1, -1, 0, 0, 1);
    push_cycles(gap - 1, 0, -1, -1);
    if (with_begin) begin
      push_event(0, -1, -1, 1, 0, 0);
      push_cycles(2, 0, 0, 0);
      push_event(0, 0, 0, 0, 1, 0);
      marker_probe_cycle = start + 3 + gap;
    end else begin
      push_cycles(1, 0, 0, 0);
      marker_probe_cycle = start + 2 + gap;
    end
    marker_probe_seen = 0;
    wait_script_done();
    wait_quiet(2 * idle + 40, 2000);
    outcome = -1;
    if (!marker_probe_seen) fail($sformatf("idle sweep gap %0d: the probe record was not decoded", gap));
    else if (!with_begin && !marker_probe_before) fail($sformatf("idle sweep gap %0d: the record after an abort has no marker ahead of it", gap));
    else if (with_begin) outcome = int'(marker_probe_before);
    else outcome = int'(!marker_probe_same_row);
    marker_probe_cycle = -1;
  endtask

  task automatic idle_begin_sweep();
    int idle;
    int first;
    int last;
    int after_record [int];
    int after_begin [int];
    bit held;
    bit passed;
    int differ;
    string record_side;
    string begin_side;
    idle = int'(cfg_active.idle);
    first = idle > 4 ? idle - 4 : 1;
    last = idle + 8;
    wait_quiet(2 * idle + 40, 2000);
    for (int gap = first; gap <= last; gap++) begin
      idle_event_trial(gap, 0, after_record[gap]);
      idle_event_trial(gap, 1, after_begin[gap]);
    end
    held = 0;
    passed = 0;
    differ = 0;
    for (int gap = first; gap <= last; gap++) begin
      if (after_record[gap] == 0) held = 1;
      if (after_record[gap] == 1) passed = 1;
      if (after_record[gap] >= 0 && after_begin[gap] >= 0 && after_record[gap] != after_begin[gap]) begin
        record_side = after_record[gap] != 0 ? "came before" : "waited for";
        begin_side = after_begin[gap] != 0 ? "came before" : "waited for";
        fail($sformatf("idle sweep gap %0d: the idle marker %s a record but %s a begin of the same cycle", gap, record_side, begin_side));
        differ++;
      end
    end
    if (!held || !passed) fail($sformatf("idle sweep over gaps %0d to %0d missed the idle time (IDLE %0d)", first, last, idle));
    else if (differ == 0) note($sformatf("idle sweep over gaps %0d to %0d after an abort (IDLE %0d): records and begins see the same idle time", first, last, idle));
  endtask

  task automatic test_txn();
    config_t c;
    c = config_cover(48'h1000_0000_0000, 48'h0000_0100_0000, 24);
    bring_up(c, 64, 3);
    gen_mode = GEN_STRIDE;
    core_settle();

    // Commit, with records on the event cycles
    push_cycles(3, 2, -1, -1);
    push_event(2, 0, 0, 1, 0, 0);
    push_cycles(5, 2, 0, 0);
    push_event(2, 0, 0, 0, 1, 0);
    push_cycles(3, 2, 0, 0);

    // Abort, then a record on the same stream right after it
    push_event(2, 1, 1, 1, 0, 0);
    push_cycles(4, 2, 1, 1);
    push_event(2, 1, 1, 0, 0, 1);
    push_cycles(1, 0, 1, 1);
    push_cycles(3, 2, 1, 1);

    // Stray events outside a transaction
    push_event(1, -1, -1, 0, 1, 0);
    push_event(1, -1, -1, 0, 0, 1);
    push_event(1, -1, -1, 0, 1, 1);
    push_cycles(2, 1, -1, -1);

    // Commit and begin together, then an abort of the new transaction
    push_event(2, 2, 0, 1, 0, 0);
    push_cycles(3, 2, 2, 0);
    push_event(3, 2, 0, 1, 1, 0);
    push_cycles(3, 2, 2, 0);
    push_event(2, 2, 0, 0, 0, 1);
    push_cycles(2, 1, 2, 0);

    // Nested begin, then abort, then the same stream
    push_event(2, 3, 2, 1, 0, 0);
    push_cycles(2, 2, 3, 2);
    push_event(2, 3, 2, 1, 0, 0);
    push_cycles(2, 2, 3, 2);
    push_event(2, 3, 2, 0, 0, 1);
    push_cycles(2, 1, 3, 2);

    // Commit and abort together inside: the abort acts
    push_event(1, 0, 3, 1, 0, 0);
    push_cycles(3, 2, 0, 3);
    push_event(2, 0, 3, 0, 1, 1);
    push_cycles(2, 2, 0, 3);

    // Begin with abort, and begin with commit, outside: begin acts
    push_event(2, 1, 2, 1, 0, 1);
    push_cycles(3, 2, 1, 2);
    push_event(1, 1, 2, 0, 1, 0);
    push_event(2, 1, 2, 1, 1, 0);
    push_cycles(3, 2, 1, 2);
    push_event(1, 1, 2, 0, 0, 1);
    push_cycles(3, 2, 1, 2);

    // Commit, abort and begin outside: begin acts
    push_event(2, 2, 3, 1, 1, 1);
    push_cycles(3, 2, 2, 3);
    push_event(2, 2, 3, 0, 1, 0);
    push_cycles(2, 2, 2, 3);
    wait_script_done();
    settle_trace(120);
    finalize_epoch(1);

    // Rows waiting in the queue at an abort, and a commit followed by a begin
    gen_mode = GEN_WIDE;
    fab_hold = 1;
    core_settle();
    push_event(2, 0, 1, 1, 0, 0);
    push_cycles(12, 4, 0, 1);
    push_event(2, 0, 1, 0, 0, 1);
    push_cycles(3, 2, 0, 1);
    push_event(2, 0, 1, 1, 0, 0);
    push_cycles(8, 4, 0, 1);
    push_event(2, 0, 1, 0, 1, 0);
    push_event(2, 0, 1, 1, 0, 0);
    push_cycles(8, 4, 0, 1);
    push_event(2, 0, 1, 0, 0, 1);
    push_cycles(3, 2, 0, 1);
    wait_script_done();
    core_wait(20);
    fab_hold = 0;
    gen_mode = GEN_STRIDE;
    settle_trace(120);
    finalize_epoch(1);

    // Abort and begin together, which A0 checkpoints before the restore
    core_settle();
    push_event(1, 0, 1, 1, 0, 0);
    push_cycles(3, 1, 0, 1);
    push_event(1, 0, 1, 1, 0, 1);
    push_cycles(2, 1, 1, 2);
    push_event(1, 0, 1, 0, 1, 0);
    push_cycles(2, 1, 0, 1);
    push_event(1, 0, 1, 1, 0, 0);
    push_cycles(2, 0, 0, 1);
    push_event(0, 0, 1, 1, 0, 1);
    push_cycles(2, 0, 1, 2);
    push_event(0, 1, 2, 0, 0, 1);
    push_cycles(3, 1, 0, 1);

    // Commit, abort and begin inside: abort and begin act
    push_event(1, 0, 1, 1, 0, 0);
    push_cycles(2, 1, 0, 1);
    push_event(1, 0, 1, 1, 1, 1);
    push_cycles(2, 1, 0, 1);
    push_event(0, 0, 1, 0, 0, 1);
    push_cycles(3, 1, 0, 1);
    wait_script_done();
    settle_trace(120);
    finalize_epoch(1);

    idle_begin_sweep();
    finalize_epoch(1);

    // Start over from reset so that nothing later depends on it
    core_reset_pulse(6);
    fab_grant = 64;
    wait_core_available();
    apply_staged();
    core_settle();
    push_event(2, 0, 0, 1, 0, 0);
    push_cycles(4, 2, 0, 0);
    push_event(2, 0, 0, 0, 1, 0);
    push_cycles(4, 2, 0, 0);
    wait_script_done();
    settle_trace(120);
    finalize_epoch(1);
  endtask

  task automatic test_overflow();
    config_t c;
    core_input_t in;
    c = config_cover(48'h2000_0000_0000, 48'h0100_0000_0000, 24);
    bring_up(c, 0, 3);
    gen_mode = GEN_WIDE;
    gen_base = 48'h2000_0000_0000;
    gen_span = 48'h0100_0000_0000;

    // No credits: fill the store and refuse outside any transaction
    gen_density = 100;
    gen_on = 1;
    core_wait(700);
    gen_density = 25;
    core_wait(100);
    gen_on = 0;

    // Still full: begin, refusals inside, abort, refusals outside
    core_settle();
    push_event(4, -1, -1, 1, 0, 0);
    push_cycles(40, 4, -1, -1);
    push_event(2, -1, -1, 0, 0, 1);
    push_cycles(30, 1, -1, -1);
    wait_script_done();

    // Credits back, light traffic carries the marker
    fab_grant = 64;
    gen_density = 10;
    gen_on = 1;
    core_wait(700);

    // Fill again, then begin and commit while full
    fab_hold = 1;
    gen_density = 100;
    core_wait(600);
    gen_on = 0;
    core_settle();
    push_event(4, -1, -1, 1, 0, 0);
    push_cycles(40, 4, -1, -1);
    push_event(2, -1, -1, 0, 1, 0);
    push_cycles(10, 1, -1, -1);
    wait_script_done();
    fab_hold = 0;
    gen_density = 10;
    gen_on = 1;
    core_wait(700);
    gen_on = 0;

    // A transaction larger than the store, committed, then one aborted
    core_settle();
    in = '0;
    in.begin_event = 1;
    push_literal(in);
    wait_script_done();
    gen_density = 100;
    gen_on = 1;
    core_wait(800);
    gen_on = 0;
    core_settle();
    push_event(2, -1, -1, 0, 1, 0);
    push_cycles(10, 1, -1, -1);
    wait_script_done();
    gen_density = 10;
    gen_on = 1;
    core_wait(600);
    gen_on = 0;
    core_settle();
    push_event(2, -1, -1, 1, 0, 0);
    wait_script_done();
    gen_density = 100;
    gen_on = 1;
    core_wait(800);
    gen_on = 0;
    core_settle();
    push_event(2, -1, -1, 0, 0, 1);
    push_cycles(10, 1, -1, -1);
    wait_script_done();
    gen_density = 10;
    gen_on = 1;
    core_wait(600);
    gen_on = 0;

    // Begin and abort pairs while the store is full
    fab_hold = 1;
    gen_density = 100;
    gen_on = 1;
    core_wait(600);
    gen_on = 0;
    core_settle();
    for (int i = 0; i < 20; i++) begin
      push_event(1, -1, -1, 1, 0, 0);
      push_cycles(1, 2, -1, -1);
      push_event(1, -1, -1, 0, 0, 1);
    end
    push_cycles(10, 1, -1, -1);
    wait_script_done();
    fab_hold = 0;
    gen_density = 10;
    gen_on = 1;
    core_wait(700);

    // Commit and begin in every cycle at full load, with credits to spare.
    // Every begin pads its cycle's packets out to whole rows, so the row
    // buffer fills much faster than the store drains it, and admission alone
    // must keep it from overrunning.
    gen_on = 0;
    core_wait(40);
    core_settle();
    rate_from = cyc;
    rate_to = cyc + 42;
    rate_records = 0;
    push_event(4, -1, -1, 1, 0, 0);
    for (int i = 0; i < 40; i++) push_event(4, -1, -1, 1, 1, 0);
    push_event(4, -1, -1, 0, 1, 0);
    push_cycles(10, 1, -1, -1);
    wait_script_done();
    gen_density = 10;
    gen_on = 1;
    core_wait(300);
    gen_on = 0;
    settle_trace(150);
    note($sformatf("begin in every cycle: %0d of 168 records admitted", rate_records));
    if (rate_records == 0 || rate_records == 168) fail($sformatf("begin in every cycle: %0d of 168 records admitted, so admission was not at its limit", rate_records));
    rate_from = NEVER;
    rate_to = NEVER;
    finalize_epoch(1);
    if (lost_sum == 0 || aborted_refused_sum == 0) fail($sformatf("overflow run refused too little to test markers (lost %0d, aborted_refused %0d)", lost_sum, aborted_refused_sum));
  endtask

  // Grant exactly 5 + F credits in all for a backlog of committed rows, and
  // see it drain at one beat a cycle
  task automatic minimum_grant(input int delay, input int granted);
    longint release_cycle;
    longint beats;
    real drain;
    fab_delay = delay;
    release_cycle = cyc;
    fab_grant = CREDIT_LOOP + delay - granted;
    wait_quiet(100, 5000);
    drain = drain_rate(release_cycle, beats);
    note($sformatf("grant of %0d credits with a return delay of %0d: %0d beats at %0.3f bytes a cycle", CREDIT_LOOP + delay, delay, beats, drain));
    if (beats < 100) fail($sformatf("backlog too small for the minimum grant check (%0d beats)", beats));
    if (drain < 32.0) fail($sformatf("minimum grant of %0d credits with a return delay of %0d gives %0.3f bytes a cycle, not 32", CREDIT_LOOP + delay, delay, drain));
  endtask

  task automatic test_credits();
    config_t c;
    longint release_cycle;
    longint beats;
    real drain;
    c = config_cover(48'h1000_0000_0000, 48'h0000_0100_0000, 24);
    bring_up(c, 0, 3);
    gen_mode = GEN_STRIDE;

    // Zero and then one credit: nothing may leave
    gen_density = 100;
    gen_on = 1;
    core_wait(200);
    gen_on = 0;
    core_wait(100);
    if (beats_seen != 0) fail($sformatf("%0d beats sent without credits", beats_seen));
    fab_grant = 1;
    core_wait(100);
    if (beats_seen != 0) fail($sformatf("%0d beats sent with one credit", beats_seen));

    // The minimum grant for one beat a cycle, on top of the one credit
    minimum_grant(3, 1);
    settle_trace(100);
    finalize_epoch(1);

    // The same with each credit returned in its beat's own cycle
    core_reset_pulse(5);
    wait_core_available();
    apply_staged();
    gen_density = 100;
    gen_on = 1;
    core_wait(200);
    gen_on = 0;
    core_wait(100);
    if (beats_seen != 0) fail($sformatf("%0d beats sent without credits after a core reset", beats_seen));
    minimum_grant(0, 0);
    settle_trace(100);
    finalize_epoch(1);

    // Credits held at two, then slow returns, then bursts
    core_reset_pulse(5);
    wait_core_available();
    apply_staged();
    fab_delay = 4;
    fab_grant = 2;
    gen_density = 40;
    gen_on = 1;
    core_wait(300);
    if (beats_seen == 0) fail("no beat with two credits held");
    fab_delay = 25;
    fab_grant = 2;
    core_wait(300);
    fab_delay = 2;
    fab_grant = 40;
    for (int i = 0; i < 10; i++) begin
      fab_hold = 1;
      core_wait(40);
      fab_hold = 0;
      core_wait(10);
    end
    gen_on = 0;
    settle_trace(100);
    finalize_epoch(1);

    // Fill the counter to its limit
    fab_grant = CREDIT_MAX;
    core_wait(200);
    if (credit_total - beats_seen != CREDIT_MAX) fail($sformatf("fabric holds %0d unused credits, not %0d", credit_total - beats_seen, CREDIT_MAX));
    finalize_epoch(1);
  endtask

  task automatic test_ranges();
    config_t c;
    logic [47:0] base;
    base = 48'h3000_0000_0000;
    c = config_blank(24);
    c.low[0] = base + 48'h1000;
    c.high[0] = base + 48'h1fff;
    c.flags[0] = 3'b001;
    c.low[1] = base + 48'h3000;
    c.high[1] = base + 48'h3fff;
    c.flags[1] = 3'b101;
    c.low[2] = base + 48'h1800;
    c.high[2] = base + 48'h18ff;
    c.flags[2] = 3'b011;
    c.low[3] = base + 48'h5000;
    c.high[3] = base + 48'h5fff;
    c.flags[3] = 3'b001;
    c.low[4] = base + 48'h7000;
    c.high[4] = base + 48'h7000;
    c.flags[4] = 3'b101;
    c.low[5] = base + 48'h9000;
    c.high[5] = base + 48'h8000;
    c.flags[5] = 3'b101;
    c.low[6] = base + 48'h3800;
    c.high[6] = base + 48'h38ff;
    c.flags[6] = 3'b111;
    c.low[7] = 48'h0;
    c.high[7] = 48'hffff_ffff_ffff;
    c.flags[7] = 3'b100;
    bring_up(c, 64, 3);

    for (int r = 0; r < 8; r++) begin
      addr_list.push_back(c.low[r] - 1);
      addr_list.push_back(c.low[r]);
      addr_list.push_back(c.low[r] + 1);
      addr_list.push_back(c.high[r] - 1);
      addr_list.push_back(c.high[r]);
      addr_list.push_back(c.high[r] + 1);
    end
    for (int i = 0; i < 40; i++) addr_list.push_back(base + 48'($urandom_range(0, 48'hb000)));
    addr_list.push_back(base + 48'h5fff);
    addr_list.push_back(base + 48'h6000);
    addr_list.push_back(base + 48'h6fff);
    addr_list.push_back(base + 48'h7001);
    addr_list.push_back(base + 48'h8800);

    gen_mode = GEN_LIST;
    gen_density = 30;
    gen_event_pct = 4;
    gen_on = 1;
    core_wait(800);

    // Tracing off and on again, applied mid-traffic
    reg_write(REG_CONTROL, 8'h00);
    apply_staged();
    core_wait(150);
    reg_write(REG_CONTROL, 8'h01);
    apply_staged();
    core_wait(150);

    // Range 3 moves a byte at a time while records flow, then one apply
    c.low[3] = base + 48'h6000;
    c.high[3] = base + 48'h6fff;
    c.flags[3] = 3'b101;
    write_range(c, 3);
    core_wait(100);
    apply_staged();
    core_wait(300);

    // And back again
    c.low[3] = base + 48'h5000;
    c.high[3] = base + 48'h5fff;
    c.flags[3] = 3'b001;
    write_range(c, 3);
    apply_staged();
    core_wait(300);
    settle_trace(100);
    finalize_epoch(1);
  endtask

  task automatic test_ring();
    config_t c;
    config_t other;
    logic [7:0] value;
    logic [7:0] flags;
    logic [7:0] result;
    logic [3:0][7:0] response;
    bit ok;
    status_t st;
    c = config_blank(24);
    c.low[0] = 48'h1000_0000_0000;
    c.high[0] = 48'h1000_00ff_ffff;
    c.flags[0] = 3'b101;
    bring_up(c, 64, 3);

    // Every staged register reads back, then its complement
    check_staged_burst(cfg_staged, 0);
    other = cfg_staged;
    other.control = {7'd0, ~cfg_staged.control[0]};
    other.idle = ~cfg_staged.idle;
    for (int r = 0; r < 8; r++) begin
      other.low[r] = ~cfg_staged.low[r];
      other.high[r] = ~cfg_staged.high[r];
      other.flags[r] = ~cfg_staged.flags[r];
    end
    write_staged_burst(other, 0, STAGED_COUNT, 2);
    check_staged_burst(other, 1);
    reg_read(REG_ID, value);
    if (value !== 8'hA7) fail($sformatf("ID reads 0x%02x", value));
    read_handshake(value);
    if (value[3:0] != 4'b0001) fail($sformatf("HANDSHAKE reads 0x%02x when idle", value));

    // Unmapped addresses, reads of write-only and writes to read-only registers
    begin
      logic [7:0] holes[$];
      logic [7:0] read_only[$];
      holes = '{8'h03, 8'h07, 8'h08, 8'h0b, 8'h0f, 8'h1d, 8'h1e, 8'h1f, 8'h2d, 8'h3e, 8'h4f, 8'h5d, 8'h6e, 8'h7f, 8'h8d, 8'h8e, 8'h8f, 8'ha0, 8'hc3, 8'hff};
      read_only = '{REG_ID, REG_HANDSHAKE};
      for (int i = 0; i < 16; i++) read_only.push_back(REG_STATUS + 8'(i));
      burst_clear();
      foreach (holes[i]) begin
        burst_add(0, holes[i], 8'h00);
        if (i % 3 == 0) burst_add(1, holes[i], 8'h5a);
      end
      burst_add(0, REG_APPLY, 8'h00);
      burst_add(0, REG_SNAPSHOT, 8'h00);
      foreach (read_only[i]) burst_add(1, read_only[i], 8'(8'h3c + i));
      ring_burst(1);
      foreach (burst_address[i]) begin
        if (!burst_flags[i][0] || burst_flags[i][1] || burst_result[i] !== 8'h00)
          fail($sformatf("%s 0x%02x answered status 0x%02x data 0x%02x, expected the error bit and data 0", burst_write[i] ? "write to" : "read of", burst_address[i], burst_flags[i], burst_result[i]));
      end
    end
    reg_read(REG_ID, value);
    if (value !== 8'hA7) fail($sformatf("ID reads 0x%02x after a write to it", value));
    read_handshake(value);
    if (value[4:0] != 5'b00001) fail($sformatf("HANDSHAKE reads 0x%02x after writes to read-only registers", value));

    // Apply and snapshot timing: a HANDSHAKE read right behind the request
    // frame sees it pending, and one eleven ring cycles after its data byte
    // sees it done.
    for (int round = 0; round < 4; round++) begin
      window_begin(0);
      burst_clear();
      burst_add(1, REG_APPLY, 8'h01);
      burst_add(0, REG_HANDSHAKE, 8'h00);
      burst_add(0, REG_HANDSHAKE, 8'h00);
      burst_add(0, REG_HANDSHAKE, 8'h00);
      ring_burst(0);
      if (burst_flags[0][1:0] != 2'b00) begin
        fail($sformatf("APPLY answered with flags 0x%02x", burst_flags[0]));
        window_refused();
      end else begin
        if (!burst_result[1][1]) fail($sformatf("HANDSHAKE 0x%02x three ring cycles after the APPLY data byte does not show the apply pending", burst_result[1]));
        if (burst_result[3][1]) fail($sformatf("HANDSHAKE 0x%02x eleven ring cycles after the APPLY data byte still shows the apply pending", burst_result[3]));
        note($sformatf("apply round %0d: HANDSHAKE 0x%02x, 0x%02x, 0x%02x at 3, 7 and 11 ring cycles after the data byte", round, burst_result[1], burst_result[2], burst_result[3]));
        window_landed();
      end
      burst_clear();
      burst_add(1, REG_SNAPSHOT, 8'h01);
      burst_add(0, REG_STATUS, 8'h00);
      burst_add(0, REG_HANDSHAKE, 8'h00);
      burst_add(0, REG_HANDSHAKE, 8'h00);
      burst_add(0, REG_STATUS + 8'd8, 8'h00);
      ring_burst(0);
      if (burst_flags[0][1:0] != 2'b00) fail($sformatf("SNAPSHOT answered with flags 0x%02x", burst_flags[0]));
      else begin
        if (!burst_flags[1][0]) fail($sformatf("status read three ring cycles after the SNAPSHOT data byte answered flags 0x%02x, not the error bit", burst_flags[1]));
        if (burst_result[3][3] || !burst_result[3][4]) fail($sformatf("HANDSHAKE 0x%02x eleven ring cycles after the SNAPSHOT data byte does not show the snapshot done", burst_result[3]));
        if (burst_result[2][3] && burst_result[2][4]) fail($sformatf("HANDSHAKE 0x%02x shows a snapshot both pending and valid", burst_result[2]));
        if (burst_flags[4][1:0] != 2'b00) fail($sformatf("status read after the snapshot answered flags 0x%02x", burst_flags[4]));
        note($sformatf("snapshot round %0d: HANDSHAKE 0x%02x, 0x%02x at 7 and 11 ring cycles after the data byte", round, burst_result[2], burst_result[3]));
      end
    end

    // Requests for later nodes pass on with the hop count one lower
    for (int i = 0; i < 6; i++) begin
      logic [6:0] hop;
      hop = i == 0 ? 7'd1 : (i == 1 ? 7'd127 : 7'($urandom_range(1, 127)));
      ring_frame({1'b0, hop}, 8'h01, REG_IDLE, 8'h33, 2, response, ok);
      if (ok && (response[0] !== {1'b0, hop - 7'd1} || response[1] !== 8'h01 || response[2] !== REG_IDLE || response[3] !== 8'h33))
        fail($sformatf("hop %0d request forwarded as %02x %02x %02x %02x", hop, response[0], response[1], response[2], response[3]));
    end

    // Responses of other nodes pass through unchanged
    for (int i = 0; i < 4; i++) begin
      logic [7:0] head;
      head = {1'b1, 7'($urandom)};
      ring_frame(head, 8'h01, REG_IDLE, 8'h44, 1, response, ok);
      if (ok && (response[0] !== head || response[1] !== 8'h01 || response[2] !== REG_IDLE || response[3] !== 8'h44))
        fail($sformatf("response %02x forwarded as %02x %02x %02x %02x", head, response[0], response[1], response[2], response[3]));
    end
    reg_read(REG_IDLE, value);
    if (value !== cfg_staged.idle) fail($sformatf("IDLE reads 0x%02x after forwarded frames, expected 0x%02x", value, cfg_staged.idle));

    // Frames with gaps between bytes
    for (int i = 0; i < 3; i++) begin
      ring_frame(8'h00, 8'h00, REG_ID, 8'h00, 3, response, ok);
      if (ok && (response[0] !== 8'h80 || response[1] !== 8'h00 || response[2] !== 8'h00 || response[3] !== 8'hA7)) fail($sformatf("gapped read of ID answered %02x %02x %02x %02x", response[0], response[1], response[2], response[3]));
    end

    // Put the original set back and apply it
    write_config(c);
    cfg_staged = c;
    apply_staged();

    // Writes refused while an apply is pending: the core clock is stopped to
    // hold the handshake open
    @(negedge clk_core);
    core_clock_paused = 1;
    window_begin(0);
    reg_access(1, REG_APPLY, 8'h01, result, flags);
    if (flags[1:0] != 2'b00) fail($sformatf("APPLY answered with flags 0x%02x", flags));
    read_handshake(value);
    if (!value[1]) fail($sformatf("HANDSHAKE 0x%02x does not show the apply pending", value));
    reg_access(1, 8'h10, ~c.low[0][7:0], result, flags);
    if (!flags[0]) fail("write to RANGE0_LOW accepted while an apply is pending");
    reg_read(8'h10, value);
    if (value !== c.low[0][7:0]) fail($sformatf("RANGE0_LOW changed to 0x%02x while an apply was pending", value));
    reg_access(1, REG_APPLY, 8'h01, result, flags);
    if (!flags[0]) fail("second APPLY accepted while one is pending");
    reg_access(1, REG_SNAPSHOT, 8'h01, result, flags);
    if (flags[1:0] != 2'b00) fail($sformatf("SNAPSHOT answered with flags 0x%02x", flags));
    reg_access(1, REG_SNAPSHOT, 8'h01, result, flags);
    if (!flags[0]) fail("second SNAPSHOT accepted while one is pending");
    read_handshake(value);
    if (!value[1] || !value[3] || value[4]) fail($sformatf("HANDSHAKE reads 0x%02x with apply and snapshot pending", value));
    reg_access(0, REG_STATUS + 8'd3, 8'h00, result, flags);
    if (!flags[0]) fail($sformatf("status read while a snapshot is pending answered flags 0x%02x", flags));
    reg_access(1, REG_IDLE, ~c.idle, result, flags);
    if (!flags[0]) fail("write to IDLE accepted while an apply is pending");
    reg_read(REG_IDLE, value);
    if (value !== c.idle) fail($sformatf("IDLE changed to 0x%02x while an apply was pending", value));
    core_clock_paused = 0;
    for (int i = 0; i < 10 && (value[1] || value[3]); i++) read_handshake(value);
    if (value[1] || value[3] || !value[4]) fail($sformatf("HANDSHAKE reads 0x%02x after the core clock resumed", value));
    window_landed();

    // Snapshot consistency while the counters move
    gen_mode = GEN_STRIDE;
    gen_base = 48'h1000_0000_0000;
    gen_span = 48'h0000_0100_0000;
    gen_density = 100;
    gen_txn_period = 7;
    gen_txn_length = 3;
    gen_event_pct = 30;
    keep_history = 1;
    for (int d = 0; d < 2 * SNAPSHOT_REACH + 1; d++) begin
      offset_commits[d] = 1;
      offset_aborts[d] = 1;
      offset_illegal[d] = 1;
      offset_in_txn[d] = 1;
    end
    gen_on = 1;
    core_wait(50);
    for (int round = 0; round < 4; round++) begin
      longint from;
      from = cyc;
      take_snapshot(st);
      if (st.ok) check_snapshot(st, from);
    end
    report_snapshot_offsets();
    keep_history = 0;
    settle_trace(100);
    finalize_epoch(1);
  endtask

  // All status registers come from one core cycle. KEPT and the refusal
  // counts pin that cycle exactly, because four records are kept in every
  // cycle. The event counters and the in-transaction bit are counted at
  // other pipeline stages, so each may sit a fixed number of cycles away,
  // and that distance must be the same in every snapshot.
  localparam int SNAPSHOT_REACH = 8;
  bit offset_commits [2 * SNAPSHOT_REACH + 1];
  bit offset_aborts [2 * SNAPSHOT_REACH + 1];
  bit offset_illegal [2 * SNAPSHOT_REACH + 1];
  bit offset_in_txn [2 * SNAPSHOT_REACH + 1];

  function automatic void check_snapshot(status_t st, longint from);
    bit found;
    bit commits_ok [2 * SNAPSHOT_REACH + 1];
    bit aborts_ok [2 * SNAPSHOT_REACH + 1];
    bit illegal_ok [2 * SNAPSHOT_REACH + 1];
    bit in_txn_ok [2 * SNAPSHOT_REACH + 1];
    found = 0;
    for (int d = 0; d < 2 * SNAPSHOT_REACH + 1; d++) begin
      commits_ok[d] = 0;
      aborts_ok[d] = 0;
      illegal_ok[d] = 0;
      in_txn_ok[d] = 0;
    end
    foreach (hist_cycle[i]) begin
      if (hist_cycle[i] < from - 8) continue;
      if (hist_kept[i] != longint'(st.kept) + longint'(st.refused_out) + longint'(st.refused_in)) continue;
      found = 1;
      for (int d = -SNAPSHOT_REACH; d <= SNAPSHOT_REACH; d++) begin
        int j;
        j = i + d;
        if (j < 0 || j >= hist_cycle.size()) continue;
        if (16'(hist_commits[j]) == st.commits) commits_ok[d + SNAPSHOT_REACH] = 1;
        if (16'(hist_aborts[j]) == st.aborts) aborts_ok[d + SNAPSHOT_REACH] = 1;
        if (8'(hist_illegal[j] > 255 ? 255 : hist_illegal[j]) == st.illegal) illegal_ok[d + SNAPSHOT_REACH] = 1;
        if (hist_in_txn[j] == st.state[1]) in_txn_ok[d + SNAPSHOT_REACH] = 1;
      end
    end
    if (!found) begin
      fail($sformatf("snapshot KEPT %0d + REFUSED %0d matches no core cycle", st.kept, st.refused_out + st.refused_in));
      return;
    end
    for (int d = 0; d < 2 * SNAPSHOT_REACH + 1; d++) begin
      offset_commits[d] &= commits_ok[d];
      offset_aborts[d] &= aborts_ok[d];
      offset_illegal[d] &= illegal_ok[d];
      offset_in_txn[d] &= in_txn_ok[d];
    end
    note($sformatf("snapshot KEPT %0d COMMITS %0d ABORTS %0d ILLEGAL %0d STATE 0x%02x: distances COMMITS%s, ABORTS%s, ILLEGAL%s, in-transaction bit%s",
                   st.kept, st.commits, st.aborts, st.illegal, st.state, offset_text(commits_ok), offset_text(aborts_ok), offset_text(illegal_ok), offset_text(in_txn_ok)));
  endfunction

  function automatic string offset_text(bit offsets [2 * SNAPSHOT_REACH + 1]);
    string text;
    text = "";
    for (int d = 0; d < 2 * SNAPSHOT_REACH + 1; d++) begin
      if (offsets[d]) text = {text, $sformatf(" %0d", d - SNAPSHOT_REACH)};
    end
    if (text.len() == 0) text = " none";
    return text;
  endfunction

  function automatic void report_offsets(string name, bit offsets [2 * SNAPSHOT_REACH + 1]);
    int count;
    count = 0;
    for (int d = 0; d < 2 * SNAPSHOT_REACH + 1; d++) count += int'(offsets[d]);
    if (count == 0) fail($sformatf("%s is at no fixed cycle distance from KEPT in every snapshot", name));
    else note($sformatf("%s matches KEPT at cycle distances%s in every snapshot", name, offset_text(offsets)));
  endfunction

  function automatic void report_snapshot_offsets();
    report_offsets("COMMITS", offset_commits);
    report_offsets("ABORTS", offset_aborts);
    report_offsets("ILLEGAL", offset_illegal);
    report_offsets("STATE in-transaction bit", offset_in_txn);
  endfunction

  // A record of an exact packet size on one stream, from the predicted state
  function automatic record_t sized_record(int lane, int class_index, int size);
    record_t r;
    int s;
    int data_length;
    int address_length;
    s = lane * STREAMS_PER_LANE + class_index;
    data_length = size - 4 > 8 ? 8 : size - 4;
    address_length = size - 4 - data_length;
    r.valid = 1;
    r.ctx = 16'(60 * $urandom_range(0, 1091) + class_index);
    r.size = 2'($urandom);
    r.access = 3'($urandom);
    r.addr = address_length == 0 ? p_addr[s] : p_addr[s] + (48'd1 << (8 * (address_length - 1)));
    r.data = data_length == 0 ? p_data[s] : p_data[s] ^ (64'd1 << (8 * (data_length - 1)));
    return r;
  endfunction

  // Address deltas on both sides of every byte boundary of the address
  // length, from bases with fixed and random low bits, on every lane. The
  // decoder checks each length against the shortest one that holds the delta.
  task automatic address_length_sweep();
    logic [47:0] bases [$];
    logic [47:0] deltas [$];
    int sent;
    bases = '{48'h0, 48'h7fff_ffff_ffff, 48'h5555_5555_5555, 48'haaaa_aaaa_aaaa, random_address(), random_address()};
    deltas = '{48'd0, 48'd1, -48'd1};
    for (int n = 1; n < 6; n++) begin
      logic [47:0] boundary;
      logic [47:0] spread;
      boundary = 48'd1 << (8 * n - 1);
      spread = 48'({$urandom, $urandom}) & (boundary - 48'd1);
      deltas.push_back(boundary - 48'd1);
      deltas.push_back(boundary);
      deltas.push_back(boundary + spread);
      deltas.push_back(-boundary);
      deltas.push_back(-boundary - 48'd1);
      deltas.push_back(-boundary - spread);
    end
    wait_quiet(40, 2000);
    core_settle();
    rate_from = cyc;
    rate_records = 0;
    sent = 0;
    foreach (bases[b]) begin
      foreach (deltas[d]) begin
        core_input_t from_base;
        core_input_t to_delta;
        from_base = '0;
        for (int l = 0; l < 4; l++) begin
          record_t r;
          r.valid = 1;
          r.ctx = 16'(60 * $urandom_range(0, 1091) + (b + d + l) % STREAMS_PER_LANE);
          r.size = 2'($urandom);
          r.access = 3'($urandom);
          r.data = '0;
          r.addr = bases[b];
          from_base.lane[l] = r;
          r.addr = bases[b] + deltas[d];
          to_delta.lane[l] = r;
        end
        to_delta.begin_event = 0;
        to_delta.commit_event = 0;
        to_delta.abort_event = 0;
        push_literal(from_base);
        push_literal(to_delta);
        push_literal('0);
        push_literal('0);
        for (int l = 0; l < 4; l++) sent += int'(keeps(cfg_active, from_base.lane[l].addr, 0)) + int'(keeps(cfg_active, to_delta.lane[l].addr, 0));
      end
    end
    wait_script_done();
    rate_to = cyc;
    settle_trace(60);
    if (rate_records != sent) fail($sformatf("address length sweep: %0d of %0d records decoded", rate_records, sent));
    note($sformatf("address length sweep: %0d deltas from %0d bases on every lane, %0d records decoded", deltas.size(), bases.size(), rate_records));
    rate_from = NEVER;
    rate_to = NEVER;
  endtask

  task automatic test_latency();
    config_t c;
    int worst;
    c = config_cover(48'h0, 48'hffff_ffff_ffff, 12);
    bring_up(c, 64, 3);
    worst = -1;
    for (int k = 0; k < 12; k++) begin
      core_input_t in;
      wait_quiet(40, 2000);
      core_wait(k % 4);
      core_settle();
      probe_latency = -1;
      if (k % 2 == 0) begin
        // One cycle of four 16-byte packets fills the row
        in = '0;
        for (int l = 0; l < 4; l++) in.lane[l] = sized_record(l, k % STREAMS_PER_LANE, 16);
        push_literal(in);
        probe_cycle = cyc;
        wait_script_done();
      end else begin
        // Three 18-byte packets, then a 10-byte one that ends the row
        in = '0;
        for (int l = 0; l < 3; l++) in.lane[l] = sized_record(l, k % STREAMS_PER_LANE, 18);
        push_literal(in);
        for (int gap = 0; gap < k % 3; gap++) push_literal('0);
        wait_script_done();
        core_settle();
        in = '0;
        in.lane[3] = sized_record(3, k % STREAMS_PER_LANE, 10);
        push_literal(in);
        probe_cycle = cyc;
        wait_script_done();
      end
      core_wait(30);
      if (probe_latency < 0) fail($sformatf("latency case %0d: the probe record did not complete a row", k));
      else begin
        note($sformatf("latency case %0d: row complete at cycle %0d (parity %0d), beat 1 after %0d cycles", k, probe_cycle, probe_cycle % 2, probe_latency));
        if (probe_latency > 12) fail($sformatf("latency case %0d: beat 1 after %0d cycles, more than 12", k, probe_latency));
        if (probe_latency > worst) worst = probe_latency;
      end
    end
    probe_cycle = -1;
    address_length_sweep();
    settle_trace(60);
    finalize_epoch(1);
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // Send the ring one junk byte at the last ignored edge and a frame at the
  // first edge that counts
  task automatic ring_first_frame_after_reset();
    logic [3:0][7:0] response;
    bit ok;
    if (rst_ring_n && ring_edge >= RING_QUIET_EDGES - 1) begin
      fail("bench: first ring frame after reset requested too late");
      return;
    end
    // The counters move at the rising edge, so they are read just after it
    do begin
      @(posedge clk_ring);
      #1;
    end while (!(rst_ring_n && ring_edge == RING_QUIET_EDGES - 1));
    ring_tx.push_back({1'b1, 8'h00});
    ring_send(8'h00, 8'h00, REG_HANDSHAKE, 8'h5a, 0);
    ring_collect(response, ok);
    if (ok && (response[0] !== 8'h80 || response[1] !== 8'h00 || response[2] !== 8'h00))
      fail($sformatf("first frame after ring reset answered %02x %02x %02x %02x", response[0], response[1], response[2], response[3]));
  endtask

  // A commit at the last ignored edge and a begin at the first edge that counts
  task automatic core_first_events_after_reset();
    core_input_t in;
    if (rst_core_n && core_edge >= QUIET_EDGES - 1) begin
      fail("bench: first core events after reset requested too late");
      return;
    end
    do begin
      @(posedge clk_core);
      #0.1;
    end while (!(rst_core_n && core_edge == QUIET_EDGES - 1));
    in = '0;
    in.lane[0] = make_record(0, -1);
    in.commit_event = 1;
    push_literal(in);
    in = '0;
    in.lane[1] = make_record(1, -1);
    in.begin_event = 1;
    push_literal(in);
    wait_script_done();
  endtask

  task automatic sweep_setup(output config_t c, input logic [47:0] base);
    c = config_blank(16);
    c.low[0] = base;
    c.high[0] = base + 48'hffff;
    c.flags[0] = 3'b101;
    c.low[3] = base + 48'h10000;
    c.high[3] = base + 48'h1ffff;
    c.flags[3] = 3'b100;
    addr_list.delete();
    for (int i = 0; i < 24; i++) addr_list.push_back(base + 48'($urandom_range(0, 48'h2ffff)));
  endtask

  task automatic test_resets();
    config_t c;
    logic [7:0] value;
    logic [7:0] flags;
    logic [7:0] result;
    logic [47:0] base;
    core_input_t in;
    base = 48'h4000_0000_0000;

    // Random start, then both resets together at their minimum length
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    chaos_on = 1;
    core_wait(80);
    @(negedge clk_ring);
    chaos_on = 0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_reset_seen = 1;
    epoch_start();
    grace_until = cyc + 3;
    ring_grace = 3;
    trace_checks_on = 1;
    scoreboard_on = 1;
    fab_delay = 3;
    fork
      begin
        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
        fab_grant = 5;
        core_first_events_after_reset();
      end
      begin
        repeat (4) @(negedge clk_ring);
        ring_checks_on = 1;
        rst_ring_n = 1'b1;
        ring_rx.delete();
        ring_first_frame_after_reset();
      end
    join
    wait_core_available();
    core_wait(20);
    finalize_epoch(1);
    core_settle();
    in = '0;
    in.abort_event = 1;
    push_literal(in);
    wait_script_done();

    sweep_setup(c, base);
    write_config(c);
    cfg_staged = c;
    apply_staged();
    fab_grant = 60;
    finalize_epoch(1);

    // Core reset alone in mid-traffic; the ring keeps answering
    gen_mode = GEN_LIST;
    gen_density = 40;
    gen_event_pct = 3;
    gen_on = 1;
    core_wait(300);
    fork
      begin
        core_reset_pulse(80);
        gen_on = 0;
        gen_event_pct = 0;
        fab_grant = 60;
        core_first_events_after_reset();
      end
      begin
        @(negedge clk_ring);
        reg_access(0, REG_STATUS, 8'h00, result, flags);
        if (!flags[1]) fail($sformatf("status read during core reset answered flags 0x%02x", flags));
        reg_access(1, REG_APPLY, 8'h01, result, flags);
        if (!flags[1]) fail($sformatf("APPLY during core reset answered flags 0x%02x", flags));
      end
    join
    wait_core_available();
    read_handshake(value);
    if (value[1] || value[3]) fail($sformatf("HANDSHAKE reads 0x%02x after core reset", value));
    apply_staged();
    gen_on = 1;
    core_wait(300);

    // Core reset alone at its minimum length in mid-traffic
    core_reset_pulse(4);
    fab_grant = 60;
    core_first_events_after_reset();
    wait_core_available();
    apply_staged();
    core_settle();
    in = '0;
    in.abort_event = 1;
    push_literal(in);
    core_wait(300);

    // Ring reset alone at its minimum length, with half a frame in the node
    ring_ready();
    ring_tx.push_back({1'b1, 8'h00});
    ring_tx.push_back({1'b1, 8'h01});
    repeat (3) @(negedge clk_ring);
    ring_reset_pulse(4);
    ring_first_frame_after_reset();
    reg_read(REG_CONTROL, value);
    if (value !== cfg_staged.control) fail($sformatf("CONTROL reads 0x%02x after ring reset, expected 0x%02x", value, cfg_staged.control));
    reg_read(8'h10 + 8'd3 * 8'd16 + 8'd12, value);
    if (value !== {5'd0, cfg_staged.flags[3]}) fail($sformatf("RANGE3_FLAGS reads 0x%02x after ring reset", value));
    read_handshake(value);
    if (value[3:0] != 4'b0001) fail($sformatf("HANDSHAKE reads 0x%02x after ring reset", value));
    core_wait(200);
    settle_trace(80);
    finalize_epoch(1);

    // Ring reset in every ring cycle of an apply, with traffic running
    for (int k = -3; k < 9; k++) begin
      cfg_staged.flags[3] = 3'b101;
      reg_write(8'h10 + 8'd3 * 8'd16 + 8'd12, 8'h05);
      gen_on = 1;
      core_wait(40);
      ring_ready();
      ring_settle();
      window_begin(1);
      ring_send(8'h00, 8'h01, REG_APPLY, 8'h01, 0);
      repeat (5 + k) @(negedge clk_ring);
      ring_reset_pulse(4);
      ring_ready();
      read_handshake(value);
      if (value[1] || value[3] || !value[0]) fail($sformatf("offset %0d: HANDSHAKE reads 0x%02x after ring reset in an apply", k, value));
      core_wait(150);
      gen_on = 0;
      core_wait(2);
      window_unresolved();
      cfg_staged.flags[3] = 3'b100;
      reg_write(8'h10 + 8'd3 * 8'd16 + 8'd12, 8'h04);
      apply_staged();
    end

    // Ring reset in every ring cycle of a snapshot
    for (int k = -3; k < 9; k++) begin
      status_t st;
      gen_on = 1;
      ring_ready();
      ring_settle();
      ring_send(8'h00, 8'h01, REG_SNAPSHOT, 8'h01, 0);
      repeat (5 + k) @(negedge clk_ring);
      ring_reset_pulse(4);
      ring_ready();
      read_handshake(value);
      if (value[4:1] != 4'b0000 || !value[0]) fail($sformatf("offset %0d: HANDSHAKE reads 0x%02x after ring reset in a snapshot", k, value));
    end
    settle_trace(80);
    finalize_epoch(1);

    // Core reset in every ring cycle of an apply and of a snapshot
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = -2; k < 9; k++) begin
        logic [3:0][7:0] response;
        bit ok;
        bit dropped_for_sure;
        gen_on = 1;
        core_wait(60);
        settle_trace(60);
        finalize_epoch(0);
        if (kind == 0) begin
          cfg_staged.flags[3] = cfg_staged.flags[3] ^ 3'b001;
          reg_write(8'h10 + 8'd3 * 8'd16 + 8'd12, {5'd0, cfg_staged.flags[3]});
        end
        ring_ready();
        ring_settle();
        ring_send(8'h00, 8'h01, kind == 0 ? REG_APPLY : REG_SNAPSHOT, 8'h01, 0);
        repeat (5 + k) @(negedge clk_ring);
        fork
          core_reset_pulse(4);
          ring_collect(response, ok);
        join
        dropped_for_sure = k < 0 && ok && response[2][1:0] == 2'b00;
        fab_grant = 40;
        wait_core_available();
        for (int i = 0; i < 10; i++) begin
          read_handshake(value);
          if (!value[1] && !value[3]) break;
        end
        if (value[1] || value[3]) fail($sformatf("kind %0d offset %0d: HANDSHAKE reads 0x%02x after core reset", kind, k, value));
        if (kind == 0 && dropped_for_sure && !value[2]) fail($sformatf("offset %0d: apply taken while the core was in reset is not shown as dropped (HANDSHAKE 0x%02x)", k, value));
        gen_on = 1;
        core_wait(40);
        if (decoded_n != 0 || beats_seen != 0) fail($sformatf("kind %0d offset %0d: trace before any apply after core reset", kind, k));
        apply_staged();
        core_wait(60);
      end
    end
    settle_trace(80);
    finalize_epoch(1);
  endtask

  task automatic test_random();
    config_t c;
    logic [47:0] base;
    int phases;
    base = 48'h5000_0000_0000;
    c = config_blank(20);
    c.low[0] = base;
    c.high[0] = base + 48'h00ff_ffff;
    c.flags[0] = 3'b101;
    c.low[1] = base + 48'h0080_0000;
    c.high[1] = base + 48'h0080_ffff;
    c.flags[1] = 3'b011;
    c.low[2] = base + 48'h0100_0000;
    c.high[2] = base + 48'h0100_ffff;
    c.flags[2] = 3'b001;
    bring_up(c, 48, 3);
    gen_base = base;
    gen_span = 48'h0101_0000;
    for (int i = 0; i < 48; i++) addr_list.push_back(base + 48'({$urandom, $urandom} % 48'h0101_0000));
    for (int r = 0; r < 3; r++) begin
      addr_list.push_back(c.low[r]);
      addr_list.push_back(c.high[r]);
      addr_list.push_back(c.low[r] - 1);
      addr_list.push_back(c.high[r] + 1);
    end
    phases = 14;
    for (int p = 0; p < phases; p++) begin
      int pick;
      gen_mode = int'($urandom_range(0, 2));
      gen_density = int'($urandom_range(10, 100));
      gen_event_pct = int'($urandom_range(0, 8));
      fab_delay = int'($urandom_range(1, 12));
      pick = int'($urandom_range(0, 9));
      gen_on = 1;
      if (pick < 5) begin
        fab_hold = 0;
        core_wait(int'($urandom_range(100, 300)));
      end else if (pick < 7) begin
        fab_hold = 1;
        core_wait(int'($urandom_range(100, 500)));
        fab_hold = 0;
      end else begin
        for (int i = 0; i < 6; i++) begin
          fab_hold = 1;
          core_wait(int'($urandom_range(5, 40)));
          fab_hold = 0;
          core_wait(int'($urandom_range(2, 10)));
        end
      end
      pick = int'($urandom_range(0, 9));
      if (pick < 2) begin
        // New ranges with the lanes quiet
        int r;
        gen_on = 0;
        gen_event_pct = 0;
        core_wait(2);
        r = int'($urandom_range(1, 7));
        c = cfg_staged;
        c.low[r] = base + 48'($urandom_range(0, 48'h00ff_0000));
        c.high[r] = c.low[r] + 48'($urandom_range(0, 48'h3_0000));
        c.flags[r] = 3'($urandom_range(0, 7));
        write_range(c, r);
        apply_staged();
      end else if (pick == 2) begin
        settle_trace(120);
        finalize_epoch(0);
        core_reset_pulse(int'($urandom_range(4, 12)));
        fab_grant = int'($urandom_range(CREDIT_LOOP + 6, 64));
        wait_core_available();
        apply_staged();
      end
    end
    settle_trace(150);
    finalize_epoch(1);
  endtask

  // Byte-exact replay of reference vectors
  localparam int VECTOR_CYCLES = 16384;
  localparam int VECTOR_ROWS = 8192;
  logic [539:0] vector_stim [VECTOR_CYCLES];
  logic [99:0]  vector_config [9];
  logic [31:0]  vector_meta [2];
  logic [511:0] vector_rows [VECTOR_ROWS];

  function automatic void vector_row_done(logic [511:0] row);
    if (vector_row_index >= vector_rows_expected) begin
      fail($sformatf("row %0d is beyond the %0d expected rows", vector_row_index, vector_rows_expected));
    end else if (row !== vector_rows[vector_row_index]) begin
      vector_mismatches++;
      if (vector_mismatches <= 3) begin
        fail($sformatf("row %0d differs from the reference", vector_row_index));
        $display("  got      %0128x", row);
        $display("  expected %0128x", vector_rows[vector_row_index]);
      end
    end
    vector_row_index++;
  endfunction

  task automatic test_vectors();
    string prefix;
    config_t c;
    int cycles;
    prefix = "tests/cases/vectors";
    if ($value$plusargs("vectors=%s", prefix)) begin
    end
    vector_meta[0] = 32'hffff_ffff;
    vector_meta[1] = 32'hffff_ffff;
    $readmemh({prefix, "_meta.hex"}, vector_meta);
    if (vector_meta[0] === 32'hffff_ffff || vector_meta[1] === 32'hffff_ffff) begin
      fail($sformatf("cannot read %s_meta.hex", prefix));
      return;
    end
    cycles = int'(vector_meta[0]);
    vector_rows_expected = int'(vector_meta[1]);
    if (cycles <= 0 || cycles > VECTOR_CYCLES || vector_rows_expected > VECTOR_ROWS) begin
      fail($sformatf("vector sizes %0d cycles and %0d rows are out of range", cycles, vector_rows_expected));
      return;
    end
    for (int i = 0; i < 9; i++) vector_config[i] = {100{1'b1}};
    vector_stim[cycles - 1] = {540{1'b1}};
    if (vector_rows_expected > 0) vector_rows[vector_rows_expected - 1] = {512{1'b1}};
    $readmemh({prefix, "_config.hex"}, vector_config);
    $readmemh({prefix, "_stim.hex"}, vector_stim);
    if (vector_rows_expected > 0) $readmemh({prefix, "_rows.hex"}, vector_rows);
    if (vector_config[8] === {100{1'b1}} || vector_stim[cycles - 1] === {540{1'b1}} || (vector_rows_expected > 0 && vector_rows[vector_rows_expected - 1] === {512{1'b1}})) begin
      fail($sformatf("vector files %s_* are missing or short", prefix));
      return;
    end
    for (int r = 0; r < 8; r++) begin
      c.low[r] = vector_config[r][47:0];
      c.high[r] = vector_config[r][95:48];
      c.flags[r] = vector_config[r][98:96];
    end
    c.control = vector_config[8][7:0];
    c.idle = vector_config[8][15:8];
    scoreboard_on = 0;
    power_on();
    scoreboard_on = 0;
    vectors_mode = 1;
    fab_delay = 3;
    fab_grant = 64;
    wait_core_available();
    write_config(c);
    cfg_staged = c;
    apply_staged();

    core_settle();
    for (int i = 0; i < cycles; i++) begin
      core_input_t in;
      logic [539:0] line;
      line = vector_stim[i];
      in = '0;
      for (int l = 0; l < 4; l++) begin
        logic [133:0] slice;
        slice = line[l * 134 +: 134];
        in.lane[l].valid = slice[0];
        in.lane[l].addr = slice[48:1];
        in.lane[l].data = slice[112:49];
        in.lane[l].size = slice[114:113];
        in.lane[l].access = slice[117:115];
        in.lane[l].ctx = slice[133:118];
      end
      in.begin_event = line[536];
      in.commit_event = line[537];
      in.abort_event = line[538];
      push_literal(in);
    end
    wait_script_done();
    wait_quiet(3 * int'(c.idle) + 100, 20000);
    if (vector_row_index != vector_rows_expected) fail($sformatf("%0d rows received, %0d expected", vector_row_index, vector_rows_expected));
    note($sformatf("replayed %0d cycles, compared %0d rows, %0d differ", cycles, vector_row_index, vector_mismatches));
  endtask

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    for (int l = 0; l < 4; l++) begin
      lane_addr[l] = '0;
      lane_data[l] = '0;
      lane_size[l] = '0;
      lane_type[l] = '0;
      lane_ctx[l] = '0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      g_addr[s] = '0;
      g_data[s] = '0;
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($test$plusargs("rev=b0")) revision_b0 = 1;
    if ($test$plusargs("debug_ring")) debug_ring = 1;
    if ($test$plusargs("debug_missing")) debug_missing = 1;
    void'($urandom(seed));
    $display("[%s] seed %0d, clk_core period %0.6f ns, revision %s", test_name, seed, core_period_ns, revision_b0 ? "B0" : "A0");

    case (test_name)
      "workload": test_workload();
      "txn": test_txn();
      "overflow": test_overflow();
      "credits": test_credits();
      "ranges": test_ranges();
      "ring": test_ring();
      "latency": test_latency();
      "resets": test_resets();
      "vectors": test_vectors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cyc);
    #1;
    failures += fail_queue.size();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d failures of %0d kinds", test_name, failures, fail_kinds.num());
    $finish;
  end

endmodule
