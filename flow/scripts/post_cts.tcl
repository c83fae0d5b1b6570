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

# One buffer behind each clock gate
# The tree builder stops splitting a net at 15 sinks, so behind each gate of
# 16 registers it puts a root buffer and two leaf buffers of eight. The root
# buffer alone drives the 16 clock pins within the slew limit, so the leaf
# buffers are taken out and their registers hung on the root buffer's net:
# 1,460 cells fewer, one level less on the gated branches, and 0.7 mW less
# on run r20's trial tree (plan, Clock tree).
set collapsed 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  if { $gclk == "NULL" } {
    continue
  }
  set roots [lmap iterm [$gclk getITerms] {
    expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] }
  }]
  if { [llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]] } {
    continue
  }
  set top [[[lindex $roots 0] findITerm Y] getNet]
  set leaves {}
  set sinks {}
  foreach iterm [$top getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match BUF* [[$load getMaster] getName]] } {
      lappend leaves $load
    }
  }
  # Only leaf buffers whose loads are all registers are taken out
  set ok 1
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        if { ![is_core_register_clock $iterm] } {
          set ok 0
        }
        lappend sinks $iterm
      }
    }
  }
  if { !$ok || [llength $leaves] == 0 } {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $top
  }
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr collapsed
  }
}
utl::info FLW 980 "$collapsed leaf buffers behind clock gates taken out"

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
# Each SRAM clock pin (25 fF) gets a BUFx12f on the parent of its nearest
# ungated leaf buffer, 3 um outside the pin edge, in the channel. A copy of
# the register leaves' BUFx6f would take about 13 ps longer at SS on that
# load than the leaves beside it (plan, Clock tree), which would make the
# SRAMs the latest sinks and cost hold buffers on their inputs.
set ::sram_leaf_master BUFx12f_ASAP7_75t_SL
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

  set master [[ord::get_db] findMaster $::sram_leaf_master]
  if { $master == "NULL" } {
    utl::error FLW 978 "No master $::sram_leaf_master for the SRAM leaf buffers"
  }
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
# Ring clock tree in LVT
# The tree builder takes one buffer list for both clocks. clk_ring runs at
# 10 ns and its 854 registers need no SLVT, which counts in the SLVT share,
# so its buffers and inverters become their LVT twins, which keep the
# footprint.
set swapped 0
set frontier [list [[$block findBTerm clk_ring] getNet]]
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { ![regexp {^(BUF|INV|CKINV)} $name] } {
        continue
      }
      if { [regsub {_SL$} $name {_L} twin] } {
        set master [[ord::get_db] findMaster $twin]
        if { $master != "NULL" } {
          $inst swapMaster $master
          incr swapped
        }
      }
      set out [[$inst findITerm Y] getNet]
      if { $out != "NULL" } {
        lappend next $out
      }
    }
  }
  set frontier $next
}
utl::info FLW 979 "$swapped clk_ring tree cells moved to LVT"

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
# CLOCK_SPACING_RULE selects the nets:
#   0  none
#   1  every clock net: detailed routing's violations doubled in run r14
#   2  the nets of clk_core that toggle at the full rate and are not leaves:
#      the trunk and the gate drivers, ahead of the clock gates, whose
#      loads are all buffers, inverters or clock gates of the tree; not the
#      nets into registers or SRAMs, nor any net behind a gate, nor clk_ring
#      (100 MHz)
if { $::env(CLOCK_SPACING_RULE) != 0 } {
  create_ndr -name clock_double_spacing \
    -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  if { $::env(CLOCK_SPACING_RULE) == 1 } {
    assign_ndr -ndr clock_double_spacing -all_clocks
  } else {
    # Walk down from the port through buffers and inverters only, so that
    # nothing behind a clock gate is reached
    set ruled 0
    set frontier [list [[$block findBTerm clk_core] getNet]]
    while { [llength $frontier] > 0 } {
      set next {}
      foreach net $frontier {
        set upper 1
        set loads 0
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          incr loads
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if { [regexp {^(BUF|INV|CKINV)} $master] } {
            set out [[$inst findITerm Y] getNet]
            if { $out != "NULL" } {
              lappend next $out
            }
          } elseif { ![string match ICG* $master] || [[$iterm getMTerm] getName] != "CLK" } {
            set upper 0
          }
        }
        if { $loads > 0 && $upper } {
          $net setNonDefaultRule [$block findNonDefaultRule clock_double_spacing]
          incr ruled
        }
      }
      set frontier $next
    }
    utl::info FLW 981 "Clock spacing rule on $ruled nets of the trunk and the gate drivers"
  }
}
