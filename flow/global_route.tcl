set start_db $::env(BUILD)/cts/dm_top.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/backend.tcl
set reports $build/global_route

# TIMING SETUP
set ::clock_tree_built 1
read_flow_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $repair_dont_use

# LAYER ADJUSTMENTS
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/timing_routed.txt "global route before repair, global route parasitics"

# REPAIR
# insert_buffer legalizes each new cell and crashes in a session whose
# detailed placer has not run yet, hence the first call.
global_route -start_incremental
detailed_placement
repair_clock_pin_slew 60e-12 route_clock_pin
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin -max_utilization 80 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# RESULTS
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage_timing $reports/timing.txt "global route after repair, global route parasitics"
source [file dirname [info script]]/cells.tcl
count_cells $block $reports/cells_global_route.txt
write_db $reports/dm_top.odb
