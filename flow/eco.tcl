set start_db $::env(BUILD)/detail_route/dm_top.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/backend.tcl
set reports $build/eco

# TIMING SETUP
# The routed database is timed on its extracted parasitics, as at sign-off,
# and the SDC comes first because it sets the port loads.
set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach corner $corners {
  read_spef -corner $corner $build/detail_route/dm_top.spef
}
report_stage_timing $reports/timing_routed.txt "detailed route, extracted parasitics"

# REPAIR
# Sign-off times each corner in a session of its own, where the port
# budgets' reference register can differ from this session's, and the nets
# are routed again below, so the flow's full hold margin is kept. Only new
# and resized cells may move: the others are locked around the detailed
# placement and released after it.
set_dont_use $repair_dont_use
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked $inst [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# SLEW REPAIR
# A routed high-fanout net can come out longer than the global route's
# estimate. One net in a lane's reorder buffer did, with 42 pins
# over the 320 ps slew limit at SS on the extracted parasitics.
repair_design -slew_margin 10 -cap_margin 10 -verbose
puts "slew and capacitance violations after repair: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"

repair_timing -hold -hold_margin $hold_margin -verbose
dict for {inst master} $locked {
  if {$master ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {inst master} $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
# Every signal wire goes, and the router starts again from the guides. An
# incremental detailed route on this block reopened the whole die anyway
# and stopped on a pin that the repair had not touched (DRT-1231), and a
# second route in that session stuck at 1753 spacing markers.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1
if {![design_is_routed]} {
  error "some nets are not routed"
}
set in [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $in]]
close $in
puts "router violations: $markers"
if {$markers} {
  error "the route after the repair ends with $markers markers"
}

check_placement -verbose
global_connect
source [file dirname [info script]]/cells.tcl
count_cells $block $reports/cells_eco.txt
write_db $reports/dm_top.odb
