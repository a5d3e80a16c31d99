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

# ROUTE MODE
# The stage routes the whole block again from the guides. ECO_ROUTE=incremental
# keeps every wire that the repair left alone and routes only the changed
# nets; scripts/eco_route_trial.sh runs it beside the flow. On the routed
# block it did not converge (about 1,600 markers that did not fall in two
# passes, then DRT-1231 in the third; run r26), so the flow does not use it.
set incremental [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental"}]

# Each net's pins and each cell's master and place before the repair, so
# that the incremental route can remove the wires of exactly the nets that
# the repair changed.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
  }]]
}
set pins_before {}
foreach net [expr {$incremental ? [$block getNets] : {}}] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked $inst [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# SLEW REPAIR
# repair_design finds these nets on extracted parasitics but changes nothing
# (RSZ-0034 with no sizing or buffering), so a net whose loads come within
# 20 ps of the kit's 320 ps slew limit at SS is split here. Its loads are
# halved along the longer side of their spread, and each half gets a buffer
# at its centre. On the routed block of commit 832d586 one reorder-buffer
# net with 102 loads reached 339 ps at SS behind a BUFx10.
set split [split_slow_nets 300 eco_slew]
puts "nets split for slew: $split"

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
# second route in that session stuck at 1753 spacing markers (r08). The
# incremental mode below removes only the wires of nets whose pins, or
# whose cells' masters, places or orientations, differ from before the
# repair, and every new net; in r26 it visited the whole die in each pass,
# kept about 1,600 markers, nearly all spacing on M1 and M2, and stopped
# with DRT-1231 in its third pass.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {!$incremental || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
foreach net $changed {
  odb::dbWire_destroy [$net getWire]
}
puts "route mode [expr {$incremental ? "incremental" : "full"}]: wires removed from [llength $changed] nets"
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
