# Hold left after routing, by Vt swaps on the data path, at the fast corner
source [file dirname [info script]]/eco_load.tcl

eco_load 7_3_clock.odb fast 7_2_hold.spef
eco_report "start, fast"

# Each endpoint under the margin has the SLVT cells of its worst path taken
# to LVT, from the endpoint back to the launching flop, until it meets the
# margin. The next step checks setup at the slow corner.
set margin [expr { [info exists ::env(ECO_HOLD_VT_MARGIN)] ? $::env(ECO_HOLD_VT_MARGIN) : 1 }]
set swapped 0
set short {}
foreach entry [short_endpoints min $margin] {
  lassign $entry endpoint cells
  foreach name [lreverse $cells] {
    if { [get_property [get_pins $endpoint] slack_min] >= $margin } {
      break
    }
    incr swapped [swap_flavour $name SL L]
  }
  set slack [get_property [get_pins $endpoint] slack_min]
  if { $slack < $margin } {
    lappend short "$endpoint [format %.2f $slack]"
  }
}
utl::info FLW 985 "$swapped cells swapped to LVT for hold"
foreach line $short {
  utl::warn FLW 986 "Hold still under $margin ps: $line"
}
eco_report "after Vt swaps, fast"

check_wires [ord::get_db_block]
write_db $::env(RESULTS_DIR)/7_4_hold_vt.odb
