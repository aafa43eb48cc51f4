# ------------------------------------------------------------------------------
# write_netlist.tcl : final netlist of the block for timing
# ------------------------------------------------------------------------------

read_db $::env(VIEWS_DB)

# Fillers, decaps and taps carry no signal, so they stay in the layout only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr left_out }
}
puts "views: $left_out physical-only instances of [llength $physical] masters left out"
write_verilog -remove_cells $physical $::env(VIEWS_OUT)
