set mode $::env(MODE)
set start_db $::env(BUILD)/$::env(STAGE)/dm_top.odb
set corners {slow}
source [file dirname [info script]]/load.tcl
set reports $build/$::env(STAGE)

# TIMING SETUP
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# WORST ENDPOINTS BY REGISTER
# The 1000 worst endpoints are grouped by register, all bits together, so
# the table reads as a list of pipeline stages.
# Path ends of one search are freed by the next, so the count comes first.
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set paths [lrange [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] 0 999]
set stages {}
foreach path_end $paths {
  set endpoint [get_full_name [$path_end pin]]
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set key {}
  foreach pin [list $endpoint $start] {
    set register [expr {[string first / $pin] < 0 ? $pin : [file dirname $pin]}]
    lappend key [regsub -all {\\?\[[0-9]+\\?\]} $register {[*]}]
  }
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $stages $key]} {
    dict set stages $key [list 0 $slack]
  }
  lassign [dict get $stages $key] count worst
  dict set stages $key [list [incr count] [expr {min($worst, $slack)}]]
}

set out [open $reports/timing_$mode.rpt w]
puts $out "mode $mode, corner slow, placement parasitics"
puts $out "worst slack (ps) [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $out "total negative slack (ps) [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $out "failing endpoints $failing"
puts $out "slew and capacitance violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
puts $out ""
puts $out "worst 1000 endpoints by register"
puts $out [format "%8s %6s  %-56s %s" "worst" "count" "endpoint register" "from"]
foreach item [lsort -real -index 1 [lmap {key value} $stages {list $key [lindex $value 1] [lindex $value 0]}]] {
  lassign $item key worst count
  puts $out [format "%8.1f %6d  %-56s %s" $worst $count {*}$key]
}
close $out

sta::redirect_file_append_begin $reports/timing_$mode.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
sta::redirect_file_end
