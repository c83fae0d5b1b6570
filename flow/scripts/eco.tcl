# ECO on the routed database: port buffers, slew, setup and hold, then
# incremental routing, extraction and fill, in rounds
#
# Run by make eco through the flow's "run" target, in a variant of its own
# whose results folder already holds copies of 6_final.odb, 6_final.sdc and
# 6_final.spef from the routed variant.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The platform's list of barred cells, which the flow's stages apply
set_dont_use $::env(DONT_USE_CELLS)

# Constraints against the built tree, as after the clock tree stage
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rounds [expr { [info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2 }]

# Parasitics extracted from the routed layout, one set of rules for both
# corners
proc read_extracted { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extracted $::env(RESULTS_DIR)/6_final.spef

proc report_round { label } {
  puts "ECO $label: setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps,\
    TNS [format %.2f [total_negative_slack -max]] ps"
}

# Each net's pins and their places
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

# Only its pins' names: a net whose pins change loses its parasitics
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

proc net_signatures { block kind } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set signatures [$net getName] [$kind $net]
    }
  }
  return $signatures
}

proc changed_nets { block before { kind net_signature } } {
  set changed {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $before $name] || [dict get $before $name] != [$kind $net] } {
      lappend changed $net
    }
  }
  return $changed
}

# Wire load of a net that the stage created or connected anew
# Such a net has no extracted parasitics, and timing would take it as a bare
# pin load. Its wire capacitance is set from the half perimeter of its
# pins at the platform's signal wire capacitance, 0.173 fF/um.
set ::estimated_nets {}
proc estimate_wire_loads { nets } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set perimeter [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
    set sta_net [get_nets -quiet [$net getName]]
    if { $sta_net != "" } {
      set_load [expr { 0.173 * $perimeter }] $sta_net
      lappend ::estimated_nets [$net getName]
    }
  }
}

proc clear_wire_loads { } {
  foreach name [lsort -unique $::estimated_nets] {
    set sta_net [get_nets -quiet $name]
    if { $sta_net != "" } {
      set_load 0 $sta_net
    }
  }
  set ::estimated_nets {}
}

# High fan-out nets that the stage built
# repair_design can move a whole fan-out behind one buffer (run r10: 139
# loads on a BUFx8). Such a net becomes a balanced tree: its loads are cut
# by location into groups of at most 24, each behind a buffer at its centre.
set ::tree_buffers 0
proc load_groups { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $index $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [load_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
            [load_groups [lrange $sorted $half end] $limit]]
}

proc split_fanout { net limit } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] <= $limit || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach group [load_groups $loads $limit] {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [get_pins [$iterm getName]]
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $group]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]] \
      -buffer_name eco_tree_$::tree_buffers -net_name eco_tree_net_$::tree_buffers
    incr ::tree_buffers
  }
  utl::info FLW 983 "[$net getName]: [llength $loads] loads split into [llength [load_groups $loads $limit]] buffers"
}

# A pin that loses its access point stops the router (DRT-1231). The wires of
# every net on that pin's cell are then taken up and the route is repeated.
proc access_failures { log } {
  set pins {}
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc route_detail { block round } {
  set log $::env(LOG_DIR)/7_eco.log
  for { set attempt 1 } { 1 } { incr attempt } {
    set seen [access_failures $log]
    if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc_$round.rpt -or_seed 1 \
                     -droute_end_iter 64 -verbose 1 } message] } {
      return
    }
    set failed [lmap pin [access_failures $log] { expr { $pin in $seen ? [continue] : $pin } }]
    if { $attempt == 3 || $failed == {} } {
      error "detailed routing failed: $message"
    }
    foreach pin $failed {
      set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::info FLW 982 "wires on [$inst getName] taken up after DRT-1231"
    }
  }
}

report_round "start"
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
define_process_corner -ext_model_index 0 X

for { set round 1 } { $round <= $rounds } { incr round } {
  if { $round > 1 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0 } {
    break
  }
  global_route -start_incremental
  set before [net_signatures $block net_signature]
  set before_pins [net_signatures $block net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Buffers at ports that have none
  set core [$block getCoreArea]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set unbuffered 0
    foreach iterm [$net getITerms] {
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set unbuffered 1
      }
    }
    if { !$unbuffered } {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu) }]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco${round}_port_buf_$port_buffers -net_name eco${round}_port_net_$port_buffers
    incr port_buffers
  }
  utl::info FLW 980 "Round $round: $port_buffers port buffers inserted"

  # Slew and capacitance, then trees for the fan-outs that the repair built
  repair_design -slew_margin 10 -cap_margin 10
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![dict exists $before [$net getName]] } {
      split_fanout $net 24
    }
  }
  estimate_wire_loads [changed_nets $block $before_pins net_pins]

  # Setup, then hold
  # Hold is repaired without the estimated wire loads. With them, run r11's
  # first round met hold at +5.9 ps, and the extracted layout read -17.5 ps,
  # because the half perimeter overstates the short nets of hold paths.
  repair_timing -setup -setup_margin 10 -repair_tns 100
  clear_wire_loads
  repair_timing -hold -hold_margin 8 -setup_margin 5
  estimate_wire_loads [changed_nets $block $before_pins net_pins]
  report_round "round $round, estimated"

  # Only new and resized cells are legalised. A first trial that let every
  # cell move rerouted 10,617 nets.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of every net whose pins changed or moved are routed again
  set rerouted 0
  foreach net [changed_nets $block $before] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 981 "Round $round: $rerouted nets to route again"
  global_route -end_incremental
  route_detail $block $round

  # Extraction of the new layout for the next round and the report
  clear_wire_loads
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_eco_$round.spef
  read_extracted $::env(RESULTS_DIR)/7_eco_$round.spef
  report_round "round $round, extracted"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
