# ------------------------------------------------------------------------------
# post_floorplan.tcl : scan swap, pins and reserved tracks
# ------------------------------------------------------------------------------

set here [file dirname [info script]]
source $here/scan_swap.tcl
source $here/pins.tcl

source $::env(TECH_RESERVE)
reserve_tracks
