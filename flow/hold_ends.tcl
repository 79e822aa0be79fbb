# Hold slack at every end of the final layout, in one mode at one corner

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/one_corner.tcl

set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)

# Load only this corner's views, as sign-off does
# The session runs in the open timer that sign-off uses (tools/README.rst), which cannot read the router's
# database, so it takes the DEF that sign-off reads.
# The port budgets take the register nearest the mean clock arrival as their reference. With three corners
# loaded, that is the register nearest the mean at all three, which sat up to 1.6 ps from the fast corner's mean
# (layout run 21), so the scan chain heads read that much better than sign-off reads them.
load_one_corner [string toupper $corner] $build_dir/final.def $build_dir/final.spef $::env(SDC)
report_checks -path_delay min -format end -group_path_count 100000 -endpoint_path_count 1 -digits 4 \
  > $::env(REPORT_DIR)/final_${mode}_hold_ends_$corner.rpt
report_worst_slack -min -digits 2
