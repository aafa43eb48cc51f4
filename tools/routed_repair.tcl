# ------------------------------------------------------------------------------
# routed_repair.tcl : timing repaired on the extracted, routed layout
# ------------------------------------------------------------------------------
# The flow's hold repair at global route reads the router's estimate, and the
# routed wires then took up to 14 ps of hold from SRAM inputs (run 022). Here
# the routed block is extracted with the kit's rules, as sign-off extracts it,
# and hold is mended to the flow's hold margin of 10 ps (HOLD_SLACK_MARGIN,
# which the route stage does not carry) at both corners.
#
# The route stage sets no dont-use list of its own, so the repair is given the
# technology set-up's here. Without it the repair swapped hold buffers on port
# paths for the kit's delay cells, which the list bars, after the global-route
# estimate had been made (run 032).
set_dont_use $::env(DONT_USE_CELLS)

repair_routed_timing -hold_margin 10 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# then the latest clock leaves, on the same extraction rules
source [file join [file dirname [info script]] routed_leaves.tcl]

# A gate copy that a mend adds keeps its original's enable and test-enable
# nets, whose wires then reach it up to 90 um away: the test-enable wire of
# one such copy broke the slew limit at sign-off (349.6 ps against 320 at SS,
# run 034), after the repair above had run. So slew, capacitance and hold are
# repaired once more on the mended layout.
repair_routed_timing -hold_margin 10 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
