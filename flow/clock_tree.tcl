# ============================================================
# clock_tree.tcl  Clock trunk to the die centre, tree roots
# ============================================================

# The clock enters at mid height on the east edge. A chain of strong
# buffers carries it west to the die centre, where the tree builder
# takes over. It first builds a tree below each clock gate, so that a
# gate's SRAM and read registers share one subtree, and then the tree
# from the trunk's end to the gates and the ungated registers, which
# it balances against the latency that it finds behind each gate.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_buffer sg13g2_buf_16
set trunk_step   700.0

# The trunk and the upper levels of the tree run on the two upper
# routing layers; nets at the registers stay on the lower ones. The tree
# is priced by these layers as it is built.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ------------------------------------------------------------
# Trunk
# ------------------------------------------------------------

set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# The first buffer sits just inside the port, the last at the centre,
# the rest evenly between them.
set inset    20.0
set length   [expr {hypot($port_x - $inset - $centre_x, $port_y - $centre_y)}]
set segments [expr {max(1, int(ceil($length / $trunk_step)))}]

set net_name clk
set trunk {}
for {set index 0} {$index <= $segments} {incr index} {
    set share [expr {double($index) / $segments}]
    set x [expr {$port_x - $inset + ($centre_x - $port_x + $inset) * $share}]
    set y [expr {$port_y + ($centre_y - $port_y) * $share}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net $net_name -location [list $x $y] \
                    -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
    set net_name [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    set net_name [$net_name getName]
    lappend trunk [get_full_name $buffer]
}
set_dont_touch [get_cells $trunk]
utl::info FLW 950 [format "Clock trunk of %d %s from (%.1f, %.1f) to (%.1f, %.1f) um, net %s at the centre." \
    [llength $trunk] $trunk_buffer $port_x $port_y $centre_x $centre_y $net_name]

# ------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------

# Leaves of eight at most, since the kit limits every net to a fanout of
# eight. The skew bound keeps the builder from spending skew on timing.
# The flow splits every clock inverter into one for each load after this
# hook, which left leaf buffers driving up to 56 pins, so the trees are
# built of buffers alone.
set tree_options [list -sink_clustering_size 8 -max_skew 0.3 -no_gate_clones -no_inverters]

# The builder sizes every cell of a tree to the strongest buffer that it
# may use, leaves included. The trees are built without buf_16, which the
# trunk keeps, and cts_repair.tcl takes the leaves down a size further.
set_dont_use sg13g2_buf_16

# With a list of nets the builder builds on those alone, so a gated net
# left off it would get no tree.
set gated {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} continue
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
}
utl::info FLW 951 "Trees below [llength $gated] clock gates and on ring_clk, then on $net_name."
clock_tree_synthesis {*}$tree_options -clk_nets [concat $gated ring_clk]

# The flow's own call then builds the top tree.
set ::env(CTS_ARGS) [concat $tree_options [list -clk_nets $net_name]]
