# Setup ends of a routed layout at one corner

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/one_corner.tcl

set corner $::env(ENDS_CORNER)
set table $::env(ENDS_TABLE)

# Load only this corner's views, as sign-off does
load_one_corner $corner $::env(ENDS_DB) $::env(ENDS_SPEF) $::env(SDC)

# Write the worst path to every end below the bound
# Each line gives the end, the start, both clocks, the slack, and the macro or port at either end, if any.
proc pin_kind {pin} {
  # A top port's name has no instance part
  if {[string first "/" [get_full_name $pin]] < 0} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {[llength $library_cell] == 0} {
    stop "no library cell for [get_full_name $cell] at [get_full_name $pin]"
  }
  set master [get_property $library_cell name]
  if {[string match fake* $master]} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return cell
}

set bound [expr {[info exists ::env(ENDS_SLACK_MAX)] ? $::env(ENDS_SLACK_MAX) : 0.0}]
set handle [open $table.new w]
puts $handle "end\tstart\tstart_clock\tend_clock\tslack_ps\tstart_kind\tend_kind\tarrival_ps"
set count 0
set failing_cells [dict create]
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_name [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_name [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  puts $handle [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%.1f" [get_full_name $end] [get_full_name $start] \
    $start_name $end_name [get_property $path slack] [pin_kind $start] [pin_kind $end] [get_property $path arrival]]
  incr count

  # Collect the cells on each failing path
  if {[get_property $path slack] < 0.0} {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first "/" [get_full_name $pin]] < 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set failing_cells [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name]
    }
  }
}
close $handle
set cells [open $::env(ENDS_CELLS) w]
dict for {name master} $failing_cells {
  puts $cells "$name\t$master"
}
close $cells
puts "ends: [dict size $failing_cells] cells on the failing paths in $::env(ENDS_CELLS)"
file rename -force $table.new $table
puts "ends: $count ends at or below $bound ps at $corner in $table"
report_worst_slack -max -digits 1
