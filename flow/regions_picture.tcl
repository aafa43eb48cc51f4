# ------------------------------------------------------------------------------
# regions_picture.tcl : placed cells coloured by unit, without wires
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_lef $platform/lef/$ram.lef
}
read_def $::env(STAGE_DEF)

gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# Only registers, clock gates and macros keep their unit in their names, so
# they mark the regions. One highlight group for each unit or group of units.
set groups {
    0 {u_decoder.g_lane*}
    1 {u_decoder.u_shifter.*}
    2 {u_decoder.u_check_state.* u_decoder.u_v2c_buffer.*}
    3 {u_decoder.u_posterior.* u_decoder.u_llr_map.* u_decoder.u_output.*}
    4 {u_decoder.u_sequencer.*}
    5 {u_encoder.*}
    6 {u_cfg.*}
}
foreach {group patterns} $groups {
    foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
    }
}
gui::clear_selections

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
save_image -area $area -width $width $::env(IMAGE)
