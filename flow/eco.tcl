# Timing repair on the routed design

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/routing.tcl

# Read the routed wires
# Read them before the constraints, whose port budgets follow the mean clock arrival when they are read.
read_corner_views
read_db $build_dir/5_route.odb
read_spef $build_dir/5_route.spef
read_constraints $::env(SDC)
set_wire_values
reread_constraints
set report_dir $::env(REPORT_DIR)
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $trunk_layers
foreach {layers share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $share
}

report_timing_corners $report_dir eco_before

# Repair setup and hold
# Lock the unchanged cells, so that only new and resized cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set setup_repair [expr {[info exists setup_repair_options] ? $setup_repair_options : {-few_cells -skip_buffer_removal}}]
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

# Mend the hold buffer nets
# A hold buffer of the clock stage drove 32 mask pins of an output macro with
# 345 ps of slew, over the library's 320 ps.
repair_design
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
route_detail $report_dir/eco_drc.rpt

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
