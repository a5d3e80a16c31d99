set corner $::env(CORNER)
set corners [list $corner]
set start_db $::env(BUILD)/final/dm_top.odb
source [file dirname [info script]]/load.tcl
set handoff $build/handoff

# TIMING SETUP
# One corner in this session, since with several loaded the fast view gets
# the slow clock-to-output. The SDC is the delivered functional one without
# set_driving_cell, because the model would count the driver into every arc.
# The model sets its own port delays, so the budgets do not enter it.
read_sdc $handoff/func_view.sdc
read_spef $build/final/dm_top.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name dm_top_$corner -cell_name dm_top $handoff/dm_top_$corner.lib
