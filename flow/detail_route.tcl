set start_db $::env(BUILD)/global_route/dm_top.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/backend.tcl
set reports $build/detail_route

if {![grt::have_routes]} {
  error "the database from global routing holds no routes"
}

# DETAILED ROUTE
# Signals stay on M2 to M7, because M8 and M9 carry the top's supply.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# ANTENNAS
# The technology LEF has no antenna rules, so the check is expected to be
# empty. ASAP7 has no diode cell either, so a violation stops the stage.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} {
  error "$antennas nets break antenna rules"
}

# RESULTS
if {![design_is_routed]} {
  error "some nets are not routed"
}
set in [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $in]]
close $in
puts "router violations: $markers"
write_db $reports/dm_top.odb
