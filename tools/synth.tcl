# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the block at the slow corner
# ------------------------------------------------------------------------------
# Settings come from the environment that flow.mk sets.

set top        $::env(SYNTH_TOP)
set out        $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# standard cells first, since the first library sets the time unit (ps)
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use -quiet $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_LAYER_RC)

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their RTL names and polarity, since sign-off pairs them with the
# RTL and the scan swap replaces each flop by its twin.
set_design_rules -same_polarity

# The code tables of the sequencer are case lists on {rate, index}. Built as
# they stand they came out as chains of some 80 gates, so tables and chains are
# rebuilt as trees.
set_design_rules -rebuild {chains tables}
set_register_policy keep
set_keep_registers

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

report_results                  > $out/results.txt
report_cell_usage -flat         > $out/cells.txt
report_checks -path_count 20    > $out/paths.txt
report_estimate -path_count 20  > $out/estimate.txt
write_netlist $out/$top.v
