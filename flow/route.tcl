# Routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl

load_corners $build_dir/4_cts.odb
reread_constraints
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# Route globally and stop on any overflow
set_routing_layers -signal $route_layers -clock $trunk_layers
foreach {layers share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing_corners $report_dir route_global

# Route in detail
set_thread_count $threads
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "Router violations: $markers"

write_db $build_dir/5_route.odb
