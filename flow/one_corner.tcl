# Routed block at one corner

# Load the block at one corner
# Read the constraints last, with the tree built, so that the port budgets follow the mean register arrival.
proc load_one_corner {corner database spef sdc} {
  global platform_dir vt_tags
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
  read_spef $spef

  # Time once first, because the fast RVT XOR and XNOR arcs draw warnings that are no fault of the SDC.
  with_output_to_variable ignored {report_worst_slack -max}
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}
