# Before the clock tree

# The platform estimates clock wires at 51 ohm/um, and M5 has 19. The tree is
# built and judged against M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocked them well
# ahead of the registers. Their clock pins leave the clock net here, and
# post_cts.tcl hangs each on a leaf buffer of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 970 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
