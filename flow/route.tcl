# Routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/routing.tcl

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
route_detail $report_dir/route_drc.rpt

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
