# Parasitics of the routed block

source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

# Read the technology, the cells and the routed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# Give the cuts the platform's resistance, which the technology LEF lacks
# set_layer_rc takes its units from a library, so one is read first.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
source $platform_dir/setRC.tcl

# Extract with the platform's rules and write one SPEF for every corner
# ASAP7 has one set of extraction rules, so the wires are the same at SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
