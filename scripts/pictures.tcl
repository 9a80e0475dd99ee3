# Layout pictures
source flow/settings.tcl
source flow/load.tcl
set_thread_count $groute_threads

read_db $build_dir/final.odb
read_corners
read_wire_model
set picture_dir $build_dir/pictures
file mkdir $picture_dir
# About 2,000 pixels across the die, the least at which the cells are drawn
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 2000.0}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

# Save the routed layout
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::fit
save_image -area $area -resolution $resolution $picture_dir/layout.png
puts "pictures: wrote $picture_dir/layout.png"

# Save the placement alone
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $area -resolution $resolution $picture_dir/placement.png
puts "pictures: wrote $picture_dir/placement.png"

# Route globally again, since the router's grid is not kept in the database
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# Save the routing congestion map over the placement
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -resolution $resolution $picture_dir/congestion.png
puts "pictures: wrote $picture_dir/congestion.png"
exit
