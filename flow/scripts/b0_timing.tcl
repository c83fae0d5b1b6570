# Timing of B0's changed paths at one corner (B0_TIMING_CORNER, slow or fast)
#
# Run by flow/scripts/b0_eco.tcl once for each corner, each in a session of
# its own, on 6_1_fill.odb with 7_b0_eco.spef. The paths come from
# 7_b0_eco_paths.tcl. For each path, in order, the script prints
#   B0 PATH <index> <setup slack ps> <hold slack ps>
# with "-" where no path exists, then its detailed reports between the lines
# B0 REPORT BEGIN and B0 REPORT END. It exits non-zero when a pin is missing.
# The paths are timed against the flow's constraints, not sign-off's modes,
# so the script prints no design-wide slack: sign-off gives that.

source [file join [file dirname [info script]] eco_load.tcl]
set corner $::env(B0_TIMING_CORNER)
if { $corner ni { slow fast } } {
  puts "B0_TIMING_CORNER must be slow or fast, not $corner"
  exit 1
}
eco_load 6_1_fill.odb $corner 7_b0_eco.spef
source $::env(RESULTS_DIR)/7_b0_eco_paths.tcl

# Pin names in the arguments become pins, one name at a time, since the
# database's names escape their brackets and a list of them given to one
# get_pins found none; a name that finds no pin stops
proc resolve { arguments } {
  set resolved {}
  foreach { flag names } $arguments {
    set pins {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if { [llength $pin] != 1 } {
        puts "B0 TIMING FAIL: pin $name of $flag is missing"
        exit 1
      }
      lappend pins $pin
    }
    lappend resolved $flag $pins
  }
  return $resolved
}

proc worst_path_slack { delay arguments } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$arguments]
  if { $paths == {} } {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set index 0
foreach { label arguments } $::b0_paths {
  set pins [resolve $arguments]
  puts "B0 PATH $index [worst_path_slack max $pins] [worst_path_slack min $pins]"
  incr index
}

puts "B0 REPORT BEGIN"
puts "# $corner corner"
foreach report $::b0_reports {
  lassign $report delay report_corner flag name
  if { $report_corner != $corner } {
    continue
  }
  report_checks -path_delay $delay $flag [get_pins $name] -fields { slew cap } -digits 1
}
puts "B0 REPORT END"
