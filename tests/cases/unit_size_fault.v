// Small flat netlist for the unit_size fault case: u_debug is no unit of awka_dtf
module awka_dtf(clk_core, scan_en, lane0_valid, trace_valid);
  input clk_core;
  wire clk_core;
  input scan_en;
  wire scan_en;
  input lane0_valid;
  wire lane0_valid;
  output trace_valid;
  wire trace_valid;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  wire _000004_;
  wire \u_trace_out.valid_clk ;
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_capture.cap_valid[0]$_DFF_P_  (
    .CLK(clk_core),
    .D(lane0_valid),
    .QN(_000001_)
  );
  INVx1_ASAP7_75t_L _000010_ (
    .A(_000001_),
    .Y(_000002_)
  );
  NAND2x1_ASAP7_75t_L _000011_ (
    .A(_000002_),
    .B(_000004_),
    .Y(_000003_)
  );
  ICGx3_ASAP7_75t_SL \u_trace_out.valid_gate.icg  (
    .CLK(clk_core),
    .ENA(_000002_),
    .GCLK(\u_trace_out.valid_clk ),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L \u_trace_out.trace_valid$_DFF_P_  (
    .CLK(\u_trace_out.valid_clk ),
    .D(_000003_),
    .QN(trace_valid)
  );
  DFFHQNx1_ASAP7_75t_L \u_debug.seen_q$_DFF_P_  (
    .CLK(clk_core),
    .D(_000002_),
    .QN(_000004_)
  );
endmodule
