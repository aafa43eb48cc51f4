# ------------------------------------------------------------------------------
# congestion_picture.tcl : global-route congestion map of a DEF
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

# OpenROAD's own global route of this design takes over ten minutes, so the map
# is the RUDY estimate of wire demand from the pins and nets as placed.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true

# the router's own overflow, as markers over the estimate
if {[file size $::env(CONGESTION_REPORT)]} {
    set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] overflow $::env(CONGESTION_REPORT)]
    gui::select_marker_category $overflow
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
save_image -area $area -width $width $::env(IMAGE)
