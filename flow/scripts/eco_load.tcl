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

  read_spef $::env(RESULTS_DIR)/$spef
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
