# ============================================================================
# eco_route.tcl  Detailed route of every ECO pass on the top
# ============================================================================
# The router builds every signal wire again from the recover pass's global
# route. Routing only the changed nets and their row neighbours stopped
# twice, once on a register pin with no access point (DRT-1231) on a net
# that the ECO had not changed, and once in the retry of the same session
# (DRT-0206); see run record top_closure. A whole route from the guides
# runs in a session of its own and takes as long as the route stage.
#
# The router stops after its 12th iteration. On the rebuild of ba6d89a
# it reached 3 violations at its 13th and kept 2 or 3 up to the 33rd
# (three M4 shorts to the supply nets at one spot of the spine), about
# 8 minutes an iteration (run record top_tree_rebuild), and on the top of
# b73015d its iterations 11 to 20 ran on one thread for 10 to 19 minutes
# each and left 4 markers (run record lane_tree, section 9). What is left
# goes to the next stage, eco_drc.tcl, which moves the cells at each
# marker and routes their nets again incrementally.

source $::env(FLOW_DIR)/trc_top/top.tcl

set source 6_4_eco_recover
set result 6_5_eco_route
set corners {SS FF}

load_stage_corners $stage_dir/$source.odb $corners
set clock_tree_built 1
read_top_sdc constraints/trc_top_func.sdc
set_flow_rc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO route: wires cleared on $cleared nets"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# A report left by an earlier run must not pass for this one's
file delete -force $report_dir/eco_route_drc.rpt
set_thread_count $route_threads
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_layer-$top_max_layer
detailed_route \
    -output_drc           $report_dir/eco_route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter      12 \
    -verbose 1
set_thread_count $threads

if {![file exists $report_dir/eco_route_drc.rpt]} {
    error "the router wrote no violation report"
}
set violations 0
set channel [open $report_dir/eco_route_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $channel
puts "router violations after the ECO route: $violations"
write_db $stage_dir/$result.odb
