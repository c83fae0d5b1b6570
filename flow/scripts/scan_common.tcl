# Scan procedures shared by stitching and the restitch after the tree

proc scan_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_port_centre { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 963 "Port $name not found"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Source of a data pin, through buffers and inverters: a flop, a port or ""
proc scan_data_source { iterm } {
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

# Synchroniser first stages
# A flop whose data comes from the other domain or straight from a reset
# port must not end a chain, because scan_out would then load the stage
# that the next one alone may read. domain_of maps flop names to clocks.
proc scan_first_stages { block domain_of } {
  set first_stages [dict create]
  dict for { name domain } $domain_of {
    set inst [$block findInst $name]
    lassign [scan_data_source [$inst findITerm D]] kind source
    if { ($kind == "flop" && [dict exists $domain_of $source] && [dict get $domain_of $source] != $domain)
         || ($kind == "port" && [string match rst_* $source])
         || [string match *sync.stage1_q* $name] } {
      dict set first_stages $name 1
    }
  }
  return $first_stages
}

# The flop nearest the scan output ends the chain. It is taken out of the
# order and put last, and it must not be a synchroniser's first stage.
proc scan_end_near_port { block members scan_out first_stages } {
  set port [scan_port_centre $block $scan_out]
  set best ""
  foreach inst $members {
    if { [dict exists $first_stages [$inst getName]] } {
      continue
    }
    set distance [scan_distance [scan_centre $inst] $port]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 962 "A chain holds only synchroniser first stages"
  }
  set index [lsearch -exact $members $best]
  return [concat [lreplace $members $index $index] [list $best]]
}

proc scan_port_net { block name } {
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

proc scan_output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# Stitch one chain: scan_in to the first SI, each QN to the next SI, the last
# QN to scan_out. SDFH has only QN, so the chain inverts at every flop. The
# enable is connected only when a net is given, since a restitch keeps the
# enable's buffer tree.
proc scan_connect_chain { block members scan_in scan_out { scan_enable "" } } {
  set previous [scan_port_net $block $scan_in]
  foreach inst $members {
    set pins [list SI $previous]
    if { $scan_enable != "" } {
      lappend pins SE $scan_enable
    }
    foreach { pin net } $pins {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set previous [scan_output_net $block $inst]
  }

  # A tie that held the port low in the RTL goes, and the last flop drives it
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
    } else {
      scan_free_port_name $old
    }
  }
  $bterm connect $previous
}

# A net that has left a port but keeps the port's name would be written as a
# second driver of the port, so it is renamed.
proc scan_free_port_name { net } {
  if { [llength [$net getBTerms]] == 0 && [string match scan_* [$net getName]] } {
    $net rename [string map {[ _ ] ""} [$net getName]]_internal
  }
}

proc scan_write_chains { file_name chains } {
  set out [open $file_name w]
  set index 0
  foreach entry $chains {
    lassign $entry domain members
    puts $out "chain $index $domain scan_in\[$index\] scan_out\[$index\] [llength $members]"
    foreach inst $members {
      puts $out "  [$inst getName]"
    }
    incr index
  }
  close $out
}
