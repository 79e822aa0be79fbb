# Clock trunk, gates and leaf trees

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl

load_corners $build_dir/3_place.odb
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers
lassign [outline] width height

# Buffer the data ports, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc point {shares} {
  lassign $shares x y
  return [list [expr {$x * $::width}] [expr {$y * $::height}]]
}

proc inserted {buffer} {
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Drive one macro clock pin from its own buffer beside the pin
proc macro_buffer {iterm} {
  set name [string map {. _ \\ {} [ {} ] {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  return [inserted [insert_buffer -buffer_cell $::macro_clock_cell -load_pins [sta_pin $iterm] \
    -location [pin_center $iterm] -buffer_name clk_macro_$name -net_name clk_macro_$name]]
}

proc nearest_tap {place} {
  set best ""
  foreach {tap shares} $::trunk_taps {
    set gap [distance $place [point $shares]]
    if {$best eq "" || $gap < $best_gap} {
      set best $tap
      set best_gap $gap
    }
  }
  return $best
}

# Place each SRAM clock gate at the clock pin of the macro that it drives
proc gated_macro_pin {gate} {
  foreach iterm [[driven_net $gate] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  stop "SRAM clock gate [$gate getName] drives no macro clock pin"
}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master && [sram_gate $inst]} {
    lappend sram_gates $inst
    lassign [pin_center [gated_macro_pin $inst]] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
}
if {[info exists sram_gate_count] && [llength $sram_gates] != $sram_gate_count} {
  stop "expected $sram_gate_count SRAM clock gates, found [llength $sram_gates]"
}
if {[llength $sram_gates]} {
  puts "SRAM clock gates: [llength $sram_gates], each placed at its macro's clock pin"
}

# Find the clock roots behind the scan muxes
foreach domain {core dfe ring} {
  set mux [$block findInst u_${domain}_clock_mux.u_ao22]
  if {$mux eq "NULL"} {
    stop "no clock mux u_${domain}_clock_mux.u_ao22"
  }
  set root($domain) [driven_net $mux]
  puts "Clock root of $domain: [$root($domain) getName], [llength [$root($domain) getITerms]] pins"
}

# Sort the core clock loads into gates, macro clock pins and registers
set gates {}
set core_macro_pins {}
set core_registers {}
foreach iterm [$root(core) getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $gate_master && [sram_gate $inst]} {
    lappend core_macro_pins $iterm
  } elseif {[$master getName] eq $gate_master} {
    lappend gates $inst
  } elseif {[$master isBlock]} {
    lappend core_macro_pins $iterm
  } else {
    lappend core_registers $iterm
  }
}
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master && ![sram_gate $inst]} {
    incr gate_count
  }
}
if {[llength $gates] != 25 || $gate_count != 25} {
  stop "expected 25 clock gates on core_clk, found [llength $gates] of $gate_count"
}
puts "core_clk: [llength $gates] gates, [llength $core_macro_pins] macro clock pins, [llength $core_registers] ungated registers"

# Give each gate the tap nearest the middle of its registers
foreach tap [dict keys $trunk_taps] {
  set tap_gates($tap) {}
  set tap_registers($tap) {}
  set tap_macro_pins($tap) {}
}
foreach gate $gates {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[driven_net $gate] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [location [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set tap [nearest_tap [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  lappend tap_gates($tap) $gate
  puts [format "Gate %-32s %5d registers around (%.1f, %.1f): tap %s" [$gate getName] $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $tap]
}
foreach iterm $core_registers {
  lappend tap_registers([nearest_tap [location [$iterm getInst]]]) $iterm
}
foreach iterm $core_macro_pins {
  lappend tap_macro_pins([nearest_tap [pin_center $iterm]]) $iterm
}

# Build each tap: its drivers, the ungated leaf driver and one buffer for each macro clock pin
# Share more than $tap_gate_limit gates evenly among several drivers at the tap. One driver for the
# 16 FIR state gates was the slowest stage of the trunk, and its early and late delays drew apart by
# more than the gate window could take.
set tap_buffers {}
set leaf_nets {}
set macro_buffers {}
foreach {tap shares} $trunk_taps {
  lassign [point $shares] x y
  set count [llength $tap_gates($tap)]
  set parts [expr {max(1, ($count + $tap_gate_limit - 1) / $tap_gate_limit)}]
  set size [expr {($count + $parts - 1) / $parts}]
  set tap_parts($tap) {}
  for {set part 0} {$part < $parts} {incr part} {
    set name [expr {$part ? "${tap}_[expr {$part + 1}]" : $tap}]
    set part_gates($name) [lrange $tap_gates($tap) [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set loads [lmap gate $part_gates($name) { sta_pin [$gate findITerm CLK] }]
    if {!$part} {
      foreach iterm [concat $tap_registers($tap) $tap_macro_pins($tap)] {
        lappend loads [sta_pin $iterm]
      }
    }
    if {![llength $loads]} {
      stop "tap $tap has no loads"
    }
    set buffer [inserted [insert_buffer -buffer_cell $trunk_cell -load_pins $loads \
      -location [list $x [expr {$y + 0.27 * ($part * $size / 4)}]] -buffer_name clk_tap_$name -net_name clk_tap_$name]]
    dict set tap_buffers $name $buffer
    lappend tap_parts($tap) $name
  }
  if {[llength $tap_registers($tap)]} {
    set pins [lmap iterm $tap_registers($tap) { sta_pin $iterm }]
    set leaf [inserted [insert_buffer -buffer_cell $leaf_driver_cell -load_pins $pins \
      -location [list [expr {$x + 2.0}] $y] -buffer_name clk_leaf_$tap -net_name clk_leaf_$tap]]
    lappend leaf_nets [driven_net $leaf]
  }
  foreach iterm $tap_macro_pins($tap) {
    lappend macro_buffers [macro_buffer $iterm]
  }
  puts [format "Tap %-8s at (%.1f, %.1f): %d gates on %d drivers, %d ungated registers, %d macro clock pins" $tap $x $y \
    $count $parts [llength $tap_registers($tap)] [llength $tap_macro_pins($tap)]]
}

# Cluster the gates at their tap, four to a row
foreach {tap shares} $trunk_taps {
  lassign [point $shares] x y
  set index 0
  foreach gate $tap_gates($tap) {
    set gate_x [expr {$x - 1.5 - 1.4 * ($index % 4)}]
    set gate_y [expr {$y + 0.27 * ($index / 4)}]
    $gate setLocation [dbu $gate_x] [dbu $gate_y]
    $gate setPlacementStatus PLACED
    incr index
  }
}

# Drive the taps from the spines, and the spines from the root
set trunk_buffers {}
foreach {spine shares taps} $trunk_spines {
  set pins {}
  foreach tap $taps {
    foreach name $tap_parts($tap) {
      lappend pins [sta_pin [[dict get $tap_buffers $name] findITerm A]]
    }
  }
  lappend trunk_buffers [inserted [insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [point $shares] \
    -buffer_name clk_trunk_$spine -net_name clk_trunk_$spine]]
}
set trunk_root_buffer [inserted [insert_buffer -buffer_cell $trunk_cell -net [$root(core) getName] -location [point $trunk_root] \
  -buffer_name clk_trunk_root -net_name clk_trunk_root]]
lappend trunk_buffers $trunk_root_buffer

# Take the LVT clock muxes
foreach domain {core dfe ring} {
  replace_cell [get_cells u_${domain}_clock_mux.u_ao22] $clock_mux_cell
}

# Size the SRAM clock gates for their macro's clock pin
if {[info exists sram_gate_cell]} {
  foreach gate $sram_gates {
    replace_cell [get_cells [list [$gate getName]]] $sram_gate_cell
  }
}

# Give each dfe_clk macro clock pin its own buffer beside it
set dfe_macro_pins {}
foreach iterm [$root(dfe) getITerms] {
  if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] || [sram_gate [$iterm getInst]])} {
    lappend dfe_macro_pins $iterm
  }
}
foreach iterm $dfe_macro_pins {
  lappend macro_buffers [macro_buffer $iterm]
}
puts "Macro clock buffers: [llength $macro_buffers]"

# Lift the density limits for legalization, which would read them as hard blockages
set partial {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    set box [$blockage getBBox]
    lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $density]
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# Pad the taps that arrive a pad's delay or more ahead of the latest tap
set_propagated_clock [all_clocks]
proc tap_arrivals {} {
  set arrivals {}
  foreach {tap buffer} $::tap_buffers {
    foreach gate $::part_gates($tap) {
      dict lappend arrivals $tap [get_property [sta_pin [$gate findITerm CLK]] arrival_max_rise]
    }
    if {![dict exists $arrivals $tap]} {
      foreach iterm [[driven_net $buffer] getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend arrivals $tap [get_property [sta_pin $iterm] arrival_max_rise]
        }
      }
    }
  }
  return $arrivals
}
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [tap_arrivals]
  set latest 0.0
  dict for {tap times} $arrivals {
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
  }
  set padded 0
  dict for {tap times} $arrivals {
    if {$latest - [tcl::mathfunc::max {*}$times] > 0.8 * $pad_delay} {
      set buffer [dict get $tap_buffers $tap]
      insert_buffer -buffer_cell $pad_cell -load_pins [sta_pin [$buffer findITerm A]] -location [location $buffer] \
        -buffer_name clk_trunk_pad -net_name clk_trunk_pad
      incr padded
    }
  }
  puts [format "Trunk pad round %d: latest tap %.1f ps, %d taps padded" $round $latest $padded]
  if {!$padded} {
    break
  }
  detailed_placement
}

# Give the trunk nets their wide rule
create_ndr -name clk_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
proc trunk_walk {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {$inst in [dict values $::tap_buffers]} {
      lappend nets [[driven_net $inst] getName]
    } else {
      lappend nets {*}[trunk_walk [driven_net $inst]]
    }
  }
  return $nets
}
set trunk_nets [trunk_walk $root(core)]
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk -net $net
}
puts "Trunk nets with the double rule: [llength $trunk_nets]"

# Route the trunk globally, so that the sizing below sees the wide wires on M6 and M7
# Placement estimates of the trunk were up to 15 ps off the routed arrivals, and in different
# directions for long and short branches. The global route came within about 3 ps.
set_routing_layers -signal $route_layers -clock $trunk_layers
foreach {layers share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route

# Size the trunk drivers on the gate window as the clock checks measure it
# The window is the latest late arrival less the earliest early arrival at SS, with the derate of the
# root taken back once. The early arrivals come from the ss scene alone, because the pin properties
# take the earliest over every corner.
proc ss_arrival {pin min_max} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set found ""
  set paths [$vertex path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne "ss"} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($min_max eq "max" && $time > $found) || ($min_max eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    stop "no ss arrival at [get_full_name $pin]"
  }
  return $found
}

# Measure the gate window
# The window can be no narrower than the largest early-to-late gap of one gate, less the root's
# credit, and reaches that when the middles of every gate's early and late arrivals coincide. The
# score is the spread of those middles, taken smoothly over the gates within a picosecond of either
# end, so that a step on one of several tied taps still counts.
proc gate_window {} {
  estimate_parasitics -global_routing
  set late {}
  set early {}
  set middle {}
  foreach gate $::gates {
    set pin [sta_pin [$gate findITerm CLK]]
    set high [ss_arrival $pin max]
    set low [ss_arrival $pin min]
    dict set late $gate $high
    dict set early $gate $low
    dict set middle $gate [expr {($high + $low) / 2}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $late]]
  set earliest [tcl::mathfunc::min {*}[dict values $early]]
  set root [sta_pin [$::trunk_root_buffer findITerm Y]]
  set credit [expr {[ss_arrival $root max] - [ss_arrival $root min]}]
  set top [tcl::mathfunc::max {*}[dict values $middle]]
  set bottom [tcl::mathfunc::min {*}[dict values $middle]]
  set top_sum 0.0
  set bottom_sum 0.0
  set ends {}
  dict for {gate value} $middle {
    set top_sum [expr {$top_sum + exp($value - $top)}]
    set bottom_sum [expr {$bottom_sum + exp($bottom - $value)}]
    if {$top - $value < 1.0 || $value - $bottom < 1.0} {
      lappend ends $gate
    }
  }
  set window [expr {$latest - $earliest - $credit}]
  set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $late]]}]
  return [list $window $spread [expr {$top - $bottom + log($top_sum) + log($bottom_sum)}] $ends]
}

# List the drivers above a gate
proc trunk_drivers {gate} {
  set drivers {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {$driver eq $::trunk_root_buffer} {
      return $drivers
    }
    lappend drivers $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc trunk_size {inst} {
  return [lsearch $::trunk_sizes [string map {_ASAP7_75t_L {}} [[$inst getMaster] getName]]]
}

proc set_trunk_size {inst size} {
  replace_cell [get_cells [list [$inst getName]]] [lindex $::trunk_sizes $size]_ASAP7_75t_L
}

proc trunk_slew {} {
  set worst 0.0
  foreach gate $::gates {
    set worst [expr {max($worst, [get_property [sta_pin [$gate findITerm CLK]] slew_max_rise])}]
  }
  return $worst
}

lassign [gate_window] window spread score ends
puts [format "Trunk sizing start: gate window %.1f ps, late spread %.1f ps" $window $spread]
for {set round 1} {$round <= 20 && $window > $trunk_window} {incr round} {
  set drivers {}
  foreach gate $ends {
    foreach driver [trunk_drivers $gate] {
      if {$driver ni $drivers && [trunk_size $driver] >= 0} {
        lappend drivers $driver
      }
    }
  }

  # Try every size on each driver, and keep the one that lowers the score most
  set best_score [expr {$score - 0.2}]
  set best ""
  foreach driver $drivers {
    set size [trunk_size $driver]
    for {set next 0} {$next < [llength $trunk_sizes]} {incr next} {
      if {$next == $size} {
        continue
      }
      set_trunk_size $driver $next
      set trial [lindex [gate_window] 2]
      if {$trial < $best_score && [trunk_slew] <= $leaf_max_slew} {
        set best_score $trial
        set best [list $driver $next]
      }
    }
    set_trunk_size $driver $size
  }
  if {$best eq ""} {
    puts [format "Trunk round %d: no size narrows the window of %.1f ps" $round $window]
    break
  }
  lassign $best driver size
  set from [[$driver getMaster] getName]
  set_trunk_size $driver $size
  lassign [gate_window] window spread score ends
  puts [format "Trunk round %d: %s from %s to %s, gate window %.1f ps, late spread %.1f ps" $round \
    [$driver getName] $from [[$driver getMaster] getName] $window $spread]
}
lassign [gate_window] window spread
puts [format "Trunk balanced: gate window %.1f ps, late spread %.1f ps" $window $spread]
set_routing_layers -signal $signal_layers -clock $trunk_layers
detailed_placement
estimate_parasitics -placement
dict for {tap buffer} $tap_buffers {
  puts "Tap $tap driver: [[$buffer getMaster] getName]"
}
dict for {tap times} [tap_arrivals] {
  puts [format "Tap %-8s gate arrivals %.1f to %.1f ps" $tap [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}


# List the trunk and the gate clusters
set handle [open $report_dir/cts_trunk.rpt w]
puts $handle [format "%-28s %-22s %8s %8s  %s" buffer cell "x (um)" "y (um)" drives]
foreach buffer [concat $trunk_buffers [dict values $tap_buffers]] {
  set loads {}
  foreach iterm [[driven_net $buffer] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  lassign [location $buffer] x y
  puts $handle [format "%-28s %-22s %8.2f %8.2f  %s" [$buffer getName] [[$buffer getMaster] getName] $x $y [join $loads " "]]
}
close $handle

# Build the leaf trees below the gates and the ungated taps, and the dfe_clk and ring_clk trees
set tree_nets {}
foreach gate $gates {
  lappend tree_nets [[driven_net $gate] getName]
}
foreach net $leaf_nets {
  lappend tree_nets [$net getName]
}
lappend tree_nets [$root(dfe) getName] [$root(ring) getName]
set tree_slew [expr {[info exists tree_max_slew] ? $tree_max_slew : $leaf_max_slew}]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $leaf_buffers -apply_ndr none -max_slew $tree_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the leaves that arrive early, so that every leaf of core_clk meets one target
proc leaf_latency {net} {
  set late 0.0
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      set next [driven_net $inst]
      if {[$master isSequential] || $next eq "NULL"} {
        set late [expr {max($late, [get_property [sta_pin $iterm] arrival_max_rise])}]
      } else {
        set late [expr {max($late, [leaf_latency [$next getName]])}]
      }
    }
  }
  return $late
}
set core_leaves [lrange $tree_nets 0 end-2]
for {set round 1} {$round <= 6} {incr round} {
  set latest 0.0
  foreach net $core_leaves {
    set leaf_late($net) [leaf_latency $net]
    set latest [expr {max($latest, $leaf_late($net))}]
  }
  set padded 0
  foreach net $core_leaves {
    if {$latest - $leaf_late($net) > 0.8 * $pad_delay} {
      set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
      insert_buffer -buffer_cell $pad_cell -net $net -location [location [$driver getInst]] \
        -buffer_name clk_pad -net_name clk_pad
      incr padded
    }
  }
  puts [format "Leaf round %d: latest leaf %.1f ps, %d leaves padded" $round $latest $padded]
  if {!$padded} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Bring the dfe_clk and ring_clk trees up to the core_clk mean
# scan_clk drives all three trees in shift mode, where paths between the domains are timed, so their
# roots are padded until the three means lie within a pad's delay of each other.
proc mean_arrival {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach {domain clock} {dfe dfe_clk ring ring_clk} {
  set mux [$block findInst u_${domain}_clock_mux.u_ao22]
  set count 0
  while {[mean_arrival core_clk] - [mean_arrival $clock] > 0.8 * $pad_delay && $count < 10} {
    insert_buffer -buffer_cell $pad_cell -net [[driven_net $mux] getName] -location [location $mux] \
      -buffer_name clk_pad -net_name clk_pad
    detailed_placement
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s: mean register arrival %.1f ps after %d pad buffers at its root, core_clk %.1f ps" $clock \
    [mean_arrival $clock] $count [mean_arrival core_clk]]
}

# Pad each macro clock pin up to the mean register arrival of its clock
foreach clock {core_clk dfe_clk} {
  set mean($clock) [mean_arrival $clock]
}
foreach buffer $macro_buffers {
  set iterm ""
  foreach candidate [[driven_net $buffer] getITerms] {
    if {[$candidate isInputSignal]} {
      set iterm $candidate
    }
  }
  set pin [sta_pin $iterm]
  set sink $pin
  if {[sram_gate [$iterm getInst]]} {
    set sink [sta_pin [gated_macro_pin [$iterm getInst]]]
  }
  set clock [get_name [lindex [get_property $sink clocks] 0]]
  set count 0
  while {[get_property $sink arrival_max_rise] < $mean($clock) - 0.8 * $pad_delay && $count < 8} {
    insert_buffer -buffer_cell $pad_cell -load_pins $pin -location [location $buffer] -buffer_name clk_pad -net_name clk_pad
    estimate_parasitics -placement
    incr count
  }
  puts [format "Macro clock pin %s (%s): %.1f ps after %d pad buffers, mean register arrival %.1f ps" \
    [get_full_name $sink] $clock [get_property $sink arrival_max_rise] $count $mean($clock)]
}
detailed_placement

# Time against the built tree
reread_constraints
estimate_parasitics -placement
report_clocks_built $report_dir cts_before_repair

# Repair setup at the slow corner and hold at the fast one
repair_design
# Keep to the failing paths and keep every buffer, so that the scan_en tree stays whole
set setup_repair [expr {[info exists setup_repair_options] ? $setup_repair_options : {-few_cells -skip_buffer_removal}}]
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
foreach item $partial {
  set blockage [odb::dbBlockage_create $block {*}[lrange $item 0 3]]
  $blockage setMaxDensity [lindex $item 4]
}
global_connect

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

estimate_parasitics -placement
report_clocks_built $report_dir cts
report_timing_corners $report_dir cts
