# Scan stitching by location, after the spare islands

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 16

# Clock domain of a clock pin, traced back through buffers and clock gates
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

# Scan flops by domain
set flops [dict create]
set domain_of [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  if { ![string match SDFH* [$master getName]] } {
    lappend plain [$inst getName]
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if { $domain ni { clk_core clk_ring } } {
    utl::error FLW 960 "[$inst getName]: clock pin not traced to clk_core or clk_ring ($domain)"
  }
  dict lappend flops $domain $inst
  dict set domain_of [$inst getName] $domain
}
if { $plain != {} } {
  utl::error FLW 961 "[llength $plain] flops without scan, first [lindex $plain 0]"
}

# Synchroniser first stages, which must not end a chain
set first_stages [scan_first_stages $block $domain_of]

# Chain order
# The core flops are cut into 16 bands of equal count from west to east.
# Each chain climbs the west half of its band and comes back down the east
# half, so that it starts and ends near the scan pins on the south edge. The
# flop nearest the scan output then moves to the end, because an east band's
# lowest flops sit above the southern SRAM row, far from the pins.
proc by_x { a b } {
  set ax [lindex [scan_centre $a] 0]
  set bx [lindex [scan_centre $b] 0]
  return [expr { $ax < $bx ? -1 : ($ax > $bx ? 1 : [string compare [$a getName] [$b getName]]) }]
}

proc by_y { a b } {
  set ay [lindex [scan_centre $a] 1]
  set by [lindex [scan_centre $b] 1]
  return [expr { $ay < $by ? -1 : ($ay > $by ? 1 : [string compare [$a getName] [$b getName]]) }]
}

proc u_order { insts } {
  set sorted [lsort -command by_x $insts]
  set half [expr { [llength $sorted] / 2 }]
  set up [lsort -command by_y [lrange $sorted 0 [expr { $half - 1 }]]]
  set down [lsort -decreasing -command by_y [lrange $sorted $half end]]
  return [concat $up $down]
}

set chains {}
set core_sorted [lsort -command by_x [dict get $flops clk_core]]
set count [llength $core_sorted]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  lappend chains [list clk_core [scan_end_near_port $block [u_order [lrange $core_sorted $first $last]] \
    "scan_out\[$chain\]" $first_stages]]
}
lappend chains [list clk_ring [scan_end_near_port $block [u_order [dict get $flops clk_ring]] \
  "scan_out\[$core_chains\]" $first_stages]]

# Stitching
# SDFH has only QN, so each chain inverts at every flop; the shift test reads
# the order file below and allows for it.
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [expr { [info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) :
  [expr { [info exists ::env(RESULTS_DIR)] ? "$::env(RESULTS_DIR)/scan_chains.txt" : "scan_chains.txt" }] }]
set lengths {}
foreach entry $chains {
  lassign $entry domain members
  set index [llength $lengths]
  scan_connect_chain $block $members "scan_in\[$index\]" "scan_out\[$index\]" $scan_enable
  lappend lengths [llength $members]
}
scan_write_chains $chain_file $chains

set core_lengths [lrange $lengths 0 [expr { $core_chains - 1 }]]
utl::info FLW 964 [format "Scan: %d chains, clk_core lengths %d to %d, clk_ring length %d, order in %s" \
  [llength $lengths] [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths] \
  [lindex $lengths end] $chain_file]
