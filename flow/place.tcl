set start_db $::env(BUILD)/global_place/dm_top.odb
source [file dirname [info script]]/load.tcl
set reports $build/place

# TIMING SETUP
read_sdc constraints/func.sdc
# The scan enable is left free in the flow, so that it gets a buffer tree
# and shift paths get timed and repaired. Sign-off fixes it in each mode.
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
# The scan flops and clock gates are already in the netlist, so the resizer
# may size them even though synthesis must not pick them.
set_dont_use [lsearch -all -inline -not -regexp $platform(DONT_USE_CELLS) {^(SDF|ICG)}]
estimate_parasitics -placement

# REPAIR
# The margins keep the slew limit met once timing repair has moved loads.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -max_utilization 80 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/$net.unconnected.rpt
}

# RESULTS
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
source [file dirname [info script]]/cells.tcl
count_cells $block $reports/cells_placed.txt
write_db $reports/dm_top.odb
