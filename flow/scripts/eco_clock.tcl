# Clock skew by Vt swaps of leaf buffers, at the slow corner
source [file dirname [info script]]/eco_load.tcl

eco_load 7_2_hold.odb slow 7_2_hold.spef
eco_report "start, slow"

# Earliest leaves
# The tree builder can leave a leaf or two a few ps ahead of the rest (r12:
# two leaves of spare and trace flops at 252.9 ps, the next leaf at 255.5,
# the latest sink at 333.0). The leaf buffer of the earliest sink takes the
# LVT flavour, which delays its sinks a few ps and touches no wire.
proc clock_sinks { clock_name } {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    if { $clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }] } {
      lappend sinks $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend sinks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]
    }
  }
  return [lsort -unique $sinks]
}

proc sink_arrivals { sinks } {
  set arrivals {}
  foreach pin $sinks {
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -index 0 $arrivals]
}

set skew_target [expr { [info exists ::env(ECO_SKEW_PS)] ? $::env(ECO_SKEW_PS) : 78 }]
set sinks [clock_sinks clk_core]
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set arrivals [sink_arrivals $sinks]
  lassign [lindex $arrivals 0] earliest pin
  set skew [expr { [lindex $arrivals end 0] - $earliest }]
  utl::info FLW 996 "Clock skew [format %.1f $skew] ps at the slow corner, earliest [get_full_name $pin]"
  if { $skew <= $skew_target } {
    break
  }
  set leaf [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]]
  set master [get_property $leaf ref_name]
  if { ![regsub {_SL$} $master {_L} slower] } {
    utl::warn FLW 997 "Earliest leaf [get_full_name $leaf] is $master, which has no slower flavour"
    break
  }
  swap_flavour [get_full_name $leaf] SL L
}

eco_report "after the clock swaps, slow"

check_wires [ord::get_db_block]
write_db $::env(RESULTS_DIR)/7_3_clock.odb
