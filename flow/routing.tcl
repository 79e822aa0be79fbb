# Detailed routing with one more pass

# Route in detail and count the markers; a route that ends with many markers gets one more pass
# An incremental route around new hold buffers can end with thousands of markers when a few pins are walled
# in (DRT-9911); a second pass from its result closes it.
proc route_detail {report} {
  set markers 0
  foreach pass {1 2} {
    # Keep signal wires off M1: an M1 jog across a cell's pin stub widened the metal around the cell's V0
    # beyond the via (V0.M1.AUX.3), and V1 reaches every pin from M2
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
