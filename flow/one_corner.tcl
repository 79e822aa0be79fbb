# Routed block at one corner

# Copy a sequential library for the open timer
# Drop the condition of the clock gates' falling arc, as sign-off does in its own copy. With SE held at 1 in
# shift mode, OpenSTA would otherwise disable the gates' rising arc and leave every register behind a clock
# gate untimed.
proc timer_liberty {path} {
  set copy [file join $::build_dir liberty [file tail $path]]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $path]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

# Read the constraints strictly, into a log of this session's own
# The hold-end sessions of one layout run side by side, so they cannot share one log.
proc read_constraints_alone {sdc} {
  set log [file join $::build_dir sdc_read_[pid].log]
  if {[catch {sta::redirect_file_begin $log; read_sdc $sdc} message]} {
    catch {sta::redirect_file_end}
    stop "constraints $sdc: $message"
  }
  sta::redirect_file_end
  set handle [open $log]
  set problems [lsearch -all -inline -regexp [split [read $handle] "\n"] {WARNING|ERROR|Warning|Error}]
  close $handle
  file delete $log
  if {[llength $problems]} {
    puts [join $problems "\n"]
    stop "constraints $sdc: [llength $problems] lines name nothing or cannot run"
  }
}

# Load the block at one corner
# The layout is a database or a DEF. Read the constraints last, with the tree built, so that the port
# budgets follow the mean register arrival.
proc load_one_corner {corner layout spef sdc} {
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
    read_liberty [timer_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib]
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }

  if {[file extension $layout] eq ".def"} {
    read_def $layout
  } else {
    read_db $layout
  }
  read_spef $spef

  # Time once first, because the fast RVT XOR and XNOR arcs draw warnings that are no fault of the SDC.
  with_output_to_variable ignored {report_worst_slack -max}
  set ::clock_tree_built 1
  read_constraints_alone $sdc
  set_propagated_clock [all_clocks]

  # Read the parasitics again for the port loads of the SDC
  # OpenSTA keeps the nets that it reduced for the first timing, so without this the output ports are timed
  # without their set_load, 0.2 to 0.4 ps short of sign-off's output hold. Sign-off reads them twice as well.
  read_spef $spef
}
