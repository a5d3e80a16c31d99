set stage $::env(STAGE)
set start_db $::env(BUILD)/$stage/dm_top.odb
set corners {slow}
source [file dirname [info script]]/load.tcl

# EXTRACTION
# The kit has one set of extraction rules, so this SPEF serves both corners.
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/$stage/dm_top.spef
