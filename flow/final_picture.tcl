read_db $::env(RESULTS_DIR)/6_final.odb

# The routed layout without wires, with the units in colour, so that the macro columns, the lanes' slices, the
# pass-through band and the ECO corridor (bottom left, empty) can be told apart: lanes 0, 2, 4 and 6 in group 0,
# lanes 1, 3, 5 and 7 in group 1, the pass-through unit in group 2, egress in 3, ingress in 4, the slot table in 5,
# and the classifier, rewrite and communicator table in 6. Other cells are grey.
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
foreach {group patterns} {
  0 {g_lane?\\[0?\\]* g_lane?\\[2?\\]* g_lane?\\[4?\\]* g_lane?\\[6?\\]*}
  1 {g_lane?\\[1?\\]* g_lane?\\[3?\\]* g_lane?\\[5?\\]* g_lane?\\[7?\\]*}
  2 {u_passthrough*}
  3 {u_egress*}
  4 {u_ingress*}
  5 {u_slot_table*}
  6 {u_classifier* u_rewrite* u_comm_table*}
} {
  # Names hold a backslash before each bracket, which the ? before it matches; the doubled backslashes above are
  # halved when the list is read.
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}
gui::clear_selections
save_image -area $area -width 800 $::env(REPORTS_DIR)/6_final_layout.png
