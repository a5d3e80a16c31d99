set start_db $::env(BUILD)/pdn/dm_top.odb
source [file dirname [info script]]/load.tcl
set reports $build/global_place

# TIMING SETUP
read_sdc constraints/func.sdc
# The scan enable is left free in the flow, so that it gets a buffer tree
# and shift paths get timed and repaired. Sign-off fixes it in each mode.
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $platform(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source [file dirname [info script]]/stitch.tcl

# CONSTRAINT CHECK
# With the chains stitched, every endpoint must be constrained.
set problems [sta::redirect_string_begin; check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks; sta::redirect_string_end]
if {[string trim $problems] ne ""} {
  puts $problems
  error "constraint check failed"
}

# SUPPLIES
# Buffers from the timing-driven placement join the supply nets here, and
# every supply pin must then be on one.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are unconnected: [lrange $floating 0 9]"
}

write_db $reports/dm_top.odb
