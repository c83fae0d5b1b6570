--- a/tb/awka_dtf_tb.sv
+++ b/tb/awka_dtf_tb.sv
@@ -16,10 +16,12 @@
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_CONTROL = 8'h01;
   localparam logic [7:0] REG_IDLE = 8'h02;
+  localparam logic [7:0] REG_REVISION = 8'h03;
   localparam logic [7:0] REG_APPLY = 8'h04;
   localparam logic [7:0] REG_SNAPSHOT = 8'h05;
   localparam logic [7:0] REG_HANDSHAKE = 8'h06;
   localparam logic [7:0] REG_STATUS = 8'h90;
+  localparam logic [7:0] REVISION_B1 = 8'hB1;
 
   localparam int TXN_OPEN = 1;
   localparam int TXN_COMMITTED = 2;
@@ -166,6 +168,7 @@
   string  test_name = "workload";
   int     seed = 1;
   bit     revision_b0 = 0;
+  bit     revision_b1 = 0;
   real    core_period_ns = 0.888888;
   bit     core_clock_paused = 0;
 
@@ -2306,7 +2309,9 @@
       foreach (read_only[i]) burst_add(1, read_only[i], 8'(8'h3c + i));
       ring_burst(1);
       foreach (burst_address[i]) begin
-        if (!burst_flags[i][0] || burst_flags[i][1] || burst_result[i] !== 8'h00)
+        if (!burst_write[i] && burst_address[i] == REG_REVISION)
+          revision_check("read of 0x03 among the unmapped addresses", burst_flags[i], burst_result[i]);
+        else if (!burst_flags[i][0] || burst_flags[i][1] || burst_result[i] !== 8'h00)
           fail($sformatf("%s 0x%02x answered status 0x%02x data 0x%02x, expected the error bit and data 0", burst_write[i] ? "write to" : "read of", burst_address[i], burst_flags[i], burst_result[i]));
       end
     end
@@ -2315,6 +2320,9 @@
     read_handshake(value);
     if (value[4:0] != 5'b00001) fail($sformatf("HANDSHAKE reads 0x%02x after writes to read-only registers", value));
 
+    // REVISION among its neighbours and frames for other nodes
+    revision_neighbours();
+
     // Apply and snapshot timing: a HANDSHAKE read right behind the request
     // frame sees it pending, and one eleven ring cycles after its data byte
     // sees it done.
@@ -2406,6 +2414,8 @@
     if (!value[1] || !value[3] || value[4]) fail($sformatf("HANDSHAKE reads 0x%02x with apply and snapshot pending", value));
     reg_access(0, REG_STATUS + 8'd3, 8'h00, result, flags);
     if (!flags[0]) fail($sformatf("status read while a snapshot is pending answered flags 0x%02x", flags));
+    reg_access(0, REG_REVISION, 8'h00, result, flags);
+    revision_check("read of 0x03 while an apply and a snapshot are pending", flags, result);
     reg_access(1, REG_IDLE, ~c.idle, result, flags);
     if (!flags[0]) fail("write to IDLE accepted while an apply is pending");
     reg_read(REG_IDLE, value);
@@ -2442,6 +2452,10 @@
     keep_history = 0;
     settle_trace(100);
     finalize_epoch(1);
+
+    // REVISION through core and ring resets
+    revision_resets();
+    finalize_epoch(1);
   endtask
 
   // All status registers come from one core cycle. KEPT and the refusal
@@ -3361,6 +3375,7 @@
 
   task automatic test_b0_loss_flag();
     config_t c;
+    logic [15:0] refused_before;
     c = config_cover(48'h2000_0000_0000, 48'h0100_0000_0000, 24);
     bring_up(c, 0, 3);
     gen_mode = GEN_WIDE;
@@ -3401,6 +3416,28 @@
     wait_script_done();
     b0_drain();
 
+    // A transaction that overflows and commits in a cycle without records,
+    // begun with no counts pending. Only the commit can then start the marker
+    // that reports its refusals, and the epoch's accounting must find it.
+    b0_loss_check("before a transaction that commits in an empty cycle", 1);
+    refused_before = loss_status.refused_in;
+    core_settle();
+    push_event(0, -1, -1, 1, 0, 0);
+    wait_script_done();
+    gen_density = 100;
+    gen_on = 1;
+    core_wait(800);
+    gen_on = 0;
+    core_wait(10);
+    core_settle();
+    push_event(0, -1, -1, 0, 1, 0);
+    push_cycles(10, 0, -1, -1);
+    wait_script_done();
+    b0_loss_check("after a commit in a cycle without records", 1);
+    if (loss_status.ok && loss_status.refused_in <= refused_before) fail($sformatf("bench: the transaction committed in an empty cycle refused nothing (REFUSED_IN %0d)", loss_status.refused_in));
+    settle_trace(150);
+    finalize_epoch(1);
+
     // Sticky through a clean transaction and more snapshots
     core_settle();
     push_event(2, -1, -1, 1, 0, 0);
@@ -3428,6 +3465,305 @@
     end
   endtask
 
+  // Revision B1 checks of the ring run
+  // A scripted frame and the answer that the interface fixes for it. Bits
+  // outside the mask are left free.
+  typedef struct {
+    string           label;
+    logic [3:0][7:0] request;
+    logic [3:0][7:0] expected;
+    logic [3:0][7:0] mask;
+  } ring_case_t;
+
+  ring_case_t ring_cases[$];
+
+  function automatic void revision_check(string when, logic [7:0] flags, logic [7:0] result);
+    logic [7:0] status;
+    logic [7:0] value;
+    status = revision_b1 ? 8'h00 : 8'h01;
+    value = revision_b1 ? REVISION_B1 : 8'h00;
+    if (flags !== status || result !== value)
+      fail($sformatf("%s answered status 0x%02x data 0x%02x, expected status 0x%02x data 0x%02x", when, flags, result, status, value));
+  endfunction
+
+  // Writes enter the staged model as the script is built, which is the order
+  // in which the node takes them. Status and HANDSHAKE reads are scripted
+  // only while the core is held in reset.
+  function automatic void ring_case_add(logic [7:0] head, bit write, logic [7:0] address, logic [7:0] data, bit core_down);
+    ring_case_t rc;
+    int offset;
+    rc.request = {data, address, {7'($urandom), write}, head};
+    rc.expected = rc.request;
+    rc.mask = '1;
+    offset = int'(address - 8'h10) % 16;
+    if (head[7]) begin
+      rc.label = $sformatf("response 0x%02x carrying address 0x%02x", head, address);
+    end else if (head != 8'h00) begin
+      rc.label = $sformatf("request for hop %0d with address 0x%02x", head, address);
+      rc.expected[0] = head - 8'd1;
+    end else begin
+      if (write) rc.label = $sformatf("write to 0x%02x", address);
+      else rc.label = $sformatf("read of 0x%02x", address);
+      rc.expected[0] = 8'h80;
+      rc.expected[2] = 8'h01;
+      rc.expected[3] = 8'h00;
+      if (address == REG_REVISION) begin
+        if (revision_b1 && !write) begin
+          rc.expected[2] = 8'h00;
+          rc.expected[3] = REVISION_B1;
+        end
+      end else if (address == REG_ID) begin
+        if (!write) begin
+          rc.expected[2] = 8'h00;
+          rc.expected[3] = 8'hA7;
+        end
+      end else if (address == REG_CONTROL || address == REG_IDLE || (address >= 8'h10 && address < REG_STATUS && offset < 13)) begin
+        rc.expected[2] = 8'h00;
+        if (!write) rc.expected[3] = staged_value(cfg_staged, address);
+        else if (address == REG_IDLE || (address >= 8'h10 && offset < 12)) begin
+          rc.expected[3] = data;
+          stage(address, data);
+        end else fail($sformatf("bench: script writes 0x%02x, whose unused bits read back unspecified", address));
+      end else if (address >= REG_STATUS && address < REG_STATUS + 8'd16 && core_down && !write) begin
+        rc.expected[2] = 8'h02;
+        rc.mask[2] = 8'h02;
+        rc.mask[3] = 8'h00;
+      end else if (address == REG_HANDSHAKE && core_down && !write) begin
+        rc.expected[2] = 8'h00;
+        rc.expected[3] = 8'h00;
+        rc.mask[3] = 8'h0b;
+      end else if (address == REG_HANDSHAKE || (address >= REG_STATUS && address < REG_STATUS + 8'd16) || (write && (address == REG_APPLY || address == REG_SNAPSHOT))) begin
+        fail($sformatf("bench: script accesses 0x%02x, whose answer it does not model", address));
+      end
+    end
+    ring_cases.push_back(rc);
+  endfunction
+
+  function automatic string frame_text(logic [3:0][7:0] frame);
+    return $sformatf("0x%02x 0x%02x 0x%02x 0x%02x", frame[0], frame[1], frame[2], frame[3]);
+  endfunction
+
+  // Gap bytes often carry 0x03 or a frame head, so that a node that decodes
+  // them answers differently
+  function automatic logic [7:0] gap_byte();
+    case ($urandom_range(0, 3))
+      0: return REG_REVISION;
+      1: return 8'h00;
+      default: return 8'($urandom);
+    endcase
+  endfunction
+
+  // One thread sends every script, for the same reason as the case table
+  bit ring_cases_busy = 0;
+  int ring_cases_gap;
+  bit ring_cases_first_edge;
+
+  task automatic ring_cases_run(input int max_gap, input bit first_edge);
+    wait (!ring_busy && !burst_busy && !ring_cases_busy);
+    ring_cases_gap = max_gap;
+    ring_cases_first_edge = first_edge;
+    ring_cases_busy = 1;
+    wait (!ring_cases_busy);
+  endtask
+
+  initial begin
+    forever begin
+      wait (ring_cases_busy);
+      ring_cases_body(ring_cases_gap, ring_cases_first_edge);
+      ring_cases_busy = 0;
+    end
+  end
+
+  // With first_edge set, one byte goes in at the last ignored edge after a
+  // ring reset and the first frame starts whole at the first edge that counts
+  task automatic ring_cases_body(input int max_gap, input bit first_edge);
+    logic [3:0][7:0] response;
+    bit ok;
+    int answered;
+    int mismatches;
+    int revision_reads;
+    string when;
+    if (first_edge) begin
+      if (rst_ring_n && ring_edge >= RING_QUIET_EDGES - 1) begin
+        fail("bench: first ring frame after reset requested too late");
+        ring_cases.delete();
+        return;
+      end
+      do begin
+        @(posedge clk_ring);
+        #1;
+      end while (!(rst_ring_n && ring_edge == RING_QUIET_EDGES - 1));
+      ring_tx.push_back({1'b1, REG_REVISION});
+    end else begin
+      ring_ready();
+      while (ring_tx.size() > 0) @(negedge clk_ring);
+    end
+    if (ring_rx.size() != 0) begin
+      fail($sformatf("%0d unexpected bytes on ring_out", ring_rx.size()));
+      ring_rx.delete();
+    end
+    foreach (ring_cases[i]) begin
+      for (int b = 0; b < 4; b++) begin
+        if (!(first_edge && i == 0)) repeat ($urandom_range(0, max_gap)) ring_tx.push_back({1'b0, gap_byte()});
+        ring_tx.push_back({1'b1, ring_cases[i].request[b]});
+      end
+    end
+    answered = 0;
+    mismatches = 0;
+    revision_reads = 0;
+    foreach (ring_cases[i]) begin
+      ring_collect(response, ok);
+      if (!ok) break;
+      answered++;
+      if (ring_cases[i].request[0] == 8'h00 && !ring_cases[i].request[1][0] && ring_cases[i].request[2] == REG_REVISION) revision_reads++;
+      if (((response ^ ring_cases[i].expected) & ring_cases[i].mask) !== 32'h0) begin
+        mismatches++;
+        when = "";
+        if (first_edge && i == 0) when = " in the first frame after a ring reset";
+        fail($sformatf("%s%s answered %s, expected %s under mask %s", ring_cases[i].label, when,
+                       frame_text(response), frame_text(ring_cases[i].expected), frame_text(ring_cases[i].mask)));
+      end
+    end
+    note($sformatf("script of %0d frames: %0d answered (0x03 read %0d times), %0d not as expected",
+                   ring_cases.size(), answered, revision_reads, mismatches));
+    ring_cases.delete();
+  endtask
+
+  // Single-bit neighbours of 0x03 and the registers beside it, read and
+  // written between reads and writes of 0x03 and frames for other nodes
+  task automatic revision_neighbours();
+    logic [7:0] neighbours[$];
+    logic [7:0] writable[$];
+    logic [7:0] refused[$];
+    logic [7:0] written[$];
+    logic [7:0] handshake;
+    logic [7:0] value;
+    logic [7:0] flags;
+    neighbours = '{REG_ID, REG_CONTROL, REG_IDLE, REG_APPLY, REG_SNAPSHOT, 8'h07, 8'h0b, 8'h13, 8'h1d, 8'h23, 8'h43, 8'h83, 8'h8d, 8'hc3};
+    writable = '{REG_IDLE, 8'h13, 8'h23, 8'h43, 8'h83};
+    refused = '{REG_ID, 8'h07, 8'h0b, 8'h1d, 8'h8d, 8'hc3};
+    written = '{REVISION_B1, 8'h00, 8'hff, REG_REVISION, 8'h4e};
+    read_handshake(handshake);
+
+    // Every neighbour between two reads of 0x03, then 0x03 written and read
+    ring_case_add(8'h00, 0, REG_REVISION, 8'($urandom), 0);
+    foreach (neighbours[i]) begin
+      ring_case_add(8'h00, 0, neighbours[i], 8'($urandom), 0);
+      ring_case_add(8'h00, 0, REG_REVISION, 8'($urandom), 0);
+    end
+    foreach (written[i]) begin
+      ring_case_add(8'h00, 1, REG_REVISION, written[i], 0);
+      ring_case_add(8'h00, 0, REG_REVISION, 8'($urandom), 0);
+      ring_case_add(8'h00, 1, REG_REVISION, written[i], 0);
+      ring_case_add(8'h00, 0, neighbours[i], 8'($urandom), 0);
+    end
+    ring_cases_run(0, 0);
+
+    // Random mix with growing gaps
+    for (int round = 1; round <= 3; round++) begin
+      for (int i = 0; i < 40; i++) begin
+        logic [7:0] data;
+        data = $urandom_range(0, 3) == 0 ? REG_REVISION : 8'($urandom);
+        case ($urandom_range(0, 9))
+          0, 1, 2: ring_case_add(8'h00, 0, REG_REVISION, data, 0);
+          3: ring_case_add(8'h00, 1, REG_REVISION, data, 0);
+          4: ring_case_add({1'b0, 7'($urandom_range(1, 127))}, 1'($urandom), REG_REVISION, data, 0);
+          5: ring_case_add({1'b1, 7'($urandom)}, 1'($urandom), REG_REVISION, data, 0);
+          6: ring_case_add(8'h00, 1, writable[$urandom_range(0, writable.size() - 1)], data, 0);
+          7: ring_case_add(8'h00, 1, refused[$urandom_range(0, refused.size() - 1)], data, 0);
+          default: ring_case_add(8'h00, 0, neighbours[$urandom_range(0, neighbours.size() - 1)], data, 0);
+        endcase
+      end
+      ring_cases_run(round, 0);
+    end
+
+    // The writes to 0x03 changed nothing
+    reg_access(0, REG_REVISION, 8'h00, value, flags);
+    revision_check("read of 0x03 after writes to it", flags, value);
+    reg_read(REG_ID, value);
+    if (value !== 8'hA7) fail($sformatf("ID reads 0x%02x after writes to 0x03", value));
+    read_handshake(value);
+    if (value !== handshake) fail($sformatf("HANDSHAKE reads 0x%02x after writes to 0x03, 0x%02x before", value, handshake));
+    check_staged_burst(cfg_staged, 1);
+  endtask
+
+  // 0x03 while the core is held in reset, around a short core reset, in the
+  // first frame after a ring reset, and in both at once
+  task automatic revision_resets();
+    // Core reset alone and long. The status and HANDSHAKE reads show that
+    // the ring saw the core unavailable.
+    ring_ready();
+    ring_settle();
+    fork
+      core_reset_pulse(2000);
+      begin
+        repeat (3) @(negedge clk_ring);
+        ring_case_add(8'h00, 0, REG_REVISION, 8'($urandom), 1);
+        ring_case_add(8'h00, 0, REG_STATUS + 8'd14, 8'($urandom), 1);
+        ring_case_add(8'h00, 0, REG_REVISION, 8'($urandom), 1);
+        ring_case_add(8'h00, 0, REG_HANDSHAKE, 8'($urandom), 1);
+        ring_case_add(8'h00, 1, REG_REVISION, 8'($urandom), 1);
+        ring_case_add(8'h00, 0, 8'h07, 8'($urandom), 1);
+        ring_case_add({1'b0, 7'd2}, 0, REG_REVISION, 8'($urandom), 1);
+        ring_case_add(8'h00, 0, REG_REVISION, 8'($urandom), 1);
+        ring_case_add(8'h00, 0, REG_STATUS, 8'($urandom), 1);
+        ring_cases_run(1, 0);
+        if (rst_core_n) fail("bench: the core left reset before the script of 0x03 reads ended");
+      end
+    join
+    fab_grant = 64;
+    wait_core_available();
+    apply_staged();
+
+    // Core reset at its minimum length, with 0x03 read through the reset,
+    // the quiet cycles and the return of the core
+    ring_ready();
+    ring_settle();
+    fork
+      core_reset_pulse(4);
+      begin
+        for (int i = 0; i < 8; i++) ring_case_add(8'h00, 0, i % 2 == 0 ? REG_REVISION : 8'h02, 8'($urandom), 0);
+        ring_cases_run(0, 0);
+      end
+    join
+    fab_grant = 64;
+    wait_core_available();
+    apply_staged();
+
+    // Ring reset alone with three bytes of a read in the node, then a read
+    // of 0x03 as the first frame taken, or as the second
+    for (int round = 0; round < 2; round++) begin
+      ring_ready();
+      ring_settle();
+      ring_tx.push_back({1'b1, 8'h00});
+      ring_tx.push_back({1'b1, 8'h00});
+      ring_tx.push_back({1'b1, (round == 0 ? 8'h07 : REG_REVISION)});
+      repeat (4) @(negedge clk_ring);
+      ring_reset_pulse(4);
+      ring_case_add(8'h00, 0, round == 0 ? REG_REVISION : 8'h07, 8'($urandom), 0);
+      ring_case_add(8'h00, 0, round == 0 ? 8'h07 : REG_REVISION, 8'($urandom), 0);
+      ring_case_add(8'h00, 0, REG_IDLE, 8'($urandom), 0);
+      ring_cases_run(1, 1);
+    end
+
+    // Both resets together, with the core held until the script ends
+    fork
+      core_reset_pulse(1500);
+      begin
+        ring_reset_pulse(4);
+        ring_case_add(8'h00, 0, REG_REVISION, 8'($urandom), 1);
+        ring_case_add(8'h00, 0, REG_STATUS + 8'd8, 8'($urandom), 1);
+        ring_case_add(8'h00, 0, 8'h1d, 8'($urandom), 1);
+        ring_case_add(8'h00, 0, REG_REVISION, 8'($urandom), 1);
+        ring_cases_run(1, 1);
+        if (rst_core_n) fail("bench: the core left reset before the script of 0x03 reads ended");
+      end
+    join
+    fab_grant = 64;
+    wait_core_available();
+    apply_staged();
+  endtask
+
   // Watchdog
   initial begin
     #2ms;
@@ -3452,11 +3788,16 @@
     if ($value$plusargs("seed=%d", seed)) begin
     end
     if ($test$plusargs("rev=b0")) revision_b0 = 1;
+    // B1 keeps both B0 changes, so every B0 expectation holds for it too
+    if ($test$plusargs("rev=b1")) begin
+      revision_b0 = 1;
+      revision_b1 = 1;
+    end
     if (test_name.substr(0, 2) == "b0_") revision_b0 = 1;
     if ($test$plusargs("debug_ring")) debug_ring = 1;
     if ($test$plusargs("debug_missing")) debug_missing = 1;
     void'($urandom(seed));
-    $display("[%s] seed %0d, clk_core period %0.6f ns, revision %s", test_name, seed, core_period_ns, revision_b0 ? "B0" : "A0");
+    $display("[%s] seed %0d, clk_core period %0.6f ns, revision %s", test_name, seed, core_period_ns, revision_b1 ? "B1" : (revision_b0 ? "B0" : "A0"));
 
     case (test_name)
       "workload": test_workload();
