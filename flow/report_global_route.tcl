# ------------------------------------------------------------------------------
# report_global_route.tcl : timing after global routing
# ------------------------------------------------------------------------------

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded \
    > $reports/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/5_grt_hold.rpt
set out [open $reports/5_grt_summary.rpt w]
puts $out [format "%-22s %10.1f" "setup wns ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "%-22s %10.1f" "setup tns ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "%-22s %10.1f" "hold wns ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

# setup slack of every timing end, for the table of stage margins
set ends [concat [all_registers -data_pins] [all_outputs]]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend ends {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
}
set out [open $reports/5_grt_end_slack.txt w]
foreach end $ends {
    set slack [get_property $end slack_max]
    if {$slack ne "" && $slack < 1e20} { puts $out [list [get_full_name $end] $slack] }
}
close $out
