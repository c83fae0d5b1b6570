# Mode constraints of a final database, written out in one self-contained file

# Slow corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Mode constraints against the built tree
# The port budgets take the register nearest the mean clock arrival as their
# reference pin, so the written file names that pin and needs no other file.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC_OUT)
