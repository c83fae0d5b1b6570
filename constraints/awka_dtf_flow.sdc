# Awka-DTF constraints for placement, clock tree and repair

# Clocks
create_clock -name clk_core -period 888.888 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Budgets, crossings and margins shared by every mode
# The flow reads a copy of this file from its results folder, so the shared
# part is then found beside the flow's design configuration.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/awka_dtf_common.sdc] && [info exists ::env(DESIGN_CONFIG)]} {
  set constraints_dir [file normalize [file dirname $::env(DESIGN_CONFIG)]/../constraints]
}
source $constraints_dir/awka_dtf_common.sdc

# Crossings
# The flow replaces every flop by its scan twin after synthesis, which drops
# exceptions that name registers. Here the crossings are bounded clock to
# clock instead, which covers the same paths, because only the handshake
# synchronisers and their held data cross. The mode constraints name each
# register.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Same paths, hold side of the bound above.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same paths, hold side of the bound above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Scan enable
# Left free here so that the flow sees the shift paths and repairs their hold.
# The enable itself changes only while the clocks run at the 10 ns shift
# period, so its paths to the SE pins get half of that period and no hold
# check, and the flow buffers the net for slew rather than for speed.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
# Same paths, hold side of the bound above.
set_false_path -hold -from [get_ports scan_en]
