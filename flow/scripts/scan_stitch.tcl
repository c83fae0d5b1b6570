# Scan stitching by location, after the spare islands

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

# Source of a data pin, through buffers and inverters: a flop, a port or ""
proc data_source { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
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
    if { [[$inst getMaster] isSequential] } {
      return [list flop [$inst getName]]
    }
    set iterm [$inst findITerm A]
    if { $iterm == "NULL" || [llength [$inst getITerms]] > 4 } {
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

# Synchroniser first stages
# A flop whose data comes from the other domain or straight from a reset
# port must not end a chain, because scan_out would then load the stage
# that the next one alone may read.
set first_stages [dict create]
foreach inst [concat [dict get $flops clk_core] [dict get $flops clk_ring]] {
  set source [data_source [$inst findITerm D]]
  set domain [dict get $domain_of [$inst getName]]
  lassign $source kind name
  if { ($kind == "flop" && [dict exists $domain_of $name] && [dict get $domain_of $name] != $domain)
       || ($kind == "port" && [string match rst_* $name])
       || [string match *sync.stage1_q* [$inst getName]] } {
    dict set first_stages [$inst getName] 1
  }
}

# Chain order
# The core flops are cut into 16 bands of equal count from west to east.
# Each chain climbs the west half of its band and comes back down the east
# half, so that it starts and ends near the scan pins on the south edge.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc by_x { a b } {
  set ax [lindex [centre $a] 0]
  set bx [lindex [centre $b] 0]
  return [expr { $ax < $bx ? -1 : ($ax > $bx ? 1 : [string compare [$a getName] [$b getName]]) }]
}

proc by_y { a b } {
  set ay [lindex [centre $a] 1]
  set by [lindex [centre $b] 1]
  return [expr { $ay < $by ? -1 : ($ay > $by ? 1 : [string compare [$a getName] [$b getName]]) }]
}

proc u_order { insts } {
  set sorted [lsort -command by_x $insts]
  set half [expr { [llength $sorted] / 2 }]
  set up [lsort -command by_y [lrange $sorted 0 [expr { $half - 1 }]]]
  set down [lsort -decreasing -command by_y [lrange $sorted $half end]]
  return [concat $up $down]
}

proc end_on_plain { chain } {
  upvar first_stages first_stages
  set last [lindex $chain end]
  if { ![dict exists $first_stages [$last getName]] } {
    return $chain
  }
  for { set index [expr { [llength $chain] - 2 }] } { $index >= 0 } { incr index -1 } {
    if { ![dict exists $first_stages [[lindex $chain $index] getName]] } {
      set plain [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $plain]]
    }
  }
  utl::error FLW 962 "A chain holds only synchroniser first stages"
}

set chains {}
set core_sorted [lsort -command by_x [dict get $flops clk_core]]
set count [llength $core_sorted]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  lappend chains [list clk_core [end_on_plain [u_order [lrange $core_sorted $first $last]]]]
}
lappend chains [list clk_ring [end_on_plain [u_order [dict get $flops clk_ring]]]]

# Stitching
# SDFH has only QN, so each chain inverts at every flop; the shift test reads
# the order file below and allows for it.
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [expr { [info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) :
  [expr { [info exists ::env(RESULTS_DIR)] ? "$::env(RESULTS_DIR)/scan_chains.txt" : "scan_chains.txt" }] }]
set out [open $chain_file w]

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 963 "Port $name not found"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [string map {[ _ ] ""} $name]_net]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

set index 0
set lengths {}
foreach entry $chains {
  lassign $entry domain members
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  puts $out "chain $index $domain $scan_in $scan_out [llength $members]"

  set previous [port_net $block $scan_in]
  foreach inst $members {
    foreach pin { SI SE } net [list $previous $scan_enable] {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
    }
    puts $out "  [$inst getName]"
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low. The tie goes, and the last flop drives the port.
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  if { $old != "NULL" } {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] \
           && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
        odb::dbInst_destroy $driver
        break
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  lappend lengths [llength $members]
  incr index
}
close $out

set core_lengths [lrange $lengths 0 [expr { $core_chains - 1 }]]
utl::info FLW 964 [format "Scan: %d chains, clk_core lengths %d to %d, clk_ring length %d, order in %s" \
  [llength $lengths] [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths] \
  [lindex $lengths end] $chain_file]
