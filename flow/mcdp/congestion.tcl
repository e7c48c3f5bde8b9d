read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# GLOBAL ROUTE
# The placed top is routed again here, because only the session that routed
# it can draw its congestion. One round of rip-up shows where the wires
# crowd; the place step's own routing gives the figures.
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_iterations 1 -verbose

# PICTURES
# One picture a layer, for the layers that the top has over the partitions
# (M6, M7) and the one that the register files block (M4); the partitions
# block M1 to M5, so a sum over all layers shows them full. Cells and macros are drawn
# under the congestion; supply wires and rails are hidden.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Heat Maps/Routing Congestion" true]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_heatmap Routing ShowLegend 1
foreach layer {M6 M4 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  save_image -area $area -resolution [expr {[lindex $area 2] / 1600.0}] {*}$options \
    [file rootname $::env(PICTURE)]_$layer.png
}
