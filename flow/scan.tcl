source [file dirname [info script]]/load.tcl
set reports $build/scan

# CELL COUNT OF THE SYNTHESIZED NETLIST
source [file dirname [info script]]/cells.tcl
count_cells $block $reports/cells_synth.txt

# SCAN REPLACEMENT
# SDFH has QN like DFFHQN, so D, CLK and QN keep their nets. The old
# instance is renamed first, so that the scan flop keeps the register's name.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set plain [$inst getMaster]
  set scan_name ""
  foreach {from to} $scan_flop_map {
    if {[string match "${from}*" [$plain getName]]} {
      set scan_name $to$scan_flop_flavour
    }
  }
  if {$scan_name eq ""} {
    continue
  }

  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan twin $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flops: $swapped"

# CHECKS
# Every register must now be a scan flop, and every clock gate must take
# its test enable from scan_en.
set plain_flops 0
set loose_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
    puts "not a scan flop: [$inst getName] ($master)"
    incr plain_flops
  }
  if {[string match ICG* $master] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    puts "clock gate without scan_en: [$inst getName]"
    incr loose_gates
  }
}
if {$plain_flops || $loose_gates} {
  error "$plain_flops registers are not scan flops, $loose_gates clock gates miss scan_en"
}
count_cells $block $reports/cells_scan.txt

write_db $reports/dm_top.odb
