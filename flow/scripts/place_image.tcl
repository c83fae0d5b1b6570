# Layout picture of a stage's database, the placed one by default

set stage 3_place
if { [info exists ::env(IMAGE_STAGE)] } {
  set stage $::env(IMAGE_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Changed nets alone
# IMAGE_NETS names a file whose lines start with a net name. Selection needs
# the GUI, so the wires of every other signal net are taken up in memory
# instead, and the picture shows the cells with only those nets' wires.
if { [info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) != "" } {
  set keep {}
  set file [open $::env(IMAGE_NETS)]
  foreach line [split [read $file] "\n"] {
    set name [lindex $line 0]
    if { $name != "" && [string index $name 0] != "#" } {
      dict set keep $name 1
    }
  }
  close $file
  set block [ord::get_db_block]
  set found 0
  foreach name [dict keys $keep] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      utl::error FLW 1125 "$name in $::env(IMAGE_NETS) is no routed net of the database"
    }
    incr found
  }
  if { $found == 0 } {
    utl::error FLW 1126 "No net named in $::env(IMAGE_NETS)"
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![dict exists $keep [$net getName]] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1127 "Picture with the wires of $found nets"
}

# Supply straps would hide the cells, so only signal layers are drawn
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr { $height / 1200 }] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
