# ============================================================================
# cts.tcl  Top clock trees, lane trunks, shift phases and repair
# ============================================================================

source $::env(FLOW_DIR)/trc_top/top.tcl

load_stage_corners $stage_dir/4_2_scan.odb {SS FF}
read_top_sdc constraints/trc_top_func.sdc
set_flow_rc

# The tree's nets that drive its own cells run on M6 and M7 at the global
# route (routing.tcl), along the spine on M6. Estimated on M5, the lane
# trunk reached the lanes at 275 ps in this stage and at 237 to 249 ps on the global
# route's parasitics of a probe that routed them on M5 to M8 (run record
# top_route), so this stage estimates them on M6.
set_wire_rc -clock -layer M6

set block      [ord::get_db_block]
set database   [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set phases     4

# The trunks use SLVT cells like the lane's tree: a repeater every 100 um
# keeps the clock slew at the lane pins low, and a small buffer serves as the
# delay step that balances a branch.
set repeater_master [$database findMaster BUFx12f[vt_suffix $vt_fast]]
set delay_master    [$database findMaster BUFx2[vt_suffix $vt_fast]]
set repeater_step   100.0

# ----------------------------------------------------------------------------
# Trunk helpers
# ----------------------------------------------------------------------------
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc driven_net {inst} {
    return [[$inst findITerm Y] getNet]
}

# A clock buffer at x, y (um) on the input net, with a new clock net on its
# output
proc clock_buffer {master name x y input_net} {
    set buffer [odb::dbInst_create $::block $master $name]
    set net    [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [um $x] [um $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Repeaters from the input net along straight legs through the given
# points, at most one step apart; returns the last repeater
proc repeater_route {input_net points prefix} {
    set net   $input_net
    set index 0
    lassign [lindex $points 0] x y
    set last [clock_buffer $::repeater_master ${prefix}_$index $x $y $net]
    foreach point [lrange $points 1 end] {
        lassign $point next_x next_y
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set steps  [expr {max(1, int(ceil($length / $::repeater_step)))}]
        for {set step 1} {$step <= $steps} {incr step} {
            incr index
            set fraction [expr {double($step) / $steps}]
            set last [clock_buffer $::repeater_master ${prefix}_$index \
                [expr {$x + ($next_x - $x) * $fraction}] [expr {$y + ($next_y - $y) * $fraction}] \
                [driven_net $last]]
        }
        set x $next_x
        set y $next_y
    }
    return $last
}

# Inserts count delay buffers in series in front of instance pins that
# share one net
proc delay_pins {terms count prefix} {
    set net [[lindex $terms 0] getNet]
    set box [[lindex $terms 0] getBBox]
    set buffers {}
    for {set index 0} {$index < $count} {incr index} {
        set name   ${prefix}_[incr ::delay_serial]
        set buffer [clock_buffer $::delay_master $name [expr {[$box xMin] / double($::dbu)}] \
            [expr {[$box yMin] / double($::dbu)}] $net]
        set net    [driven_net $buffer]
        lappend buffers $buffer
    }
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    return $buffers
}
set delay_serial 0
set delay_steps  {}

proc term_x {term} {
    return [expr {[[$term getBBox] xCenter] / double($::dbu)}]
}

proc legalize {} {
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock measurements
# ----------------------------------------------------------------------------
# Register clock pins below a net, through buffers and clock gates
proc clock_sinks {net} {
    set sinks {}
    if {$net eq "NULL" || $net eq ""} {
        return $sinks
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set sinks [concat $sinks [clock_sinks [driven_net_of $inst]]]
        } elseif {[[$term getMTerm] getName] eq "CLK"} {
            lappend sinks [$inst getName]
        }
    }
    return $sinks
}

# The lane's clk_shift pin is no clock pin in its Liberty view, so its
# arrival is read at the repeater that drives it, a few um away.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
}

proc driven_net_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
}

# Late rising arrival of a clock at one pin at SS, in ps
proc late_arrival {pin clock} {
    sta::worst_slack_cmd max
    set arrivals [rising_arrivals $pin]
    if {![dict exists $arrivals [list $clock SS]]} {
        error "$clock does not reach $pin"
    }
    return [dict get $arrivals [list $clock SS] max]
}

# Mean late arrival at SS of the clock at each group's register clock
# pins, in ps
proc group_means {groups clock} {
    sta::worst_slack_cmd max
    set member_of {}
    dict for {name members} $groups {
        foreach inst $members {
            dict set member_of $inst $name
        }
    }
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $member_of $inst]} continue
        set vertex [lindex [$pin vertices] 0]
        dict for {key time} [::clock_arrival::edges $vertex rise max] {
            if {$key eq [list $clock SS rise]} {
                dict lappend times [dict get $member_of $inst] [expr {$time * 1e12}]
            }
        }
    }
    set means {}
    dict for {name members} $groups {
        if {![dict exists $times $name]} {
            error "no clock arrival at the registers of group $name"
        }
        dict set means $name [mean [dict get $times $name]]
    }
    return $means
}

# ----------------------------------------------------------------------------
# Stagger muxes and lane pins
# ----------------------------------------------------------------------------
# Mux P passes clk_core (or clk_link) to register group P outside shift and
# phase P in shift. The lanes' clock pins come off the net before the tree
# is built, so the tree builder does not put them on a macro tree of its own.
#
# The top's registers of one group lie all along the die, and one tree from
# one mux spread them over 130 ps at SS: the tap FIFOs' read sides at the
# west end came 90 ps after the registers at the centre (run record
# top_backend_trial). So each mux is copied into every region of the die
# where its group has registers: the west channel, the spine and gaps of
# each column of lanes, and the east channel. Each copy stands among its
# registers and drives only those, and is balanced on its own. The copies
# share the original's inputs; the original serves the region with the most
# registers. The tree builder may clone a copy again: a copy and its clones
# form one family, whose inputs move together.
proc mux_name {kind phase region} {
    set prefix [expr {$region eq [dict get $::home_region $kind$phase] ? "" : "rgn${region}_"}]
    return ${prefix}u_${kind}_clock_mux$phase.u_select
}

proc mux_family {kind phase region} {
    set family {}
    set name [mux_name $kind $phase $region]
    foreach inst [[ord::get_db_block] getInsts] {
        set bare [regsub {^(clone_\d+_)+} [$inst getName] {}]
        if {$bare eq $name} {
            lappend family $inst
        }
    }
    return $family
}

proc family_pins {kind phase region pin} {
    return [lmap inst [mux_family $kind $phase $region] {$inst findITerm $pin}]
}

# Region of a point on the die: W and E for the edge channels, else the
# column of lanes whose span, with half of each neighboring gap, holds it
proc region_of {x} {
    if {$x < [lindex $::region_edges 0]} {
        return W
    }
    for {set column 0} {$column < 4} {incr column} {
        if {$x < [lindex $::region_edges [expr {$column + 1}]]} {
            return $column
        }
    }
    return E
}

set lanes [lane_instances]
foreach lane $lanes {
    [$lane findITerm clk_core] disconnect
}

# The wrappers' clock gates and muxes are kept dont_touch, which also bars
# the tree from their clock pins, so the mark is lifted until the trees
# are built.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------------
# Regional copies of the stagger muxes
# ----------------------------------------------------------------------------
set lane_columns {}
foreach lane $lanes {
    set box [$lane getBBox]
    dict set lane_columns [expr {[lane_number $lane] < 4 ? [lane_number $lane] : 7 - [lane_number $lane]}] \
        [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set region_edges [list [lindex [dict get $lane_columns 0] 0]]
for {set column 0} {$column < 3} {incr column} {
    lappend region_edges [expr {([lindex [dict get $lane_columns $column] 1] + [lindex [dict get $lane_columns [expr {$column + 1}]] 0]) / 2}]
}
lappend region_edges [lindex [dict get $lane_columns 3] 1]

set home_region {}
set regions_of  {}
set mux_copies  0
for {set phase 0} {$phase < $phases} {incr phase} {
    foreach kind {core link} {
        set mux  [$block findInst u_${kind}_clock_mux$phase.u_select]
        set by_region {}
        foreach term [[driven_net $mux] getITerms] {
            if {[$term isOutputSignal]} continue
            set box [$term getBBox]
            dict lappend by_region [region_of [expr {[$box xCenter] / double($dbu)}]] $term
        }
        set home [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $by_region] 0]
        dict set home_region $kind$phase $home
        dict set regions_of $kind$phase [dict keys $by_region]
        dict for {region terms} $by_region {
            if {$region eq $home} {
                set copy $mux
            } else {
                set copy [odb::dbInst_create $block [$mux getMaster] [mux_name $kind $phase $region]]
                foreach pin {A1 A2 B1 B2} {
                    [$copy findITerm $pin] connect [[$mux findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [$copy getName]_clock]
                $net setSigType CLOCK
                [$copy findITerm Y] connect $net
                foreach term $terms {
                    $term disconnect
                    $term connect $net
                }
                lappend kept $copy
                incr mux_copies
            }
            # Among its registers, at their mean location
            set xs [lmap term $terms {expr {[[$term getBBox] xCenter] / double($dbu)}}]
            set ys [lmap term $terms {expr {[[$term getBBox] yCenter] / double($dbu)}}]
            $copy setLocation [um [mean $xs]] [um [mean $ys]]
            $copy setPlacementStatus PLACED
        }
        puts "mux $kind$phase: home region $home, regions [dict keys $by_region]"
    }
}
puts "regional mux copies: $mux_copies"
legalize

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The tree and its root use SLVT cells, estimated on M5, and no non-default
# rule, since repair_timing on ruled clock nets can stop with ODB-0445.
set tree_buffers {}
foreach size {4 8 12f} {
    lappend tree_buffers BUFx$size[vt_suffix $vt_fast]
}
clock_tree_synthesis -root_buf [lindex $tree_buffers end] -buf_list $tree_buffers \
    -sink_clustering_enable -apply_ndr none

# The tree builder leaves some leaf buffers far from the registers that they
# drive: in the regional copies of column 0, one stood 135 um east of its
# nine tap FIFO registers, whose clock then arrived with a 162 ps slew and
# 48 ps of wire, 75 ps after the mean of their group (run record
# top_route). A leaf buffer, one that drives only clock pins of registers,
# clock gates and SRAMs, moves to the centre of its loads when it stands
# more than 15 um from it. Its input wire grows by as much, but is driven
# by a tree buffer with few loads. The tree builder's dummy loads (clkload*)
# on a leaf count for no register and move with it: a first version that
# took them for other loads left 16 leaves of build B, with up to 11 of
# their 12 registers 40 to 90 um away, where they stood.
proc centre_far_leaves {limit} {
    set moved 0
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        set dummies {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            if {[string match clkload* [[$term getInst] getName]]} {
                lappend dummies [$term getInst]
                continue
            }
            if {[[$term getMTerm] getName] ni {CLK clk}} {
                set xs {}
                break
            }
            lappend xs [expr {[[$term getBBox] xCenter] / double($::dbu)}]
            lappend ys [expr {[[$term getBBox] yCenter] / double($::dbu)}]
        }
        if {[llength $xs] == 0} continue
        set x [mean $xs]
        set y [mean $ys]
        set box [$inst getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance > $limit} {
            $inst setLocation [um [expr {$x - [$box getDX] / 2.0 / $::dbu}]] [um [expr {$y - [$box getDY] / 2.0 / $::dbu}]]
            foreach dummy $dummies {
                $dummy setLocation {*}[$inst getLocation]
            }
            incr moved
        }
    }
    return $moved
}
puts "leaf buffers moved to their loads: [centre_far_leaves 15.0]"

# A stagger mux whose sinks hold registers and SRAMs drives two trees, and
# the tree builder put the SRAMs' root at their centre, up to 106 um from
# the mux: the mux, an AO22x2, then drove 28 fF with a 230 ps slew and
# 100 ps of delay at SS in the build with port buffers, which read
# differently at each corner and in each extraction. Every load of a mux
# more than mux_reach from it moves to a repeater beside the mux.
set mux_reach 15.0
proc drive_far_mux_loads {limit} {
    set added 0
    foreach inst [$::block getInsts] {
        if {![regexp {u_(core|link)_clock_mux\d\.u_select$} [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        set far {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set pin [$term getBBox]
            if {abs([$pin xCenter] / double($::dbu) - $x) + abs([$pin yCenter] / double($::dbu) - $y) > $limit} {
                lappend far $term
            }
        }
        if {[llength $far] == 0} continue
        set name [format "clock_mux_drive_%d" [incr added]]
        set buffer [clock_buffer $::repeater_master $name $x $y $net]
        foreach term $far {
            $term disconnect
            $term connect [driven_net $buffer]
        }
        puts "mux [$inst getName]: [llength $far] loads past $limit um on repeater $name"
    }
    return $added
}
puts "mux repeaters: [drive_far_mux_loads $mux_reach]"
legalize

set groups {}
for {set phase 0} {$phase < $phases} {incr phase} {
    foreach kind {core link} {
        foreach region [dict get $regions_of $kind$phase] {
            set sinks {}
            foreach mux [mux_family $kind $phase $region] {
                set sinks [concat $sinks [clock_sinks [driven_net $mux]]]
            }
            dict set groups $kind${phase}_$region $sinks
            puts "group $kind$phase region $region: [llength [mux_family $kind $phase $region]] muxes,\
                [llength $sinks] registers"
        }
    }
}

# ----------------------------------------------------------------------------
# Lane trunk of clk_core
# ----------------------------------------------------------------------------
# From the root buffer beside the port down the central gap to the
# spine's centre, then an H-tree: one branch to the middle of each half,
# one to each column of lanes. Each column's end buffer drives the facing
# pair of lane pins.
proc channel_rows {} {
    set south 0
    set north 1e9
    foreach lane [lane_instances] {
        set box [$lane getBBox]
        if {[$box yMin] < [[[ord::get_db_block] getDieArea] yCenter]} {
            set south [expr {max($south, [$box yMax])}]
        } else {
            set north [expr {min($north, [$box yMin])}]
        }
    }
    return [list [expr {$south / double($::dbu)}] [expr {$north / double($::dbu)}]]
}
set spine_y [expr {([lindex [channel_rows] 0] + [lindex [channel_rows] 1]) / 2}]
set centre_x [expr {[[$block getDieArea] xCenter] / double($dbu)}]

set columns {}
foreach lane $lanes {
    set number [lane_number $lane]
    set column [expr {$number < 4 ? $number : 7 - $number}]
    dict lappend columns $column $lane
}
set column_x {}
dict for {column members} $columns {
    dict set column_x $column [term_x [[lindex $members 0] findITerm clk_core]]
}

# The port stands at the middle of the north edge over the gap between
# lanes 6 and 5 (floorplan.tcl), and the root buffer in the rows kept for
# it beside the port: the port's driver then sees one pin, and the root
# drives the wire down the gap to the spine's centre, where the trunk's
# two halves and the register trees' root take it. In the build before,
# the port stood over lane 6 and its driver took 63.5 ps at SS into the
# 26.8 fF of port net to the spine, and a trunk leg of 51 um along the
# spine to its centre added a repeater (run record top_clock_eco).
set root_box {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= [[$block getDieArea] yMax] - 10 * [um $row_height]} continue
    if {[$box xMin] > [um $centre_x] || [$box xMax] < [um $centre_x]} continue
    if {[$box xMax] - [$box xMin] > [um 20.0]} continue
    lappend root_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
if {[llength $root_box] != 1} {
    error "clock root: [llength $root_box] blockages found over the root rows, one expected"
}
lassign [lindex $root_box 0] root_x0 root_y0 root_x1 root_y1
set core_port [[$block findBTerm clk_core] getNet]
set port_loads {}
foreach term [$core_port getITerms] {
    if {[$term isInputSignal]} {
        lappend port_loads $term
    }
}
# On a site of the middle row of the four, in that row's orientation
set root_y    [expr {($root_y0 + $root_y1) / 2}]
set root_row  ""
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set row_box [$row getBBox]
    if {[lindex $origin 1] == $root_y && [$row_box xMin] <= $root_x0 && [$row_box xMax] >= $root_x1} {
        set root_row $row
    }
}
if {$root_row eq ""} {
    error "clock root: no row at y = [expr {$root_y / double($dbu)}] um in the root rows"
}
set site_step [[$root_row getSite] getWidth]
set row_x0   [[$root_row getBBox] xMin]
set root_x    [expr {$row_x0 + int(round(([um $centre_x] - [$repeater_master getWidth] / 2 - $row_x0) / double($site_step))) * $site_step}]
set root [clock_buffer $repeater_master clock_root \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $core_port]
$root setOrient [$root_row getOrient]
$root setLocation $root_x $root_y
$root setPlacementStatus FIRM
# The rest of the root rows stays blocked, so that no later cell stands
# there: in the first route of this build a hold buffer of this stage's
# repair took a site beside the port of cov_tdata[73], and the global
# router gave that port's net a guide on M8, which the detailed router
# refused (DRT-0155)
set root_cell [list $root_x $root_y [expr {$root_x + [$repeater_master getWidth]}] \
    [expr {$root_y + [$repeater_master getHeight]}]]
lassign $root_cell cell_x0 cell_y0 cell_x1 cell_y1
foreach box [list [list $root_x0 $root_y0 $cell_x0 $root_y1] [list $cell_x1 $root_y0 $root_x1 $root_y1] \
                  [list $cell_x0 $root_y0 $cell_x1 $cell_y0] [list $cell_x0 $cell_y1 $cell_x1 $root_y1]] {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    }
}
set trunk_root     $root
set trunk_root_net [driven_net $root]
foreach term $port_loads {
    $term disconnect
    $term connect $trunk_root_net
}
puts "clock root: [$root getName] at [lmap v [$root getLocation] {expr {$v / double($dbu)}}] um,\
    [llength $port_loads] port loads moved to its net"
set trunk_halves {}
foreach {side first second} {west 0 1 east 2 3} {
    set middle [expr {([dict get $column_x $first] + [dict get $column_x $second]) / 2}]
    set half   [repeater_route $trunk_root_net [list [list $centre_x $spine_y] [list $middle $spine_y]] clock_trunk_$side]
    lappend trunk_halves [$block findInst clock_trunk_${side}_0]
    foreach column [list $first $second] {
        set end [repeater_route [driven_net $half] \
            [list [list $middle $spine_y] [list [dict get $column_x $column] $spine_y]] clock_trunk_column$column]
        foreach lane [dict get $columns $column] {
            [$lane findITerm clk_core] connect [driven_net $end]
        }
    }
}
legalize

# ----------------------------------------------------------------------------
# Core mux copies on the trunk
# ----------------------------------------------------------------------------
# The tree builder made one tree over the port net whose only sinks are
# the clock inputs of the 18 core mux copies, and balanced it with its own
# delay buffers: on the global route of the first build with the root
# buffer, the latest top registers' clock ran from the tree's root at
# x = 316 um east to x = 497 um and back west to a mux copy at x = 274 um,
# through five of those delay buffers, and reached the registers at
# 614 ps; the trunk was then delayed by two buffers on each half to meet
# them. Each core mux copy now takes its clock from the trunk net whose
# wire passes nearest it along the spine, the earliest of those within
# tap_slack of the nearest, through a repeater at the trunk that the
# copies near each other share, and the port net's tree is taken out. In
# a version with the copies on the trunk nets themselves, the west
# channel's three copies hung 89 to 121 um of wire on the trunk ahead of
# lanes 0 and 7, which then came 44 ps after the other lanes on the global
# route; with a repeater for those three alone, the four copies near
# x = 273 um on the trunk's first western leg still made that leg 23 ps
# slower than its eastern twin. The balance below then delays each group
# at its mux inputs to its target.
set tap_slack 10.0
set tap_cluster 30.0
set tap_repeaters 0
set trunk_nets {}
set trunk_cells [list $trunk_root]
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        lappend trunk_cells $inst
    }
}
foreach inst $trunk_cells {
    set net [driven_net $inst]
    set xs [list [term_x [$inst findITerm Y]]]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [[$term getInst] getName] ne "clkbuf_0_clk_core"} {
            lappend xs [term_x $term]
        }
    }
    dict set trunk_nets [$net getName] [list $net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [late_arrival [$inst getName]/Y clk_core]]
}
set port_tree [$block findInst clkbuf_0_clk_core]
if {$port_tree eq "NULL"} {
    error "core mux taps: the tree builder's root clkbuf_0_clk_core is missing"
}
set choices {}
foreach inst [$block getInsts] {
    if {![regexp {u_core_clock_mux\d\.u_select$} [$inst getName]]} continue
    set term [$inst findITerm A1]
    set box  [$term getBBox]
    set x    [expr {[$box xCenter] / double($dbu)}]
    set y    [expr {[$box yCenter] / double($dbu)}]
    set reach {}
    dict for {name entry} $trunk_nets {
        lassign $entry net low high arrival
        set along [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0.0)}]
        lappend reach [list [expr {$along + abs($y - $spine_y)}] $arrival $name]
    }
    set nearest [tcl::mathfunc::min {*}[lmap entry $reach {lindex $entry 0}]]
    set best ""
    foreach entry $reach {
        lassign $entry distance arrival name
        if {$distance > $nearest + $tap_slack} continue
        if {$best eq "" || $arrival < [lindex $best 1]} {
            set best $entry
        }
    }
    dict lappend choices [lindex $best 2] [list $x $term]
    puts [format "core mux tap: %s at x = %.1f um on %s (%.1f um, %.1f ps)" [$inst getName] $x \
        [lindex $best 2] [lindex $best 0] [lindex $best 1]]
}
# The copies on one trunk net within tap_cluster of each other share one
# repeater at the trunk's point nearest their mean
set tapped 0
dict for {name members} $choices {
    lassign [dict get $trunk_nets $name] net low high
    set clusters {}
    set cluster {}
    foreach member [lsort -real -index 0 $members] {
        if {[llength $cluster] && [lindex $member 0] - [lindex $cluster end 0] > $tap_cluster} {
            lappend clusters $cluster
            set cluster {}
        }
        lappend cluster $member
    }
    lappend clusters $cluster
    foreach cluster $clusters {
        set mean_x [mean [lmap member $cluster {lindex $member 0}]]
        set tap_x  [expr {min(max($mean_x, $low), $high)}]
        set repeater [clock_buffer $repeater_master clock_tap_[incr tap_repeaters] $tap_x $spine_y $net]
        foreach member $cluster {
            set term [lindex $member 1]
            set inst [$term getInst]
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $term disconnect
            $term connect [driven_net $repeater]
            $inst setDoNotTouch $touch
            incr tapped
        }
        puts [format "core mux tap repeater %s at x = %.1f um on %s: %d copies" [$repeater getName] $tap_x $name [llength $cluster]]
    }
}
# The port net's tree, now without loads
proc tree_cells {inst} {
    set cells [list $inst]
    foreach term [[driven_net $inst] getITerms] {
        if {[$term isOutputSignal]} continue
        set load [$term getInst]
        if {[$load findITerm Y] eq "NULL" || ![string match BUF* [[$load getMaster] getName]]} {
            error "core mux taps: [$load getName] still hangs on the port net's tree"
        }
        lappend cells {*}[tree_cells $load]
    }
    return $cells
}
set removed 0
foreach inst [lreverse [tree_cells $port_tree]] {
    set net [driven_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "core mux taps: $tapped mux copies on the trunk through $tap_repeaters repeaters, $removed cells of the port net's tree removed"
legalize

# ----------------------------------------------------------------------------
# Balance of clk_core and clk_link
# ----------------------------------------------------------------------------
# The top's registers are balanced to the mean lane sink, the lane pin's
# arrival plus the lane's mean internal latency from its Liberty view. Each
# register group is delayed at its mux input by a chain of small buffers.
# If a group cannot be made early enough, the lane trunk is delayed first.
# The clk_link groups are balanced among themselves (below).
set_propagated_clock [all_clocks]
lassign [lane_internal_latency SS] lane_min lane_max
set lane_latency [expr {($lane_min + $lane_max) / 2}]


proc lane_pin_mean {pin clock} {
    set times {}
    foreach lane [lane_instances] {
        lappend times [late_arrival [$lane getName]/$pin $clock]
    }
    return [mean $times]
}

# Delay steps in front of each pin until the means of its group reach the
# target. The groups' muxes can share leaf nets of the tree above them, so
# moving one mux input changes the others' load, and a group's change after
# one step does not measure the step. The step is read across the delay
# buffers themselves, and the groups are brought to their targets in three
# rounds, each adding the whole steps that are still missing.
proc balance_groups {pins targets measure clock} {
    set inserted {}
    set expected {}
    for {set round 1} {$round <= 3} {incr round} {
        set means [{*}$measure]
        set added 0
        dict for {name pin} $pins {
            set need  [expr {[dict get $targets $name] - [dict get $means $name]}]
            set count [expr {int(floor($need / $::delay_step_estimate + 0.25))}]
            # A group that did not follow its last buffers gets no more
            if {[dict exists $expected $name]} {
                set moved [expr {[dict get $means $name] - [dict get $previous $name]}]
                if {$moved < 0.5 * [dict get $expected $name]} {
                    puts [format "round %d %s: moved %.1f ps for %.1f ps of buffers, left as it is" \
                        $round $name $moved [dict get $expected $name]]
                    dict unset expected $name
                    set pins [dict remove $pins $name]
                    continue
                }
            }
            dict set expected $name [expr {max($count, 0) * $::delay_step_estimate}]
            if {$count > 0} {
                set buffers [delay_pins $pin $count clock_delay]
                incr added $count
                lappend inserted {*}$buffers
            }
            puts [format "round %d %s: %.1f ps to add, %d buffers" $round $name $need [expr {max($count, 0)}]]
        }
        set previous $means
        legalize
        if {[llength $inserted] > 0} {
            set steps {}
            foreach buffer [lrange $inserted end-19 end] {
                lappend steps [expr {[late_arrival [$buffer getName]/Y $clock] - [late_arrival [$buffer getName]/A $clock]}]
            }
            set ::delay_step_estimate [mean $steps]
            puts [format "delay step %.1f ps" $::delay_step_estimate]
        }
        if {$added == 0} break
    }
    lappend ::delay_steps $::delay_step_estimate
    return [{*}$measure]
}
set delay_step_estimate 14.0

proc core_measure {} {
    return [group_means [dict filter $::groups key core*] clk_core]
}
proc link_measure {} {
    return [group_means [dict filter $::groups key link*] clk_link]
}

# The top's trees speed up more than the lane's from SS to FF, so the
# registers are set 25 ps after the lane sink at SS. That leaves both
# corners inside the 30 ps share. A group that is already late stays so
# unless it is more than 20 ps past that target: only then is the lane
# trunk delayed, since a delay there moves every sink of the die. With no
# such tolerance two groups 13 and 18 ps late delayed the trunk by 39 ps,
# past its 294 ps share, and the latest sink to 616 ps (run record
# top_global_route).
set top_bias      25.0
set late_allowed  20.0
set lane_mean  [lane_pin_mean clk_core clk_core]
set core_means [core_measure]
set early_need [expr {max(0.0, [tcl::mathfunc::max {*}[dict values $core_means]] - ($lane_mean + $lane_latency + $top_bias + $late_allowed))}]
puts [format "lane pins %.1f ps, lane sinks %.1f ps, groups %s" $lane_mean [expr {$lane_mean + $lane_latency}] $core_means]
if {$early_need > 0} {
    foreach half $trunk_halves {
        delay_pins [list [$half findITerm A]] [expr {int(ceil($early_need / 15.0))}] clock_lane_delay
    }
    legalize
    set lane_mean [lane_pin_mean clk_core clk_core]
}

proc group_pins {kind pin} {
    set pins {}
    dict for {name members} $::groups {
        if {[regexp "^${kind}(\\d)_(.+)\$" $name -> phase region]} {
            dict set pins $name [family_pins $kind $phase $region $pin]
        }
    }
    return $pins
}
set core_pins [group_pins core A1]
set core_targets {}
foreach name [dict keys $core_pins] {
    dict set core_targets $name [expr {$lane_mean + $lane_latency + $top_bias}]
}
set core_means [balance_groups $core_pins $core_targets core_measure clk_core]

# The link groups meet no lane. They are balanced to the latest of them,
# since their registers exchange data inside the link domain.
set link_pins  [group_pins link A1]
set link_means [link_measure]
set link_latest [tcl::mathfunc::max {*}[dict values $link_means]]
set link_targets {}
foreach name [dict keys $link_pins] {
    dict set link_targets $name $link_latest
}
set link_means [balance_groups $link_pins $link_targets link_measure clk_link]

set lane_mean [lane_pin_mean clk_core clk_core]
puts [format "balanced: lane sinks %.1f ps, core groups %s, link groups %s" \
    [expr {$lane_mean + $lane_latency}] $core_means $link_means]

# Depth of each group below its mux input, for the shift phases
set depth {}
dict for {name members} $groups {
    regexp {^(core|link)(\d)_(.+)$} $name -> kind phase region
    set clock  [expr {$kind eq "core" ? "clk_core" : "clk_link"}]
    set means  [expr {$kind eq "core" ? $core_means : $link_means}]
    set input  [late_arrival [[lindex [mux_family $kind $phase $region] 0] getName]/A1 $clock]
    dict set depth $name [expr {[dict get $means $name] - $input}]
}
puts "group depth below the mux: $depth"

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
# The stagger counter and the scan_en synchronizer stand at the spine's
# centre, so one buffer where the port's wire reaches the spine drives them.
set scan_port [[$block findBTerm scan_clk] getNet]
set scan_x    [expr {[[[$block findBTerm scan_clk] getBBox] xCenter] / double($dbu)}]
set scan_loads [$scan_port getITerms]
set scan_root [clock_buffer $repeater_master scan_clock_root $scan_x $spine_y $scan_port]
foreach term $scan_loads {
    $term disconnect
    $term connect [driven_net $scan_root]
}

# ----------------------------------------------------------------------------
# Shift phases
# ----------------------------------------------------------------------------
# Phase P leaves its gate at the centre for lanes P and P+4, which stand in
# different columns and rows, and for the core and link muxes of group P.
# A probe clock on each phase root times the branches while the functional
# constraints are loaded. Each mux input is delayed so that group P meets
# the lanes' mean sink, as in the functional tree.
# Group of a stagger mux, its copy or a clone, or "" for another cell
proc mux_group {inst} {
    set bare [regsub {^(clone_\d+_)+} [$inst getName] {}]
    if {![regexp {^(rgn([^_]+)_)?u_(core|link)_clock_mux(\d)\.u_select$} $bare -> - region kind phase]} {
        return ""
    }
    if {$region eq ""} {
        set region [dict get $::home_region $kind$phase]
    }
    return $kind${phase}_$region
}

set phase_roots {}
for {set phase 0} {$phase < $phases} {incr phase} {
    set gate     [$block findInst u_shift_stagger.u_phase_gate$phase.u_gate]
    set gate_net [driven_net_of $gate]
    set branches {}
    foreach term [$gate_net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq "trc_lane"} {
            dict lappend branches [$inst getName] $term
        } elseif {[set group [mux_group $inst]] ne ""} {
            dict lappend branches $group $term
        } else {
            error "phase $phase drives [$inst getName], which is neither a lane nor a stagger mux"
        }
    }
    set gate_box [$gate getBBox]
    set gate_x   [expr {([$gate_box xMin] + [$gate_box xMax]) / 2.0 / $dbu}]
    set gate_y   [expr {([$gate_box yMin] + [$gate_box yMax]) / 2.0 / $dbu}]
    set root [clock_buffer $repeater_master shift_phase${phase}_root $gate_x $gate_y $gate_net]
    dict set phase_roots $phase $root
    dict for {name terms} $branches {
        set x   [term_x [lindex $terms 0]]
        set end [repeater_route [driven_net $root] [list [list $gate_x $spine_y] [list $x $spine_y]] \
            shift_phase${phase}_$name]
        foreach term $terms {
            $term disconnect
            $term connect [driven_net $end]
        }
    }
}
legalize

# The phase gates are held closed in the functional constraints, which
# would stop a probe at the gate's constant output, so each root is taken
# off its gate while the probes run.
for {set phase 0} {$phase < $phases} {incr phase} {
    set root [dict get $phase_roots $phase]
    [$root findITerm A] disconnect
    create_clock -name phase_probe$phase -period 8000 [get_pins [$root getName]/A]
}
set_propagated_clock [all_clocks]

proc shift_measure {phase} {
    set clock phase_probe$phase
    set lanes {}
    foreach lane [lane_instances] {
        if {[lane_number $lane] % $::phases == $phase} {
            set driver [driver_of [[$lane findITerm clk_shift] getNet]]
            lappend lanes [late_arrival [$driver getName]/Y $clock]
        }
    }
    set inputs {}
    dict for {name members} $::groups {
        if {[regexp "^(core|link)${phase}_(.+)\$" $name -> kind region]} {
            set mux [lindex [mux_family $kind $phase $region] 0]
            dict set inputs $name [late_arrival [$mux getName]/B1 $clock]
        }
    }
    return [list [mean $lanes] $inputs]
}

set delay_step [mean $delay_steps]
puts [format "delay step %.1f ps" $delay_step]
# Where a group's branch is already later than the lanes' sinks, the lane
# branches of the phase are delayed first, then each group to the lanes.
for {set phase 0} {$phase < $phases} {incr phase} {
    lassign [shift_measure $phase] lane_arrival inputs
    set groups_late {}
    dict for {name input} $inputs {
        dict set groups_late $name [expr {$input + [dict get $depth $name]}]
    }
    set lane_extra [expr {max(0.0, [tcl::mathfunc::max {*}[dict values $groups_late]] - $lane_arrival - $lane_latency)}]
    set lane_count [expr {int(round($lane_extra / $delay_step))}]
    if {$lane_count > 0} {
        foreach lane [lane_instances] {
            if {[lane_number $lane] % $phases == $phase} {
                delay_pins [list [$lane findITerm clk_shift]] $lane_count shift_lane_delay
            }
        }
    }
    set target [expr {$lane_arrival + $lane_latency + $lane_count * $delay_step}]
    dict for {name late} $groups_late {
        regexp {^(core|link)(\d)_(.+)$} $name -> kind - region
        set count [expr {int(round(($target - $late) / $delay_step))}]
        if {$count > 0} {
            delay_pins [family_pins $kind $phase $region B1] $count shift_delay
        }
        puts [format "phase %d %s: lane sinks %.1f ps, group %.1f ps, %d lane and %d group buffers" \
            $phase $name [expr {$lane_arrival + $lane_latency}] $late $lane_count [expr {max($count, 0)}]]
    }
}
legalize
for {set phase 0} {$phase < $phases} {incr phase} {
    lassign [shift_measure $phase] lane_arrival inputs
    dict for {name input} $inputs {
        puts [format "phase %d %s: lane sinks %.1f ps, group %.1f ps" $phase $name \
            [expr {$lane_arrival + $lane_latency}] [expr {$input + [dict get $depth $name]}]]
    }
}
for {set phase 0} {$phase < $phases} {incr phase} {
    delete_clock [get_clocks phase_probe$phase]
    set gate [$block findInst u_shift_stagger.u_phase_gate$phase.u_gate]
    [[dict get $phase_roots $phase] findITerm A] connect [driven_net_of $gate]
}

estimate_parasitics -placement
repair_clock_nets

# ----------------------------------------------------------------------------
# Select nets of the stagger muxes
# ----------------------------------------------------------------------------
# Every mode holds the mux selects by case analysis, so the timer gives
# their nets no slew and repair leaves them alone. Yet each select net runs
# to the mux copies across the die, and sign-off judged 132 pins on them
# over the slew limit (3.79 ns at worst). Their design rules are repaired
# with the cases lifted, while the copies are still free to be reconnected.
# The SDC read below sets the cases again.
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins -hierarchical *_clock_mux*u_select/B2]
unset_case_analysis [get_pins -hierarchical *_clock_mux*u_select_invert/A]
repair_design
legalize

foreach inst $kept {
    $inst setDoNotTouch 1
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The SDC read again places every port budget against the mean arrival of
# the clock at the registers.
set clock_tree_built 1
read_top_sdc constraints/trc_top_func.sdc
estimate_parasitics -placement

report_top_clock $report_dir/cts_clock.txt
report_top_corners $report_dir/cts_built_corners.txt

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 8
# Hold buffers of the coverage ports stand at their ports on the north
# edge, where the nearest rows left open are 60 um down the gaps, beyond
# the legalizer's default reach (as for the port buffers in place.tcl)
detailed_placement -max_displacement {500 150}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_top_figures $report_dir/cts_figures.txt
report_top_timing $report_dir/cts_timing.txt
report_top_corners $report_dir/cts_corners.txt
report_top_clock $report_dir/cts_clock_repaired.txt

write_db $stage_dir/5_cts.odb
