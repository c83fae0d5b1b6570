// Register map behind the ring node. Range and control values are staged in
// the ring domain and moved into the core by an apply, which the core loads in
// one cycle through one clock gate. Status counters move the other way by a
// snapshot. Both are four-phase handshakes through dtf_sync, and each side
// drops its half when the other side's domain goes away.
module dtf_regs (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            reg_write,
  input  logic            reg_command_write,
  input  logic [7:0]      reg_address,
  input  logic [7:0]      reg_write_data,
  output logic [7:0]      reg_read_data,
  output logic            reg_error,
  output logic            reg_unavailable,

  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            core_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Feeds the transaction-loss flag in B0 only
  input  logic            refuse_in_txn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]     stat_kept,
  input  logic [15:0]     stat_refused_out,
  input  logic [15:0]     stat_refused_in,
  input  logic [7:0]      stat_illegal,
  input  logic [15:0]     stat_commits,
  input  logic [15:0]     stat_aborts,
  input  logic            stat_in_txn,
  input  logic [8:0]      stat_rows,
  input  logic [6:0]      stat_credits,
  output logic [8*48-1:0] range_low,
  output logic [8*48-1:0] range_high,
  output logic [8*3-1:0]  range_flags,
  output logic            trace_enable,
  output logic [7:0]      idle_cycles
);

  localparam int RANGES = 8;
  localparam int STATUS_BITS = 122;
  localparam logic [7:0] BLOCK_ID = 8'hA7;

  // Address decode
  logic       is_id;
  logic       is_control;
  logic       is_idle;
  logic       is_apply;
  logic       is_snapshot;
  logic       is_handshake;
  logic       is_range;
  logic       is_status;
  logic       is_staged;
  logic       readable;
  logic       writable;
  logic [2:0] range_index;
  logic [3:0] range_offset;

  assign range_index = 3'(reg_address[7:4] - 4'd1);
  assign range_offset = reg_address[3:0];

  assign is_id = reg_address == 8'h00;
  assign is_control = reg_address == 8'h01;
  assign is_idle = reg_address == 8'h02;
  assign is_apply = reg_address == 8'h04;
  assign is_snapshot = reg_address == 8'h05;
  assign is_handshake = reg_address == 8'h06;
  assign is_range = reg_address[7:4] >= 4'd1 && reg_address[7:4] <= 4'd8 && range_offset <= 4'd12;
  assign is_status = reg_address[7:4] == 4'h9;
  assign is_staged = is_control | is_idle | is_range;
  assign readable = is_id | is_staged | is_handshake | is_status;
  assign writable = is_staged | is_apply | is_snapshot;

  // Handshake state, ring side
  logic core_alive;
  logic apply_req_q;
  logic apply_ack_ring;
  logic apply_dropped_q;
  logic apply_busy;
  logic apply_start;
  logic snapshot_req_q;
  logic snapshot_ack_ring;
  logic snapshot_valid_q;
  logic snapshot_busy;
  logic snapshot_start;

  assign apply_busy = apply_req_q | apply_ack_ring;
  assign snapshot_busy = snapshot_req_q | snapshot_ack_ring;
  assign apply_start = reg_write & is_apply;
  assign snapshot_start = reg_write & is_snapshot;

  dtf_sync u_core_alive_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_ready),
    .q    (core_alive)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_req_q <= 1'b0;
      apply_dropped_q <= 1'b0;
      snapshot_req_q <= 1'b0;
      snapshot_valid_q <= 1'b0;
    end else begin
      if (!core_alive) begin
        apply_req_q <= 1'b0;
        if (apply_req_q || apply_start) begin
          apply_dropped_q <= 1'b1;
        end
      end else if (apply_start) begin
        apply_req_q <= 1'b1;
        apply_dropped_q <= 1'b0;
      end else if (apply_ack_ring) begin
        apply_req_q <= 1'b0;
      end

      if (!core_alive) begin
        snapshot_req_q <= 1'b0;
        snapshot_valid_q <= 1'b0;
      end else if (snapshot_start) begin
        snapshot_req_q <= 1'b1;
        snapshot_valid_q <= 1'b0;
      end else if (snapshot_ack_ring) begin
        snapshot_req_q <= 1'b0;
        snapshot_valid_q <= 1'b1;
      end
    end
  end

  // Staged set
  logic [RANGES-1:0][47:0] staged_low;
  logic [RANGES-1:0][47:0] staged_high;
  logic [RANGES-1:0][2:0]  staged_flags;
  logic                    staged_enable;
  logic [7:0]              staged_idle;

  for (genvar r = 0; r < RANGES; r++) begin : g_range
    logic        selected;
    logic [47:0] low_q;
    logic [47:0] high_q;
    logic [2:0]  flags_q;

    assign selected = reg_write & (reg_address[7:4] == 4'(r + 1));

    always_ff @(posedge ring_clk) begin
      for (int b = 0; b < 6; b++) begin
        if (selected && range_offset == 4'(b)) begin
          low_q[8*b +: 8] <= reg_write_data;
        end
        if (selected && range_offset == 4'(b + 6)) begin
          high_q[8*b +: 8] <= reg_write_data;
        end
      end
      if (selected && range_offset == 4'd12) begin
        flags_q <= reg_write_data[2:0];
      end
    end

    assign staged_low[r] = low_q;
    assign staged_high[r] = high_q;
    assign staged_flags[r] = flags_q;
  end

  always_ff @(posedge ring_clk) begin
    if (reg_write && is_control) begin
      staged_enable <= reg_write_data[0];
    end
    if (reg_write && is_idle) begin
      staged_idle <= reg_write_data;
    end
  end

  // Access checks
  always_comb begin
    if (reg_command_write) begin
      reg_unavailable = (is_apply | is_snapshot) & ~core_alive;
      reg_error = ~writable
                | ((is_staged | is_apply) & apply_busy)
                | (is_snapshot & snapshot_busy);
    end else begin
      reg_unavailable = is_status & ~core_alive;
      reg_error = ~readable | (is_status & snapshot_req_q);
    end
  end

  // Read data
  logic [STATUS_BITS-1:0] snapshot_q;
  logic [127:0]           status_word;
  logic [47:0]            low_word;
  logic [47:0]            high_word;
  logic [7:0]             range_byte;
  logic [7:0]             handshake;

  assign handshake = {3'd0, snapshot_valid_q, snapshot_busy, apply_dropped_q, apply_busy, core_alive};

  // Bytes 0x90 to 0x9F in address order
  assign status_word = {1'b0, snapshot_q[121:115],
                        5'd0, snapshot_q[114:112],
                        snapshot_q[111:0]};

  always_comb begin
    low_word = staged_low[range_index];
    high_word = staged_high[range_index];
    range_byte = {5'd0, staged_flags[range_index]};
    for (int b = 0; b < 6; b++) begin
      if (range_offset == 4'(b)) begin
        range_byte = low_word[8*b +: 8];
      end
      if (range_offset == 4'(b + 6)) begin
        range_byte = high_word[8*b +: 8];
      end
    end
  end

  always_comb begin
    reg_read_data = 8'h00;
    if (is_id) begin
      reg_read_data = BLOCK_ID;
    end
    if (is_control) begin
      reg_read_data = {7'd0, staged_enable};
    end
    if (is_idle) begin
      reg_read_data = staged_idle;
    end
    if (is_handshake) begin
      reg_read_data = handshake;
    end
    if (is_range) begin
      reg_read_data = range_byte;
    end
    if (is_status) begin
      reg_read_data = status_word[8*range_offset +: 8];
    end
  end

  // Handshakes, core side
  // A request is taken only while core_ready is high. One that is still high
  // from before a core reset, or rises in the quiet time after it, passes the
  // edge detector unused, because the ring will see core_alive fall and
  // drop it.
  logic apply_req_core;
  logic apply_seen_q;
  logic apply_ack_q;
  logic apply_load;
  logic snapshot_req_core;
  logic snapshot_seen_q;
  logic snapshot_ack_q;
  logic snapshot_load;

  dtf_sync u_apply_req_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (apply_req_q),
    .q    (apply_req_core)
  );

  dtf_sync u_snapshot_req_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (snapshot_req_q),
    .q    (snapshot_req_core)
  );

  assign apply_load = apply_req_core & ~apply_seen_q & core_ready;
  assign snapshot_load = snapshot_req_core & ~snapshot_seen_q & core_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      apply_seen_q <= 1'b0;
      apply_ack_q <= 1'b0;
      snapshot_seen_q <= 1'b0;
      snapshot_ack_q <= 1'b0;
    end else begin
      apply_seen_q <= apply_req_core;
      apply_ack_q <= apply_req_core & (apply_ack_q | apply_load);
      snapshot_seen_q <= snapshot_req_core;
      snapshot_ack_q <= snapshot_req_core & (snapshot_ack_q | snapshot_load);
    end
  end

  dtf_sync u_apply_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (apply_ack_q),
    .q    (apply_ack_ring)
  );

  dtf_sync u_snapshot_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (snapshot_ack_q),
    .q    (snapshot_ack_ring)
  );

  // Status snapshot
  // txn_loss_q is the B0 transaction-loss holding flop. A0 feeds it from a
  // tie cell rather than a constant, so synthesis keeps the flop and its read
  // path for the metal-only change to rewire.
  (* keep *) logic txn_loss_q;
  logic txn_loss_tie;
  logic [STATUS_BITS-1:0] status_now;

  TIELOx1_ASAP7_75t_L u_txn_loss_tie (
    .L(txn_loss_tie)
  );

  always_ff @(posedge core_clk) begin
    txn_loss_q <= txn_loss_tie;
  end

  assign status_now = {stat_credits, txn_loss_q, stat_in_txn, stat_rows,
                       stat_aborts, stat_commits, stat_illegal,
                       stat_refused_in, stat_refused_out, stat_kept};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_q <= '0;
    end else if (snapshot_load) begin
      snapshot_q <= status_now;
    end
  end

  // Active configuration
  // The active registers are gated in parts of at most GATE_BITS registers,
  // so that a gate drives its registers directly, as a leaf buffer of the
  // tree would, and gating adds no level to the clock tree.
  localparam int GATE_BITS = 16;
  localparam int BOUND_BITS = RANGES * 48;
  localparam int BOUND_GATES = BOUND_BITS / GATE_BITS;

  logic active_enable;
  logic [2*BOUND_BITS-1:0] bounds_staged;
  logic [2*BOUND_BITS-1:0] bounds_q;

  assign active_enable = apply_load | ~core_rst_n;
  assign bounds_staged = {staged_high, staged_low};

  for (genvar g = 0; g < 2 * BOUND_GATES; g++) begin : g_bound_part
    logic part_clk;

    dtf_clkgate u_active_gate (
      .clk        (core_clk),
      .enable     (active_enable),
      .test_enable(scan_en),
      .gated_clk  (part_clk)
    );

    always_ff @(posedge part_clk) begin
      bounds_q[g*GATE_BITS +: GATE_BITS] <= bounds_staged[g*GATE_BITS +: GATE_BITS];
    end
  end

  assign range_low = bounds_q[BOUND_BITS-1:0];
  assign range_high = bounds_q[2*BOUND_BITS-1:BOUND_BITS];

  // Flags, enable and idle count: 24 + 1 + 8 registers on two gates
  logic flags_clk;
  logic control_clk;

  dtf_clkgate u_flags_gate (
    .clk        (core_clk),
    .enable     (active_enable),
    .test_enable(scan_en),
    .gated_clk  (flags_clk)
  );

  dtf_clkgate u_control_gate (
    .clk        (core_clk),
    .enable     (active_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (!core_rst_n) begin
      range_flags <= '0;
    end else begin
      range_flags <= staged_flags;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!core_rst_n) begin
      trace_enable <= 1'b0;
      idle_cycles <= 8'd0;
    end else begin
      trace_enable <= staged_enable;
      idle_cycles <= staged_idle;
    end
  end

endmodule
