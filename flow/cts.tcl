set start_db $::env(BUILD)/place/dm_top.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/backend.tcl
set reports $build/cts

# TIMING SETUP
read_flow_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $repair_dont_use
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port meets a buffer, so that the abstract's pin loads and
# drives are those of one cell. Clock ports get the root of their tree.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, which
# it balances against the registers. The pins are taken off the clock before
# the tree is built and tapped early from it afterwards.
set srams [sram_instances]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

# CLOCK TREES
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -sink_clustering_levels 2 \
  -repair_clock_nets

# GATED BRANCHES
# The tree builder balances the trees behind clock gates only coarsely, and
# the lane trees arrive about 20 ps ahead of the rest at SS. A gate whose
# registers arrive more than half a buffer ahead gets a buffer in front of
# it, for at most three rounds.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set early [early_clock_gates [register_arrivals] slow 12e-12]
  if {![llength $early]} {
    break
  }
  foreach gate $early {
    set pin [$gate findITerm CLK]
    set name [regsub -all {[][\\./]+} [$gate getName] _]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins [list [sta::find_pin "[$gate getName]/CLK"]] \
      -location [list [expr {[[$pin getBBox] xMin] / double($dbu)}] [expr {[[$pin getBBox] yMin] / double($dbu)}]] \
      -buffer_name ${name}_delay_$round
  }
  puts "round $round: [llength $early] clock gates get a buffer"
}
detailed_placement

# SRAM CLOCK TAPS
# Each SRAM clock is a branch of two buffers off the ungated tree, first off
# the net that feeds its lane's clock gate, so that it skips the gate and
# the lane's own tree. The SRAM must never be gated, because table writes
# arrive while the lanes are stopped. The near buffer sits at the tap point
# and drives the wire up the channel, so the tree net sees one input pin.
# The far buffer sits at the SRAM and drives its 25 fF clock pin.
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set taps {}
foreach sram $srams {
  set lane [lane_of $sram]
  set gate [$block findInst "lane\\\[$lane\\\].u_lane/u_gate/u_icg"]
  if {$gate eq "NULL"} {
    error "no clock gate for lane $lane"
  }
  set near [odb::dbInst_create $block $tap_master sram_clock_near_$lane]
  set far [odb::dbInst_create $block $tap_master sram_clock_far_$lane]
  set wire [odb::dbNet_create $block sram_clock_wire_$lane]
  set net [odb::dbNet_create $block sram_clock_$lane]
  $wire setSigType CLOCK
  $net setSigType CLOCK
  [$near findITerm A] connect [[$gate findITerm CLK] getNet]
  [$near findITerm Y] connect $wire
  [$far findITerm A] connect $wire
  [$far findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  dict set taps $lane $near

  # beside the pin, on the channel side
  set pin [[$sram findITerm clk] getBBox]
  set step [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 + $step * round(2.0 * $dbu)}]
  set y [expr {[$pin yMin] - round(1.5 * $dbu)}]
  $far setLocation [expr {$step > 0 ? $x : $x - [$tap_master getWidth]}] $y
  $far setPlacementStatus PLACED
}

# The near buffer goes next to the driver of its tap net.
proc place_near_taps {taps} {
  dict for {lane near} $taps {
    set driver [[net_driver [[$near findITerm A] getNet]] getInst]
    $near setLocation {*}[$driver getLocation]
    $near setPlacementStatus PLACED
  }
  detailed_placement
}
place_near_taps $taps

# The design review (DR3) asks for an offset of at least 45 ps at FF, about
# 75 ps at SS. A tap that falls short moves up the tree one buffer at a time.
# 10 ps are kept at FF for repair and routing: on the first routed database
# (runs/r07) the least offset fell from at least 50 here to 47.6 after repair
# and to 44.9 on extracted parasitics.
set least_offset {slow 80e-12 fast 55e-12}
while 1 {
  estimate_parasitics -placement
  set short {}
  dict for {lane corners} [sram_arrivals $srams [register_arrivals]] {
    dict for {corner times} $corners {
      lassign $times registers sram
      if {$registers - $sram < [dict get $least_offset $corner] && $lane ni $short} {
        lappend short $lane
      }
    }
  }
  if {![llength $short]} {
    break
  }
  foreach lane $short {
    set input [[dict get $taps $lane] findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "the SRAM clock tap of lane $lane reached the root and is still late"
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    puts "lane $lane: SRAM clock tap moves from [[$input getNet] getName] to [$upper getName]"
    $input disconnect
    $input connect $upper
  }
  place_near_taps $taps
}

repair_clock_pin_slew 60e-12 cts_clock_pin
detailed_placement

# PORT BUDGETS ON THE TREE
read_flow_constraints
estimate_parasitics -placement
report_clock_tree $reports/clock_tree.txt $srams

# REPAIR
# Both corners are loaded, so hold is repaired at FF and setup at SS. The
# hold margin covers the gap between placement parasitics and extraction.
repair_timing -setup -hold -hold_margin $hold_margin -max_utilization 80 -repair_tns 100 -verbose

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
report_clock_tree $reports/clock_tree_repaired.txt $srams
report_stage_timing $reports/timing.txt "clock tree, placement parasitics"
source [file dirname [info script]]/cells.tcl
count_cells $block $reports/cells_cts.txt
write_db $reports/dm_top.odb
