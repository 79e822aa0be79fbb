# Hand-off timing model of one mode and corner

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/one_corner.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEW_OUT)

# Load the block with the SPEF that every corner shares
load_one_corner $corner $::env(VIEW_DB) $::env(VIEW_SPEF) $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
set lib_file $views_dir/imc_${mode}_${corner}.raw.lib
write_timing_model -library_name imc_${mode}_${corner} -cell_name imc $lib_file
puts "views: wrote $lib_file"

# Measure the path delay budgets
# The model writer subtracts the capture clock latency from every setup arc, also where set_max_delay
# -ignore_clock_latency leaves it out (resets and scan_en), which made those arcs 212 to 219 ps too
# loose at SS. Measure these budgets at the table slews, and the make rule writes them into the arcs.
set budget_file $views_dir/imc_${mode}_${corner}.budgets
set budget_slews {0 5 10 20 40 80 160 320}
set budgets {}
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  foreach clock [all_clocks] {
    set end [lindex [find_timing_paths -from $port -to $clock -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq "" || [$end is_unconstrained] || ![$end is_path_delay]} continue
    foreach slew $budget_slews {
      set_input_transition $slew $port
      foreach transition {rise fall} {
        set end [lindex [find_timing_paths -${transition}_from $port -to $clock -path_delay max \
          -group_path_count 1 -endpoint_path_count 1] 0]
        set start [expr {[get_property [lindex [$end points] 0] arrival] * 1e-12}]
        set budget [expr {[$end data_arrival_time] - $start + [$end margin] - [$end target_clk_delay]}]
        lappend budgets [join [list [get_full_name $port] [get_name $clock] $transition $slew [format %.3f [expr {$budget * 1e12}]]] "\t"]
      }
    }
    set_input_transition 0 $port
  }
}
set handle [open $budget_file w]
puts $handle [join {port clock transition slew budget} "\t"]
if {[llength $budgets]} {
  puts $handle [join $budgets "\n"]
}
close $handle
puts "views: wrote [llength $budgets] path-delay budgets to $budget_file"

# Write the abstract
# The writer blocks the notch on every layer like any area outside the die, and the make rule opens it.
if {$::env(VIEW_LEF_WRITE)} {
  write_abstract_lef $views_dir/imc_abstract.lef
  puts "views: wrote $views_dir/imc_abstract.lef"
}
