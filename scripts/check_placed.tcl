# ------------------------------------------------------------------------------
# check_placed.tcl : legal placement, macros and supply connections
# ------------------------------------------------------------------------------
# The placed DEF and the kit are named in the environment (see the make target).

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_lef $platform/lef/$ram.lef
}
read_def $::env(CHECK_PLACED_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fail "standard cells not legally placed: $message"
}

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
    fail "$unplaced instances not placed"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 14} {
    fail "[llength $macros] macros, 14 expected"
}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set iterm [$inst findITerm [$mterm getName]]
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || ![$net isSpecial]} {
            incr open
            if {$open <= 10} {
                puts "  [$inst getName]/[$mterm getName] on no supply net"
            }
        }
    }
}
if {$open > 0} {
    fail "$open supply pins on no supply net"
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        fail "no supply net $name"
    } elseif {[catch {check_power_grid -net $name} message]} {
        fail "supply net $name is not in one piece: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: placement, macros and supplies pass"
