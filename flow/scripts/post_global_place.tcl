# After global placement: scan enable, spare islands, then scan stitching

# SE pins held off the enable by pre_global_place.tcl
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set joined 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if { $iterm != "NULL" && [$iterm getNet] == "NULL" } {
    $iterm connect $scan_enable
    incr joined
  }
}
utl::info FLW 956 "Scan enable: $joined SE pins joined to [$scan_enable getName]"

foreach hook { SPARES_TCL SCAN_STITCH_TCL } {
  set script $::env($hook)
  if { [file exists $script] } {
    log_cmd source $script
  } else {
    utl::warn FLW 940 "$hook: $script does not exist yet, step skipped"
  }
}
