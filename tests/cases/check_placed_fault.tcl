# Bad input for scripts/check_placed.tcl: one cell's power pin taken off its
# net and one macro moved onto its neighbour, written to FAULT_DB

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" && ![string match "spare*" [$inst getName]] } {
    [$inst findITerm VDD] disconnect
    $inst setDoNotTouch 1
    puts "disconnected [$inst getName]/VDD"
    break
  }
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
lassign [[lindex $macros 1] getLocation] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [expr { $x + 100 }] $y
[lindex $macros 0] setPlacementStatus FIRM
puts "moved [[lindex $macros 0] getName] onto [[lindex $macros 1] getName]"

write_db $::env(FAULT_DB)
