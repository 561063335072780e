# ============================================================================
# eco_skew_extract.tcl  Parasitics of the slew ECO for the skew ECO
# ============================================================================
# Extracts the slew ECO's routed database in a session of its own, since
# extraction drops the router's patches from the database that the skew
# ECO (eco_skew.tcl) then changes and writes.

source $::env(FLOW_DIR)/trc_top/top.tcl

load_stage_corners $stage_dir/6_10_eco_slew.odb {SS}
# The kit has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_11_eco_skew_source.spef
puts "ECO skew (extract): $stage_dir/6_11_eco_skew_source.spef"
