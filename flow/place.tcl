# Placement

source [file dirname [info script]]/common.tcl

load_stage $build_dir/2_pdn.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Connect every supply pin and fail on one left open
global_connect
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    stop "$open supply pins are not connected"
  }
}
check_supplies

# Read the pin order
set pin_file [file join [file dirname [info script]] pins.cfg]
set handle [open $pin_file]
set entries {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    stop "pins.cfg: cannot read '$line'"
  }
  lassign $line port edge order
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> base from to]} {
    set step [expr {$from <= $to ? 1 : -1}]
    set names {}
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
  } else {
    set names [list $port]
  }
  lappend entries [list $edge $order $names]
}
close $handle

# Check that the file names every port exactly once
set listed {}
foreach entry $entries {
  foreach name [lindex $entry 2] {
    if {[$block findBTerm $name] eq "NULL"} {
      stop "pins.cfg names $name, which is no port"
    }
    if {[dict exists $listed $name]} {
      stop "pins.cfg names $name twice"
    }
    dict set listed $name [lindex $entry 0]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    stop "port [$bterm getName] is missing from pins.cfg"
  }
}

# Place the pins in order along their edges
lassign [outline] width height
set notch_x [block_value notch_x]
set notch_y [block_value notch_y]
foreach edge {west east south} {
  set names {}
  foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $entries $edge]] {
    lappend names {*}[lindex $entry 2]
  }
  set count [llength $names]
  switch $edge {
    west {
      set pitch [expr {($height - $notch_y - 8.0) / $count}]
      set start [expr {$notch_y + 4.0 + $pitch / 2}]
    }
    east {
      set pitch [expr {($notch_y - 8.0) / $count}]
      set start [expr {4.0 + $pitch / 2}]
    }
    south {
      # Centre the clock and reset pins on the inner corner
      set pitch $pin_pitch
      set anchor [lsearch $names core_clk]
      set start [expr {$south_pin_center_share * $width - $anchor * $pitch}]
    }
  }
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer $pin_layer_hor -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $pin_layer_hor -location [list $width $position] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $pin_layer_ver -location [list $position 0] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
  puts [format "Pins: %d on the %s edge from %.2f um at %.3f um pitch" $count $edge $start $pitch]
}

# Place globally, driven by timing
set_dont_use $dont_use_cells
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer scan_en and the long nets, then legalize
estimate_parasitics -placement
set_max_fanout $scan_en_fanout [current_design]
repair_design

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

# Size the high-fanout drivers on the worst paths, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -few_cells
detailed_placement
check_placement -verbose
foreach item $partial {
  set blockage [odb::dbBlockage_create $block {*}[lrange $item 0 3]]
  $blockage setMaxDensity [lindex $item 4]
}
global_connect
check_supplies

# Check that scan_en now fans out through a tree
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "Scan enable: $scan_en_loads loads on the port net"
if {$scan_en_loads > $scan_en_fanout} {
  stop "scan_en drives $scan_en_loads loads directly"
}

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_master] $build_dir/3_place.v
