# Layout picture of the placed design

read_db $::env(RESULTS_DIR)/3_place.odb

# Supply straps would hide the cells, so only signal layers are drawn
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr { $height / 1200 }] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
