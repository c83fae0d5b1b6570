# Setup by Vt swaps on the routed database, at the slow corner
source [file dirname [info script]]/eco_load.tcl

eco_load 6_final.odb slow 7_0_extracted.spef
eco_report "start, slow"

# Each endpoint under the margin has the LVT cells of its worst path taken
# to SLVT, from the launching flop onwards, until it meets the margin. The
# SLVT share is checked on the final database.
set margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 15 }]
set swapped 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set endpoints [short_endpoints max $margin]
  utl::info FLW 990 "Pass $pass: [llength $endpoints] endpoints under $margin ps of setup"
  set before $swapped
  foreach entry $endpoints {
    lassign $entry endpoint cells
    foreach name $cells {
      if { [get_property [get_pins $endpoint] slack_max] >= $margin } {
        break
      }
      incr swapped [swap_flavour $name L SL]
    }
  }
  if { $swapped == $before } {
    break
  }
}
utl::info FLW 991 "$swapped cells swapped to SLVT for setup"
eco_report "after Vt swaps, slow"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

check_wires [ord::get_db_block]
write_db $::env(RESULTS_DIR)/7_1_setup.odb
