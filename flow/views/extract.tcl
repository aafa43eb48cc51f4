# ------------------------------------------------------------------------------
# extract.tcl : parasitics of the routed block with OpenRCX
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_lef $platform/lef/$ram.lef
}

# a library sets the command units that the via resistances are given in
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*]] 0]
read_def $::env(VIEWS_DEF)

# The rules hold no via resistance, so the kit's values are set first.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_OUT)
