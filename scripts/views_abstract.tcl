# LEF abstract and pin order of a final database

read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Signal pins by die edge
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  # Every signal pin is one rectangle on the die edge, so anything else stops
  # the table rather than being written with a guessed position.
  if { [llength $boxes] != 1 } {
    error "pin [$bterm getName] has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  if { [$box xMin] == [$die xMin] } {
    set edge west
    set along [$box yMin]
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
    set along [$box yMin]
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
    set along [$box xMin]
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
    set along [$box xMin]
  } else {
    error "pin [$bterm getName] is not on the die edge"
  }
  lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Order runs south to north on the west and east edges and west to east on
# the north and south edges.
set table [open $::env(VIEWS_PINS) w]
puts $table "pin,direction,edge,order,layer,x_um,y_um,width_um,height_um"
foreach edge {west east north south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x0 y0 x1 y1
    incr order
    puts $table [format "%s,%s,%s,%d,%s,%.4f,%.4f,%.4f,%.4f" $name $direction $edge $order $layer \
      [expr { ($x0 + $x1) / 2.0 / $dbu }] [expr { ($y0 + $y1) / 2.0 / $dbu }] \
      [expr { ($x1 - $x0) / double($dbu) }] [expr { ($y1 - $y0) / double($dbu) }]]
  }
  puts "pins on the $edge edge: $order"
}
close $table
