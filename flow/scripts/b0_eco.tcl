# Metal-only ECO on a routed database: spare cells rewired by a change script, new wires on M2 to M7

source $::env(SCRIPTS_DIR)/load.tcl
set start_db [expr { [info exists ::env(ECO_START_DB)] ? $::env(ECO_START_DB) : "6_final.odb" }]
load_design $start_db 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lookups
proc find_instances { pattern { sequential 0 } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]]
         && (!$sequential || [[$inst getMaster] isSequential]) } {
      lappend found $inst
    }
  }
  return $found
}

proc find_register { pattern } {
  set found [find_instances $pattern 1]
  if { [llength $found] != 1 } {
    utl::error FLW 1001 "[llength $found] registers match $pattern, where exactly one was expected"
  }
  return [lindex $found 0]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc microns { value } {
  return [format %.1f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

proc pin_name { inst pin } {
  return "[$inst getName]/$pin"
}

proc is_buffer { inst } {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [string match INVx* [[$inst getMaster] getName]]
}

proc driver_slack { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    utl::error FLW 1002 "Net [$net getName] has no driver"
  }
  set pin [get_pins -quiet [$driver getName]]
  if { $pin == "" } {
    utl::error FLW 1003 "No timing pin for [$driver getName]"
  }
  return [get_property $pin slack_max]
}

# The net behind an inverter on this net's loads, which must be the only one
proc inverted_net { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_inverter [$iterm getInst]] } {
      lappend found [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1004 "Net [$net getName] drives [llength $found] inverters, where exactly one was expected"
  }
  return [lindex $found 0]
}

# The net and its copies of the same polarity behind buffers
proc buffered_copies { net } {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend copies {*}[buffered_copies $output]
      }
    }
  }
  return $copies
}

# Load pins behind a pin, followed through buffers
proc buffered_loads { iterm } {
  set inst [$iterm getInst]
  if { ![is_buffer $inst] } {
    return [list $iterm]
  }
  set loads {}
  set output [[$inst findITerm Y] getNet]
  if { $output != "NULL" } {
    foreach load [$output getITerms] {
      if { [$load isInputSignal] } {
        lappend loads {*}[buffered_loads $load]
      }
    }
  }
  return $loads
}

# Every instance's master, place, orientation and status
proc instance_snapshot { block } {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# Each net's pins
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
  }
  return $pins
}

proc check_instances { block start } {
  set now [instance_snapshot $block]
  if { $now == $start } {
    return
  }
  set differing {}
  foreach name [lsort -unique [concat [dict keys $start] [dict keys $now]]] {
    if { ![dict exists $start $name] || ![dict exists $now $name]
         || [dict get $start $name] != [dict get $now $name] } {
      lappend differing $name
    }
  }
  utl::error FLW 1017 "[llength $differing] instances were added, removed, moved or changed: [lrange $differing 0 9]"
}

set start_instances [instance_snapshot $block]
set start_pins [net_pins $block]

# Spare islands
# Each island has a tie cell spare_NN_tie. A spare gate is free while every
# input is on the island's tie net and its output is open, and a spare flop
# while its D is on the tie net.
set islands [dict create]
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(spare_\d+)_tie$} $name -> island] } {
    dict set islands $island [list [centre $inst] [[$inst findITerm L] getNet]]
  } elseif { [regexp {^(spare_\d+)_([a-z0-9]+)_(\d+)$} $name -> island kind index] } {
    dict lappend spares $island,$kind [list $index $inst]
  }
}
if { [dict size $islands] == 0 } {
  utl::error FLW 1005 "No spare island found"
}

proc free_spares { island kind } {
  if { ![dict exists $::spares $island,$kind] } {
    return {}
  }
  set tie [lindex [dict get $::islands $island] 1]
  set free {}
  foreach item [lsort -integer -index 0 [dict get $::spares $island,$kind]] {
    set inst [lindex $item 1]
    set unused 1
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in { POWER GROUND } } {
        continue
      }
      if { $kind == "sdfhx1" } {
        if { [[$iterm getMTerm] getName] == "D" && [$iterm getNet] != $tie } {
          set unused 0
        }
      } elseif { [$iterm isInputSignal] && [$iterm getNet] != $tie } {
        set unused 0
      } elseif { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set unused 0
      }
    }
    if { $unused } {
      lappend free $inst
    }
  }
  return $free
}

# The island nearest a point that has the cells needed, or the one with the
# least sum of distances to several points
proc nearest_island { points needs } {
  set best ""
  dict for { island info } $::islands {
    set ready 1
    foreach { kind count } $needs {
      if { [llength [free_spares $island $kind]] < $count } {
        set ready 0
      }
    }
    if { !$ready } {
      continue
    }
    set sum 0
    foreach point $points {
      incr sum [distance [lindex $info 0] $point]
    }
    if { $best == "" || $sum < [lindex $best 1] } {
      set best [list $island $sum]
    }
  }
  return $best
}

# Rewiring
# Spare gates and tie nets carry dont_touch from the spare placement, which
# blocks any change of connection. It is lifted where needed and set again
# once the new wires are routed.
set ::untouched_insts {}
set ::untouched_nets {}

proc allow_edit { object kind } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::untouched_$kind $object
  }
}

proc connect { inst pin net } {
  allow_edit $inst insts
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    allow_edit $old nets
    $iterm disconnect
  }
  allow_edit $net nets
  $iterm connect $net
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    utl::error FLW 1006 "Net $name already exists"
  }
  return $net
}

# Wire shapes
# A wire is read as a list of shapes, {segment LAYER X1 Y1 X2 Y2 EXT1 EXT2 WIDTH},
# {via tech|block NAME X Y} and {patch LAYER X Y DX1 DY1 DX2 DY2}, and
# written back the same way, one path a shape. Tcl gets no patch size from
# the decoder, so the sizes are read from the raw wire in the same order.
set tech [ord::get_db_tech]
set wire_opcodes [dict create]
foreach name { PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE } {
  dict set wire_opcodes [set ::odb::dbWireDecoder_$name] $name
}

proc wire_shapes { wire } {
  set patch_sizes {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend patch_sizes [lmap offset { 0 1 2 3 } { $wire getData [expr { $index + $offset }] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set point {}
  set width ""
  while { 1 } {
    set opcode [dict get $::wire_opcodes [$decoder next]]
    switch $opcode {
      END_DECODE {
        break
      }
      PATH {
        set point {}
        set width ""
      }
      RULE {
        set width [[$decoder getRule] getWidth]
      }
      POINT - POINT_EXT {
        set next [$decoder getPoint]
        if { $point != {} } {
          lappend shapes [list segment [[$decoder getLayer] getName] {*}[lrange $point 0 1] {*}[lrange $next 0 1] \
                            [lindex $point 2] [lindex $next 2] $width]
        }
        set point $next
      }
      TECH_VIA {
        lappend shapes [list via tech [[$decoder getTechVia] getName] {*}[lrange $point 0 1]]
      }
      VIA {
        lappend shapes [list via block [[$decoder getVia] getName] {*}[lrange $point 0 1]]
      }
      RECT {
        set patch_sizes [lassign $patch_sizes size]
        lappend shapes [list patch [[$decoder getLayer] getName] {*}[lrange $point 0 1] {*}$size]
      }
      ITERM - BTERM {
      }
      default {
        utl::error FLW 1026 "Net [[$wire getNet] getName] has a $opcode in its wire, which this script does not edit"
      }
    }
  }
  return $shapes
}

proc write_wire { net shapes } {
  set wire [$net getWire]
  if { $shapes == {} } {
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    return
  }
  if { $wire == "NULL" } {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach shape $shapes {
    switch [lindex $shape 0] {
      segment {
        lassign $shape - layer x1 y1 x2 y2 ext1 ext2 width
        if { $width != "" } {
          utl::error FLW 1032 "Net [$net getName] has wires of a non-default rule, which this script does not edit"
        }
        $encoder newPath [$::tech findLayer $layer] ROUTED
        $encoder addPoint $x1 $y1 {*}$ext1
        $encoder addPoint $x2 $y2 {*}$ext2
      }
      via {
        lassign $shape - kind name x y
        set via [expr { $kind == "tech" ? [$::tech findVia $name] : [[$net getBlock] findVia $name] }]
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        if { $kind == "tech" } {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      patch {
        lassign $shape - layer x y dx1 dy1 dx2 dy2
        $encoder newPath [$::tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# Boxes of a shape or a pin, as {LAYER XL YL XH YH}
proc shape_boxes { shape } {
  switch [lindex $shape 0] {
    segment {
      lassign $shape - layer x1 y1 x2 y2 ext1 ext2 width
      set half [expr { ($width == "" ? [[$::tech findLayer $layer] getWidth] : $width) / 2 }]
      set ext1 [expr { $ext1 == "" ? $half : $ext1 }]
      set ext2 [expr { $ext2 == "" ? $half : $ext2 }]
      if { $x1 > $x2 || $y1 > $y2 } {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
      }
      if { $y1 == $y2 } {
        return [list [list $layer [expr { $x1 - $ext1 }] [expr { $y1 - $half }] [expr { $x2 + $ext2 }] [expr { $y1 + $half }]]]
      }
      return [list [list $layer [expr { $x1 - $half }] [expr { $y1 - $ext1 }] [expr { $x1 + $half }] [expr { $y2 + $ext2 }]]]
    }
    via {
      lassign $shape - kind name x y
      set via [expr { $kind == "tech" ? [$::tech findVia $name] : [$::block findVia $name] }]
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
                         [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
      }
      return $boxes
    }
    patch {
      lassign $shape - layer x y dx1 dy1 dx2 dy2
      return [list [list $layer [expr { $x + $dx1 }] [expr { $y + $dy1 }] [expr { $x + $dx2 }] [expr { $y + $dy2 }]]]
    }
  }
}

# A master's box placed with its instance
proc placed_box { inst box } {
  set orient [$inst getOrient]
  if { $orient ni { R0 MX MY R180 } } {
    utl::error FLW 1027 "[$inst getName] is placed $orient, which this script does not read"
  }
  set xs [list [$box xMin] [$box xMax]]
  set ys [list [$box yMin] [$box yMax]]
  if { $orient in { MY R180 } } {
    set xs [lmap x $xs { expr { [[$inst getMaster] getWidth] - $x } }]
  }
  if { $orient in { MX R180 } } {
    set ys [lmap y $ys { expr { [[$inst getMaster] getHeight] - $y } }]
  }
  set origin [$inst getBBox]
  return [list [[$box getTechLayer] getName] \
            [expr { [$origin xMin] + [tcl::mathfunc::min {*}$xs] }] [expr { [$origin yMin] + [tcl::mathfunc::min {*}$ys] }] \
            [expr { [$origin xMin] + [tcl::mathfunc::max {*}$xs] }] [expr { [$origin yMin] + [tcl::mathfunc::max {*}$ys] }]]
}

proc pin_boxes { iterm } {
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
        lappend boxes [placed_box [$iterm getInst] $box]
      }
    }
  }
  return $boxes
}

proc touching { boxes others } {
  foreach box $boxes {
    lassign $box layer xl yl xh yh
    foreach other $others {
      lassign $other other_layer other_xl other_yl other_xh other_yh
      if { $layer == $other_layer && $xl <= $other_xh && $other_xl <= $xh && $yl <= $other_yh && $other_yl <= $yh } {
        return 1
      }
    }
  }
  return 0
}

# A box lies inside the union of others when nothing is left of it after
# taking away each of them in turn
proc covered { box others } {
  lassign $box layer xl yl xh yh
  set overlapping {}
  foreach other $others {
    lassign $other other_layer other_xl other_yl other_xh other_yh
    if { $layer == $other_layer && $other_xl < $xh && $xl < $other_xh && $other_yl < $yh && $yl < $other_yh } {
      lappend overlapping $other
    }
  }
  if { $overlapping == {} } {
    return 0
  }
  set overlapping [lassign $overlapping other]
  lassign $other - other_xl other_yl other_xh other_yh
  set pieces {}
  if { $xl < $other_xl } {
    lappend pieces [list $layer $xl $yl $other_xl $yh]
  }
  if { $other_xh < $xh } {
    lappend pieces [list $layer $other_xh $yl $xh $yh]
  }
  set middle_xl [expr { max($xl, $other_xl) }]
  set middle_xh [expr { min($xh, $other_xh) }]
  if { $yl < $other_yl } {
    lappend pieces [list $layer $middle_xl $yl $middle_xh $other_yl]
  }
  if { $other_yh < $yh } {
    lappend pieces [list $layer $middle_xl $other_yh $middle_xh $yh]
  }
  foreach piece $pieces {
    if { ![covered $piece $overlapping] } {
      return 0
    }
  }
  return 1
}

# M1 boxes of every wire with the count of each, and the M2 and V1 boxes
# of every wire that lie in the windows given, with their nets
proc wire_scan { block windows } {
  set m1 [dict create]
  set nearby {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      foreach box [shape_boxes $shape] {
        set layer [lindex $box 0]
        if { $layer == "M1" } {
          dict incr m1 $box
        } elseif { $layer in { M2 V1 } && [touching [list [lreplace $box 0 0 M2]] $windows] } {
          lappend nearby [list [$net getName] $box]
        }
      }
    }
  }
  return [list $m1 $nearby]
}

# A net that only loses pins keeps the part of its wire that still joins
# the pins that stay. Every shape that touches a pin that left, or that
# pin's vias, goes first, since such a pin often lies under a wire that
# passes on to other pins. Then a shape goes when it touches no pin that
# stays and the shapes that it touches still touch one another without it;
# patches go with the last shape that they touch. Where what is left joins
# every pin, the net is not routed at all; otherwise it is routed from it.
proc prune_wire { shapes pins { fixed {} } } {
  set count [llength $shapes]
  set boxes [lmap shape $shapes { shape_boxes $shape }]
  set patch [lmap shape $shapes { expr { [lindex $shape 0] == "patch" } }]
  set anchored [lmap item $boxes { touching $item [concat {*}$pins] }]
  set neighbours [lrepeat $count {}]
  for { set i 0 } { $i < $count } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      if { ![lindex $patch $i] && ![lindex $patch $j] && [touching [lindex $boxes $i] [lindex $boxes $j]] } {
        lset neighbours $i [concat [lindex $neighbours $i] $j]
        lset neighbours $j [concat [lindex $neighbours $j] $i]
      }
    }
  }
  set live [lrepeat $count 1]
  set again 1
  while { $again } {
    set again 0
    for { set i 0 } { $i < $count } { incr i } {
      if { ![lindex $live $i] || [lindex $patch $i] || [lindex $anchored $i] || [lindex $shapes $i] in $fixed } {
        continue
      }
      set around [lmap j [lindex $neighbours $i] { expr { [lindex $live $j] ? $j : [continue] } }]
      # the shapes around must still touch one another without this one
      set reached [lrange $around 0 0]
      set queue $reached
      while { $queue != {} } {
        set queue [lassign $queue k]
        foreach j $around {
          if { $j ni $reached && $j in [lindex $neighbours $k] } {
            lappend reached $j
            lappend queue $j
          }
        }
      }
      if { [llength $reached] == [llength $around] } {
        lset live $i 0
        set again 1
      }
    }
  }
  set result {}
  for { set i 0 } { $i < $count } { incr i } {
    if { [lindex $patch $i] } {
      set held 0
      for { set j 0 } { $j < $count } { incr j } {
        if { [lindex $live $j] && ![lindex $patch $j] && [touching [lindex $boxes $i] [lindex $boxes $j]] } {
          set held 1
          break
        }
      }
      if { $held } {
        lappend result [lindex $shapes $i]
      }
    } elseif { [lindex $live $i] } {
      lappend result [lindex $shapes $i]
    }
  }
  return $result
}

# Whether shapes join all the pins, each pin a list of boxes
proc wire_joins { shapes pins } {
  if { [llength $pins] < 2 } {
    return 1
  }
  set items [concat $pins [lmap shape $shapes { shape_boxes $shape }]]
  set reached [list 0]
  set queue $reached
  while { $queue != {} } {
    set queue [lassign $queue index]
    for { set other 0 } { $other < [llength $items] } { incr other } {
      if { $other ni $reached && [touching [lindex $items $index] [lindex $items $other]] } {
        lappend reached $other
        lappend queue $other
      }
    }
  }
  for { set pin 0 } { $pin < [llength $pins] } { incr pin } {
    if { $pin ni $reached } {
      return 0
    }
  }
  return 1
}

# Area of the union of boxes on one layer
proc union_area { boxes } {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 2] [lindex $box 4] }]]]
  set area 0
  for { set i 1 } { $i < [llength $xs] } { incr i } {
    set x0 [lindex $xs [expr { $i - 1 }]]
    set x1 [lindex $xs $i]
    for { set j 1 } { $j < [llength $ys] } { incr j } {
      set y0 [lindex $ys [expr { $j - 1 }]]
      set y1 [lindex $ys $j]
      foreach box $boxes {
        lassign $box - xl yl xh yh
        if { $xl <= $x0 && $x1 <= $xh && $yl <= $y0 && $y1 <= $yh } {
          incr area [expr { ($x1 - $x0) * ($y1 - $y0) }]
          break
        }
      }
    }
  }
  return $area
}

# Changes
# The change script (ECO_CHANGE_SCRIPT) finds its objects by query, rewires
# spare cells with connect and new_net, writes its spare cells by change
# and sets changed_paths and changed_reports for the timing at the end. It
# runs after the wire procedures above, so that it can judge what the wire
# surgery below will leave of a net.
set revision $::env(ECO_REVISION)
source $::env(ECO_CHANGE_SCRIPT)

# Nothing placed may differ from the start
check_instances $block $start_instances

# Wire surgery
# The router moves the VIA12 of a pin whose net it takes up, and a third of
# the VIA12 enclosures reach outside the cell's own M1. Each changed net
# therefore keeps the vias on its pins, with any patch on them, and loses
# the rest of its wire. A net that only gains pins keeps its whole wire, and
# a net that only loses pins keeps what still joins the pins that stay (see
# prune_wire). A pin that leaves a net takes its vias to the new net. The
# router then joins what is kept on M2 and above.
set now_pins [net_pins $block]
# Nets that an earlier route of the changed nets found in its way, one a
# line, written by b0_route.tcl: they are routed again, from the vias on
# their pins, like nets that lose pins
set ripped {}
if { [file exists $::env(RESULTS_DIR)/7_b0_rip.txt] } {
  set file [open $::env(RESULTS_DIR)/7_b0_rip.txt]
  set ripped [split [string trim [read $file]] "\n"]
  close $file
  foreach name $ripped {
    if { [$block findNet $name] == "NULL" } {
      utl::error FLW 1037 "Net $name of 7_b0_rip.txt is not in the database"
    }
  }
  utl::info FLW 1038 "[llength $ripped] nets in the way of the changed nets are routed again: $ripped"
}

set changed {}
set windows {}
dict for { name pins } $now_pins {
  if { [dict exists $start_pins $name] && [dict get $start_pins $name] == $pins && $name ni $ripped } {
    continue
  }
  lappend changed $name
  foreach pin $pins {
    if { ![dict exists $start_pins $name] || $pin ni [dict get $start_pins $name] } {
      set box [[[$block findITerm $pin] getInst] getBBox]
      lappend windows [list M2 [expr { [$box xMin] - $dbu }] [expr { [$box yMin] - $dbu }] \
                         [expr { [$box xMax] + $dbu }] [expr { [$box yMax] + $dbu }]]
    }
  }
}
lassign [wire_scan $block $windows] start_m1 nearby

# M2 of the cells in those windows, pins and obstructions
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![touching [list [list M2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] $windows] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set owner [expr { [$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName] }]
    foreach pin_box [pin_boxes $iterm] {
      if { [lindex $pin_box 0] == "M2" } {
        lappend nearby [list $owner $pin_box]
      }
    }
  }
  foreach obstruction [[$inst getMaster] getObstructions] {
    if { [$obstruction getTechLayer] != "NULL" && [[$obstruction getTechLayer] getName] in { M2 V1 } } {
      lappend nearby [list "" [placed_box $inst $obstruction]]
    }
  }
}

set shapes [dict create]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  dict set shapes $name [expr { $wire == "NULL" ? {} : [wire_shapes $wire] }]
}
set a0_shapes $shapes

set incoming [dict create]
set pruned {}
foreach name $changed {
  if { ![dict exists $start_pins $name] } {
    continue
  }
  set kept {}
  set moved {}
  set lost_boxes {}
  foreach pin [dict get $start_pins $name] {
    set iterm [$block findITerm $pin]
    set pin_at [pin_boxes $iterm]
    set vias {}
    foreach shape [dict get $shapes $name] {
      if { [lindex $shape 0] != "via" } {
        continue
      }
      lassign $shape - kind via_name
      set via [expr { $kind == "tech" ? [$tech findVia $via_name] : [$block findVia $via_name] }]
      set bottom [[$via getBottomLayer] getName]
      if { [touching [lsearch -all -inline -index 0 [shape_boxes $shape] $bottom] $pin_at] } {
        lappend vias $shape
      }
    }
    set vias_at [concat {*}[lmap shape $vias { shape_boxes $shape }]]
    foreach shape [dict get $shapes $name] {
      if { [lindex $shape 0] == "patch" && [touching [shape_boxes $shape] $vias_at] } {
        lappend vias $shape
      }
    }
    if { $pin in [dict get $now_pins $name] } {
      lappend kept {*}$vias
    } else {
      lappend moved {*}$vias
      lappend lost_boxes {*}$pin_at {*}[concat {*}[lmap shape $vias { shape_boxes $shape }]]
      if { [$iterm getNet] != "NULL" } {
        dict lappend incoming [[$iterm getNet] getName] {*}$vias
      }
    }
  }
  set lost [lmap pin [dict get $start_pins $name] { expr { $pin in [dict get $now_pins $name] ? [continue] : $pin } }]
  set gained [lmap pin [dict get $now_pins $name] { expr { $pin in [dict get $start_pins $name] ? [continue] : $pin } }]
  if { $lost != {} && $gained == {} && $name ni $ripped } {
    set rest {}
    foreach shape [dict get $shapes $name] {
      if { $shape ni $moved && ![touching [shape_boxes $shape] $lost_boxes] } {
        lappend rest $shape
      }
    }
    set remaining [lmap pin [dict get $now_pins $name] { pin_boxes [$block findITerm $pin] }]
    set pruned_shapes [prune_wire $rest $remaining]
    set before [llength [dict get $shapes $name]]
    dict set shapes $name $pruned_shapes
    if { [wire_joins $pruned_shapes $remaining] } {
      lappend pruned $name
      set verdict "not routed"
    } else {
      set verdict "routed from what is kept"
    }
    utl::info FLW 1036 "$name loses [llength $lost] pins and gains none: [llength $pruned_shapes] of\
      $before wire shapes kept, $verdict"
  } elseif { $lost != {} || $name in $ripped } {
    dict set shapes $name $kept
  }
}

# A pin that has no via yet gets a VIA12 whose M1 enclosure lies inside the
# pin's own M1, on an M2 track and clear of the M2 and V1 of other nets,
# nearest the middle of the pin's M1. A place with two M2 pitches free of
# other nets along its track comes first: in r15 a new VIA12 one pitch from
# another net's via on the same track left the router no way out on M2, and
# it shorted the two.
set m2_tracks [[$block findTrackGrid [$tech findLayer M2]] getGridY]
set spacing [[$tech findLayer M2] getSpacing]
set m2_pitch [expr { [lindex $m2_tracks 1] - [lindex $m2_tracks 0] }]
# The kit's M2 rules beyond its plain spacing: end to end along a track
# (SPACING 0.018 ENDOFLINE 0.025 ... ENDTOEND 0.031) and between convex
# corners (CORNERSPACING CONVEXCORNER ... SPACING 0.02)
set m2_end_to_end [expr { round(0.031 * $dbu) }]
set m2_corner [expr { round(0.020 * $dbu) }]

# Whether a shape of others on the box's layer lies off both of the box's
# sides at one of its corners, nearer than clearance in x and in y: the
# place of the corner spacing rule, where the two shapes have no parallel
# run
proc corner_near { box others clearance } {
  lassign $box layer xl yl xh yh
  foreach other $others {
    lassign $other other_layer other_xl other_yl other_xh other_yh
    if { $other_layer != $layer } {
      continue
    }
    set dx [expr { max($other_xl - $xh, $xl - $other_xh) }]
    set dy [expr { max($other_yl - $yh, $yl - $other_yh) }]
    if { $dx > 0 && $dy > 0 && $dx < $clearance && $dy < $clearance } {
      return 1
    }
  }
  return 0
}

# The same test against the corners of the union of the others: a box of
# others whose corner faces the box but continues in another box of the
# same layer (a wire made of a via pad and a segment, say) has no convex
# corner there
proc convex_corner_near { box others clearance } {
  lassign $box layer xl yl xh yh
  set same [lsearch -all -inline -index 0 $others $layer]
  foreach other $same {
    lassign $other - other_xl other_yl other_xh other_yh
    set dx [expr { max($other_xl - $xh, $xl - $other_xh) }]
    set dy [expr { max($other_yl - $yh, $yl - $other_yh) }]
    if { $dx <= 0 || $dy <= 0 || $dx >= $clearance || $dy >= $clearance } {
      continue
    }
    set step_x [expr { $other_xh < $xl ? 1 : -1 }]
    set step_y [expr { $other_yh < $yl ? 1 : -1 }]
    set corner_x [expr { $other_xh < $xl ? $other_xh : $other_xl }]
    set corner_y [expr { $other_yh < $yl ? $other_yh : $other_yl }]
    set past_x [expr { $corner_x + $step_x }]
    set past_y [expr { $corner_y + $step_y }]
    set inside_x [expr { $corner_x - $step_x }]
    set inside_y [expr { $corner_y - $step_y }]
    if { ![touching [list [list $layer $past_x $inside_y $past_x $inside_y]] $same]
         && ![touching [list [list $layer $inside_x $past_y $inside_x $past_y]] $same] } {
      return 1
    }
  }
  return 0
}
set placed_vias {}
foreach name $changed {
  set obstacles {}
  foreach item $nearby {
    lassign $item owner box
    if { $owner != $name && $owner ni $changed } {
      lappend obstacles $box
    }
  }
  foreach other $changed {
    if { $other == $name } {
      continue
    }
    foreach shape [concat [dict get $shapes $other] [expr { [dict exists $incoming $other] ? [dict get $incoming $other] : {} }]] {
      lappend obstacles {*}[shape_boxes $shape]
    }
  }
  # A VIA12 that a pin brings from its old net, with its M1 inside the
  # pin's, goes where other nets stand
  # within two M2 pitches on both sides along its track, or within a pitch
  # and a spacing on one side, and the pin gets a new one. The router could
  # only leave the first by a via straight up, whose M2 is under the minimum
  # area, and the second stands closer to the other net's line end than the
  # end-of-line rule allows (r16: the AO22x1's A2 between the vias of A1
  # and B1, which were all on the tie net in A0).
  if { [dict exists $incoming $name] } {
    set boxed {}
    foreach shape [dict get $incoming $name] {
      if { [lindex $shape 0] != "via" || [lsearch -index 0 [shape_boxes $shape] M1] < 0 } {
        continue
      }
      # only a via whose M1 lies inside its pin's M1 can go without a change
      # to the M1 mask
      set m1 [lsearch -all -inline -index 0 [shape_boxes $shape] M1]
      set inside 0
      foreach pin [dict get $now_pins $name] {
        set pin_at [pin_boxes [$block findITerm $pin]]
        if { [touching $m1 $pin_at] && [covered [lindex $m1 0] $pin_at] } {
          set inside 1
        }
      }
      if { !$inside } {
        continue
      }
      foreach box [lsearch -all -inline -index 0 [shape_boxes $shape] M2] {
        lassign $box - xl yl xh yh
        set left [list M2 [expr { $xl - 2 * $m2_pitch + 1 }] [expr { $yl - $spacing + 1 }] $xl [expr { $yh + $spacing - 1 }]]
        set right [list M2 $xh [expr { $yl - $spacing + 1 }] [expr { $xh + 2 * $m2_pitch - 1 }] [expr { $yh + $spacing - 1 }]]
        set near_left [list M2 [expr { $xl - $m2_pitch - $spacing + 1 }] [expr { $yl - $spacing + 1 }] $xl [expr { $yh + $spacing - 1 }]]
        set near_right [list M2 $xh [expr { $yl - $spacing + 1 }] [expr { $xh + $m2_pitch + $spacing - 1 }] [expr { $yh + $spacing - 1 }]]
        # and a VIA12 whose M2 stands within the corner spacing of another
        # net's shape: in A0 its M2 may have run on as a wire of the pin's
        # old net, and alone it has convex corners that A0 did not have (run
        # r28: the VIA12 that u_txn_ctrl.abort_accepted_q took over, 8 nm by
        # 18 nm from a corner of net8300's VIA12)
        if { ([touching [list $left] $obstacles] && [touching [list $right] $obstacles])
             || [touching [list $near_left] $obstacles] || [touching [list $near_right] $obstacles]
             || [corner_near $box $obstacles $m2_corner] } {
          lappend boxed $shape
        }
      }
    }
    if { $boxed != {} } {
      set boxed_at [concat {*}[lmap shape $boxed { shape_boxes $shape }]]
      dict set incoming $name [lmap shape [dict get $incoming $name] {
        expr { $shape in $boxed || ([lindex $shape 0] == "patch" && [touching [shape_boxes $shape] $boxed_at]) ? [continue] : $shape }
      }]
      utl::info FLW 1042 "$name: [llength $boxed] VIA12s that it takes over are boxed in on their M2 track and are placed again"
    }
  }
  set net_shapes [concat [dict get $shapes $name] [expr { [dict exists $incoming $name] ? [dict get $incoming $name] : {} }]]
  set net_at [concat {*}[lmap shape $net_shapes { shape_boxes $shape }]]
  foreach pin [dict get $now_pins $name] {
    set iterm [$block findITerm $pin]
    set pin_at [pin_boxes $iterm]
    if { [touching $net_at $pin_at] || [lsearch -index 0 -not $pin_at M1] >= 0 } {
      continue
    }
    set middle_x [expr { [tcl::mathfunc::min {*}[lmap box $pin_at { lindex $box 1 }]]
                         + [tcl::mathfunc::max {*}[lmap box $pin_at { lindex $box 3 }]] }]
    set middle_y [expr { [tcl::mathfunc::min {*}[lmap box $pin_at { lindex $box 2 }]]
                         + [tcl::mathfunc::max {*}[lmap box $pin_at { lindex $box 4 }]] }]
    # The corner test goes box by box, so it also refuses a place beside a
    # wire built of several boxes. Where that leaves no place (B1 on release
    # 1.1's B0: spare_25_nand2x1_0/Y beside the via pad of a held net whose
    # wire runs on past it), the places are judged again against convex
    # corners only.
    set candidates {}
    set refused {}
    foreach corner_test { corner_near convex_corner_near } {
      if { $candidates != {} } {
        break
      }
      foreach box $pin_at {
        lassign $box - xl yl xh yh
        set x [expr { ($xl + $xh) / 2 }]
        foreach y $m2_tracks {
          if { $y < $yl || $y > $yh } {
            continue
          }
          set candidate [list via tech VIA12 $x $y]
          set clear 1
          set roomy 1
          foreach via_box [shape_boxes $candidate] {
            lassign $via_box layer via_xl via_yl via_xh via_yh
            if { $layer == "M1" && ![covered $via_box $pin_at] } {
              set clear 0
              lappend refused "$x,$y M1 outside the pin"
            }
            # M2 keeps the kit's end-to-end spacing along its track (run r28:
            # the M2 of a new wire of net9181 26 nm from the VIA12 placed for
            # b0_loss_or_flag, which the route session could not mend), and
            # its corner spacing, as for VIA12s taken over above
            set clearances [expr { $layer == "M2" ? [list [list $m2_end_to_end $spacing]] : [list [list $spacing $spacing]] }]
            if { $layer == "M2" && [$corner_test $via_box $obstacles $m2_corner] } {
              set clear 0
              lappend refused "$x,$y M2 corner"
            }
            foreach clearance $clearances {
              lassign $clearance clear_x clear_y
              set grown [list $layer [expr { $via_xl - $clear_x + 1 }] [expr { $via_yl - $clear_y + 1 }] \
                           [expr { $via_xh + $clear_x - 1 }] [expr { $via_yh + $clear_y - 1 }]]
              if { $layer != "M1" && [touching [list $grown] $obstacles] } {
                set clear 0
                lappend refused "$x,$y $layer spacing"
              }
            }
            set along [list $layer [expr { $via_xl - 2 * $m2_pitch + 1 }] [expr { $via_yl - $spacing + 1 }] \
                         [expr { $via_xh + 2 * $m2_pitch - 1 }] [expr { $via_yh + $spacing - 1 }]]
            if { $layer == "M2" && [touching [list $along] $obstacles] } {
              set roomy 0
            }
          }
          if { $clear } {
            set cost [expr { abs(2 * $y - $middle_y) + abs(2 * $x - $middle_x) + ($roomy ? 0 : 1000000) }]
            lappend candidates [list $cost $candidate]
          }
        }
      }
    }
    if { $candidates == {} } {
      set pin_xl [expr { [tcl::mathfunc::min {*}[lmap box $pin_at { lindex $box 1 }]] - 100 }]
      set pin_yl [expr { [tcl::mathfunc::min {*}[lmap box $pin_at { lindex $box 2 }]] - 100 }]
      set pin_xh [expr { [tcl::mathfunc::max {*}[lmap box $pin_at { lindex $box 3 }]] + 100 }]
      set pin_yh [expr { [tcl::mathfunc::max {*}[lmap box $pin_at { lindex $box 4 }]] + 100 }]
      set close [lmap box $obstacles {
        expr { [touching [list $box] [list [list [lindex $box 0] $pin_xl $pin_yl $pin_xh $pin_yh]]] ? $box : [continue] }
      }]
      utl::error FLW 1028 "$pin has no place for a VIA12 inside its M1 and clear of other nets: [lsort -unique $refused];\
        other nets' shapes near it: [lsort -unique $close]"
    }
    set access [lindex [lsort -integer -index 0 $candidates] 0 1]
    dict lappend incoming $name $access
    lappend placed_vias $access
    lappend net_at {*}[shape_boxes $access]
  }
}

# A changed net left with one pin keeps its vias as a stub and is not routed
set routed_nets [lmap name $changed {
  set net [$block findNet $name]
  expr { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $name ni $pruned ? $name : [continue] }
}]

set kept_shapes [dict create]
foreach name $changed {
  set net_shapes [dict get $shapes $name]
  if { [dict exists $incoming $name] } {
    lappend net_shapes {*}[dict get $incoming $name]
  }
  dict set kept_shapes $name $net_shapes
  write_wire [$block findNet $name] $net_shapes
}

# Route input
# The detailed router moves wires of nets that it was not asked to route,
# with their VIA12s, and on a database that was routed before it crashes
# as it writes the access points. The changed nets are therefore routed in
# a session of their own from a DEF, in which every other net is special
# wiring that the router keeps as it is.
if { $::env(B0_STEP) == "prepare" } {
  set layers [dict create]
  foreach layer [$tech getLayers] {
    dict set layers [$layer getName] $layer
  }

  # Kept shapes as terminals
  # The router takes up every wire of a net that it routes, so a kept via
  # that is put back afterwards can short to the new wire of another changed
  # net. Each group of touching kept shapes is therefore a terminal of its
  # net from M2 up, the M1 pins under it leave the net for the route, and
  # its cuts and M1 are blockages. The router then lays no VIA12 on those
  # pins. A pin with M2 of its own stays on the net, since its M2 would
  # otherwise be an obstacle under the terminal.
  set terminals 0
  set held_pins 0
  set kept_cuts {}
  foreach name $routed_nets {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    set items [lmap shape [dict get $kept_shapes $name] { list "" [shape_boxes $shape] }]
    foreach iterm [$net getITerms] {
      lappend items [list $iterm [pin_boxes $iterm]]
    }
    set count [llength $items]
    set group [lrepeat $count -1]
    set groups 0
    for { set first 0 } { $first < $count } { incr first } {
      if { [lindex $group $first] >= 0 } {
        continue
      }
      lset group $first $groups
      set queue [list $first]
      while { $queue != {} } {
        set queue [lassign $queue index]
        for { set other 0 } { $other < $count } { incr other } {
          if { [lindex $group $other] < 0 && [touching [lindex $items $index 1] [lindex $items $other 1]] } {
            lset group $other $groups
            lappend queue $other
          }
        }
      }
      incr groups
    }

    for { set number 0 } { $number < $groups } { incr number } {
      set members [lsearch -all -exact $group $number]
      set boxes {}
      set pins {}
      foreach index $members {
        lassign [lindex $items $index] iterm item_boxes
        if { $iterm == "" } {
          lappend boxes {*}$item_boxes
        } elseif { [lsearch -index 0 -not $item_boxes M1] < 0 } {
          lappend pins $iterm
        }
      }
      if { $boxes == {} } {
        continue
      }
      set bterm [odb::dbBTerm_create $net b0_terminal_$terminals]
      $bterm setSigType SIGNAL
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      foreach box [lsort -unique $boxes] {
        lassign $box layer xl yl xh yh
        if { $layer != "M1" && [[dict get $layers $layer] getType] == "ROUTING" } {
          odb::dbBox_create $bpin [dict get $layers $layer] $xl $yl $xh $yh
        } else {
          odb::dbObstruction_create $block [dict get $layers $layer] $xl $yl $xh $yh
          if { [[dict get $layers $layer] getType] == "CUT" } {
            lappend kept_cuts [list $name $layer $xl $yl $xh $yh]
          }
        }
      }
      $bpin setPlacementStatus FIRM
      foreach iterm $pins {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        incr held_pins
      }
      incr terminals
    }
    write_wire $net {}
  }
  utl::info FLW 1034 "[llength $routed_nets] nets to route with $terminals terminals of kept shapes over $held_pins pins"
  # Gaps between corners where the routing check after an earlier round
  # found a Corner Spacing marker that A0 does not have (b0_drc.tcl), as
  # obstructions that the new wires keep clear of
  if { [file exists $::env(RESULTS_DIR)/7_b0_blocks.txt] } {
    set file [open $::env(RESULTS_DIR)/7_b0_blocks.txt]
    set blocks [lmap line [split [string trim [read $file]] "\n"] { expr { [string trim $line] == "" ? [continue] : $line } }]
    close $file
    foreach box $blocks {
      lassign $box layer xl yl xh yh
      if { ![dict exists $layers $layer] || [[dict get $layers $layer] getType] != "ROUTING" } {
        utl::error FLW 1067 "7_b0_blocks.txt names $layer, which is no routing layer: $box"
      }
      odb::dbObstruction_create $block [dict get $layers $layer] $xl $yl $xh $yh
    }
    utl::info FLW 1068 "[llength $blocks] corner-spacing gaps of earlier rounds kept clear: $blocks"
  }
  # The kept cuts with their nets, for the route session, which sees them
  # only as blockages
  set file [open $::env(RESULTS_DIR)/7_b0_kept_cuts.txt w]
  foreach cut $kept_cuts {
    puts $file $cut
  }
  close $file
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getName] in $routed_nets } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      set copy [odb::dbSWire_create $net ROUTED]
      foreach shape [wire_shapes [$net getWire]] {
        if { [lindex $shape 0] == "via" } {
          lassign $shape - kind name x y
          set via [expr { $kind == "tech" ? [$tech findVia $name] : [$block findVia $name] }]
          odb::dbSBox_create $copy $via $x $y NONE
        } else {
          lassign [lindex [shape_boxes $shape] 0] layer xl yl xh yh
          odb::dbSBox_create $copy [dict get $layers $layer] $xl $yl $xh $yh NONE
        }
      }
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
  }

  write_def $::env(RESULTS_DIR)/7_b0_route.def
  exit
}

# New wires from the route session
set route_db [odb::dbDatabase_create]
odb::read_db $route_db $::env(RESULTS_DIR)/7_b0_route.odb
set route_block [[$route_db getChip] getBlock]
# A pin that stays on its net under a kept shape, as a pin with M2 of its
# own does, is already joined, but the router reaches it again, often with
# a VIA12 of its own. Such a VIA12 goes, with the router's wire that only
# led to it, wherever the net stays joined without it, so that the M1 of
# those pins keeps A0's shapes.
set restored 0
set redundant 0
set lone 0
foreach name $routed_nets {
  set net [$block findNet $name]
  set wire [[$route_block findNet $name] getWire]
  set routed [expr { $wire == "NULL" ? {} : [wire_shapes $wire] }]
  set kept [dict get $kept_shapes $name]
  set missing [lmap shape $kept { expr { $shape in $routed ? [continue] : $shape } }]
  incr restored [llength $missing]
  set all [concat $routed $missing]
  set kept_boxes [concat {*}[lmap shape $kept { shape_boxes $shape }]]
  set pins [lmap iterm [$net getITerms] { pin_boxes $iterm }]
  set joined_pins [lmap pin $pins { expr { [touching $pin $kept_boxes] ? [list $pin] : [continue] } }]
  set joined_pins [concat {*}$joined_pins]
  set dropped {}
  foreach shape $routed {
    if { $shape in $kept || [lindex $shape 0] != "via" } {
      continue
    }
    set bottom [lsearch -all -inline -index 0 [shape_boxes $shape] M1]
    if { $bottom != {} && [touching $bottom [concat {*}$joined_pins]] } {
      lappend dropped $shape
    }
  }
  if { $dropped != {} } {
    set trial [prune_wire [lmap shape $all { expr { $shape in $dropped ? [continue] : $shape } }] $pins $kept]
    if { [wire_joins $trial $pins] } {
      incr redundant [llength $dropped]
      set all $trial
    }
  }
  # A kept via whose upper metal the route left touching nothing, as on a
  # pin with M2 that the router reached by M2, is under the minimum area
  # there (r16: 7 markers on net11396). It goes where the net stays joined.
  set isolated {}
  foreach shape $kept {
    if { [lindex $shape 0] != "via" || $shape ni $all } {
      continue
    }
    lassign $shape - kind via_name
    set via [expr { $kind == "tech" ? [$tech findVia $via_name] : [$block findVia $via_name] }]
    set top [[$via getTopLayer] getName]
    set others {}
    foreach other $all {
      if { $other != $shape && [lindex $other 0] != "patch" } {
        lappend others {*}[lsearch -all -inline -index 0 [shape_boxes $other] $top]
      }
    }
    if { ![touching [lsearch -all -inline -index 0 [shape_boxes $shape] $top] $others] } {
      lappend isolated $shape
    }
  }
  if { $isolated != {} } {
    set trial [prune_wire [lmap shape $all { expr { $shape in $isolated ? [continue] : $shape } }] $pins \
                 [lmap shape $kept { expr { $shape in $isolated ? [continue] : $shape } }]]
    if { [wire_joins $trial $pins] } {
      incr lone [llength $isolated]
      set all $trial
    }
  }
  write_wire $net $all
}
utl::info FLW 1020 "$restored kept shapes joined to the new wires"

# Minimum area of M2 on kept VIA12s
# A kept VIA12 whose M2 the route joined only by vias straight up keeps the
# via's own M2, 28 nm by 18 nm, under the kit's minimum area of M2 (AREA
# 0.000666 um2, MINSIZE 0.037 by 0.018): the route session holds kept shapes
# as terminals and does not check their area (run r29, third round: net9181,
# whose Min Area marker the check after that round found). Such an M2 gets a
# patch along its track to the minimum length, half on each side, or all to
# the east or to the west, the first of these that keeps the kit's M2 rules
# to every other net's M2: end to end along the track (31 nm), convex corners
# (20 nm), and a line end on a track beside it, facing the new end, that
# the end-of-line rule would see within 31 nm. check_drc cannot judge the
# choice here, since it keeps the design that it read at its first call in a
# session; the routing check after this step (b0_drc.tcl) judges the result.
# A pad for which no side serves keeps its marker, which that check reports.

# Whether a patch of M2 keeps the rules above to the boxes of other nets
proc patch_clear { box others } {
  lassign $box - xl yl xh yh
  set end_to_end [expr { round(0.031 * $::dbu) }]
  set corner [expr { round(0.020 * $::dbu) }]
  set spacing [[$::tech findLayer M2] getSpacing]
  set along [list M2 [expr { $xl - $end_to_end + 1 }] [expr { $yl - $spacing + 1 }] \
               [expr { $xh + $end_to_end - 1 }] [expr { $yh + $spacing - 1 }]]
  if { [touching [list $along] $others] || [corner_near $box $others $corner] } {
    return 0
  }
  foreach other $others {
    lassign $other - other_xl other_yl other_xh other_yh
    set dy [expr { max($other_yl - $yh, $yl - $other_yh) }]
    if { $dy > 0 && $dy < $corner
         && (($other_xl > $xh && $other_xl < $xh + $end_to_end) || ($other_xh < $xl && $other_xh > $xl - $end_to_end)) } {
      return 0
    }
  }
  return 1
}

# The pads of routed_nets whose kept VIA12 has too little M2, patched where
# they can be; kept_shapes gives each net's kept shapes
proc patch_small_pads { block routed_nets kept_shapes } {
  set m2_min_area [expr { round([[$::tech findLayer M2] getArea] * $::dbu * $::dbu) }]
  set m2_width [[$::tech findLayer M2] getWidth]
  set small_pads {}
  foreach name $routed_nets {
    set wire [[$block findNet $name] getWire]
    if { $wire == "NULL" } {
      continue
    }
    set net_shapes [wire_shapes $wire]
    set m2_boxes [lsearch -all -inline -index 0 [concat {*}[lmap shape $net_shapes { shape_boxes $shape }]] M2]
    foreach shape $net_shapes {
      if { [lindex $shape 0] != "via" || [lindex $shape 1] != "tech" || [lindex $shape 2] != "VIA12"
           || $shape ni [dict get $kept_shapes $name] } {
        continue
      }
      # the M2 boxes of the net that touch the via's M2, one through another
      set group [lsearch -all -inline -index 0 [shape_boxes $shape] M2]
      set growing 1
      while { $growing } {
        set growing 0
        foreach box $m2_boxes {
          if { $box ni $group && [touching [list $box] $group] } {
            lappend group $box
            set growing 1
          }
        }
      }
      set area [union_area $group]
      if { $area >= $m2_min_area } {
        continue
      }
      set xl [tcl::mathfunc::min {*}[lmap box $group { lindex $box 1 }]]
      set yl [tcl::mathfunc::min {*}[lmap box $group { lindex $box 2 }]]
      set xh [tcl::mathfunc::max {*}[lmap box $group { lindex $box 3 }]]
      set yh [tcl::mathfunc::max {*}[lmap box $group { lindex $box 4 }]]
      lappend small_pads [list $name $shape [list M2 $xl $yl $xh $yh] $area $group]
    }
  }
  set patched 0
  if { $small_pads != {} } {
    # every other net's M2 around the pads, special wiring too
    set pad_windows [lmap pad $small_pads {
      lassign [lindex $pad 2] - xl yl xh yh
      list M2 [expr { $xl - $::dbu / 10 }] [expr { $yl - $::dbu / 10 }] [expr { $xh + $::dbu / 10 }] [expr { $yh + $::dbu / 10 }]
    }]
    set around [lindex [wire_scan $block $pad_windows] 1]
    foreach net [$block getNets] {
      if { ![$net isSpecial] } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set layer [$sbox getTechLayer]
          if { $layer != "NULL" && [$layer getName] == "M2" } {
            set box [list M2 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if { [touching [list $box] $pad_windows] } {
              lappend around [list [$net getName] $box]
            }
          }
        }
      }
    }
    foreach pad $small_pads {
      lassign $pad name via box area group
      lassign $box - xl yl xh yh
      set net [$block findNet $name]
      if { $yh - $yl != $m2_width || ![covered $box $group] } {
        utl::info FLW 1074 "$name: M2 of $area nm2 at $box is not one track wide, not patched"
        continue
      }
      set others [lmap item $around {
        expr { [lindex $item 0] == $name || [lindex $item 1 0] != "M2" ? [continue] : [lindex $item 1] }
      }]
      set length [expr { ($m2_min_area + $m2_width - 1) / $m2_width }]
      set extra [expr { $length - ($xh - $xl) }]
      set half [expr { $extra / 2 }]
      lassign $via - - - x y
      set done 0
      foreach { side west east } [list "both sides" $half [expr { $extra - $half }] east 0 $extra west $extra 0] {
        set patch_box [list M2 [expr { $xl - $west }] $yl [expr { $xh + $east }] $yh]
        if { [patch_clear $patch_box $others] } {
          set patch [list patch M2 $x $y [expr { $xl - $west - $x }] [expr { $yl - $y }] [expr { $xh + $east - $x }] [expr { $yh - $y }]]
          write_wire $net [concat [wire_shapes [$net getWire]] [list $patch]]
          utl::info FLW 1072 "$name: M2 of $area nm2 at $box patched to $length nm on $side"
          incr patched
          set done 1
          break
        }
      }
      if { !$done } {
        utl::info FLW 1074 "$name: M2 of $area nm2 at $box has no side for a patch clear of other nets, not patched"
      }
    }
  }
  utl::info FLW 1076 "[llength $small_pads] kept VIA12s with M2 under the minimum area, $patched patched"
  return $patched
}
patch_small_pads $block $routed_nets $kept_shapes

# Windows of the shapes that came or went, for the DRC check of b0_drc.tcl,
# and the changed nets, which that check does not count as held
set moved_boxes {}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  set now [expr { $wire == "NULL" ? {} : [wire_shapes $wire] }]
  set before [dict get $a0_shapes $name]
  foreach shape [concat $now $before] {
    if { ($shape in $now) != ($shape in $before) } {
      lappend moved_boxes {*}[shape_boxes $shape]
    }
  }
}
set windows {}
foreach box $moved_boxes {
  lassign $box - xl yl xh yh
  lappend windows [list [expr { $xl - $dbu }] [expr { $yl - $dbu }] [expr { $xh + $dbu }] [expr { $yh + $dbu }]]
}
set merging 1
while { $merging } {
  set merging 0
  set merged {}
  foreach window $windows {
    lassign $window xl yl xh yh
    set joined 0
    for { set i 0 } { $i < [llength $merged] } { incr i } {
      lassign [lindex $merged $i] mxl myl mxh myh
      if { $xl <= $mxh && $mxl <= $xh && $yl <= $myh && $myl <= $yh } {
        lset merged $i [list [expr { min($xl, $mxl) }] [expr { min($yl, $myl) }] [expr { max($xh, $mxh) }] [expr { max($yh, $myh) }]]
        set joined 1
        set merging 1
        break
      }
    }
    if { !$joined } {
      lappend merged $window
    }
  }
  set windows $merged
}
set file [open $::env(RESULTS_DIR)/7_b0_windows.txt w]
puts $file [join $windows "\n"]
close $file
set file [open $::env(RESULTS_DIR)/7_b0_changed.txt w]
puts $file [join $changed "\n"]
close $file
set file [open $::env(RESULTS_DIR)/7_b0_reducible.txt w]
puts $file [join [lmap name $changed { expr { [dict exists $start_pins $name] && $name ni $ripped ? $name : [continue] } }] "\n"]
close $file
utl::info FLW 1044 "[llength $windows] windows around [llength $moved_boxes] shapes that came or went"
utl::info FLW 1041 "$redundant VIA12s of the router on pins that kept shapes already join taken out"
utl::info FLW 1043 "$lone kept vias whose upper metal touches nothing taken out"

set file [open $::env(RESULTS_DIR)/7_b0_route.txt]
lassign [read $file] violations route_seconds
close $file

# Every routed net must join all its pins
proc net_joined { net } {
  set items {}
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [llength $items]
    lappend items [pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [llength $items]
    lappend items $boxes
  }
  if { [llength $pins] < 2 } {
    return 1
  }
  if { [$net getWire] != "NULL" } {
    foreach shape [wire_shapes [$net getWire]] {
      lappend items [shape_boxes $shape]
    }
  }
  set reached [lrange $pins 0 0]
  set queue $reached
  while { $queue != {} } {
    set queue [lassign $queue index]
    for { set other 0 } { $other < [llength $items] } { incr other } {
      if { $other ni $reached && [touching [lindex $items $index] [lindex $items $other]] } {
        lappend reached $other
        lappend queue $other
      }
    }
  }
  foreach pin $pins {
    if { $pin ni $reached } {
      return 0
    }
  }
  return 1
}

set failures {}
set open_nets [lmap name $changed { expr { [net_joined [$block findNet $name]] ? [continue] : $name } }]
if { $open_nets != {} } {
  lappend failures "nets left open after routing: $open_nets"
}
utl::info FLW 1022 "[llength $routed_nets] nets routed in $route_seconds s on M2 to M7, $violations routing violations left"
if { $violations > 0 } {
  lappend failures "$violations routing violations, listed in 7_b0_eco_drc.rpt"
}

# A wire's M1 box that came or went leaves M1 as it was only where the
# cells' own M1 covers it
set cell_bins [dict create]
set bin [expr { 5 * $dbu }]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for { set i [expr { [$box xMin] / $bin }] } { $i <= [$box xMax] / $bin } { incr i } {
    for { set j [expr { [$box yMin] / $bin }] } { $j <= [$box yMax] / $bin } { incr j } {
      dict lappend cell_bins $i,$j $inst
    }
  }
}

proc cell_m1 { box } {
  lassign $box - xl yl xh yh
  set insts {}
  for { set i [expr { $xl / $::bin }] } { $i <= $xh / $::bin } { incr i } {
    for { set j [expr { $yl / $::bin }] } { $j <= $yh / $::bin } { incr j } {
      if { [dict exists $::cell_bins $i,$j] } {
        lappend insts {*}[dict get $::cell_bins $i,$j]
      }
    }
  }
  set boxes {}
  foreach inst [lsort -unique $insts] {
    foreach iterm [$inst getITerms] {
      lappend boxes {*}[lsearch -all -inline -index 0 [pin_boxes $iterm] M1]
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      if { [$obstruction getTechLayer] != "NULL" && [[$obstruction getTechLayer] getName] == "M1" } {
        lappend boxes [placed_box $inst $obstruction]
      }
    }
  }
  return $boxes
}

set end_m1 [lindex [wire_scan $block {}] 0]

# A revision made on another revision's database (ECO_M1_DB, A0's final
# database for B1) compares its M1 with A0's, so that what each revision
# left in M1 is judged again
if { [info exists ::env(ECO_M1_DB)] } {
  set m1_db [odb::dbDatabase_create]
  odb::read_db $m1_db $::env(ECO_M1_DB)
  set own_block $block
  set block [[$m1_db getChip] getBlock]
  set start_m1 [lindex [wire_scan $block {}] 0]
  set block $own_block
  utl::info FLW 1045 "M1 compared with [file tail $::env(ECO_M1_DB)]"
}
set differences {}
set outside {}
foreach box [lsort -unique [concat [dict keys $start_m1] [dict keys $end_m1]]] {
  set before [expr { [dict exists $start_m1 $box] ? [dict get $start_m1 $box] : 0 }]
  set after [expr { [dict exists $end_m1 $box] ? [dict get $end_m1 $box] : 0 }]
  if { $after == $before } {
    continue
  }
  set line "$box: $before in A0, $after in $revision"
  if { ![covered $box [cell_m1 $box]] } {
    append line ", outside the cells' M1"
    lappend outside $box
  }
  lappend differences $line
}
set file [open $::env(REPORTS_DIR)/7_b0_eco_m1.rpt w]
puts $file [join $differences "\n"]
close $file
utl::info FLW 1031 "[llength $differences] M1 wire boxes came or went, [llength $outside] of them outside the cells' M1"
if { $outside != {} } {
  lappend failures "[llength $outside] M1 wire boxes that came or went lie outside the cells' M1, listed in 7_b0_eco_m1.rpt"
}

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/7_b0_eco_antenna.log]
if { $antenna_nets > 0 } {
  lappend failures "$antenna_nets nets break the antenna rule, listed in 7_b0_eco_antenna.log"
}

foreach inst $::untouched_insts {
  $inst setDoNotTouch 1
}
foreach net $::untouched_nets {
  $net setDoNotTouch 1
}

# Results for the flow's final report
# They are written before the extraction, which rewrites every wire in its
# own order and moves line ends, and even when a check above failed, for
# inspection. The step then fails and the flow stops.
check_instances $block $start_instances
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing of the changed paths
# The new layout is extracted with the flow's rules and written as SPEF. The
# changed paths are then timed by flow/scripts/b0_timing.tcl, one corner a
# session (SS for setup and hold, FF for hold), since with both corners
# loaded this session's hold at FF read -5.7 ps on run r18's B0 where
# sign-off, which times one corner at a time, read +1.2 ps. The paths are
# passed by pin name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_b0_eco.spef

set file [open $::env(RESULTS_DIR)/7_b0_eco_paths.tcl w]
puts $file "# Changed paths of $revision, written by flow/scripts/b0_eco.tcl for b0_timing.tcl"
puts $file [list set ::b0_paths $changed_paths]
puts $file [list set ::b0_reports $changed_reports]
close $file

set timing_failed {}
foreach corner { slow fast } {
  if { [catch { exec env B0_TIMING_CORNER=$corner openroad -no_init -exit \
                  [file join [file dirname [info script]] b0_timing.tcl] \
                  > $::env(LOG_DIR)/7_b0_timing_$corner.log 2>@1 } message] } {
    lappend timing_failed $corner
  }
}
if { $timing_failed != {} } {
  lappend failures "the changed paths could not be timed at [join $timing_failed {, }]\
    (see 7_b0_timing_*.log)"
} else {
  set report [open $::env(REPORTS_DIR)/7_b0_eco_timing.rpt w]
  puts $report "# Worst slack in ps of each changed path, one corner a session"
  puts $report [format "%-64s %10s %10s %10s" path "setup SS" "hold SS" "hold FF"]
  set columns [dict create]
  foreach corner { slow fast } {
    set log [open $::env(LOG_DIR)/7_b0_timing_$corner.log]
    foreach line [split [read $log] "\n"] {
      if { [regexp {^B0 PATH (\d+) (\S+) (\S+)$} $line -> index setup hold] } {
        dict set columns $corner $index [list $setup $hold]
      }
    }
    close $log
  }
  set index 0
  foreach { label arguments } $changed_paths {
    if { ![dict exists $columns slow $index] || ![dict exists $columns fast $index] } {
      lappend failures "no timing for path $label"
      incr index
      continue
    }
    lassign [dict get $columns slow $index] setup_ss hold_ss
    lassign [dict get $columns fast $index] - hold_ff
    set line [format "%-64s %10s %10s %10s" $label $setup_ss $hold_ss $hold_ff]
    puts $report $line
    puts "$revision timing (ps): $line"
    incr index
  }
  close $report
  foreach corner { slow fast } {
    exec sed -n {/^B0 REPORT BEGIN/,/^B0 REPORT END/p} $::env(LOG_DIR)/7_b0_timing_$corner.log \
      >> $::env(REPORTS_DIR)/7_b0_eco_timing.rpt
  }
}

if { $failures != {} } {
  utl::error FLW 1030 "$revision failed its checks: [join $failures {; }]"
}
