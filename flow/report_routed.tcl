set mode $::env(MODE)
set start_db $::env(BUILD)/final/dm_top.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/backend.tcl
set reports $build/final

# TIMING SETUP
# The mode's own SDC with the tree built, then the extracted parasitics at
# each corner. The SPEF comes after the SDC, which sets the port loads.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach corner $corners {
  read_spef -corner $corner $reports/dm_top.spef
}

# RESULTS
report_stage_timing $reports/timing_$mode.txt "mode $mode, extracted parasitics"
sta::redirect_file_append_begin $reports/timing_$mode.txt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1
}
sta::redirect_file_end
