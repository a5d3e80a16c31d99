# Cells count by top-level instance, so that each lane has one line. A cell
# that the flow added has no hierarchy in its name, and counts with the unit
# whose cell drives its input.
proc unit_of {inst {depth 0}} {
  set name [string map {\\ ""} [$inst getName]]
  if {[string first / $name] >= 0} {
    return [lindex [split $name ./] 0]
  }
  set input [$inst getFirstInput]
  if {$depth < 20 && $input ne "NULL" && [$input getNet] ne "NULL"} {
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [unit_of [$iterm getInst] [expr {$depth + 1}]]
      }
    }
  }
  return "(top)"
}

proc count_cells {block file} {
  set units {}
  set total 0
  set physical 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_ENDCAP ENDCAP}} {
      incr physical
      continue
    }
    dict incr units [unit_of $inst]
    incr total
  }
  set out [open $file w]
  puts $out [format "%-24s %8s" unit cells]
  foreach unit [lsort -dictionary [dict keys $units]] {
    puts $out [format "%-24s %8d" $unit [dict get $units $unit]]
  }
  puts $out [format "%-24s %8d" total $total]
  puts $out [format "%-24s %8d" "taps and end caps" $physical]
  close $out
  puts "cells: $total, taps and end caps: $physical"
}
