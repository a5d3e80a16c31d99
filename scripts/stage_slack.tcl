# Worst setup slack at SS and worst hold slack at FF of each kind of path in
# mode func: the lane loop's stages A to D (Specification, Stage budgets),
# the framer's read select into the reorder buffers, intake, table write,
# the ports and everything else, each with its worst path's end points.
#
#   BUILD=build/g1125 STAGE=place|cts|global_route|... [SPEF=file] OUT=file \
#     DM_GRADE=g1125 openroad -no_init -exit scripts/stage_slack.tcl
#
# Placement and clock tree databases are timed on placement parasitics
# (ideal clocks at placement, propagated after the tree); a routed stage
# needs SPEF. A path that fits no kind, or a kind with no path, is listed
# as such, and the script fails if no path was timed at all.
set build $::env(BUILD)
set stage $::env(STAGE)
set start_db $build/$stage/dm_top.odb
source [file dirname [info script]]/../flow/load.tcl

# After the tree, the port budgets count from the mean register arrival, as
# at sign-off (the SDC's helper reads this flag).
set tree_built [expr {$stage ni {place global_place}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
  set parasitics "extracted ($::env(SPEF))"
} else {
  # As in the flow's stages: the platform's wire RC, clock wires at M5's.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# KINDS
# The first kind whose pattern matches "start -> end" (register or port
# names, bits folded) takes the path. Stage A ends at the SRAM's address and
# enable and at the b_ context; B at entry and the c_ context; C at count
# and the d_ context; D at outer, difference and the a_ context, phase and
# slot.
set kinds {
  {port inputs}                    {^[^/]+ -> }
  {port outputs}                   { -> [^/]+$}
  {table write into the SRAMs}     {( -> .*u_ram/u_ram/(wd_in|w_mask_in|we_in))|(^u_table_write/)}
  {A: SRAM address and enable}     { -> lane.*u_ram/u_ram/(addr_in|ce_in)}
  {A: b_ context}                  { -> lane.*u_lane/b_}
  {B: SRAM read into entry}        {u_ram/u_ram/[^ ]* -> lane.*u_lane/entry}
  {B: entry and c_ context}        { -> lane.*u_lane/(entry|c_)}
  {C: count and d_ context}        { -> lane.*u_lane/(count|d_)}
  {D: outer, difference, a_ context} { -> lane.*u_lane/(outer|difference|a_|phase|next_slot|waiting)}
  {lane into its reorder buffer}   {^lane.*u_lane/.* -> lane.*u_rob/}
  {framer read select into the reorder buffers} {^u_framer/.* -> lane.*u_rob/}
  {reorder buffers into the framer} {^lane.*u_rob/.* -> u_framer/}
  {framer}                         {^u_framer/.* -> u_framer/}
  {intake}                         {(^u_intake/)|( -> u_intake/)}
  {reset synchronizer}             {^u_reset_sync/}
  {clock gate enables}             { -> .*u_icg$}
}

proc path_key {path_end} {
  set names {}
  foreach pin [list [[[$path_end path] start_path] pin] [$path_end pin]] {
    set name [get_full_name $pin]
    set register [expr {[string first / $name] < 0 ? $name : [file dirname $name]}]
    if {[regexp {u_ram/u_ram$} $register]} {
      set register $name
    }
    lappend names [regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$_[A-Z0-9_]+_$} $register {}] {[*]}]
  }
  return [join $names " -> "]
}

proc kind_of {key} {
  foreach {kind pattern} $::kinds {
    if {[regexp $pattern $key]} {
      return $kind
    }
  }
  return other
}

# WORST PATH OF EACH KIND
# Every endpoint's worst path: setup at the slow corner, hold at the fast.
set results {}
set timed 0
foreach {check corner} {max slow min fast} {
  set ends [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $ends {
    incr timed
    set key [path_key $path_end]
    set kind [kind_of $key]
    set slack [expr {[$path_end slack] * 1e12}]
    set item [list $check $kind]
    if {![dict exists $results $item] || $slack < [lindex [dict get $results $item] 0]} {
      dict set results $item [list $slack $key 1]
    } else {
      dict set results $item [lreplace [dict get $results $item] 2 2 [expr {[lindex [dict get $results $item] 2] + 1}]]
    }
  }
}
if {$timed == 0} {
  error "stage_slack: no path was timed"
}
# The SRAM read is rarely an endpoint's worst path, so it is searched on its
# own: the worst path from the SRAMs into entry.
set srams [get_cells -hierarchical *u_ram/u_ram]
set entries [lsearch -all -inline -regexp [lmap pin [get_pins -of_objects [get_cells -hierarchical *u_lane/entry*]] {get_full_name $pin}] {/D$}]
if {[llength $srams] != 8 || [llength $entries] == 0} {
  error "stage_slack: [llength $srams] SRAMs and [llength $entries] entry inputs found"
}
foreach {check corner} {max slow min fast} {
  set ends [find_timing_paths -path_delay $check -corner $corner -from $srams -to [get_pins $entries] -group_path_count 1]
  foreach path_end $ends {
    dict set results [list $check {B: SRAM read into entry}] \
      [list [expr {[$path_end slack] * 1e12}] [path_key $path_end] 1]
  }
}

set out [open $::env(OUT) w]
puts $out "stage $stage of $build, grade $::env(DM_GRADE), mode func, $parasitics"
puts $out "worst setup slack at SS and worst hold slack at FF of each kind of path, in ps"
puts $out [format "%-46s %9s %9s  %s" kind setup hold "worst setup path"]
foreach kind [concat [dict keys $kinds] other] {
  set cells {}
  foreach check {max min} {
    set item [list $check $kind]
    lappend cells [expr {[dict exists $results $item] ? [format %.1f [lindex [dict get $results $item] 0]] : "none"}]
  }
  set path [expr {[dict exists $results [list max $kind]] ? [lindex [dict get $results [list max $kind]] 1] : ""}]
  puts $out [format "%-46s %9s %9s  %s" $kind {*}$cells $path]
}
puts $out ""
puts $out [format "endpoints timed: %d setup and hold paths" $timed]
close $out
puts [read [set in [open $::env(OUT)]]][close $in]
