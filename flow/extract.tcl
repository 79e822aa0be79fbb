# Parasitics of a routed layout

source [file dirname [info script]]/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# Give the cut layers the platform's via resistance, which the technology LEF leaves out
# The platform's set_layer_rc lines give it in kilohms per cut.
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts "Via resistance $layer: [expr {$kilohms * 1000.0}] ohm"
  }
}
close $handle

extract_parasitics -ext_model_file $rc_rules
write_spef $::env(SPEF)
