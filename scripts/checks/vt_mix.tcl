source [file dirname [info script]]/read_design.tcl

set label $::env(LABEL)
set slvt_limit 32.0             ;# percent, at most
set rvt_limit 30.0              ;# percent, at least

if {[catch {read_design $::env(DESIGN) [expr {[info exists ::env(TOP)] ? $::env(TOP) : "dm_top"}] $::env(PLATFORM)} block]} {
  puts "VT FAIL $label: $block"
  exit 1
}

# COUNT
# Standard cells are sorted by the threshold flavour in their name. Macros
# and physical cells are counted apart and left out of the shares.
set flavours {SL SLVT L LVT R RVT SRAM SRAM}
set count [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
set macros 0
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[is_physical $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> suffix]} {
    dict incr count [dict get $flavours $suffix]
  } else {
    lappend unknown [$master getName]
  }
}
set total [tcl::mathop::+ {*}[dict values $count]]

# VERDICT
if {[llength $unknown]} {
  puts "VT FAIL $label: [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$total == 0} {
  puts "VT FAIL $label: no standard cells found"
  exit 1
}
set figures {}
dict for {flavour cells} $count {
  lappend figures [format "%s %d (%.1f%%)" $flavour $cells [expr {100.0 * $cells / $total}]]
}
set slvt [expr {100.0 * [dict get $count SLVT] / $total}]
set rvt [expr {100.0 * [dict get $count RVT] / $total}]
set verdict [expr {$slvt <= $slvt_limit && $rvt >= $rvt_limit ? "PASS" : "FAIL"}]
puts "VT $verdict $label: $total standard cells, [join $figures {, }]; limits SLVT <= [format %g $slvt_limit]%, RVT >= [format %g $rvt_limit]%; not counted: $macros macros, $physical fill, decap and tap cells"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
