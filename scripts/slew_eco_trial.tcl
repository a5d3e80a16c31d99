# Trial of a slew ECO on the routed database after leakage recovery: every
# signal net with 17 pins or more whose loads see more than 300 ps of slew at
# any corner, on the hold ECO's extracted parasitics, is split in two as the
# hold ECO stage splits them before its route (flow/eco.tcl, SLEW REPAIR),
# and the block is routed again from the guides. Nothing else moves.
#
#   BUILD=scratch DM_GRADE=g1125 openroad -no_init -threads 8 -exit scripts/slew_eco_trial.tcl
#
# Reads BUILD/leakage/dm_top.odb and BUILD/eco/dm_top.spef, writes
# BUILD/slew_eco/dm_top.odb. Not a stage of the flow: run r29 tried it on the
# g1125 run of record, whose sign-off found 24 pins over 320 ps at FF.
set start_db $::env(BUILD)/leakage/dm_top.odb
source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../flow/backend.tcl
set reports $build/slew_eco
file mkdir $reports

set ::clock_tree_built 1
read_flow_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach corner $corners {
  read_spef -corner $corner $build/eco/dm_top.spef
}
report_stage_timing $reports/timing_before.txt "leakage database, hold ECO parasitics"
set_dont_use $repair_dont_use

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked $inst 1
  }
}
global_route -start_incremental

set slew_threshold 300
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 17} {
    continue
  }
  set loads {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] -> x y
      lappend loads [list $iterm $x $y]
      set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
  }
  if {$worst <= $slew_threshold} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set middle [expr {[llength $loads] / 2}]
  foreach half [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] suffix {a b} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / double([llength $half]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / double([llength $half]) / $dbu}]
    insert_buffer -buffer_cell BUFx10_ASAP7_75t_L \
      -load_pins [lmap load $half {sta::find_pin [[lindex $load 0] getName]}] \
      -location [list $x $y] \
      -buffer_name slew_eco_${split}_$suffix \
      -net_name slew_eco_net_${split}_$suffix
  }
  puts "[$net getName]: [llength $loads] loads at up to [format %.1f $worst] ps split in two"
  incr split
}
puts "nets split for slew: $split"
if {$split == 0} {
  error "no net over $slew_threshold ps: nothing to try"
}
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
