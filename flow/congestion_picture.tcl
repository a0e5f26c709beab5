# ============================================================================
# congestion_picture.tcl: routing congestion of the global route
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $backend_thread_count
read_db $build_dir/groute.odb

# The heat map reads the global router's own grid, so the routes are made
# again here with the settings of groute.tcl
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_passes -allow_congestion

gui::set_heatmap Routing GridX 20
gui::set_heatmap Routing GridY 20
save_image -width 800 \
  -display_option {Layers/* false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $::env(PICTURE)
