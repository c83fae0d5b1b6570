# Parasitics of the routed database before the ECO
source [file dirname [info script]]/eco_load.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
eco_extract 7_0_extracted.spef
