# Bad input for clock_tree_report.tcl: the SRAM clock pins moved from their
# leaf buffers straight onto the clk_core port net, as the stock tree builder
# leaves them. They then arrive far ahead of the registers, and the report
# must fail on skew.

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]
set moved 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  $iterm disconnect
  $iterm connect $root
  incr moved
}
if { $moved == 0 } {
  puts "no SRAM clock pin found"
  exit 1
}
puts "moved $moved SRAM clock pins onto [$root getName]"
write_db $::env(FAULT_DB)
