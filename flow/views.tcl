# Hand-off views of one corner

source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set database $::env(VIEW_DB)
set views_dir $build_dir
set spef $views_dir/imc.spef

# Read the technology, the cells of this corner only, and the macros' typical view
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt $vt_tags {
  set name [string map {SL SLVT L LVT R RVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    set lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib.gz]
    read_liberty [lindex [lsort $lib] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_db $database
set_wire_values

# Extract the routed wires once, in the first session; the other corners read the same SPEF
# ASAP7 has one set of extraction rules, so the wires are the same at every corner.
if {$::env(VIEW_SPEF_WRITE)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  puts "views: wrote $spef"
}
read_spef $spef

# Read the constraints with the tree built, so that the port budgets follow the registers' mean arrival
# Time the design once first: the fast RVT library's XOR and XNOR arcs draw warnings then, which are no fault of the SDC.
with_output_to_variable ignored {report_worst_slack -max}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
set lib_file $views_dir/imc_${corner}.lib
write_timing_model -library_name imc_${corner} -cell_name imc $lib_file
puts "views: wrote $lib_file"

# Write the abstract
# It blocks the notch on every layer, as it does any area of the bounding box outside the die; the make rule opens it.
if {$::env(VIEW_LEF_WRITE)} {
  write_abstract_lef $views_dir/imc_abstract.lef
  puts "views: wrote $views_dir/imc_abstract.lef"
}
