# ------------------------------------------------------------------------------
# time_netlist.tcl : hand-off netlist timed with its SPEF and SDC
# ------------------------------------------------------------------------------

set corner   $::env(VIEWS_CORNER)
set platform $::env(PLATFORM_DIR)

foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
        read_liberty [lindex [lsearch -all -inline -not $found *250407*] 0]
    }
}
foreach ram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$ram.lib
}

read_verilog $::env(VIEWS_NETLIST)
link_design ldpc_codec
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2
report_check_types -violators

set setup [worst_slack -max]
set hold  [worst_slack -min]
report_parasitic_annotation
puts [format "views_timing %s setup %.2f hold %.2f" $corner $setup $hold]
