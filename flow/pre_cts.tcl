# ------------------------------------------------------------------------------
# pre_cts.tcl : clock gates copied by region, and the estimates of the tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] clone_gates.tcl]

# the tool's own settings for the estimates of the clock wires, where the flow
# names them
if {[info exists ::env(CTS_ESTIMATES_TCL)]} {
    source $::env(CTS_ESTIMATES_TCL)
}
