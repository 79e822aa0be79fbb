# Placed timing at the slow corner

source [file dirname [info script]]/common.tcl

load_stage $build_dir/3_place.odb
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
estimate_parasitics -placement

# Fail on gaps in the constraints
set checks $report_dir/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $checks
set handle [open $checks]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  puts $text
  stop "constraint checks found gaps, see $checks"
}

# Report each clock
set summary [open $report_dir/summary.rpt w]
foreach clock {core_clk dfe_clk ring_clk} {
  set group [get_clocks -quiet $clock]
  if {[llength $group] == 0} {
    stop "no clock $clock"
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -to $group \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/setup_$clock.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -to $group \
    -format full_clock_expanded -digits 1 > $report_dir/hold_$clock.rpt
  set worst [sta::worst_slack_cmd max]
  set wns [expr {[llength [get_clocks $clock]] ? [sta::time_sta_ui [sta::format_time [get_property [lindex [sta::find_timing_paths -path_delay max -to $group -group_path_count 1] 0] slack] 3]] : 0}]
  set tns 0.0
  set failing 0
  foreach path [sta::find_timing_paths -path_delay max -to $group -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  set hold_paths [sta::find_timing_paths -path_delay min -to $group -group_path_count 1]
  set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "none"}]
  set setup_paths [sta::find_timing_paths -path_delay max -to $group -group_path_count 1]
  set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : "none"}]
  puts $summary [format "%-9s WNS %8s ps  TNS %10.1f ps  failing %6d  hold WNS %8s ps" $clock $setup $tns $failing $hold]
}
close $summary
puts [exec cat $report_dir/summary.rpt]

report_design_area > $report_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/drv.rpt
