# Awka-DTF constraints, functional mode

# Clocks
create_clock -name clk_core -period 888.888 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Scan enable
# Held low by case analysis, because scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Budgets, crossings and margins shared by every mode
# The flow reads a copy of this file from its results folder, so the shared
# part is then found beside the flow's design configuration.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/awka_dtf_common.sdc] && [info exists ::env(DESIGN_CONFIG)]} {
  set constraints_dir [file normalize [file dirname $::env(DESIGN_CONFIG)]/../constraints]
}
source $constraints_dir/awka_dtf_common.sdc
source $constraints_dir/awka_dtf_crossings.sdc
