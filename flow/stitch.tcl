proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a register's clock pin, through clock gates, buffers
# and inverters.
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
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Where a register's D input comes from, through buffers and inverters: a
# register or a port.
proc data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list register $inst]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock gate that drives a register's clock pin, or "" for a register on
# the clock root. The tree is not built yet, so the pin's net comes straight
# from the gate or from the port's buffers.
proc clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Registers of one group in bands, upward (rows from the south) or downward,
# each band run in the other direction from the one before. The band height
# is sqrt(3 w h / n) rounded to whole rows, which about balances the wire
# along the bands against the wire across them.
proc serpentine {flops row_height upward} {
  set xs [lmap flop $flops {lindex [center $flop] 0}]
  set ys [lmap flop $flops {lindex [center $flop] 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set rows [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $flops]) / $row_height))}]
  set band [expr {$rows * $row_height}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set items {}
  foreach flop $flops x $xs y $ys {
    set row [expr {($y - $bottom) / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    lappend items [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {lindex $item 2}]
}

# The order of one chain's registers. Registers behind one clock gate stay
# together: a shift path between two gates crosses their unshared branches,
# whose derated delays the hold check cannot remove, and in run r21 such
# links took 871 of the 882 hold buffers that the tree stage put on scan
# inputs. Groups west of the region's middle run upward and those east of it
# downward, so that a chain starts and ends near the south edge, where its
# ports are.
proc route_order {flops row_height} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [clock_gate $flop] $flop
  }
  set xs [lsort -integer [lmap flop $flops {lindex [center $flop] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  dict for {gate members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex [center $flop] 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex [center $flop] 1}]] / [llength $members]}]
    if {$x < $middle} {
      lappend up [list $y $gate $members]
    } else {
      lappend down [list $y $gate $members]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $up]] {
    lappend order {*}[serpentine [lindex $item 2] $row_height 1]
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $down]] {
    lappend order {*}[serpentine [lindex $item 2] $row_height 0]
  }
  return $order
}

# DOMAINS
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} {
      error "[$inst getName] is clocked from '$clock', which has no scan chain"
    }
    dict lappend flops_by_clock $clock $inst
  }
}

# First stages of synchronizers: registers whose D comes from a register of
# the other clock or from an asynchronous port. A chain must not end on one.
set receivers {}
dict for {clock flops} $flops_by_clock {
  foreach flop $flops {
    set source [data_source [[$flop findITerm D] getNet]]
    if {$source eq ""} {
      continue
    }
    lassign $source kind object
    if {($kind eq "port" && $object in $asynchronous_inputs) ||
        ($kind eq "register" && [clock_port [[$object findITerm CLK] getNet]] ne $clock)} {
      dict set receivers $flop 1
    }
  }
}

# CHAINS
# Registers of one clock are split west to east into equal slices, one chain
# each, so chain lengths differ by one at most.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain 0
set report [open $build/global_place/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "last register"]
dict for {clock count} $scan_chains {
  set flops {}
  foreach item [lsort -integer -index 0 [lmap flop [dict get $flops_by_clock $clock] {list [lindex [center $flop] 0] $flop}]] {
    lappend flops [lindex $item 1]
  }
  set total [llength $flops]
  set start 0
  for {set slice 0} {$slice < $count} {incr slice} {
    set end [expr {($slice + 1) * $total / $count}]
    set order [route_order [lrange $flops $start [expr {$end - 1}]] $row_height]
    set start $end

    # move the last register that is no synchronizer stage to the end
    for {set last [expr {[llength $order] - 1}]} {[dict exists $receivers [lindex $order $last]]} {incr last -1} {}
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan]
        [$flop findITerm QN] connect $previous
      }
    }

    # scan_out is tied low in the RTL: move it onto the last register and
    # remove the tie cell
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set tie [driver_of $tie_net]
      if {$tie ne "" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$tie getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    puts $report [format "%-6d %-9s %7d  %s" $chain $clock [llength $order] [[lindex $order end] getName]]
    incr chain
  }
}
close $report
