# ECO 1 on the routed database of release 1.1

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/routing.tcl

# Read the frozen database with the constraints and its own parasitics
read_corner_views
read_db $::env(ECO_START)
read_spef $::env(ECO_START_SPEF)
reread_constraints
set_wire_values
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $trunk_layers
foreach {layers share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
report_timing_corners $report_dir eco1_start

# Take out the fill and start the incremental route
remove_fillers
global_route -start_incremental

source $::env(ECO_EDITS)
set touched [dict create]
set created_nets [dict create]
set new_insts {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "[[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    dict set ::created_nets $name $net
  }
  return $net
}

proc new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    stop "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    stop "cannot create $name"
  }
  lappend ::new_insts $inst
  return $inst
}

# Find the net of an input port after its port buffer
proc port_net {bit} {
  set bterm [$::block findBTerm $bit]
  if {$bterm eq "NULL"} {
    stop "no port $bit"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

proc tie_net {value} {
  set name eco1_tie_$value
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [new_net $name]
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set inst [new_inst $master eco1_tie_cell_$value]
    connect $inst [expr {$value ? "H" : "L"}] $net
  }
  return $net
}

# Resolve a reference of the edit list to a net of the database
proc eco_net {ref} {
  set kind [lindex [split $ref :] 0]
  set rest [string range $ref [expr {[string length $kind] + 1}] end]
  switch $kind {
    n {return [new_net eco1_$rest]}
    new {return [new_net eco1_[regsub -all {[^A-Za-z0-9_]} $rest _]_qn]}
    q {
      set pin [lindex [split $rest :] end]
      set name [string range $rest 0 end-[expr {[string length $pin] + 1}]]
      return [pin_net [find_inst $name] $pin]
    }
    m {
      set pin [lindex [split $rest :] end]
      set name [string range $rest 0 end-[expr {[string length $pin] + 1}]]
      return [pin_net [find_inst $name] $pin]
    }
    p {return [port_net $rest]}
    c {return [tie_net $rest]}
  }
  stop "unknown reference $ref"
}

# Cut the changed registers from their old cones
set old_roots {}
foreach name $eco_changed_registers {
  set iterm [[find_inst $name] findITerm D]
  lappend old_roots [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
}
puts "ECO: [llength $eco_changed_registers] registers cut from their old cones"

# Trace the core_clk scan chains back from their scan outputs
# Every net has one driver, so the walk from scan_out through the flops' scan inputs, and the
# buffers of the shift stage, is unambiguous.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set flops {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {[llength $flops] < 100000} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [pin_net $inst SI]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [pin_net $inst A]
    } else {
      stop "scan chain $chain runs into [$inst getName] ($master)"
    }
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {$ports ne [list "scan_in\[$chain\]"]} {
    stop "scan chain $chain does not start at its scan input (reached [$net getName])"
  }
  lappend chains $flops
}
set core_flops 0
foreach flops $chains {
  incr core_flops [llength $flops]
}
set core_flops_after [expr {$core_flops + [llength $eco_added_registers]}]

# Add the new registers beside the bit below them
# Each takes that register's clock, scan enable and cell. It enters the scan chain before the
# nearest flop of a chain that is still short of its even share, so the chains stay balanced.
set room {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set share [expr {($chain + 1) * $core_flops_after / $core_chain_count - $chain * $core_flops_after / $core_chain_count}]
  lappend room [expr {$share - [llength [lindex $chains $chain]]}]
}
puts "ECO: $core_flops flops on the $core_chain_count core chains; room for the new ones: $room"
set taken [dict create]
foreach name $eco_added_registers {
  if {![regexp {^(.*)\[(\d+)\]([^\[]*)$} $name -> stem index tail]} {
    stop "cannot find the neighbour of $name"
  }
  set neighbour [find_inst "$stem\[[expr {$index - 1}]\]$tail"]
  lassign [$neighbour getLocation] nx ny
  set best ""
  set best_distance 0
  for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    if {[lindex $room $chain] <= 0} {
      continue
    }
    foreach flop [lindex $chains $chain] {
      if {[dict exists $taken [$flop getName]]} {
        continue
      }
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $nx) + abs($fy - $ny)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_chain $chain
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    stop "no chain has room for $name"
  }
  dict set taken [$best getName] 1
  lset room $best_chain [expr {[lindex $room $best_chain] - 1}]

  # Escape the brackets that belong to the name, as the netlist reader does, or the timer reads them
  # as a bus index and the new flop's pins find no parasitics
  set flop [new_inst [[$neighbour getMaster] getName] [string map {[ \\[ ] \\]} $name]]
  connect $flop CLK [pin_net $neighbour CLK]
  connect $flop SE [pin_net $neighbour SE]
  set chain_net [pin_net $best SI]
  set own_qn [eco_net new:$name]
  connect $flop QN $own_qn
  connect $flop SI $chain_net
  connect $best SI $own_qn
  $flop setLocation $nx $ny
  $flop setPlacementStatus PLACED
  puts "ECO: added $name beside [$neighbour getName], in chain $best_chain before [$best getName]"
}

# Build the new cones
foreach {gate master pins} $eco_gates {
  set inst [new_inst $master eco1_$gate]
  foreach {pin ref} $pins {
    connect $inst $pin [eco_net $ref]
  }
}
foreach {name ref} $eco_roots {
  connect [find_inst $name] D [eco_net $ref]
}
puts "ECO: [expr {[llength $eco_gates] / 3}] gates added in the new cones"

# Remove the gates that now drive nothing
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed 0
set removed_names {}
set work [lmap net $old_roots {$net getName}]
while {[llength $work]} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $::created_nets $name] || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|DHL|DLL)} [$master getName]]} {
    continue
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      incr outputs
    }
  }
  if {$outputs} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set inner [$iterm getNet]
    if {$inner eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    touch $inner
    if {[$iterm isInputSignal]} {
      lappend work [$inner getName]
    }
  }
  lappend removed_names [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "ECO: $removed gates removed that drove nothing"
set handle [open $report_dir/eco1_removed.txt w]
puts $handle [join [lsort $removed_names] "\n"]
close $handle

# Place each new cell among the cells it connects
# Start every new cell at the mean of its placed neighbours and repeat, so that cells behind other
# new cells follow them, then let the legalizer find free sites with the old cells locked.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
foreach inst $new_insts {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    dict set placed [$inst getName] 1
  }
}
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set status [$neighbour getPlacementStatus]
        if {$status eq "NONE" || $status eq "UNPLACED"} {
          continue
        }
        lassign [inst_center $neighbour] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
set unplaced 0
foreach inst $new_insts {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    incr unplaced
    puts "ECO: [$inst getName] has no placed neighbour"
  }
}
if {$unplaced} {
  stop "$unplaced new cells could not be placed"
}

# Spread and legalize the new cells with the old cells locked
# The mean places pile the cells of one cone onto a few sites, so the placer spreads them first
# among the free sites that the old cones left.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -density $eco_place_density -skip_io
detailed_placement
check_placement -verbose

# Time the new logic on placement wires
estimate_parasitics -placement
report_timing_corners $report_dir eco1_placed
report_checks -path_delay max -scenes ss -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/eco1_placed_new_paths.rpt

# Repair the new cells' drive and setup
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
report_timing_corners $report_dir eco1_repaired
report_checks -path_delay max -scenes ss -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/eco1_repaired_new_paths.rpt
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
write_db $build_dir/4_eco1.odb
write_def $build_dir/4_eco1.def
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  puts "ECO: stopped after placement"
  exit 0
}

# Route the touched nets again
# The repair may have removed some of the new cells, so they are found again by name.
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: wires of $rerouted touched nets removed"
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
estimate_parasitics -global_routing
report_timing_corners $report_dir eco1_global

set_thread_count $threads
route_detail $report_dir/eco1_drc.rpt

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
