# Route of the B0 nets alone, from the DEF that b0_eco.tcl prepares

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/7_b0_route.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set routed_nets [lmap net [$block getNets] { expr { [$net isSpecial] ? [continue] : $net } }]

source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7
global_route -allow_congestion

foreach net $routed_nets {
  if { [llength [$net getGuides]] == 0 } {
    utl::error FLW 1033 "Global routing left [$net getName] without guides"
  }
}

# Held metal near the guides as obstructions
# Neither the router nor its check looks at corner spacing against special
# wiring, but both do against an obstruction (run r39). Every held shape
# within 1 um of a routed net's guide therefore also puts its metal on M2 to
# M7 into obstructions, which the router checks with every spacing rule. The
# router's wires of release 1.1's B0 came at most 0.62 um outside their
# guides. The held nets stay special wiring: held wiring as regular FIXED
# nets is taken into every worker that it crosses, and a route took 27
# minutes that way (run r35), and 9 minutes with only the shapes near the
# guides (run r39).
set near_start [clock seconds]
set dbu [$block getDbUnitsPerMicron]
set reach $dbu
set guide_boxes {}
set bins [dict create]
foreach net $routed_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set grown [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
                 [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
    lassign $grown xl yl xh yh
    for { set x [expr { $xl / $dbu }] } { $x <= $xh / $dbu } { incr x } {
      for { set y [expr { $yl / $dbu }] } { $y <= $yh / $dbu } { incr y } {
        dict lappend bins "$x $y" [llength $guide_boxes]
      }
    }
    lappend guide_boxes $grown
  }
}

proc near_guides { xl yl xh yh } {
  global bins guide_boxes dbu
  for { set x [expr { $xl / $dbu }] } { $x <= $xh / $dbu } { incr x } {
    for { set y [expr { $yl / $dbu }] } { $y <= $yh / $dbu } { incr y } {
      if { ![dict exists $bins "$x $y"] } {
        continue
      }
      foreach index [dict get $bins "$x $y"] {
        lassign [lindex $guide_boxes $index] gxl gyl gxh gyh
        if { $xl <= $gxh && $xh >= $gxl && $yl <= $gyh && $yh >= $gyl } {
          return 1
        }
      }
    }
  }
  return 0
}

# The obstructions by 1 um bin with their held nets, to name those nets in
# the router's markers
set near_boxes {}
set near_bins [dict create]
set near_nets 0
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set count [llength $near_boxes]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![near_guides [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] } {
        continue
      }
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        set x [expr { [$sbox xMin] - [[$via getBBox] xMin] }]
        set y [expr { [$sbox yMin] - [[$via getBBox] yMin] }]
        set boxes [lmap box [$via getBoxes] { list [$box getTechLayer] [expr { [$box xMin] + $x }] \
          [expr { [$box yMin] + $y }] [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }] }]
      } else {
        set boxes [list [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach box $boxes {
        lassign $box layer xl yl xh yh
        if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7 } {
          continue
        }
        odb::dbObstruction_create $block $layer $xl $yl $xh $yh
        for { set x [expr { $xl / $dbu }] } { $x <= $xh / $dbu } { incr x } {
          for { set y [expr { $yl / $dbu }] } { $y <= $yh / $dbu } { incr y } {
            dict lappend near_bins "$x $y" [llength $near_boxes]
          }
        }
        lappend near_boxes [list [$net getName] [$layer getName] $xl $yl $xh $yh]
      }
    }
  }
  if { [llength $near_boxes] > $count } {
    incr near_nets
  }
}
utl::info FLW 1097 "[llength $near_boxes] metal boxes of $near_nets held nets within [expr { $reach / $dbu }] um of the\
  guides as obstructions in [expr { [clock seconds] - $near_start }] s"

# Metal of the kept shapes, for the check after the splice (b0_drc.tcl)
set file [open $::env(RESULTS_DIR)/7_b0_kept_boxes.txt w]
foreach net $routed_nets {
  foreach bterm [$net getBTerms] {
    if { ![string match b0_terminal_* [$bterm getName]] } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $file [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
close $file

# A new VIA12 must lie inside the pin's M1, so that the base layers keep
# their shapes. Note that the router's via-in-pin rule still lets a VIA12
# sit on a short horizontal stub of a pin, with its enclosure outside, which
# the M1 check of b0_eco.tcl reports. Pins under kept vias are terminals
# on M2 and get no new VIA12.
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/7_b0_eco_drc.rpt -via_in_pin_bottom_layer M1 \
  -via_in_pin_top_layer M1 -droute_end_iter 16 -verbose 1
set violations [drt::detailed_route_num_drvs]
set route_seconds [expr { [clock seconds] - $start }]

# A marker against those obstructions also names the held nets whose
# boxes there touch it, as one against their special wiring would
if { [file exists $::env(REPORTS_DIR)/7_b0_eco_drc.rpt] } {
  set file [open $::env(REPORTS_DIR)/7_b0_eco_drc.rpt]
  set lines [split [read $file] "\n"]
  close $file
  set named 0
  for { set index 0 } { $index < [llength $lines] } { incr index } {
    set line [lindex $lines $index]
    if { ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
           -> x1 y1 x2 y2 layer] || ![string match *obstruction:* [lindex $lines $index-1]] } {
      continue
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }] xl yl xh yh
    set held {}
    for { set x [expr { $xl / $dbu }] } { $x <= $xh / $dbu } { incr x } {
      for { set y [expr { $yl / $dbu }] } { $y <= $yh / $dbu } { incr y } {
        if { ![dict exists $near_bins "$x $y"] } {
          continue
        }
        foreach near [dict get $near_bins "$x $y"] {
          lassign [lindex $near_boxes $near] name near_layer nxl nyl nxh nyh
          if { $near_layer == $layer && $xl <= $nxh && $xh >= $nxl && $yl <= $nyh && $yh >= $nyl
               && $name ni $held } {
            lappend held $name
          }
        }
      }
    }
    if { $held != {} } {
      lset lines $index-1 "[lindex $lines $index-1] [join [lmap name $held { string cat net: $name }]]"
      incr named
    }
  }
  set file [open $::env(REPORTS_DIR)/7_b0_eco_drc.rpt w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  if { $named > 0 } {
    utl::info FLW 1098 "$named markers against the held obstructions name their held nets"
  }
}

# A new via of a routed net that lands exactly on a kept cut of the same net
# is no violation of the layout: the route session sees the kept cut only as
# a blockage (b0_eco.tcl), and the finish step puts both on that net, where
# the two cuts are one shape. Each such Cut Short is counted out and named.
# Run r26's first B0 route (A0 of release 1.1) ended each round with one,
# a VIA23 of spare_18_tie_lo on its own kept VIA23.
set dbu [$block getDbUnitsPerMicron]
set owners [dict create]
set file [open $::env(RESULTS_DIR)/7_b0_kept_cuts.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if { $line != "" } {
    lassign $line name layer xl yl xh yh
    dict set owners "$layer $xl $yl $xh $yh" $name
  }
}
close $file
# The boxes that this round keeps clear (b0_eco.tcl), from the checks of
# earlier rounds. A violation between a routed net and such boxes alone is
# counted out and named: the boxes are no shapes of the layout, and the check
# after the splice judges the wires that stand next to them. Boxes of one
# gap from several markers overlap, and the route reports each as a source
# of its own, so a marker may name as many obstructions as kept-clear boxes
# touch it, and no more (B1 on release 1.2's B0, run r42, round 5: two
# end-of-line markers of _000290_, each against three boxes of one gap,
# where the check after the splice found no marker that B0 does not have).
set blocks {}
if { [file exists $::env(RESULTS_DIR)/7_b0_blocks.txt] } {
  set file [open $::env(RESULTS_DIR)/7_b0_blocks.txt]
  set blocks [lmap line [split [string trim [read $file]] "\n"] { expr { [string trim $line] == "" ? [continue] : $line } }]
  close $file
}
proc at_blocks { blocks layer xl yl xh yh } {
  set count 0
  foreach box $blocks {
    lassign $box block_layer bxl byl bxh byh
    if { $block_layer == $layer && $xl <= $bxh && $xh >= $bxl && $yl <= $byh && $yh >= $byl } {
      incr count
    }
  }
  return $count
}
set own_cuts 0
if { $violations > 0 } {
  set file [open $::env(REPORTS_DIR)/7_b0_eco_drc.rpt]
  set type ""
  set sources ""
  foreach line [split [read $file] "\n"] {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set sources ""
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                  -> x1 y1 x2 y2 layer] } {
      set nets [regexp -all -inline {net:\S+} $sources]
      set key [join [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]]]
      if { [string trim $type] == "Recheck" } {
        # A Recheck marker is a place that the router meant to check again
        # when its iterations ran out, not a violation (B1 on release 1.1's
        # B0, round 5: three on held net11222). The check after the splice
        # judges the layout there.
        incr own_cuts
        utl::info FLW 1058 "Recheck of [join [lmap net $nets { string range $net 4 end }] {, }] at $key, not counted"
      } elseif { [string trim $type] == "Cut Short" && [llength $nets] == 1 && [string match *obstruction:* $sources]
           && [dict exists $owners $key] && "net:[dict get $owners $key]" == [lindex $nets 0] } {
        incr own_cuts
        utl::info FLW 1057 "Cut Short of [dict get $owners $key] on its own kept cut at $key, not counted"
      } elseif { [llength $nets] == 1 && [regexp {^\s*net:\S+(\s+obstruction:)+\s*$} $sources]
           && [regexp -all {obstruction:} $sources] <= [at_blocks $blocks {*}$key] } {
        incr own_cuts
        utl::info FLW 1070 "[string trim $type] of [string range [lindex $nets 0] 4 end] against kept-clear\
          boxes alone ([regexp -all {obstruction:} $sources] sources) at $key, not counted"
      }
    }
  }
  close $file
  set violations [expr { $violations - $own_cuts }]
}
set file [open $::env(RESULTS_DIR)/7_b0_route.txt w]
puts $file "$violations $route_seconds"
close $file

# Held signal nets that the violations name are in the way. They go to
# 7_b0_rip_next.txt with those of earlier rounds, so that make can run the
# two passes again with them routed too.
set ripped {}
if { [file exists $::env(RESULTS_DIR)/7_b0_rip.txt] } {
  set file [open $::env(RESULTS_DIR)/7_b0_rip.txt]
  set ripped [split [string trim [read $file]] "\n"]
  close $file
}
# A violation between two routed nets, which the router could not mend
# since at least one of the two shapes is a kept shape or a placed VIA12
# (run r28: the M2 of a new wire of net9181 26 nm from the VIA12 placed for
# b0_loss_or_flag on the same track, against 31 nm end to end), goes to
# 7_b0_blocks_next.txt with the gaps of earlier rounds, and the next
# round's route session keeps its box clear (b0_eco.tcl).
set new_blocks {}
set in_way {}
# Around each violation between two routed nets, held signal nets with
# wiring on M2 to M4 within 0.1 um are routed again in the next round too:
# in run r28 the VIA12 of net9181 stood under the M3 of held _011953_, with
# the kept VIA12s of two other routed nets 62 and 44 nm away along its M2
# track, so it had no way out until that M3 could move.
set halo [expr { $dbu / 10 }]
set between {}
if { $violations > 0 } {
  set file [open $::env(REPORTS_DIR)/7_b0_eco_drc.rpt]
  set type ""
  set sources ""
  foreach line [split [read $file] "\n"] {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set type [string trim $type]
      set sources ""
      continue
    }
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
            -> x1 y1 x2 y2 layer] } {
      set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
      if { $type != "Recheck" && [llength $nets] == 2 && ![string match *obstruction* $sources]
           && [[$tech findLayer $layer] getType] == "ROUTING"
           && [lsearch -exact [lmap net $nets { [$block findNet [string range $net 4 end]] isSpecial }] 1] < 0 } {
        lassign [lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }] xl yl xh yh
        if { $xh - $xl < 2 } {
          lassign [list [expr { $xl - 1 }] [expr { $xh + 1 }]] xl xh
        }
        if { $yh - $yl < 2 } {
          lassign [list [expr { $yl - 1 }] [expr { $yh + 1 }]] yl yh
        }
        set box "$layer $xl $yl $xh $yh"
        if { $box ni $blocks && $box ni $new_blocks } {
          lappend new_blocks $box
        }
        lappend between [list [expr { $xl - $halo }] [expr { $yl - $halo }] [expr { $xh + $halo }] [expr { $yh + $halo }]]
      }
      continue
    }
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 1039 "Net $name of the routing report is not in the database"
      }
      if { [$net isSpecial] && [$net getSigType] == "SIGNAL" && $name ni $ripped && $name ni $in_way } {
        lappend in_way $name
      }
    }
  }
  close $file
}
if { $between != {} } {
  set near_layers { M2 V2 M3 V3 M4 }
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] != "SIGNAL" || [$net getName] in $ripped
         || [$net getName] in $in_way } {
      continue
    }
    set found 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          set via_layers [expr { $via == "NULL" ? [[$sbox getBlockVia] getName] : [$via getName] }]
          if { ![regexp {^VIA(23|34)} $via_layers] } {
            continue
          }
        } elseif { [[$sbox getTechLayer] getName] ni $near_layers } {
          continue
        }
        foreach window $between {
          lassign $window wxl wyl wxh wyh
          if { [$sbox xMin] <= $wxh && [$sbox xMax] >= $wxl && [$sbox yMin] <= $wyh && [$sbox yMax] >= $wyl } {
            set found 1
            break
          }
        }
        if { $found } {
          break
        }
      }
      if { $found } {
        break
      }
    }
    if { $found } {
      lappend in_way [$net getName]
    }
  }
}
file delete $::env(RESULTS_DIR)/7_b0_blocks_next.txt
if { $new_blocks != {} } {
  utl::info FLW 1069 "[llength $new_blocks] violations between routed nets to keep clear in another round: $new_blocks"
  set file [open $::env(RESULTS_DIR)/7_b0_blocks_next.txt w]
  puts $file [join [concat $blocks $new_blocks] "\n"]
  close $file
}
file delete $::env(RESULTS_DIR)/7_b0_rip_next.txt
if { $in_way != {} } {
  utl::info FLW 1040 "[llength $in_way] held nets in the way of the route: $in_way"
  set file [open $::env(RESULTS_DIR)/7_b0_rip_next.txt w]
  puts $file [join [concat $ripped $in_way] "\n"]
  close $file
}

write_db $::env(RESULTS_DIR)/7_b0_route.odb
