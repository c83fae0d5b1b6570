# Liberty timing model of a final database at one corner

# Libraries of the corner
# Each corner gets a session of its own. With several corners loaded, the
# model of the fast one took the slow clock-to-output delay.
set corner $::env(VIEWS_CORNER)
set process [dict get { ss SS tt TT ff FF } $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*]] {
  read_liberty $lib
}
# The SRAM has one typical view, which serves every corner.
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Functional constraints against the built tree
# The copy read here sets no driving cell on the clock ports, because the
# model would add that buffer's delay to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name awka_dtf_$corner -cell_name awka_dtf $::env(VIEWS_LIB)
