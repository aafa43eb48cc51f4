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
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0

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
