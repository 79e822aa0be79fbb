# Floorplan

source [file dirname [info script]]/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design imc
read_constraints $::env(SDC)
set block [ord::get_db_block]

# Measure the netlist that enters placement
# The scan swap puts each flop's scan twin in its place, with an inverter behind QN where Q is used,
# and adds nothing else, so the area after the swap is known here. Taps are left out.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set db [ord::get_db]
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  incr cell_count
  if {[regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge negated strength vt]} {
    set twin [$db findMaster SDF${edge}x${strength}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      stop "flop [$inst getName] ([$master getName]) has no scan twin"
    }
    set cell_area [expr {$cell_area + [master_area $twin]}]
    set q [$inst findITerm Q]
    if {$negated eq "" && $q ne "NULL" && [$q getNet] ne "NULL"} {
      set cell_area [expr {$cell_area + [master_area [$db findMaster INVx2_ASAP7_75t_$vt]]}]
    }
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Size the L at the target utilization
# H is rounded up to two rows and W up to the site grid, so the rounding only lowers the start figure.
set site_width 0.054
set row_height 0.270
set l_area [expr {($cell_area + $macro_area) / $target_utilization}]
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set height [expr {sqrt($l_area / ($l_share * $aspect_ratio))}]
set height [expr {ceil($height / (2 * $row_height) - 1e-9) * 2 * $row_height}]
set width [expr {ceil($aspect_ratio * $height / $site_width - 1e-9) * $site_width}]
puts [format "Outline from the netlist: W %.3f um, H %.3f um" $width $height]

# Keep the recorded outline
# It never grows: a netlist that asks for another outline stops the run until the outline is derived and
# recorded again. A speed grade drops into the slot of the recorded outline, so its settings set
# outline_from_netlist to 0 and the derived outline is only reported.
lassign $outline recorded_width recorded_height
set derive [expr {![info exists outline_from_netlist] || $outline_from_netlist}]
if {$derive && (abs($recorded_width - $width) > 0.0005 || abs($recorded_height - $height) > 0.0005)} {
  stop [format "the netlist asks for W %.3f um, H %.3f um, but the recorded outline is W %.3f um, H %.3f um" \
    $width $height $recorded_width $recorded_height]
}
set width $recorded_width
set height $recorded_height
set notch_x [expr {round((1.0 - $notch_width_share) * $width / $site_width) * $site_width}]
set notch_y [expr {$height * (1.0 - $notch_height_share)}]
set core_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "Netlist after the scan swap: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cell_count $cell_area $macro_area]
puts [format "Outline: W %.3f um, H %.3f um, notch from x %.3f y %.3f, L core %.1f um2" $width $height $notch_x $notch_y $core_area]
set start [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Utilization at start: %.2f%% (recorded %.2f%%)" [expr {100.0 * $start}] [expr {100.0 * $start_utilization}]]
if {abs($start - $start_utilization) > 0.0005} {
  stop "the starting utilization differs from the recorded figure"
}

# Make the L die and core
# Keep the core clear of the notch edges by whole rows and sites.
set keep_x [expr {$notch_x - floor(($notch_x - $notch_keepout) / $site_width) * $site_width}]
set keep_y [expr {$notch_y - floor(($notch_y - $notch_keepout) / $row_height) * $row_height}]
set keep [expr {max($keep_x, $keep_y)}]
set core_x [expr {$notch_x - $keep_x}]
set core_y [expr {$notch_y - $keep_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list 0 0 $width 0 $width $core_y $core_x $core_y $core_x $height 0 $height]
source $platform_dir/openRoad/make_tracks.tcl

foreach {name value} [list outline_width [dbu $width] outline_height [dbu $height] notch_x [dbu $notch_x] notch_y [dbu $notch_y]] {
  odb::dbIntProperty_create $block $name $value
}

# Block the notch on every layer
set tech [ord::get_db_tech]
set notch_box [list [dbu $notch_x] [dbu $notch_y] [dbu $width] [dbu $height]]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}
odb::dbBlockage_create $block [dbu $core_x] [dbu $core_y] [dbu $width] [dbu $height]

# Check that no row reaches into the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [dbu $core_x] && [$box yMax] > [dbu $core_y]} {
    stop "row [$row getName] reaches into the notch keep-out"
  }
}

# Place the input buffers
# Mirror each pair along the north edge, so that their pins face a shared channel.
set ibuf_master [$db findMaster fakeregfile_128x64]
set ibuf_width [microns [$ibuf_master getWidth]]
set ibuf_height [microns [$ibuf_master getHeight]]
# Round each next place up to the site grid, because the macro width is no whole number of sites.
# The back-to-back pair keeps a gap clear of the spacing rules of the two blockages.
set x [expr {round($ibuf_row_west / $site_width) * $site_width}]
set y [expr {$height - $ibuf_height}]
set row_places {}
foreach {wrapper orient} {u_ibuf_a0 MY u_ibuf_a1 R0 u_ibuf_b0 MY u_ibuf_b1 R0} {
  lappend row_places $wrapper fakeregfile_128x64 $x $y $orient
  set x [expr {ceil(($x + $ibuf_width + ($orient eq "MY" ? $ibuf_channel : $ibuf_back_gap)) / $site_width - 1e-6) * $site_width}]
}

# Place the coefficient macros by the scheduler and the FIR, from the inner corner
foreach {wrapper place} [list u_coef_2 $coef2_place u_coef_0 $coef0_place u_coef_1 $coef1_place] {
  lassign $place dx dy orient
  lappend row_places $wrapper fakeram_32x46 [expr {$notch_x + $dx}] [expr {$notch_y + $dy}] $orient
}

# Place the output buffers side by side at the east edge, pins facing west
set obuf_master [$db findMaster fakeregfile_64x64]
set obuf_width [microns [$obuf_master getWidth]]
set obuf_height [microns [$obuf_master getHeight]]
set x1 [expr {$width - $obuf_east_margin - $obuf_width}]
set x0 [expr {$x1 - $obuf_channel - $obuf_width}]
set y [expr {($notch_y - $obuf_height) / 2.0}]
lappend row_places u_obuf_0 fakeregfile_64x64 $x0 $y R0 u_obuf_1 fakeregfile_64x64 $x1 $y R0

foreach {wrapper master x y orient} $row_places {
  set inst [find_macro $wrapper $master]
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {min(round($y / $row_height) * $row_height, $height - [microns [[$inst getMaster] getHeight]])}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "Macro %-22s %-20s at (%.3f, %.3f) %s" [$inst getName] $master [microns [lindex [$inst getLocation] 0]] \
    [microns [lindex [$inst getLocation] 1]] [$inst getOrient]]
}
if {[llength [macro_instances]] != 9} {
  stop "expected nine macros, found [llength [macro_instances]]"
}

# Check the macro places
set macros [macro_instances]
set core_limit [list [dbu $core_x] [dbu $core_y]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [dbu $width] || [$box yMax] > [dbu $height]} {
    stop "macro [$inst getName] leaves the die"
  }
  if {[$box xMax] > [lindex $core_limit 0] && [$box yMax] > [lindex $core_limit 1]} {
    stop "macro [$inst getName] reaches into the notch or its keep-out"
  }
  if {[$box xMin] % [dbu 0.001] || [$box yMin] % [dbu 0.001]} {
    stop "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      stop "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Keep logic sparse in front of each pin edge, for the hold buffers there
foreach inst $macros {
  set box [$inst getBBox]
  set halo [dbu $macro_pin_halo]
  if {[$inst getOrient] eq "MY"} {
    set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  } else {
    set region [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set blockage [odb::dbBlockage_create $block {*}$region]
  $blockage setMaxDensity $macro_pin_halo_density
}

# Keep the inner corner open for the clock trunk and the term bus
lassign $corner_reserve west east south north
set blockage [odb::dbBlockage_create $block [dbu [expr {$notch_x - $west}]] [dbu [expr {$notch_y - $south}]] \
  [dbu [expr {$notch_x + $east}]] [dbu $core_y]]
$blockage setMaxDensity $corner_reserve_density
set blockage [odb::dbBlockage_create $block [dbu [expr {$notch_x - $west}]] [dbu $core_y] \
  [dbu $core_x] [dbu [expr {$notch_y + $north}]]]
$blockage setMaxDensity $corner_reserve_density

# Cut the rows around the macros
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

write_db $build_dir/1_floorplan.odb
