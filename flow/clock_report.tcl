# Clock and timing reports

# Slack lines of report_checks -format end: worst, total of the misses, and their count
proc end_slacks {args} {
  with_output_to_variable text {report_checks {*}$args -format end -group_path_count 100000 -endpoint_path_count 1 -digits 3}
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(?:\(VIOLATED\)|\(MET\))?\s*$} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  return [list $worst $total $failing]
}

# Setup and hold of each clock at each corner
proc report_timing_corners {dir tag {clocks {core_clk dfe_clk ring_clk}}} {
  set handle [open $dir/${tag}_timing.rpt w]
  puts $handle [format "%-9s %-6s %10s %12s %8s %10s %8s" clock corner "WNS (ps)" "TNS (ps)" failing "hold (ps)" "failing"]
  foreach clock $clocks {
    foreach corner {ss tt ff} {
      lassign [end_slacks -path_delay max -scenes $corner -to [get_clocks $clock]] setup tns failing
      lassign [end_slacks -path_delay min -scenes $corner -to [get_clocks $clock]] hold hold_tns hold_failing
      if {$setup eq "" || $hold eq ""} {
        close $handle
        stop "no timed path into $clock at $corner"
      }
      puts $handle [format "%-9s %-6s %10.1f %12.1f %8d %10.1f %8d" $clock $corner $setup $tns $failing $hold $hold_failing]
    }
    report_checks -path_delay max -scenes ss -to [get_clocks $clock] -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $dir/${tag}_setup_$clock.rpt
    report_checks -path_delay min -scenes ff -to [get_clocks $clock] -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $dir/${tag}_hold_$clock.rpt
  }
  close $handle
  puts [exec cat $dir/${tag}_timing.rpt]
}

# Insertion delay, skew and the window at the gates, from the late arrivals at the slow corner.
# Skew spans every flip-flop and SRAM clock pin of a domain, and the gates' own pins are left out.
proc report_clocks_built {dir tag} {
  set macro_names [lmap inst [macro_instances] {$inst getName}]
  set handle [open $dir/${tag}_clocks.rpt w]
  puts $handle [format "%-9s %-11s %8s %10s %10s %10s" clock sinks count "min (ps)" "max (ps)" "skew (ps)"]
  foreach clock {core_clk dfe_clk ring_clk} {
    set times {}
    set flops 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      if {[get_full_name $cell] ni $macro_names && ![string match ICG* [get_property $cell ref_name]]} {
        lappend times [get_property $pin arrival_max_rise]
        incr flops
      }
    }
    foreach inst [macro_instances] {
      foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
          set pin [get_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"]]
          if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
            lappend times [get_property $pin arrival_max_rise]
          }
        }
      }
    }
    if {![llength $times]} {
      stop "no clock pins of $clock"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $handle [format "%-9s %-11s %8s %10.1f %10.1f %10.1f" $clock flops+SRAMs "$flops+[expr {[llength $times] - $flops}]" \
      $low $high [expr {$high - $low}]]
  }
  set times {}
  set sram_times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[sram_gate $inst]} {
      lappend sram_times [get_property [get_pins [list "[$inst getName]/CLK"]] arrival_max_rise]
    } elseif {[[$inst getMaster] getName] eq $::gate_master} {
      lappend times [get_property [get_pins [list "[$inst getName]/CLK"]] arrival_max_rise]
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $handle [format "%-9s %-11s %8d %10.1f %10.1f %10.1f" core_clk gates [llength $times] $low $high [expr {$high - $low}]]
  if {[llength $sram_times]} {
    set low [tcl::mathfunc::min {*}$sram_times]
    set high [tcl::mathfunc::max {*}$sram_times]
    puts $handle [format "%-9s %-11s %8d %10.1f %10.1f %10.1f" both "SRAM gates" [llength $sram_times] $low $high \
      [expr {$high - $low}]]
  }
  close $handle
  report_clock_latency -digits 1 >> $dir/${tag}_clocks.rpt
  puts [exec cat $dir/${tag}_clocks.rpt]
}
