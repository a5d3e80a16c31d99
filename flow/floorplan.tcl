set start_db $::env(BUILD)/scan/dm_top.odb
source [file dirname [info script]]/load.tcl
set reports $build/floorplan

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# AREA OF THE SCAN NETLIST
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set srams [lmap pair [lsort -dictionary -index 0 [lmap inst $srams {list [$inst getName] $inst}]] {lindex $pair 1}]
if {[llength $srams] != 8} {
  error "expected eight $sram_master instances, found [llength $srams]"
}
set sram [[lindex $srams 0] getMaster]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# OUTLINE
# The die is exactly 2:1 and the core keeps the same margin on every side.
# The core grows a row at a time until the start utilization over the core
# less the keep-out falls to the target.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set rows 0
while 1 {
  incr rows
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set die_width [expr {$die_aspect * $die_height}]
  set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-6) * $site_width}]
  set core_x0 $core_margin
  set core_y0 $core_margin
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]

  # keep-out, rounded outward to whole sites and rows
  set keepout_x [expr {$core_x0 + floor(($die_width * (1 - $keepout_width_share) - $core_x0) / $site_width + 1e-6) * $site_width}]
  set keepout_y [expr {$core_y0 + floor(($die_height * (1 - $keepout_height_share) - $core_y0) / $row_height + 1e-6) * $row_height}]
  set keepout_area [expr {($core_x1 - $keepout_x) * ($core_y1 - $keepout_y)}]
  set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height - $keepout_area)}]
  if {$utilization <= $start_utilization} {
    break
  }
}

# CHANNELS
# The SRAM row fills the core from its west edge to the keep-out. A channel
# lies inside each pair, between the pin edges, and loses the placement halo
# on both sides.
set channel [expr {floor(($keepout_x - $core_x0 - [llength $srams] * $sram_width) / ([llength $srams] / 2) * $dbu) / $dbu}]
set usable_channel [expr {$channel - 2 * $sram_halo}]
set summary [open $reports/floorplan.txt w]
foreach {label value} [list \
    "scan netlist cell area (um2)" [format %.1f $cell_area] \
    "SRAM area (um2)" [format %.1f $sram_area] \
    "die (um)" [format "%.3f x %.3f" $die_width $die_height] \
    "core (um)" [format "%.3f x %.3f" $core_width $core_height] \
    "keep-out (um)" [format "%.3f x %.3f" [expr {$die_width - $keepout_x}] [expr {$die_height - $keepout_y}]] \
    "start utilization" [format %.4f $utilization] \
    "channel width (um)" [format %.3f $channel] \
    "channel width less halos (um)" [format %.3f $usable_channel]] {
  puts $summary [format "%-32s %s" $label $value]
  puts [format "%-32s %s" $label $value]
}
close $summary
if {$usable_channel < $min_channel_width} {
  error "channels of [format %.2f $usable_channel] um are below $min_channel_width um: revise the outline or the SRAM row"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# The floorplan check reads the measured area back.
odb::dbDoubleProperty_create $block scan_cell_area_um2 $cell_area

# SRAM ROW
# Four pairs, MY then R0, so that the pins of each pair face its channel and
# the backs of neighbouring pairs abut. The row is flush with the north edge
# of the core.
set sram_y [expr {$core_y1 - $sram_height}]
set x $core_x0
foreach {west east} $srams {
  place_macro -macro_name [$west getName] -location [list $x $sram_y] -orientation MY -exact
  set x [expr {$x + $sram_width + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $sram_y] -orientation R0 -exact
  set x [expr {$x + $sram_width}]
}

# The SRAM pins sit on M4 at 0.288 um steps from the macro origin. The M4
# tracks are moved onto them, because the row's height is set by the core.
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set pin_offset [dbu [expr {$sram_y + 0.060}]]
set m4_pitch [dbu 0.048]
odb::dbTrackGrid_destroy $m4_grid
set m4_grid [odb::dbTrackGrid_create $block $m4]
$m4_grid addGridPatternX [dbu 0.009] [expr {[dbu $die_width] / [dbu 0.036]}] [dbu 0.036]
$m4_grid addGridPatternY [expr {$pin_offset % $m4_pitch}] [expr {[dbu $die_height] / $m4_pitch}] $m4_pitch

# KEEP-OUT
# The northeast corner belongs to the sensor grid: no cell, pin or wire of
# the block may lie in it, up to the die edge.
set keepout [list [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# ROWS AND TAPS
# Rows are cut around the SRAMs with the halo and end at the keep-out. The
# row just below it goes too, so that no M1 or M2 rail runs along its edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] >= [lindex $keepout 1] && [$box xMax] > [lindex $keepout 0]} {
    set sites [expr {([lindex $keepout 0] - [$box xMin]) / [dbu $site_width]}]
    odb::dbRow_create $block [$row getName]_west $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $sites [dbu $site_width]
    odb::dbRow_destroy $row
  }
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
tapcell -distance $tap_distance \
  -tapcell_master $platform(TAP_CELL_NAME) \
  -endcap_master $platform(TAP_CELL_NAME) \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# PINS
# Sides come from the settings. The west side lies below the SRAM row and
# the east side below the keep-out. The south side is laid out west to east
# as scan inputs, ring inputs, clocks and resets, ring outputs and scan
# outputs, so the clock pins sit in the middle.
proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}
set side_of {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {[dict exists $side_of $name] && [dict get $side_of $name] ne $side} {
          error "port $name matches two sides in the settings"
        }
        dict set side_of $name $side
      }
    }
  }
  if {![dict exists $side_of $name]} {
    error "port $name has no side in the settings"
  }
}
proc on_side {side {pattern *}} {
  set names {}
  dict for {name found} $::side_of {
    if {$found eq $side && [string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}
set regions [dict create \
  west left:[span [expr {$core_y0 + 1}] [expr {$sram_y - 1}]] \
  east right:[span [expr {$core_y0 + 1}] [expr {$keepout_y - 1}]]]
foreach side {west east} {
  if {[llength [on_side $side]]} {
    set_io_pin_constraint -region [dict get $regions $side] -pin_names [on_side $side] -group -order
  }
}
set middle {}
foreach name {ring_rst_n ring_clk clk rst_n scan_en} {
  if {[dict get $side_of $name] eq "south"} {
    lappend middle $name
  }
}
set south_groups [list \
  0.02 0.16 [on_side south scan_in*] \
  0.16 0.46 [on_side south ring_in*] \
  0.46 0.54 $middle \
  0.54 0.84 [on_side south ring_out*] \
  0.84 0.98 [on_side south scan_out*]]
set grouped {}
foreach {from to names} $south_groups {
  if {[llength $names]} {
    set low [expr {$core_x0 + $from * ($core_x1 - $core_x0)}]
    set high [expr {$core_x0 + $to * ($core_x1 - $core_x0)}]
    set_io_pin_constraint -region bottom:[span $low $high] -pin_names $names -group -order
    lappend grouped {*}$names
  }
}
foreach name [on_side south] {
  if {$name ni $grouped} {
    error "south port $name belongs to no group"
  }
}
place_pins -hor_layers [dict get $pin_layers west] -ver_layers [dict get $pin_layers south] \
  -min_distance 4 -min_distance_in_tracks

write_db $reports/dm_top.odb
