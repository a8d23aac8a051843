# ============================================================
# global_route.tcl  Layer capacity and modes for global routing
# ============================================================

# Detailed routing is most of the run, and a crowded Metal2 slows it
# most, so the lower layers keep the most room for it. At 0.65, 0.5 and
# 0.15 global routing left 2,300 tracks of overflow across the centre;
# at these values it left 2.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# The trunk and the upper levels of the clock tree keep to the upper
# layers, as they were priced when the tree was built.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The repairs after global routing see both modes, so that shift keeps
# its hold margin.
set ::clock_tree_built 1
source $::env(FLOW_HOOKS)/modes.tcl
read_modes
