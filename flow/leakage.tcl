set start_db $::env(BUILD)/eco/dm_top.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/backend.tcl
set reports $build/leakage
file mkdir $reports
set started [clock seconds]

# TIMING SETUP
set ::clock_tree_built 1
read_flow_constraints
foreach corner $corners {
  read_spef -corner $corner $build/eco/dm_top.spef
}
report_stage_timing $reports/timing_before.txt "hold ECO database, extracted parasitics"

# MARGINS
# Sign-off read the worst setup path 8 ps worse than this flow's own
# extraction, so the flow keeps 20 ps, which leaves 12 ps for paths whose
# gap is larger. Hold may not fall below the ECO's repair margin, or below
# the worst hold slack before this stage, in whole ps, where that is already
# smaller.
set setup_floor 20.0             ;# ps, at every corner
set hold_before [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                           [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
set hold_floor [expr {floor(min($hold_margin, $hold_before))}]
# Slew: a swap toward RVT weakens the driver, and sign-off read a net at
# 339 ps against the kit's 320 ps that this flow's own extraction had put
# lower, so a moved cell may not take any pin of a net that it drives or
# loads above the hold ECO's split threshold of 300 ps.
set slew_ceiling 300.0           ;# ps, at every corner
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts [format "setup floor %.1f ps, hold floor %.1f ps" $setup_floor $hold_floor]

# FLAVOURS
proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return ""
}

proc box_shape {box} {
  set layer [$box getTechLayer]
  return [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layout_of {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] {*}[box_shape $box]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "IMPLANT"} {
      lappend shapes [list OBS {*}[box_shape $box]]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# The next flavour toward RVT, or "" where there is none or where its LEF
# differs in size, pins or obstructions, since the routed wires must land on
# the same shapes. The implant layers are the flavour itself and are left
# out of the comparison.
set next_flavour {SL L L R}
set targets {}
set mismatched {}
proc target_of {master} {
  global targets mismatched next_flavour
  set name [$master getName]
  if {[dict exists $targets $name]} {
    return [dict get $targets $name]
  }
  set target ""
  set flavour [flavour_of $master]
  if {[dict exists $next_flavour $flavour]} {
    set other [regsub {_(SL|L)$} $name _[dict get $next_flavour $flavour]]
    set other_master [[ord::get_db] findMaster $other]
    if {$other_master eq "NULL" || [sta::find_liberty_cell $other] eq "NULL"} {
      lappend mismatched "$name: no $other"
    } elseif {[layout_of $master] ne [layout_of $other_master]} {
      lappend mismatched "$name: $other has another layout"
    } elseif {![sta::equiv_cell_ports [sta::find_liberty_cell $name] [sta::find_liberty_cell $other]]} {
      lappend mismatched "$name: $other has other ports"
    } else {
      set target $other
    }
  }
  dict set targets $name $target
  return $target
}

# CANDIDATES
# The clock tree, its gates and every other cell with a pin on a clock net
# keep their flavour, so clock arrivals stay as built. Registers are the
# exception. Their clock pin only loads the tree, and its capacitance differs
# by about 3% between flavours, which the timing after each round includes.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

proc on_clock_network {inst} {
  global clock_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

set candidates {}
set original {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict set original $inst $name
  if {[$master getType] ne "CORE" || [regexp {^(TIE|FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {[flavour_of $master] in {SL L} && ![$inst isDoNotTouch] && ![on_clock_network $inst]} {
    lappend candidates $inst
  }
}
puts "candidates: [llength $candidates]"

# LEAKAGE
# Leakage of the standard cells by flavour and of the SRAMs, at each loaded
# corner, with the counts that give the Vt mix.
proc report_leakage {file title} {
  set groups {}
  set count {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend groups SRAM [sta::find_instance [$inst getName]]
    } elseif {[$master getType] eq "CORE" || [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      dict lappend groups [flavour_of $master] [sta::find_instance [$inst getName]]
      dict incr count [flavour_of $master]
    }
  }
  # One corner at a time, since the power engine recomputes its activities
  # whenever the corner changes.
  set leakage {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict for {group insts} $groups {
      set watts 0.0
      foreach inst $insts {
        set watts [expr {$watts + [lindex [sta::instance_power $inst $scene] 2]}]
      }
      dict set leakage $group $corner $watts
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $count]]
  set out [open $file w]
  puts $out $title
  puts $out [format "%-6s %8s %8s %14s %14s" group cells share "SS (uW)" "FF (uW)"]
  set total {slow 0.0 fast 0.0}
  foreach group {SL L R SRAM} {
    set share [expr {$group eq "SRAM" ? "" : [format %.1f%% [expr {100.0 * [dict get $count $group] / $cells}]]}]
    set number [expr {$group eq "SRAM" ? [llength [dict get $groups SRAM]] : [dict get $count $group]}]
    puts $out [format "%-6s %8d %8s %14.2f %14.2f" $group $number $share \
      [expr {[dict get $leakage $group slow] * 1e6}] [expr {[dict get $leakage $group fast] * 1e6}]]
    if {$group ne "SRAM"} {
      foreach corner {slow fast} {
        dict set total $corner [expr {[dict get $total $corner] + [dict get $leakage $group $corner]}]
      }
    }
  }
  puts $out [format "%-6s %8d %8s %14.2f %14.2f" cells $cells "" \
    [expr {[dict get $total slow] * 1e6}] [expr {[dict get $total fast] * 1e6}]]
  close $out
  puts [read [set in [open $file]]][close $in]
}

report_leakage $reports/leakage_before.txt "hold ECO database"

# SLACK
# Worst slack in ps over the signal pins of an instance, setup (max) or hold
# (min), at any corner. A register's clock pin is left out, since its slack
# is that of the launched paths, which its output already carries.
proc instance_slack {inst min_max} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Worst slew in ps over the pins of the signal nets that an instance drives
# or loads, at any corner.
proc instance_net_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set pin [sta::find_pin [$other getName]]
      if {$pin eq "NULL"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Instances of the set that lie on a path that breaks a floor, or load one
# of its nets, where a smaller input capacitance speeds up the driver.
proc instances_on_paths {paths swapped} {
  set found {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[dict exists $swapped [$load getInst]]} {
          dict set found [$load getInst] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# SWAP ROUNDS
# Each round moves every candidate whose slack clears the floor by the
# round's step one flavour toward RVT, then times the whole block again. A
# moved cell that now breaks a floor returns to its old flavour and stays
# there. Slacks are read before the first swap of a round and after a full
# update, because the timer's incremental required times went stale when
# swaps and slack queries alternated (a vertex read -442 ps on a path of
# +810 ps).
set steps {400 250 150 100 60 30 0}  ;# ps above the setup floor
set held {}
set log {}
foreach step $steps {
  set chosen {}
  foreach inst $candidates {
    set target [target_of [$inst getMaster]]
    if {$target ne "" && ![dict exists $held $inst] && [instance_slack $inst max] >= $setup_floor + $step} {
      lappend chosen $inst $target
    }
  }
  set swapped {}
  foreach {inst target} $chosen {
    dict set swapped $inst [[$inst getMaster] getName]
    if {![replace_cell [sta::find_instance [$inst getName]] $target]} {
      error "[$inst getName] could not take $target"
    }
  }
  set tried [dict size $swapped]
  set reverted 0
  while {[dict size $swapped]} {
    sta::delays_invalid
    set broken {}
    dict for {inst old} $swapped {
      if {[instance_slack $inst max] < $setup_floor || [instance_slack $inst min] < $hold_floor ||
          [instance_net_slew $inst] > $slew_ceiling} {
        lappend broken $inst
      }
    }
    if {![llength $broken]} {
      set setup_paths [find_timing_paths -path_delay max -slack_max [expr {$setup_floor - 0.01}] -group_path_count 1000 -endpoint_path_count 1]
      set hold_paths [find_timing_paths -path_delay min -slack_max [expr {$hold_floor - 0.01}] -group_path_count 1000 -endpoint_path_count 1]
      set broken [instances_on_paths [concat $setup_paths $hold_paths] $swapped]
      if {![llength $broken] && [llength [concat $setup_paths $hold_paths]]} {
        error "paths below a floor hold no cell of this round"
      }
    }
    if {![llength $broken]} {
      break
    }
    foreach inst $broken {
      replace_cell [sta::find_instance [$inst getName]] [dict get $swapped $inst]
      dict unset swapped $inst
      dict set held $inst 1
    }
    incr reverted [llength $broken]
  }
  set line [format "step %3d ps: %5d moved, %4d returned, setup WNS %.1f ps, hold WNS %.1f ps, %d s" $step $tried $reverted \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[clock seconds] - $started}]]
  lappend log $line
  puts $line
}
sta::delays_invalid

# RESULTS
report_stage_timing $reports/timing_after.txt "after Vt swap, extracted parasitics of the hold ECO database"
report_leakage $reports/leakage_after.txt "after Vt swap"

set changes {}
foreach inst $candidates {
  set before [flavour_of [[ord::get_db] findMaster [dict get $original $inst]]]
  set after [flavour_of [$inst getMaster]]
  if {$before ne $after} {
    set kind [expr {[string match SDF* [[$inst getMaster] getName]] ? "registers" : "logic"}]
    dict incr changes "$before -> $after, $kind"
  }
}
set out [open $reports/swaps.txt w]
puts $out "setup floor [format %.1f $setup_floor] ps, hold floor [format %.1f $hold_floor] ps, slew ceiling [format %.1f $slew_ceiling] ps"
puts $out "candidates [llength $candidates], held after a failed move [dict size $held]"
puts $out [join $log \n]
puts $out ""
puts $out [format "%-28s %8s" swap cells]
foreach kind [lsort [dict keys $changes]] {
  puts $out [format "%-28s %8d" $kind [dict get $changes $kind]]
}
puts $out ""
puts $out "masters without a matching flavour: [llength $mismatched]"
foreach line $mismatched {
  puts $out "  $line"
}
close $out
puts [read [set in [open $reports/swaps.txt]]][close $in]

# CHECKS
# The stage fails rather than write a database that breaks a floor.
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] * 1e12 < $setup_floor} {
    error "setup at $corner is below the floor"
  }
  if {[sta::worst_slack_scene $scene min] * 1e12 < $hold_floor} {
    error "hold at $corner is below the floor"
  }
}
if {[sta::max_slew_violation_count] > $slew_violations || [sta::max_capacitance_violation_count] > $capacitance_violations} {
  error "the swap added slew or capacitance violations"
}
check_placement -verbose
if {![design_is_routed]} {
  error "some nets lost their routing"
}
global_connect

write_db $reports/dm_top.odb
puts "leakage recovery took [expr {[clock seconds] - $started}] s"
