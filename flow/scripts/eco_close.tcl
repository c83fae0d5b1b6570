# Setup after the hold repairs, at the slow corner
# Any new miss is taken by Vt swaps alone, which leave the wires as routed.
source [file dirname [info script]]/eco_load.tcl

eco_load 7_4_hold_vt.odb slow 7_2_hold.spef
eco_report "start, slow"

set margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 15 }]
set swapped 0
foreach entry [short_endpoints max $margin] {
  lassign $entry endpoint cells
  foreach name $cells {
    if { [get_property [get_pins $endpoint] slack_max] >= $margin } {
      break
    }
    incr swapped [swap_flavour $name L SL]
  }
}
utl::info FLW 991 "$swapped cells swapped to SLVT for setup"
eco_report "after Vt swaps, slow"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

# Slew on the routed layout
# The setup step repaired slew with margin for this route. A net left within
# 10% of its limit here is named; sign-off judges the limit itself.
report_check_types -max_slew -max_capacitance
foreach entry [slew_short_nets 10 $::env(REPORTS_DIR)/7_5_slew_slow.rpt] {
  lassign $entry net slew pin limit
  utl::warn FLW 1110 "$net within 10% of its slew limit at SS after the route: $pin at $slew ps against $limit"
}

check_wires [ord::get_db_block]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
