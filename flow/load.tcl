set build $::env(BUILD)
source $build/platform.tcl
source [file dirname [info script]]/settings.tcl

# LIBRARIES
# The kit's fast libraries differ from the slow ones in a few arcs and
# output-pin groups, which OpenSTA reports cell by cell.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
# A report may load the slow corner alone.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $platform([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
# The scan stage starts from the synthesized netlist, every later stage from
# the database of the stage before it.
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $platform(TECH_LEF)
  read_lef $platform(SC_LEF)
  foreach lef $platform(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $build/synth/dm_top.synth.v
  link_design dm_top
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
