# ============================================================================
# pdn.tcl  Power grid of the top from the rails to the M9 mesh
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl

load_stage $stage_dir/2_floorplan.odb SS

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Mesh dimensions
# ----------------------------------------------------------------------------
# M8 and M9 straps run in VDD and VSS pairs on every bump column and row
# of either rail, 25 um apart, so a pad of either rail always covers one
# strap of its own net. M8 is at its maximum width of 2 um. M9 is 6 um
# wide, because with 2 um the drop to the lanes' M6 pins of the placed top
# was 2.9% on VDD at 1.25 times the power, against the top's share of 2.5%.
set mesh_pitch     [expr {$bump_pitch / 2}]
set mesh_spacing   1.0
set m8_width       2.0
set m9_width       6.0
set first_column   [tcl::mathfunc::min {*}[lmap site [bump_sites VDD] {lindex $site 0}]]
set first_row      [tcl::mathfunc::min {*}[lmap site [bump_sites VDD] {lindex $site 1}]]

# Offset that centres a pair of straps on a bump column or row
proc pair_offset {centre width} {
    return [expr {$centre - $width - $::mesh_spacing / 2}]
}

# ----------------------------------------------------------------------------
# Channel and mesh grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 in the channels' rows, M5 and M6 straps in the spine
# and the other channels, M7 straps over the whole die down to the lanes'
# M6 pins, and the M8 and M9 mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [pair_offset $first_row $m8_width]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [pair_offset $first_column $m9_width]

# Vias between M6 and M7 and between M8 and M9 at the pitch the deck's cut
# spacing allows, since the default arrays place cuts too close.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane's M5 and M6 grid has its pins on M6. The top's M7 straps cross
# them and drop a via stack wherever they meet.
define_pdn_grid -name lane -macro -cells trc_lane -voltage_domains CORE \
    -orient {R0 R180} -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# No M5 strap at the west mouth of the central gap
# ----------------------------------------------------------------------------
# The spine's horizontal cut is busiest just west of the central gap, where
# the coverage logic in the gap meets the spine: on the clock-tree database
# of run record top_route, 675 nets crossed x = 352.5 um against 589 at
# 340 um and 599 east of the gap at 374 um. An M5 strap pair stood there
# and dropped a via stack to every M2 rail, whose M4 pads take M4 tracks
# that the cut needs. The global router overflowed in that gcell column
# and nowhere else, and the detailed router left 306 of its 432 violations
# after its tenth pass within 1 um of it (same record). The pair's spine
# segment goes with its vias and pads from M2 to M6; the rails there are
# fed from the M5 columns 5.4 um to either side.
proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc remove_spine_strap_column {x_low x_high y_low y_high} {
    set block   [ord::get_db_block]
    set removed 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] < $x_low || [$box xMax] > $x_high || [$box yMin] < $y_low || [$box yMax] > $y_high} continue
                if {[$box isVia]} {
                    set keep [expr {[via_layers $box] ni {{M2 M3} {M3 M4} {M4 M5} {M5 M6}}}]
                } else {
                    set keep [expr {[[$box getTechLayer] getName] ni {M3 M4 M5}}]
                }
                if {$keep} continue
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    return $removed
}

set south_lanes [lsort -real -index 0 [lmap lane [lane_instances] {
    if {[lane_number $lane] >= 4} continue
    list [ord::dbu_to_microns [[$lane getBBox] xMin]] [ord::dbu_to_microns [[$lane getBBox] xMax]] \
        [ord::dbu_to_microns [[$lane getBBox] yMax]]
}]]
set north_edge [tcl::mathfunc::min {*}[lmap lane [lane_instances] {
    if {[lane_number $lane] < 4} continue
    ord::dbu_to_microns [[$lane getBBox] yMin]
}]]
lassign [lindex $south_lanes 1] -> gap_west spine_south
set removed [remove_spine_strap_column [ord::microns_to_dbu [expr {$gap_west - 5.0}]] \
    [ord::microns_to_dbu $gap_west] [ord::microns_to_dbu $spine_south] [ord::microns_to_dbu $north_edge]]
puts "supply shapes removed at the central gap's west mouth: $removed"
if {$removed == 0} {
    error "no M5 strap found at the central gap's west mouth"
}

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $stage_dir/3_pdn.odb
