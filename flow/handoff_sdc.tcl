set mode $::env(MODE)
set source_sdc $::env(SDC)
set output $::env(OUT)
set start_db $::env(BUILD)/final/dm_top.odb
source [file dirname [info script]]/load.tcl

# TIMING SETUP
# Both corners, the extracted parasitics and the built tree, as in sign-off,
# so that at_mean_arrival picks the register nearest the mean arrival at
# every corner.
foreach corner $corners {
  read_spef -corner $corner $build/final/dm_top.spef
}
set ::clock_tree_built 1
read_sdc $source_sdc

# LITERAL BUDGETS
# The delivered SDC must not need the sign-off installation. Its source line
# gives way to propagated clocks, which the helper set once the tree was
# built, and each budget names its reference pin.
set input [open $source_sdc]
set lines [split [string trimright [read $input] \n] \n]
close $input
set references {}
set text [list "# dm_top, mode $mode, written by flow/handoff_sdc.tcl from $source_sdc and the final database"]
foreach line $lines {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend text "# The tree is built, so the clocks are propagated, and each budget counts"
    lappend text "# from the register clock pin nearest the mean arrival at SS and FF."
    lappend text "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "at_mean_arrival $clock gave no reference pin: $words"
    }
    set pin [string map {[ \\[ ] \\]} [get_full_name [lindex $words 3]]]
    dict set references $variable "-clock [lindex $words 1] -reference_pin \[get_pins {$pin}\]"
    lappend text [format "# %s: mean register arrival %.1f ps at SS and %.1f ps at FF" \
      $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
    continue
  }
  # The grade's period is written as a number, so that the delivered SDC
  # needs no environment variable.
  # The comment block above it, which tells of the grade table and the
  # environment variable, gives way to the grade's name.
  if {[regexp {^\s*set\s+clk_period\s+(\[.*\])\s*$} $line -> value]} {
    set period [subst $value]
    while {[llength $text] > 1 && [regexp {^\s*#} [lindex $text end]]} {
      set text [lrange $text 0 end-1]
    }
    lappend text "# SPEED GRADE" "# Functional core clock period of the speed grade $::env(DM_GRADE), in ps;" \
      "# every line below that names clk_period follows it."
    lappend text "set clk_period $period"
    continue
  }
  dict for {variable words} $references {
    regsub -all "\\{\\*\\}\\\$$variable\\M" $line [string map {\\ \\\\ & \\&} $words] line
  }
  lappend text $line
}

# LEFTOVERS
# A line that still reads the helper or one of its variables would fail, or
# time against the clock edge, in a session without the installation.
set pattern {^\s*source\M|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::|::env|\$(core|ring)\M}
foreach variable [dict keys $references] {
  append pattern "|\\\$$variable\\M"
}
set leftovers {}
foreach line $text {
  if {![regexp {^\s*#} $line] && [regexp $pattern $line]} {
    lappend leftovers $line
  }
}
if {[llength $leftovers]} {
  error "$source_sdc: [llength $leftovers] lines still need the sign-off helper:\n[join $leftovers \n]"
}

set file [open $output w]
puts $file [join $text \n]
close $file
