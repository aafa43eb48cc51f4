# ------------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------
# The DEFs, plan and kit are named in the environment (see the make target).

source $::env(FLOW_DIR)/plan.tcl
source $::env(TECH_RESERVE)

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}
proc pass {text} {
    puts "pass $text"
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_lef $platform/lef/$ram.lef
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}
proc is_cell {inst} {
    expr {[[$inst getMaster] getType] ne "BLOCK"}
}
proc input_count {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------

if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
    read_def $::env(CHECK_FLOORPLAN_DEF)
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
    if {abs($utilization - $::plan_utilization) > 0.02} {
        fail [format "utilization at the floorplan %.1f%%, planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $::plan_utilization}]]
    } else {
        pass [format "utilization at the floorplan %.1f%%" [expr {100 * $utilization}]]
    }
    odb::dbChip_destroy [[ord::get_db] getChip]
}

read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set aspect [expr {double(max([$core dx], [$core dy])) / min([$core dx], [$core dy])}]
if {$aspect > $::plan_aspect_max + 1e-6} {
    fail [format "core aspect %.2f" $aspect]
} else {
    pass [format "core %.1f x %.1f um, aspect %.2f" [um [$core dx]] [um [$core dy]] $aspect]
}

# ------------------------------------------------------------------------------
# Macros: columns, orientation, halos
# ------------------------------------------------------------------------------

set columns [plan_columns [um [$core xMin]] [um [$core xMax]]]
set macros [plan_find_macros $block]
set checked 0
set misplaced 0
foreach {column orient keys} $::plan_stacks {
    lassign [dict get $columns $column] x0 x1
    foreach key $keys {
        if {![dict exists $macros $key]} {
            fail "no macro for $key"
            continue
        }
        set inst [dict get $macros $key]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] is [$inst getOrient], planned $orient"
            incr misplaced
        }
        if {[um [$box xMin]] < $x0 - 0.5 || [um [$box xMax]] > $x1 + 0.5} {
            fail "[$inst getName] lies outside column $column"
            incr misplaced
        }
        incr checked
    }
}
set all 0
foreach inst [$block getInsts] {
    if {![is_cell $inst]} { incr all }
}
if {$checked != $all} {
    fail "$checked of $all macros are in the plan"
} elseif {!$misplaced} {
    pass "$all macros in their columns and orientations"
}

# no standard cell within the halo of a macro or inside a barred channel
set keep_outs {}
set halo [expr {round($::plan_halo * [$block getDefUnits]) - 1}]
foreach inst [$block getInsts] {
    if {[is_cell $inst]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
set channels 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
    incr channels
}
set intruders 0
foreach inst [$block getInsts] {
    if {![is_cell $inst]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1 owner
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {$intruders < 5} { fail "[$inst getName] lies in the keep-out of $owner" }
            incr intruders
            break
        }
    }
}
if {$intruders} {
    fail "$intruders cells in keep-outs"
} elseif {$channels == 0} {
    fail "no placement blockage"
} else {
    pass "no cell within $::plan_halo um of a macro or in $channels blockages"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set wrong 0
set taken {}
set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
foreach {edge span patterns} $::plan_pins {
    if {[dict exists $columns $span]} {
        lassign [dict get $columns $span] from to
    } else {
        lassign [split $span -] low high
        set from [expr {[um [$die yMin]] + $low * [um [$die dy]]}]
        set to   [expr {[um [$die yMin]] + $high * [um [$die dy]]}]
    }
    foreach bterm $signal_ports {
        set name [$bterm getName]
        if {$name in $taken} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} continue
        lappend taken $name
        set box [$bterm getBBox]
        switch $edge {
            bottom { set ok [expr {[$box yMin] == [$die yMin]}]; set at [um [$box xCenter]] }
            top    { set ok [expr {[$box yMax] == [$die yMax]}]; set at [um [$box xCenter]] }
            left   { set ok [expr {[$box xMin] == [$die xMin]}]; set at [um [$box yCenter]] }
            right  { set ok [expr {[$box xMax] == [$die xMax]}]; set at [um [$box yCenter]] }
        }
        if {!$ok || $at < $from - 0.1 || $at > $to + 0.1} {
            if {$wrong < 5} { fail "$name is not on the $edge edge between $from and $to um" }
            incr wrong
        }
    }
}
if {[llength $taken] != [llength $signal_ports]} {
    fail "[expr {[llength $signal_ports] - [llength $taken]}] ports have no planned edge"
} elseif {$wrong} {
    fail "$wrong ports off their edge"
} else {
    pass "[llength $taken] ports on their planned edges"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# the flops that a net reaches through buffers and inverters, by pin
proc loads_through {net pin} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [[$iterm getMTerm] getName]
                if {$name eq $pin && [$inst findITerm SI] ne "NULL"} {
                    lappend found $inst
                } elseif {[input_count $inst] == 1} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm SI] ne "NULL"} continue
                if {[input_count $inst] != 1} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { dict set flops $inst [clock_port [$inst findITerm CLK]] }
}

set on_chain {}
set lengths {}
set chain_faults 0
for {set chain 0} {$chain < 16} {incr chain} {
    set domain [expr {$chain == 15 ? "pclk" : "clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set loads [loads_through [$port getNet] SI]
    set length 0
    set last ""
    while {[llength $loads] == 1} {
        set inst [lindex $loads 0]
        if {[dict exists $on_chain $inst]} {
            fail "chain $chain loops at [$inst getName]"
            incr chain_faults
            break
        }
        dict set on_chain $inst $chain
        if {[dict get $flops $inst] ne $domain} {
            if {$chain_faults < 5} { fail "chain $chain holds [$inst getName] of [dict get $flops $inst]" }
            incr chain_faults
        }
        incr length
        set last $inst
        set loads [loads_through [[$inst findITerm QN] getNet] SI]
    }
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
        fail "chain $chain does not reach scan_out\[$chain\]"
        incr chain_faults
    } else {
        set source [driver_of [[$last findITerm D] getNet]]
        if {$source ne "" && [dict exists $flops [$source getInst]] && [dict get $flops [$source getInst]] ne $domain} {
            fail "chain $chain ends on the synchronizer stage [$last getName]"
            incr chain_faults
        }
    }
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {[dict size $on_chain] != [dict size $flops]} {
    fail "[expr {[dict size $flops] - [dict size $on_chain]}] scan flops are on no chain"
} elseif {$spread > 1} {
    fail "clk chains unbalanced: $core_lengths"
} elseif {!$chain_faults} {
    pass "16 chains, lengths $lengths, each in its domain"
}

set enabled [llength [loads_through [[$block findBTerm scan_en] getNet] SE]]
if {$enabled != [dict size $flops]} {
    fail "scan_en reaches $enabled of [dict size $flops] scan flops"
} else {
    pass "scan_en reaches every scan flop"
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set config [read [open $::env(FLOW_DIR)/config.mk]]
regexp {MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> low
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> high
if {$low ne "M2" || $high ne "M7"} {
    fail "signal layers $low to $high"
} else {
    pass "signal layers $low to $high"
}

set supply_layers {}
set on_reserved 0
set reserved [reserved_tracks]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
                dict incr supply_layers [lindex $layers 0]
            }
            if {$::reserved_layer ni $layers} continue
            foreach x $reserved {
                if {$x >= [$box xMin] && $x <= [$box xMax]} {
                    incr on_reserved
                    break
                }
            }
        }
    }
}
foreach layer {M8 M9} {
    if {![dict exists $supply_layers $layer]} { fail "no supply straps on $layer" }
}
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::reserved_layer]]
if {[$grid getNumGridPatternsX] != $::reserved_every - 1} {
    fail "$::reserved_layer tracks are not reserved one in $::reserved_every"
} elseif {$on_reserved} {
    fail "$on_reserved supply shapes lie on reserved $::reserved_layer tracks"
} else {
    pass "supply on [dict keys $supply_layers], one $::reserved_layer track in $::reserved_every kept clear"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
