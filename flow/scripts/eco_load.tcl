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

# The resizer reports each cell swap to the global router, which must be set
# up even where no wire is routed again.
proc eco_allow_swaps { } {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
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

proc masters { block } {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}
