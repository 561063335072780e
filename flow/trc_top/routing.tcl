# ============================================================================
# routing.tcl  Clock layers and horizontal track reserve of the top's routing
# ============================================================================
# Every horizontal wire of the top runs in the 11.9 um spine, the edge
# channels or the strips along the die edge, since the lanes own M2, M4 and
# M6. With a quarter of M2, M4 and M6 held back for the detailed router,
# the spine's cuts near its centre carried 485 to 594 nets against about
# 550 tracks, and the router spilled into the lanes: 3,791 overflowing
# gcells after 20 iterations on the clock-tree database with a fifth held
# back on every layer. Holding back a fifth of M2, which carries the
# cells' pin access, and a twentieth of M4 and M6 left 249 after 10
# iterations, and the stage with those reserves still overflowed after 30
# iterations. Holding back 15% of M2 and nothing of M4 and M6 left 3
# gcells one track over after 20 iterations (run record
# top_global_route). The detailed router then works the spine without
# reserve on M4 and M6. The vertical layers keep a quarter. Sourced after
# set_top_global_routing (top.tcl).
proc set_top_horizontal_reserve {} {
    set_global_routing_layer_adjustment M2 0.15
    set_global_routing_layer_adjustment M4 0.0
    set_global_routing_layer_adjustment M6 0.0
}

# Clock nets that drive the tree's own buffers, muxes and gates (the trunk
# and the branches to each group) run on M6 and M7 (M8 carries no routing
# resource at the top: the grid's straps), at about 12 ohm/um, where M2
# and M3 have 46 and 36. With every clock net on M2 to M7, the global
# route's parasitics put the lane trunk at 352 to 379 ps against 277 ps
# at the tree (run record top_global_route). On M5 to M7 an earlier tree
# overflowed the spine's cut just west of its centre in 11 gcells (run
# record top_route). On M4 to M8 the router gave the west trunk column's
# 96 um run M4 and its east twin M6, and the lane pins came 30.2 ps apart
# at the slow corner; on M6 to M8 every trunk run lies on M6, the lane
# pins come 10.6 ps apart, the latest sink 498.8 ps against 541.8 ps, and
# no gcell overflows (run record lane_tree, section 8). The router takes
# leaf nets, which drive registers, on the signal range. Sourced after
# set_top_global_routing (top.tcl).
proc set_top_clock_layers {} {
    set_routing_layers -signal $::top_min_layer-M8 -clock M6-M8
}
