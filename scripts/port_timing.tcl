# Port timing of the routed block

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow one_corner.tcl]

set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set table $::env(PORT_TABLE)

load_one_corner $corner $::env(PORT_DB) $::env(PORT_SPEF) $::env(SDC)
puts "ports: [llength [get_ports *]] ports, constraints $::env(SDC)"

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Collect the table's rows
set rows {}
proc row {port direction clock check value detail} {
  lappend ::rows [join [list $port $direction $clock $check $value $detail] "\t"]
}

# Time each input against each clock, from the edge at the clock pin and without uncertainty
# The requirement is the path's delay plus the check's margin less the capture clock's latency, as a model states it.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  set name [get_full_name $port]
  foreach {delay check} {max setup min hold} {
    foreach clock [all_clocks] {
      set end [lindex [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq "" || [$end is_unconstrained]} continue
      set start [expr {[get_property [lindex [$end points] 0] arrival] * 1e-12}]
      set path [expr {[$end data_arrival_time] - $start}]
      set latency [$end target_clk_delay]
      set kind [expr {[$end is_path_delay] ? "path_delay" : "port"}]
      set value [expr {$check eq "setup" ? $path + [$end margin] - $latency : $latency + [$end margin] - $path}]
      row $name input [get_name $clock] $check [ps $value] "$kind [get_full_name [$end pin]]"
    }
  }
}
puts "ports: [llength $rows] input figures"

# Time each output from the launching edge at the clock pin, late and early, at the SDC's load
foreach port [get_ports * -filter "direction == output"] {
  set name [get_full_name $port]
  foreach {delay check} {max output_late min output_early} {
    foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} continue
      set clock [$end target_clk]
      set launch [expr {[$end target_clk_time] - ($delay eq "max" ? [$clock period] : 0)}]
      set start [get_full_name [get_property [lindex [$end points] 0] pin]]
      row $name output [get_name $clock] $check [ps [expr {[$end data_arrival_time] - $launch}]] "from $start"
    }
  }
}
puts "ports: [llength $rows] input and output figures"

# Find each clock's latest late and earliest early arrival at a register or macro clock pin,
# and the mean of the flops' midway arrivals, which the port budgets count from
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set latest {}
  set earliest {}
  set sum 0.0
  set flops 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
    if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early [get_full_name $pin]] }
    if {![get_property [$pin instance] is_macro]} {
      set sum [expr {$sum + ($late + $early) / 2}]
      incr flops
    }
  }
  if {$latest eq "" || $flops == 0} {
    stop "no register clock pin of [get_name $clock] has an arrival"
  }
  row $source clock [get_name $clock] insertion_late [format %.2f [lindex $latest 0]] "at [lindex $latest 1]"
  row $source clock [get_name $clock] insertion_early [format %.2f [lindex $earliest 0]] "at [lindex $earliest 1]"
  row $source clock [get_name $clock] arrival_mean [format %.2f [expr {$sum / $flops}]] "over $flops flops"
}

# Write the table
set handle [open $table w]
puts $handle [join {port direction clock check value detail} "\t"]
puts $handle [join $rows "\n"]
close $handle
puts "ports: wrote [llength $rows] figures to $table"
