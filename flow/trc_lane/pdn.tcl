# ============================================================================
# pdn.tcl  Lane power grid with supply pins on M6
# ============================================================================

source $::env(FLOW_DIR)/trc_lane/lane.tcl

load_stage $stage_dir/2_floorplan.odb SS

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# M1 and M2 follow the rows, M5 straps run north-south and M6 straps east-west.
# The M5 pitch is 2.7 um because most of the static drop lies along the thin
# M2 rails between their via stacks: at 5.4 um the routed lane dropped 0.50%
# against its 0.4% limit.
# The M6 straps are the lane's supply pins, which the top reaches by M7 via
# stacks. Straps cross the SRAMs, whose obstructions end at M4.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs' supply pins are M4 rails across the macro. The lane's M5 straps
# pass over them, so the macro grid only adds the M4 to M5 vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_lane_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/3_pdn.odb
