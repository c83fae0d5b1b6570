# Before global placement: scan enable off its pins

# The SE pins are held off the scan enable until the scan stitch, which puts
# them back on the port's net for the resize step to buffer. With its 14,190
# pins on the net, the placer's first timing repair took about 10 minutes
# instead of 4, and the stitch bypassed most of the tree that it built.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set held 0
foreach iterm [$scan_enable getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SE" } {
    $iterm disconnect
    incr held
  }
}

# Held so that port buffering leaves the empty net alone
$scan_enable setDoNotTouch 1
utl::info FLW 955 "Scan enable: $held SE pins held off [$scan_enable getName] through global placement"
