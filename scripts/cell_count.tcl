# Instance counts of a placed database: standard cells without taps, fill and
# decap, macros, spares, and the SLVT share of the standard cells

set db_file $::env(COUNT_DB)
read_db $db_file
set block [ord::get_db_block]

set standard 0
set slvt 0
set macros 0
set physical 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { $type != "CORE" } {
    incr physical
    continue
  }
  incr standard
  if { [string match "*_ASAP7_75t_SL" [$master getName]] } {
    incr slvt
  }
  if { [string match "spare*" [$inst getName]] } {
    incr spares
  }
}

if { $standard == 0 } {
  puts "ERROR: no standard cells in $db_file"
  exit 1
}
puts [format "standard cells  %d" $standard]
puts [format "macros          %d" $macros]
puts [format "physical-only   %d" $physical]
puts [format "spare cells     %d (%.2f%%)" $spares [expr {100.0 * $spares / $standard}]]
puts [format "SLVT cells      %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $standard}]]
