# ============================================================
# congestion.tcl  Global-route congestion map of the tree stage
# ============================================================

# The layout tool's database cannot be read here, so openroad routes the
# tree stage's DEF again with the layer room of global_route.tcl.
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -congestion_iterations 30 -allow_congestion

# Whole die, then the north pin band and the coefficient store's channel
set heat {{Heat Maps/Routing Congestion} true}
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 3.0 -display_option $heat $::env(PICTURE_DIR)/congestion.png
save_image -area {0 1300 500 1772} -resolution 0.5 -display_option $heat $::env(PICTURE_DIR)/congestion_north_pins.png
save_image -area {0 150 1100 600} -resolution 1.0 -display_option $heat $::env(PICTURE_DIR)/congestion_store.png
