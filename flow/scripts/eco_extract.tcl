# Parasitics of the routed database before the ECO, and slew at the fast corner
source [file dirname [info script]]/eco_load.tcl

eco_load 6_final.odb fast ""
eco_extract 7_0_extracted.spef
read_spef $::env(RESULTS_DIR)/7_0_extracted.spef
eco_report "start, fast"

# Slew at FF
# Select nets of a hundred loads and more are slower at FF than at SS (run
# r31: net9026 at 305.4 ps at FF and 280.0 ps at SS, behind a BUFx24). Their
# slew is mostly wire, and the cells' input capacitance is about 18% higher
# in the FF Liberty (NAND2x1 pin B 1.13 fF against 0.96 fF at SS), while the
# driver's own slew counts for little. The limit is 320 ps at both corners.
# This session only lists the nets within the margin, since a database
# written after extraction keeps its wires reordered. The setup step
# repairs them.
set slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 25 }]
set short [slew_short_nets $slew_margin $::env(REPORTS_DIR)/7_0_slew_fast.rpt]
set file [open $::env(RESULTS_DIR)/7_0_slew_fast_nets.txt w]
foreach entry $short {
  puts $file [join $entry "\t"]
}
close $file
utl::info FLW 1107 "[llength $short] nets within $slew_margin% of their slew limit at FF"
report_check_types -max_slew
