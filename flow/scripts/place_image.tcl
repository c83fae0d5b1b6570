# Layout picture of a stage's database, the placed one by default

set stage 3_place
if { [info exists ::env(IMAGE_STAGE)] } {
  set stage $::env(IMAGE_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Supply straps would hide the cells, so only signal layers are drawn
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr { $height / 1200 }] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
