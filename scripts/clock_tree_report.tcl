# Clock insertion delay and skew at every clk_core sink, one corner a session
#
# openroad -no_init -exit scripts/clock_tree_report.tcl, with the environment:
#   CLOCK_DB     database with a built tree
#   CLOCK_SDC    constraints to read against it
#   CLOCK_SPEF   extracted parasitics (optional; else estimated from placement on M5)
#   CLOCK_CORNERS       corners to measure (default "slow fast")
#   CLOCK_INSERTION_PS  limit on the latest arrival (default 350)
#   CLOCK_SKEW_PS       limit on latest minus earliest arrival (default 80)
# Without CLOCK_CORNER the script runs itself once for each corner and exits
# non-zero when any corner is over a limit or cannot be measured.

set clock_name clk_core
set insertion_limit [expr { [info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350 }]
set skew_limit [expr { [info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80 }]

# One session for each corner
if { ![info exists ::env(CLOCK_CORNER)] } {
  set corners [expr { [info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : "slow fast" }]
  set failed {}
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    if { [catch { exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr }] } {
      lappend failed $corner
    }
  }
  if { $failed != {} } {
    puts "CLOCK TREE FAIL at [join $failed {, }]"
    exit 1
  }
  puts "CLOCK TREE PASS at [join $corners {, }]"
  exit 0
}

# Libraries of the corner
set corner $::env(CLOCK_CORNER)
set process [dict get { slow SS fast FF typical TT } $corner]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if { [info exists ::env(PLATFORM_DIR)] } {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
}
source [file dirname $lib_dir]/../liberty_suppressions.tcl
foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  read_spef $::env(CLOCK_SPEF)
} else {
  source [file dirname $lib_dir]/../setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Sinks: register clock pins on clk_core and SRAM clock pins, clock gates aside
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [string match ICG* [get_property $cell ref_name]] } {
    continue
  }
  if { $clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }] } {
    continue
  }
  lappend sinks $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
    if { [lsearch -exact $sinks $pin] < 0 } {
      lappend sinks $pin
    }
  }
}
if { [llength $sinks] == 0 } {
  puts "$corner: no $clock_name sinks found"
  exit 1
}

# Arrivals
# Each sink's late arrival of the rising edge, from the clock port.
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || abs($arrival) > 1e6 } {
    incr unclocked
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if { $unclocked > 0 || [llength $arrivals] == 0 } {
  puts "$corner: $unclocked of [llength $sinks] sinks have no clock arrival"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set total 0.0
set sram_count 0
foreach entry $arrivals {
  set total [expr { $total + [lindex $entry 0] }]
}
set mean [expr { $total / [llength $arrivals] }]
set insertion [lindex $latest 0]
set skew [expr { $insertion - [lindex $earliest 0] }]

puts [format "%-5s %s: %d sinks, arrival %.1f to %.1f ps, mean %.1f ps" $corner $clock_name \
  [llength $arrivals] [lindex $earliest 0] $insertion $mean]
puts [format "%-5s   earliest %s, latest %s" $corner [lindex $earliest 1] [lindex $latest 1]]
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  if { [get_property [get_lib_cells -of_objects $cell] is_memory] == 1 || [string match fakeram* [get_property $cell ref_name]] } {
    puts [format "%-5s   %-20s %.1f ps" $corner [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
set status 0
foreach { name value limit } [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
  set verdict [expr { $value <= $limit ? "ok" : "OVER" }]
  puts [format "%-5s %-9s %7.1f ps  limit %5.1f ps  %s" $corner $name $value $limit $verdict]
  if { $value > $limit } {
    set status 1
  }
}
exit $status
