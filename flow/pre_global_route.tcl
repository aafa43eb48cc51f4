# ------------------------------------------------------------------------------
# pre_global_route.tcl : layer capacity and repair margin for global routing
# ------------------------------------------------------------------------------

source $::env(TECH_MARGINS)
source $::env(TECH_RESERVE)
set ::env(SETUP_SLACK_MARGIN) $::stage_setup_margin(grt)

# Over the macros M6 is the only horizontal layer, and at the west edge of
# column B it carries the buses from column C on top of column B's own pin
# nets. Its runs there are long and straight and need little reserve, so M6
# keeps nearly all its tracks and M4 most of them. The lanes' vertical wires
# meet the check-state buses near y = 85 um, so M3 and M5 give up less too.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# The top level's wires on the reserved tracks are stood in for by obstructions
# of their width, so that the router keeps its spacing from them, via landings
# included. They come after the grid, whose via stacks they would otherwise
# stop, and the final report removes them before the DEF is written.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::reserved_layer]
set half  [expr {[$layer getWidth] / 2}]
set die   [$block getDieArea]
foreach x [reserved_tracks] {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
}
utl::info FLW 903 "[llength [reserved_tracks]] reserved $::reserved_layer tracks held by obstructions"
