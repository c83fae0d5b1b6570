# ECO on the routed database: port buffers, slew, setup and hold, then
# incremental routing and fill
#
# Run by make eco through the flow's "run" target, in a variant of its own
# whose results folder already holds copies of 6_final.odb, 6_final.sdc and
# 6_final.spef from the routed variant.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Constraints against the built tree, as after the clock tree stage
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics extracted from the routed layout, one set of rules for both
# corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each net's pins and their places before the edits
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Cells and masters before the edits
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Buffers at ports
# Scan ports are added after the flow buffers its ports, so their nets meet
# scan flops directly. Each gets a buffer beside its pin.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set unbuffered 1
    }
  }
  if { !$unbuffered } {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu) }]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_port_buf_$port_buffers
  incr port_buffers
}
utl::info FLW 980 "$port_buffers port buffers inserted"

# Slew, capacitance, setup and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 5

# Only new and resized cells are legalised. A first trial that let every cell
# move rerouted 10,617 nets.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] == [net_signature $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 981 "$rerouted nets to route again"

global_route -end_incremental

# A pin that loses its access point stops the router (DRT-1231). The wires of
# every net on that pin's cell are then taken up and the route is repeated.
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

set log $::env(LOG_DIR)/7_eco.log
for { set attempt 1 } { 1 } { incr attempt } {
  set seen [access_failures $log]
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -or_seed 1 \
                   -droute_end_iter 64 -verbose 1 } message] } {
    break
  }
  set failed [lmap pin [access_failures $log] { expr { $pin in $seen ? [continue] : $pin } }]
  if { $attempt == 3 || $failed == {} } {
    error "detailed routing failed: $message"
  }
  foreach pin $failed {
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 982 "wires on [$inst getName] taken up after DRT-1231"
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
