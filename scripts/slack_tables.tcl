# ------------------------------------------------------------------------------
# slack_tables.tcl : estimated against extracted slack, margin table
# ------------------------------------------------------------------------------

set period      1000.0
set window      [expr {0.05 * $period}]
set endpoints   1000
set share       0.95
source $::env(TECH_MARGINS)

# ------------------------------------------------------------------------------
# Design at the slow corner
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
        set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]]
        read_liberty [lindex [lsearch -all -inline -not $found *250407*] 0]
    }
}

# the SRAM views last, since the first library sets the units of the SDC
foreach ram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$ram.lib
}
read_def $::env(CHECK_DEF)
set ::env(SDC_MODE) func
read_sdc $::env(CHECK_SDC)
source $::env(TECH_LAYER_RC)

# every timing end: register and macro inputs, output ports
set ends [concat [all_registers -data_pins] [all_outputs]]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend ends {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
}

proc slacks {ends} {
    set found {}
    foreach end $ends {
        set slack [get_property $end slack_max]
        if {$slack ne "" && $slack < 1e20} { dict set found [get_full_name $end] $slack }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Slack as each stage estimates it
# ------------------------------------------------------------------------------

# floorplan: ideal clocks, no wires
dict set estimate floorplan [slacks $ends]

# placement: ideal clocks, wires estimated from the placement
estimate_parasitics -placement
dict set estimate place [slacks $ends]

# clock tree: the tree propagated, and the SDC read against it
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict set estimate cts [slacks $ends]

# global route: as the flow's own global-route stage timed each end, since a
# global route of this design in OpenROAD takes over ten minutes
if {[info exists ::env(GRT_SLACKS)] && [file exists $::env(GRT_SLACKS)]} {
    set found {}
    foreach {name slack} [read [open $::env(GRT_SLACKS)]] {
        dict set found $name $slack
    }
    dict set estimate grt $found
}

# ------------------------------------------------------------------------------
# Extracted slack
# ------------------------------------------------------------------------------

read_spef $::env(CHECK_SPEF)
set extracted [slacks $ends]
set worst [lrange [lsort -real -stride 2 -index 1 $extracted] 0 [expr {2 * $endpoints - 1}]]
if {[dict size $worst] < $endpoints} {
    puts "FAIL only [dict size $worst] timed ends"
    exit 1
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
}

set failures 0
set stage_label {floorplan floorplan place placement cts "clock tree" grt "global route"}

# ------------------------------------------------------------------------------
# Correlation table
# ------------------------------------------------------------------------------

set latest [expr {[dict exists $estimate grt] ? "grt" : "cts"}]
set inside 0
set largest 0.0
dict for {name slack} $worst {
    if {![dict exists $estimate $latest $name]} continue
    set difference [expr {[dict get $estimate $latest $name] - $slack}]
    if {abs($difference) <= $window} { incr inside }
    set largest [expr {max($largest, abs($difference))}]
}
set fraction [expr {double($inside) / $endpoints}]
set out [open $::env(CORRELATION_TABLE) w]
puts $out "Estimated against extracted slack"
puts $out "=================================\n"
puts $out "The table compares the setup slack at the slow corner of the $endpoints worst"
puts $out "ends of the final layout, as the [dict get $stage_label $latest] estimate and as OpenRCX"
puts $out "extraction give it. The target is $window ps (5% of the period) on [expr {round(100 * $share)}]% of them.\n"
puts $out "==============================  ==========  =========="
puts $out "Figure                          Measured    Target"
puts $out "==============================  ==========  =========="
puts $out [format "%-30s  %9.1f%%  %9.0f%%" "ends within $window ps" [expr {100 * $fraction}] [expr {100 * $share}]]
puts $out [format "%-30s  %7.1f ps  " "largest difference" $largest]
puts $out [format "%-30s  %7.1f ps  " "worst extracted slack" [lindex $worst 1]]
puts $out "==============================  ==========  =========="
close $out
puts [format "correlation: %.1f%% of %d ends within %.0f ps (%s estimate)" [expr {100 * $fraction}] $endpoints $window $latest]
if {$fraction < $share} {
    puts "FAIL correlation under [expr {round(100 * $share)}]%"
    incr failures
}

# ------------------------------------------------------------------------------
# Margin table
# ------------------------------------------------------------------------------

set out [open $::env(MARGIN_TABLE) w]
puts $out "Stage margins against extraction"
puts $out "================================\n"
puts $out "For each pre-route stage the table gives the setup slack that the $endpoints worst ends"
puts $out "of the final layout lose from that stage's estimate to OpenRCX extraction, at the"
puts $out "slow corner, against the margin that the stage keeps.\n"
puts $out "============  ===========  ===========  ===========  ========  ======"
puts $out "Stage         WNS est.     WNS loss     95% loss     Margin    Result"
puts $out "============  ===========  ===========  ===========  ========  ======"
set extracted_wns [lindex $worst 1]
foreach stage {floorplan place cts grt} {
    if {![dict exists $estimate $stage]} {
        puts $out [format "%-12s  %11s  %11s  %11s  %5d ps  %s" $stage - - - $::stage_setup_margin($stage) "not run"]
        incr failures
        continue
    }
    set losses {}
    set estimated_wns 1e30
    dict for {name slack} [dict get $estimate $stage] {
        set estimated_wns [expr {min($estimated_wns, $slack)}]
    }
    dict for {name slack} $worst {
        if {[dict exists $estimate $stage $name]} {
            lappend losses [expr {[dict get $estimate $stage $name] - $slack}]
        }
    }
    set wns_loss [expr {$estimated_wns - $extracted_wns}]
    set loss [percentile $losses $share]
    set margin $::stage_setup_margin($stage)
    set result [expr {$wns_loss <= $margin && $loss <= $margin ? "met" : "missed"}]
    if {$result ne "met"} { incr failures }
    puts $out [format "%-12s  %8.1f ps  %8.1f ps  %8.1f ps  %5d ps  %s" $stage $estimated_wns $wns_loss $loss $margin $result]
    puts [format "margin %-10s wns loss %7.1f ps, 95%% loss %7.1f ps, margin %d ps: %s" $stage $wns_loss $loss $margin $result]
}
puts $out "============  ===========  ===========  ===========  ========  ======"
close $out

if {$failures} {
    puts "slack_tables: $failures failures"
    exit 1
}
puts "slack_tables: passed"
