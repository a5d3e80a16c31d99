set build $::env(BUILD)
set output $::env(OUT)
source [file dirname [info script]]/settings.tcl
read_db $build/final/dm_top.odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a register's clock pin, through the tree's buffers
# and inverters and the clock gates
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
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Registers as the netlist names them, without the escapes of the database
proc netlist_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst ""
  }
}

# CHAINS
# Each chain is followed back from its scan_out port to its scan_in port,
# from SI to the QN that drives it, through the buffers, inverters and hold
# delay cells on the way. The SDFH cells have QN only, so every register
# inverts, and each register's polarity is the number of inversions from
# scan_in to its SI pin, modulo 2.
set chains {}
set problems {}
set chain 0
dict for {clock count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set bterm [$block findBTerm $scan_out]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set stages {}
    set inversions 0
    set problem ""
    while {$problem eq ""} {
      if {$net eq "NULL"} {
        set problem "an unconnected net"
        break
      }
      set ports [lsearch -all -inline -not -exact [lmap port [$net getBTerms] {$port getName}] $scan_out]
      if {$scan_in in $ports} {
        break
      }
      set driver [driver_of $net]
      if {[llength $ports] || $driver eq ""} {
        set problem "net [$net getName] comes from [expr {[llength $ports] ? $ports : {no driver}}]"
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
        if {[dict get $scan_flops $inst] ne ""} {
          set problem "[netlist_name $inst] is already in chain [dict get $scan_flops $inst]"
          break
        }
        dict set scan_flops $inst $chain
        lappend stages [list $inst $inversions]
        incr inversions
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        if {[string match *INV* $master]} {
          incr inversions
        }
        set net [[$inst findITerm A] getNet]
      } else {
        set problem "[netlist_name $inst] ($master) drives the chain"
      }
    }
    if {$problem eq "" && ![llength $stages]} {
      set problem "no register between the ports"
    }
    if {$problem ne ""} {
      set last [expr {[llength $stages] ? " at the SI of [netlist_name [lindex $stages end 0]]" : ""}]
      lappend problems "chain $chain breaks [llength $stages] registers from $scan_out$last: $problem"
      incr chain
      continue
    }

    # The stages were found from scan_out, so the inversion counts run from
    # there and are turned round here.
    set registers {}
    foreach stage [lreverse $stages] {
      lassign $stage inst after
      lappend registers [list $inst [expr {($inversions - $after - 1) % 2}]]
      set register_clock [clock_port [[$inst findITerm CLK] getNet]]
      if {$register_clock ne $clock} {
        lappend problems "chain $chain has [netlist_name $inst] on '$register_clock', not $clock"
      }
    }
    lappend chains [list $chain $scan_in $scan_out $clock [llength $registers] [expr {$inversions % 2}] $registers]
    incr chain
  }
}

set unchained {}
dict for {inst found} $scan_flops {
  if {$found eq ""} {
    lappend unchained [netlist_name $inst]
  }
}
if {[llength $unchained]} {
  lappend problems "[llength $unchained] scan registers are in no chain: [lrange [lsort $unchained] 0 4]"
}
if {[llength $problems]} {
  error "scan chains of [$block getName]:\n[join $problems \n]"
}

# DESCRIPTION
set file [open $output w]
puts $file "# dm_top scan chains, written by flow/scan_chains.tcl from the final database"
puts $file "# Registers are named as in dm_top.v, without its escapes, and position 1"
puts $file "# takes its SI from scan_in. The polarity is the number of inversions from"
puts $file "# scan_in to the register's SI pin, or to the scan_out port, modulo 2."
puts $file "# Shift: scan_en = 1, rst_n = 1, ring_rst_n = 1, both clocks at 10 ns."
puts $file ""
puts $file [format "%-6s %-12s %-12s %-9s %7s %18s" chain scan_in scan_out clock length "scan_out polarity"]
foreach item $chains {
  puts $file [format "%-6s %-12s %-12s %-9s %7d %18d" {*}[lrange $item 0 5]]
}
foreach item $chains {
  lassign $item chain scan_in scan_out clock length polarity registers
  puts $file ""
  puts $file "chain $chain"
  puts $file [format "%-9s %-9s %s" position polarity register]
  set position 0
  foreach register $registers {
    puts $file [format "%-9d %-9d %s" [incr position] [lindex $register 1] [netlist_name [lindex $register 0]]]
  }
}
close $file
puts "[llength $chains] chains, [dict size $scan_flops] scan registers, lengths [lmap item $chains {lindex $item 4}]"
