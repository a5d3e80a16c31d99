set start_db $::env(BUILD)/final/dm_top.odb
set corners {slow}
source [file dirname [info script]]/load.tcl
set reports $build/final

# EXTRACTION
# The kit has one set of extraction rules, so this SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $reports/dm_top.spef
