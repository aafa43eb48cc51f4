# ------------------------------------------------------------------------------
# place_repair.tcl : setup repair after resizing, with the stage margin
# ------------------------------------------------------------------------------

source $::env(TECH_MARGINS)

estimate_parasitics -placement
repair_timing -setup -setup_margin $::stage_setup_margin(place) -repair_tns 100 -verbose
report_worst_slack -max
report_tns
