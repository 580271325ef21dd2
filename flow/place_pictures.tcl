read_db $::env(RESULTS_DIR)/3_place.odb

# CONGESTION
source $::env(FASTROUTE_TCL)
global_route -allow_congestion

# PICTURES
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -width 600 $::env(REPORTS_DIR)/3_place_cells.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 600 $::env(REPORTS_DIR)/3_place_congestion.png
