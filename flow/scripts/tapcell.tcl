# Taps and end caps

set halo $::env(MACRO_HALO)
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Every row segment must hold a tap, or cells on it fail the tap rule
set block [ord::get_db_block]
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TAP_CELL_NAME) } {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}

set rows 0
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if { [dict exists $taps_by_y [$box yMin]] } {
    foreach x [dict get $taps_by_y [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set found 1
        break
      }
    }
  }
  if { !$found } {
    utl::warn FLW 920 "Row [$row getName] has no tap"
    incr untapped
  }
  incr rows
}
if { $untapped > 0 } {
  utl::error FLW 921 "$untapped of $rows rows have no tap"
}
utl::info FLW 922 "$rows rows, [dict size $taps_by_y] tapped row heights"
