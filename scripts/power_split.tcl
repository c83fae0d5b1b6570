# Power of a database at TT in mode func, split as sign-off splits it
#
# openroad -no_init -exit scripts/power_split.tcl, with the environment:
#   POWER_DB        database (any stage from the built tree on)
#   POWER_SDC       its constraints (the stage's .sdc)
#   POWER_ACTIVITY  pin activity of the workload: activity/activity.tcl of a
#                   sign-off run, which sets every pin of that run's netlist
#   POWER_SPEF      extracted parasitics at TT (optional; else estimated from
#                   placement, clock nets on M5 as in the flow)
#   POWER_MACRO_MW  power assumed for each SRAM macro on top of its view
#                   (default 3.0, the specification's figure per SRAM)
#
# Groups follow sign-off's power report: an instance with an output pin that
# carries a clock is "clock", a register is "sequential", an SRAM is "macro",
# the rest is "combinational"; leakage is also given for all of them.
# The workload's activity comes from a gate-level run of another netlist, so
# pins whose names it holds get its activity; the tree's cells, whose names
# change from run to run, take the activity of the clock gate or port above
# them, and other new cells (repair and hold buffers) get the timer's
# propagation from their inputs. The script exits non-zero when fewer than
# 90% of the register clock pins or any clock gate output found an activity,
# since the estimate would then not rest on the workload.

foreach var { POWER_DB POWER_SDC POWER_ACTIVITY } {
  if { ![info exists ::env($var)] || ![file exists $::env($var)] } {
    puts "POWER SPLIT FAIL: $var is not set or names no file"
    exit 1
  }
}
set macro_mw [expr { [info exists ::env(POWER_MACRO_MW)] ? $::env(POWER_MACRO_MW) : 3.0 }]
if { ![info exists ::env(PLATFORM_DIR)] } {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source [file dirname $lib_dir]/../liberty_suppressions.tcl
foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(POWER_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) != "" } {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted ([file tail $::env(POWER_SPEF)])"
} else {
  source [file dirname $lib_dir]/../setRC.tcl
  source [file join [file dirname [info script]] .. flow scripts layer_rc.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Workload activity by pin name
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc plain { name } {
  return [string map {\\ {} / .} $name]
}

# Tree cells take the activity of the gate or port above them
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}
proc tree_cell { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
set annotated_gates 0
set missing_gates {}
set tree_pins 0
set frontier {}
foreach port [get_ports -quiet {clk_core clk_ring}] {
  set name [get_full_name $port]
  if { ![info exists ::so::activity($name)] } {
    puts "POWER SPLIT FAIL: no activity for clock port $name"
    exit 1
  }
  lappend frontier [list [[$block findBTerm $name] getNet] $::so::activity($name)]
}
set seen [dict create]
while { [llength $frontier] > 0 } {
  set next {}
  foreach item $frontier {
    lassign $item net activity
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK" } {
        dict set seen [$inst getName] 1
        set out [$inst findITerm GCLK]
        set key [plain [$inst getName]].GCLK
        if { ![info exists ::so::activity($key)] } {
          lappend missing_gates [$inst getName]
          continue
        }
        incr annotated_gates
        if { [$out getNet] != "NULL" } {
          lappend next [list [$out getNet] $::so::activity($key)]
        }
      } elseif { [tree_cell $inst] } {
        dict set seen [$inst getName] 1
        foreach pin [list A Y] {
          set p [get_pins -quiet [$inst getName]/$pin]
          if { $p != "" } {
            sta::set_power_pin_activity $p {*}$activity
            incr tree_pins
          }
        }
        set out [$inst findITerm Y]
        if { $out != "NULL" && [$out getNet] != "NULL" } {
          lappend next [list [$out getNet] $activity]
        }
      }
    }
  }
  set frontier $next
}

# How much of the registers' clock found an activity by name
set clock_pins 0
set clock_pins_named 0
foreach pin [all_registers -clock_pins] {
  incr clock_pins
  if { [info exists ::so::activity([plain [get_full_name $pin]])] } {
    incr clock_pins_named
  }
}
puts [format "Activity: %d of %d register clock pins by name, %d clock gates, %d tree cell pins by their gate or port" \
  $clock_pins_named $clock_pins $annotated_gates $tree_pins]
if { [llength $missing_gates] > 0 } {
  puts "POWER SPLIT FAIL: [llength $missing_gates] clock gates have no activity, e.g. [lindex $missing_gates 0]"
  exit 1
}
if { $clock_pins == 0 || $clock_pins_named < 0.9 * $clock_pins } {
  puts "POWER SPLIT FAIL: too few register clock pins have the workload's activity"
  exit 1
}

# Groups as sign-off forms them
set group [dict create]
foreach inst [all_registers -cells] {
  dict set group [get_full_name $inst] sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if { [llength [get_property $pin clocks]] } {
    dict set group [get_full_name [$pin instance]] clock
  }
}

set sums [dict create]
foreach g { macro clock sequential combinational } {
  dict set sums $g [list 0.0 0.0 0.0 0.0 0]
}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if { [string match fakeram* $cell] } {
    set g macro
  } elseif { [dict exists $group $name] } {
    set g [dict get $group $name]
  } else {
    set g combinational
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  lassign [dict get $sums $g] si ss sl st sn
  dict set sums $g [list [expr { $si + $internal }] [expr { $ss + $switching }] \
    [expr { $sl + $leakage }] [expr { $st + $total }] [expr { $sn + 1 }]]
}
lassign [dict get $sums macro] - - - macro_w macros
set macro_total [expr { $macro_w * 1e3 + $macros * $macro_mw }]

puts "Power at TT, mode func, parasitics $parasitics"
puts [format "%-14s %7s %9s %9s %9s %9s" group cells "int mW" "sw mW" "leak mW" "total mW"]
set all 0.0
set leak_all 0.0
foreach g { macro clock sequential combinational } {
  lassign [dict get $sums $g] si ss sl st sn
  set shown [expr { $g == "macro" ? $macro_total : $st * 1e3 }]
  set all [expr { $all + $shown }]
  set leak_all [expr { $leak_all + $sl * 1e3 }]
  puts [format "%-14s %7d %9.3f %9.3f %9.3f %9.3f" $g $sn [expr { $si * 1e3 }] [expr { $ss * 1e3 }] \
    [expr { $sl * 1e3 }] $shown]
}
puts [format "POWER total %.2f mW, SRAMs %.2f mW (with %.1f mW each assumed), clock network %.2f mW, leakage %.2f mW, standard cells %.2f mW" \
  $all $macro_total $macro_mw [expr { [lindex [dict get $sums clock] 3] * 1e3 }] $leak_all [expr { $all - $macro_total }]]
