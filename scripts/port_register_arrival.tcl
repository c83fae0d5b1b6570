# Clock arrival at the port registers of each clock, one corner a session
#
# openroad -no_init -exit scripts/port_register_arrival.tcl, with the environment:
#   PORT_DB       database with a built tree
#   PORT_SPEF     extracted parasitics of that database
#   PORT_SDC      constraints to read against it (the functional ones)
#   PORT_CORNERS  corners to measure (default "SS TT FF")
#   PORT_CLOCKS   clocks to measure (default "clk_core clk_ring")
#   PORT_ASYNC_INPUTS  asynchronous inputs, which make no port register
#                      (default "rst_core_n rst_ring_n")
#   PORT_LIST     file to write every port register with its arrival (optional;
#                 each corner writes FILE.CORNER)
# Without PORT_CORNER the script runs itself once for each corner and exits
# non-zero when any corner cannot be measured.
#
# A port register is a register whose data input (D or SI) is reached from a
# synchronous input port, or whose output reaches an output port, with only
# buffers and inverters between. Its arrival is the midpoint of the early and
# late arrival of the rising clock edge at its clock pin, with the driving
# cell and derates of the constraints. For each clock the script prints the
# count, the mean, the earliest and the latest arrival over the port
# registers and their spread, and, as the reference that the port budgets
# count from, the mean over all register clock pins of the clock (clock gates
# and SRAMs aside) with the farthest port register from that mean.

set corners [expr { [info exists ::env(PORT_CORNERS)] ? $::env(PORT_CORNERS) : "SS TT FF" }]
set clock_names [expr { [info exists ::env(PORT_CLOCKS)] ? $::env(PORT_CLOCKS) : "clk_core clk_ring" }]
set async_inputs [expr { [info exists ::env(PORT_ASYNC_INPUTS)] ? $::env(PORT_ASYNC_INPUTS) : "rst_core_n rst_ring_n" }]

# One session for each corner
if { ![info exists ::env(PORT_CORNER)] } {
  set failed {}
  foreach corner $corners {
    set ::env(PORT_CORNER) $corner
    if { [catch { exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr }] } {
      lappend failed $corner
    }
  }
  if { $failed != {} } {
    puts "PORT REGISTERS FAIL at [join $failed {, }]"
    exit 1
  }
  puts "PORT REGISTERS MEASURED at [join $corners {, }]"
  exit 0
}

proc fail { message } {
  puts "$::env(PORT_CORNER): $message"
  exit 1
}

foreach name { PORT_DB PORT_SPEF PORT_SDC } {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    fail "$name is not set or names no file"
  }
}

# Libraries of the corner
set corner $::env(PORT_CORNER)
if { $corner ni { SS TT FF } } {
  fail "unknown corner $corner"
}
if { [info exists ::env(PLATFORM_DIR)] } {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
} elseif { [info exists ::env(FLOW_HOME)] } {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
} else {
  fail "neither PLATFORM_DIR nor FLOW_HOME is set"
}
source [file dirname $lib_dir]/../liberty_suppressions.tcl
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
# The SRAM has one typical view, which serves every corner.
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
foreach clock_name $clock_names {
  if { [get_clocks -quiet $clock_name] == {} } {
    fail "no clock $clock_name in the constraints"
  }
}
foreach port_name $async_inputs {
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" || [$bterm getIoType] != "INPUT" } {
    fail "no input port $port_name"
  }
}

# Register clock pins by instance, clock gates and SRAMs aside
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [string match ICG* [get_property $cell ref_name]] } {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  dict set clock_pin_of [$inst getName] $pin
}
if { [dict size $clock_pin_of] == 0 } {
  fail "no register clock pins"
}

# Buffers and inverters, by master
set pass_through {}
proc passes { master } {
  global pass_through
  set name [$master getName]
  if { ![dict exists $pass_through $name] } {
    set lib_cell [get_lib_cells -quiet */$name]
    set through 0
    if { $lib_cell != {} } {
      set through [expr { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] }]
    }
    dict set pass_through $name $through
  }
  return [dict get $pass_through $name]
}

# Clock ports, which feed the trees rather than registers' data
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

# Walk from every port through buffers and inverters to the registers
# Inputs are followed forward to a register's D or SI, outputs backward to a
# register's output.
set port_registers {}
foreach bterm [$block getBTerms] {
  set direction [$bterm getIoType]
  set port_name [$bterm getName]
  if { $direction == "INPUT" } {
    if { $port_name in $async_inputs || [dict exists $clock_ports $port_name] } {
      continue
    }
    set wanted INPUT
  } elseif { $direction == "OUTPUT" } {
    set wanted OUTPUT
  } else {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    fail "port $port_name has no net"
  }
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != $wanted } {
        continue
      }
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if { [dict exists $clock_pin_of $inst_name] } {
        set pin_name [[$iterm getMTerm] getName]
        if { $wanted == "OUTPUT" || $pin_name in { D SI } } {
          dict set port_registers $inst_name 1
        }
        continue
      }
      if { ![passes [$inst getMaster]] } {
        continue
      }
      # Through the buffer or inverter to its other side
      set other [expr { $wanted == "INPUT" ? "OUTPUT" : "INPUT" }]
      foreach next_iterm [$inst getITerms] {
        if { [$next_iterm getIoType] != $other || [$next_iterm getSigType] != "SIGNAL" } {
          continue
        }
        set next_net [$next_iterm getNet]
        if { $next_net != "NULL" && ![dict exists $seen [$next_net getName]] } {
          dict set seen [$next_net getName] 1
          lappend nets $next_net
        }
      }
    }
  }
}

# Arrivals
# Midpoint of the early and late arrival of the rising edge at the clock pin.
set arrivals {}
foreach clock_name $clock_names {
  dict set arrivals $clock_name all {}
  dict set arrivals $clock_name port {}
}
dict for { inst_name pin } $clock_pin_of {
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { $pin_clocks == {} } {
    if { [dict exists $port_registers $inst_name] } {
      fail "port register [get_full_name $pin] has no clock"
    }
    continue
  }
  set clock_name [lindex $pin_clocks 0]
  if { [llength $pin_clocks] > 1 } {
    fail "[get_full_name $pin] has more than one clock: $pin_clocks"
  }
  if { $clock_name ni $clock_names } {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late == "" || $early == "" || abs($late) > 1e6 || abs($early) > 1e6 } {
    fail "[get_full_name $pin] has no clock arrival"
  }
  set entry [list [expr { ($early + $late) / 2.0 }] [get_full_name $pin]]
  dict with arrivals $clock_name {
    lappend all $entry
    if { [dict exists $port_registers $inst_name] } {
      lappend port $entry
    }
  }
}

proc mean { entries } {
  set total 0.0
  foreach entry $entries {
    set total [expr { $total + [lindex $entry 0] }]
  }
  return [expr { $total / [llength $entries] }]
}

if { [info exists ::env(PORT_LIST)] } {
  set list_file [open $::env(PORT_LIST).$corner w]
}
foreach clock_name $clock_names {
  set all [dict get $arrivals $clock_name all]
  set port [lsort -real -index 0 [dict get $arrivals $clock_name port]]
  if { [llength $all] == 0 || [llength $port] == 0 } {
    fail "$clock_name: [llength $all] register clock pins, [llength $port] port registers"
  }
  set all_mean [mean $all]
  set port_mean [mean $port]
  set earliest [lindex $port 0]
  set latest [lindex $port end]
  set farthest [lindex [lsort -real -decreasing -index 0 [lmap entry $port { \
    list [expr { abs([lindex $entry 0] - $all_mean) }] [lindex $entry 1] }]] 0]
  puts [format "%s %s: %d port registers, mean %.1f ps, earliest %.1f ps, latest %.1f ps, spread %.1f ps" \
    $corner $clock_name [llength $port] $port_mean [lindex $earliest 0] [lindex $latest 0] \
    [expr { [lindex $latest 0] - [lindex $earliest 0] }]]
  puts [format "%s %s:   earliest %s, latest %s" $corner $clock_name [lindex $earliest 1] [lindex $latest 1]]
  puts [format "%s %s: %d register clock pins, mean %.1f ps; farthest port register %.1f ps from it, %s" \
    $corner $clock_name [llength $all] $all_mean [lindex $farthest 0] [lindex $farthest 1]]
  if { [info exists list_file] } {
    foreach entry $port {
      puts $list_file [format "%s\t%s\t%.2f" $clock_name [lindex $entry 1] [lindex $entry 0]]
    }
  }
}
if { [info exists list_file] } {
  close $list_file
}
exit 0
