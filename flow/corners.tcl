# Slow, typical and fast corners

proc read_corner_views {} {
  global platform_dir vt_tags
  define_corners ss tt ff
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach {corner tag} {ss SS tt TT ff FF} {
    foreach vt $vt_tags {
      set name [string map {SL SLVT L LVT R RVT} $vt]
      foreach group {AO INVBUF OA SIMPLE} {
        set lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${tag}_nldm_*.lib.gz]
        read_liberty -corner $corner [lindex [lsort $lib] 0]
      }
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    }
    # Use the typical macro view at every corner, under the 10% derate of the SDC.
    foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

proc load_corners {odb} {
  read_corner_views
  read_db $odb
  read_constraints $::env(SDC)
  set_wire_values
}

# Reread the constraints on the built tree
# Port delays follow the mean arrival of the tree. Time the design once before, because the fast RVT
# library's XOR and XNOR arcs draw warnings then that are no fault of the SDC.
proc reread_constraints {} {
  with_output_to_variable ignored {report_worst_slack -max}
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_constraints $::env(SDC)
}
