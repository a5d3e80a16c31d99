set db_file $::env(DB)
set settings_file $::env(SETTINGS)

# TARGETS
set target_utilization 0.54
set utilization_tolerance 0.01
set target_aspect 2.0
set keepout_share {0.2 0.3333}
set target_sides {
  idx_* west
  amp_* east
  ring_* south
  scan_* south
  clk south
  ring_clk south
  rst_n south
}
set target_orientations {MY R0}
set sram_name fakeram_256x128
set sram_count 8
set target_min_channel 13.0
set target_chains {clk 8 ring_clk 1}
set top_layer_number 7

set passed 0
set failed 0
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# FLOW SETTINGS
# The settings are read in an interpreter of their own.
set reader [interp create]
$reader eval [list source $settings_file]
proc setting {name} {
  return [$::reader eval [list set $name]]
}
result [expr {abs([setting start_utilization] - $target_utilization) < 1e-6}] settings/utilization [setting start_utilization]
result [expr {abs([setting die_aspect] - $target_aspect) < 1e-6}] settings/aspect [setting die_aspect]
result [expr {abs([setting keepout_width_share] - [lindex $keepout_share 0]) < 1e-3 &&
              abs([setting keepout_height_share] - [lindex $keepout_share 1]) < 1e-3}] settings/keepout \
  "[setting keepout_width_share] x [format %.4f [setting keepout_height_share]]"
result [expr {[setting sram_orientations] eq $target_orientations}] settings/orientation [setting sram_orientations]
result [expr {[setting min_channel_width] >= $target_min_channel}] settings/channel [setting min_channel_width]
result [expr {[setting scan_chains] eq $target_chains}] settings/chains [setting scan_chains]
result [expr {[setting max_signal_layer] eq "M$top_layer_number"}] settings/top_layer [setting max_signal_layer]
foreach {pattern side} $target_sides {
  set found ""
  foreach {setting_side patterns} [setting pin_sides] {
    if {$pattern in $patterns} {
      lappend found $setting_side
    }
  }
  result [expr {$found eq $side}] settings/side/$pattern "[join $found ,] (target $side)"
}

# DATABASE
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
result [expr {abs(double($width) / $height - $target_aspect) < 0.005}] outline/aspect \
  [format "%.3f x %.3f um" [um $width] [um $height]]

# keep-out region of the die
set keepout_x [expr {[$die xMax] - round([lindex $keepout_share 0] * $width)}]
set keepout_y [expr {[$die yMax] - round(double($height) / 3)}]
set keepout [list $keepout_x $keepout_y [$die xMax] [$die yMax]]

# utilization of the scan netlist over the core less the keep-out
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    lappend srams $inst
  }
}
set sram_area 0.0
foreach sram $srams {
  set box [$sram getBBox]
  set sram_area [expr {$sram_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set cell_property [odb::dbDoubleProperty_find $block scan_cell_area_um2]
if {$cell_property eq "NULL"} {
  result 0 outline/utilization "the database does not record the scan netlist's cell area"
} else {
  set cell_area [$cell_property getValue]
  set overlap_x [expr {max(0, [$core xMax] - max($keepout_x, [$core xMin]))}]
  set overlap_y [expr {max(0, [$core yMax] - max($keepout_y, [$core yMin]))}]
  set free [expr {[um [$core dx]] * [um [$core dy]] - [um $overlap_x] * [um $overlap_y]}]
  set utilization [expr {($cell_area + $sram_area) / $free}]
  result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] outline/utilization \
    [format "%.4f (cells %.1f um2, SRAMs %.1f um2)" $utilization $cell_area $sram_area]
}

# KEEP-OUT
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y &&
      [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set blocked 1
  }
}
result $blocked keepout/placement_blockage [format "%.3f %.3f %.3f %.3f um" {*}[lmap value $keepout {um $value}]]
for {set number 1} {$number <= $top_layer_number} {incr number} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M$number" && [$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y &&
        [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set covered 1
    }
  }
  result $covered keepout/obstruction/M$number ""
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    lappend intruders [$row getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$keepout]} {
        lappend intruders [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [overlaps $box {*}$keepout]} {
        lappend intruders [$net getName]/[[$box getTechLayer] getName]
      }
    }
  }
}
result [expr {[llength $intruders] == 0}] keepout/empty \
  "[llength $intruders] objects [lrange [lsort -unique $intruders] 0 9]"

# PIN SIDES
set sram_bottom [$core yMax]
foreach sram $srams {
  set sram_bottom [expr {min($sram_bottom, [[$sram getBBox] yMin])}]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern target} $target_sides {
    if {$side eq "" && [string match $pattern $name]} {
      set side $target
    }
  }
  set box [$bterm getBBox]
  switch $side {
    west {set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= $sram_bottom}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $keepout_y}]}
    south {set ok [expr {[$box yMin] == [$die yMin]}]}
    default {set ok 0}
  }
  if {!$ok || [llength [$bterm getBPins]] == 0} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] pins/sides "[llength $misplaced] misplaced [lrange $misplaced 0 9]"

# SRAM ROW
result [expr {[llength $srams] == $sram_count}] srams/count [llength $srams]
set row [lsort -integer -index 0 [lmap sram $srams {list [[$sram getBBox] xMin] $sram}]]
set orientations {}
set row_ok 1
set previous ""
foreach item $row {
  set sram [lindex $item 1]
  set box [$sram getBBox]
  lappend orientations [$sram getOrient]
  if {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set row_ok 0
  }
  if {[$box yMax] != [$core yMax] || [$box xMax] > $keepout_x || [$box xMin] < [$core xMin]} {
    set row_ok 0
  }
  if {$previous ne "" && [llength $orientations] % 2 == 1 && [$box xMin] != [$previous xMax]} {
    set row_ok 0
  }
  set previous $box
}
set west_box [[lindex $row 0 1] getBBox]
result [expr {[$west_box xMin] == [$core xMin]}] srams/west_edge [format "%.3f um" [um [$west_box xMin]]]
result $row_ok srams/row "flush with the north core edge, backs abut, west of the keep-out"
set expected [lrepeat [expr {$sram_count / 2}] {*}$target_orientations]
result [expr {$orientations eq $expected}] srams/orientation $orientations

# CHANNELS
# The usable width is the row span between the pin edges of a pair.
set narrowest 1e9
set widths {}
for {set pair 0} {$pair < [llength $row] / 2} {incr pair} {
  set west [[lindex $row [expr {2 * $pair}] 1] getBBox]
  set east [[lindex $row [expr {2 * $pair + 1}] 1] getBBox]
  set middle [expr {([$west yMin] + [$west yMax]) / 2}]
  set span 0
  foreach segment [$block getRows] {
    set box [$segment getBBox]
    if {[$box yMin] <= $middle && [$box yMax] > $middle && [$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]} {
      set span [expr {max($span, [$box dx])}]
    }
  }
  lappend widths [format "%.2f/%.2f" [um [expr {[$east xMin] - [$west xMax]}]] [um $span]]
  set narrowest [expr {min($narrowest, [um $span])}]
}
result [expr {$narrowest >= $target_min_channel}] channels/width "$widths um (pin edges/rows)"

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc is_receiver {flop clock} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "rst_n"}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_port [[$inst findITerm CLK] getNet]] ne $clock}]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# the port behind a net, through buffers only
proc buffered_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops $inst 0
    if {[buffered_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend plain [$inst getName]/SE
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match ICG* $master] && [buffered_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend plain [$inst getName]/SE
  }
}
result [expr {[llength $plain] == 0}] scan/replaced "[dict size $flops] scan flops, [llength $plain] problems [lrange $plain 0 4]"

# The scan inputs, flops and scan outputs behind a net, through buffers and
# the hold repair's delay cells
proc scan_next {net scan_out} {
  set found {}
  set ends 0
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      if {$scan_out ne "NULL" && [$scan_out getNet] eq $current} {
        set ends 1
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set nets $further
  }
  return [list $found $ends]
}

set chain 0
set lengths {}
set chain_problems {}
dict for {clock count} $target_chains {
  for {set index 0} {$index < $count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      lassign [scan_next $net $scan_out] next ends
      if {$ends && $last ne ""} {
        break
      }
      if {[llength $next] != 1} {
        lappend chain_problems "chain $chain breaks after $length registers"
        break
      }
      set last [lindex $next 0]
      if {![dict exists $flops $last] || [dict get $flops $last]} {
        lappend chain_problems "chain $chain revisits or leaves the scan flops at [$last getName]"
        break
      }
      dict set flops $last 1
      if {[clock_port [[$last findITerm CLK] getNet]] ne $clock} {
        lappend chain_problems "chain $chain mixes clocks at [$last getName]"
      }
      incr length
      set net [[$last findITerm QN] getNet]
    }
    if {$last ne "" && [is_receiver $last $clock]} {
      lappend chain_problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    dict lappend lengths $clock $length
    incr chain
  }
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
result [expr {[llength $chain_problems] == 0 && $unchained == 0}] scan/chains \
  "$chain chains, $unchained registers outside them [lrange $chain_problems 0 4]"
set core_lengths [dict get $lengths clk]
result [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] scan/balance \
  "clk chains $core_lengths, ring_clk chain [dict get $lengths ring_clk]"

# LAYERS
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer_number} {
        lappend high [$net getName]
      }
    }
  }
}
result [expr {[llength $high] == 0}] layers/top "[llength $high] pins or wires above M$top_layer_number [lrange [lsort -unique $high] 0 4]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
