# Scan flop swap

source [file dirname [info script]]/common.tcl

load_stage $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  stop "port scan_en drives no net"
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    stop "no cell $name in the libraries"
  }
  return $master
}

# Swap in scan flops
# Put an inverter behind QN for a flop with Q, because the scan flops have QN only.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(R|L|SL)$} $old_master -> edge negated strength vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  if {![dict exists $nets D] || ![dict exists $nets CLK]} {
    stop "flop $name has no D or CLK net"
  }
  set new [odb::dbInst_create $block [find_master SDF${edge}x${strength}_ASAP7_75t_$vt] ${name}__scan]
  [$new findITerm D] connect [dict get $nets D]
  [$new findITerm CLK] connect [dict get $nets CLK]
  [$new findITerm SE] connect $scan_en
  if {$negated eq "N"} {
    if {[dict exists $nets QN]} {
      [$new findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set inner [odb::dbNet_create $block ${name}__qn]
    [$new findITerm QN] connect $inner
    set inverter [odb::dbInst_create $block [find_master INVx2_ASAP7_75t_$vt] ${name}__q_inv]
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  odb::dbInst_destroy $inst
  $new rename $name
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $inverted of them with an inverter behind QN"

# Fail if a plain flop is left
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    stop "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
if {$swapped == 0} {
  stop "no flop was swapped"
}

# Measure the starting utilization on the L core
# Taps are not in yet, because placement adds them.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
lassign [outline] width height
set core_area [expr {$width * $height - ($width - [block_value notch_x]) * ($height - [block_value notch_y])}]
puts [format "Start: %d cells, %.1f um2 of cells, %.1f um2 of macros, L core %.1f um2, utilization %.2f%%" \
  $cell_count $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build_dir/1_scan_swap.odb
