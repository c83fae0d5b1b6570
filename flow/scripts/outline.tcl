# Core and die outline, set before the flow initialises the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]

# Cell and macro area, flops counted as their scan twins
proc master_area { master dbu } {
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^DFFHQN?x([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr { $scan_growth + [master_area $twin $dbu] - $area }]
    incr flop_count
  }
}

# Core outline
# The core height is kept to a multiple of 2.16 um, which is both a row
# height (0.27) and an M4 track pitch (0.048) multiple, so that macros flush
# with the south and north core edges keep their pins on track.
set grid [expr { 8 * $row_height }]
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(CORE_ASPECT)

set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master $dbu]

if { $::env(CORE_SIZE) != "" } {
  lassign $::env(CORE_SIZE) core_width core_height
  set tap_estimate 0.0
  puts "Outline: fixed by CORE_SIZE"
} else {
  set tap_estimate 0.0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set need [expr { ($cell_area + $scan_growth + $tap_estimate + $macro_area) / $utilization }]
    set core_height [expr { sqrt($need / $aspect) }]
    set core_width [expr { $need / $core_height }]
    set rows [expr { int($core_height / $row_height) }]
    set tap_estimate [expr { $rows * (ceil($core_width / 25.0) + 2) * $tap_area }]
  }
  set core_height [expr { ceil($core_height / $grid) * $grid }]
  set core_width [expr { ceil($core_width / $site_width) * $site_width }]
  puts "Outline: sized for [format %.0f [expr { 100 * $utilization }]]% utilization"
}

set margin [expr { round($::env(DIE_MARGIN) / $grid) * $grid }]
set core_lx $margin
set core_ly $margin
set core_ux [expr { $margin + $core_width }]
set core_uy [expr { $margin + $core_height }]
set die_ux [expr { $core_ux + $margin }]
set die_uy [expr { $core_uy + $margin }]

set core_area [expr { $core_width * $core_height }]
set used [expr { $cell_area + $scan_growth + $tap_estimate + $macro_area }]
puts [format "  standard cells      %9.1f um2 (%d flops, %.1f um2 more as scan flops)" \
  $cell_area $flop_count $scan_growth]
puts [format "  taps, estimated     %9.1f um2" $tap_estimate]
puts [format "  macros              %9.1f um2" $macro_area]
puts [format "  core                %9.3f x %.3f um = %.1f um2, aspect %.3f" \
  $core_width $core_height $core_area [expr { $core_width / $core_height }]]
puts [format "  die                 %9.3f x %.3f um" $die_ux $die_uy]
puts [format "  utilization         %9.1f %%" [expr { 100.0 * $used / $core_area }]]

set ::env(DIE_AREA) [list 0 0 $die_ux $die_uy]
set ::env(CORE_AREA) [list $core_lx $core_ly $core_ux $core_uy]
