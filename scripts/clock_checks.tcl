# Clock tree checks at the slow corner

source [file join [file dirname [info script]] .. flow common.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set window_limit 25.0
set gate_count_expected 25
set direct_fanout_limit 100
set domains {core_clk dfe_clk ring_clk}

set database $::env(CHECK_DB)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
if {![file exists $database]} {
  puts "FAIL clock checks: database $database is missing"
  exit 1
}
puts "clocks: database $database"

read_views
read_db $database
set block [ord::get_db_block]
set_wire_values

# Choose the parasitics: SPEF, extraction of routed wires, or placement estimates
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "parasitics from $spef"
} elseif {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set parasitics "parasitics extracted from the routed wires of $routed nets"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
puts "clocks: $parasitics"

# Read the constraints as the stages after the tree do
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
puts "clocks: constraints $::env(SDC) with the tree built, propagated clocks, SS Liberty"

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc early {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
}

# Find the clock input that a clock passes through in a cell
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^AO22} $master]} {
    return [$inst findITerm A1]
  }
  if {[regexp {^(BUF|HB|INV)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# Drivers from the port down to a pin, each as inst/pin, memoized by net
proc driver_path {iterm} {
  global path_memo
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists path_memo($key)]} {
    return $path_memo($key)
  }
  set path {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set path [list [list port [$bterm getName]]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set input [clock_input [$driver getInst]]
    if {$input ne "NULL"} {
      set path [driver_path $input]
    }
    lappend path $driver
  }
  set path_memo($key) $path
  return $path
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock pins that a net reaches through buffers
proc clock_loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[clock_loads [output_net $inst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Deepest driver that every path shares
proc common_point {iterms} {
  set shared ""
  foreach iterm $iterms {
    set path [driver_path $iterm]
    if {$shared eq ""} {
      set shared $path
      continue
    }
    set length 0
    while {$length < [llength $shared] && $length < [llength $path] && [lindex $shared $length] eq [lindex $path $length]} {
      incr length
    }
    set shared [lrange $shared 0 [expr {$length - 1}]]
  }
  set point [lindex $shared end]
  if {$point eq "" || [lindex $point 0] eq "port"} {
    return [list "the port" 0.0]
  }
  return [list [pin_name $point] [expr {[late $point] - [early $point]}]]
}

set failures {}
proc verdict {label good figure limit} {
  if {$good} {
    puts "PASS $label: $figure (limit $limit)"
  } else {
    puts "FAIL $label: $figure (limit $limit)"
    lappend ::failures $label
  }
}

# Check that a tree stands: no net drives many clock pins directly
set widest 0
set widest_net ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set count [llength [[$clock getNet] getITerms]]
  if {$count > $widest} {
    set widest $count
    set widest_net [[$clock getNet] getName]
  }
}
puts "clocks: widest net on a register clock pin: $widest_net with $widest pins"
verdict "clock tree built" [expr {$widest > 0 && $widest <= $direct_fanout_limit}] \
  "largest direct fanout $widest" "at most $direct_fanout_limit pins, else no tree stands"

# Collect the clock pins of each domain, flip-flops and SRAMs, from the port behind each
# A gate's own clock pin, regional or SRAM, is no sink. The pins behind the gate are, traced through it.
foreach clock $domains {
  set sinks($clock) {}
}
set lost {}
set flop_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  if {[$master isBlock]} {
    foreach name {clk wclk rclk} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
    incr flop_total
    lappend pins [$inst findITerm CLK]
  }
  foreach iterm $pins {
    set root [lindex [driver_path $iterm] 0]
    if {[lindex $root 0] eq "port" && [lindex $root 1] in $domains} {
      lappend sinks([lindex $root 1]) $iterm
    } else {
      lappend lost [pin_name $iterm]
    }
  }
}
foreach clock $domains {
  set macro_count [llength [lsearch -all [lmap iterm $sinks($clock) { [[$iterm getInst] getMaster] isBlock }] 1]]
  puts "clocks: $clock has [llength $sinks($clock)] clock pins, $macro_count of them on SRAMs"
}
if {[llength $lost]} {
  puts "clocks: [llength $lost] clock pins reach no functional clock port, for example [lrange $lost 0 4]"
}
verdict "clock pins traced" [expr {$flop_total > 0 && [llength $lost] == 0}] \
  "[llength $lost] of $flop_total flip-flops and the SRAM clock pins untraced" "none"

# Insertion delay of core_clk, late arrival with the derate
set worst 0.0
set worst_pin ""
foreach iterm $sinks(core_clk) {
  set time [late $iterm]
  if {$time > $worst} {
    set worst $time
    set worst_pin [pin_name $iterm]
  }
}
puts [format "clocks: latest core_clk arrival %.1f ps at %s" $worst $worst_pin]
verdict "core_clk insertion delay" [expr {[llength $sinks(core_clk)] > 0 && $worst <= $insertion_limit}] \
  [format "%.1f ps" $worst] [format "%.0f ps" $insertion_limit]

# Skew of each domain as the spread of the late arrivals over its flip-flop and SRAM clock pins
set figures [open $out_dir/clock_figures.new w]
puts $figures "database $database"
puts $figures "parasitics $parasitics"
puts $figures [format "insertion %.1f" $worst]
foreach clock $domains {
  if {![llength $sinks($clock)]} {
    verdict "$clock skew" 0 "no clock pins" [format "%.0f ps" $skew_limit]
    continue
  }
  set latest -1e9
  set earliest 1e9
  foreach iterm $sinks($clock) {
    set time [late $iterm]
    if {$time > $latest} {
      set latest $time
      set latest_pin [pin_name $iterm]
    }
    if {$time < $earliest} {
      set earliest $time
      set earliest_pin [pin_name $iterm]
    }
  }
  set skew [expr {$latest - $earliest}]
  puts [format "clocks: %s late arrivals over %d pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $clock [llength $sinks($clock)] $earliest $earliest_pin $latest $latest_pin]
  puts $figures [format "skew_%s %.1f" $clock $skew]
  verdict "$clock skew" [expr {$skew <= $skew_limit}] [format "%.1f ps" $skew] [format "%.0f ps" $skew_limit]
}

# Window of the arrivals at the regional gates' clock pins
# The SRAM clock gates (sram_gate_pattern) sit at their macros below ungated taps, so they are kept out.
set gate_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master] && [sram_gate $inst]} {
    lappend sram_gates $inst
    dict incr sram_masters $master
  } elseif {[regexp {^ICG} $master]} {
    lappend gate_pins [$inst findITerm CLK]
    dict incr gate_masters $master
  }
}
puts "clocks: [llength $gate_pins] regional gates, by cell: [expr {[info exists gate_masters] ? $gate_masters : {none}}]"
if {[llength $gate_pins] != $gate_count_expected} {
  verdict "regional gates" 0 "[llength $gate_pins] found" "exactly $gate_count_expected"
}
if {[llength $gate_pins]} {
  set latest -1e9
  set earliest 1e9
  set late_low 1e9
  foreach iterm $gate_pins {
    set high [late $iterm]
    set low [early $iterm]
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    puts $figures [format "gate %s %.1f %.1f" $name $low $high]
    puts [format "  %-40s early %6.1f  late %6.1f ps" $name $low $high]
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
    set late_low [expr {min($late_low, $high)}]
  }
  lassign [common_point $gate_pins] point credit
  set window [expr {$latest - $earliest - $credit}]
  puts [format "clocks: gate arrivals early %.1f to late %.1f ps, shared path ends at %s, derate credit %.1f ps" \
    $earliest $latest $point $credit]
  puts $figures [format "gate_window %.1f" $window]
  puts $figures [format "gate_earliest %.1f" $earliest]
  puts $figures [format "gate_latest %.1f" $latest]
  puts $figures "gate_common $point"
  puts $figures [format "gate_late_spread %.1f" [expr {$latest - $late_low}]]
  verdict "gate arrival window" [expr {$window <= $window_limit}] [format "%.1f ps" $window] [format "%.0f ps" $window_limit]
} else {
  verdict "gate arrival window" 0 "no gates" [format "%.0f ps" $window_limit]
}

# Check each SRAM clock gate and the one macro clock pin behind it
if {[info exists sram_gate_pattern]} {
  puts "clocks: [llength $sram_gates] SRAM clock gates ($sram_gate_pattern), by cell:\
    [expr {[info exists sram_masters] ? $sram_masters : {none}}]"
  set faults {}
  if {![info exists sram_gate_count]} {
    lappend faults "the settings give sram_gate_pattern without sram_gate_count"
  } elseif {[llength $sram_gates] != $sram_gate_count} {
    lappend faults "[llength $sram_gates] SRAM clock gates found, sram_gate_count is $sram_gate_count"
  }
  set gated_pins {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_gates] {
    set name [string map {\\ {}} [$inst getName]]
    set clock_pin [$inst findITerm CLK]
    set clock_late [late $clock_pin]
    set root [lindex [driver_path $clock_pin] 0]
    set clock none
    if {[lindex $root 0] eq "port" && [lindex $root 1] in $domains} {
      set clock [lindex $root 1]
    }
    set loads [clock_loads [output_net $inst]]
    set macro_pins {}
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
      }
    }
    if {[llength $loads] != 1 || [llength $macro_pins] != 1} {
      lappend faults "$name drives [llength $loads] clock pins, [llength $macro_pins] of them on SRAMs"
      puts [format "  %-32s %-8s clock pin late %6.1f ps, %d clock pins behind it" $name $clock $clock_late [llength $loads]]
      continue
    }
    set macro_pin [lindex $macro_pins 0]
    if {$clock eq "none" || $macro_pin ni $sinks($clock)} {
      lappend faults "[pin_name $macro_pin] behind $name reaches no functional clock port"
    }
    set macro_late [late $macro_pin]
    lappend gated_pins $macro_pin
    puts [format "  %-32s %-8s clock pin late %6.1f ps  %-24s late %6.1f ps" $name $clock $clock_late \
      [pin_name $macro_pin] $macro_late]
    puts $figures [format "sram_gate %s %s %.1f %s %.1f" $name $clock $clock_late [pin_name $macro_pin] $macro_late]
  }
  foreach fault $faults {
    puts "clocks: $fault"
  }
  set count_text [expr {[info exists sram_gate_count] ? "exactly $sram_gate_count" : "sram_gate_count"}]
  verdict "SRAM clock gates" [expr {![llength $faults]}] "[llength $sram_gates] found, [llength $faults] faults" \
    "$count_text, each on one SRAM clock pin"

  # Hold the gated pins of every domain to the insertion limit
  set worst 0.0
  set worst_pin ""
  foreach iterm $gated_pins {
    if {[late $iterm] > $worst} {
      set worst [late $iterm]
      set worst_pin [pin_name $iterm]
    }
  }
  puts [format "clocks: latest gated SRAM pin arrival %.1f ps at %s" $worst $worst_pin]
  verdict "gated SRAM pin insertion delay" [expr {[llength $gated_pins] > 0 && $worst <= $insertion_limit}] \
    [format "%.1f ps over %d pins" $worst [llength $gated_pins]] [format "%.0f ps" $insertion_limit]
}
close $figures
write_verilog $out_dir/checked.v
file rename -force $out_dir/clock_figures.new $out_dir/clock_figures.txt

if {[llength $failures]} {
  puts "clocks: FAIL ([join $failures {, }])"
  exit 1
}
puts "clocks: PASS"
exit 0
