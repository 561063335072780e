# ============================================================================
# abstract.tcl  Lane abstract LEF for the top
# ============================================================================

source $::env(FLOW_DIR)/trc_lane/lane.tcl

load_stage $stage_dir/6_final.odb SS

# Whole-layer obstructions hide the pins on the north edge from the top's
# router, since they cover the pins' global-route cells. Above the core the
# abstract keeps the routed shapes instead, bloated by their spacing.
write_abstract_lef -bloat_occupied_layers $stage_dir/${design}_occupied.lef
write_abstract_lef -bloat_factor 1 $stage_dir/${design}_shapes.lef

set core_top [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMax]]
exec python3 $::env(FLOW_DIR)/trc_lane/abstract_edge.py $stage_dir/${design}_occupied.lef \
    $stage_dir/${design}_shapes.lef $core_top $stage_dir/$design.lef >@ stdout
file delete $stage_dir/${design}_shapes.lef
