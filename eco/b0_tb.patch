--- a/tb/awka_dtf_tb.sv
+++ b/tb/awka_dtf_tb.sv
@@ -494,6 +494,7 @@
         if (speculative) txn_conditional[txn_id] = txn_conditional[txn_id] + 1;
       end else begin
         kept_n++;
+        probe_expect(e);
         p_addr[e.stream] = r.addr;
         p_data[e.stream] = r.data;
         if (speculative) begin
@@ -776,6 +777,7 @@
 
     drain_head();
     s = stream_of(lane, ctx);
+    probe_check(lane, ctx, address_delta, data_delta, s);
     r.valid = 1;
     r.addr = d_addr[s] + address_delta;
     r.data = d_data[s] ^ data_delta;
@@ -3071,6 +3073,361 @@
     note($sformatf("replayed %0d cycles, compared %0d rows, %0d differ", cycles, vector_row_index, vector_mismatches));
   endtask
 
+  // Revision B0 runs
+  // A probe is a record whose ctx is 60 * id + 3 + class. The generator only
+  // makes contexts below 3 modulo 60, so the decoder can tell probes apart.
+  // The block coded a probe against its record minus the coded delta, which
+  // must be the decoder's state for the stream and, while nothing has been
+  // refused, the state that the model held for it.
+  typedef struct {
+    string       label;
+    int          lane;
+    int          stream;
+    bit          predicted;
+    bit          seen;
+    logic [47:0] addr;
+    logic [63:0] data;
+    logic [47:0] model_addr;
+    logic [63:0] model_data;
+    logic [47:0] coded_addr;
+    logic [63:0] coded_data;
+  } probe_t;
+
+  bit     probes_on = 0;
+  probe_t probes[$];
+  int     probes_checked = 0;
+  int     b0_serial = 0;
+
+  function automatic int probe_id(logic [15:0] ctx);
+    if (!probes_on || ctx % 60 < 3) return -1;
+    return int'(ctx / 60);
+  endfunction
+
+  function automatic void probe_expect(expect_t e);
+    int id;
+    id = probe_id(e.rec.ctx);
+    if (id < 0) return;
+    if (id >= probes.size()) begin
+      fail($sformatf("bench: probe context 0x%04x was never issued", e.rec.ctx));
+      return;
+    end
+    probes[id].predicted = 1;
+    probes[id].model_addr = p_addr[e.stream];
+    probes[id].model_data = p_data[e.stream];
+  endfunction
+
+  function automatic void probe_check(int lane, logic [15:0] ctx, logic [47:0] address_delta, logic [63:0] data_delta, int s);
+    int id;
+    id = probe_id(ctx);
+    if (id < 0) return;
+    if (id >= probes.size() || !probes[id].predicted || probes[id].seen || probes[id].lane != lane) begin
+      fail($sformatf("row %0d: lane %0d record with probe context 0x%04x was not expected", rows_seen, lane, ctx));
+      return;
+    end
+    probes[id].seen = 1;
+    probes[id].coded_addr = probes[id].addr - address_delta;
+    probes[id].coded_data = probes[id].data ^ data_delta;
+    probes_checked++;
+    if (probes[id].coded_addr != d_addr[s] || probes[id].coded_data != d_data[s])
+      fail($sformatf("%s: stream %0d was coded against address 0x%012x data 0x%016x, the decoder holds address 0x%012x data 0x%016x",
+                     probes[id].label, s, probes[id].coded_addr, probes[id].coded_data, d_addr[s], d_data[s]));
+  endfunction
+
+  // Every record on the stream under test carries a new serial number in its
+  // top data bits, so an aborted record never leaves the state it replaced
+  function automatic record_t b0_record(int lane, int class_index, int id);
+    record_t r;
+    int s;
+    r = make_record(lane, class_index);
+    b0_serial++;
+    r.data[63:48] = 16'(b0_serial);
+    if (id >= 0) r.ctx = 16'(60 * id + 3 + class_index);
+    s = lane * STREAMS_PER_LANE + class_index;
+    g_data[s] = r.data;
+    return r;
+  endfunction
+
+  // Other lanes carry records only in cycles without events. Every begin
+  // closes a row and every abort starts one with a marker, so records beside
+  // back-to-back events would be refused for row buffer room, and a refused
+  // probe checks nothing.
+  function automatic void b0_push(core_input_t in, int lane);
+    if (!in.begin_event && !in.commit_event && !in.abort_event) begin
+      for (int l = 0; l < 4; l++) begin
+        if (l != lane && $urandom_range(0, 3) == 0) in.lane[l] = make_record(l, -1);
+      end
+    end
+    push_literal(in);
+  endfunction
+
+  // One script cycle a word: B, C and A are the events, r is a record on the
+  // stream under test and P a probe on it, and - is a cycle without either
+  function automatic void b0_script(string name, string steps, int lane, int class_index);
+    core_input_t in;
+    int step;
+    step = 0;
+    in = '0;
+    for (int i = 0; i < steps.len(); i++) begin
+      case (steps[i])
+        "B": in.begin_event = 1;
+        "C": in.commit_event = 1;
+        "A": in.abort_event = 1;
+        "r": in.lane[lane] = b0_record(lane, class_index, -1);
+        "P": begin
+          probe_t p;
+          p.label = $sformatf("%s (word %0d of \"%s\")", name, step + 1, steps);
+          p.lane = lane;
+          p.stream = lane * STREAMS_PER_LANE + class_index;
+          p.predicted = 0;
+          p.seen = 0;
+          probes.push_back(p);
+          in.lane[lane] = b0_record(lane, class_index, probes.size() - 1);
+          probes[$].addr = in.lane[lane].addr;
+          probes[$].data = in.lane[lane].data;
+        end
+        "-": ;
+        " ": begin
+          b0_push(in, lane);
+          step++;
+          in = '0;
+        end
+        default: fail($sformatf("bench: script \"%s\" has an unknown step", steps));
+      endcase
+    end
+    b0_push(in, lane);
+  endfunction
+
+  // Each case starts from a core reset, so that a fault in one case leaves
+  // the decoder in step for the next
+  int b0_cases = 0;
+
+  task automatic b0_case(input string name, input string steps);
+    int first;
+    int checked;
+    longint refused;
+    int lane;
+    int class_index;
+    if (b0_cases > 0) begin
+      core_reset_pulse(4);
+      fab_grant = 64;
+      wait_core_available();
+      apply_staged();
+    end
+    lane = b0_cases % 4;
+    class_index = b0_cases % STREAMS_PER_LANE;
+    b0_cases++;
+    first = probes.size();
+    core_settle();
+    b0_script(name, steps, lane, class_index);
+    wait_script_done();
+    settle_trace(120);
+    finalize_epoch(1);
+    refused = lost_sum + aborted_refused_sum;
+    checked = 0;
+    for (int id = first; id < probes.size(); id++) begin
+      if (!probes[id].seen) continue;
+      checked++;
+      if (refused == 0 && (probes[id].coded_addr != probes[id].model_addr || probes[id].coded_data != probes[id].model_data))
+        fail($sformatf("%s: stream %0d was coded against address 0x%012x data 0x%016x, the model holds address 0x%012x data 0x%016x",
+                       probes[id].label, probes[id].stream, probes[id].coded_addr, probes[id].coded_data, probes[id].model_addr, probes[id].model_data));
+    end
+    if (checked == 0) fail($sformatf("%s: no probe reached the trace (%0d records refused)", name, refused));
+    else if (checked < probes.size() - first) note($sformatf("%s: %0d of %0d probes reached the trace, %0d records refused", name, checked, probes.size() - first, refused));
+  endtask
+
+  // Cases are run from a table because Verilator copies a timed task into
+  // every place that calls it
+  string b0_case_names[$];
+  string b0_case_steps[$];
+
+  function automatic void b0_case_add(string name, string steps);
+    b0_case_names.push_back(name);
+    b0_case_steps.push_back(steps);
+  endfunction
+
+  task automatic test_b0_abort_begin();
+    config_t c;
+    c = config_cover(48'h1000_0000_0000, 48'h0000_0100_0000, 24);
+    bring_up(c, 64, 3);
+    gen_mode = GEN_STRIDE;
+    probes_on = 1;
+    b0_cases = 0;
+
+    // Abort and begin in one cycle inside a transaction
+    b0_case_add("abort and begin together, then commit", "r Br r r ABr P - - P C P - - - P");
+    b0_case_add("abort and begin together, then abort", "r Br r ABr r r A P - - - P");
+    b0_case_add("abort and begin together, then abort in the next cycle", "r Br r ABr A P - - - P");
+    b0_case_add("abort and begin together in three cycles running, then abort", "r Br r ABr ABr ABr A P - - - P");
+    b0_case_add("commit, abort and begin together, then commit", "r Br r CABr P - - P C P - - - P");
+    b0_case_add("commit, abort and begin together, then abort", "r Br r CABr r A P - - - P");
+
+    // Abort and begin in consecutive cycles
+    b0_case_add("abort, then begin in the next cycle, then commit", "r Br r Ar Br P - - P C P - - - P");
+    b0_case_add("abort, then begin in the next cycle, then abort", "r Br r Ar Br r A P - - - P");
+    b0_case_add("abort, then begin and abort in the next two cycles", "r Br r A B A P - - - P");
+    b0_case_add("begin, then abort in the next cycle", "r Br Ar P - - - P");
+    b0_case_add("begin, abort, begin and abort in four cycles running", "r Br A Br Ar P - - - P");
+
+    // Abort and begin outside a transaction
+    b0_case_add("begin and abort together outside, then commit", "r ABr P - - P C P - - - P");
+    b0_case_add("begin and abort together outside, then abort", "r ABr r A P - - - P");
+    b0_case_add("abort outside, then begin in the next cycle, then abort", "r Ar Br r A P - - - P");
+    b0_case_add("commit, abort and begin together outside, then abort", "r CABr r A P - - - P");
+    b0_case_add("begin and abort together outside, then abort and begin together inside, then abort", "r ABr r ABr r A P - - - P");
+
+    foreach (b0_case_names[i]) b0_case(b0_case_names[i], b0_case_steps[i]);
+    note($sformatf("%0d cases, %0d of %0d probes checked", b0_cases, probes_checked, probes.size()));
+    probes_on = 0;
+  endtask
+
+  // STATE bit 2 through a fresh snapshot, read in the status burst and again
+  // on its own. One thread serves every check, for the same reason as the
+  // case table.
+  bit      loss_check_busy = 0;
+  string   loss_check_when;
+  bit      loss_check_expected;
+  status_t loss_status;
+
+  task automatic b0_loss_check(input string when, input bit expected);
+    wait (!loss_check_busy);
+    loss_check_when = when;
+    loss_check_expected = expected;
+    loss_check_busy = 1;
+    wait (!loss_check_busy);
+  endtask
+
+  initial begin
+    forever begin
+      wait (loss_check_busy);
+      loss_check_body(loss_check_when, loss_check_expected);
+      loss_check_busy = 0;
+    end
+  end
+
+  task automatic loss_check_body(input string when, input bit expected);
+    logic [7:0] state;
+    take_snapshot(loss_status);
+    if (!loss_status.ok) return;
+    reg_read(REG_STATUS + 8'h0e, state);
+    if (state !== loss_status.state) fail($sformatf("%s: STATE reads 0x%02x on its own and 0x%02x in the status burst", when, state, loss_status.state));
+    if (state[2] !== expected)
+      fail($sformatf("%s: STATE bit 2 (transaction lost records) reads %0d, expected %0d (STATE 0x%02x, REFUSED_OUT %0d, REFUSED_IN %0d)",
+                     when, state[2], expected, state, loss_status.refused_out, loss_status.refused_in));
+    note($sformatf("%s: STATE 0x%02x, REFUSED_OUT %0d, REFUSED_IN %0d", when, state, loss_status.refused_out, loss_status.refused_in));
+  endtask
+
+  task automatic b0_fill_store();
+    fab_grant = 0;
+    fab_hold = 1;
+    gen_density = 100;
+    gen_on = 1;
+    core_wait(700);
+    gen_on = 0;
+  endtask
+
+  task automatic b0_drain();
+    fab_hold = 0;
+    fab_grant = 64;
+    gen_density = 10;
+    gen_on = 1;
+    core_wait(600);
+    gen_on = 0;
+  endtask
+
+  task automatic b0_core_reset();
+    settle_trace(150);
+    finalize_epoch(1);
+    core_reset_pulse(4);
+    fab_grant = 64;
+    wait_core_available();
+    apply_staged();
+    b0_loss_check("after a core reset", 0);
+  endtask
+
+  // Records refused in one event cycle only: the other cycles of the
+  // transaction carry none
+  task automatic b0_event_cycle_loss(input string name, input bit commit, input bit abort);
+    b0_fill_store();
+    core_settle();
+    push_event(0, -1, -1, 1, 0, 0);
+    push_cycles(3, 0, -1, -1);
+    push_event(4, -1, -1, 0, commit, abort);
+    push_cycles(4, 0, -1, -1);
+    wait_script_done();
+    b0_loss_check(name, 1);
+    if (loss_status.ok && loss_status.refused_in == 0) fail($sformatf("bench: %s: nothing was refused inside the transaction", name));
+    b0_drain();
+  endtask
+
+  task automatic test_b0_loss_flag();
+    config_t c;
+    c = config_cover(48'h2000_0000_0000, 48'h0100_0000_0000, 24);
+    bring_up(c, 0, 3);
+    gen_mode = GEN_WIDE;
+    gen_base = 48'h2000_0000_0000;
+    gen_span = 48'h0100_0000_0000;
+    b0_loss_check("before any record", 0);
+
+    // Refusals outside a transaction, in its begin cycle, and beside stray
+    // commits and aborts
+    b0_fill_store();
+    core_settle();
+    push_event(4, -1, -1, 1, 0, 0);
+    push_cycles(3, 0, -1, -1);
+    push_event(0, -1, -1, 0, 1, 0);
+    push_event(4, -1, -1, 0, 1, 0);
+    push_event(4, -1, -1, 0, 0, 1);
+    push_cycles(20, 4, -1, -1);
+    wait_script_done();
+    b0_loss_check("after refusals outside a transaction", 0);
+    if (loss_status.ok && (loss_status.refused_out == 0 || loss_status.refused_in != 0)) fail($sformatf("bench: refusals outside a transaction gave REFUSED_OUT %0d, REFUSED_IN %0d", loss_status.refused_out, loss_status.refused_in));
+    b0_drain();
+
+    // A transaction larger than the store, read while it still refuses
+    core_settle();
+    push_event(0, -1, -1, 1, 0, 0);
+    wait_script_done();
+    gen_density = 100;
+    gen_on = 1;
+    core_wait(800);
+    b0_loss_check("while a transaction overflows the store", 1);
+    gen_on = 0;
+    core_wait(4);
+    b0_loss_check("inside the transaction that overflowed", 1);
+    if (loss_status.ok && (loss_status.refused_in == 0 || !loss_status.state[1])) fail($sformatf("bench: the transaction did not overflow (REFUSED_IN %0d, STATE 0x%02x)", loss_status.refused_in, loss_status.state));
+    core_settle();
+    push_event(2, -1, -1, 0, 1, 0);
+    push_cycles(10, 1, -1, -1);
+    wait_script_done();
+    b0_drain();
+
+    // Sticky through a clean transaction and more snapshots
+    core_settle();
+    push_event(2, -1, -1, 1, 0, 0);
+    push_cycles(20, 2, -1, -1);
+    push_event(2, -1, -1, 0, 1, 0);
+    push_cycles(20, 1, -1, -1);
+    wait_script_done();
+    core_wait(200);
+    b0_loss_check("after a commit and a transaction without loss", 1);
+
+    // A ring reset alone while the core traces
+    gen_density = 10;
+    gen_on = 1;
+    ring_reset_pulse(4);
+    ring_ready();
+    b0_loss_check("after a ring reset alone", 1);
+    gen_on = 0;
+
+    // Refusals in the commit or the abort cycle alone, each after a core
+    // reset that must clear the flag
+    for (int round = 0; round < 3; round++) begin
+      b0_core_reset();
+      if (round == 0) b0_event_cycle_loss("records refused in the commit cycle only", 1, 0);
+      if (round == 1) b0_event_cycle_loss("records refused in the abort cycle only", 0, 1);
+    end
+  endtask
+
   // Watchdog
   initial begin
     #2ms;
@@ -3095,6 +3452,7 @@
     if ($value$plusargs("seed=%d", seed)) begin
     end
     if ($test$plusargs("rev=b0")) revision_b0 = 1;
+    if (test_name.substr(0, 2) == "b0_") revision_b0 = 1;
     if ($test$plusargs("debug_ring")) debug_ring = 1;
     if ($test$plusargs("debug_missing")) debug_missing = 1;
     void'($urandom(seed));
@@ -3111,6 +3469,8 @@
       "resets": test_resets();
       "vectors": test_vectors();
       "random": test_random();
+      "b0_abort_begin": test_b0_abort_begin();
+      "b0_loss_flag": test_b0_loss_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
