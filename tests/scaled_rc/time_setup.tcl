# Setup timing of a routed database with one SPEF, and its failing endpoints
set report_dir $::env(TIME_REPORT_DIR)
set max_unannotated $::env(TIME_MAX_UNANNOTATED)

foreach lib $::env(TIME_LIBS) {
  read_liberty $lib
}
read_db $::env(TIME_ODB)
source [file join [file dirname [info script]] plain_names.tcl]

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TIME_SPEF)] 1]
read_spef $::env(TIME_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
source $::env(TIME_SDC)

# Annotation
source [file join [file dirname [info script]] annotation.tcl]
set problem [annotation_verdict $report_dir/annotation.rpt $max_unannotated TIME-ANNOTATION]
if {$problem ne ""} {
  puts "TIME-FAIL annotation: $problem"
  exit 1
}

# Setup slack, and every endpoint within the frozen design's margin of 0.35 ns
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.35]
set file [open $report_dir/endpoints_under_margin.txt w]
set failing 0
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  puts $file [format "%.4f %s" $slack [get_full_name [[$end vertex] pin]]]
  incr failing [expr {$slack < 0}]
}
close $file
puts [format "TIME-SETUP %.4f %.4f %d %d" [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing [llength $ends]]

set file [open $report_dir/worst_endpoints.txt w]
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
  puts $file [format "%.4f %s" [sta::time_sta_ui [$end slack]] [get_full_name [[$end vertex] pin]]]
}
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $report_dir/setup.rpt
puts "TIME-DONE"
