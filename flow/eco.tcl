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

# HOLD REPAIR
# The parasitics are extracted here, so half the flow's hold margin serves.
# Only new and resized cells may move: the others are locked around the
# detailed placement and released after it.
set_dont_use $repair_dont_use
set placed {}
set locked {}
foreach inst [$block getInsts] {
  dict set placed $inst [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked $inst 1
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin [expr {$hold_margin / 2.0}] -verbose
dict for {inst _} $locked {
  if {[lindex [dict get $placed $inst] 1] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    dict unset locked $inst
  }
}
detailed_placement

# Nets whose pins were added, resized or moved lose their wires, and the
# incremental global route and the detailed router route them again.
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $placed $inst] || [dict get $placed $inst] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched $net 1
      }
    }
  }
}
dict for {inst _} $locked {
  $inst setPlacementStatus PLACED
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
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

check_placement -verbose
global_connect
source [file dirname [info script]]/cells.tcl
count_cells $block $reports/cells_eco.txt
write_db $reports/dm_top.odb
