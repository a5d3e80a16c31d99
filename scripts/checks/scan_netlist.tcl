set database $::env(DB)
set out $::env(OUT)
read_db $database
set block [ord::get_db_block]

# NETLIST
# Physical cells are written too, and the simulation gives them empty models.
write_verilog $out/dm_top.v

# CHAINS
# Each chain is followed back from its scan_out port, through buffers and
# inverters, from scan flop QN to SI, until its scan_in port. Every SDFH stage
# inverts, since the cell has QN only.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

set report [open $out/chains.txt w]
puts $report [format "%-6s %7s %11s  %-40s %s" chain flops inversions "first register" "last register"]
set chains 0
set broken 0
while {[set scan_out [$block findBTerm "scan_out\[$chains\]"]] ne "NULL"} {
  set scan_in_name "scan_in\[$chains\]"
  set net [$scan_out getNet]
  set flops {}
  set inversions 0
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "unconnected net"
      break
    }
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {$scan_in_name in $ports} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set problem "net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      lappend flops [$inst getName]
      incr inversions
      set net [input_net $inst SI]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} {
        incr inversions
      }
      set net [input_net $inst A]
    } else {
      set problem "[$inst getName] ($master) drives the chain"
    }
    if {[llength $flops] > 100000} {
      set problem "loop"
    }
  }
  if {$problem ne ""} {
    puts $report "$chains broken: $problem"
    incr broken
  } else {
    puts $report [format "%-6d %7d %11d  %-40s %s" $chains [llength $flops] $inversions [lindex $flops end] [lindex $flops 0]]
  }
  incr chains
}
close $report
puts "chains traced: $chains, broken: $broken"
