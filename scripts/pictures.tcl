# Layout pictures
source flow/settings.tcl
source flow/load.tcl
set_thread_count $groute_threads

read_db $build_dir/5_place.odb
read_corners
read_wire_model
set picture_dir runs/pictures
set picture_width 1400

# Save the placed layout
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::fit
gui::save_image -width $picture_width $picture_dir/placement.png
puts "pictures: wrote $picture_dir/placement.png"

# Route globally again, since the router's grid is not kept in the database
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# Save the routing congestion map over the placement
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::save_image -width $picture_width $picture_dir/congestion.png
puts "pictures: wrote $picture_dir/congestion.png"
exit
