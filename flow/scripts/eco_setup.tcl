# Setup by Vt swaps on the routed database, at the slow corner
source [file dirname [info script]]/eco_load.tcl

eco_load 6_final.odb slow 7_0_extracted.spef
eco_report "start, slow"

eco_allow_swaps

# Swaps between flavours keep each cell's footprint and pins, so every wire
# stays valid. The SLVT share is checked on the final database.
set block [ord::get_db_block]
set before [masters $block]
set margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 15 }]
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $margin -repair_tns 100 -verbose

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict get $before $name] != [[$inst getMaster] getName] } {
    incr swapped
  }
}
utl::info FLW 990 "$swapped cells swapped to another Vt"
eco_report "after Vt swaps, slow"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

write_db $::env(RESULTS_DIR)/7_1_setup.odb
