# Scan links of a database by clock gate, with the hold buffers on each:
# DB=... OUT=... BUILD=build/flow openroad -no_init -exit scripts/scan_links.tcl
set start_db $::env(DB)
source flow/load.tcl
source flow/backend.tcl

# TIMING
read_flow_constraints
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set arrivals {}
dict for {clock pins} [register_arrivals] {
  dict for {pin corners} $pins {
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $corners
  }
}

# LINKS
# Each scan input back through buffers to the register or port that drives it.
set out [open $::env(OUT) w]
puts $out [format "%-60s %-5s %5s %9s %9s  %s" register link holds "FF (ps)" "SS (ps)" "launch gate -> capture gate"]
set totals {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set holds 0
  set source ""
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [[net_driver $net] getInst]
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      set source $driver
      break
    }
    if {![string match BUF* $master]} break
    if {[regexp {^hold\d+$} [$driver getName]]} {
      incr holds
    }
    set net [[$driver getFirstInput] getNet]
  }
  if {$source eq ""} {
    dict incr totals "port links" 1
    dict incr totals "port holds" $holds
    continue
  }
  set launch [clock_gate_of [$source findITerm CLK]]
  set capture [clock_gate_of [$inst findITerm CLK]]
  set kind [expr {$launch eq $capture ? "same" : "cross"}]
  dict incr totals "$kind links" 1
  dict incr totals "$kind holds" $holds
  set skew {}
  foreach corner {fast slow} {
    lappend skew [ps [expr {[dict get $arrivals [$inst getName] $corner] - [dict get $arrivals [$source getName] $corner]}]]
  }
  puts $out [format "%-60s %-5s %5d %9s %9s  %s -> %s" [$inst getName] $kind $holds {*}$skew \
    [expr {$launch eq "" ? "root" : [$launch getName]}] [expr {$capture eq "" ? "root" : [$capture getName]}]]
}
close $out
dict for {key value} $totals {
  puts "LINKS $key $value"
}
