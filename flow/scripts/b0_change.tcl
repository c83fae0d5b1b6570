# Changes 1 and 2 of revision B0 on A0's routed database, sourced by b0_eco.tcl

# Change 1 objects
# The scan flops have only QN, so each accepted event has an inverter that
# forms its true net.
set begin_flop [find_register u_txn_ctrl.begin_accepted_q*]
set abort_flop [find_register u_txn_ctrl.abort_accepted_q*]
set begin_n [[$begin_flop findITerm QN] getNet]
set begin_net [inverted_net $begin_n]
set abort_net [inverted_net [[$abort_flop findITerm QN] getNet]]

set capture_d {}
foreach flop [find_instances u_txn_ctrl.stream_drive*capture_drive_q* 1] {
  lappend capture_d [$flop findITerm D]
}
if { $capture_d == {} } {
  utl::error FLW 1007 "No capture drive register found"
}

# Entry pins: loads of the true begin net whose buffered fan-out holds only
# capture drive D pins
set entry_pins {}
set reached 0
foreach iterm [$begin_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set loads [buffered_loads $iterm]
  if { [llength [lmap load $loads { expr { $load in $capture_d ? [continue] : $load } }]] == 0 } {
    lappend entry_pins $iterm
    incr reached [llength $loads]
  }
}
if { $reached != [llength $capture_d] } {
  utl::error FLW 1008 "The capture entry pins reach $reached of [llength $capture_d] capture drive D pins"
}

set root [list [expr { ([lindex [centre $begin_flop] 0] + [lindex [centre $abort_flop] 0]) / 2 }] \
  [expr { ([lindex [centre $begin_flop] 1] + [lindex [centre $abort_flop] 1]) / 2 }]]
lassign [nearest_island [list $root] { nor2x1 1 }] root_island root_distance
if { $root_island == "" } {
  utl::error FLW 1009 "No island has a free NOR2x1 for the capture select"
}
set select_gate [lindex [free_spares $root_island nor2x1] 0]

# Change 2 objects
# set = (keep[0] | .. | keep[3]) & !admit_ok & records_in_txn_q, built on
# the QN side of the source flops, and the flag holds until core reset.
set keep_flops {}
foreach flop [find_instances g_lane*.u_filter.keep\$* 1] {
  regexp {g_lane\\?\[(\d+)\\?\]} [$flop getName] -> lane
  lappend keep_flops [list $lane $flop]
}
set keep_flops [lmap item [lsort -integer -index 0 $keep_flops] { lindex $item 1 }]
if { [llength $keep_flops] != 4 } {
  utl::error FLW 1011 "[llength $keep_flops] lane keep registers found, where 4 were expected"
}
set admit_flop [find_register u_packer.admit_ok*]
set records_flop [find_register u_txn_ctrl.records_in_txn_q*]
set hold_flop [find_register u_regs.txn_loss_q*]
set tie_cell [[[[$hold_flop findITerm D] getNet] getFirstOutput] getInst]
if { ![string match TIELO* [[$tie_cell getMaster] getName]] } {
  utl::error FLW 1012 "[$hold_flop getName]/D is driven by [$tie_cell getName], not by a TIELO cell"
}

set flag_points [lmap flop [list {*}$keep_flops $admit_flop $records_flop $hold_flop] { centre $flop }]
lassign [nearest_island $flag_points { nand2x1 2 oai21x1 2 ao22x1 1 sdfhx1 1 }] flag_island flag_sum
if { $flag_island == "" } {
  utl::error FLW 1013 "No island has the free cells for the loss flag"
}
lassign [free_spares $flag_island nand2x1] lanes_01_gate lanes_23_gate
lassign [free_spares $flag_island oai21x1] refused_gate loss_gate
set next_gate [lindex [free_spares $flag_island ao22x1] 0]
set flag_flop [lindex [free_spares $flag_island sdfhx1] 0]
set flag_n [[$flag_flop findITerm QN] getNet]
if { $flag_n == "NULL" } {
  utl::error FLW 1015 "[$flag_flop getName]/QN is open, so the flop is on no scan chain"
}

# Each source is tapped at its QN net or a buffered copy of it, whichever
# has more setup slack, because the keep and admit QN nets are near-critical.
set taps [dict create]
foreach flop [list {*}$keep_flops $admit_flop $records_flop] {
  set best ""
  foreach net [buffered_copies [[$flop findITerm QN] getNet]] {
    set slack [driver_slack $net]
    if { $best == "" || $slack > [lindex $best 1] } {
      set best [list $net $slack]
    }
  }
  dict set taps [$flop getName] [lindex $best 0]
  utl::info FLW 1025 "[$flop getName] tapped at [[lindex $best 0] getName], [format %.1f [lindex $best 1]] ps of setup slack"
}

# Active-low copy of the synchronised core reset nearest the island
set reset_flop [find_register u_core_reset_sync.q*]
set island_at [lindex [dict get $islands $flag_island] 0]
set queue [list [list [[$reset_flop findITerm QN] getNet] 1]]
set visited {}
set reset_net ""
while { $queue != {} } {
  set queue [lassign $queue item]
  lassign $item net active_high
  if { [$net getName] in $visited } {
    continue
  }
  lappend visited [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { !$active_high && ($reset_net == "" || [distance [centre $inst] $island_at] < $reset_distance) } {
      set reset_net $net
      set reset_distance [distance [centre $inst] $island_at]
    }
    if { [$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst]) } {
      lappend queue [list [[$inst findITerm Y] getNet] [expr { [is_inverter $inst] ? !$active_high : $active_high }]]
    }
  }
}
if { $reset_net == "" } {
  utl::error FLW 1014 "No active-low copy of the core reset found"
}

# Change 1: the NOR2x1 gives begin and not abort
set select_net [new_net b0_capture_select]
connect $select_gate A $begin_n
connect $select_gate B $abort_net
connect $select_gate Y $select_net
foreach iterm $entry_pins {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $select_net
}
utl::info FLW 1010 "Change 1: [$select_gate getName] on island $root_island,\
  [microns $root_distance] um from the capture root, drives [join [lmap iterm $entry_pins { $iterm getName }] {, }]"

# Change 2: set or hold, cleared by reset
set kept_01 [new_net b0_kept_lanes_0_1]
set kept_23 [new_net b0_kept_lanes_2_3]
set refused_n [new_net b0_kept_refused_n]
set loss_or_flag [new_net b0_loss_or_flag]
set flag_next [new_net b0_flag_next]

connect $lanes_01_gate A [dict get $taps [[lindex $keep_flops 0] getName]]
connect $lanes_01_gate B [dict get $taps [[lindex $keep_flops 1] getName]]
connect $lanes_01_gate Y $kept_01
connect $lanes_23_gate A [dict get $taps [[lindex $keep_flops 2] getName]]
connect $lanes_23_gate B [dict get $taps [[lindex $keep_flops 3] getName]]
connect $lanes_23_gate Y $kept_23

connect $refused_gate A1 $kept_01
connect $refused_gate A2 $kept_23
connect $refused_gate B [dict get $taps [$admit_flop getName]]
connect $refused_gate Y $refused_n

connect $loss_gate A1 $refused_n
connect $loss_gate A2 [dict get $taps [$records_flop getName]]
connect $loss_gate B $flag_n
connect $loss_gate Y $loss_or_flag

# B1 and B2 stay on the island's tie net
connect $next_gate A1 $loss_or_flag
connect $next_gate A2 $reset_net
connect $next_gate Y $flag_next

# The spare flop and the holding flop load the same next state at the same
# edge, so that STATE bit 2 moves with REFUSED_IN. CLK, SI and SE of the
# spare flop are left alone, so it stays clocked and on its chain. The tie
# keeps its net, which is left with no load.
connect $flag_flop D $flag_next
connect $hold_flop D $flag_next

utl::info FLW 1016 "Change 2: island $flag_island, [microns $flag_sum] um to the six sources and the holding flop,\
  reset copy [$reset_net getName] [microns $reset_distance] um from the island"

set changes [list [list 1 $select_gate]]
foreach inst [list $lanes_01_gate $lanes_23_gate $refused_gate $loss_gate $next_gate $flag_flop] {
  lappend changes [list 2 $inst]
}

# Spare cells by change
set file [open $::env(RESULTS_DIR)/b0_changes.txt w]
puts $file "# change cell master"
foreach change $changes {
  lassign $change number inst
  puts $file "$number [$inst getName] [[$inst getMaster] getName]"
}
close $file

# Changed paths
# Timed after the extraction, each as label and arguments of find_timing_paths
set capture_names [lmap iterm $capture_d { $iterm getName }]
set changed_paths [list \
  "begin flop to capture drive D" [list -from [pin_name $begin_flop CLK] -to $capture_names] \
  "abort flop to capture drive D" [list -from [pin_name $abort_flop CLK] -to $capture_names] \
  "other loads of the begin QN" [list -through [pin_name $begin_flop QN]]]
foreach flop $keep_flops {
  lappend changed_paths "[$flop getName] to the flag flop" [list -from [pin_name $flop CLK] -to [pin_name $flag_flop D]]
}
lappend changed_paths \
  "admit_ok to the flag flop" [list -from [pin_name $admit_flop CLK] -to [pin_name $flag_flop D]] \
  "records_in_txn_q to the flag flop" [list -from [pin_name $records_flop CLK] -to [pin_name $flag_flop D]] \
  "core reset to the flag flop" [list -through [pin_name $next_gate A2] -to [pin_name $flag_flop D]] \
  "core reset to the holding flop" [list -through [pin_name $next_gate A2] -to [pin_name $hold_flop D]] \
  "flag flop to itself" [list -from [pin_name $flag_flop CLK] -to [pin_name $flag_flop D]] \
  "flag flop to the holding flop" [list -from [pin_name $flag_flop CLK] -to [pin_name $hold_flop D]]
foreach flop [list {*}$keep_flops $admit_flop $records_flop] {
  lappend changed_paths "other loads of [$flop getName]" [list -through [pin_name $flop QN]]
}
set changed_reports [list \
  [list max slow -through [pin_name $select_gate Y]] \
  [list max slow -to [pin_name $flag_flop D]] \
  [list min fast -to [pin_name $flag_flop D]] \
  [list max slow -to [pin_name $hold_flop D]]]
