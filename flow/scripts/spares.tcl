# Spare cell islands, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# The islands take the flavour of the tie cells, which is the flops' flavour
set vt L
if { [info exists ::env(TIELO_CELL_AND_PORT)] } {
  regexp {_ASAP7_75t_(\w+)} [lindex $::env(TIELO_CELL_AND_PORT) 0] -> vt
}

# Island contents
# ASAP7 has no MUX2, so AO22 with an inverter of the island serves as one.
set island_cells {
  NAND2x1 4 NOR2x1 4 INVx1 4 AOI21x1 3 OAI21x1 3 AO22x1 3 XOR2x1 2 BUFx2 3 SDFHx1 4
}
set pitch 28.0
set reach 20.0
set pitch_dbu [expr { round($pitch * $dbu) }]
set reach_dbu [expr { round($reach * $dbu) }]

# Keep-outs: macros with their halos, where no island can stand
set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr { $halo == "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) }]
  lappend keepouts [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
}

proc blocked { x y } {
  upvar keepouts keepouts
  foreach box $keepouts {
    lassign $box lx ly ux uy
    if { $x > $lx && $x < $ux && $y > $ly && $y < $uy } {
      return 1
    }
  }
  return 0
}

# Island sites
# A square grid of pitch p leaves no point farther than p/sqrt(2) from a site,
# 19.8 um at 28 um. Sites that fall on a macro move to the nearest free point,
# which is in a channel or beside the macro row.
set sites {}
set columns [expr { int(ceil(double($core_ux - $core_lx) / $pitch_dbu)) }]
set rows [expr { int(ceil(double($core_uy - $core_ly) / $pitch_dbu)) }]
set step_x [expr { double($core_ux - $core_lx) / $columns }]
set step_y [expr { double($core_uy - $core_ly) / $rows }]
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    lappend sites [list [expr { round($core_lx + ($column + 0.5) * $step_x) }] \
      [expr { round($core_ly + ($row + 0.5) * $step_y) }]]
  }
}

proc free_site { x y } {
  upvar keepouts keepouts core_lx core_lx core_ly core_ly core_ux core_ux core_uy core_uy dbu dbu
  if { ![blocked $x $y] } {
    return [list $x $y]
  }
  set step [expr { round(0.5 * $dbu) }]
  for { set radius $step } { $radius < 60 * $dbu } { incr radius $step } {
    foreach { dx dy } { 1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1 } {
      set nx [expr { $x + $dx * $radius }]
      set ny [expr { $y + $dy * $radius }]
      if { $nx < $core_lx || $nx > $core_ux || $ny < $core_ly || $ny > $core_uy } {
        continue
      }
      if { ![blocked $nx $ny] } {
        return [list $nx $ny]
      }
    }
  }
  return {}
}

set placed_sites {}
set moved {}
foreach site $sites {
  set free [free_site {*}$site]
  if { $free == $site } {
    lappend placed_sites $free
  } elseif { $free != {} } {
    lappend moved $free
  }
}

# A moved site is kept only where no other island is near
foreach site $moved {
  lassign $site x y
  set near 0
  foreach other $placed_sites {
    if { hypot($x - [lindex $other 0], $y - [lindex $other 1]) < 0.6 * $pitch_dbu } {
      set near 1
      break
    }
  }
  if { !$near } {
    lappend placed_sites $site
  }
}

# One island beside the capture and restore root, for the B0 select change
set root_x 0
set root_y 0
set root_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match *begin_accepted* $name] || [string match *abort_accepted* $name] } {
    lassign [$inst getLocation] x y
    set root_x [expr { $root_x + $x }]
    set root_y [expr { $root_y + $y }]
    incr root_count
  }
}
if { $root_count == 0 } {
  utl::error FLW 950 "No begin_accepted or abort_accepted register found for the capture root island"
}
set root_site [free_site [expr { round(double($root_x) / $root_count) }] [expr { round(double($root_y) / $root_count) }]]
lappend placed_sites $root_site

# SRAM pin edges
# Each pin edge must be within reach of a spare cell. Points along the edge
# that no site covers get an island of their own in front of the pins.
proc nearest { x y } {
  upvar placed_sites placed_sites
  set best 1e30
  foreach site $placed_sites {
    lassign $site sx sy
    set best [expr { min($best, hypot($x - $sx, $y - $sy)) }]
  }
  return $best
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set pin_lx 1e30
  set pin_ux -1e30
  set pin_ly 1e30
  set pin_uy -1e30
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set pin_lx [expr { min($pin_lx, [$box xMin]) }]
    set pin_ux [expr { max($pin_ux, [$box xMax]) }]
    set pin_ly [expr { min($pin_ly, [$box yMin]) }]
    set pin_uy [expr { max($pin_uy, [$box yMax]) }]
  }
  set box [$inst getBBox]
  set facing_east [expr { abs($pin_ux - [$box xMax]) < abs($pin_lx - [$box xMin]) }]
  set edge_x [expr { $facing_east ? [$box xMax] : [$box xMin] }]
  for { set y $pin_ly } { $y <= $pin_uy } { incr y [expr { round(1.0 * $dbu) }] } {
    if { [nearest $edge_x $y] > $reach_dbu - 2 * $dbu } {
      set offset [expr { ($facing_east ? 1 : -1) * round(4.0 * $dbu) }]
      set site [free_site [expr { $edge_x + $offset }] [expr { min($y + 8 * $dbu, $pin_uy) }]]
      if { $site != {} } {
        lappend placed_sites $site
      }
    }
  }
}

# Tie and clock nets
set clock_net [[$block findBTerm clk_core] getNet]
if { $clock_net == "NULL" } {
  utl::error FLW 951 "clk_core has no net to clock the spare flops"
}

# Islands
# Cells go in rows of up to ten, one site row apart, around the island's site.
# Scan pins of the flops stay open for stitching. Gates get dont_touch so
# that repair keeps them. The flops stay free, because
# the clock tree builder stops on a dont_touch sink (ODB-0370).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set island 0

# Supplies are joined here, because global_connect later passes over
# dont_touch instances and would leave the spare gates unpowered.
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
proc connect_supplies { inst supply_nets } {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { [dict exists $supply_nets $type] } {
      $iterm connect [dict get $supply_nets $type]
    }
  }
}

set spare_count 0
foreach site $placed_sites {
  lassign $site x y
  set prefix [format "spare_%02d" $island]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  connect_supplies $tie $supply_nets
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set slot 1
  set offset_x 0
  foreach { cell count } $island_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if { $master == "NULL" } {
      utl::error FLW 952 "Spare master ${cell}_ASAP7_75t_$vt not found"
    }
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]_$index]
      connect_supplies $inst $supply_nets
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni { SIGNAL CLOCK } || [$mterm getIoType] != "INPUT" } {
          continue
        }
        if { [$mterm getName] == "CLK" } {
          [$inst findITerm CLK] connect $clock_net
        } elseif { [$mterm getName] in { SI SE } } {
          continue
        } else {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      if { $cell != "SDFHx1" } {
        $inst setDoNotTouch 1
      }
      set row [expr { $slot / 10 }]
      if { $slot % 10 == 0 } {
        set offset_x 0
      }
      $inst setLocation [expr { $x + $offset_x }] [expr { $y + ($row - 1) * $row_height }]
      $inst setPlacementStatus PLACED
      set offset_x [expr { $offset_x + [$master getWidth] }]
      incr slot
      incr spare_count
    }
  }
  $tie_net setDoNotTouch 1
  incr island
}

# Report
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr instances
}
set root_distance [expr { hypot([lindex $root_site 0] - double($root_x) / $root_count, \
  [lindex $root_site 1] - double($root_y) / $root_count) / $dbu }]
utl::info FLW 953 [format "Spare islands: %d, %d cells, %.2f%% of %d standard cells; capture root island %.1f um from its registers" \
  $island $spare_count [expr { 100.0 * $spare_count / $instances }] $instances $root_distance]
