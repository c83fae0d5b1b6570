# Hold left after routing, by Vt swaps on the data path, at the fast corner
source [file dirname [info script]]/eco_load.tcl

eco_load 7_3_clock.odb fast 7_2_hold.spef
eco_report "start, fast"
eco_allow_swaps

# Each endpoint under the margin has the SLVT cells of its worst path taken
# to LVT, from the endpoint back to the launching flop, until it meets the
# margin. The next step checks setup at the slow corner.
set margin [expr { [info exists ::env(ECO_HOLD_VT_MARGIN)] ? $::env(ECO_HOLD_VT_MARGIN) : 1 }]
# Cells of the clock network are left alone
proc drives_clock { name } {
  foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc hold_slack { name } {
  return [get_property [get_pins $name] slack_min]
}

# Paths are read in full first, since a swap invalidates them
set endpoints {}
foreach path_end [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_full_name [$path_end pin]]
  set endpoint_cell [get_full_name [get_cells -of_objects [$path_end pin]]]
  set cells {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if { [$pin is_top_level_port] } {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { $cell != $endpoint_cell && $cell ni $cells && ![drives_clock $cell] } {
      lappend cells $cell
    }
  }
  lappend endpoints [list $endpoint $cells]
}

set swapped 0
set short {}
foreach entry $endpoints {
  lassign $entry endpoint cells
  set slack [hold_slack $endpoint]
  foreach name $cells {
    if { $slack >= $margin } {
      break
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if { [regsub {_SL$} $master {_L} slower] } {
      replace_cell $cell $slower
      utl::info FLW 987 "$name $master -> $slower for $endpoint"
      incr swapped
      set slack [hold_slack $endpoint]
    }
  }
  if { $slack < $margin } {
    lappend short "$endpoint [format %.2f $slack]"
  }
}
utl::info FLW 985 "$swapped cells swapped to LVT for hold"
foreach line $short {
  utl::warn FLW 986 "Hold still under $margin ps: $line"
}
eco_report "after Vt swaps, fast"

write_db $::env(RESULTS_DIR)/7_4_hold_vt.odb
