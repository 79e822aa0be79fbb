# Detailed routing with one more pass

# Route in detail and count markers
# Give a route that ends with many markers one more pass. An incremental route around new hold buffers
# can end with thousands of markers (DRT-9911) when a few pins are walled in, and a second pass closes it.
proc route_detail {report} {
  set markers 0
  foreach pass {1 2} {
    # Keep signal wires off M1, because an M1 jog across a pin stub widened the metal around the cell's V0
    # beyond the via (V0.M1.AUX.3). V1 reaches every pin from M2.
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set markers 0
    if {[file exists $report]} {
      set handle [open $report]
      set markers [regexp -all -line {^\s*violation type} [read $handle]]
      close $handle
    }
    puts "Router markers after pass $pass: $markers"
    if {$markers <= $::route_retry_markers} {
      break
    }
  }
  return $markers
}
