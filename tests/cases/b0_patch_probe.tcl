# Probe of the M2 patch on small kept VIA12 pads (flow/scripts/b0_eco.tcl,
# proc patch_small_pads), on A0's final database
#
# PROBE_DB is the database and PROBE_NETS the number of nets to try. Each
# net taken, from a fixed draw of signal nets that have a VIA12, gets a wire
# of its first VIA12 alone with a VIA23 on it and 300 nm of M3 above, so
# that the VIA12's M2 is under the minimum area, as the route left net9181
# in the third round of run r29. patch_small_pads then patches what it can,
# and check_drc, whose first call in this session reads the database after
# the patches, checks a window around each pad. The probe fails when no pad
# was patched, when a patched pad has any M2 marker of its net, or when a
# pad left alone has no Min Area marker.
#
# With PROBE_FAULT=1 the rule that chooses a side is replaced by one that
# takes any side, so that patches land beside other nets' M2: the probe must
# then fail.

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The procedures of b0_eco.tcl and its table of wire opcodes, without running
# the script's steps
set file [open [file join [file dirname [info script]] .. .. flow scripts b0_eco.tcl]]
set text [read $file]
close $file
set command ""
set loaded 0
foreach line [split $text "\n"] {
  append command $line "\n"
  if { ![info complete $command] } {
    continue
  }
  if { [regexp {^proc } $command] || [regexp {wire_opcodes} $command] } {
    eval $command
    incr loaded
  }
  set command ""
}
foreach name { wire_shapes write_wire shape_boxes touching covered corner_near wire_scan patch_small_pads patch_clear } {
  if { [info procs $name] == {} } {
    utl::error FLW 1080 "b0_eco.tcl defines no procedure $name"
  }
}
if { [info exists ::env(PROBE_FAULT)] && $::env(PROBE_FAULT) == 1 } {
  proc patch_clear { box others } {
    return 1
  }
  utl::info FLW 1081 "fault case: every side is taken as clear"
}

set wanted $::env(PROBE_NETS)
expr { srand(7) }
set nets [$block getNets]
set routed_nets {}
set kept_shapes [dict create]
set tries 0
while { [llength $routed_nets] < $wanted } {
  if { [incr tries] > 100 * $wanted } {
    utl::error FLW 1082 "found [llength $routed_nets] of $wanted nets with a VIA12"
  }
  set net [lindex $nets [expr { int(rand() * [llength $nets]) }]]
  if { [$net isSpecial] || [$net getWire] == "NULL" || [$net getSigType] != "SIGNAL"
       || [$net getName] in $routed_nets } {
    continue
  }
  set via [lsearch -inline -index 2 [wire_shapes [$net getWire]] VIA12]
  if { $via == {} } {
    continue
  }
  lassign $via - - - x y
  write_wire $net [list $via [list via tech VIA23 $x $y] [list segment M3 $x $y $x [expr { $y + 300 }] {} {} {}]]
  lappend routed_nets [$net getName]
  dict set kept_shapes [$net getName] [list $via]
}

set patched [patch_small_pads $block $routed_nets $kept_shapes]

set failures {}
set report $::env(PROBE_DIR)/probe_drc.rpt
foreach name $routed_nets {
  set shapes [wire_shapes [[$block findNet $name] getWire]]
  lassign [lindex $shapes 0] - - - x y
  set has_patch [expr { [lsearch -index 0 $shapes patch] >= 0 }]
  file delete $report
  drt::check_drc -box [list [expr { $x - 150 }] [expr { $y - 150 }] [expr { $x + 150 }] [expr { $y + 150 }]] \
    -output_file $report
  if { ![file exists $report] } {
    utl::error FLW 1083 "check_drc wrote no report around $name"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set own {}
  foreach { - type sources } [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n[^\n]*on Layer M2} $text] {
    if { "net:$name" in [split $sources " "] } {
      lappend own $type
    }
  }
  if { $has_patch && $own != {} } {
    lappend failures "$name: patched, with M2 markers $own"
  } elseif { !$has_patch && "Min Area" ni $own } {
    lappend failures "$name: not patched, but no Min Area marker"
  }
  puts "probe $name: [expr { $has_patch ? {patched} : {not patched} }], M2 markers of the net: [expr { $own == {} ? {none} : $own }]"
}
if { $patched == 0 } {
  lappend failures "no pad patched"
}
utl::info FLW 1084 "$patched of [llength $routed_nets] small pads patched, [llength $failures] failures"
if { $failures != {} } {
  utl::error FLW 1085 "patch probe failed: [join [lrange $failures 0 4] {; }]"
}
utl::info FLW 1086 "patch probe passed"
