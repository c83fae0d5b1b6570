# Clock tree cells by level and purpose, with the capacitance of each level
#
# openroad -no_init -exit scripts/clock_tree_levels.tcl, with the environment:
#   LEVELS_DB    database with a built tree
#   LEVELS_SPEF  extracted parasitics at one corner (optional; else wire
#                capacitance is estimated from placement on M5)
#   LEVELS_CLOCK clock port (default clk_core)
#   LEVELS_CELLS file to write with one line per tree cell (optional):
#                name, master, level, purpose, fan-out, wire fF, pin fF
#
# The tree is walked from the clock port through every buffer, inverter and
# clock gate. A cell's level is the number of tree cells between the port and
# it (the first cell is level 1). Its purpose is:
#   trunk        above the clock gates: drives tree cells only
#   gate driver  above the clock gates: drives at least one clock gate
#   leaf         above the clock gates: drives registers or SRAM clock pins
#   gate         a clock gate
#   after gate   below a clock gate
# A cell that drives both registers and gates counts as a gate driver. For
# each level and purpose the script prints the cells, their masters, the
# wire and pin capacitance of the nets that they drive, and their fan-out.
# It exits non-zero when the port, a tree cell or a register is not found.

set clock_port [expr { [info exists ::env(LEVELS_CLOCK)] ? $::env(LEVELS_CLOCK) : "clk_core" }]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if { [info exists ::env(PLATFORM_DIR)] } {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
}
source [file dirname $lib_dir]/../liberty_suppressions.tcl
foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_TT_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(LEVELS_DB)
set block [ord::get_db_block]
if { [info exists ::env(LEVELS_SPEF)] && $::env(LEVELS_SPEF) != "" } {
  read_spef $::env(LEVELS_SPEF)
  set source "extracted ([file tail $::env(LEVELS_SPEF)])"
} else {
  source [file dirname $lib_dir]/../setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "estimated from placement (M5)"
}
set corner [sta::cmd_scene]

set bterm [$block findBTerm $clock_port]
if { $bterm == "NULL" } {
  puts "CLOCK LEVELS FAIL: no port $clock_port"
  exit 1
}

proc tree_cell_kind { inst } {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return gate
  }
  if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
    return buffer
  }
  return ""
}

# Wire and pin capacitance of a net in fF, from the timer
proc net_caps { net_name } {
  set net [get_nets -quiet $net_name]
  if { $net == "" } {
    return {0 0}
  }
  set wire [$net wire_capacitance $::corner max]
  set pins [$net pin_capacitance $::corner max]
  return [list [expr { $wire * 1e15 }] [expr { $pins * 1e15 }]]
}

# Breadth first from the port
set frontier [list [list [$bterm getNet] 0 0]]
set rows {}
set registers 0
set srams 0
set other_loads 0
set seen [dict create]
while { [llength $frontier] > 0 } {
  set next {}
  foreach item $frontier {
    lassign $item net level gated
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      set kind [tree_cell_kind $inst]
      set mterm [[$iterm getMTerm] getName]
      if { $kind == "gate" && $mterm == "CLK" } {
        dict set seen [$inst getName] 1
        set out [[$inst findITerm GCLK] getNet]
        lappend rows [list [$inst getName] [[$inst getMaster] getName] [expr { $level + 1 }] gate $out]
        if { $out != "NULL" } {
          lappend next [list $out [expr { $level + 1 }] 1]
        }
      } elseif { $kind == "buffer" } {
        dict set seen [$inst getName] 1
        set out [[$inst findITerm Y] getNet]
        lappend rows [list [$inst getName] [[$inst getMaster] getName] [expr { $level + 1 }] \
          [expr { $gated ? "after gate" : "pending" }] $out]
        if { $out != "NULL" } {
          lappend next [list $out [expr { $level + 1 }] $gated]
        }
      } elseif { [[$inst getMaster] isBlock] } {
        incr srams
      } elseif { [string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]] } {
        incr registers
      } else {
        incr other_loads
      }
    }
  }
  set frontier $next
}
if { [llength $rows] == 0 } {
  puts "CLOCK LEVELS FAIL: no tree cell below $clock_port"
  exit 1
}

# Purpose of the cells above the gates, from what their nets drive
set table [dict create]
set cells_file ""
if { [info exists ::env(LEVELS_CELLS)] && $::env(LEVELS_CELLS) != "" } {
  set cells_file [open $::env(LEVELS_CELLS) w]
  puts $cells_file "instance\tmaster\tlevel\tpurpose\tfanout\twire_ff\tpin_ff"
}
set total_wire 0.0
set total_pin 0.0
foreach row $rows {
  lassign $row name master level purpose net
  set fanout 0
  set drives_gate 0
  set drives_tree 0
  set drives_sink 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr fanout
      set kind [tree_cell_kind [$iterm getInst]]
      if { $kind == "gate" && [[$iterm getMTerm] getName] == "CLK" } {
        set drives_gate 1
      } elseif { $kind == "buffer" } {
        set drives_tree 1
      } else {
        set drives_sink 1
      }
    }
  }
  if { $purpose == "pending" } {
    set purpose [expr { $drives_gate ? "gate driver" : ($drives_sink ? "leaf" : "trunk") }]
  }
  lassign [expr { $net == "NULL" ? {0 0} : [net_caps [$net getName]] }] wire pin
  set total_wire [expr { $total_wire + $wire }]
  set total_pin [expr { $total_pin + $pin }]
  if { $cells_file != "" } {
    puts $cells_file [join [list $name $master $level $purpose $fanout [format %.2f $wire] [format %.2f $pin]] \t]
  }
  set key [list $level $purpose]
  if { ![dict exists $table $key] } {
    dict set table $key [dict create cells 0 wire 0.0 pin 0.0 fanout 0 masters [dict create]]
  }
  set entry [dict get $table $key]
  dict incr entry cells
  dict set entry wire [expr { [dict get $entry wire] + $wire }]
  dict set entry pin [expr { [dict get $entry pin] + $pin }]
  dict incr entry fanout $fanout
  set masters [dict get $entry masters]
  dict incr masters [regsub {_ASAP7_75t_} $master {_}]
  dict set entry masters $masters
  dict set table $key $entry
}

if { $cells_file != "" } {
  close $cells_file
}
puts "Clock tree of $clock_port, capacitance $source"
puts [format "%-5s %-12s %6s %9s %9s %7s  %s" level purpose cells "wire fF" "pin fF" fanout masters]
set purposes {trunk "gate driver" leaf gate "after gate"}
set summary [dict create]
foreach key [lsort -command { apply { { a b } {
    set d [expr { [lindex $a 0] - [lindex $b 0] }]
    if { $d != 0 } { return $d }
    return [expr { [lsearch {trunk {gate driver} leaf gate {after gate}} [lindex $a 1]] - [lsearch {trunk {gate driver} leaf gate {after gate}} [lindex $b 1]] }]
  } } } [dict keys $table]] {
  set entry [dict get $table $key]
  set masters [join [lmap { m n } [dict get $entry masters] { format "%s %d" $m $n }] ", "]
  puts [format "%-5d %-12s %6d %9.1f %9.1f %7d  %s" [lindex $key 0] [lindex $key 1] \
    [dict get $entry cells] [dict get $entry wire] [dict get $entry pin] [dict get $entry fanout] $masters]
  set purpose [lindex $key 1]
  if { ![dict exists $summary $purpose] } {
    dict set summary $purpose [list 0 0.0 0.0]
  }
  lassign [dict get $summary $purpose] c w p
  dict set summary $purpose [list [expr { $c + [dict get $entry cells] }] \
    [expr { $w + [dict get $entry wire] }] [expr { $p + [dict get $entry pin] }]]
}
puts "By purpose:"
foreach purpose $purposes {
  if { [dict exists $summary $purpose] } {
    lassign [dict get $summary $purpose] c w p
    puts [format "  %-12s %6d cells  wire %8.1f fF  pin %8.1f fF" $purpose $c $w $p]
  }
}
set port_caps [net_caps [[$bterm getNet] getName]]
puts [format "  %-12s %6s        wire %8.1f fF  pin %8.1f fF" "port net" "" {*}$port_caps]
puts [format "Tree cells %d, registers %d, SRAM clock pins %d, other loads %d; wire %.1f fF, pins %.1f fF" \
  [llength $rows] $registers $srams $other_loads [expr { $total_wire + [lindex $port_caps 0] }] \
  [expr { $total_pin + [lindex $port_caps 1] }]]
if { $registers == 0 } {
  puts "CLOCK LEVELS FAIL: no register below $clock_port"
  exit 1
}
puts "CLOCK LEVELS DONE"
