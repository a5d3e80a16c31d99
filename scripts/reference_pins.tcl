# How far the delivered SDC's reference pins lie from sign-off's own, per
# corner. Sign-off sources the SDC helper in one session a corner, which picks
# the register clock pin nearest that corner's mean arrival; the delivered
# func.sdc names one pin per clock, picked in a session with SS and FF loaded.
# A port budget counts from its reference pin's arrival, so the difference
# of the two arrivals is the amount by which the delivered SDC moves every
# budget of that clock at that corner, against what sign-off timed.
#
#   CORNER=slow|fast SIGNOFF_OUT=build/signoff/dm_top BUILD=build/flow \
#     DELIVERED=build/flow/handoff/func.sdc DM_GRADE=base \
#     openroad -no_init -exit scripts/reference_pins.tcl
#
# Prints one line per clock: REFERENCE CORNER CLOCK delivered PIN ARRIVAL
# signoff PIN ARRIVAL difference PS. A missing pin or arrival is an error.
set corner $::env(CORNER)
set signoff_out $::env(SIGNOFF_OUT)
set build $::env(BUILD)
set signoff_corner [dict get {slow SS fast FF} $corner]
source $build/platform.tcl

# LIBRARIES, LAYOUT AND PARASITICS
# As in scripts/clock_arrivals.tcl: sign-off's copies of the libraries, its
# export of the layout and its SPEF of the corner.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners $corner
foreach lib $platform([string toupper $corner]_LIB_FILES) {
  if {[file exists $signoff_out/liberty$lib]} {
    set lib $signoff_out/liberty$lib
  }
  read_liberty -corner $corner $lib
}
read_db $signoff_out/layout/final.odb
set spef $signoff_out/parasitics/$signoff_corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# REFERENCE PINS
# The first -reference_pin of each clock in each file.
proc reference_pins {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {\-clock \[?(?:get_clocks \{?)?(\w+)\}?\]?.*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {![dict exists $pins $clock]} {
        dict set pins $clock [string map {\\[ [ \\] ]} $pin]
      }
    }
  }
  return $pins
}
set delivered [reference_pins $::env(DELIVERED)]
set signoff [reference_pins $signoff_out/timing/func/$signoff_corner/effective.sdc]
foreach clock {clk ring_clk} {
  foreach source {delivered signoff} {
    if {![dict exists [set $source] $clock]} {
      error "$source: no reference pin for $clock"
    }
  }
  set arrivals {}
  foreach source {delivered signoff} {
    set pin [get_pins -quiet [dict get [set $source] $clock]]
    if {[llength $pin] != 1} {
      error "$source: pin [dict get [set $source] $clock] not found"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "$source: no arrival at [dict get [set $source] $clock]"
    }
    lappend arrivals $arrival
  }
  puts [format "REFERENCE %s %s delivered %s %.1f signoff %s %.1f difference %.1f ps" $corner $clock \
    [dict get $delivered $clock] [lindex $arrivals 0] [dict get $signoff $clock] [lindex $arrivals 1] \
    [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]]
}
