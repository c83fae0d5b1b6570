# Scan chains ordered again after the clock tree, and scan port buffers

source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan chains by clock leaf
# A scan hop between flops on two leaves of the tree needs hold buffers in
# shift mode, and one inside a leaf needs none (run r10: 5,885 buffers on
# 9,123 hops across leaves, none on 4,520 inside one). Each chain keeps its
# flops and is ordered again leaf by leaf. Leaves are taken in the chain's
# U-shape by their centres, flops inside a leaf by nearest neighbour, and the
# flop nearest the scan output ends the chain.
# The placement stage's order is kept beside the new one, and a repeated
# run of this stage reads it again.
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set placed_chain_file $::env(RESULTS_DIR)/scan_chains_3_place.txt
if { ![file exists $placed_chain_file] } {
  file copy $chain_file $placed_chain_file
}

set chains {}
set domain_of [dict create]
set file [open $placed_chain_file]
foreach line [split [read $file] "\n"] {
  if { [regexp {^chain \d+ (\S+) } $line -> domain] } {
    lappend chains [list $domain {}]
  } elseif { [string trim $line] != "" } {
    set inst [$block findInst [string trim $line]]
    if { $inst == "NULL" } {
      utl::error FLW 974 "Scan flop [string trim $line] not in the database"
    }
    lset chains end 1 [concat [lindex $chains end 1] [list $inst]]
    dict set domain_of [$inst getName] $domain
  }
}
close $file
set first_stages [scan_first_stages $block $domain_of]

proc leaf_of { inst } {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_hops { members } {
  set hops 0
  foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
    if { [leaf_of $previous] != [leaf_of $next] } {
      incr hops
    }
  }
  return $hops
}

proc nearest_first { members from } {
  set order {}
  while { $members != {} } {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $members {
      set distance [scan_distance [scan_centre $inst] $from]
      if { $best_distance == "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $members $best]
    lappend order $inst
    set from [scan_centre $inst]
    set members [lreplace $members $best $best]
  }
  return $order
}

set hops_before 0
set hops_after 0
set restitched {}
set index 0
foreach entry $chains {
  lassign $entry domain members
  incr hops_before [leaf_hops $members]
  set end [lindex [scan_end_near_port $block $members "scan_out\[$index\]" $first_stages] end]

  set leaves [dict create]
  foreach inst $members {
    if { $inst != $end } {
      dict lappend leaves [leaf_of $inst] $inst
    }
  }
  set centres {}
  dict for { leaf insts } $leaves {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [scan_centre $inst] inst_x inst_y
      set x [expr { $x + $inst_x }]
      set y [expr { $y + $inst_y }]
    }
    set count [llength $insts]
    lappend centres [list $leaf [expr { $x / $count }] [expr { $y / $count }]]
  }
  set sorted [lsort -real -index 1 $centres]
  set half [expr { [llength $sorted] / 2 }]
  set up [lsort -real -index 2 [lrange $sorted 0 [expr { $half - 1 }]]]
  set down [lsort -real -decreasing -index 2 [lrange $sorted $half end]]

  # The end flop's leaf goes last, so that the end joins its own leaf
  set end_leaf [leaf_of $end]
  set leaf_order {}
  foreach centre [concat $up $down] {
    if { [lindex $centre 0] != $end_leaf } {
      lappend leaf_order [lindex $centre 0]
    }
  }
  if { [dict exists $leaves $end_leaf] } {
    lappend leaf_order $end_leaf
  }

  set order {}
  set from [scan_port_centre $block "scan_in\[$index\]"]
  foreach leaf $leaf_order {
    set part [nearest_first [dict get $leaves $leaf] $from]
    lappend order {*}$part
    set from [scan_centre [lindex $part end]]
  }
  lappend order $end
  if { [llength $order] != [llength $members] } {
    utl::error FLW 975 "Chain $index: [llength $order] flops after ordering, [llength $members] before"
  }
  incr hops_after [leaf_hops $order]
  lappend restitched [list $domain $order]
  incr index
}

# Old scan input nets lose their loads. Buffers that the placement stage put
# on them then drive nothing and are removed.
set old_nets {}
foreach entry $restitched {
  foreach inst [lindex $entry 1] {
    set net [[$inst findITerm SI] getNet]
    if { $net != "NULL" } {
      lappend old_nets $net
    }
  }
}
set index 0
foreach entry $restitched {
  scan_connect_chain $block [lindex $entry 1] "scan_in\[$index\]" "scan_out\[$index\]"
  incr index
}
scan_write_chains $chain_file $restitched

set removed 0
while { $old_nets != {} } {
  set net [lindex $old_nets end]
  set old_nets [lrange $old_nets 0 end-1]
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if { $input != "NULL" } {
    lappend old_nets $input
  }
}
utl::info FLW 976 "Scan hops across clock leaves: $hops_before before, $hops_after after; $removed unloaded buffers removed"

# Scan port buffers
# Scan ports are stitched after the flow buffers its ports, so each gets a
# buffer beside its pin here. A scan output buffer takes only the port, since
# the last flop's output may also drive logic.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_port_buf_$port_buffers]
  set buffered [odb::dbNet_create $block scan_port_net_$port_buffers]
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    scan_free_port_name $net
  }
  lassign [scan_port_centre $block [$bterm getName]] x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 977 "$port_buffers scan port buffers inserted"
