# ------------------------------------------------------------------------------
# post_cts.tcl : SDC against the tree, repair at both corners
# ------------------------------------------------------------------------------

source $::env(TECH_MARGINS)

# each SRAM clock pin's leaf beside the pin, before repair and legalization
source [file join [file dirname [info script]] macro_leaves.tcl]

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# The SRAM clock pins stay on the net while the tree is built. This tree
# builder gives them leaves of their own, balanced with the registers, where
# pins taken off before the tree and hung on after it came 70 to 130 ps late.

# Port budgets now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the moved SRAM leaves sized against the registers' arrival
macro_leaf_size

report_clock_skew -setup > [file join $::env(REPORTS_DIR) 4_cts_skew_before.rpt]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing -setup_margin $::stage_setup_margin(cts) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set reports $::env(REPORTS_DIR)
report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded \
    > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold.rpt
set out [open $reports/4_cts_summary.rpt w]
puts $out [format "%-22s %10.1f" "setup wns ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%-22s %10.1f" "setup tns ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "%-22s %10.1f" "hold wns ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
