# Setup by Vt swaps on the routed database, at the slow corner
source [file dirname [info script]]/eco_load.tcl

eco_load 6_final.odb slow 7_0_extracted.spef
eco_report "start, slow"

# Slew on the extracted layout
# The flow repairs slew on global-route estimates. On release 1.1's routed
# database (run r22) one net of 142 loads behind a BUFx10, mostly wire
# resistance, reached 496 ps at SS against the 320 ps limit, and sign-off
# failed it after the ECO stage (run r26). Any pin over the limit on the
# extracted layout gets repair_design here, with ECO_SLEW_MARGIN percent
# (default 10) in hand. Its new cells are legalised alone and global routing
# gives their nets guides; the hold step routes them with the rest.
set block [ord::get_db_block]
set slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10 }]
set slew_pins [sta::max_slew_violation_count]
utl::info FLW 1062 "$slew_pins pins over their slew limit at SS"
set slew_repaired 0
if { $slew_pins > 0 } {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  set before [net_signatures $block]
  set placed [masters $block]
  repair_design -slew_margin $slew_margin
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $placed [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [changed_nets $block $before] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr slew_repaired
  }
  global_route -end_incremental
  set left [sta::max_slew_violation_count]
  utl::info FLW 1063 "Slew repair: $slew_repaired nets to route, $left pins over the limit on the new nets' estimates"
  if { $left > 0 } {
    utl::error FLW 1064 "Slew repair left $left pins over the limit"
  }
}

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

# Nets that the slew repair changed are routed in the hold step
if { $slew_repaired == 0 } {
  check_wires [ord::get_db_block]
}
write_db $::env(RESULTS_DIR)/7_1_setup.odb
