# Setup by Vt swaps on the routed database, at the slow corner
source [file dirname [info script]]/eco_load.tcl

eco_load 6_final.odb slow 7_0_extracted.spef
eco_report "start, slow"

# Slew on the extracted layout
# The flow repairs slew on global-route estimates. On release 1.1's routed
# database (run r22) one net of 142 loads behind a BUFx10, mostly wire
# resistance, reached 496 ps at SS against the 320 ps limit, and sign-off
# failed it after the ECO stage (run r26). In run r31 the hold step's route
# of the whole block moved the worst slew of a net by -21% to +23% against
# the flow's own route (net9026 from 260.0 to 305.4 ps at FF). The stage
# must leave 10% in hand even where it falls back on that route, so here
# every net within ECO_SLEW_MARGIN percent (default 25) of its limit,
# at SS in this session or at FF in the extraction step, is repaired.
# repair_design takes the nets that its estimates can see, and every other
# one is split in two (split_loads). The new cells are legalised alone and
# global routing gives the changed nets guides; the hold step routes them
# with the rest, and the close step names any net left within 10%.
set block [ord::get_db_block]
set slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 25 }]
set short_slow [slew_short_nets $slew_margin $::env(REPORTS_DIR)/7_1_slew_slow.rpt]
set short_fast {}
set file [open $::env(RESULTS_DIR)/7_0_slew_fast_nets.txt]
foreach line [split [read $file] "\n"] {
  if { $line != {} } {
    lappend short_fast [split $line "\t"]
  }
}
close $file
utl::info FLW 1062 "[llength $short_slow] nets within $slew_margin% of their slew limit at SS, [llength $short_fast] at FF"
foreach entry [concat $short_slow $short_fast] {
  lassign $entry net slew pin limit
  utl::info FLW 1108 "$net: $pin at $slew ps against $limit"
}

set slew_repaired 0
if { $short_slow != {} || $short_fast != {} } {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  set before [net_signatures $block]
  set placed [masters $block]
  repair_design -slew_margin $slew_margin

  # repair_design may only swap a driver's Vt, which keeps the net's wires
  # and parasitics, so SS is read again for what it left.
  set changed [lmap net [changed_nets $block $before] { $net getName }]
  set split_nets [lmap entry [slew_short_nets $slew_margin $::env(REPORTS_DIR)/7_1_slew_slow_repaired.rpt] { lindex $entry 0 }]
  foreach entry $short_fast {
    if { [lindex $entry 0] ni $changed } {
      lappend split_nets [lindex $entry 0]
    }
  }
  set split 0
  foreach net [lsort -unique $split_nets] {
    split_loads $net $split
    incr split
  }
  utl::info FLW 1109 "Slew repair: [llength $changed] nets changed by repair_design, $split nets split"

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
  set changed {}
  foreach net [changed_nets $block $before] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed [$net getName]
    incr slew_repaired
  }
  global_route -end_incremental

  # Every net that keeps its wires must now be outside the margin. The
  # changed nets are left out, since they have no wires until the hold step
  # routes them, and a net with a single load keeps its old parasitics.
  set left {}
  foreach entry [slew_short_nets $slew_margin $::env(REPORTS_DIR)/7_1_slew_slow_after.rpt] {
    if { [lindex $entry 0] ni $changed } {
      lappend left $entry
    }
  }
  utl::info FLW 1063 "Slew repair: $slew_repaired nets to route, [llength $left] routed nets left within $slew_margin% at SS"
  if { $left != {} } {
    utl::error FLW 1064 "Slew repair left [llength $left] nets within $slew_margin% of their limit: [lrange $left 0 4]"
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
