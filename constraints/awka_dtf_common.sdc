# Awka-DTF constraints common to every mode, in ps and fF

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drive and load
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring}]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# West: lanes and transaction events
set west_inputs [get_ports {lane* txn_*}]
set_input_delay {*}$core_outside -max 355 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

# East: trace link
set_input_delay {*}$core_outside -max 400 [get_ports credit_return]
set_input_delay {*}$core_outside -min 0 [get_ports credit_return]
set_output_delay {*}$core_outside -max 445 [get_ports trace_*]
set_output_delay {*}$core_outside -min 0 [get_ports trace_*]

# North: register ring
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# South: scan
# Chains 0 to 15 shift on clk_core and chain 16 on clk_ring. The ports keep
# these budgets in every mode, so that none is left unconstrained where the
# enable holds them idle.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 355 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 445 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# South: asynchronous resets
# The input delay only names the domain of each reset's synchroniser.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
set reset_ports [get_ports {rst_core_n rst_ring_n}]
# Each reset is asserted without a clock and enters through a two-flop
# synchroniser in its own domain, so its setup check is replaced by a bound
# well within one core cycle.
set_max_delay 800 -ignore_clock_latency -from $reset_ports
# Same paths, hold side of the bound above.
set_false_path -hold -from $reset_ports
