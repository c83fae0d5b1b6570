// Packer and row buffer
//
// In C5 we lay the packets of one cycle, behind a marker when one is due,
// into a bundle of up to 80 bytes. In C6 the bundle is rotated by the fill
// offset of the open row and written, with byte enables, into an eight-row
// circular byte buffer that is also the row queue in front of the store.
// Rows close when full, at a begin, and on idle outside a transaction, and
// the store takes the oldest closed row straight from the buffer flops.

module dtf_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   pkt_valid,
  input  logic [19:0]  pkt_len,
  input  logic [575:0] pkt_bytes,
  input  logic         pk_in_txn,
  input  logic [2:0]   pk_refused,
  input  logic         pk_commit,
  input  logic         pk_abort,
  input  logic         pk_begin,
  input  logic [1:0]   begins_upstream,
  input  logic [7:0]   idle_cycles,
  output logic         admit_ok,
  output logic         row_valid,
  output logic [8:0]   row_seq,
  output logic [511:0] row_data,
  input  logic         row_take,
  output logic [8:0]   commit_seq,
  output logic         rollback,
  output logic [8:0]   rollback_seq,
  input  logic [8:0]   read_seq
);

  localparam int LANES = 4;
  localparam int PACKET_BYTES = 18;
  localparam int MARKER_BYTES = 8;
  localparam int BUNDLE_BYTES = 80;
  localparam int ROW_BYTES = 64;
  localparam int ROWS = 8;
  localparam int HIGH_BYTES = BUNDLE_BYTES - ROW_BYTES;
  localparam int FILL_COPIES = 16;
  localparam int TAIL_COPIES = 8;

  // ---------------------------------------------------------------------
  // C5: bundle assembly
  // ---------------------------------------------------------------------

  localparam int FIRST_BYTES = PACKET_BYTES + MARKER_BYTES;
  localparam int LOW_BYTES = FIRST_BYTES + PACKET_BYTES;
  localparam int PAIR_BYTES = 2 * PACKET_BYTES;

  logic                        marker_now;
  logic                        idle_marker;
  logic                        idle_close;
  logic                        idle_due_q;
  logic                        idle_pending_q;
  logic                        admit_next;
  logic                        admit_q;
  logic [8*MARKER_BYTES-1:0]   marker_content;
  logic                        any_packet;
  logic [4:0]                  length [LANES];
  logic [8*PACKET_BYTES-1:0]   packet [LANES];
  logic [5:0]                  first_len;
  logic [6:0]                  low_len;
  logic [6:0]                  high_len;
  logic [6:0]                  bundle_len;
  logic [8*FIRST_BYTES-1:0]    first_part;
  logic [8*LOW_BYTES-1:0]      second_shifted;
  logic [8*LOW_BYTES-1:0]      low_part;
  logic [8*PAIR_BYTES-1:0]     fourth_shifted;
  logic [8*PAIR_BYTES-1:0]     high_part;
  logic [8*BUNDLE_BYTES-1:0]   high_shifted;
  logic [8*BUNDLE_BYTES-1:0]   bundle_next;

  assign any_packet = |pkt_valid;

  for (genvar k = 0; k < LANES; k++) begin : g_packet
    assign length[k] = pkt_valid[k] ? pkt_len[5*k +: 5] : 5'd0;
    assign packet[k] = pkt_bytes[8*PACKET_BYTES*k +: 8*PACKET_BYTES];
  end

  // The packets are merged as a tree: the marker and packet 0 take packet 1
  // behind them, packet 2 takes packet 3, and the second pair goes behind the
  // first.
  assign first_len = 6'(length[0]) + (marker_now ? 6'(MARKER_BYTES) : 6'd0);
  assign first_part = marker_now ? {packet[0], marker_content} : {{(8*MARKER_BYTES){1'b0}}, packet[0]};
  assign low_len = 7'(first_len) + 7'(length[1]);
  assign high_len = 7'(length[2]) + 7'(length[3]);
  assign bundle_len = low_len + high_len;

  assign second_shifted = {{(8*FIRST_BYTES){1'b0}}, packet[1]} << {first_len[4:0], 3'b000};
  assign fourth_shifted = {{(8*PACKET_BYTES){1'b0}}, packet[3]} << {length[2], 3'b000};
  assign high_shifted = {{(8*(BUNDLE_BYTES-PAIR_BYTES)){1'b0}}, high_part} << {low_len[5:0], 3'b000};

  always_comb begin
    for (int j = 0; j < LOW_BYTES; j++) begin
      if (j < FIRST_BYTES && 6'(j) < first_len) begin
        low_part[8*j +: 8] = first_part[8*j +: 8];
      end else begin
        low_part[8*j +: 8] = second_shifted[8*j +: 8];
      end
    end
    for (int j = 0; j < PAIR_BYTES; j++) begin
      if (j < PACKET_BYTES && 5'(j) < length[2]) begin
        high_part[8*j +: 8] = packet[2][8*j +: 8];
      end else begin
        high_part[8*j +: 8] = fourth_shifted[8*j +: 8];
      end
    end
    for (int j = 0; j < BUNDLE_BYTES; j++) begin
      if (j < LOW_BYTES && 7'(j) < low_len) begin
        bundle_next[8*j +: 8] = low_part[8*j +: 8];
      end else begin
        bundle_next[8*j +: 8] = high_shifted[8*j +: 8];
      end
    end
  end

  // Marker counts (C5). A cycle's refusals and events are counted at the
  // edge that ends its C5, so a marker always carries everything from the
  // cycles before its own. Refusals inside a transaction are held until it
  // ends. The idle marker and a C5 marker never fall on one edge.
  localparam logic [15:0] COUNT_MAX = 16'hffff;

  logic [15:0] aborts_q;
  logic [15:0] lost_q;
  logic [15:0] aborted_refused_q;
  logic [15:0] held_q;
  logic [15:0] lost_held_q;
  logic [15:0] aborted_held_q;
  logic        pending_q;
  logic        taken;
  logic [2:0]  refused_out;
  logic [2:0]  refused_in;
  logic        commit_only;
  logic        abort_only;
  logic [15:0] held_plus;
  logic [15:0] held_total;
  logic [15:0] lost_out;
  logic [15:0] lost_held_add;
  logic [15:0] aborted_held_add;
  logic [15:0] aborts_add;
  logic        adds_count;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? COUNT_MAX : sum[15:0];
  endfunction

  assign marker_now = pending_q && any_packet && !pk_in_txn && !idle_marker;
  assign taken = marker_now || idle_marker;

  assign refused_out = pk_in_txn ? 3'd0 : pk_refused;
  assign refused_in = pk_in_txn ? pk_refused : 3'd0;
  assign commit_only = pk_commit && !pk_abort;
  assign abort_only = pk_abort && !pk_commit;

  // Besides each count we keep its sum with the held count, so that a commit
  // or an abort adds the held refusals with one short saturating increment
  // instead of a three-input sum. Saturating adds of counts commute, so the
  // counts come out as if summed in full.
  assign held_plus = saturating_add(held_q, pk_refused);
  assign held_total = pk_in_txn ? held_plus : held_q;
  assign lost_out = saturating_add(lost_q, refused_out);
  assign lost_held_add = saturating_add(lost_held_q, pk_commit ? refused_in : pk_refused);
  assign aborted_held_add = saturating_add(aborted_held_q, refused_in);
  assign aborts_add = saturating_add(aborts_q, 3'(pk_abort));
  assign adds_count = refused_out != 3'd0 || (pk_commit && (held_q != 16'd0 || refused_in != 3'd0)) || pk_abort;

  // A marker carries the counts as they stand. A cycle with packets adds
  // nothing to them, and an idle marker in C6 reads them in its own cycle.
  assign marker_content = {aborted_refused_q, lost_q, aborts_q, 8'h00, 8'h02};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborts_q <= '0;
      lost_q <= '0;
      aborted_refused_q <= '0;
      held_q <= '0;
      lost_held_q <= '0;
      aborted_held_q <= '0;
      pending_q <= 1'b0;
    end else begin
      if (taken) begin
        aborts_q <= 16'(pk_abort);
        lost_q <= pk_commit ? held_plus : 16'(refused_out);
        aborted_refused_q <= pk_abort ? held_total : 16'd0;
        lost_held_q <= abort_only ? 16'(refused_out) : held_plus;
        aborted_held_q <= commit_only ? 16'd0 : held_total;
        pending_q <= adds_count;
      end else begin
        aborts_q <= aborts_add;
        lost_q <= pk_commit ? lost_held_add : lost_out;
        aborted_refused_q <= pk_abort ? aborted_held_add : aborted_refused_q;
        lost_held_q <= abort_only ? lost_out : lost_held_add;
        aborted_held_q <= commit_only ? aborted_refused_q : aborted_held_add;
        pending_q <= pending_q || adds_count;
      end
      held_q <= (pk_commit || pk_abort) ? 16'd0 : held_total;
    end
  end

  // Bundle register
  logic [8*BUNDLE_BYTES-1:0] bundle_q;
  logic [6:0]                bundle_len_q;
  logic                      begin6_q;
  logic                      commit6_q;
  logic                      abort6_q;
  logic                      in_txn6_q;

  always_ff @(posedge clk) begin
    bundle_q <= bundle_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_len_q <= '0;
      begin6_q <= 1'b0;
      commit6_q <= 1'b0;
      abort6_q <= 1'b0;
      in_txn6_q <= 1'b0;
    end else begin
      bundle_len_q <= bundle_len;
      begin6_q <= pk_begin;
      commit6_q <= pk_commit;
      abort6_q <= pk_abort;
      in_txn6_q <= pk_in_txn;
    end
  end

  // ---------------------------------------------------------------------
  // C6: rotation into the row buffer
  // ---------------------------------------------------------------------

  logic [8:0]  head_q;
  logic [5:0]  fill_q;
  logic [8:0]  tail_q;
  logic [ROWS-1:0] open_q;

  logic [FILL_COPIES-1:0][5:0] fill_copy_q;
  logic [TAIL_COPIES-1:0][ROWS-1:0] tail_select_q;
  logic [ROWS-1:0]             row_write_q;

  logic [6:0]  length6;
  logic [7:0]  end_pos;
  logic        written;
  logic [1:0]  full_rows;
  logic        close_early;
  logic [1:0]  head_advance;
  logic [8:0]  head_after;
  logic [5:0]  fill_after;

  // An idle marker takes the place of the first eight bytes of an empty
  // bundle
  assign length6 = idle_marker ? 7'(MARKER_BYTES) : bundle_len_q;
  assign end_pos = {2'b00, fill_q} + {1'b0, length6};
  assign written = !abort6_q;

  // Bundle bytes 0 to 63 and 64 to 79, rotated by the fill offset
  logic [8*ROW_BYTES-1:0] rotate_low [7];
  logic [8*ROW_BYTES-1:0] rotate_high [7];

  assign rotate_low[0] = {bundle_q[8*ROW_BYTES-1:8*MARKER_BYTES], idle_due_q ? marker_content : bundle_q[8*MARKER_BYTES-1:0]};
  assign rotate_high[0] = {{(8*(ROW_BYTES-HIGH_BYTES)){1'b0}}, bundle_q[8*BUNDLE_BYTES-1:8*ROW_BYTES]};

  for (genvar b = 0; b < 6; b++) begin : g_rotate
    localparam int STEP = 1 << b;
    logic [8*ROW_BYTES-1:0] low_turned;
    logic [8*ROW_BYTES-1:0] high_turned;

    assign low_turned = {rotate_low[b][8*(ROW_BYTES-STEP)-1:0], rotate_low[b][8*ROW_BYTES-1 -: 8*STEP]};
    assign high_turned = {rotate_high[b][8*(ROW_BYTES-STEP)-1:0], rotate_high[b][8*ROW_BYTES-1 -: 8*STEP]};

    // Each group of four columns has its own copy of the fill offset
    for (genvar g = 0; g < FILL_COPIES; g++) begin : g_group
      localparam int COLUMNS = ROW_BYTES / FILL_COPIES;
      localparam int LO = COLUMNS * g;
      assign rotate_low[b+1][8*LO +: 8*COLUMNS] = fill_copy_q[g][b] ? low_turned[8*LO +: 8*COLUMNS]
                                                                    : rotate_low[b][8*LO +: 8*COLUMNS];
      assign rotate_high[b+1][8*LO +: 8*COLUMNS] = fill_copy_q[g][b] ? high_turned[8*LO +: 8*COLUMNS]
                                                                     : rotate_high[b][8*LO +: 8*COLUMNS];
    end
  end

  // The bundle covers the bytes from the fill offset up to end_pos, counted
  // from the start of the open row. A low byte lands in the open row at or
  // after the fill offset and in the next row before it. A high byte lands
  // one row further on.
  logic [ROW_BYTES-1:0]   at_fill;
  logic [5:0]             fill_next;
  logic [3*ROW_BYTES-1:0] before_end;

  for (genvar g = 0; g < FILL_COPIES; g++) begin : g_at_fill
    localparam int COLUMNS = ROW_BYTES / FILL_COPIES;
    for (genvar i = 0; i < COLUMNS; i++) begin : g_column
      assign at_fill[COLUMNS*g+i] = {1'b0, fill_copy_q[g]} <= 7'(COLUMNS*g+i);
    end
  end

  for (genvar k = 0; k < 3 * ROW_BYTES; k++) begin : g_before_end
    assign before_end[k] = 8'(k) < end_pos;
  end

  // Row buffer. Every byte has its own clock gate, opened when the byte is
  // written or its row is cleared, so a byte's next value is just the merge
  // of the two rotated sources and is zero on a clear.
  logic [ROWS-1:0]                   clear_row;
  logic [ROWS-1:0][8*ROW_BYTES-1:0]  buffer_q;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic is_open;
    logic is_next;
    logic is_third;
    logic [ROW_BYTES-1:0] from_low;
    logic [ROW_BYTES-1:0] from_high;

    assign is_open = open_q[r];
    assign is_next = open_q[(r + ROWS - 1) % ROWS];
    assign is_third = open_q[(r + ROWS - 2) % ROWS];

    for (genvar c = 0; c < ROW_BYTES; c++) begin : g_byte
      logic       byte_clk;
      logic [7:0] byte_q;

      assign from_low[c] = row_write_q[r] && (at_fill[c] ? is_open && before_end[c] : is_next && before_end[ROW_BYTES+c]);
      assign from_high[c] = row_write_q[r] && (at_fill[c] ? is_next && before_end[ROW_BYTES+c] : is_third && before_end[2*ROW_BYTES+c]);

      dtf_clkgate byte_gate (
        .clk        (clk),
        .enable     (from_low[c] || from_high[c] || clear_row[r]),
        .test_enable(scan_en),
        .gated_clk  (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_q <= (rotate_low[6][8*c +: 8] & {8{from_low[c]}}) | (rotate_high[6][8*c +: 8] & {8{from_high[c]}});
      end

      assign buffer_q[r][8*c +: 8] = byte_q;
    end
  end

  // Row closing
  assign full_rows = end_pos[7:6];
  assign close_early = written && end_pos[5:0] != 6'd0 && (begin6_q || idle_marker || idle_close);
  assign head_advance = full_rows + 2'(close_early);
  assign head_after = head_q + 9'(head_advance);
  assign fill_after = close_early ? 6'd0 : end_pos[5:0];

  // Sequence numbers. An abort moves the open row back to the first row of
  // the transaction, drops the cycle's own packets and clears every buffer
  // row from there on, and the store forgets what it wrote past that row in
  // the next cycle. Rows below spec_seq are committed and stay.
  logic [8:0] head_next;
  logic [8:0] tail_next;
  logic [8:0] tail_taken;
  logic [8:0] spec_q;
  logic [8:0] commit_q;
  logic       rollback_q;
  logic [8:0] rollback_seq_q;
  logic [8:0] tail_behind;
  logic [8:0] spec_behind;
  logic       tail_past_spec;
  logic [8:0] txn_span;
  logic [3:0] txn_rows;

  assign tail_taken = tail_q + 9'(row_take);
  assign head_next = abort6_q ? spec_q : head_after;
  assign fill_next = abort6_q ? 6'd0 : fill_after;

  // Inside a transaction read_seq <= spec_seq <= head_seq and
  // read_seq <= tail_seq <= head_seq, so distances back from the open row
  // order the tail and spec_seq exactly as distances from read_seq do. They
  // need only registers, and the store's take picks one of two results.
  assign tail_behind = head_q - tail_q;
  assign spec_behind = head_q - spec_q;
  assign tail_past_spec = row_take ? tail_behind <= spec_behind : tail_behind < spec_behind;
  assign tail_next = (abort6_q && tail_past_spec) ? spec_q : tail_taken;

  // Rows of the transaction in the buffer: spec_seq up to the open row, and
  // the open row only if it holds bytes, since an empty open row may share
  // its flops with the oldest closed row
  assign txn_span = head_q - spec_q + 9'(fill_q != 6'd0);
  assign txn_rows = txn_span > 9'(ROWS) ? 4'(ROWS) : txn_span[3:0];

  for (genvar r = 0; r < ROWS; r++) begin : g_clear
    logic [2:0] past_spec;

    assign past_spec = 3'(r) - spec_q[2:0];
    assign clear_row[r] = !rst_n
                          || (row_take && tail_q[2:0] == 3'(r))
                          || (abort6_q && 4'(past_spec) < txn_rows);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_q <= '0;
      commit_q <= '0;
      rollback_q <= 1'b0;
      rollback_seq_q <= '0;
    end else begin
      if (begin6_q) begin
        spec_q <= head_next;
      end
      if (!in_txn6_q || commit6_q || abort6_q) begin
        commit_q <= head_next;
      end
      rollback_q <= abort6_q;
      rollback_seq_q <= spec_q;
    end
  end

  assign commit_seq = commit_q;
  assign rollback = rollback_q;
  assign rollback_seq = rollback_seq_q;

  // Idle close. The counter restarts when a bundle with packets is written,
  // a row closes or an abort acts, and counts every other cycle. The
  // decision is made a cycle ahead from the bundle coming into C6: it must
  // be empty, outside a transaction and without a begin.
  logic [7:0] idle_count_q;
  logic       packets_written;
  logic       row_closed;
  logic       idle_restart;
  logic [8:0] idle_count_up;
  logic       idle_due;
  logic       idle_pending_next;

  assign packets_written = written && bundle_len_q != 7'd0;
  assign row_closed = written && (full_rows != 2'd0 || close_early);
  assign idle_restart = packets_written || row_closed || abort6_q;
  assign idle_count_up = {1'b0, idle_count_q} + 9'd1;
  assign idle_due = idle_cycles != 8'd0
                    && !idle_restart
                    && idle_count_up >= {1'b0, idle_cycles}
                    && !any_packet
                    && !pk_in_txn
                    && !pk_begin;

  // The idle marker needs admission room, or its row could overflow a full
  // store. Without it the counts stay pending and only the open row closes.
  // The choice is made in the idle cycle itself from the registered
  // admit_ok, which already counts this cycle's bundle as a possible marker.
  assign idle_pending_next = pending_q || adds_count;
  assign idle_marker = idle_due_q && idle_pending_q && admit_q;
  assign idle_close = idle_due_q && !idle_marker && fill_q != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count_q <= '0;
      idle_due_q <= 1'b0;
      idle_pending_q <= 1'b0;
    end else begin
      if (idle_restart) begin
        idle_count_q <= '0;
      end else if (idle_count_q != 8'hff) begin
        idle_count_q <= idle_count_up[7:0];
      end
      idle_due_q <= idle_due;
      idle_pending_q <= idle_pending_next;
    end
  end

  // Admission room. admit_ok is used at C2 in the next cycle, so the buffer
  // and the store must hold what this edge leaves, the C5 bundle and up to
  // 80 bytes for each of C4, C3, C2 and the cycle in C1. A row closed early
  // is padded up to the next multiple of 64 bytes, so we round up where a
  // close can fall instead of adding 63 bytes. Both rooms are multiples of
  // 64 bytes, so padding after the last cycle never needs room.
  localparam int RESERVE = 4 * BUNDLE_BYTES;
  localparam int BUFFER_ROOM = ROWS * ROW_BYTES - RESERVE;
  localparam int STORE_ROOM = 256 * ROW_BYTES - RESERVE;

  // What this edge leaves in the open row is exact. It closes on a begin or
  // an idle close. An idle cycle brings no packets, so its end is known from
  // the fill alone, without waiting for the marker choice. An abort leaves
  // less, which is the safe side.
  logic [7:0]         plain_end;
  logic               plain_round;
  logic [8:0]         begin_end;
  logic [8:0]         idle_end;
  logic [8:0]         c6_end;
  logic [8:0]         read_q;
  logic [8:0]         read_step;
  logic [8:0]         buffer_rows [2];
  logic [8:0]         store_rows [2];
  logic signed [17:0] buffer_left [2];
  logic signed [17:0] store_left [2];

  always_ff @(posedge clk) begin
    read_q <= read_seq;
  end

  assign plain_end = {2'b00, fill_q} + {1'b0, bundle_len_q};
  assign plain_round = begin6_q && plain_end[5:0] != 6'd0;
  assign begin_end = plain_round ? {3'(plain_end[7:6]) + 3'd1, 6'd0} : {1'b0, plain_end};

  always_comb begin
    if (idle_marker) begin
      idle_end = fill_q > 6'(ROW_BYTES - MARKER_BYTES) ? 9'(2 * ROW_BYTES) : 9'(ROW_BYTES);
    end else begin
      idle_end = fill_q != 6'd0 ? 9'(ROW_BYTES) : 9'd0;
    end
  end

  assign c6_end = idle_due_q ? idle_end : begin_end;
  assign read_step = read_q + 9'd1;

  for (genvar i = 0; i < 2; i++) begin : g_left
    assign buffer_rows[i] = head_q - tail_q - 9'(i);
    assign store_rows[i] = head_q - read_q - 9'(i);
    assign buffer_left[i] = 18'(BUFFER_ROOM) - 18'(c6_end) - {3'b000, buffer_rows[i], 6'd0};
    assign store_left[i] = 18'(STORE_ROOM) - 18'(c6_end) - {3'b000, store_rows[i], 6'd0};
  end

  // Need of the C5 cycle and the padding behind it. The C5 cycle pads only
  // on its begin or on an idle close, and writes an idle marker only when
  // counts are pending. Each begin in C4 to C2 pads before the bytes that
  // follow it. Rounding at every such begin, with 80 bytes a cycle, costs at
  // most 48 bytes a begin (worst with the begins latest), and a C5 pad takes
  // what is left down to a multiple of 64. An idle cycle has no packets, so
  // its need is formed apart and chosen last, off the length sum.
  logic [7:0]  begin_need;
  logic [7:0]  idle_need;
  logic [9:0]  late_need;
  logic        read_stays;
  logic        read_steps;
  logic [17:0] buffer_room;
  logic [17:0] store_room;
  logic        buffer_fits;
  logic        store_fits;
  logic        buffer_fits_idle;
  logic        store_fits_idle;

  always_comb begin
    case ({pk_begin, begins_upstream})
      3'b000: begin_need = 8'd0;
      3'b001: begin_need = 8'd48;
      3'b010: begin_need = 8'd96;
      3'b011: begin_need = 8'd144;
      3'b100: begin_need = 8'd0;
      3'b101: begin_need = 8'd64;
      3'b110: begin_need = 8'd128;
      default: begin_need = 8'd192;
    endcase
  end

  assign idle_need = {begins_upstream, 6'd0} + (idle_pending_next ? 8'(MARKER_BYTES) : 8'd0);
  assign late_need = 10'(length[0]) + 10'(length[1]) + 10'(length[2]) + 10'(length[3])
                     + 10'(begin_need) + (marker_now ? 10'(MARKER_BYTES) : 10'd0);

  // read_seq never moves by more than one row a cycle. If it ever did, we
  // refuse, which is the safe side.
  assign read_stays = read_seq == read_q;
  assign read_steps = read_seq == read_step;
  assign buffer_room = row_take ? buffer_left[1] : buffer_left[0];
  assign store_room = read_steps ? store_left[1] : store_left[0];
  assign buffer_fits = !buffer_room[17] && (buffer_room[16:10] != 7'd0 || late_need <= buffer_room[9:0]);
  assign store_fits = !store_room[17] && (store_room[16:10] != 7'd0 || late_need <= store_room[9:0]);
  assign buffer_fits_idle = !buffer_room[17] && (buffer_room[16:10] != 7'd0 || 10'(idle_need) <= buffer_room[9:0]);
  assign store_fits_idle = !store_room[17] && (store_room[16:10] != 7'd0 || 10'(idle_need) <= store_room[9:0]);
  assign admit_next = (idle_due ? buffer_fits_idle && store_fits_idle : buffer_fits && store_fits) && (read_stays || read_steps);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_q <= 1'b0;
    end else begin
      admit_q <= admit_next;
    end
  end

  assign admit_ok = admit_q;

  // Open row, fill offset and oldest closed row

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      fill_q <= '0;
      tail_q <= '0;
      open_q <= ROWS'(1);
    end else begin
      head_q <= head_next;
      fill_q <= fill_next;
      tail_q <= tail_next;
      for (int r = 0; r < ROWS; r++) begin
        open_q[r] <= head_next[2:0] == 3'(r);
      end
    end
  end

  // Replicated drivers of the rotation, the byte enables and the row pick,
  // kept apart so that synthesis does not merge them back into one flop
  for (genvar g = 0; g < FILL_COPIES; g++) begin : g_fill_copy
    (* keep *) logic [5:0] copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_q <= '0;
      end else begin
        copy_q <= fill_next;
      end
    end

    assign fill_copy_q[g] = copy_q;
  end

  for (genvar g = 0; g < TAIL_COPIES; g++) begin : g_tail_copy
    (* keep *) logic [ROWS-1:0] copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int r = 0; r < ROWS; r++) begin
        if (!rst_n) begin
          copy_q[r] <= r == 0;
        end else begin
          copy_q[r] <= tail_next[2:0] == 3'(r);
        end
      end
    end

    assign tail_select_q[g] = copy_q;
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_write_copy
    (* keep *) logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_q <= 1'b1;
      end else begin
        copy_q <= !pk_abort;
      end
    end

    assign row_write_q[r] = copy_q;
  end

  // Oldest closed row to the store
  logic [8*ROW_BYTES-1:0] row_pick;

  for (genvar g = 0; g < TAIL_COPIES; g++) begin : g_pick
    localparam int LO = 8 * (ROW_BYTES / TAIL_COPIES) * g;
    localparam int WIDTH = 8 * (ROW_BYTES / TAIL_COPIES);

    always_comb begin
      row_pick[LO +: WIDTH] = '0;
      for (int r = 0; r < ROWS; r++) begin
        row_pick[LO +: WIDTH] = row_pick[LO +: WIDTH] | (buffer_q[r][LO +: WIDTH] & {WIDTH{tail_select_q[g][r]}});
      end
    end
  end

  // The tail is never past the head, so they differ exactly when a closed
  // row is waiting
  assign row_valid = head_q != tail_q;
  assign row_seq = tail_q;
  assign row_data = row_pick;

endmodule
