# After the clock tree: SRAM leaf buffers, timing repair, clock routing rule

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_core_register_clock { iterm } {
  set pin [get_pins -quiet [$iterm getName]]
  if { $pin == "" || ![get_property $pin is_register_clock] } {
    return 0
  }
  return [expr { "clk_core" in [lmap clock [get_property $pin clocks] { get_name $clock }] }]
}

# A net behind a clock gate must not clock an SRAM
proc ungated { net root } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    if { $net == $root } {
      return 1
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Delay buffers at the root
# The tree builder balances the register tree against the clock gates' tree
# with delay buffers. The one it puts on the port net delays every ungated
# register by about 35 ps, although the gated branches already arrive earlier
# (run r08), so delay buffers driven by the port are taken out again.
set root [[$block findBTerm clk_core] getNet]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if { ![string match delaybuf_* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if { [$load getInst] != $inst } {
      $load disconnect
      $load connect $root
    }
  }
  utl::info FLW 973 "[$inst getName] taken off the clock port"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Leaf nets of the register tree and the nets that feed their buffers
# A leaf net drives register clock pins. Its buffer's input net is a parent,
# and each SRAM gets a new buffer on a parent, beside the leaf buffers there.
set parents [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || $net == $root } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_core_register_clock $iterm] } {
      set leaf 1
      break
    }
  }
  if { !$leaf } {
    continue
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if { $input == "NULL" || ![ungated [$input getNet] $root] } {
    continue
  }
  dict lappend parents [[$input getNet] getName] $buffer
}
if { [dict size $parents] == 0 } {
  utl::error FLW 971 "No buffered leaf nets found on the clock tree"
}

# SRAM leaf buffers
# The buffer takes the master of its nearest sibling, so that it adds the
# same delay as the leaf buffers beside it, and stands 3 um outside the pin
# edge, in the channel.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name old_net
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set outward [expr { abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? 1 : -1 }]
  set site_x [expr { $pin_x + $outward * round(3.0 * $dbu) }]

  set best_distance 1e30
  foreach parent [dict keys $parents] {
    foreach sibling [dict get $parents $parent] {
      lassign [$sibling getLocation] x y
      set distance [expr { hypot($x - $site_x, $y - $pin_y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best_parent $parent
        set best_sibling $sibling
      }
    }
  }

  set master [$best_sibling getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set leaf_net [odb::dbNet_create $block clk_sram_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $best_parent]
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation [expr { $site_x - ($outward < 0 ? [$master getWidth] : 0) }] \
    [expr { $pin_y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 972 [format "%s/%s on %s (%s) from %s, sibling %.1f um away" $inst_name $pin_name \
    [$buffer getName] [$master getName] $best_parent [expr { $best_distance / $dbu }]]
  incr index
}
# Scan chains by clock leaf, and scan port buffers
source [file join [file dirname [info script]] scan_restitch.tcl]


global_connect
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Timing repair against the built tree
# Port budgets count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min

# Clock routing rule
# Every routing layer allows only the minimum width or five times it
# (LEF58_WIDTHTABLE), and the deck bars even multiples of the minimum on M4
# to M7, so clock nets keep the minimum width and get double spacing. The
# rule takes layer and spacing pairs in um; a "2*" form is refused with
# ODB-1009 and left clock nets at minimum spacing up to run r10.
# The rule is off by default (CLOCK_SPACING_RULE): on every clock net it
# doubled detailed routing's violations in run r14.
if { $::env(CLOCK_SPACING_RULE) } {
  create_ndr -name clock_double_spacing \
    -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  assign_ndr -ndr clock_double_spacing -all_clocks
}
