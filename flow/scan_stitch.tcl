# ------------------------------------------------------------------------------
# scan_stitch.tcl : 16 scan chains stitched by location
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

set chains_clk   15
set chain_pclk   15

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set name [[$input getMTerm] getName]
            if {$name eq "CLK" || $name eq "A"} { set next $input }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc term {inst name} {
    $inst findITerm $name
}

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL"} continue
    dict set flops $inst [clock_port [term $inst CLK]]
}

# a synchronizer's first stage takes its D from a flop of the other clock,
# through nothing but buffers and inverters
proc source_flop {net flops} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[dict exists $flops $inst]} { return $inst }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set first_stage {}
dict for {inst clock} $flops {
    set net [[term $inst D] getNet]
    if {$net eq "NULL"} continue
    set source [source_flop $net $flops]
    if {$source ne "" && [dict get $flops $source] ne $clock} {
        lappend first_stage $inst
    }
}

set core_flops {}
set apb_flops {}
dict for {inst clock} $flops {
    switch $clock {
        clk     { lappend core_flops $inst }
        pclk    { lappend apb_flops $inst }
        default { utl::error FLW 950 "[$inst getName] has no clock from clk or pclk" }
    }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc by_y {a b} { expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]} }

# equal shares of the core flops in strips from west to east, each from north to south
set chains {}
set sorted [lsort -command by_x $core_flops]
set count [llength $sorted]
for {set chain 0} {$chain < $chains_clk} {incr chain} {
    set first [expr {$chain * $count / $chains_clk}]
    set last [expr {($chain + 1) * $count / $chains_clk - 1}]
    lappend chains [lsort -command by_y [lrange $sorted $first $last]]
}
lappend chains [lsort -command by_y $apb_flops]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set enable [port_net scan_en]
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]

    # a chain never ends on a synchronizer's first stage, so the last flop
    # that is none moves to the end
    if {[lindex $members end] in $first_stage} {
        for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
            if {[lindex $members $last] ni $first_stage} break
        }
        if {$last < 0} {
            utl::error FLW 953 "chain $chain holds only synchronizer first stages"
        }
        set kept [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $kept]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [term $inst SI] connect $previous
        [term $inst SE] connect $enable
        set previous [net_of [term $inst QN]]
    }

    # the output port keeps its buffer, which now repeats the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [driver_of [$port getNet]]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set constant [$input getNet]
        $input disconnect
        $input connect $previous
        if {[llength [$constant getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
            odb::dbNet_destroy $constant
        }
    } else {
        # The tie that held the port low would be left driving a net of the
        # port's name, which a written netlist joins to the port again.
        set constant [$port getNet]
        $port disconnect
        $port connect $previous
        if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
            odb::dbNet_destroy $constant
        }
    }
    lappend lengths [llength $members]
}

utl::info FLW 951 "scan chains stitched, lengths: $lengths"
utl::info FLW 952 "[llength $first_stage] synchronizer first stages, none at a chain end"
