# Routing DRC of an ECO where its wires came or went, against the database it
# started from in the same windows (A0 for B0, B0 for B1)
#
# B0_DRC_DB is the database to check and B0_DRC_REPORT the report to write.
# With B0_DRC_BASE, the report of the start database in the same windows,
# every marker that it does not have fails the step (B0_DRC_BASE_NAME names
# that revision in the messages, A0 by default). The nets that such markers
# name go to 7_b0_rip_next.txt, with those of earlier rounds, so that make
# routes them in another round from the vias on their pins: held nets, and
# changed nets that kept more of their A0 wire than those vias. The route
# session cannot see these markers itself: its kept shapes are terminals,
# which it does not check for minimum area, nor at the junctions of its
# wires with them.
#
# A new Corner Spacing marker names no net to route again. The route session
# does not check corner spacing against special wiring or terminals (run
# r27, third round: a min-area patch of net8358 lay 18 nm by 3 nm from a
# VIA23 of held _001846_, and check_drc on the route session's own database
# found no marker there), so routing more nets only moves such markers
# elsewhere (r27: 9, 10, 11 markers in three rounds). The marker's box, the
# gap between the two shapes, goes instead to 7_b0_blocks_next.txt with
# those of earlier rounds, and the next round's route session has an
# obstruction there, which it keeps its new wires clear of; held nets that
# the marker names are routed again too. So does the box of any other new
# marker that names no net to route again, and a Min Area marker keeps the
# layer above its box clear. The finish pass of b0_eco.tcl patches a kept
# VIA12's M2 that is under the minimum area where the patch keeps clear of
# other nets, so a Min Area marker here is one that no patch could mend.

read_db $::env(B0_DRC_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_lines { path } {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return [lmap line $lines { expr { [string trim $line] == "" ? [continue] : [string trim $line] } }]
}

# Markers as {type sources box} strings, one a violation
proc markers { path } {
  set found {}
  set marker {}
  foreach line [split [read [set file [open $path]]] "\n"] {
    set line [string trim $line]
    if { [string match "violation type:*" $line] } {
      if { $marker != {} } {
        lappend found [join $marker " | "]
      }
      set marker [list $line]
    } elseif { $line != "" && $marker != {} } {
      lappend marker $line
    }
  }
  close $file
  if { $marker != {} } {
    lappend found [join $marker " | "]
  }
  return $found
}

set windows [read_lines $::env(RESULTS_DIR)/7_b0_windows.txt]
if { $windows == {} } {
  utl::error FLW 1050 "7_b0_windows.txt lists no window"
}
set all {}
set count 0
foreach window $windows {
  set part $::env(B0_DRC_REPORT).$count
  drt::check_drc -box $window -output_file $part
  if { ![file exists $part] } {
    utl::error FLW 1051 "check_drc wrote no report for window $window"
  }
  lappend all {*}[markers $part]
  file delete $part
  incr count
}
set all [lsort -unique $all]
set file [open $::env(B0_DRC_REPORT) w]
puts $file [join $all "\n"]
close $file
utl::info FLW 1052 "[llength $all] markers in [llength $windows] windows of $::env(B0_DRC_DB)"

if { ![info exists ::env(B0_DRC_BASE)] } {
  exit
}

set base [read_lines $::env(B0_DRC_BASE)]
set base_name [expr { [info exists ::env(B0_DRC_BASE_NAME)] ? $::env(B0_DRC_BASE_NAME) : "A0" }]
set new [lmap marker $all { expr { $marker in $base ? [continue] : $marker } }]
set file [open $::env(B0_DRC_REPORT).new w]
puts $file [join $new "\n"]
close $file

set changed [read_lines $::env(RESULTS_DIR)/7_b0_changed.txt]
set reducible [read_lines $::env(RESULTS_DIR)/7_b0_reducible.txt]
set ripped {}
if { [file exists $::env(RESULTS_DIR)/7_b0_rip.txt] } {
  set ripped [read_lines $::env(RESULTS_DIR)/7_b0_rip.txt]
}
set blocks {}
if { [file exists $::env(RESULTS_DIR)/7_b0_blocks.txt] } {
  set blocks [read_lines $::env(RESULTS_DIR)/7_b0_blocks.txt]
}
# Metal of the routed nets' kept shapes, from the route session
set kept_boxes {}
if { [file exists $::env(RESULTS_DIR)/7_b0_kept_boxes.txt] } {
  set kept_boxes [read_lines $::env(RESULTS_DIR)/7_b0_kept_boxes.txt]
}
set dbu [$block getDbUnitsPerMicron]
set new_blocks {}
set in_way {}
foreach marker $new {
  set rippable {}
  foreach { - name } [regexp -all -inline {net:(\S+)} $marker] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 1053 "Net $name of a marker is not in the database"
    }
    if { [$net getSigType] == "SIGNAL" && ($name ni $changed || $name in $reducible) && $name ni $ripped } {
      lappend rippable $name
    }
  }
  set corner [string match "violation type: Corner Spacing |*" $marker]
  if { $corner || $rippable == {} } {
    if { ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker \
           -> x1 y1 x2 y2 layer] } {
      utl::error FLW 1065 "Marker without a box: $marker"
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }] xl yl xh yh
    # A gap that is a line in one axis gets one unit on each side of it
    if { $xh - $xl < 2 } {
      lassign [list [expr { $xl - 1 }] [expr { $xh + 1 }]] xl xh
    }
    if { $yh - $yl < 2 } {
      lassign [list [expr { $yl - 1 }] [expr { $yh + 1 }]] yl yh
    }
    # A Min Area marker on a routed net's kept pad, which the router joined
    # by a via straight up (run r28: net9181's VIA12 pad on M2), keeps the
    # layer above the pad clear instead, so that the router joins the pad
    # along its own layer
    if { [string match "violation type: Min Area |*" $marker] } {
      set above [$tech findRoutingLayer [expr { [[$tech findLayer $layer] getRoutingLevel] + 1 }]]
      if { $above == "NULL" } {
        utl::error FLW 1071 "No routing layer above $layer for the marker: $marker"
      }
      set layer [$above getName]
    }
    set box "$layer $xl $yl $xh $yh"
    set seen [expr { $box in $blocks || $box in $new_blocks }]
    if { !$seen } {
      lappend new_blocks $box
    }
    # A Corner Spacing marker that stays where an earlier round kept the
    # gap clear stands between two shapes that the route session does not
    # move (run r28: the VIA12 that u_txn_ctrl.abort_accepted_q takes over
    # from spare_44_tie_lo, whose M2 ran on in A0, 8 nm by 18 nm from a
    # corner of held net8300), so its held nets are routed again. So does
    # one at a kept shape of a routed net, at first sight (run r39). Routing
    # them at the first sight of any marker made the rounds grow (run r29:
    # 19, 23 and 31 nets in rounds 2 to 4).
    set named [lmap { - name } [regexp -all -inline {net:(\S+)} $marker] { set name }]
    set at_kept 0
    foreach kept $kept_boxes {
      lassign $kept name kept_layer kxl kyl kxh kyh
      if { $kept_layer == $layer && $kxl <= $xh && $xl <= $kxh && $kyl <= $yh && $yl <= $kyh && $name in $named } {
        set at_kept 1
        break
      }
    }
    if { $corner && ($seen || $at_kept) } {
      foreach name $rippable {
        if { $name ni $changed && $name ni $in_way } {
          lappend in_way $name
        }
      }
    }
    continue
  }
  foreach name $rippable {
    if { $name ni $in_way } {
      lappend in_way $name
    }
  }
}
file delete $::env(RESULTS_DIR)/7_b0_rip_next.txt
if { $in_way != {} } {
  utl::info FLW 1054 "[llength $in_way] nets in new markers to route again: $in_way"
  set file [open $::env(RESULTS_DIR)/7_b0_rip_next.txt w]
  puts $file [join [concat $ripped $in_way] "\n"]
  close $file
}
file delete $::env(RESULTS_DIR)/7_b0_blocks_next.txt
if { $new_blocks != {} } {
  utl::info FLW 1066 "[llength $new_blocks] corner-spacing gaps to keep clear in another round: $new_blocks"
  set file [open $::env(RESULTS_DIR)/7_b0_blocks_next.txt w]
  puts $file [join [concat $blocks $new_blocks] "\n"]
  close $file
}
if { $new != {} } {
  utl::error FLW 1055 "[llength $new] markers that $base_name does not have, listed in [file tail $::env(B0_DRC_REPORT)].new: [lrange $new 0 2]"
}
utl::info FLW 1056 "no marker that $base_name does not have"
