# ------------------------------------------------------------------------------
# clone_gates.tcl : a copy of each wide clock gate for each region of its loads
# ------------------------------------------------------------------------------
# A clock gate whose registers lie far apart drives one long subtree from
# wherever the placer put the gate, and its farthest registers set the latest
# clock arrivals of the block (run 026). Each gate's loads are split into as
# many regions as CLONE_SPAN um fits into the span of their locations, in x
# times y, by k-means, with at least 16 loads a region. The gate moves to the
# centre of the first region, and each other region gets a copy with the same
# clock, enable and test inputs at its centre. The legalization after the
# tree places them. Each copy is the same cell on the same inputs, so the
# function is unchanged; the equivalence check reads the placed netlist,
# before the copies.

set span_limit $::env(CLONE_SPAN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc kmeans {points k} {
    # points: {x y ...}, k centres seeded along the longer axis
    set n [expr {[llength $points] / 2}]
    set xs {}; set ys {}
    foreach {x y} $points { lappend xs $x; lappend ys $y }
    set sx [lsort -real $xs]; set sy [lsort -real $ys]
    set wide [expr {[lindex $sx end] - [lindex $sx 0] >= [lindex $sy end] - [lindex $sy 0]}]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
        set j [expr {int(($i + 0.5) * $n / $k)}]
        set order [lsort -real -index [expr {$wide ? 0 : 1}] [lmap {x y} $points {list $x $y}]]
        lappend centres {*}[lindex $order $j]
    }
    for {set round 0} {$round < 25} {incr round} {
        set sum {}
        for {set i 0} {$i < $k} {incr i} { lappend sum 0.0 0.0 0 }
        set labels {}
        foreach {x y} $points {
            set best 0; set bestd 1e30
            for {set i 0} {$i < $k} {incr i} {
                set d [expr {abs($x - [lindex $centres [expr {2*$i}]]) + abs($y - [lindex $centres [expr {2*$i+1}]])}]
                if {$d < $bestd} { set bestd $d; set best $i }
            }
            lappend labels $best
            lset sum [expr {3*$best}] [expr {[lindex $sum [expr {3*$best}]] + $x}]
            lset sum [expr {3*$best+1}] [expr {[lindex $sum [expr {3*$best+1}]] + $y}]
            lset sum [expr {3*$best+2}] [expr {[lindex $sum [expr {3*$best+2}]] + 1}]
        }
        for {set i 0} {$i < $k} {incr i} {
            set c [lindex $sum [expr {3*$i+2}]]
            if {$c > 0} {
                lset centres [expr {2*$i}] [expr {[lindex $sum [expr {3*$i}]] / $c}]
                lset centres [expr {2*$i+1}] [expr {[lindex $sum [expr {3*$i+1}]] / $c}]
            }
        }
    }
    return [list $labels $centres]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach inst $gates {
    set master [$inst getMaster]
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}; set points {}
    foreach it [$net getITerms] {
        if {$it eq [$inst findITerm GCLK]} continue
        lassign [[$it getInst] getLocation] x y
        lappend loads $it; lappend points [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }
    if {[llength $loads] < 16} continue
    set xs [lsort -real [lmap {x y} $points {set x}]]
    set ys [lsort -real [lmap {x y} $points {set y}]]
    set k [expr {int(ceil(([lindex $xs end] - [lindex $xs 0]) / $span_limit)) * int(ceil(([lindex $ys end] - [lindex $ys 0]) / $span_limit))}]
    set k [expr {min($k, [llength $loads] / 16)}]
    if {$k < 2} continue
    lassign [kmeans $points $k] labels centres
    for {set i 1} {$i < $k} {incr i} {
        set name "[$inst getName]_copy$i"
        set copy [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
            set from [[$inst findITerm $pin] getNet]
            if {$from ne "NULL"} { [$copy findITerm $pin] connect $from }
        }
        set out [odb::dbNet_create $block "[$net getName]_copy$i"]
        [$copy findITerm GCLK] connect $out
        foreach it $loads label $labels {
            if {$label == $i} {
                $it disconnect
                $it connect $out
            }
        }
        $copy setLocation [expr {int([lindex $centres [expr {2*$i}]] * $dbu)}] [expr {int([lindex $centres [expr {2*$i+1}]] * $dbu)}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    # the first region keeps the gate, moved to its centre
    $inst setLocation [expr {int([lindex $centres 0] * $dbu)}] [expr {int([lindex $centres 1] * $dbu)}]
    utl::info FLW 921 "[$inst getName]: [llength $loads] loads in $k regions"
}
utl::info FLW 920 "$copies clock gate copies for regions of $span_limit um"
