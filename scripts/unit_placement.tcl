set folder [file normalize $::env(BUILD)/$::env(STAGE)]
read_db $folder/dm_top.odb
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# AREAS OF THE FLOORPLAN
# The band runs below the SRAM row. Channel k lies between the pin edges of
# lanes 2k and 2k+1, and the east area between the row and the core edge.
set row_bottom 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {lane\\?\[(\d)\\?\]} [$inst getName] -> lane
  set box [$inst getBBox]
  set macro_left($lane) [expr {[$box xMin] / $dbu}]
  set macro_right($lane) [expr {[$box xMax] / $dbu}]
  set row_bottom [expr {min($row_bottom, [$box yMin] / $dbu)}]
}
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / $dbu}]

proc area_of {x y} {
  global row_bottom macro_left macro_right core_right
  if {$y < $row_bottom} { return band }
  for {set k 0} {$k < 4} {incr k} {
    if {$x >= $macro_right([expr {2 * $k}]) && $x < $macro_left([expr {2 * $k + 1}])} { return channel$k }
  }
  if {$x >= $macro_right(7)} { return east }
  return other
}

# UNIT OF EACH CELL
# Cells keep their module path from hierarchical synthesis. Clock tree,
# repair, hold and tie cells carry no path and count as "added".
proc unit_of {name} {
  if {[regexp {^lane\\?\[(\d)\\?\]\.u_lane/} $name -> lane]} { return "lane$lane loop" }
  if {[regexp {^lane\\?\[(\d)\\?\]\.u_rob/} $name -> lane]} { return "lane$lane reorder" }
  if {[regexp {^lane\\?\[(\d)\\?\]\.u_ram/} $name -> lane]} { return "lane$lane wrapper" }
  if {[regexp {^u_([a-z_]+)/} $name -> unit]} { return $unit }
  return added
}

# Highlight group of each unit in the picture
set groups {loop 0 reorder 1 intake 2 framer 3 table_write 4 ring_slave 5 counters 6 added 7}

set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  set unit [unit_of $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set size [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {![dict exists $units $unit]} { lappend order $unit }
  dict incr cells $unit
  dict set units $unit 1
  set place [area_of $x $y]
  if {![info exists share($unit,$place)]} { set share($unit,$place) 0.0 }
  set share($unit,$place) [expr {$share($unit,$place) + $size}]
  foreach {key value} [list area $size sx [expr {$x * $size}] sy [expr {$y * $size}]] {
    if {![info exists sum($unit,$key)]} { set sum($unit,$key) 0.0 }
    set sum($unit,$key) [expr {$sum($unit,$key) + $value}]
  }
  set kind [lindex $unit end]
  if {[dict exists $groups $kind]} { gui::highlight_inst $name [dict get $groups $kind] }
}

# TABLE
set places {band channel0 channel1 channel2 channel3 east other}
puts [format "%-16s %6s %8s %7s %7s  %s" unit cells area_um2 x_um y_um "share of cell area: $places"]
foreach unit [lsort -dictionary [dict keys $units]] {
  set area $sum($unit,area)
  set line [format "%-16s %6d %8.1f %7.1f %7.1f " $unit [dict get $cells $unit] $area \
    [expr {$sum($unit,sx) / $area}] [expr {$sum($unit,sy) / $area}]]
  foreach place $places {
    set part [expr {[info exists share($unit,$place)] ? $share($unit,$place) / $area : 0.0}]
    append line [format " %4.0f%%" [expr {100.0 * $part}]]
  }
  puts $line
}

# HOLD BUFFERS
# Each hold buffer by area and by what it drives
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  set box [$inst getBBox]
  dict incr hold_areas [area_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set loads {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    if {[regexp {^hold\d+$} [[$term getInst] getName]]} {
      lappend loads hold
    } elseif {[[$term getMTerm] getName] eq "SI"} {
      lappend loads scan
    } else {
      lappend loads functional
    }
  }
  dict incr hold_loads [join [lsort -unique $loads] +]
}
puts "hold buffers by area: [lsort -stride 2 $hold_areas]"
puts "hold buffers by load: [lsort -stride 2 $hold_loads]"

# PICTURE
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1600 $folder/dm_top_units.png
