// Four-state reset check of awka_dtf, run by scripts/reset_x_check.py
`timescale 1ps / 1fs

module reset_x_tb;

  // The two clocks start apart by a fraction of a cycle that differs
  // between runs, so the reset releases meet the other clock at another phase.
  localparam real CORE_HALF = 444.444;
  localparam real RING_HALF = 5000.0;
  localparam int CORE_QUIET = 36;
  localparam int RING_QUIET = 3;
  localparam int RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 20;

  int core_cycles = 400;
  int ring_cycles = 200;
  realtime ring_start = 3217.5;
  realtime time_limit = 20.0e6;
  string order = "core_first";

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic         trace_valid;
  logic [255:0] trace_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [16:0]  scan_out;

  // Design under test
  // Every input is held at a known idle value for the whole run.
  awka_dtf dut (
    .clk_core     (clk_core),
    .clk_ring     (clk_ring),
    .rst_core_n   (rst_core_n),
    .rst_ring_n   (rst_ring_n),
    .lane0_valid  (1'b0),
    .lane0_addr   (48'd0),
    .lane0_data   (64'd0),
    .lane0_size   (2'd0),
    .lane0_type   (3'd0),
    .lane0_ctx    (16'd0),
    .lane1_valid  (1'b0),
    .lane1_addr   (48'd0),
    .lane1_data   (64'd0),
    .lane1_size   (2'd0),
    .lane1_type   (3'd0),
    .lane1_ctx    (16'd0),
    .lane2_valid  (1'b0),
    .lane2_addr   (48'd0),
    .lane2_data   (64'd0),
    .lane2_size   (2'd0),
    .lane2_type   (3'd0),
    .lane2_ctx    (16'd0),
    .lane3_valid  (1'b0),
    .lane3_addr   (48'd0),
    .lane3_data   (64'd0),
    .lane3_size   (2'd0),
    .lane3_type   (3'd0),
    .lane3_ctx    (16'd0),
    .txn_begin    (1'b0),
    .txn_commit   (1'b0),
    .txn_abort    (1'b0),
    .trace_valid  (trace_valid),
    .trace_data   (trace_data),
    .credit_return(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data (8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en      (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // Clocks
  initial begin
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    void'($value$plusargs("ring_start=%f", ring_start));
    #(ring_start);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // Failure log
  int failures = 0;
  int phase = 0;

  task automatic report_unknown(input string signal, input string clock, input string value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("UNKNOWN order=%s phase=%0d time=%0.3fns clock=%s signal=%s value=%s",
               order, phase, $realtime / 1000.0, clock, signal, value);
    end
  endtask

  // Core window
  // Edges at which rst_core_n is high are counted from 1, and the window
  // opens at the first edge after the quiet time. Every check samples the
  // value that the edge itself would capture.
  int core_high_edges = 0;
  int core_window_edges = 0;
  int trace_valid_unknown = 0;
  int trace_data_edges = 0;
  int trace_data_unknown = 0;
  int core_scan_unknown = 0;
  int core_register_unknown = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      core_high_edges <= core_high_edges + 1;
    end else begin
      core_high_edges <= 0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && core_high_edges + 1 > CORE_QUIET) begin
      core_window_edges++;
      check_core_outputs();
      check_core_registers();
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && core_high_edges >= CORE_QUIET) begin
      check_core_outputs();
    end
  end

  task automatic check_core_outputs;
    if ($isunknown(trace_valid)) begin
      trace_valid_unknown++;
      report_unknown("trace_valid", "clk_core", $sformatf("%b", trace_valid));
    end
    if (trace_valid === 1'b1) begin
      trace_data_edges++;
      if ($isunknown(trace_data)) begin
        trace_data_unknown++;
        report_unknown("trace_data", "clk_core", $sformatf("%h", trace_data));
      end
    end
    if (scan_out !== 17'd0) begin
      core_scan_unknown++;
      report_unknown("scan_out", "clk_core", $sformatf("%b", scan_out));
    end
  endtask

  // Ring window
  // ring_out_valid must read low from the fourth edge with rst_ring_n low,
  // which samples the first reset value, through the three ignored edges
  // after release. From the fourth edge after release it must be known.
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  int ring_window_edges = 0;
  int ring_low_checked = 0;
  int ring_out_valid_high = 0;
  int ring_out_valid_unknown = 0;
  int ring_out_data_edges = 0;
  int ring_out_data_unknown = 0;
  int ring_scan_unknown = 0;
  int ring_register_unknown = 0;

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b1) begin
      ring_high_edges <= ring_high_edges + 1;
      if (ring_high_edges + 1 > RING_QUIET) begin
        ring_low_edges <= 0;
      end
    end else begin
      ring_high_edges <= 0;
      ring_low_edges <= ring_low_edges + 1;
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b0 && ring_low_edges + 1 >= RESET_CYCLES) begin
      check_ring_low();
    end
    if (rst_ring_n === 1'b1 && ring_high_edges + 1 <= RING_QUIET && ring_low_edges >= RESET_CYCLES) begin
      check_ring_low();
    end
    if (rst_ring_n === 1'b1 && ring_high_edges + 1 > RING_QUIET) begin
      ring_window_edges++;
      check_ring_outputs();
      check_ring_registers();
    end
  end

  always @(negedge clk_ring) begin
    if (rst_ring_n === 1'b1 && ring_high_edges >= RING_QUIET) begin
      check_ring_outputs();
    end
  end

  task automatic check_ring_low;
    ring_low_checked++;
    if (ring_out_valid !== 1'b0) begin
      ring_out_valid_high++;
      report_unknown("ring_out_valid_low", "clk_ring", $sformatf("%b", ring_out_valid));
    end
  endtask

  task automatic check_ring_outputs;
    if ($isunknown(ring_out_valid)) begin
      ring_out_valid_unknown++;
      report_unknown("ring_out_valid", "clk_ring", $sformatf("%b", ring_out_valid));
    end
    if (ring_out_valid === 1'b1) begin
      ring_out_data_edges++;
      if ($isunknown(ring_out_data)) begin
        ring_out_data_unknown++;
        report_unknown("ring_out_data", "clk_ring", $sformatf("%h", ring_out_data));
      end
    end
    if (scan_out !== 17'd0) begin
      ring_scan_unknown++;
      report_unknown("scan_out", "clk_ring", $sformatf("%b", scan_out));
    end
  endtask

  // Registers that the two resets clear
  // The script writes this file from the netlist, one check a register.
  int core_register_count = 0;
  int ring_register_count = 0;

  `include "reset_registers.svh"

  // Power-up state
  // Before the first edge of its clock, every register in the list must
  // still be unknown.
  initial begin : core_power_up
    int known;
    @(posedge clk_core);
    count_core_known(known);
    $display("POWERUP order=%s domain=core known=%0d count=%0d", order, known, core_register_count);
  end

  initial begin : ring_power_up
    int known;
    @(posedge clk_ring);
    count_ring_known(known);
    $display("POWERUP order=%s domain=ring known=%0d count=%0d", order, known, ring_register_count);
  end

  // Reset edges for the log
  always @(rst_core_n) begin
    $display("RESET order=%s phase=%0d port=rst_core_n value=%b time=%0.3fns", order, phase, rst_core_n, $realtime / 1000.0);
  end

  always @(rst_ring_n) begin
    $display("RESET order=%s phase=%0d port=rst_ring_n value=%b time=%0.3fns", order, phase, rst_ring_n, $realtime / 1000.0);
  end

  // Reset sequences
  // Each reset is held for exactly its minimum number of edges of its own
  // clock and released between edges.
  task automatic hold_core_reset;
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_HALF / 3.0);
  endtask

  task automatic hold_ring_reset;
    rst_ring_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_ring);
    #(RING_HALF / 4.1);
  endtask

  task automatic wait_windows;
    wait (core_window_edges >= core_cycles && ring_window_edges >= ring_cycles);
  endtask

  task automatic summary;
    $display("CHECKED order=%s phase=%0d signal=trace_valid edges=%0d unknown=%0d",
             order, phase, core_window_edges, trace_valid_unknown);
    $display("CHECKED order=%s phase=%0d signal=trace_data edges=%0d unknown=%0d",
             order, phase, trace_data_edges, trace_data_unknown);
    $display("CHECKED order=%s phase=%0d signal=ring_out_valid edges=%0d unknown=%0d",
             order, phase, ring_window_edges, ring_out_valid_unknown);
    $display("CHECKED order=%s phase=%0d signal=ring_out_valid_low edges=%0d unknown=%0d",
             order, phase, ring_low_checked, ring_out_valid_high);
    $display("CHECKED order=%s phase=%0d signal=ring_out_data edges=%0d unknown=%0d",
             order, phase, ring_out_data_edges, ring_out_data_unknown);
    $display("CHECKED order=%s phase=%0d signal=scan_out edges=%0d unknown=%0d",
             order, phase, core_window_edges + ring_window_edges, core_scan_unknown + ring_scan_unknown);
    $display("CHECKED order=%s phase=%0d signal=core_registers count=%0d edges=%0d unknown=%0d",
             order, phase, core_register_count, core_window_edges, core_register_unknown);
    $display("CHECKED order=%s phase=%0d signal=ring_registers count=%0d edges=%0d unknown=%0d",
             order, phase, ring_register_count, ring_window_edges, ring_register_unknown);
  endtask

  task automatic clear_counts;
    core_window_edges = 0;
    trace_valid_unknown = 0;
    trace_data_edges = 0;
    trace_data_unknown = 0;
    core_scan_unknown = 0;
    core_register_unknown = 0;
    ring_window_edges = 0;
    ring_low_checked = 0;
    ring_out_valid_high = 0;
    ring_out_valid_unknown = 0;
    ring_out_data_edges = 0;
    ring_out_data_unknown = 0;
    ring_scan_unknown = 0;
    ring_register_unknown = 0;
  endtask

  // Power-up and a second reset
  // In ring_first, the core reset of the second pass is asserted late so
  // that both resets keep their minimum length and the ring leaves first.
  initial begin
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("ring_cycles=%d", ring_cycles));
    void'($value$plusargs("ring_start=%f", ring_start));
    $display("START order=%s core_cycles=%0d ring_cycles=%0d ring_start=%0.1fps",
             order, core_cycles, ring_cycles, ring_start);

    phase = 1;
    if (order == "core_first") begin
      fork
        begin
          hold_core_reset();
          rst_core_n = 1'b1;
        end
        begin
          hold_ring_reset();
          rst_ring_n = 1'b1;
        end
      join
    end else begin
      hold_ring_reset();
      rst_ring_n = 1'b1;
      repeat (RESET_CYCLES) @(posedge clk_core);
      #(CORE_HALF / 3.0);
      rst_core_n = 1'b1;
    end
    wait_windows();

    // traffic-free stretch before the second reset
    repeat (500) @(posedge clk_core);
    #(CORE_HALF / 2.7);
    summary();
    clear_counts();

    phase = 2;
    if (order == "core_first") begin
      fork
        begin
          hold_core_reset();
          rst_core_n = 1'b1;
        end
        begin
          hold_ring_reset();
          rst_ring_n = 1'b1;
        end
      join
    end else begin
      fork
        begin
          hold_ring_reset();
          rst_ring_n = 1'b1;
        end
        begin
          repeat (RESET_CYCLES) @(posedge clk_ring);
          hold_core_reset();
          rst_core_n = 1'b1;
        end
      join
    end
    wait_windows();
    summary();

    $display("DONE order=%s failures=%0d time=%0.3fns", order, failures, $realtime / 1000.0);
    $finish;
  end

  initial begin
    void'($value$plusargs("time_limit=%f", time_limit));
    #(time_limit);
    $display("TIMEOUT order=%s phase=%0d time=%0.3fns", order, phase, $realtime / 1000.0);
    $finish;
  end

endmodule
