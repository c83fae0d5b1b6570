# Bad input for the B0 routing check (flow/scripts/b0_drc.tcl): a copy of
# B0's routed database with one wire of a new signal net laid on M3 across
# the first checked window, through the wires already there. The check must
# fail on it with markers that A0 does not have, and name the new net.
#
# FAULT_DB_IN is B0's database, FAULT_WINDOWS its window list (x0 y0 x1 y1
# in database units, one a line), FAULT_DB_OUT the faulty copy.

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(FAULT_WINDOWS)]
set window [lindex [split [string trim [read $file]] "\n"] 0]
close $file
if { [llength $window] != 4 } {
  utl::error FLW 1060 "No window in $::env(FAULT_WINDOWS)"
}
lassign $window x0 y0 x1 y1

set layer [$tech findLayer M3]
if { $layer == "NULL" || [$layer getDirection] != "VERTICAL" } {
  utl::error FLW 1061 "M3 is not a vertical routing layer here"
}
# The wire runs on the M3 track nearest the window's middle
set grid [$block findTrackGrid $layer]
set middle [expr { ($x0 + $x1) / 2 }]
set x {}
foreach track [$grid getGridX] {
  if { $x == {} || abs($track - $middle) < abs($x - $middle) } {
    set x $track
  }
}
if { $x == {} || $x < $x0 || $x > $x1 } {
  utl::error FLW 1062 "No M3 track inside the window"
}

set net [odb::dbNet_create $block b0_drc_fault]
$net setSigType SIGNAL
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x [expr { $y0 + ($y1 - $y0) / 4 }]
$encoder addPoint $x [expr { $y1 - ($y1 - $y0) / 4 }]
$encoder end
utl::info FLW 1063 "Fault wire b0_drc_fault on M3 at x $x, y [expr { $y0 + ($y1 - $y0) / 4 }] to [expr { $y1 - ($y1 - $y0) / 4 }]"
write_db $::env(FAULT_DB_OUT)
