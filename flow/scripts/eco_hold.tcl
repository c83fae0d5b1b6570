# Hold by buffers at the failing endpoints, at the fast corner; the block is
# then routed again along its guides (ECO_HOLD_ROUTE below)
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

# A pin that loses its access point stops the router (DRT-1231). With
# ECO_HOLD_ROUTE = changed, each such pin is written to
# 7_2_hold_lost_pins.txt and the step fails; the ECO stage then runs the
# step again in a new session, which takes up the wires of those pins' nets
# along with the changed ones. In one session, runs r23 and r24 routed again
# after the error and began with the markers of the attempt that failed
# (238, then 476, then 852 violations). In new sessions (run r25) the count
# stayed near 600, but the next attempt lost the next pin of r23's list.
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

set lost_file $::env(RESULTS_DIR)/7_2_hold_lost_pins.txt
set lost {}
if { [file exists $lost_file] } {
  set file [open $lost_file]
  set lost [lsearch -all -inline -not [split [read $file] "\n"] {}]
  close $file
}

set rerouted {}
foreach net [changed_nets $block $before] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
foreach pin $lost {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 998 "Lost pin $pin names no instance"
  }
  set iterm [$inst findITerm [string range $pin [expr { $split + 1 }] end]]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 998 "Lost pin $pin names no connected pin"
  }
  set net [$iterm getNet]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
  utl::info FLW 995 "Wires of [$net getName] taken up, since $pin lost its access point before"
}
utl::info FLW 993 "[llength [lsort -unique $rerouted]] nets to route again"
global_route -end_incremental

# ECO_HOLD_ROUTE = all (the default) then takes up the wires of every other
# signal and clock net too, and the router lays the whole block again along
# the guides that global routing left, as the flow's own detailed route did.
# With ECO_HOLD_ROUTE = changed only the nets above are routed again; on r22's
# database that route ripped up nets tens of microns from any change and lost
# pin after pin (runs r23 to r25), even with only four nets to route.
set route_mode [expr { [info exists ::env(ECO_HOLD_ROUTE)] ? $::env(ECO_HOLD_ROUTE) : "all" }]
if { $route_mode == "all" } {
  set taken 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  utl::info FLW 1060 "Wires of $taken more nets taken up; the block is routed again along its guides"
} elseif { $route_mode != "changed" } {
  utl::error FLW 1061 "ECO_HOLD_ROUTE must be all or changed, not $route_mode"
}

set stem [expr { [info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "7_2_hold" }]
if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/7_2_hold_drc.rpt -or_seed 1 \
                -droute_end_iter 64 -verbose 1 } message] } {
  set failed [lmap pin [access_failures $::env(LOG_DIR)/$stem.log] { expr { $pin in $lost ? [continue] : $pin } }]
  if { $failed != {} && $route_mode == "changed" } {
    set file [open $lost_file a]
    puts $file [join $failed "\n"]
    close $file
    utl::error FLW 994 "Detailed routing lost the access point of [llength $failed] pins: $failed"
  }
  utl::error FLW 999 "Detailed routing failed: $message [join $failed]"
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
