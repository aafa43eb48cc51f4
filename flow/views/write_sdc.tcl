# ------------------------------------------------------------------------------
# write_sdc.tcl : constraints of one mode, evaluated on the routed block
# ------------------------------------------------------------------------------

set mode     $::env(VIEWS_MODE)
set corner   $::env(VIEWS_CORNER)
set platform $::env(PLATFORM_DIR)

read_db $::env(VIEWS_DB)
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
        read_liberty [lindex [lsearch -all -inline -not $found *250407*] 0]
    }
}
foreach ram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$ram.lib
}

# The port budgets name the register nearest the mean clock arrival, which
# the parasitics decide, so they are read before the constraints.
read_spef $::env(VIEWS_SPEF)
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_sdc -digits 4 $::env(VIEWS_OUT)
