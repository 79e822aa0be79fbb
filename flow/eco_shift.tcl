# Hold repair in shift mode on the routed design

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/routing.tcl

# Time with the shift constraints
# Paths between the domains and the reset inputs have hold checks here, because scan_clk drives all
# three trees in shift mode.
read_corner_views
read_db $build_dir/5_eco.odb
read_spef $build_dir/5_eco.spef
with_output_to_variable ignored {report_worst_slack -max}
set ::clock_tree_built 1
read_constraints $shift_sdc
set_wire_values
set_propagated_clock [all_clocks]
set report_dir $::env(REPORT_DIR)
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $trunk_layers
foreach {layers share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
report_timing_corners $report_dir shift_before scan_clk

# Mend hold misses
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental -congestion_report_file $report_dir/shift_congestion.rpt
route_detail $report_dir/shift_drc.rpt

write_db $build_dir/5_shift.odb
