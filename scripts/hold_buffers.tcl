# Hold buffers on a database, counted by the class of path that they delay
#
# HOLD_DB names the database. A hold buffer is a cell named hold<N>. Its
# class is read from the loads at the end of its buffer chain and from the
# registers at the start, up to four levels of logic from the chain: a scan
# input pin is a scan hop, an SRAM pin an SRAM input, a port at either end a
# port path, stream array registers at both ends a shadow capture or
# restore. Everything else is "other".

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Loads past the chain of hold buffers
proc chain_loads { inst } {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" } {
    return {}
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [is_hold $load] } {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

# Driver ahead of the chain, through hold and other buffers
proc chain_source { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return {none ""}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return {none ""}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match HB* $master] } {
      return [list cell $inst]
    }
  }
  return {none ""}
}

proc in_stream_array { inst } {
  return [string match u_stream_array.* [$inst getName]]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master isSequential] }]
}

# Registers and ports that a pin reaches forward through logic, a few levels deep
proc endpoints { iterm depth } {
  set inst [$iterm getInst]
  if { [is_register $inst] } {
    return [list [list pin $iterm]]
  }
  if { $depth == 0 } {
    return {}
  }
  set found {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend found {*}[endpoints $load [expr { $depth - 1 }]]
      }
    }
  }
  return $found
}

# Registers and ports that feed a cell, a few levels back
proc startpoints { inst depth } {
  if { [is_register $inst] } {
    return [list [list cell $inst]]
  }
  if { $depth == 0 } {
    return {}
  }
  set found {}
  foreach input [$inst getITerms] {
    if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
      continue
    }
    foreach bterm [[$input getNet] getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    set driver [driver_of [$input getNet]]
    if { $driver != "NULL" } {
      lappend found {*}[startpoints [$driver getInst] [expr { $depth - 1 }]]
    }
  }
  return $found
}

set classes {scan_hop shadow sram port other}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set total 0
set unread {}
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr total

  # Only the first buffer of a chain is classified, for the whole chain
  set source [chain_source $inst]
  set input_driver [driver_of [[$inst findITerm A] getNet]]
  if { $input_driver != "NULL" && [is_hold [$input_driver getInst]] } {
    continue
  }
  set loads [chain_loads $inst]
  if { $loads == {} } {
    lappend unread [$inst getName]
    continue
  }

  # Chain length, so that every buffer of a chain counts in its class
  set members 1
  set stack [list $inst]
  while { $stack != {} } {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] && [is_hold [$iterm getInst]] } {
        incr members
        lappend stack [$iterm getInst]
      }
    }
  }

  # Ends of the delayed path, four levels of logic either side
  set ends {}
  foreach load $loads {
    lassign $load kind object
    if { $kind == "port" } {
      lappend ends $load
    } else {
      lappend ends {*}[endpoints $object 4]
    }
  }
  set starts {}
  lassign $source kind object
  if { $kind == "port" } {
    lappend starts $source
  } elseif { $kind == "cell" } {
    lappend starts {*}[startpoints $object 4]
  }

  set scan 0
  set sram 0
  set port 0
  set stream_ends [expr { $ends != {} }]
  foreach end $ends {
    lassign $end kind object
    if { $kind == "port" } {
      set port 1
      set stream_ends 0
      continue
    }
    set end_inst [$object getInst]
    if { [[$end_inst getMaster] isBlock] } {
      set sram 1
    } elseif { [[$object getMTerm] getName] == "SI" } {
      set scan 1
    }
    if { ![in_stream_array $end_inst] } {
      set stream_ends 0
    }
  }
  set stream_starts [expr { $starts != {} }]
  foreach start $starts {
    lassign $start kind object
    if { $kind == "port" } {
      set port 1
      set stream_starts 0
    } elseif { ![in_stream_array $object] } {
      set stream_starts 0
    }
  }

  set class other
  if { $scan } {
    set class scan_hop
  } elseif { $sram } {
    set class sram
  } elseif { $port } {
    set class port
  } elseif { $stream_starts && $stream_ends } {
    set class shadow
  }
  dict incr counts $class $members
}

puts [format "%-10s %8s" class buffers]
set counted 0
foreach class $classes {
  puts [format "%-10s %8d" $class [dict get $counts $class]]
  incr counted [dict get $counts $class]
}
puts [format "%-10s %8d" total $total]

if { $total == 0 } {
  puts "FAIL: no hold buffers found"
  exit 1
}
if { $unread != {} || $counted != $total } {
  puts "FAIL: [llength $unread] chains without loads (first [lindex $unread 0]), $counted of $total classified"
  exit 1
}
