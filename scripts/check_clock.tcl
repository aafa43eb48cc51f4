# ------------------------------------------------------------------------------
# check_clock.tcl : skew and insertion delay of clk at one corner
# ------------------------------------------------------------------------------

set skew_limit    [expr {[info exists ::env(CHECK_SKEW_PS)] ? $::env(CHECK_SKEW_PS) : 40.0}]
set latency_limit [expr {[info exists ::env(CHECK_LATENCY_PS)] ? $::env(CHECK_LATENCY_PS) : 350.0}]
set corner $::env(CHECK_CORNER)
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
    puts "FAIL unknown corner $corner"
    exit 1
}

# ------------------------------------------------------------------------------
# Design at the corner
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_lef $platform/lef/$ram.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $tags $corner]_nldm_*]]
        read_liberty [lindex [lsearch -all -inline -not $found *250407*] 0]
    }
}

# the SRAM views last, since the first library sets the units of the SDC
foreach ram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$ram.lib
}
read_def $::env(CHECK_DEF)

set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The targets are for the tree itself, so the OCV derates are left out. The
# insertion delay includes the SDC's driver at the clk port (about 34 ps).
unset_timing_derate

source $::env(TECH_LAYER_RC)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Latency and skew
# ------------------------------------------------------------------------------

set report [with_output_to_variable text { report_clock_latency -clocks clk -digits 2 }]
puts $text
set rise [string range $text [string first "rise -> rise" $text] end]
if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*\n\s*(-?[\d.]+)\s+skew} $rise -> earliest latest skew]} {
    puts "FAIL no latency of clk in the report"
    puts $text
    exit 1
}

puts [format "clk %-8s insertion %7.1f to %7.1f ps  skew %6.1f ps  (limits %.0f and %.0f)" \
    $corner $earliest $latest $skew $latency_limit $skew_limit]
set failures 0
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.1f ps over %.0f ps at %s" $skew $skew_limit $corner]
    incr failures
}
if {$latest > $latency_limit} {
    puts [format "FAIL insertion delay %.1f ps over %.0f ps at %s" $latest $latency_limit $corner]
    incr failures
}
if {$failures} { exit 1 }
