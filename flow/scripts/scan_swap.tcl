# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isBlock] || ![$master isSequential] || [string match ICG* $master_name] } {
    continue
  }
  if { ![regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_(\w+)$} $master_name -> negated drive vt] } {
    utl::error FLW 900 "$master_name ([$inst getName]) has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if { $negated == "N" } {
    set output [[$inst findITerm QN] getNet]
  } else {
    set output [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable

  # SDFH has only QN, so a flop with Q gets an inverter behind it
  if { $negated == "N" } {
    if { $output != "NULL" } {
      [$flop findITerm QN] connect $output
    }
  } elseif { $output != "NULL" } {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output
    incr inverted
  }
  incr swapped
}

set remaining [llength [get_cells -quiet -filter "ref_name =~ DFFH*"]]
if { $remaining > 0 } {
  utl::error FLW 901 "$remaining flops without scan remain"
}
utl::info FLW 902 "Swapped $swapped flops to scan flops, $inverted with an inverter for Q"
