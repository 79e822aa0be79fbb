# Scan chain stitching by location

set block [ord::get_db_block]
set clock_ports {core_clk dfe_clk ring_clk}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# Trace a net to its clock ports
proc clock_sources {net depth} {
  global clock_memo
  set key [$net getName]
  if {[info exists clock_memo($key)]} {
    return $clock_memo($key)
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_flop $driver]} {
        continue
      }
      foreach input [input_iterms $driver] {
        # A clock gate passes only its clock
        if {[regexp {^ICG} [[$driver getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend sources {*}[clock_sources [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  set clock_memo($key) [lsort -unique $sources]
  return $clock_memo($key)
}

# Trace a net to its driver flop
proc data_source {net} {
  for {set step 0} {$step < 4} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[is_flop $driver]} {
      return [list flop $driver]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[lindex [input_iterms $driver] 0] getNet]
  }
  return {}
}

# Sort the flops of each domain
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach domain $clock_ports {
  set members($domain) {}
}
foreach inst $flops {
  set sources [clock_sources [[$inst findITerm CLK] getNet] 0]
  set functional {}
  foreach port $sources {
    if {$port in $clock_ports} {
      lappend functional $port
    }
  }
  if {[llength $functional] != 1} {
    stop "flop [$inst getName] is reached by clocks {$sources}"
  }
  set domain_of($inst) [lindex $functional 0]
  lappend members([lindex $functional 0]) $inst
}

# Mark first synchronizer stages
# A first stage takes data from a port or from a flop of another domain.
set first_stages 0
foreach inst $flops {
  set first_stage($inst) 0
  set source [data_source [[$inst findITerm D] getNet]]
  if {[lindex $source 0] eq "port" || ([lindex $source 0] eq "flop" && $domain_of([lindex $source 1]) ne $domain_of($inst))} {
    set first_stage($inst) 1
    incr first_stages
  }
}
puts "Scan: [llength $flops] flops, core_clk [llength $members(core_clk)], dfe_clk [llength $members(dfe_clk)],\
  ring_clk [llength $members(ring_clk)], $first_stages first synchronizer stages"

# Order flops along a serpentine of horizontal bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stop "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__so]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Cut each domain into chains of equal length
set band [dbu 8.64]
set chains {}
set ordered [serpentine $members(core_clk) $band]
set count [llength $ordered]
for {set index 0} {$index < $core_chain_count} {incr index} {
  set first [expr {$index * $count / $core_chain_count}]
  set last [expr {($index + 1) * $count / $core_chain_count - 1}]
  lappend chains $index core_clk [lrange $ordered $first $last]
}
lappend chains 8 dfe_clk [serpentine $members(dfe_clk) $band]
lappend chains 9 ring_clk [serpentine $members(ring_clk) $band]

# Stitch each chain from scan_in to scan_out
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach {index domain chain} $chains {
  if {[llength $chain] == 0} {
    stop "chain $index ($domain) has no flops"
  }
  if {[llength $chain] > $max_chain_length} {
    puts "WARNING: chain $index ($domain) holds [llength $chain] flops, over $max_chain_length"
  }

  # Move the last flop that is no first synchronizer stage to the end
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && $first_stage([lindex $chain $end])} {
    incr end -1
  }
  if {$end < 0} {
    stop "chain $index holds only first synchronizer stages"
  }
  set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

  set previous [port_net scan_in\[$index\]]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }

  # Take scan_out off its tie and drive it from the chain through a buffer
  set bterm [[ord::get_db_block] findBTerm scan_out\[$index\]]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set out_net [odb::dbNet_create $block scan_out_${index}_net]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_${index}_buf]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tail [lindex $chain end]
  puts [format "Scan chain %d (%s): %d flops, ends on %s" $index $domain [llength $chain] [$tail getName]]
  lappend ::scan_report [list $index $domain [llength $chain] [$tail getName] $first_stage($tail)]
}
