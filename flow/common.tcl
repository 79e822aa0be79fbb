# Shared set-up for every stage

source [file dirname [info script]]/settings.tcl

# Take overrides for a test case
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set build_dir $::env(PNR_DIR)

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the technology, cells and macros
proc read_views {} {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach vt $vt_tags {
    set tag [string map {SL SLVT L LVT R RVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      set lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib.gz]
      read_liberty [lindex [lsort $lib] 0]
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Read the constraints strictly
# Fail on any line that names nothing or cannot run.
proc read_constraints {sdc} {
  set log [file join $::build_dir sdc_read.log]
  if {[catch {sta::redirect_file_begin $log; read_sdc $sdc} message]} {
    catch {sta::redirect_file_end}
    stop "constraints $sdc: $message"
  }
  sta::redirect_file_end
  set handle [open $log]
  set problems [lsearch -all -inline -regexp [split [read $handle] "\n"] {WARNING|ERROR|Warning|Error}]
  close $handle
  if {[llength $problems]} {
    puts [join $problems "\n"]
    stop "constraints $sdc: [llength $problems] lines name nothing or cannot run"
  }
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Take the M8 and M9 values of the extraction rules, because the platform gives these layers no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_wire_rc -clock -layer M5
}

# Load a saved stage with its constraints
proc load_stage {odb} {
  read_views
  read_db $odb
  read_constraints $::env(SDC)
  set_wire_values
}

# SRAM clock gates are the gate master's instances that sram_gate_pattern names; builds without it have none
proc sram_gate {inst} {
  return [expr {[info exists ::sram_gate_pattern] && [string match $::sram_gate_pattern [$inst getName]]}]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Find the macro of a wrapper
proc find_macro {wrapper master} {
  set hits {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${wrapper}\[./\]u_macro$" $name]} {
      lappend hits $inst
    }
  }
  if {[llength $hits] != 1} {
    stop "expected one $master for $wrapper, found [llength $hits]"
  }
  return [lindex $hits 0]
}

proc block_value {name} {
  set property [odb::dbIntProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    stop "the database has no $name"
  }
  return [microns [$property getValue]]
}

proc outline {} {
  return [list [block_value outline_width] [block_value outline_height]]
}
