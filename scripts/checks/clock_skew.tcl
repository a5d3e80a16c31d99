set mode $::env(MODE)

# DESIGN
# The Liberty files come from the driver script, which mends the clock gates
# of the kit's sequential libraries.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners $::env(CORNER)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# CLOCK TREE
# A clock port that reaches more than one register, clock gate or SRAM
# without a buffer between has no tree yet. Its clock is then left
# unpropagated, and the driver script fails the check.
set tree_built 1
foreach port {clk ring_clk} {
  set sinks 0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 1} {
    set tree_built 0
  }
}
set clock_tree_built $tree_built
read_sdc constraints/$mode.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
# PARASITICS
# A routed database is timed on its extracted SPEF, as at sign-off. Before
# routing the flow's estimate is used: the platform's layers, with clock
# wires as M5, as in the clock tree stage.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "SKEW PARASITICS $mode $::env(CORNER) extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "SKEW PARASITICS $mode $::env(CORNER) estimated"
}

# ARRIVALS
# The arrival of the rising edge at a clock pin, in ps, midway between the
# early and the late figure.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [expr {[$path arrival] * 1e12}]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Every register and SRAM clock pin, by instance name without escapes.
# Arrivals exist only once the timer has run.
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock_pins] {
  dict set arrivals [string map {\\ ""} [get_full_name [$pin instance]]] [arrival $pin]
}

# PORT REGISTERS
set interfaces {
  clk      {inputs {idx_valid idx_data[*]} outputs {idx_ready amp_valid amp_start amp_data[*]}}
  ring_clk {inputs {ring_rst_n ring_in_valid ring_in_data[*]} outputs {ring_out_valid ring_out_data[*]}}
}
dict for {clock ports} $interfaces {
  set cells [get_fanout -from [get_ports [dict get $ports inputs]] -endpoints_only -only_cells -flat -trace_arcs enabled]
  lappend cells {*}[get_fanin -to [get_ports [dict get $ports outputs]] -startpoints_only -only_cells -flat -trace_arcs enabled]
  set times {}
  set missing 0
  foreach cell [lsort -unique [lmap cell $cells {string map {\\ ""} [get_full_name $cell]}]] {
    if {![dict exists $arrivals $cell]} {
      continue
    }
    set time [dict get $arrivals $cell]
    if {$time eq ""} {
      incr missing
    } else {
      lappend times $time
    }
  }
  # 5% of the period or 30 ps, whichever is larger
  set period [expr {[[sta::find_clock $clock] period] * 1e12}]
  set limit [expr {max(0.05 * $period, 30.0)}]
  if {[llength $times] == 0} {
    puts "SKEW ROW $mode $::env(CORNER) $clock - - - - $limit $missing"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "SKEW ROW %s %s %s %d %.1f %.1f %.1f %.1f %.1f %d" $mode $::env(CORNER) $clock [llength $times] \
          [mean $times] $earliest $latest [expr {$latest - $earliest}] $limit $missing]
}

# SRAM CLOCK OFFSET
# Each SRAM clock pin against the mean arrival at the registers of its own
# lane. A positive offset means that the SRAM is clocked first.
for {set lane 0} {[dict exists $arrivals "lane\[$lane\].u_ram/u_ram"]} {incr lane} {
  set times {}
  dict for {cell time} $arrivals {
    if {[string match "lane\\\[$lane\\\].u_lane/*" $cell] && $time ne ""} {
      lappend times $time
    }
  }
  set sram_time [dict get $arrivals "lane\[$lane\].u_ram/u_ram"]
  if {[llength $times] == 0 || $sram_time eq ""} {
    puts "SKEW SRAM $mode $::env(CORNER) $lane - - -"
  } else {
    puts [format "SKEW SRAM %s %s %d %.1f %.1f %.1f" $mode $::env(CORNER) $lane $sram_time [mean $times] [expr {[mean $times] - $sram_time}]]
  }
}
puts "SKEW TREE $mode $::env(CORNER) $tree_built"
