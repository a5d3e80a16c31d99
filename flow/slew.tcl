set start_db $::env(BUILD)/leakage/dm_top.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/backend.tcl
set reports $build/slew
file mkdir $reports

set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach corner $corners {
  read_spef -corner $corner $build/eco/dm_top.spef
}
set_dont_use $repair_dont_use

# SLEW AFTER THE ROUTE
# The hold ECO splits slow nets before its route, which can still bring a
# large net over the limit (g1125, run r28: a framer net of 100 loads went
# from 271 to 331 ps at FF). Such a net is split here on the routed
# parasitics, and the block is routed again from the guides, since an
# incremental route of the touched nets does not converge (run r26). With no
# net over the threshold the leakage database is copied unchanged.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked $inst 1
  }
}
global_route -start_incremental
set split [split_slow_nets 300 slew_eco]
puts "nets split for slew: $split"

if {$split > 0} {
  report_stage_timing $reports/timing_before.txt "leakage database, hold ECO parasitics"
  detailed_placement
  dict for {inst -} $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt

  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 10 -verbose 1
  if {![design_is_routed]} {
    error "some nets are not routed"
  }
  set in [open $reports/route_drc.rpt]
  set markers [regexp -all {violation type} [read $in]]
  close $in
  puts "router violations: $markers"
  if {$markers} {
    error "the route after the split ends with $markers markers"
  }
  check_placement -verbose
  global_connect
  write_db $reports/dm_top.odb
} else {
  file copy -force $start_db $reports/dm_top.odb
}
