source [file dirname [info script]]/read_design.tcl

if {[catch {read_design $::env(DESIGN) [expr {[info exists ::env(TOP)] ? $::env(TOP) : "dm_top"}] $::env(PLATFORM)} block]} {
  puts "COUNT ERROR $block"
  exit 1
}

# GROUPS
# A lane is everything under lane[i], split into its lane, reorder buffer
# and SRAM wrapper. Cells that the flow adds at the top level have no
# hierarchy in their names.
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^lane\[(\d+)\]\.(u_\w+)/} $name -> lane part]} {
    set group "lane $lane $part"
  } elseif {[regexp {^lane\[(\d+)\]} $name -> lane]} {
    set group "lane $lane other"
  } elseif {[regexp {^(u_\w+)/} $name -> unit]} {
    set group "unit $unit"
  } else {
    set group "top"
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[is_physical $master]} {
    set kind physical
  } else {
    set kind cell
  }
  dict incr groups "$kind $group"
}
dict for {key count} $groups {
  puts "COUNT $key $count"
}
puts "COUNT DONE"
