# ------------------------------------------------------------------------------
# scan_swap.tcl : every plain flop becomes its scan twin
# ------------------------------------------------------------------------------

source $::env(TECH_SCAN_TWINS)

# The twin has two more pins than the flop, which swapMaster refuses, so each
# flop is replaced by a new instance of the same name and connections.
set db    [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::non_scan_flops || [string match $::env(SCAN_KEEP_PLAIN) [$inst getName]]} {
        incr kept
        continue
    }
    if {![info exists ::scan_twin($master)]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster $::scan_twin($master)] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    $twin setLocation {*}$location
    $twin setOrient $orient
    $twin setPlacementStatus $status
    incr swapped
}
utl::info FLW 940 "$swapped flops swapped to scan twins, $kept synchronizer flops left plain"
