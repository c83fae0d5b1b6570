# Routing DRC of B0 where its wires came or went, against A0 in the same windows
#
# B0_DRC_DB is the database to check and B0_DRC_REPORT the report to write.
# With B0_DRC_BASE, the report of A0's database in the same windows, every
# marker that A0 does not have fails the step. The nets that such markers
# name go to 7_b0_rip_next.txt, with those of earlier rounds, so that make
# routes them in another round from the vias on their pins: held nets, and
# changed nets that kept more of their A0 wire than those vias. The route
# session cannot see these markers itself: its kept shapes are terminals,
# which it does not check for minimum area, nor at the junctions of its
# wires with them.

read_db $::env(B0_DRC_DB)
set block [ord::get_db_block]

proc read_lines { path } {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return [lmap line $lines { expr { [string trim $line] == "" ? [continue] : [string trim $line] } }]
}

# Markers as {type sources box} strings, one a violation
proc markers { path } {
  set found {}
  set marker {}
  foreach line [split [read [set file [open $path]]] "\n"] {
    set line [string trim $line]
    if { [string match "violation type:*" $line] } {
      if { $marker != {} } {
        lappend found [join $marker " | "]
      }
      set marker [list $line]
    } elseif { $line != "" && $marker != {} } {
      lappend marker $line
    }
  }
  close $file
  if { $marker != {} } {
    lappend found [join $marker " | "]
  }
  return $found
}

set windows [read_lines $::env(RESULTS_DIR)/7_b0_windows.txt]
if { $windows == {} } {
  utl::error FLW 1050 "7_b0_windows.txt lists no window"
}
set all {}
set count 0
foreach window $windows {
  set part $::env(B0_DRC_REPORT).$count
  drt::check_drc -box $window -output_file $part
  if { ![file exists $part] } {
    utl::error FLW 1051 "check_drc wrote no report for window $window"
  }
  lappend all {*}[markers $part]
  file delete $part
  incr count
}
set all [lsort -unique $all]
set file [open $::env(B0_DRC_REPORT) w]
puts $file [join $all "\n"]
close $file
utl::info FLW 1052 "[llength $all] markers in [llength $windows] windows of $::env(B0_DRC_DB)"

if { ![info exists ::env(B0_DRC_BASE)] } {
  exit
}

set base [read_lines $::env(B0_DRC_BASE)]
set new [lmap marker $all { expr { $marker in $base ? [continue] : $marker } }]
set file [open $::env(B0_DRC_REPORT).new w]
puts $file [join $new "\n"]
close $file

set changed [read_lines $::env(RESULTS_DIR)/7_b0_changed.txt]
set reducible [read_lines $::env(RESULTS_DIR)/7_b0_reducible.txt]
set ripped {}
if { [file exists $::env(RESULTS_DIR)/7_b0_rip.txt] } {
  set ripped [read_lines $::env(RESULTS_DIR)/7_b0_rip.txt]
}
set in_way {}
foreach marker $new {
  foreach { - name } [regexp -all -inline {net:(\S+)} $marker] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 1053 "Net $name of a marker is not in the database"
    }
    if { [$net getSigType] == "SIGNAL" && ($name ni $changed || $name in $reducible) && $name ni $ripped
         && $name ni $in_way } {
      lappend in_way $name
    }
  }
}
file delete $::env(RESULTS_DIR)/7_b0_rip_next.txt
if { $in_way != {} } {
  utl::info FLW 1054 "[llength $in_way] nets in new markers to route again: $in_way"
  set file [open $::env(RESULTS_DIR)/7_b0_rip_next.txt w]
  puts $file [join [concat $ripped $in_way] "\n"]
  close $file
}
if { $new != {} } {
  utl::error FLW 1055 "[llength $new] markers that A0 does not have, listed in [file tail $::env(B0_DRC_REPORT)].new: [lrange $new 0 2]"
}
utl::info FLW 1056 "no marker that A0 does not have"
