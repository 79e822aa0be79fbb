# Gate enable paths at one corner

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set gate_count_expected 25
set enable_clock core_clk
set scheduler u_scheduler
set sram_enable_units {u_scheduler u_in_writer u_out_reader}

# Check, path delay and capture arrival of each corner. Setup captures on the early clock and hold on the late one.
set checks {SS {setup max min_rise} FF {hold min max_rise}}

set corner $::env(ENABLE_CORNER)
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
if {![dict exists $checks $corner]} {
  puts "FAIL gate enables: corner $corner is neither SS nor FF"
  exit 1
}
lassign [dict get $checks $corner] role path_delay arrival_kind
foreach input [list $database $spef $::env(SDC)] {
  if {![file exists $input]} {
    puts "FAIL gate enables: $input is missing"
    exit 1
  }
}

# Read the views with one corner's libraries
proc read_corner {tag} {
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
      set lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${tag}_nldm_*.lib.gz]
      read_liberty [lindex [lsort $lib] 0]
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Load the corner and read the constraints again once the tree stands
read_corner $corner
read_db $database
read_spef $spef
read_constraints $::env(SDC)
reread_constraints
puts "enables: $corner libraries only, $database, parasitics from $spef"
puts "enables: constraints $::env(SDC) with the tree built and propagated clocks; $role check at $corner"
set block [ord::get_db_block]

# Name helpers, without the escapes of the database
proc name_of {object} {
  return [string map {\\ {}} [$object getName]]
}

proc pin_name {iterm} {
  return "[name_of [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Walk back from an enable pin through buffers and inverters to the pin that starts the chain
proc enable_source {iterm} {
  set chain {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list NULL "an unconnected pin" $chain]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list NULL [expr {[llength $ports] ? "port [lindex $ports 0]" : "undriven net [name_of $net]"}] $chain]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [list $driver [pin_name $driver] $chain]
    }
    set chain [linsert $chain 0 $inst]
    set iterm [$inst findITerm A]
  }
  return [list NULL "a chain deeper than 16 cells" $chain]
}

# First clock gate above a clock pin, through buffers and inverters
proc gate_above {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return [name_of $inst]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Record each exception with the objects that it names under each option
proc object_tokens {kind args} {
  return [lmap name [lindex $args end] {string cat $kind : $name}]
}

proc flatten {value} {
  if {[llength $value] == 1 && [lindex $value 0] eq $value} {
    return [list $value]
  }
  set flat {}
  foreach item $value {
    lappend flat {*}[flatten $item]
  }
  return $flat
}

proc record_exception {command args} {
  set parts {}
  set objects {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge option]} {
      incr index
      lappend parts $option [flatten [lindex $args $index]]
    } elseif {[string match -* $word]} {
      append command " $word"
    } else {
      lappend objects {*}[flatten $word]
    }
  }
  lappend ::exceptions [list $command $parts $objects]
}

# Parse the timer's own copy of the constraints in a safe interpreter, keeping only the exceptions
set exceptions {}
set sdc_copy $out_dir/constraints_$corner.sdc
write_sdc $sdc_copy
set reader [interp create -safe]
$reader eval {proc unknown {args} {}}
foreach {command kind} {get_pins pin get_cells inst get_nets net get_clocks clock get_ports port get_lib_cells lib_cell get_lib_pins lib_pin} {
  $reader alias $command object_tokens $kind
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  $reader alias $command record_exception $command
}
set handle [open $sdc_copy]
set text [read $handle]
close $handle
if {[catch {$reader eval $text} message]} {
  puts "FAIL gate enables: the constraints written back from the timer do not parse: $message"
  exit 1
}
interp delete $reader
puts "enables: [llength $exceptions] exceptions and disabled arcs in the constraints as read"

# Find the exceptions that match a path from the register through the chain into the gate's ENA
proc touching {register chain gate path_pins nets masters enable_clock} {
  set cells [concat [list $register] $chain [list $gate]]
  set starts [list clock:$enable_clock inst:$register]
  foreach pin $path_pins {
    if {[file dirname $pin] eq $register} {
      lappend starts pin:$pin
    }
  }
  set through [concat [lmap pin $path_pins {string cat pin: $pin}] [lmap net $nets {string cat net: $net}] \
    [lmap cell $chain {string cat inst: $cell}]]
  set ends [list clock:$enable_clock inst:$gate pin:$gate/ENA]
  set found {}
  foreach exception $::exceptions {
    lassign $exception command parts objects
    if {[lindex $command 0] eq "set_disable_timing"} {
      foreach token $objects {
        set kind [lindex [split $token :] 0]
        set name [string range $token [string length $kind:] end]
        if {($kind eq "inst" && $name in $cells) || ($kind eq "pin" && [file dirname $name] in $cells)
            || ($kind in {lib_cell lib_pin} && [lindex [split $name /] 1] in $masters)} {
          lappend found "$command $name"
          break
        }
      }
      continue
    }
    set matches [expr {[llength $parts] > 0}]
    set text $command
    foreach {option tokens} $parts {
      set pool [set [dict get {from starts through through to ends} $option]]
      set hit 0
      foreach token $tokens {
        set hit [expr {$hit || $token in $pool}]
      }
      set matches [expr {$matches && $hit}]
      append text " -$option [join [lmap token $tokens {lindex [split $token :] end}] { }]"
    }
    if {$matches} {
      lappend found $text
    }
  }
  return $found
}

# Collect the regional gates and the SRAM clock gates by name
set gates {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [sram_gate $inst]} {
    lappend sram_gates $inst
  } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set sram_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_gates]
puts "enables: [llength $gates] regional gates"
set failures {}
set sram_failures {}
if {[llength $gates] != $gate_count_expected} {
  puts "FAIL gate enables: [llength $gates] regional gates found, $gate_count_expected expected"
  lappend failures "gate count"
}
if {[info exists sram_gate_pattern]} {
  puts "enables: [llength $sram_gates] SRAM clock gates ($sram_gate_pattern), each timed on its own clock"
  if {![info exists sram_gate_count]} {
    puts "FAIL gate enables: the settings give sram_gate_pattern without sram_gate_count"
    lappend sram_failures "SRAM gate count"
  } elseif {[llength $sram_gates] != $sram_gate_count} {
    puts "FAIL gate enables: [llength $sram_gates] SRAM clock gates found, sram_gate_count is $sram_gate_count"
    lappend sram_failures "SRAM gate count"
  }
}

# Check each gate's enable
set figures [open $out_dir/enables_$corner.new w]
puts $figures [join {gate register between check slack capture_clock gate_clock faults} "\t"]
foreach gate [concat $gates $sram_gates] {
  set gate_name [name_of $gate]
  set faults {}
  set enable [$gate findITerm ENA]
  set is_sram [sram_gate $gate]

  # Take the gate's clock: core_clk for a regional gate, the clock on the clock pin for an SRAM gate
  set clock $enable_clock
  if {$is_sram} {
    set clocks [get_property [sta::db_to_sta_pin [$gate findITerm CLK]] clocks]
    set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
  }
  if {$clock eq "none"} {
    lappend faults "no clock reaches the gate's clock pin"
    set period 0.0
  } else {
    set period [get_property [get_clocks $clock] period]
  }

  # Trace the enable back to its register
  lassign [enable_source $enable] source source_text chain
  set between [lmap inst $chain {string cat [name_of $inst] " (" [[$inst getMaster] getName] ")"}]
  set masters [lmap inst [concat $chain [list $gate]] {[$inst getMaster] getName}]
  set register "-"
  if {$source eq "NULL"} {
    lappend faults "the enable comes from $source_text"
  } elseif {[[[$source getInst] getMaster] isSequential] && ![regexp {^ICG} [[[$source getInst] getMaster] getName]]} {
    set register [name_of [$source getInst]]
    lappend masters [[[$source getInst] getMaster] getName]
    if {$is_sram} {
      if {[lindex [split $register .] 0] ni $sram_enable_units} {
        lappend faults "register $register lies outside [join $sram_enable_units {, }]"
      }
      set above [gate_above [[$source getInst] findITerm CLK]]
      if {$above ne ""} {
        lappend faults "register $register is behind clock gate $above"
      }
    } elseif {![string match $scheduler.* $register]} {
      lappend faults "register $register lies outside $scheduler"
    }
    if {[info exists register_gate($register)]} {
      lappend faults "register $register also drives $register_gate($register)"
    }
    set register_gate($register) $gate_name
  } else {
    set logic "[name_of [$source getInst]] ([[[$source getInst] getMaster] getName])"
    set between [linsert $between 0 $logic]
    lappend faults "logic between register and ENA: $logic"
  }
  set between_text [expr {[llength $between] ? [join $between ", "] : "none, direct"}]
  set traced_pins [expr {$source eq "NULL" ? {} : [list [pin_name $source]]}]
  if {$register ne "-"} {
    lappend traced_pins $register/CLK
  }
  foreach inst $chain {
    lappend traced_pins [name_of $inst]/A [name_of $inst]/Y
  }
  lappend traced_pins $gate_name/ENA

  # Time the enable pin and check how the timer sees it
  set ends [find_timing_paths -path_delay $path_delay -to [sta::db_to_sta_pin $enable] \
    -group_path_count 1 -endpoint_path_count 1 -unconstrained]
  set end [lindex $ends 0]
  set path_pins {}
  set slack "-"
  set check "-"
  set capture "-"
  set gate_clock_time [get_property [sta::db_to_sta_pin [$gate findITerm CLK]] arrival_$arrival_kind]
  set gate_clock [format %.1f $gate_clock_time]
  if {$end eq "" || [$end is_unconstrained]} {
    lappend faults "ENA has no $role check"
  } else {
    set slack [format %.1f [sta::time_sta_ui [$end slack]]]
    set kind [expr {[$end is_gated_clock] ? "clock-gating" : [$end is_check] ? "library" : [$end is_path_delay] ? "path delay" : "other"}]
    set check "$kind [$end check_role]"
    set edge [sta::time_sta_ui [$end target_clk_time]]
    set capture_time [expr {[sta::time_sta_ui [$end target_clk_arrival]] - $edge}]
    set capture [format %.1f $capture_time]
    set expected_edge [expr {$role eq "setup" ? $period : 0.0}]
    if {$kind ni {library clock-gating} || [$end check_role] ne $role} {
      lappend faults "ENA is timed as $check, not as a $role check on the gate"
    }
    if {[get_name [$end startpoint_clock]] ne $clock || [get_name [$end target_clk]] ne $clock} {
      lappend faults "the path runs from [get_name [$end startpoint_clock]] to [get_name [$end target_clk]]"
    }
    if {abs($edge - $expected_edge) > 0.01} {
      lappend faults [format "captured by the edge at %.1f ps, not at %.1f ps" $edge $expected_edge]
    }
    # Compare the times before rounding, or two arrivals 0.01 ps apart can print 0.1 ps apart
    if {abs($capture_time - $gate_clock_time) > 0.05} {
      lappend faults [format "the capture clock arrives at %.2f ps, the gate's clock pin at %.2f ps" $capture_time $gate_clock_time]
    }
    if {$slack < 0} {
      lappend faults "negative $role slack"
    }

    # Check that the timed path is the traced one
    set path_pins [lmap point [$end points] {get_full_name [$point pin]}]
    foreach pin [concat [lmap inst $chain {string cat [name_of $inst] /A}] [list $gate_name/ENA]] {
      if {$pin ni $path_pins} {
        lappend faults "the timed path misses $pin"
      }
    }
    if {$register ne "-" && [file dirname [lindex $path_pins 0]] ne $register} {
      lappend faults "the timed path starts at [lindex $path_pins 0]"
    }
  }

  # Look for exceptions on the traced path and on the timed one
  set nets [lmap iterm [concat [lmap inst $chain {$inst findITerm A}] [list $enable]] {name_of [$iterm getNet]}]
  foreach hit [touching $register [lmap inst $chain {name_of $inst}] $gate_name [concat $traced_pins $path_pins] $nets $masters \
      $clock] {
    lappend faults "exception on the path: $hit"
  }

  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  puts [format "%s %-30s from %-32s via %-30s %s %s ps, gate clock %s ps%s" \
    $verdict $gate_name $register $between_text $role $slack $capture [expr {$is_sram ? " ($clock)" : ""}]]
  foreach fault $faults {
    puts "FAIL $gate_name: $fault"
  }
  if {[llength $faults] && $is_sram} {
    lappend sram_failures $gate_name
  } elseif {[llength $faults]} {
    lappend failures $gate_name
  }
  puts $figures [join [list $gate_name $register $between_text $check $slack $capture $gate_clock [join $faults "; "]] "\t"]
}
close $figures
file rename -force $out_dir/enables_$corner.new $out_dir/enables_$corner.txt

# Name the failed regional gates, then the failed SRAM gates
set parts {}
if {[llength $failures] || ![llength $sram_failures]} {
  lappend parts "[llength $failures] of [llength $gates] gates: [join $failures {, }]"
}
if {[llength $sram_failures]} {
  lappend parts "[llength $sram_failures] of [llength $sram_gates] SRAM gates: [join $sram_failures {, }]"
}
if {[llength $failures] || [llength $sram_failures]} {
  puts "enables: FAIL at $corner ([join $parts {; }])"
  exit 1
}
if {[info exists sram_gate_pattern]} {
  puts "enables: PASS at $corner, every $role check of the [llength $gates] regional and [llength $sram_gates] SRAM gate enables"
  exit 0
}
puts "enables: PASS at $corner, every $role check of the [llength $gates] gate enables"
exit 0
