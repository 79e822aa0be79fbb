# Fill and final database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl

load_corners $build_dir/5_shift.odb
reread_constraints
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# Drop the density limits
# Their work ends with placement, and they would read as hard blockages now.
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Fill the row gaps
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check that scan_en still fans out through its buffer tree
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "Scan enable: $scan_en_loads loads on the port net"
if {$scan_en_loads > $scan_en_fanout} {
  stop "scan_en drives $scan_en_loads loads directly"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final.v

# Count the router's markers
detailed_route -check_only -output_drc $report_dir/final_drc.rpt -verbose 1
