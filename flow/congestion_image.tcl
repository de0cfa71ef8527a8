# ============================================================================
# congestion_image.tcl : global-route congestion map of a routed stage
# ============================================================================
# Run headless from the project's root (make congestion-image):
#   QT_QPA_PLATFORM=offscreen CAU_GRT_ODB=build/flow/results/asap7/cau/base/5_1_grt.odb \
#     CAU_IMAGE=OUT.png openroad -gui -no_splash -threads 2 flow/congestion_image.tcl
# Global routing is run again on the database with the flow's layers and
# adjustments (flow/grt_pre.tcl), since a database keeps no usage map, and
# the router's congestion heat map is saved over the layout.
foreach name {CAU_GRT_ODB CAU_IMAGE} {
  if {![info exists ::env($name)]} {
    puts stderr "congestion_image: set $name"
    exit 2
  }
}
read_db $::env(CAU_GRT_ODB)
source flow/grt_pre.tcl
global_route -congestion_iterations 30
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 2400 $::env(CAU_IMAGE)
exit 0
