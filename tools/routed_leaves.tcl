# ------------------------------------------------------------------------------
# routed_leaves.tcl : far clock leaves mended, as an ECO on the routed,
# extracted layout
# ------------------------------------------------------------------------------
# Two structures of the tree builder set the latest clock arrivals (run 031,
# trial G, and run 032, trials I and J):
#   - a register that the placer put far from the other loads of its clock
#     gate gets a leaf of its own at the end of a long wire; that wire's
#     resistance sets its delay, and it came 3.4 ps after every other pin at
#     SS; neither a larger leaf nor a larger parent made it earlier;
#   - a leaf left far from the centre of its registers drives them over long
#     wires, whose delay falls less from SS to FF than the cells' does; the 37
#     registers of one BUFx24 leaf, 15.4 um off their centre, came 4.5 ps
#     after every other register at FF.
# Here each such leaf is mended, in the order of the database, up to
# LEAF_TRIM_ROUNDS of them:
#   - a leaf that drives one register alone, at the end of a wire longer than
#     LONE_LEAF_REACH um from its parent, behind a clock gate, gets a copy of
#     that gate beside it (same cell, same enable and test inputs), clocked
#     from one of the LEAF_BRANCH_TRIES nearest nets of the free tree on which
#     the tree builder hung clock gates; the net with which the register
#     arrives nearest the registers' mean is kept;
#   - a leaf of two registers or more, more than LEAF_CENTRE_LIMIT um from
#     their centre, is split in two: a copy of it on the same input drives the
#     half of its registers that k-means puts apart, and each stands at its
#     half's centre.
# Legalization places the new and moved cells with every other cell locked,
# and their nets are routed again. A mend is kept only if the skew of clk, as
# check-clock defines it (report of the clock latency, derates left out), on
# this session's extraction with the kit's rules, rises at neither the slow
# nor the fast corner by more than LEAF_TRIM_SLACK ps, and the worst hold
# slack, derates included, stays at LEAF_TRIM_HOLD ps or more; otherwise the
# layout and its wiring are taken back. This session's extraction ranks the
# latest pins otherwise than OpenRCX does (run 032), so the mends follow the
# structures above, and the reading only guards against a loss. The function
# is unchanged: a gate copy gates the same clock with the same enable, and a
# leaf copy is a buffer.

# {skew latest-pin} at a corner, with the derates of the constraints left out
# for the reading alone
proc leaf_trim_read {corner} {
    begin_trial
    unset_timing_derate
    with_output_to_variable text { report_clock_latency -clocks clk -corner $corner -digits 3 }
    end_trial -undo
    set rise [string range $text [string first "rise -> rise" $text] end]
    if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*\n\s*(-?[\d.]+)\s+skew} $rise -> early late skew]} {
        utl::error FLW 951 "no latency of clk at $corner in the report:\n$text"
    }
    if {![regexp {\n\s+-?[\d.]+\s+network latency\s+(\S+)\s*\n-+} $rise -> latest]} {
        utl::error FLW 954 "no latest pin of clk at $corner in the report:\n$text"
    }
    return [list $skew $latest]
}

proc leaf_trim_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -exact -for_timing
}

proc leaf_trim_centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach it $iterms {
        set box [[$it getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc leaf_trim_place {inst centre} {
    set master [$inst getMaster]
    lassign $centre cx cy
    $inst setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
}

# two groups of the register pins by k-means along their longer span
proc leaf_trim_halves {iterms} {
    set points [lmap it $iterms { leaf_trim_centre [list $it] }]
    set xs [lsort -real [lmap p $points { lindex $p 0 }]]
    set ys [lsort -real [lmap p $points { lindex $p 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set a [lindex $sorted 0]
    set b [lindex $sorted end]
    for {set round 0} {$round < 20} {incr round} {
        set ga {}
        set gb {}
        foreach it $iterms p $points {
            set da [expr {abs([lindex $p 0] - [lindex $a 0]) + abs([lindex $p 1] - [lindex $a 1])}]
            set db [expr {abs([lindex $p 0] - [lindex $b 0]) + abs([lindex $p 1] - [lindex $b 1])}]
            if {$da <= $db} { lappend ga $it } else { lappend gb $it }
        }
        if {![llength $ga] || ![llength $gb]} break
        set a [leaf_trim_centre $ga]
        set b [leaf_trim_centre $gb]
    }
    return [list $ga $gb]
}

# {gate port} above a tree cell: the first clock gate on the way to the root
# ("" where there is none) and the clock port at the root
proc leaf_trim_root {inst} {
    set gate ""
    for {set depth 0} {$depth < 40} {incr depth} {
        set input ""
        foreach it [$inst getITerms] {
            if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} {
                set input [$it getNet]
            }
        }
        if {$input eq ""} { return [list $gate ""] }
        set driver ""
        foreach it [$input getITerms] {
            if {[$it isOutputSignal]} { set driver $it }
        }
        if {$driver eq ""} {
            set port ""
            foreach bterm [$input getBTerms] { set port [$bterm getName] }
            return [list $gate $port]
        }
        set inst [$driver getInst]
        if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} { set gate $inst }
    }
    return [list $gate ""]
}

# {distance net} of the nets of the free clk tree that drive clock gates,
# nearest first, by their driver's place
proc leaf_trim_gate_nets {x y} {
    set near {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set out ""
        foreach it [$inst getITerms] {
            if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { set out [$it getNet] }
        }
        if {$out eq "" || [$out getSigType] ne "CLOCK"} continue
        set gates 0
        foreach it [$out getITerms] {
            if {![$it isOutputSignal] && [string match ICG* [[[$it getInst] getMaster] getName]]} { incr gates }
        }
        if {!$gates} continue
        lassign [leaf_trim_root $inst] gate port
        if {$gate ne "" || $port ne "clk"} continue
        lassign [leaf_trim_centre [list [lindex [$inst getITerms] 0]]] dx dy
        lappend near [list [expr {abs($dx - $x) + abs($dy - $y)}] $out]
    }
    return [lsort -real -index 0 $near]
}

# the mean latest arrival at the registers of clk, and the register pin's own
# at the slow corner, derates left out
proc leaf_trim_mean {pin} {
    begin_trial
    unset_timing_derate
    set times {}
    foreach register [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"] {
        set time [get_property $register arrival_max_rise]
        if {$time ne "" && $time < 1e20} { lappend times $time }
    }
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    end_trial -undo
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early own] != 2} {
        utl::error FLW 958 "no arrival of clk at [get_full_name $pin] in the report:\n$text"
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $own]
}

# legalize the named cells with every other cell locked, and route again
proc leaf_trim_legalize {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $cells { $inst setPlacementStatus PLACED }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 0
}

# a copy of the gate beside the leaf, clocked from net, driving the leaf alone
proc leaf_trim_branch {leaf input gate net name} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach p {ENA SE} {
        set from [[$gate findITerm $p] getNet]
        if {$from ne "NULL"} { [$copy findITerm $p] connect $from }
    }
    [$copy findITerm CLK] connect $net
    set branch [odb::dbNet_create $block "${name}_gclk"]
    $branch setSigType CLOCK
    [$copy findITerm GCLK] connect $branch
    $input disconnect
    $input connect $branch
    set box [$leaf getBBox]
    $copy setLocation [expr {[$box xMin] - [[$copy getMaster] getWidth]}] [$box yMin]
    leaf_trim_legalize [list $copy]
}

# {input sinks} of a register leaf: its input pin and the register clock pins
# that it drives, or "" for a cell that is no such leaf
proc leaf_trim_leaf {leaf} {
    set master [[$leaf getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
    set input ""
    set net ""
    foreach it [$leaf getITerms] {
        if {[$it getNet] eq "NULL"} continue
        if {[$it isInputSignal]} { set input $it }
        if {[$it isOutputSignal]} { set net [$it getNet] }
    }
    if {$input eq "" || $net eq "" || [$net getSigType] ne "CLOCK"} { return "" }
    set sinks {}
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set master [[$it getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} { return "" }
        lappend sinks $it
    }
    if {![llength $sinks]} { return "" }
    return [list $input $sinks]
}

# the mend that a leaf needs, {branch wire gate} or {split offset}, or ""
proc leaf_trim_need {leaf} {
    set dbu [[ord::get_db_block] getDefUnits]
    set found [leaf_trim_leaf $leaf]
    if {$found eq ""} { return "" }
    lassign $found input sinks
    set parent ""
    foreach it [[$input getNet] getITerms] {
        if {[$it isOutputSignal]} { set parent [$it getInst] }
    }
    lassign [leaf_trim_centre [list [lindex [$leaf getITerms] 0]]] lx ly
    if {[llength $sinks] == 1} {
        if {$parent eq ""} { return "" }
        lassign [leaf_trim_centre [list [lindex [$parent getITerms] 0]]] px py
        set wire [expr {(abs($lx - $px) + abs($ly - $py)) / $dbu}]
        set gate [lindex [leaf_trim_root $leaf] 0]
        if {$wire > $::env(LONE_LEAF_REACH) && $gate ne ""} { return [list branch $wire $gate] }
        return ""
    }
    lassign [leaf_trim_centre $sinks] cx cy
    set off [expr {(abs($cx - $lx) + abs($cy - $ly)) / $dbu}]
    if {$off > $::env(LEAF_CENTRE_LIMIT)} { return [list split $off] }
    return ""
}

proc leaf_trim_round {round leaf need} {
    set block [ord::get_db_block]
    lassign [leaf_trim_leaf $leaf] input sinks
    lassign [leaf_trim_centre [list [lindex [$leaf getITerms] 0]]] lx ly
    if {[lindex $need 0] eq "branch"} {
        lassign $need -> wire gate
        # a branch from each of the nearest gate nets, the best one kept
        set sta_pin [sta::db_to_sta_pin [lindex $sinks 0]]
        set name "[$gate getName]_branch$round"
        set best ""
        set best_gap 1e30
        foreach candidate [lrange [leaf_trim_gate_nets $lx $ly] 0 [expr {$::env(LEAF_BRANCH_TRIES) - 1}]] {
            set net [lindex $candidate 1]
            begin_trial
            leaf_trim_branch $leaf $input $gate $net $name
            leaf_trim_extract
            lassign [leaf_trim_mean $sta_pin] mean own
            end_trial -undo
            set gap [expr {abs($own - $mean)}]
            utl::info FLW 959 [format "%s from %s: %.1f ps, %.1f ps from the registers' mean" \
                $name [$net getName] $own $gap]
            if {$gap < $best_gap} { set best $net; set best_gap $gap }
        }
        if {$best eq ""} { return "" }
        leaf_trim_branch $leaf $input $gate $best $name
        return [format "%s, %.1f um from its parent, given a copy of %s clocked from %s" \
            [$leaf getName] $wire [$gate getName] [$best getName]]
    }

    global_route -start_incremental
    lassign [leaf_trim_halves $sinks] ga gb
    set name "[$leaf getName]_split$round"
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    foreach it [$leaf getITerms] {
        if {[$it isOutputSignal]} { [$copy findITerm [[$it getMTerm] getName]] connect $out }
    }
    foreach it $gb {
        $it disconnect
        $it connect $out
    }
    leaf_trim_place $leaf [leaf_trim_centre $ga]
    leaf_trim_place $copy [leaf_trim_centre $gb]
    leaf_trim_legalize [list $leaf $copy]
    return [format "%s, %.1f um from its registers' centre, split into %d and %d registers" \
        [$leaf getName] [lindex $need 1] [llength $ga] [llength $gb]]
}

proc leaf_trim {} {
    set needs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set need [leaf_trim_need $inst]
        if {$need ne ""} { lappend needs $inst $need }
    }
    if {![llength $needs]} {
        utl::info FLW 955 "clock leaf mends: no lone register over $::env(LONE_LEAF_REACH) um and no leaf over $::env(LEAF_CENTRE_LIMIT) um off its registers' centre"
        return
    }
    leaf_trim_extract
    set reads [dict create]
    foreach corner {slow fast} { dict set reads $corner [leaf_trim_read $corner] }
    set round 0
    foreach {leaf need} $needs {
        if {[incr round] > $::env(LEAF_TRIM_ROUNDS)} break
        begin_trial
        set what [leaf_trim_round $round $leaf $need]
        if {$what eq ""} {
            end_trial -undo
            continue
        }
        leaf_trim_extract
        set after [dict create]
        foreach c {slow fast} { dict set after $c [leaf_trim_read $c] }
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set verdict [format "skew at slow and fast %.1f and %.1f ps, was %.1f and %.1f ps, worst hold %.1f ps" \
            [lindex [dict get $after slow] 0] [lindex [dict get $after fast] 0] \
            [lindex [dict get $reads slow] 0] [lindex [dict get $reads fast] 0] $hold]
        set worse [expr {$hold < $::env(LEAF_TRIM_HOLD)}]
        foreach c {slow fast} {
            if {[lindex [dict get $after $c] 0] > [lindex [dict get $reads $c] 0] + $::env(LEAF_TRIM_SLACK)} { set worse 1 }
        }
        if {!$worse} {
            end_trial -keep
            set reads $after
            utl::info FLW 956 "clock leaf mend $round: $what; kept, $verdict"
        } else {
            end_trial -undo
            leaf_trim_extract
            utl::info FLW 957 "clock leaf mend $round: $what; taken back, $verdict"
        }
    }
}

leaf_trim
