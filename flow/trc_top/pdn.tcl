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
# strap of its own net. Both layers are at the deck's maximum width of 2 um
# (M9.W.5). M9 takes three pairs in each bump pitch, one of them centred
# on the bump column: one 2 um pair had given 2.9% of drop on VDD at the
# lanes' M6 pins of the placed top at 1.25 times the power, against the
# top's share of 2.5%, and a single 6 um pair broke M9.W.5. Extra pairs
# given as stripes of their own beside the centred one lost one net's
# straps in pdngen, so the pitch is a third instead, on the 4 nm grid.
set mesh_pitch     [expr {$bump_pitch / 2}]
set mesh_spacing   1.0
set m8_width       2.0
set m9_width       2.0
set m9_pitch       [expr {round($mesh_pitch / 3 * 250) / 250.0}]
set first_column   [tcl::mathfunc::min {*}[lmap site [bump_sites VDD] {lindex $site 0}]]
set first_row      [tcl::mathfunc::min {*}[lmap site [bump_sites VDD] {lindex $site 1}]]

# Offset that centres a pair of straps on a bump column or row, within
# the first mesh pitch
proc pair_offset {centre width} {
    set offset [expr {$centre - $width - $::mesh_spacing / 2}]
    return [expr {fmod($offset + $::mesh_pitch, $::mesh_pitch)}]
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
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $mesh_spacing -pitch $m9_pitch \
    -offset [expr {fmod([pair_offset $first_column $m9_width], $m9_pitch)}]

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
# No M6 strap in the spine west of the central gap
# ----------------------------------------------------------------------------
# The halo pins of lanes 1 and 6 end at x = 353.3 um, 3.5 um short of the
# gap, and their nets turn east there into the spine beside its other
# traffic: 720 nets crossed x = 352.5 um on the clock-tree database, and
# after 20 congestion iterations 62 gcells overflowed, every one between
# x = 350.5 and 354 um, 816 of the overflow on M6. The spine's two M6
# strap pairs take about a tenth of its M6 tracks, so they are cut for one
# M7 strap pitch west of the gap, with their vias to M5 and M7. The rails
# there stay fed through M1 and M2 from the M5 columns about 16 um apart.
# pdngen cannot leave the gap itself: with an obstruction on M6 it stopped
# on the M5 channel that it could not repair (PDN-0179).
proc cut_spine_straps {layer x_low x_high y_low y_high} {
    set block [ord::get_db_block]
    set cut   0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
                if {[$box isVia]} {
                    if {[$box xMin] < $x_low || [$box xMax] > $x_high} continue
                    if {$layer ni [via_layers $box]} continue
                    odb::dbSBox_destroy $box
                    incr cut
                    continue
                }
                if {[[$box getTechLayer] getName] ne $layer} continue
                if {[$box xMin] >= $x_low || [$box xMax] <= $x_high} continue
                set tech_layer [$box getTechLayer]
                set type       [$box getWireShapeType]
                foreach {x0 x1} [list [$box xMin] $x_low $x_high [$box xMax]] {
                    odb::dbSBox_create $swire $tech_layer $x0 [$box yMin] $x1 [$box yMax] $type
                }
                odb::dbSBox_destroy $box
                incr cut
            }
        }
    }
    return $cut
}

set cut [cut_spine_straps M6 [ord::microns_to_dbu [expr {$gap_west - $m7_strap_pitch}]] \
    [ord::microns_to_dbu $gap_west] [ord::microns_to_dbu $spine_south] [ord::microns_to_dbu $north_edge]]
puts "spine M6 straps and vias cut west of the central gap: $cut"
if {$cut == 0} {
    error "no M6 strap found in the spine west of the central gap"
}

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $stage_dir/3_pdn.odb
