# After global placement: spare islands, then scan stitching

foreach hook { SPARES_TCL SCAN_STITCH_TCL } {
  set script $::env($hook)
  if { [file exists $script] } {
    log_cmd source $script
  } else {
    utl::warn FLW 940 "$hook: $script does not exist yet, step skipped"
  }
}
