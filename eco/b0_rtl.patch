--- a/rtl/dtf_txn_ctrl.sv
+++ b/rtl/dtf_txn_ctrl.sv
@@ -134,8 +134,9 @@
 
   // Capture and restore select root (C2)
   // This is the single place that forms the capture select, next to a spare
-  // island, because revision B0 changes it by a metal-only edit.
-  assign capture_select = begin_accepted_q;
+  // island. Revision B0 takes no checkpoint on a begin that comes with an
+  // abort, so that the restored state stays the checkpoint.
+  assign capture_select = begin_accepted_q && !abort_accepted_q;
   assign restore_select = abort_accepted_q;
 
   // One drive flop per stream. The selects come from reset flops and reset
--- a/rtl/dtf_regs.sv
+++ b/rtl/dtf_regs.sv
@@ -18,10 +18,7 @@
   input  logic            core_rst_n,
   input  logic            scan_en,
   input  logic            core_ready,
-  /* verilator lint_off UNUSEDSIGNAL */
-  // Feeds the transaction-loss flag in B0 only
   input  logic            refuse_in_txn,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [31:0]     stat_kept,
   input  logic [15:0]     stat_refused_out,
   input  logic [15:0]     stat_refused_in,
@@ -296,19 +293,18 @@
   );
 
   // Status snapshot
-  // txn_loss_q is the B0 transaction-loss holding flop. A0 feeds it from a
-  // tie cell rather than a constant, so synthesis keeps the flop and its read
-  // path for the metal-only change to rewire.
+  // txn_loss_q is the sticky transaction-loss flag of revision B0. A record
+  // refused inside a transaction sets it, and only a core reset clears it.
+  // The layout holds a copy of it in a spare flop with the same input.
   (* keep *) logic txn_loss_q;
-  logic txn_loss_tie;
   logic [STATUS_BITS-1:0] status_now;
 
-  TIELOx1_ASAP7_75t_L u_txn_loss_tie (
-    .L(txn_loss_tie)
-  );
-
   always_ff @(posedge core_clk) begin
-    txn_loss_q <= txn_loss_tie;
+    if (!core_rst_n) begin
+      txn_loss_q <= 1'b0;
+    end else if (refuse_in_txn) begin
+      txn_loss_q <= 1'b1;
+    end
   end
 
   assign status_now = {stat_credits, txn_loss_q, stat_in_txn, stat_rows,
