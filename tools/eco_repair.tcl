# ------------------------------------------------------------------------------
# eco_repair.tcl : timing checked and repaired after an ECO on the routed layout
# ------------------------------------------------------------------------------
# The ECO's layout is extracted with the kit's rules, as sign-off extracts it.
# Only where setup, hold to the flow's margin of 10 ps, slew or capacitance
# then fails does the routed repair run, as in routed_repair.tcl. A repair
# that finds nothing to mend still pads every hold endpoint that meets its
# margin narrowly (2,934 buffers on the ECO's first trial, run 037), which
# would move the frozen layout's cells. The clock leaf mends are not run
# again, since the ECO keeps the clock tree.
set_dont_use $::env(DONT_USE_CELLS)

extract_parasitics -ext_model_file $::env(RCX_RULES) -exact -for_timing
set setup  [sta::worst_slack -max]
set hold   [sta::worst_slack -min]
set slews  [sta::max_slew_violation_count]
set loads  [sta::max_capacitance_violation_count]
utl::info FLW 978 [format "ECO layout: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations" \
    $setup $hold $slews $loads]

if {$setup < 0 || $hold < 10 || $slews || $loads} {
    repair_routed_timing -hold_margin 10 \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
