# ============================================================================
# eco_drc.tcl  Clear the ECO route's last violations on the top
# ============================================================================
# The ECO route stops after a fixed number of iterations (eco_route.tcl).
# On the rebuild of ba6d89a its last violations were M4 shorts to the
# supply nets at one spot of the spine, where the M5 straps drop their via
# stacks to the rails through dense logic; the router moved them from
# net to net for 20 iterations without clearing them (run record
# top_tree_rebuild). Here each marker of the router's report gets a small
# placement blockage around it, legalization moves the cells under it
# aside, the nets of every moved cell and the marker's own nets lose
# their wires and are routed globally again, and the detailed router
# routes them in the existing wiring. The stage fails when the report is
# missing or unparsed, when it holds more markers than this repair is
# meant for, and when any violation is left.

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/trc_top/routing.tcl

set source      [expr {[info exists ::env(ECO_DRC_SOURCE)] ? $::env(ECO_DRC_SOURCE) : "6_5_eco_route"}]
set result      6_6_eco_drc
set drc_report  [expr {[info exists ::env(ECO_DRC_REPORT)] ? $::env(ECO_DRC_REPORT) : "$report_dir/eco_route_drc.rpt"}]
set corners     {SS FF}
# A marker clears a box this far beyond it on each side, in um: two
# placement sites and half a row across the M4 via pads of a strap
set clear_x     0.216
set clear_y     0.135
set max_markers 40

load_stage_corners $stage_dir/$source.odb $corners
set clock_tree_built 1
read_top_sdc constraints/trc_top_func.sdc
set_flow_rc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/trc_top/eco_markers.tcl

set markers [read_markers $drc_report]
puts "ECO DRC: [llength $markers] markers in $drc_report"
if {[llength $markers] > $max_markers} {
    error "ECO DRC: [llength $markers] markers, more than the $max_markers this stage repairs"
}

# The router's check of the markers' boxes before repair runs in a session
# of its own (eco_drc_check.tcl, step before), ahead of this one: the
# router reads a design once a session, so a check here would leave the
# repair's detailed route working on the design as it was before the
# supply shapes, cells and wires changed. On the top of b73015d that route
# started from 35,350 violations and was stopped (run record lane_tree,
# section 9).

# ----------------------------------------------------------------------------
# Supply via stacks
# ----------------------------------------------------------------------------
# A short or spacing marker between a signal wire and a supply net on M3 or
# M4 lies on the landing of a via stack that joins an M5 strap to an M2
# rail. That stack goes: the rail keeps its other straps (run record
# top_tree_rebuild gives their pitch), and the signal wire as routed is
# then clear. This is the router's own repair of supply vias at its
# markers, done here for the named markers only and with every removed
# shape reported. A marker of any other kind goes to the placement repair
# below.
proc via_layers {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# The supply shapes of one via stack at a marker, or an empty list
proc supply_stack {marker} {
    global block dbu
    if {[dict get $marker layer] ni {M3 M4}} {
        return {}
    }
    lassign [dict get $marker box] x0 y0 x1 y1
    set mx0 [expr {round($x0 * $dbu) - 1}]
    set my0 [expr {round($y0 * $dbu) - 1}]
    set mx1 [expr {round($x1 * $dbu) + 1}]
    set my1 [expr {round($y1 * $dbu) + 1}]
    foreach name [dict get $marker nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial]} continue
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                if {[dict get $marker layer] ni [via_layers $sbox]} continue
                if {[$sbox xMax] < $mx0 || [$sbox xMin] > $mx1 || [$sbox yMax] < $my0 || [$sbox yMin] > $my1} continue
                # The stack is every via and patch of this net above the
                # rail's own layer that lies inside this via's box, widened
                # by 20 nm
                set margin [expr {round(0.020 * $dbu)}]
                set fx0 [expr {[$sbox xMin] - $margin}]
                set fy0 [expr {[$sbox yMin] - $margin}]
                set fx1 [expr {[$sbox xMax] + $margin}]
                set fy1 [expr {[$sbox yMax] + $margin}]
                set stack {}
                foreach other_swire [$net getSWires] {
                    foreach other [$other_swire getWires] {
                        if {[$other xMin] < $fx0 || [$other xMax] > $fx1 || [$other yMin] < $fy0 || [$other yMax] > $fy1} continue
                        if {[$other isVia]} {
                            lassign [via_layers $other] bottom top
                            if {$bottom ni {M2 M3 M4}} continue
                        } elseif {[[$other getTechLayer] getName] ni {M3 M4}} {
                            continue
                        }
                        lappend stack $other
                    }
                }
                return [list $net $stack]
            }
        }
    }
    return {}
}

proc shape_text {sbox} {
    global dbu
    if {[$sbox isVia]} {
        set what "via [join [via_layers $sbox] -]"
    } else {
        set what [[$sbox getTechLayer] getName]
    }
    return [format "%s (%.3f, %.3f) - (%.3f, %.3f)" $what \
                [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] \
                [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
}

# ECO_DRC_DRY_RUN=1 repairs nothing, so that the check at the end is seen
# to fail on the ECO route's own result. The router reads the design once
# a session, after every supply shape here has gone.
set dry_run [expr {[info exists ::env(ECO_DRC_DRY_RUN)] && $::env(ECO_DRC_DRY_RUN)}]
set report [open $report_dir/eco_drc_markers.txt w]
set placement_markers {}
set trimmed 0
foreach marker $markers {
    if {$dry_run} {
        puts $report "dry run: marker left as routed"
        continue
    }
    lassign [dict get $marker box] x0 y0 x1 y1
    puts $report "[dict get $marker type] on [dict get $marker layer] at ($x0, $y0) - ($x1, $y1): [join [dict get $marker nets] {, }]"
    set found [supply_stack $marker]
    if {![llength $found]} {
        lappend placement_markers $marker
        puts $report "  to the placement repair"
        continue
    }
    lassign $found net stack
    foreach sbox $stack {
        puts $report "  removed [$net getName] [shape_text $sbox]"
        odb::dbSBox_destroy $sbox
        incr trimmed
    }
}
puts "ECO DRC: $trimmed supply shapes removed, [llength $placement_markers] markers to the placement repair"

# ----------------------------------------------------------------------------
# Placement repair
# ----------------------------------------------------------------------------
# A marker inside a lane's outline lies on a wire that its guide led over
# the lane's edge, where no cell stands to move. On the top of b73015d an
# M6 clock wire ran from a clock gate 0.13 um beside lane 7's edge across
# the lane's corner and shorted to its obstruction (run record lane_tree,
# section 9). The cells of the marker's net within edge_um of that lane get
# a blockage over the strip between them and the lane's edge, edge_um wide
# and reach_um beyond the cell along the edge, so that legalization moves
# them out into the channel and the net gets a new guide.
set edge_um  2.0
set reach_um 3.0

proc edge_blockages {net bx0 by0 bx1 by1} {
    global block dbu edge_um reach_um
    set edge  [expr {round($edge_um * $dbu)}]
    set reach [expr {round($reach_um * $dbu)}]
    set result {}
    foreach lane [$block getInsts] {
        if {![[$lane getMaster] isBlock]} continue
        set lbox [$lane getBBox]
        if {$bx1 < [$lbox xMin] || $bx0 > [$lbox xMax] || $by1 < [$lbox yMin] || $by0 > [$lbox yMax]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set ibox [$inst getBBox]
            set strip {}
            if {[$ibox xMin] >= [$lbox xMax] && [$ibox xMin] < [$lbox xMax] + $edge} {
                set strip [list [$lbox xMax] [expr {[$ibox yMin] - $reach}] \
                               [expr {[$lbox xMax] + $edge}] [expr {[$ibox yMax] + $reach}]]
            } elseif {[$ibox xMax] <= [$lbox xMin] && [$ibox xMax] > [$lbox xMin] - $edge} {
                set strip [list [expr {[$lbox xMin] - $edge}] [expr {[$ibox yMin] - $reach}] \
                               [$lbox xMin] [expr {[$ibox yMax] + $reach}]]
            } elseif {[$ibox yMin] >= [$lbox yMax] && [$ibox yMin] < [$lbox yMax] + $edge} {
                set strip [list [expr {[$ibox xMin] - $reach}] [$lbox yMax] \
                               [expr {[$ibox xMax] + $reach}] [expr {[$lbox yMax] + $edge}]]
            } elseif {[$ibox yMax] <= [$lbox yMin] && [$ibox yMax] > [$lbox yMin] - $edge} {
                set strip [list [expr {[$ibox xMin] - $reach}] [expr {[$lbox yMin] - $edge}] \
                               [expr {[$ibox xMax] + $reach}] [$lbox yMin]]
            }
            if {![llength $strip]} continue
            puts "ECO DRC: [$inst getName] of net [$net getName] moves off the edge of [$lane getName]"
            lappend result [odb::dbBlockage_create $block {*}$strip]
        }
    }
    return $result
}

if {[llength $placement_markers]} {
    set_top_global_routing
    set_top_horizontal_reserve
    set_top_clock_layers
    global_route -start_incremental -congestion_iterations 20 -allow_congestion

    set blockages {}
    set marker_nets {}
    foreach marker $placement_markers {
        lassign [dict get $marker box] x0 y0 x1 y1
        set bx0 [expr {round(($x0 - $clear_x) * $dbu)}]
        set by0 [expr {round(($y0 - $clear_y) * $dbu)}]
        set bx1 [expr {round(($x1 + $clear_x) * $dbu)}]
        set by1 [expr {round(($y1 + $clear_y) * $dbu)}]
        lappend blockages [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
        # The report writes names as the database holds them, brackets
        # escaped; a name found neither so nor unescaped is an error.
        foreach name [dict get $marker nets] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {"\\" ""} $name]]
            }
            if {$net eq "NULL"} {
                error "ECO DRC: marker net $name is not in the design"
            }
            if {![$net isSpecial]} {
                lappend marker_nets $net
                lappend blockages {*}[edge_blockages $net $bx0 $by0 $bx1 $by1]
            }
        }
    }

    # Legalization moves the cells under the blockages and the cells within
    # free_um of them; every other placed cell is locked for it, as in the
    # post-route ECO. Left free, the legalization of the whole die raised
    # the half-perimeter wire length by 3,772 um with 20 cells moved from
    # their places, and the repair's detailed route on the top of b73015d
    # reached 10,320 violations at 30% of its first pass (run record
    # lane_tree, section 9). Every cell whose place or orientation changed
    # is listed.
    set free_um 3.0
    set free_boxes {}
    foreach blockage $blockages {
        set box [$blockage getBBox]
        set margin [expr {round($free_um * $dbu)}]
        lappend free_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set places [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set ibox [$inst getBBox]
        set near 0
        foreach free $free_boxes {
            lassign $free fx0 fy0 fx1 fy1
            if {[$ibox xMax] > $fx0 && [$ibox xMin] < $fx1 && [$ibox yMax] > $fy0 && [$ibox yMin] < $fy1} {
                set near 1
                break
            }
        }
        if {!$near} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "ECO DRC: [llength $locked] cells locked for the legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Fixed cells under a blockage
    set blocked_boxes {}
    foreach blockage $blockages {
        set box [$blockage getBBox]
        lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set ibox [$inst getBBox]
        foreach blocked $blocked_boxes {
            lassign $blocked bx0 by0 bx1 by1
            if {[$ibox xMax] > $bx0 && [$ibox xMin] < $bx1 && [$ibox yMax] > $by0 && [$ibox yMin] < $by1} {
                puts $report "kept under a blockage: [$inst getName] ([[$inst getMaster] getName], [$inst getPlacementStatus])"
                break
            }
        }
    }

    # The placement check runs once the blockages are gone: it counts any
    # cell on a blocked site as out of its row, and the tap and end cells
    # that the blockages cover stay where they are.
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    check_placement -verbose
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} continue
        if {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
            lappend moved $inst
            puts $report "moved [$inst getName] from [dict get $places $name] to [$inst getLocation] [$inst getOrient]"
        }
    }
    puts "ECO DRC: [llength $moved] cells moved"

    # Wires of the moved cells' nets and of the markers' nets go; the
    # incremental global route gives them new guides.
    set nets $marker_nets
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    # Pins that the router found without an access point in an earlier
    # attempt of this stage (flow/trc_top.mk): their nets lose their wires
    # too
    set clear_file $stage_dir/6_6_eco_drc_clear.txt
    if {[file exists $clear_file]} {
        set channel [open $clear_file]
        foreach pin [split [string trim [read $channel]] \n] {
            if {$pin eq ""} continue
            set cut [string last / $pin]
            set name [string range $pin 0 [expr {$cut - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {"\\" ""} $name]]
            }
            if {$inst eq "NULL"} {
                error "ECO DRC: instance $name of $clear_file is not in the design"
            }
            set term [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                error "ECO DRC: pin $pin of $clear_file is on no net"
            }
            lappend nets [$term getNet]
            puts "ECO DRC: net [[$term getNet] getName] of $pin routed again"
        }
        close $channel
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $report "rerouted [$net getName]"
    }
    puts "ECO DRC: wires cleared on [llength $nets] nets"
    global_route -end_incremental -congestion_iterations 20 -allow_congestion -verbose

    file delete -force $report_dir/eco_drc_drc.rpt
    set_thread_count $route_threads
    set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_layer-$top_max_layer
    detailed_route \
        -output_drc           $report_dir/eco_drc_drc.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter      20 \
        -verbose 1
    set_thread_count $threads

    set violations [count_violations $report_dir/eco_drc_drc.rpt]
    puts "router violations after the ECO DRC repair: $violations"
    if {$violations > 0} {
        write_db $stage_dir/${result}_violations.odb
        error "the ECO DRC repair left $violations violations, see $report_dir/eco_drc_drc.rpt"
    }
}
close $report

write_db $stage_dir/${result}_repaired.odb
