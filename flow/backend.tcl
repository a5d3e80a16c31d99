# BACK END SETTINGS
set min_clock_layer M4
set hold_margin 10               ;# ps, repair target above the hold check
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# The scan flops and clock gates are in the netlist already, so the resizer
# may size them even though synthesis must not pick them.
set repair_dont_use [lsearch -all -inline -not -regexp $platform(DONT_USE_CELLS) {^(SDF|ICG)}]

# FLOW CONSTRAINTS
# The functional SDC with scan_en left free, so that the shift paths into
# the scan inputs get timed and hold repair. scan_en itself is constant in
# both sign-off modes, and its input delay counts from the mean register
# clock, which is no bound at the early clock gates and SRAMs. Its own paths
# are left out of the flow, and repair_design still buffers its net.
proc read_flow_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc sram_instances {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend srams [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $srams] {lindex $pair 1}]
}

proc lane_of {sram} {
  if {![regexp {^lane\\\[([0-9]+)\\\]} [$sram getName] -> lane]} {
    error "[$sram getName] is not the SRAM of a lane"
  }
  return $lane
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK TREE FIGURES
# Register arrivals come from the port budget helper that the SDC sources,
# midway between early and late, at each corner. SRAM pins are no sinks
# there and are read separately.
proc register_arrivals {} {
  return [::clock_arrival::latencies [::clock_arrival::macros]]
}

# {lane {corner {registers sram}}}: the mean arrival of the lane's registers
# and the arrival at its SRAM clock pin, in seconds.
proc sram_arrivals {srams latencies} {
  set lanes {}
  dict for {pin corners} [dict get $latencies clk] {
    if {[regexp {^lane\[([0-9]+)\]\.u_lane/} [get_full_name $pin] -> lane]} {
      dict for {corner time} $corners {
        dict lappend lanes $lane $corner $time
      }
    }
  }
  set found {}
  foreach sram $srams {
    set lane [lane_of $sram]
    set pin [sta::find_pin "[$sram getName]/clk"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk]} {
      error "the clock does not reach [get_full_name $pin]"
    }
    set registers {}
    foreach {corner time} [dict get $lanes $lane] {
      dict lappend registers $corner $time
    }
    dict for {corner time} [dict get $arrivals clk] {
      dict set found $lane $corner [list [mean [dict get $registers $corner]] $time]
    }
  }
  return $found
}

# The clock gate behind which a register sits, through the tree's buffers;
# "" for a register on the clock root.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set net [[$inst getFirstInput] getNet]
  }
  return ""
}

# Clock gates whose registers arrive ahead of the clock's ungated registers
# by more than the margin at the corner. The tree builder delays the
# ungated registers to meet its latest gated tree, so they are the
# reference.
proc early_clock_gates {latencies corner margin} {
  set early {}
  dict for {clock pins} $latencies {
    set by_gate {}
    dict for {pin corners} $pins {
      dict lappend by_gate [clock_gate_of [sta::sta_to_db_pin $pin]] [dict get $corners $corner]
    }
    if {![dict exists $by_gate ""]} {
      continue
    }
    set reference [mean [dict get $by_gate ""]]
    dict for {gate times} $by_gate {
      if {$gate ne "" && $reference - [mean $times] > $margin} {
        lappend early $gate
      }
    }
  }
  return $early
}

# CLOCK PIN SLEW
# A register far from its leaf buffer can see a slow clock edge. Sign-off
# holds register clock pins to 60 ps at TT, and SS is about a tenth slower,
# so a pin over 60 ps at SS keeps some margin. It gets a buffer of its own
# beside it.
proc repair_clock_pin_slew {limit prefix} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {[[sta::sta_to_db_inst [$pin instance]] getMaster] eq [[ord::get_db] findMaster $::sram_master]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    if {max([$vertex slew rise max], [$vertex slew fall max]) > $limit} {
      lappend slow $pin
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach pin $slow {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name ${prefix}_[incr count]
  }
  puts "clock pins over [ps $limit] ps: [llength $slow]"
  return [llength $slow]
}

proc report_clock_tree {file srams} {
  set out [open $file w]
  set latencies [register_arrivals]
  puts $out [format "%-10s %-6s %7s %9s %9s %9s %7s" clock corner sinks "min (ps)" "mean" "max" "skew"]
  dict for {clock pins} $latencies {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend by_corner $corner $time
      }
    }
    dict for {corner times} $by_corner {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $out [format "%-10s %-6s %7d %9s %9s %9s %7s" $clock $corner [llength $times] \
        [ps $low] [ps [mean $times]] [ps $high] [ps [expr {$high - $low}]]]
    }
  }

  puts $out ""
  puts $out "SRAM clock offset: mean arrival of the lane registers less the SRAM clock pin"
  puts $out [format "%-6s %-6s %12s %12s %12s" lane corner "lane (ps)" "SRAM (ps)" "offset (ps)"]
  dict for {lane corners} [sram_arrivals $srams $latencies] {
    dict for {corner times} $corners {
      lassign $times registers sram
      puts $out [format "%-6s %-6s %12s %12s %12s" $lane $corner [ps $registers] [ps $sram] [ps [expr {$registers - $sram}]]]
    }
  }

  puts $out ""
  set inputs [get_pins -of_objects [lmap sram $srams {sta::find_instance [$sram getName]}] -filter "direction == input && name != clk"]
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -to $inputs -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    puts $out [format "worst hold slack at SRAM inputs, %s: %s ps" $corner [ps [$path slack]]]
  }
  close $out
  puts [read [set in [open $file]]][close $in]
}

# STAGE TIMING
# Setup and hold at each corner, from the constraints and parasitics that
# the session holds.
proc report_stage_timing {file title} {
  set out [open $file w]
  puts $out $title
  puts $out [format "%-6s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out [format "%-6s %12s %12s %12s %12s" $corner \
      [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts $out "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  close $out
  puts [read [set in [open $file]]][close $in]
}

# A signal net of 17 pins or more whose loads see more than threshold ps of
# slew at any corner is split in two. Its loads are halved along the longer
# side of their spread, and each half gets a BUFx10 at its centre. Returns
# the number of nets split.
proc split_slow_nets {threshold prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
    if {$worst <= $threshold} {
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
        -buffer_name ${prefix}_${split}_$suffix \
        -net_name ${prefix}_net_${split}_$suffix
    }
    puts "[$net getName]: [llength $loads] loads at up to [format %.1f $worst] ps split in two"
    incr split
  }
  return $split
}
