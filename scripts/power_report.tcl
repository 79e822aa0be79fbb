# Power of a routed layout from simulated activity

source [file join [file dirname [info script]] .. flow common.tcl]

set out_dir $::env(POWER_OUT)
set scope $::env(POWER_SCOPE)
set activity $::env(POWER_ACTIVITY)
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46}
file mkdir $out_dir
foreach input [list $::env(POWER_DEF) $::env(POWER_SPEF) $::env(SDC) {*}[dict values $activity]] {
  if {![file exists $input]} {
    stop "power: $input is missing"
  }
}

# Write the macros' power views
# OpenSTA reads the output of a rising_edge arc on a cell without a function as a register output of unknown
# activity, and drops the dumped activity there and on every pin that the output drives. The power views
# therefore give the macros' read arcs as combinational and keep every other value of the Liberty.
foreach macro $macro_masters {
  set handle [open $platform_dir/lib/NLDM/$macro.lib]
  set text [read $handle]
  close $handle
  set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text "timing_type : combinational ;" text]
  if {$arcs == 0} {
    stop "power: $macro.lib has no rising_edge arc to rewrite"
  }
  set handle [open $out_dir/$macro.lib w]
  puts -nonewline $handle $text
  close $handle
}

# Read the SS views and the macros' power views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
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
foreach macro $macro_masters {
  read_liberty $out_dir/$macro.lib
}

# Read the routed layout, its parasitics and the functional constraints
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
puts "power: read $::env(POWER_DEF) and $::env(POWER_SPEF)"

# Find the macros and their clock pins
set macros [get_cells -filter "ref_name =~ fake*" *]
set clock_pins {}
set clock_rounds {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
      dict lappend clock_rounds [incr count($macro)] $pin
    }
  }
}
puts "power: [llength $macros] macros with [llength $clock_pins] clock pins"
set handle [open $out_dir/macros.tsv w]
puts $handle "instance\tmaster"
foreach macro $macros {
  puts $handle "[get_full_name $macro]\t[get_property $macro ref_name]"
}
close $handle

# Pins that the activity must reach: every signal pin of a cell with a Liberty view
set signal_pins {}
foreach pin [get_pins *] {
  if {[[$pin instance] liberty_cell] ne "NULL" && [$pin net] ne "NULL"} {
    lappend signal_pins $pin
  }
}

dict for {span saif} $activity {
  set start [clock seconds]
  read_saif -scope $scope $saif

  # Check that every pin took its activity from the dump
  # Pins on the clock ports' nets take the clocks' own activity, which the bench drives at the same periods.
  set origins {}
  set missing {}
  foreach pin $signal_pins {
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {saif clock}} {
      lappend missing "[get_full_name $pin] ($origin)"
    }
  }
  puts "power: $span: pin activity by origin: $origins"
  if {[llength $missing]} {
    puts "power: $span: [llength $missing] of [llength $signal_pins] pins have no activity from $saif, such as"
    puts "  [join [lrange $missing 0 9] "\n  "]"
    exit 1
  }

  report_power -digits 6 > $out_dir/${span}_power.rpt
  report_power -format json -digits 9 > $out_dir/${span}_design.json
  report_power -instances $macros -format json -digits 9 > $out_dir/${span}_macros.json

  # Take each clock pin's share of its macro's internal power by clearing the pin's activity
  # Every clearing makes the timer propagate the activity again, so the pins are cleared in rounds that take one
  # pin of each macro. They stay cleared, so this comes last in a span, before the next dump is read.
  set table [open $out_dir/${span}_clock_pins.tsv w]
  puts $table "pin\tdensity_per_s\tpower_w"
  dict for {round pins} $clock_rounds {
    set before {}
    foreach pin $pins {
      dict set before $pin [lindex [sta::instance_power [$pin instance] [sta::cmd_scene]] 0]
      dict set density $pin [lindex [get_property $pin activity] 0]
    }
    foreach pin $pins {
      set_power_activity -pins $pin -density 0 -duty 0
    }
    foreach pin $pins {
      set after [lindex [sta::instance_power [$pin instance] [sta::cmd_scene]] 0]
      puts $table "[get_full_name $pin]\t[dict get $density $pin]\t[expr {[dict get $before $pin] - $after}]"
    }
  }
  close $table
  puts "power: $span: reports written in [expr {[clock seconds] - $start}] s"
}
