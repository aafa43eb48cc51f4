# ------------------------------------------------------------------------------
# pdn.tcl : rails, M5 straps, M8/M9 mesh and macro pins
# ------------------------------------------------------------------------------

source $::env(TECH_RESERVE)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap positions
# ------------------------------------------------------------------------------

# M5 straps climb to M8 through via stacks whose M7 landings must stay clear
# of the reserved tracks, spacing included. The stack lands on M7 at the
# strap's west edge, so that edge is put on the first kept track after a
# reserved one. Centred between two reserved tracks, the landings came 20 nm
# from a reserved track's wire, inside its spacing.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set core_x [[$block getCoreArea] xMin]
set reserved [reserved_tracks]
set period [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set strap_width   0.12
set strap_pairs   28
foreach track $reserved {
    if {$track > $core_x} break
}
set m5_offset  [expr {double($track + $period / $::reserved_every - $core_x) / $dbu}]
set m5_pitch   [expr {2.0 * $strap_pairs * $period / $dbu}]
set m5_spacing [expr {$strap_pairs * $period / double($dbu) - $strap_width}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset \
    -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0

# ------------------------------------------------------------------------------
# Straps at the rows' ends beside the macros
# ------------------------------------------------------------------------------

# The M1 and M2 rails, 18 nm wide, run 70 and 46 ohm/um, so a row's cells
# draw their current from the nearest straps. A row that ends at a macro's
# halo is fed from one side only, and with one strap of each net every
# 10.75 um the VSS rails at column A's east edge ran 7.8 um to their first
# strap: the cells there dropped 3.08% of the supply at sign-off against 3%
# (run 034). Where a row ends at a macro and a net's nearest strap on the
# row's side lies more than edge_stub um from that end, the net gets one
# strap more, centred within edge_stub um of the end, on the straps' landing
# grid and at least edge_gap um from every other strap.
set edge_stub 3.0
set edge_gap  0.6
set core      [$block getCoreArea]
set grid0     [expr {$core_x + round($m5_offset * $dbu)}]
set width     [expr {round($strap_width * $dbu)}]
set straps    [dict create VSS {} VDD {}]
for {set x $grid0} {$x < [$core xMax]} {incr x [expr {2 * $strap_pairs * $period}]} {
    dict lappend straps VSS $x
    dict lappend straps VDD [expr {$x + $strap_pairs * $period}]
}
set ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$core xMin]} { lappend ends [list [$box xMin] 1] }
    if {[$box xMax] < [$core xMax]} { lappend ends [list [$box xMax] -1] }
}
set edge_straps 0
foreach end [lsort -unique $ends] {
    lassign $end x side
    foreach net {VSS VDD} {
        set stub 1e30
        foreach p [dict get $straps $net] {
            set d [expr {$side * ($p + $width / 2.0 - $x)}]
            if {$d >= 0 && $d < $stub} { set stub $d }
        }
        if {$stub <= $edge_stub * $dbu} continue
        set all [concat {*}[dict values $straps]]
        set best ""
        set best_gap 0
        set n0 [expr {int(floor(($x - $grid0 - $edge_stub * $dbu) / double($period)))}]
        set n1 [expr {int(ceil(($x - $grid0 + $edge_stub * $dbu) / double($period)))}]
        for {set n $n0} {$n <= $n1} {incr n} {
            set q [expr {$grid0 + $n * $period}]
            set d [expr {$side * ($q + $width / 2.0 - $x)}]
            if {$d < $width / 2.0 || $d > $edge_stub * $dbu} continue
            set gap 1e30
            foreach p $all { set gap [expr {min($gap, abs($p - $q) - $width)}] }
            if {$gap >= $edge_gap * $dbu && $gap > $best_gap} { set best $q; set best_gap $gap }
        }
        if {$best eq ""} {
            utl::error FLW 961 [format "no place for a %s strap within %.1f um of the row end at x = %.3f um" \
                $net $edge_stub [expr {double($x) / $dbu}]]
        }
        add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $m5_pitch -number_of_straps 1 \
            -offset [expr {double($best - $core_x) / $dbu}] -nets $net
        dict lappend straps $net $best
        incr edge_straps
        utl::info FLW 962 [format "%s strap at x = %.3f um for the row end at %.3f um, whose nearest was %.1f um away" \
            $net [expr {double($best) / $dbu}] [expr {double($x) / $dbu}] [expr {$stub / $dbu}]]
    }
}
utl::info FLW 963 "$edge_straps straps added at the rows' ends beside the macros"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# A stack under a full M8 strap leaves an M6 patch 1.5 um tall, where the
# deck allows M6 640 nm, so each stack takes seven rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# the core M5 straps cross every SRAM's M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} \
    -orient {R0 R180 MX MY}
add_pdn_connect -grid sram -layers {M4 M5}
