# Hold by buffers at the failing endpoints, at the fast corner; the nets that
# change are then routed, or the whole block again along its guides
# (ECO_HOLD_ROUTE below)
source [file dirname [info script]]/eco_load.tcl

eco_load 7_1_setup.odb fast 7_0_extracted.spef
eco_report "start, fast"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5 }]
set route_mode [expr { [info exists ::env(ECO_HOLD_ROUTE)] ? $::env(ECO_HOLD_ROUTE) : "changed" }]
if { $route_mode ni {changed all} } {
  utl::error FLW 1061 "ECO_HOLD_ROUTE must be changed or all, not $route_mode"
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set before [net_signatures $block]
set placed [masters $block]

# Endpoints under the margin
# Each gets a BUFx2 in front of its pin, 17 ps at the fast corner, placed
# between the pin and its driver. repair_timing -hold would also take the
# slow corner, which this session leaves out. The margin covers the nets that
# detailed routing takes up around the new cells: on r12 one such net came
# back 4.7 ps faster and left an SRAM input 1.6 ps short.
proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc hold_endpoints { margin } {
  set endpoints {}
  foreach path [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if { ![$pin is_top_level_port] } {
      lappend endpoints $pin
    }
  }
  return $endpoints
}

set buffers 0
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set endpoints [hold_endpoints $margin]
  utl::info FLW 991 "Pass $pass: [llength $endpoints] endpoints under $margin ps of hold"
  foreach endpoint $endpoints {
    set iterm [sta::sta_to_db_pin $endpoint]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    lassign [pin_point $iterm] load_x load_y
    if { $driver != "NULL" } {
      lassign [pin_point $driver] driver_x driver_y
    } else {
      lassign [list $load_x $load_y] driver_x driver_y
    }
    set x [expr { ($load_x + $driver_x) / 2.0 / $dbu }]
    set y [expr { ($load_y + $driver_y) / 2.0 / $dbu }]
    insert_buffer -load_pins $endpoint -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list $x $y] -buffer_name eco_hold_$buffers -net_name eco_hold_net_$buffers
    incr buffers
  }
  if { $endpoints == {} } {
    break
  }
}
utl::info FLW 992 "$buffers hold buffers inserted"

# Only the new cells are legalised. ECO_HOLD_PADDING (sites, default 0)
# keeps that many free sites on each side of every new buffer, so that no
# new buffer abuts a cell whose pins it could block. In run r24 one site did
# not keep the access point that r22's route lost, so it is off by default.
set padding [expr { [info exists ::env(ECO_HOLD_PADDING)] ? $::env(ECO_HOLD_PADDING) : 0 }]
if { $padding > 0 && $buffers > 0 } {
  set_placement_padding -instances [get_cells eco_hold_*] -left $padding -right $padding
}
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

# A pin that loses its access point stops the router (DRT-1231). With
# ECO_HOLD_ROUTE = changed, each such pin is written to
# 7_2_hold_lost_pins.txt and the step fails; the ECO stage then runs the
# step again in a new session, which takes up the wires of those pins' nets
# along with the changed ones. A session that routes again after the error
# begins with the markers of the attempt that failed (runs r23 and r24).
# The nets found by boundary_pin_ends below are meant to leave no such pin.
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

set lost_file $::env(RESULTS_DIR)/7_2_hold_lost_pins.txt
set lost {}
if { [file exists $lost_file] } {
  set file [open $lost_file]
  set lost [lsearch -all -inline -not [split [read $file] "\n"] {}]
  close $file
}

# Wire ends on a pin at the edge of a routing cell
# Where two workers of the flow's route met, the router split a wire at the
# cell line and at times left that end on the pin's own M2 (or an SRAM pin's
# M4), in another cell than the pin's preferred access point. A later
# incremental route whose worker has its edge on that line takes the end for
# the pin's connection, finds no access point of the pin inside its box and
# stops with DRT-1231, however far the pin lies from any change (run r33).
# Those nets are routed again with the changed ones.
proc cell_lines_between { origin step low high skip } {
  set first [expr { int(ceil(double($low - $origin) / $step)) }]
  set last [expr { int(floor(double($high - $origin) / $step)) }]
  set count [expr { $last - $first + 1 }]
  if { $count > 0 && ($skip - $origin) % $step == 0 && ($skip == $low || $skip == $high) } {
    incr count -1
  }
  return $count
}

proc boundary_pin_ends { block } {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set origin_x [lindex $grid_x 0]
  set step_x [expr { [lindex $grid_x 1] - $origin_x }]
  set origin_y [lindex $grid_y 0]
  set step_y [expr { [lindex $grid_y 1] - $origin_y }]
  if { [lindex $grid_x end] != $origin_x + ([llength $grid_x] - 1) * $step_x
       || [lindex $grid_y end] != $origin_y + ([llength $grid_y] - 1) * $step_y } {
    utl::error FLW 1091 "The routing cell grid is not uniform"
  }
  set corner [odb::Point]
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    set ends {}
    $decoder begin [$net getWire]
    while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint] x y
        if { ($x - $origin_x) % $step_x == 0 || ($y - $origin_y) % $step_y == 0 } {
          lappend ends [[$decoder getLayer] getName] $x $y
        }
      }
    }
    if { $ends == {} } {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set inst [$iterm getInst]
      set transform [$inst getTransform]
      lassign [$inst getLocation] inst_x inst_y
      foreach {layer x y} $ends {
        if { $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] } {
          continue
        }
        set on_pin 0
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            if { [$shape getTechLayer] == "NULL" || [[$shape getTechLayer] getName] != $layer } {
              continue
            }
            $corner setX [$shape xMin]
            $corner setY [$shape yMin]
            $transform apply $corner
            set x0 [$corner getX]
            set y0 [$corner getY]
            $corner setX [$shape xMax]
            $corner setY [$shape yMax]
            $transform apply $corner
            set x1 [$corner getX]
            set y1 [$corner getY]
            if { $x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1) } {
              set on_pin 1
            }
          }
        }
        if { !$on_pin } {
          continue
        }
        # Access points are kept relative to the cell's origin, unrotated
        set reached 0
        foreach point [$iterm getPrefAccessPoints] {
          lassign [$point getPoint] access_x access_y
          set access_x [expr { $inst_x + $access_x }]
          set access_y [expr { $inst_y + $access_y }]
          if { [cell_lines_between $origin_x $step_x [expr { min($x, $access_x) }] [expr { max($x, $access_x) }] $access_x] == 0
               && [cell_lines_between $origin_y $step_y [expr { min($y, $access_y) }] [expr { max($y, $access_y) }] $access_y] == 0 } {
            set reached 1
          }
        }
        if { !$reached } {
          lappend found [list $net [$iterm getName] $layer [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
          break
        }
      }
    }
  }
  return $found
}

set rerouted {}
foreach net [changed_nets $block $before] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
foreach pin $lost {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 998 "Lost pin $pin names no instance"
  }
  set iterm [$inst findITerm [string range $pin [expr { $split + 1 }] end]]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 998 "Lost pin $pin names no connected pin"
  }
  set net [$iterm getNet]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
  utl::info FLW 995 "Wires of [$net getName] taken up, since $pin lost its access point before"
}
if { $route_mode == "changed" } {
  set ends [boundary_pin_ends $block]
  set file [open $::env(REPORTS_DIR)/7_2_hold_boundary_pins.txt w]
  foreach end $ends {
    lassign $end net pin layer x y
    puts $file "$pin $layer $x $y [$net getName]"
    if { [$net getName] ni $rerouted } {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
  close $file
  utl::info FLW 1092 "[llength $ends] pins with a wire end on a routing cell line away from their access point"
}
utl::info FLW 993 "[llength [lsort -unique $rerouted]] nets to route again"
global_route -end_incremental

# Nets that the setup step's slew repair left without wires are routed here too
set bare 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr bare
  }
}
utl::info FLW 1093 "$bare nets without wires before detailed routing"

# With ECO_HOLD_ROUTE = changed (the default) only the nets above are routed.
# ECO_HOLD_ROUTE = all, which the ECO stage falls back on when that route
# fails, takes up the wires of every other signal and clock net too, and the
# router lays the whole block again along the guides that global routing
# left, as the flow's own detailed route did (release 1.1).
if { $route_mode == "all" } {
  set taken 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  utl::info FLW 1060 "Wires of $taken more nets taken up; the block is routed again along its guides"
}

# Clock spacing rule at the minimum on M2 while the changed nets are routed
# Reloaded from the database, the vias and stubs by which the flow's route
# reaches the clock buffers' pins keep only the minimum spacing to the M2
# supply rails, so the router reads them against the rule's double spacing:
# about 540 M2 spacing markers on the trunk nets that it cannot clear (run
# r33). Taking the whole rule off instead let new wires run at the minimum
# spacing along the trunk on M3 to M5 (runs r33 and r37). The rule keeps its
# spacing on M3 to M7, and its M2 spacing is put back before the database is
# written.
set relaxed {}
if { $route_mode == "changed" } {
  set m2 [[ord::get_db_tech] findLayer M2]
  foreach rule [$block getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $m2]
    if { $layer_rule != "NULL" && [$layer_rule getSpacing] > [$m2 getSpacing] } {
      lappend relaxed $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [$m2 getSpacing]
      utl::info FLW 1094 "Rule [$rule getName] at M2's minimum spacing for the route"
    }
  }
}

set stem [expr { [info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "7_2_hold" }]
if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/7_2_hold_drc.rpt -or_seed 1 \
                -droute_end_iter 64 -verbose 1 } message] } {
  set failed [lmap pin [access_failures $::env(LOG_DIR)/$stem.log] { expr { $pin in $lost ? [continue] : $pin } }]
  if { $failed != {} && $route_mode == "changed" } {
    set file [open $lost_file a]
    puts $file [join $failed "\n"]
    close $file
    utl::error FLW 994 "Detailed routing lost the access point of [llength $failed] pins: $failed"
  }
  utl::error FLW 999 "Detailed routing failed: $message [join $failed]"
}
foreach {layer_rule spacing} $relaxed {
  $layer_rule setSpacing $spacing
}
check_antennas -report_file $::env(REPORTS_DIR)/7_2_hold_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of extraction, which reorders every wire in
# memory and leaves slivers at line ends in a GDS written afterwards.
check_wires [ord::get_db_block]
write_db $::env(RESULTS_DIR)/7_2_hold.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_2_hold.sdc

eco_extract 7_2_hold.spef
read_spef $::env(RESULTS_DIR)/7_2_hold.spef
eco_report "after hold buffers, extracted, fast"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
