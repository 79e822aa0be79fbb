# Timing of the final layout

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl

if {![info exists report_mode]} {
  set report_mode func
}
set report_dir $::env(REPORT_DIR)

# Read the routed wires
# Read them before the constraints, whose port budgets follow the mean clock arrival when they are read.
read_corner_views
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
with_output_to_variable ignored {report_worst_slack -max}
set ::clock_tree_built 1
if {$report_mode eq "shift"} {
  read_constraints $shift_sdc
  set clocks scan_clk
} else {
  read_constraints $::env(SDC)
  set clocks {core_clk dfe_clk ring_clk}
}
set_propagated_clock [all_clocks]

# Slack by clock and corner
report_timing_corners $report_dir final_$report_mode $clocks
# The hold ends of each corner come from a session of their own (hold_ends.tcl).

if {$report_mode eq "func"} {
  report_clocks_built $report_dir final
  report_design_area > $report_dir/final_area.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
}
