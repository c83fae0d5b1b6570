# Hold by buffers at the failing endpoints, at the fast corner, with
# incremental routing of the nets that change
source [file dirname [info script]]/eco_load.tcl

eco_load 7_1_setup.odb fast 7_0_extracted.spef
eco_report "start, fast"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5 }]

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set before [net_signatures $block]
set placed [masters $block]

# Endpoints under the margin
# Each gets a BUFx2 in front of its pin, 17 ps at the fast corner, placed
# between the pin and its driver. repair_timing -hold would also take the
# slow corner, which this session leaves out. The margin covers the nets that
# detailed routing takes up around the new cells: on r12 one such net came
# back 4.7 ps faster and left an SRAM input 1.6 ps short.
proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc hold_endpoints { margin } {
  set endpoints {}
  foreach path [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if { ![$pin is_top_level_port] } {
      lappend endpoints $pin
    }
  }
  return $endpoints
}

set buffers 0
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set endpoints [hold_endpoints $margin]
  utl::info FLW 991 "Pass $pass: [llength $endpoints] endpoints under $margin ps of hold"
  foreach endpoint $endpoints {
    set iterm [sta::sta_to_db_pin $endpoint]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    lassign [pin_point $iterm] load_x load_y
    if { $driver != "NULL" } {
      lassign [pin_point $driver] driver_x driver_y
    } else {
      lassign [list $load_x $load_y] driver_x driver_y
    }
    set x [expr { ($load_x + $driver_x) / 2.0 / $dbu }]
    set y [expr { ($load_y + $driver_y) / 2.0 / $dbu }]
    insert_buffer -load_pins $endpoint -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list $x $y] -buffer_name eco_hold_$buffers -net_name eco_hold_net_$buffers
    incr buffers
  }
  if { $endpoints == {} } {
    break
  }
}
utl::info FLW 992 "$buffers hold buffers inserted"

# Only the new cells are legalised. ECO_HOLD_PADDING (sites, default 0)
# keeps that many free sites on each side of every new buffer, so that no
# new buffer abuts a cell whose pins it could block. In run r24 one site did
# not keep the access point that r22's route lost, so it is off by default.
set padding [expr { [info exists ::env(ECO_HOLD_PADDING)] ? $::env(ECO_HOLD_PADDING) : 0 }]
if { $padding > 0 && $buffers > 0 } {
  set_placement_padding -instances [get_cells eco_hold_*] -left $padding -right $padding
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $placed [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A pin that loses its access point stops the router (DRT-1231). The wires
# of every net on that pin's cell are then taken up and the route repeated,
# as long as each attempt names a pin that the ones before did not, up to
# eight attempts. Release 1.1's first run (r22) met three such pins one
# after another, and a cap of three attempts ended the stage.
proc access_failures { log } {
  set pins {}
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

set rerouted {}
foreach net [changed_nets $block $before] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
utl::info FLW 993 "[llength $rerouted] nets to route again"
global_route -end_incremental

set log $::env(LOG_DIR)/7_2_hold.log
for { set attempt 1 } { 1 } { incr attempt } {
  set seen [access_failures $log]
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/7_2_hold_drc.rpt -or_seed 1 \
                   -droute_end_iter 64 -verbose 1 } message] } {
    break
  }
  set failed [lmap pin [access_failures $log] { expr { $pin in $seen ? [continue] : $pin } }]
  if { $attempt == 8 || $failed == {} } {
    utl::error FLW 994 "Detailed routing failed: $message"
  }
  foreach pin $failed {
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
    utl::info FLW 995 "Wires on [$inst getName] taken up after DRT-1231"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/7_2_hold_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of extraction, which reorders every wire in
# memory and leaves slivers at line ends in a GDS written afterwards.
check_wires [ord::get_db_block]
write_db $::env(RESULTS_DIR)/7_2_hold.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_2_hold.sdc

eco_extract 7_2_hold.spef
read_spef $::env(RESULTS_DIR)/7_2_hold.spef
eco_report "after hold buffers, extracted, fast"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
