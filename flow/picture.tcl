# ------------------------------------------------------------------------------
# picture.tcl : image of a placed or routed DEF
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

# cells and pins over the supply grid, which would hide them
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true

# The window has no size offscreen, so the area and width are given.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
save_image -area $area -width $width $::env(IMAGE)
