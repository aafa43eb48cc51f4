# ------------------------------------------------------------------------------
# write_netlist.tcl : a stage's netlist without the scan outputs
# ------------------------------------------------------------------------------

# The RTL ties scan_out low and the stitch drives it, so those ports are left
# out of the functional comparison.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
