# Route of the B0 nets alone, from the DEF that b0_eco.tcl prepares

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/7_b0_route.def
set block [ord::get_db_block]

set routed_nets [lmap net [$block getNets] { expr { [$net isSpecial] ? [continue] : $net } }]

source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7
global_route -allow_congestion

foreach net $routed_nets {
  if { [llength [$net getGuides]] == 0 } {
    utl::error FLW 1033 "Global routing left [$net getName] without guides"
  }
}

# A new VIA12 must lie inside the pin's M1, so that the base layers keep
# their shapes. Note that the router's via-in-pin rule still lets a VIA12
# sit on a short horizontal stub of a pin, with its enclosure outside, which
# the M1 check of b0_eco.tcl reports. Pins under kept vias are terminals
# on M2 and get no new VIA12.
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/7_b0_eco_drc.rpt -via_in_pin_bottom_layer M1 \
  -via_in_pin_top_layer M1 -droute_end_iter 16 -verbose 1
set violations [drt::detailed_route_num_drvs]

# A new via of a routed net that lands exactly on a kept cut of the same net
# is no violation of the layout: the route session sees the kept cut only as
# a blockage (b0_eco.tcl), and the finish step puts both on that net, where
# the two cuts are one shape. Each such Cut Short is counted out and named.
# Run r26's first B0 route (A0 of release 1.1) ended each round with one,
# a VIA23 of spare_18_tie_lo on its own kept VIA23.
set dbu [$block getDbUnitsPerMicron]
set owners [dict create]
set file [open $::env(RESULTS_DIR)/7_b0_kept_cuts.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if { $line != "" } {
    lassign $line name layer xl yl xh yh
    dict set owners "$layer $xl $yl $xh $yh" $name
  }
}
close $file
set own_cuts 0
if { $violations > 0 } {
  set file [open $::env(REPORTS_DIR)/7_b0_eco_drc.rpt]
  set type ""
  set sources ""
  foreach line [split [read $file] "\n"] {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set sources ""
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                  -> x1 y1 x2 y2 layer] } {
      set nets [regexp -all -inline {net:\S+} $sources]
      set key [join [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]]]
      if { [string trim $type] == "Cut Short" && [llength $nets] == 1 && [string match *obstruction:* $sources]
           && [dict exists $owners $key] && "net:[dict get $owners $key]" == [lindex $nets 0] } {
        incr own_cuts
        utl::info FLW 1057 "Cut Short of [dict get $owners $key] on its own kept cut at $key, not counted"
      }
    }
  }
  close $file
  set violations [expr { $violations - $own_cuts }]
}
set file [open $::env(RESULTS_DIR)/7_b0_route.txt w]
puts $file "$violations [expr { [clock seconds] - $start }]"
close $file

# Held signal nets that the violations name are in the way. They go to
# 7_b0_rip_next.txt with those of earlier rounds, so that make can run the
# two passes again with them routed too.
set ripped {}
if { [file exists $::env(RESULTS_DIR)/7_b0_rip.txt] } {
  set file [open $::env(RESULTS_DIR)/7_b0_rip.txt]
  set ripped [split [string trim [read $file]] "\n"]
  close $file
}
set in_way {}
if { $violations > 0 } {
  set file [open $::env(REPORTS_DIR)/7_b0_eco_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if { ![regexp {^\s*srcs:} $line] } {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 1039 "Net $name of the routing report is not in the database"
      }
      if { [$net isSpecial] && [$net getSigType] == "SIGNAL" && $name ni $ripped && $name ni $in_way } {
        lappend in_way $name
      }
    }
  }
  close $file
}
file delete $::env(RESULTS_DIR)/7_b0_rip_next.txt
if { $in_way != {} } {
  utl::info FLW 1040 "[llength $in_way] held nets in the way of the route: $in_way"
  set file [open $::env(RESULTS_DIR)/7_b0_rip_next.txt w]
  puts $file [join [concat $ripped $in_way] "\n"]
  close $file
}

write_db $::env(RESULTS_DIR)/7_b0_route.odb
