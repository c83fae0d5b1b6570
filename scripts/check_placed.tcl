# Placed database: legal placement, macros inside the core on the
# manufacturing grid without overlaps, and both supplies connected

set db_file $::env(CHECK_DB)
read_db $db_file
set block [ord::get_db_block]
set misses 0

# Placement legality
if { [catch { check_placement -verbose } message] } {
  puts "FAIL placement: $message"
  incr misses
}

# Macros
set dbu [$block getDbUnitsPerMicron]
set grid [expr { round(0.001 * $dbu) }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "FAIL macros: [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr misses
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "FAIL macros: [$inst getName] lies outside the core"
    incr misses
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    puts "FAIL macros: [$inst getName] is off the manufacturing grid"
    incr misses
  }
  foreach other $macros {
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      puts "FAIL macros: [$inst getName] overlaps [$other getName]"
      incr misses
    }
  }
  lappend macros $inst
}
if { [llength $macros] != 8 } {
  puts "FAIL macros: [llength $macros] macros, expected 8"
  incr misses
}

# Supplies
# The flow connects the supplies of cells added after the power grid only in
# its final stage, so apply the stored connection rules here first. A supply
# pin that no rule reaches stays unconnected and is a miss.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr misses
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts "FAIL supply: $net: $message"
    incr misses
  }
}

if { $misses > 0 } {
  puts "check_placed: $misses misses"
  exit 1
}
puts "check_placed: placement legal, [llength $macros] macros legal, supplies connected"
