# Power grid

source [file dirname [info script]]/common.tcl

load_stage $build_dir/1_scan_swap.odb
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# Keep the M8-M9 mesh dense
# No signal uses these layers, and each bump pad then covers three straps of its rail on M9.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 and V8 cuts out, since the default arrays break the spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros from M5 over their M4 pins
# Give each macro its own M5 straps at 1.08 um and M7 straps at 5.4 um, because the macros draw most
# of the power. The core's 5.4 um M5 pitch left one strap a rail over an 8.4 um macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Check that no supply wire lies in the notch
set notch_x [[odb::dbIntProperty_find $block notch_x] getValue]
set notch_y [[odb::dbIntProperty_find $block notch_y] getValue]
set in_notch 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        incr in_notch
      }
    }
  }
}
if {$in_notch} {
  stop "$in_notch supply shapes lie in the notch"
}

# Check that every macro supply pin has a wire
foreach inst [macro_instances] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      stop "macro [$inst getName] pin $pin is not connected"
    }
  }
}

write_db $build_dir/2_pdn.odb
