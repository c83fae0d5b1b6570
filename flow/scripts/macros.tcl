# SRAM placement

# Eight macros in two rows of four at the east end of the core, one row flush
# with the south edge and one with the north edge. Within a row the macros form
# mirrored pairs whose pin edges face each other across a shared channel:
#   [MY pins>] channel [<pins R0][MY pins>] channel [<pins R0]|east edge
# Pins sit on each macro's west edge in R0, so MY turns them to the east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]

set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    lappend names [$inst getName]
  }
}
if { [llength $names] != 8 } {
  utl::error FLW 910 "Expected 8 fakeram_256x64 instances, found [llength $names]"
}
set macros [lmap name [lsort -dictionary $names] { $block findInst $name }]

set master [[lindex $macros 0] getMaster]
set macro_width [expr { double([$master getWidth]) / $dbu }]
set macro_height [expr { double([$master getHeight]) / $dbu }]
set channel $::env(CHANNEL_WIDTH)
set halo $::env(MACRO_HALO)

# Column positions from the east edge westwards
set row_width [expr { 4 * $macro_width + 2 * $channel }]
set row_lx [expr { $core_ux - $row_width }]
set columns [list \
  [list $row_lx MY] \
  [list [expr { $row_lx + $macro_width + $channel }] R0] \
  [list [expr { $row_lx + 2 * $macro_width + $channel }] MY] \
  [list [expr { $core_ux - $macro_width }] R0]]

set south_y $core_ly
set north_y [expr { $core_uy - $macro_height }]

proc grid_round { value } {
  return [expr { round($value * 1000.0) / 1000.0 }]
}

# First four macros in the south row, last four in the north row
set index 0
foreach inst $macros {
  lassign [lindex $columns [expr { $index % 4 }]] x orient
  set y [expr { $index < 4 ? $south_y : $north_y }]
  place_macro -macro_name [$inst getName] -location [list [grid_round $x] [grid_round $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo_dbu [expr { round($halo * $dbu) }]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  incr index
}

# Soft blockages over the channel mouths, so that global placement keeps the
# mouths free for the wires into the channel
set mouth_depth 6.0
foreach column { 0 2 } {
  set channel_lx [expr { [lindex [lindex $columns $column] 0] + $macro_width }]
  set channel_ux [expr { $channel_lx + $channel }]
  foreach { mouth_ly mouth_uy } [list \
    [expr { $south_y + $macro_height - $mouth_depth }] [expr { $south_y + $macro_height + $halo }] \
    [expr { $north_y - $halo }] [expr { $north_y + $mouth_depth }]] {
    set blockage [odb::dbBlockage_create $block \
      [expr { round($channel_lx * $dbu) }] [expr { round($mouth_ly * $dbu) }] \
      [expr { round($channel_ux * $dbu) }] [expr { round($mouth_uy * $dbu) }]]
    $blockage setSoft
  }
}

# Report
set middle_ly [expr { $south_y + $macro_height }]
set middle_uy $north_y
puts [format "SRAM rows: x %.3f to %.3f um, channels %.3f um, middle band y %.3f to %.3f um (%.3f um)" \
  $row_lx $core_ux $channel $middle_ly $middle_uy [expr { $middle_uy - $middle_ly }]]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "  %-24s %-3s x %8.3f to %8.3f  y %8.3f to %8.3f" [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] \
    [expr { double([$box yMin]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
