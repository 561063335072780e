# ============================================================================
# route.tcl  Top detailed routing on M2 to M7
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl

load_stage $stage_dir/6_1_global_route.odb SS

# The router scales with threads, so this stage takes route_threads (top.tcl)
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_layer-$top_max_layer
detailed_route \
    -output_drc           $report_dir/route_drc.rpt \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# ASAP7's technology LEF has no antenna rules, so this check finds nothing
# by construction; it runs to show that.
check_antennas -report_file $report_dir/route_antennas.txt

proc count_violations {file} {
    set violations 0
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr violations
            }
        }
        close $channel
    }
    return $violations
}
puts "router violations: [count_violations $report_dir/route_drc.rpt]"

write_db $stage_dir/6_2_route.odb
