# Change 3 of revision B1 on B0's routed database, sourced by b0_eco.tcl

set revision_value 0xB1

# Change 3 objects
# Registers of the ring node by bit, as {bit instance}. Synthesis names a
# register after the module output that it drives, so in_data_q comes out
# as reg_write_data and command_write_q as reg_command_write.
proc ring_registers { names } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    foreach name $names {
      if { [regexp "^u_ring_node\\.${name}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit] } {
        lappend found [list $bit $inst]
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

set address_flops [ring_registers { in_data_q reg_write_data }]
if { [lsort -integer [lmap item $address_flops { lindex $item 0 }]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 1124 "The ring node's port data registers found are bits\
    [lmap item $address_flops { lindex $item 0 }], where bits 0 to 7 were expected"
}
set read_flops [ring_registers { read_value_q }]
if { [llength $read_flops] != 8 } {
  utl::error FLW 1111 "[llength $read_flops] read_value_q registers found, where 8 were expected"
}
set status_flop [lindex [lsearch -inline -index 0 [ring_registers { ring_out_data }] 0] 1]
if { $status_flop == "" } {
  utl::error FLW 1112 "No ring_out_data\[0\] register found"
}
set own_flop [find_register u_ring_node.own_frame_q*]
set write_flop [find_register u_ring_node.*command_write*]

# Bits of the value and their flops
set value_bits {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  if { ($revision_value >> $bit) & 1 } {
    lappend value_bits $bit
  }
}
set data_flops [lmap bit $value_bits { lindex [lsearch -inline -index 0 $read_flops $bit] 1 }]

# Hold enable of the byte-2 registers, the complement of the byte-2 take.
# Where synthesis kept a load mux as an AO22 with the flop's own Q (an
# inverter on its QN) in one term, the other input of that term is the hold
# enable, followed back through buffers. Other bits fold the hold into the
# read data (read_value_q[0] is an OA211x2 on r31), so every register that
# loads at byte 2 is looked at, and all that show the mux must agree.
proc hold_enable { flop } {
  set mux [[[[$flop findITerm D] getNet] getFirstOutput] getInst]
  if { ![string match AO22* [[$mux getMaster] getName]] } {
    return ""
  }
  set own_q {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if { [$iterm isInputSignal] && [is_inverter [$iterm getInst]] } {
      lappend own_q [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set hold ""
  foreach { first second } { A1 A2 A2 A1 B1 B2 B2 B1 } {
    if { [[$mux findITerm $first] getNet] in $own_q } {
      set hold [[$mux findITerm $second] getNet]
    }
  }
  if { $hold == "" } {
    return ""
  }
  while { [[$hold getFirstOutput] getInst] != "NULL" && [is_buffer [[$hold getFirstOutput] getInst]] } {
    set hold [[[[$hold getFirstOutput] getInst] findITerm A] getNet]
  }
  return $hold
}

set byte_2_flops [concat [lmap item $read_flops { lindex $item 1 }] \
  [lmap item [ring_registers { address_q }] { lindex $item 1 }]]
set hold_roots {}
foreach flop $byte_2_flops {
  set root [hold_enable $flop]
  if { $root != "" } {
    dict lappend hold_roots [$root getName] [$flop getName]
  }
}
if { [dict size $hold_roots] != 1 } {
  utl::error FLW 1113 "The byte-2 registers show [dict size $hold_roots] hold enables, where exactly one was expected:\
    [dict keys $hold_roots]"
}
set not_taken [$block findNet [lindex [dict keys $hold_roots] 0]]
utl::info FLW 1114 "Hold enable [$not_taken getName] from the load muxes of\
  [llength [lindex [dict values $hold_roots] 0]] byte-2 registers"

# Decode sources on their QN side: each port data bit, own frame and the
# command flop, with the true command from the inverter on its QN
set address_n [dict create]
foreach item $address_flops {
  lassign $item bit flop
  dict set address_n $bit [[$flop findITerm QN] getNet]
}
set own_n [[$own_flop findITerm QN] getNet]
set read_command [[$write_flop findITerm QN] getNet]

# The flow's repair may put a buffer between QN and the inverter (r38's
# layout), so the inverter is looked for behind buffers as well
proc buffered_inverted_net { net } {
  set found {}
  foreach copy [buffered_copies $net] {
    foreach iterm [$copy getITerms] {
      if { [$iterm isInputSignal] && [is_inverter [$iterm getInst]] } {
        lappend found [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1123 "[$net getName] and its buffered copies drive [llength $found] inverters,\
      where exactly one was expected"
  }
  return [lindex $found 0]
}
set write_command [buffered_inverted_net $read_command]

# Islands
# The read island is the one nearest the four read_value_q flops with free
# NAND2x1 and NOR2x1 for the decode. Each AO22x1 goes on the island nearest
# its flop that still has one to give, and the decode gates on the islands
# nearest the middle of those flops and the decode's own sources (own frame,
# command, hold enable), the read island first. An island gives at most two
# cells of a kind: its cells sit in a few rows, and every pin that a change
# uses needs a VIA12 on the M2 tracks over them (a first trial with all four
# NAND2x1 of one island left a NAND2x1 output no place for its VIA12).
set per_island 2
set taken {}

# Metal of a wire above M1 as pieces of touching boxes on one layer, each
# {LAYER BOXES} with its boxes sorted
proc metal_pieces { shapes } {
  set pieces {}
  set boxes [lsearch -all -inline -regexp -index 0 [concat {*}[lmap shape $shapes { shape_boxes $shape }]] {^M[2-9]$}]
  while { $boxes != {} } {
    set boxes [lassign $boxes first]
    set piece [list $first]
    set growing 1
    while { $growing } {
      set growing 0
      set rest {}
      foreach box $boxes {
        if { [touching [list $box] $piece] } {
          lappend piece $box
          set growing 1
        } else {
          lappend rest $box
        }
      }
      set boxes $rest
    }
    lappend pieces [list [lindex $first 0] [lsort -unique $piece]]
  }
  return $pieces
}

# An island gives only cells that its tie net can lose and stay joined by
# its own wire, cut as the wire surgery cuts a net that loses pins, with no
# piece of its metal left under the minimum area. Where the tie wire passes
# over a taken pin on its way to others, the surgery cuts it there and the
# tie net has to be routed again (run r36: spare_17_tie_lo, rerouted in
# every round and the last markers on it), and the surgery does not patch
# the wire of a net that it does not route (run r40: the VIA12 pad of
# spare_44_tie_lo whose M2 wire went with a taken pin).
proc tie_stays_joined { island cells } {
  set tie [lindex [dict get $::islands $island] 1]
  set shapes [wire_shapes [$tie getWire]]
  set lost {}
  set staying {}
  foreach iterm [$tie getITerms] {
    if { [$iterm getInst] in $cells } {
      lappend lost {*}[pin_boxes $iterm]
    } else {
      lappend staying [pin_boxes $iterm]
    }
  }
  set cut $lost
  foreach shape $shapes {
    if { [lindex $shape 0] == "via" && [touching [shape_boxes $shape] $lost] } {
      lappend cut {*}[shape_boxes $shape]
    }
  }
  set rest [lmap shape $shapes { expr { [touching [shape_boxes $shape] $cut] ? [continue] : $shape } }]
  set kept [prune_wire $rest $staying]
  if { ![wire_joins $kept $staying] } {
    return 0
  }
  set before [metal_pieces $shapes]
  foreach piece [metal_pieces $kept] {
    lassign $piece layer boxes
    set minimum [expr { round([[$::tech findLayer $layer] getArea] * $::dbu * $::dbu) }]
    if { $piece ni $before && [union_area $boxes] < $minimum } {
      return 0
    }
  }
  return 1
}

# The vias that a cell's pins bring from the tie net go to the nets of
# those pins, so where two pins go to different nets (A and B of a NAND2x1,
# the pairs of an AO22x1) their vias, with any patch on them, must keep the
# kit's M2 rules: 31 nm end to end, 18 nm side by side and 20 nm at
# corners. In B0 they were one net (run r40: a patch on spare_17_ao22x1_2/B2
# stood 17 nm by 18 nm off the VIA12 of A2, which then had no place left).
set m2_end_to_end [expr { round(0.031 * $dbu) }]
set m2_spacing [[$tech findLayer M2] getSpacing]
set m2_corner [expr { round(0.020 * $dbu) }]

proc vias_apart { inst } {
  set tie [lindex [dict get $::islands [regsub {_[a-z0-9]+_\d+$} [$inst getName] {}]] 1]
  set shapes [wire_shapes [$tie getWire]]
  set boxes {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != $tie } {
      continue
    }
    set group [regsub {\d+$} [[$iterm getMTerm] getName] {}]
    set vias {}
    foreach shape $shapes {
      if { [lindex $shape 0] == "via" && [touching [lsearch -all -inline -index 0 [shape_boxes $shape] M1] [pin_boxes $iterm]] } {
        lappend vias {*}[shape_boxes $shape]
      }
    }
    foreach shape $shapes {
      if { [lindex $shape 0] == "patch" && [touching [shape_boxes $shape] $vias] } {
        lappend vias {*}[shape_boxes $shape]
      }
    }
    foreach box [lsearch -all -inline -index 0 $vias M2] {
      lappend boxes [list $group {*}[lrange $box 1 end]]
    }
  }
  foreach first $boxes {
    lassign $first group xl yl xh yh
    foreach second $boxes {
      lassign $second other other_xl other_yl other_xh other_yh
      if { $other == $group } {
        continue
      }
      set dx [expr { max($other_xl - $xh, $xl - $other_xh) }]
      set dy [expr { max($other_yl - $yh, $yl - $other_yh) }]
      if { ($dy <= 0 && $dx < $::m2_end_to_end) || ($dx <= 0 && $dy < $::m2_spacing)
           || ($dx > 0 && $dy > 0 && $dx < $::m2_corner && $dy < $::m2_corner) } {
        return 0
      }
    }
  }
  return 1
}

set passed_over {}
set tie_bound {}
proc take_spare { island kind } {
  if { [llength [lsearch -all -glob [lmap inst $::taken { $inst getName }] ${island}_${kind}_*]] >= $::per_island } {
    return ""
  }
  set island_taken [lmap inst $::taken { expr { [string match ${island}_* [$inst getName]] ? $inst : [continue] } }]
  foreach inst [free_spares $island $kind] {
    if { $inst in $::taken || [$inst getName] in $::passed_over } {
      continue
    }
    if { ![vias_apart $inst] } {
      lappend ::passed_over [$inst getName]
      utl::info FLW 1119 "[$inst getName] passed over: the vias on its pins stand too close for two nets"
    } elseif { ![tie_stays_joined $island [concat $island_taken [list $inst]]] } {
      if { [$inst getName] ni $::tie_bound } {
        lappend ::tie_bound [$inst getName]
        utl::info FLW 1120 "[$inst getName] passed over: the tie wire of $island would fall apart or leave a piece under the minimum area"
      }
    } else {
      lappend ::taken $inst
      return $inst
    }
  }
  return ""
}

proc islands_by_distance { point } {
  set order {}
  dict for { island info } $::islands {
    lappend order [list $island [distance [lindex $info 0] $point]]
  }
  return [lmap item [lsort -integer -index 1 $order] { lindex $item 0 }]
}

proc take_nearest { point kind { first "" } } {
  set order [islands_by_distance $point]
  if { $first != "" } {
    set order [concat [list $first] [lsearch -all -inline -exact -not $order $first]]
  }
  foreach island $order {
    set inst [take_spare $island $kind]
    if { $inst != "" } {
      return $inst
    }
  }
  utl::error FLW 1116 "No island has a free $kind"
}

lassign [nearest_island [lmap flop $data_flops { centre $flop }] { nand2x1 2 nor2x1 2 }] read_island read_sum
if { $read_island == "" } {
  utl::error FLW 1117 "No island has two free NAND2x1 and NOR2x1 for the decode"
}
set decode_points [lmap flop [concat $data_flops [list $own_flop $write_flop [[$not_taken getFirstOutput] getInst]]] { centre $flop }]
set decode_at [list [expr { round([tcl::mathop::+ {*}[lmap point $decode_points { lindex $point 0 }]] / double([llength $decode_points])) }] \
  [expr { round([tcl::mathop::+ {*}[lmap point $decode_points { lindex $point 1 }]] / double([llength $decode_points])) }]]

set or_gates {}
foreach flop $data_flops {
  lappend or_gates [take_nearest [centre $flop] ao22x1]
}
set status_gate [take_nearest [centre $status_flop] ao22x1]

# Decode gates
foreach name { pair_5_4 pair_3_2 pair_7_6 upper_gate lower_gate } {
  set $name [take_nearest $decode_at nand2x1 $read_island]
}
foreach name { clear_5_2 read_gate read_7_6 own_0 take_1 } {
  set $name [take_nearest $decode_at nor2x1 $read_island]
}

# Rewiring
# The read of 0x03 is take & own_frame_q & byte 2 & ~command_write_q &
# in_data_q == 0x03. It implies the load enable of read_value_q and
# ring_out_data, so their hold muxes stay, and the spare gates go between
# the mux and the D pin: B0's D or the read for each bit set in the value,
# B0's D and not the read for the error bit. The status crossing paths from
# u_regs.snapshot_q* join the read data in the last gate of the read mux,
# ahead of the refusal that the read must bypass, so they pass the OR too.
# The address literals are bits 0 and 1 set and bits 2 to 7 clear. The
# clear bits are the QN nets themselves and go to NAND2x1 in pairs, while
# bits 0 and 1 enter NOR2x1 on their QN.
set pair_3_2_n [new_net b1_address_3_2_n]
set pair_5_4_n [new_net b1_address_5_4_n]
set pair_7_6_n [new_net b1_address_7_6_n]
set clear_5_2_net [new_net b1_address_5_2_clear]
set read_7_6_net [new_net b1_address_7_6_read]
set own_0_net [new_net b1_own_address_0]
set take_1_net [new_net b1_take_address_1]
set upper_n [new_net b1_revision_upper_n]
set lower_n [new_net b1_revision_lower_n]
set revision_read [new_net b1_revision_read]

connect $pair_3_2 A [dict get $address_n 2]
connect $pair_3_2 B [dict get $address_n 3]
connect $pair_3_2 Y $pair_3_2_n
connect $pair_5_4 A [dict get $address_n 4]
connect $pair_5_4 B [dict get $address_n 5]
connect $pair_5_4 Y $pair_5_4_n
connect $pair_7_6 A [dict get $address_n 6]
connect $pair_7_6 B [dict get $address_n 7]
connect $pair_7_6 Y $pair_7_6_n

connect $clear_5_2 A $pair_3_2_n
connect $clear_5_2 B $pair_5_4_n
connect $clear_5_2 Y $clear_5_2_net
connect $read_7_6 A $pair_7_6_n
connect $read_7_6 B $write_command
connect $read_7_6 Y $read_7_6_net
connect $own_0 A $own_n
connect $own_0 B [dict get $address_n 0]
connect $own_0 Y $own_0_net
connect $take_1 A [dict get $address_n 1]
connect $take_1 B $not_taken
connect $take_1 Y $take_1_net

connect $upper_gate A $clear_5_2_net
connect $upper_gate B $read_7_6_net
connect $upper_gate Y $upper_n
connect $lower_gate A $own_0_net
connect $lower_gate B $take_1_net
connect $lower_gate Y $lower_n

connect $read_gate A $upper_n
connect $read_gate B $lower_n
connect $read_gate Y $revision_read

# Data bits: an AO22x1 with A1 = A2 = B0's D and B1 = B2 = the read is an OR2
foreach flop $data_flops gate $or_gates bit $value_bits {
  set old [[$flop findITerm D] getNet]
  set next [new_net b1_read_value_$bit]
  connect $gate A1 $old
  connect $gate A2 $old
  connect $gate B1 $revision_read
  connect $gate B2 $revision_read
  connect $gate Y $next
  connect $flop D $next
}

# Error bit: B0's D & (upper_n | lower_n), which is B0's D & ~read
set old [[$status_flop findITerm D] getNet]
set status_next [new_net b1_status_error]
connect $status_gate A1 $old
connect $status_gate A2 $upper_n
connect $status_gate B1 $old
connect $status_gate B2 $lower_n
connect $status_gate Y $status_next
connect $status_flop D $status_next

set decode [list $pair_7_6 $pair_5_4 $pair_3_2 $upper_gate $lower_gate $clear_5_2 $read_7_6 $read_gate $take_1 $own_0]
utl::info FLW 1118 "Change 3: decode on [lsort -unique [lmap inst $decode { regsub {_[a-z0-9]+_\d+$} [$inst getName] {} }]],\
  read island $read_island [microns $read_sum] um from the four data flops, hold enable [$not_taken getName],\
  OR2 [join [lmap inst $or_gates { $inst getName }] {, }], error bit [$status_gate getName]"

set changes [lmap inst [concat $decode $or_gates [list $status_gate]] { list 3 $inst }]

# Spare cells by change
set file [open $::env(RESULTS_DIR)/b1_changes.txt w]
puts $file "# change cell master"
foreach change $changes {
  lassign $change number inst
  puts $file "$number [$inst getName] [[$inst getMaster] getName]"
}
close $file

# Changed paths
# The status crossing paths from u_regs.snapshot_q* end on the same D pins
# as the new data terms, under the 800 ps bound of the crossing constraints.
set snapshot_clocks [lmap flop [find_instances u_regs.snapshot_q* 1] { pin_name $flop CLK }]
set changed_paths {}
foreach flop $data_flops bit $value_bits gate $or_gates {
  lappend changed_paths \
    "snapshot_q to read_value_q\[$bit\] D" [list -from $snapshot_clocks -to [pin_name $flop D]] \
    "decode to read_value_q\[$bit\] D" [list -through [pin_name $gate B1] -to [pin_name $flop D]] \
    "read_value_q\[$bit\] D, every path" [list -to [pin_name $flop D]]
}
lappend changed_paths \
  "decode to ring_out_data\[0\] D" [list -through [pin_name $status_gate A2] -to [pin_name $status_flop D]] \
  "ring_out_data\[0\] D, every path" [list -to [pin_name $status_flop D]]
foreach item $address_flops {
  lassign $item bit flop
  lappend changed_paths "other loads of address bit $bit QN" [list -through [pin_name $flop QN]]
}
set changed_reports [list \
  [list max slow -to [pin_name [lindex $data_flops 0] D]] \
  [list max slow -through [pin_name $read_gate Y]] \
  [list min fast -through [pin_name $read_gate Y]] \
  [list min fast -to [pin_name $status_flop D]]]
