# Timing of the final layout in shift mode

set report_mode shift
source [file dirname [info script]]/report.tcl
