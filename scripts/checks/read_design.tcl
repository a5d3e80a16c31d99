# A database is read as it is. A netlist is linked against the kit's LEF,
# which is all that instance counts need, so no Liberty is loaded.
suppress_message ORD 2011

proc read_design {design top platform_file} {
  if {![file isfile $design]} {
    error "missing input $design"
  }
  if {[file extension $design] eq ".odb"} {
    read_db $design
    return [ord::get_db_block]
  }
  if {![file isfile $platform_file]} {
    error "missing input $platform_file"
  }
  source $platform_file
  read_lef $platform(TECH_LEF)
  read_lef $platform(SC_LEF)
  foreach lef $platform(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $design
  link_design $top
  return [ord::get_db_block]
}

# Fill, decap, taps and end caps carry no logic.
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}
