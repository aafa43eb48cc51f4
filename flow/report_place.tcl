# ------------------------------------------------------------------------------
# report_place.tcl : timing, area and Vt share after detailed placement
# ------------------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) 3_place_summary.rpt]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set counts {}
set placed 0
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt
    dict incr counts $vt
    incr placed
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $report w]
puts $out [format "%-22s %10d" "placed cells" $placed]
puts $out [format "%-22s %10.1f" "cell area um2" $area]
puts $out [format "%-22s %10.1f" "core area um2" $core_area]
foreach vt {L R SL} {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    puts $out [format "%-22s %10d %6.1f%%" "cells $vt" $count [expr {100.0 * $count / max($placed, 1)}]]
}
set slvt [expr {[dict exists $counts SL] ? double([dict get $counts SL]) / max($placed, 1) : 0.0}]
if {$slvt > $::env(TECH_SLVT_CAP)} {
    puts $out [format "SLVT share %.1f%% over the cap of %.0f%%" [expr {100 * $slvt}] [expr {100 * $::env(TECH_SLVT_CAP)}]]
    utl::warn FLW 960 "SLVT share over its cap"
}
puts $out [format "%-22s %10.1f" "setup wns ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%-22s %10.1f" "setup tns ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "%-22s %10.1f" "hold wns ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded \
    > [file join $::env(REPORTS_DIR) 3_place_setup.rpt]
report_checks -path_delay min -group_path_count 5 > [file join $::env(REPORTS_DIR) 3_place_hold.rpt]
