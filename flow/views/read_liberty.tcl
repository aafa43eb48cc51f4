# ------------------------------------------------------------------------------
# read_liberty.tcl : timing models read back, against the abstract's pins
# ------------------------------------------------------------------------------

set failures {}
set clocks {clk pclk}

# signal pins of the abstract
set channel [open $::env(VIEWS_LEF)]
set lef_pins {}
foreach {-> name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $channel]] {
    if {$name ni {VDD VSS}} { lappend lef_pins $name }
}
close $channel
set lef_pins [lsort $lef_pins]

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

set shapes {}
foreach path $::env(VIEWS_LIBS) {
    set channel [open $path]
    set head [read $channel 4000]
    close $channel
    if {![regexp {/\*.*typical.*?\*/} $head]} {
        lappend failures "[file tail $path] has no header on the SRAMs' typical views"
    }

    set known [lmap lib [get_libs -quiet *] {get_name $lib}]
    read_liberty $path
    set name {}
    foreach lib [get_libs -quiet *] {
        if {[get_name $lib] ni $known} { lappend name [get_name $lib] }
    }
    if {[llength $name] != 1} {
        lappend failures "[file tail $path] gave no new library"
        continue
    }
    set cells [get_lib_cells $name/*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "ldpc_codec"} {
        lappend failures "$name holds [llength $cells] cells, not ldpc_codec alone"
        continue
    }
    set cell [lindex $cells 0]

    # bit pins by direction, buses and supplies aside
    set pins {}
    set directions {}
    foreach pin [get_lib_pins $name/ldpc_codec/*] {
        if {[$pin is_bus] || [$pin is_bundle]} continue
        set direction [get_property $pin direction]
        if {$direction in {power ground}} continue
        lappend pins [get_name $pin]
        dict incr directions $direction
    }
    set pins [lsort $pins]

    # arcs by role, and by clock for the checks and the clock-to-output arcs
    set roles {}
    set by_clock {}
    set checked {}
    set driven {}
    foreach arcs [$cell timing_arc_sets] {
        set role [$arcs role]
        dict incr roles $role
        if {$role ni {setup hold} && $role ne "Reg Clk to Q"} continue
        dict incr by_clock "[get_name [$arcs from]] $role"
        if {$role eq "setup"} { dict set checked [get_name [$arcs to]] 1 }
        if {$role eq "Reg Clk to Q"} { dict set driven [get_name [$arcs to]] 1 }
    }

    set unchecked {}
    set undriven {}
    foreach pin [get_lib_pins $name/ldpc_codec/*] {
        if {[$pin is_bus] || [$pin is_bundle]} continue
        set pin_name [get_name $pin]
        switch [get_property $pin direction] {
            input  { if {![dict exists $checked $pin_name] && $pin_name ni $clocks} { lappend unchecked $pin_name } }
            output { if {![dict exists $driven $pin_name]} { lappend undriven $pin_name } }
        }
    }

    puts "liberty [file tail $path]: library $name, cell ldpc_codec"
    puts "  pins: [llength $pins] ([join [lmap {kind count} $directions {format "%d %s" $count $kind}] {, }])"
    puts "  arcs: [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"
    foreach clock $clocks {
        set counts [lmap role {setup hold {Reg Clk to Q}} {
            expr {[dict exists $by_clock "$clock $role"] ? [dict get $by_clock "$clock $role"] : 0}
        }]
        puts [format "  %-5s setup %4d, hold %4d, clock to output %4d" $clock {*}$counts]
        if {[lindex $counts 0] == 0 || [lindex $counts 2] == 0} {
            lappend failures "$name has no setup or no clock-to-output arc on $clock"
        }
        set port [lindex [get_lib_pins $name/ldpc_codec/$clock] 0]
        if {$port eq "" || ![get_property $port is_clock]} {
            lappend failures "$name does not mark $clock as a clock"
        }
    }
    puts "  inputs without a check: [llength $unchecked] ([join [lrange $unchecked 0 7] { }])"
    puts "  outputs without an arc: [llength $undriven] ([join [lrange $undriven 0 7] { }])"
    if {$pins ne $lef_pins} {
        lappend failures "$name pins differ from the abstract's [llength $lef_pins] signal pins"
    }
    dict set shapes $name [list [llength $pins] $roles]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# every corner's model has the same pins and the same arcs
if {[llength [lsort -unique [dict values $shapes]]] > 1} {
    lappend failures "the corners' models differ in pins or arcs"
}
if {[dict size $shapes] != [llength $::env(VIEWS_LIBS)]} {
    lappend failures "[expr {[llength $::env(VIEWS_LIBS)] - [dict size $shapes]}] models were not read"
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} { exit 1 }
puts "read_liberty: passed"
