# Placed timing at the slow corner

source [file dirname [info script]]/common.tcl

load_stage $build_dir/3_place.odb
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
estimate_parasitics -placement

# Fail on gaps in the constraints
# Time each end that check_setup lists once more, and count only those without a finite slack.
# It also lists ends that only a set_max_delay from an unclocked port reaches.
set checks $report_dir/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $checks
set handle [open $checks]
set lines [split [read $handle] "\n"]
close $handle
set gaps {}
set listed 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  if {[string match "Warning:*" $line]} {
    lappend gaps $line
    continue
  }
  incr listed
  set object [get_pins -quiet $line]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $line]
  }
  if {[llength $object] == 0} {
    lappend gaps "cannot find $line"
    continue
  }
  set paths [sta::find_timing_paths -path_delay max -to $object -group_path_count 1]
  if {[llength $paths] == 0 || abs([get_property [lindex $paths 0] slack]) > 1e9} {
    lappend gaps "unconstrained $line"
  }
}
puts "Constraint checks: $listed ends listed, [llength $gaps] without a timed path"
if {[llength $gaps]} {
  puts [join [lrange $gaps 0 20] "\n"]
  stop "constraint checks found gaps, see $checks"
}

# Report worst paths by clock
proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set summary [open $report_dir/summary.new w]
puts $summary [format "%-9s %10s %12s %8s %10s" clock "WNS (ps)" "TNS (ps)" failing "hold (ps)"]
foreach clock {core_clk dfe_clk ring_clk} {
  set group [get_clocks -quiet $clock]
  if {[llength $group] == 0} {
    stop "no clock $clock"
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -to $group \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/setup_$clock.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -to $group \
    -format full_clock_expanded -digits 1 > $report_dir/hold_$clock.rpt
  set setup [worst_slack [sta::find_timing_paths -path_delay max -to $group -group_path_count 1]]
  set hold [worst_slack [sta::find_timing_paths -path_delay min -to $group -group_path_count 1]]
  set tns 0.0
  set failing 0
  foreach path [sta::find_timing_paths -path_delay max -to $group -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  puts $summary [format "%-9s %10.1f %12.1f %8d %10.1f" $clock $setup $tns $failing $hold]
}
close $summary

report_design_area > $report_dir/area.rpt

# Route globally for the congestion map
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/drv.rpt

# Publish the summary last, so that a stage that stops early leaves none
file rename -force $report_dir/summary.new $report_dir/summary.rpt
puts [exec cat $report_dir/summary.rpt]
