# Awka-DTF constraints, scan shift mode

# Clocks
# The tester shifts both chains at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Scan enable
# Held high by case analysis, because only the chains are shifted here.
set_case_analysis 1 [get_ports scan_en]

# Budgets, crossings and margins shared by every mode
# The flow reads a copy of this file from its results folder, so the shared
# part is then found beside the flow's design configuration.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/awka_dtf_common.sdc] && [info exists ::env(DESIGN_CONFIG)]} {
  set constraints_dir [file normalize [file dirname $::env(DESIGN_CONFIG)]/../constraints]
}
source $constraints_dir/awka_dtf_common.sdc
source $constraints_dir/awka_dtf_crossings.sdc
