# Pin regions by edge, applied by the flow's place_pins that follows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set core_middle [expr { ($core_ly + $core_uy) / 2 }]
set halo $::env(MACRO_HALO)

proc ports_matching { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { $names == {} } {
    utl::error FLW 930 "No port matches $pattern"
  }
  return $names
}

proc region { side low high } {
  return [format "%s:%.3f-%.3f" $side $low $high]
}

# SRAM rows and the middle band between them
set row_lx $core_ux
set south_top $core_ly
set north_bottom $core_uy
set macro_area 0.0
set macro_moment 0.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set lx [expr { double([$box xMin]) / $dbu }]
  set ly [expr { double([$box yMin]) / $dbu }]
  set ux [expr { double([$box xMax]) / $dbu }]
  set uy [expr { double([$box yMax]) / $dbu }]
  set row_lx [expr { min($row_lx, $lx) }]
  if { $ly < $core_middle } {
    set south_top [expr { max($south_top, $uy) }]
  } else {
    set north_bottom [expr { min($north_bottom, $ly) }]
  }
  set area [expr { ($ux - $lx) * ($uy - $ly) }]
  set macro_area [expr { $macro_area + $area }]
  set macro_moment [expr { $macro_moment + $area * ($lx + $ux) / 2 }]
}

# West: lanes from south to north, transaction events between lanes 1 and 2,
# which puts them nearest the stream array's capture and restore roots
set event_height 4.0
set lane_height [expr { ($core_uy - $core_ly - $event_height) / 4 }]
set y $core_ly
foreach group { lane0_* lane1_* txn_* lane2_* lane3_* } {
  set height [expr { $group == "txn_*" ? $event_height : $lane_height }]
  set_io_pin_constraint -pin_names [ports_matching $block $group] \
    -region [region left $y [expr { $y + $height }]]
  set y [expr { $y + $height }]
}

# East: trace output and credits within the middle band
set band_ly [expr { $south_top + $halo }]
set band_uy [expr { $north_bottom - $halo }]
set_io_pin_constraint -pin_names [concat [ports_matching $block trace_*] credit_return] \
  -region [region right $band_ly $band_uy]

# North: the ring, west of the SRAM row
set_io_pin_constraint -pin_names [ports_matching $block ring_*] \
  -region [region top $core_lx [expr { $row_lx - $halo }]]

# South: clk_core at the centre of the standard-cell area, then the other
# clock, resets and scan west of the SRAM row
set core_area [expr { ($core_ux - $core_lx) * ($core_uy - $core_ly) }]
set cell_centre [expr { ($core_area * ($core_lx + $core_ux) / 2 - $macro_moment) \
  / ($core_area - $macro_area) }]
set_io_pin_constraint -pin_names clk_core \
  -region [region bottom [expr { $cell_centre - 0.5 }] [expr { $cell_centre + 0.5 }]]
set_io_pin_constraint \
  -pin_names [concat clk_ring rst_core_n rst_ring_n [ports_matching $block scan_*]] \
  -region [region bottom $core_lx [expr { $row_lx - $halo }]]

puts [format "Pins: lanes %.3f um each on the west edge, middle band y %.3f to %.3f um, clk_core at x %.3f um" \
  $lane_height $band_ly $band_uy $cell_centre]
