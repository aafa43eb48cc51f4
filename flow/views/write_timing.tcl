# ------------------------------------------------------------------------------
# write_timing.tcl : Liberty model of the block at one corner
# ------------------------------------------------------------------------------

set corner   $::env(VIEWS_CORNER)
set platform $::env(PLATFORM_DIR)
set rams     {fakeram7_64x256 fakeram7_256x256 fakeram_256x128}

# ------------------------------------------------------------------------------
# Design at the corner
# ------------------------------------------------------------------------------

# One corner a session, since with several loaded a model takes the slow
# corner's clock-to-output delays.
read_db $::env(VIEWS_DB)
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
        read_liberty [lindex [lsearch -all -inline -not $found *250407*] 0]
    }
}

# the SRAM views last, since the first library sets the units of the SDC
foreach ram $rams {
    read_liberty $platform/lib/NLDM/$ram.lib
}
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The model counts the clock port's driving cell into every arc, so the view
# is written from a copy of the SDC without the driver on the inputs.
set channel [open $::env(VIEWS_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} {
    utl::error FLW 940 "no set_driving_cell to leave out of $::env(VIEWS_SDC)"
}
set sdc $::env(VIEWS_WORK)/model_$corner.sdc
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel

set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

set library ldpc_codec_[string tolower $corner]
set model $::env(VIEWS_WORK)/$library.lib
write_timing_model -library_name $library -cell_name ldpc_codec $model

set channel [open $model]
set body [read $channel]
close $channel
set channel [open $::env(VIEWS_OUT) w]
puts $channel "/*
 * ldpc_codec at $corner, extracted from the routed layout 6_final in mode func
 * with both clocks, clk and pclk.
 *
 * The SRAM macros inside (fakeram7_64x256, fakeram7_256x256, fakeram_256x128)
 * have typical-corner Liberty views only. Every arc through an SRAM rests on
 * that typical timing at this corner as well, with the block's 10% derate on
 * the SRAMs against 5% on the cells.
 *
 * Setup and hold arcs include the block's derates and its clock tree. The
 * inputs carry no driving cell. Parasitics:
 * $::env(VIEWS_SPEF_SOURCE).
 */"
puts -nonewline $channel $body
close $channel
