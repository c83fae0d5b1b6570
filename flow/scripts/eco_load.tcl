# Routed database and its extracted parasitics at one corner

# One corner a session
# With both corners loaded, r12's hold at the fast corner read up to 4.6 ps
# worse than a fast-only session, and the fast-only figures equal
# sign-off's, which times one corner at a time.
proc eco_load { db corner spef } {
  set libs [expr { $corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
  foreach lib [lsort -unique $libs] {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/$db
  source $::env(LAYER_PARASITICS_FILE)
  set_dont_use $::env(DONT_USE_CELLS)

  # Constraints against the built tree
  set ::clock_tree_built 1
  read_sdc $::env(POST_CTS_SDC_FILE)
  set_propagated_clock [all_clocks]

  # Port drivers and loads of the sign-off configuration
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk_*]
  set_load 5 [all_outputs]

  if { $spef != "" } {
    read_spef $::env(RESULTS_DIR)/$spef
  }
}

proc eco_report { label } {
  puts "ECO $label: setup [format %.2f [worst_slack -max]] ps, TNS [format %.2f [total_negative_slack -max]] ps,\
    hold [format %.2f [worst_slack -min]] ps"
}

# Extraction with the vias' resistance
# OpenRCX takes cut resistance from the database, where the tech LEF leaves
# it at zero. The values are the platform's, as its setRC.tcl gives them to
# the estimates.
proc eco_extract { spef } {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$spef
}

# Each net's pins with place and footprint
# Vt flavours of one cell share their layout, so a swap between them leaves
# a net's wires valid and does not count as a change.
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]:$footprint"
  }
  return [lsort $pins]
}

proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

proc changed_nets { block before } {
  set changed {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $before $name] || [dict get $before $name] != [net_signature $net] } {
      lappend changed $net
    }
  }
  return $changed
}

# Cells on a path that may change flavour: off the clock network, and not
# the endpoint's own cell. Paths are read in full before any swap, because a
# swap invalidates them.
proc drives_clock { name } {
  foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc path_cells { path_end } {
  set endpoint_cell [get_full_name [get_cells -of_objects [$path_end pin]]]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if { [$pin is_top_level_port] } {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { $cell != $endpoint_cell && $cell ni $cells && ![drives_clock $cell] } {
      lappend cells $cell
    }
  }
  return $cells
}

# Endpoints under a margin with the cells of their worst path
proc short_endpoints { delay margin } {
  set endpoints {}
  foreach path_end [sta::find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [$path_end pin]] [path_cells $path_end]]
  }
  return $endpoints
}

# Swaps between flavours keep each cell's footprint and pins, so the wires
# stay as routed. repair_timing is not used for them: it takes up the wires
# of every net on a cell that it swaps.
proc swap_flavour { name from to } {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if { ![regsub "_${from}\$" $master "_$to" other] } {
    return 0
  }
  replace_cell $cell $other
  utl::info FLW 987 "$name $master -> $other"
  return 1
}

proc masters { block } {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

# Every signal net with a driver and a load must have wires
proc check_wires { block } {
  set bare {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
      lappend bare [$net getName]
    }
  }
  if { $bare != {} } {
    utl::error FLW 989 "[llength $bare] nets have no wires: [lrange $bare 0 9]"
  }
}

# Nets with a pin whose slew is within margin percent of its own limit
# The report lists pins by slack with each pin's limit, which is 320 ps on
# the cells and 227 ps on the SRAM's inputs. It is long enough when its last
# pin is outside the margin.
proc slew_short_nets { margin report } {
  report_check_types -max_slew -max_count 20000 > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file

  set worst [dict create]
  set listed 0
  set short 0
  foreach line $lines {
    if { ![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack] } {
      continue
    }
    incr listed
    set short [expr { $slack < $limit * $margin / 100.0 }]
    if { !$short } {
      break
    }
    set pin [get_pins -quiet $name]
    if { $pin == {} } {
      set pin [get_ports -quiet $name]
    }
    if { $pin == {} } {
      utl::error FLW 1101 "Slew report names $name, which is neither a pin nor a port"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if { ![dict exists $worst $net] || [lindex [dict get $worst $net] 0] < $slew } {
      dict set worst $net [list $slew $name $limit]
    }
  }
  if { $listed == 0 } {
    utl::error FLW 1102 "No pin in the slew report $report"
  }
  if { $short } {
    utl::error FLW 1103 "Every one of the $listed pins in $report is within $margin% of its slew limit"
  }

  set nets {}
  dict for {net entry} $worst {
    lappend nets [list $net {*}$entry]
  }
  return [lsort -real -decreasing -index 1 $nets]
}

proc iterm_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Slew by splitting a net's loads
# Detailed routing joins the many loads of a select net in a chain, so the
# far loads sit behind kilohms of wire and vias (run r31: 3.07 kohm to the
# last of 108 loads of net9026). repair_design sizes its buffers on a
# Steiner estimate of the same net, which read 108 ps at FF against 260 ps
# extracted, and so leaves the net alone. Here the loads are split in two
# halves along the longer side of their box, and the half farther from the
# driver gets a buffer of its own at its centre. A single load gets the
# buffer halfway along.
proc split_loads { net_name index } {
  set net [get_nets $net_name]
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getSigType] == "CLOCK" } {
    utl::error FLW 1104 "$net_name is a clock net, which the slew repair does not split"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  set driver [$db_net getFirstOutput]
  if { $driver != "NULL" } {
    lassign [iterm_point $driver] driver_x driver_y
  } else {
    set box [[lindex [$db_net getBTerms] 0] getBBox]
    set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }

  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lappend loads [list {*}[iterm_point [sta::sta_to_db_pin $pin]] $pin]
  }
  if { $loads == {} } {
    utl::error FLW 1105 "$net_name has no load pin to split off"
  }

  if { [llength $loads] == 1 } {
    set far $loads
    lassign [lindex $loads 0] load_x load_y
    set x [expr { ($driver_x + $load_x) / 2.0 }]
    set y [expr { ($driver_y + $load_y) / 2.0 }]
  } else {
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $loads]
    set half [expr { [llength $sorted] / 2 }]
    set distance -1
    foreach group [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
      set group_x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]) }]
      set group_y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]) }]
      set group_distance [expr { abs($group_x - $driver_x) + abs($group_y - $driver_y) }]
      if { $group_distance > $distance } {
        lassign [list $group $group_x $group_y $group_distance] far x y distance
      }
    }
  }

  set buffer_cell [expr { [llength $far] > 16 ? "BUFx12f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L" }]
  insert_buffer -load_pins [lmap load $far { lindex $load 2 }] -buffer_cell $buffer_cell \
    -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  utl::info FLW 1106 "$net_name: [llength $far] of [llength $loads] loads behind $buffer_cell eco_slew_$index"
}
