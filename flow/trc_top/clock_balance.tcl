# ============================================================================
# clock_balance.tcl  Balance of clk_core on the routed top's parasitics
# ============================================================================
# Sourced by eco.tcl in the func pass, after the extracted parasitics are
# read and before timing repair. The tree stage balances the lane trunk and
# the top's register groups on estimated wires; the router then runs the
# trunk's long nets with detours through the spine's busy cuts, so that the
# routed branches differ by up to 43 ps, and the groups move by up to
# 40 ps (run record top_route). This step reads the routed arrivals at SS
# and moves them back with the tree's own delay step, a small buffer:
#
#   - every column of lanes whose clk_core pins arrive more than
#     lane_mismatch_target before the latest column gets delay buffers in
#     front of its two lane pins;
#   - every register group below a stagger mux and its regional copies
#     (a family, whose mux inputs share one net behind a chain of delay
#     buffers) is moved towards the mean lane sink plus the tree stage's
#     top bias, by removing buffers from the mux end of its chain or adding
#     some there, as far as its latest register stays at or below
#     group_late_limit and its earliest at or above the latest lane sink
#     less group_window.
#
#   - first, registers that stand more than leaf_limit from their leaf
#     buffer move to a nearer leaf below the same root, or else get a copy
#     of their leaf beside them;
#   - then every leaf whose registers arrive a delay step or more before
#     their family's mean gets delay buffers in front of it.
#
# Each change is a whole step; the changed nets are routed again by the
# ECO with the others. Returns the number of buffers added and removed.

namespace eval clock_balance {
    variable corner SS
    variable clock  clk_core
}

# Late rising arrival of clk_core at a pin at SS, in ps
proc clock_balance::late {pin} {
    variable corner
    variable clock
    set arrivals [rising_arrivals $pin]
    if {![dict exists $arrivals [list $clock $corner] max]} {
        error "clock balance: $clock does not reach $pin"
    }
    return [dict get $arrivals [list $clock $corner] max]
}

proc clock_balance::driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc clock_balance::bare {name} {
    return [regsub {^(clone_\d+_)+} $name {}]
}

proc clock_balance::is_core_mux {inst} {
    return [regexp {^(rgn[^_]+_)?u_core_clock_mux\d\.u_select$} [bare [$inst getName]]]
}

# The stagger mux above a register clock pin, through buffers and clock
# gates, or "" for a register that no mux drives
proc clock_balance::mux_above {term} {
    set net [$term getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set inst [driver $net]
        if {$inst eq ""} {
            return ""
        }
        if {[is_core_mux $inst]} {
            return $inst
        }
        set master [[$inst getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    error "clock balance: no stagger mux within 40 cells above [[$term getInst] getName]"
}

# Late arrivals at SS of clk_core at the top's register clock pins, each
# with its family (the bare name of the stagger mux above it): a list of
# {term family time}
proc clock_balance::register_arrivals {} {
    variable corner
    variable clock
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] eq "trc_lane"} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set time ""
        dict for {key value} [::clock_arrival::edges $vertex $edge max] {
            lassign $key pin_clock pin_corner
            if {$pin_clock eq $clock && $pin_corner eq $corner} {
                set time [expr {$value * 1e12}]
            }
        }
        if {$time eq ""} continue
        set term [sta::sta_to_db_pin $pin]
        set mux [mux_above $term]
        if {$mux eq ""} continue
        lappend found [list $term [bare [$mux getName]] $time]
    }
    return $found
}

# The same by family
proc clock_balance::family_arrivals {} {
    set found {}
    foreach entry [register_arrivals] {
        lassign $entry term family time
        dict lappend found $family $time
    }
    return $found
}

# The mux copies of a family and the delay chain in front of their
# shared input, from the tree's side to the mux's side
proc clock_balance::family_muxes {family} {
    set muxes {}
    foreach inst [$::block getInsts] {
        if {[bare [$inst getName]] eq $family} {
            lappend muxes $inst
        }
    }
    return $muxes
}

proc clock_balance::delay_chain {muxes} {
    set net [[[lindex $muxes 0] findITerm A1] getNet]
    foreach mux $muxes {
        if {[[$mux findITerm A1] getNet] ne $net} {
            error "clock balance: the copies of [bare [[lindex $muxes 0] getName]] do not share their input"
        }
    }
    set chain {}
    while {1} {
        set inst [driver $net]
        if {$inst eq "" || ![string match clock_delay_* [$inst getName]]} break
        set chain [linsert $chain 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Count buffers in series in front of the given pins, which share one net;
# each stands at the first pin
proc clock_balance::add_delay {terms count prefix {master ""} {location ""}} {
    if {$master eq ""} {
        set master $::clock_balance::delay_master
    }
    if {$location eq ""} {
        set box [[lindex $terms 0] getBBox]
        set location [list [$box xMin] [$box yMin]]
    }
    set net [[lindex $terms 0] getNet]
    for {set index 0} {$index < $count} {incr index} {
        set name [format "%s_%d" $prefix [incr ::clock_balance::serial]]
        set buffer [odb::dbInst_create $::block $master $name]
        set output [odb::dbNet_create $::block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set net $output
    }
    move_terms $terms $net
}

# Moves pins to another net. The stagger muxes are kept dont_touch, which
# bars their pins from a move, so the mark is lifted around it.
proc clock_balance::move_terms {terms net} {
    foreach term $terms {
        set inst [$term getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $term disconnect
        $term connect $net
        $inst setDoNotTouch $kept
    }
}

# Removes the count buffers at the mux end of a chain
proc clock_balance::remove_delay {chain terms count} {
    set keep [expr {[llength $chain] - $count}]
    if {$keep == 0} {
        set net [[[lindex $chain 0] findITerm A] getNet]
    } else {
        set net [[[lindex $chain [expr {$keep - 1}]] findITerm Y] getNet]
    }
    move_terms $terms $net
    foreach buffer [lrange $chain $keep end] {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && [$output getITermCount] == 0 && [$output getBTermCount] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

# A leaf buffer of the tree drives register clock pins only, and perhaps
# one of the tree builder's dummy loads (clkload*). The tree
# builder can leave some of them far from the buffer: a leaf at x = 156 um
# drove tap FIFO registers at x = 20 um, whose clock came 60 ps after the
# rest of its group. Such far registers get a copy of the leaf beside
# them, on the leaf's input net. Returns the number of copies.
proc clock_balance::split_far_leaves {channel limit} {
    set dbu [$::block getDbUnitsPerMicron]
    set copies 0
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set far {}
        set leaf 1
        foreach term [$output getITerms] {
            if {[$term isOutputSignal]} continue
            # The tree builder's dummy loads stay with the leaf
            if {[string match clkload* [[$term getInst] getName]]} continue
            if {[[$term getMTerm] getName] ni {CLK clk}} {
                set leaf 0
                break
            }
            set pin [$term getBBox]
            set distance [expr {abs([$pin xCenter] / double($dbu) - $x) + abs([$pin yCenter] / double($dbu) - $y)}]
            if {$distance > $limit} {
                lappend far $term
            }
        }
        if {!$leaf || [llength $far] == 0} continue
        set xs [lmap term $far {expr {[[$term getBBox] xCenter] / double($dbu)}}]
        set ys [lmap term $far {expr {[[$term getBBox] yCenter] / double($dbu)}}]
        set name [format "clock_balance_leaf_%d" [incr ::clock_balance::serial]]
        set copy [odb::dbInst_create $::block [$inst getMaster] $name]
        set net  [odb::dbNet_create $::block ${name}_net]
        $net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $net
        $copy setLocation [expr {round([mean $xs] * $dbu)}] [expr {round([mean $ys] * $dbu)}]
        $copy setPlacementStatus PLACED
        move_terms $far $net
        puts $channel [format "leaf %s at %.1f %.1f: %d of %d registers more than %.0f um away, copy at %.1f %.1f" \
            [$inst getName] $x $y [llength $far] [expr {[llength $far] + [$output getITermCount] - 1}] $limit [mean $xs] [mean $ys]]
        incr copies
    }
    return $copies
}

# The first cell above a clock net that is no buffer: a stagger mux, a
# clock gate, or the port ("" then). Leaves below one root share a clock.
proc clock_balance::tree_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set inst [driver $net]
        if {$inst eq ""} {
            return ""
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "clock balance: no root within 40 buffers above [$net getName]"
}

# Leaf buffers of the tree: each drives register, clock gate and SRAM clock
# pins only, and perhaps the tree builder's dummy loads (clkload*). Returns a
# dict of leaf name to its clock pins.
proc clock_balance::leaves {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match clock_balance_leaf_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set terms {}
        foreach term [$output getITerms] {
            if {[$term isOutputSignal]} continue
            if {[string match clkload* [[$term getInst] getName]]} continue
            if {[[$term getMTerm] getName] ni {CLK clk}} {
                set terms {}
                break
            }
            lappend terms $term
        }
        if {[llength $terms]} {
            dict set found [$inst getName] $terms
        }
    }
    return $found
}

proc clock_balance::centre {inst} {
    set dbu [$::block getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_balance::term_distance {term point} {
    set dbu [$::block getDbUnitsPerMicron]
    set pin [$term getBBox]
    return [expr {abs([$pin xCenter] / double($dbu) - [lindex $point 0]) + abs([$pin yCenter] / double($dbu) - [lindex $point 1])}]
}

# A register more than limit from its leaf moves to the nearest other leaf
# below the same root, where one with fewer than leaf_loads loads stands
# within limit: the leaves of a
# family lie along the spine, and a leaf copy on the parent's net (below)
# hung 130 um of wire on a parent with 12 loads, whose register then came
# 58.6 ps from the mean at FF (run record top_eco_recover). Returns the
# number of registers moved.
proc clock_balance::rehome_far_registers {channel limit} {
    set leaves [leaves]
    set by_root {}
    set places {}
    dict for {name terms} $leaves {
        set inst [$::block findInst $name]
        dict lappend by_root [tree_root [[$inst findITerm A] getNet]] $name
        dict set places $name [centre $inst]
    }
    set loads [dict map {name terms} $leaves {llength $terms}]
    set moved 0
    dict for {name terms} $leaves {
        set inst [$::block findInst $name]
        set root [tree_root [[$inst findITerm A] getNet]]
        foreach term $terms {
            if {[term_distance $term [dict get $places $name]] <= $limit} continue
            set best ""
            set best_distance $limit
            foreach other [dict get $by_root $root] {
                if {$other eq $name || [dict get $loads $other] >= $::clock_balance::leaf_loads} continue
                set distance [term_distance $term [dict get $places $other]]
                if {$distance <= $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            move_terms [list $term] [[[$::block findInst $best] findITerm Y] getNet]
            dict incr loads $best
            puts $channel [format "register %s from leaf %s to leaf %s, %.1f um away" \
                [[$term getInst] getName] $name $best $best_distance]
            incr moved
        }
    }
    return $moved
}

# Every leaf whose registers arrive, on their mean, at least one delay step
# before the mean of their family gets that many delay buffers (at most
# four) in front of its input, as far as its latest register stays at or
# below group_late_limit. The tree's own leaves spread over about 100 ps
# inside a family on the global route of the build with port buffers:
# g_tap[5].u_tap_fifo.read_pointer[2]_reg at 574.6 ps launched to
# middle_data[2] at 481.9 ps. Late leaves are moved by the family step.
# Returns the number of buffers added.
proc clock_balance::balance_leaves {channel step} {
    set leaf_names [dict keys [leaves]]
    set leaf_times {}
    set leaf_family {}
    set family_times {}
    foreach entry [register_arrivals] {
        lassign $entry term family time
        set leaf [driver [$term getNet]]
        if {$leaf eq "" || [$leaf getName] ni $leaf_names} continue
        dict lappend leaf_times [$leaf getName] $time
        dict set leaf_family [$leaf getName] $family
        dict lappend family_times $family $time
    }
    set added 0
    set delayed 0
    dict for {name times} $leaf_times {
        set family [dict get $leaf_family $name]
        set gap [expr {[mean [dict get $family_times $family]] - [mean $times]}]
        if {$gap < $step} continue
        set count [expr {min(4, int(round($gap / $step)))}]
        while {$count > 0 && [tcl::mathfunc::max {*}$times] + $count * $step > $::clock_balance::group_late_limit} {
            incr count -1
        }
        if {$count == 0} continue
        set inst [$::block findInst $name]
        add_delay [list [$inst findITerm A]] $count clock_balance_leaf_delay \
            $::clock_balance::delay_master [$inst getLocation]
        puts $channel [format "leaf %s (%s, %d registers) %.1f ps before its family's mean: %d buffers" \
            $name $family [llength $times] $gap $count]
        incr added $count
        incr delayed
    }
    puts $channel "leaves delayed: $delayed, buffers $added"
    return $added
}

proc clock_balance::run {report} {
    variable corner
    set ::clock_balance::delay_master [[ord::get_db] findMaster BUFx2[vt_suffix $::vt_fast]]
    set ::clock_balance::serial 0
    set channel [open $report w]
    puts $channel "clk_core balance on the routed parasitics at $corner (flow/trc_top/clock_balance.tcl)"

    # Arrivals are found only once timing is updated
    sta::worst_slack_cmd max

    # The delay step, read across the tree's own delay buffers on clk_core
    # (those of the clk_link groups carry another clock)
    set steps {}
    foreach inst [$::block getInsts] {
        if {![string match clock_delay_* [$inst getName]] || [llength $steps] >= 40} continue
        set output [rising_arrivals [$inst getName]/Y]
        if {![dict exists $output [list $::clock_balance::clock $corner] max]} continue
        lappend steps [expr {[late [$inst getName]/Y] - [late [$inst getName]/A]}]
    }
    if {[llength $steps] == 0} {
        error "clock balance: no delay buffer of the tree to read the step from"
    }
    set step [mean $steps]
    puts $channel [format "delay step %.1f ps (mean of %d buffers)" $step [llength $steps]]

    set rehomed [rehome_far_registers $channel $::clock_balance::leaf_limit]
    puts $channel "registers moved to a nearer leaf: $rehomed"
    set copies [split_far_leaves $channel $::clock_balance::leaf_limit]
    puts $channel "leaf copies: $copies"

    sta::worst_slack_cmd max
    lassign [lane_internal_latency $corner] lane_min lane_max
    set lane_mid [expr {($lane_min + $lane_max) / 2}]

    # Lane columns: the trunk's end buffer of each drives a pair of lanes
    set columns {}
    foreach lane [lane_instances] {
        set term [$lane findITerm clk_core]
        set end  [driver [$term getNet]]
        if {$end eq "" || ![string match clock_trunk_column* [$end getName]]} {
            error "clock balance: [$lane getName] is not driven by a column end of the trunk"
        }
        dict lappend columns [$end getName] $term
    }
    # A column is delayed by copies of its end buffer at its place. The last
    # copy takes over the long wire to both lanes, so each adds about its
    # own delay into a light load, one delay step. A small delay buffer
    # beside the lane pins, as in the first run, drove both lanes' pins
    # slowly and added 40 ps for its 17.5 ps step.
    set pin_late {}
    dict for {end terms} $columns {
        set times [lmap term $terms {late [[$term getInst] getName]/clk_core}]
        dict set pin_late $end [tcl::mathfunc::max {*}$times]
    }
    set latest_pin [tcl::mathfunc::max {*}[dict values $pin_late]]
    set added 0
    set removed 0
    set lane_pins_after {}
    dict for {end terms} $columns {
        set gap   [expr {$latest_pin - [dict get $pin_late $end]}]
        set count [expr {$gap > $::clock_balance::lane_mismatch_target ? int(round($gap / $step)) : 0}]
        if {$count > 0} {
            set end_inst [$::block findInst $end]
            add_delay $terms $count clock_balance_lane [$end_inst getMaster] [$end_inst getLocation]
            incr added $count
        }
        lappend lane_pins_after [expr {[dict get $pin_late $end] + $count * $step}]
        puts $channel [format "column %-24s lane pins %.1f ps, %.1f ps before the latest, %d buffers" \
            $end [dict get $pin_late $end] $gap $count]
    }
    set lane_sink_mean  [expr {[mean $lane_pins_after] + $lane_mid}]
    set lane_sink_early [expr {[tcl::mathfunc::min {*}$lane_pins_after] + $lane_min}]
    set lane_sink_late  [expr {[tcl::mathfunc::max {*}$lane_pins_after] + $lane_max}]
    set target [expr {$lane_sink_mean + $::clock_balance::top_bias}]
    set low    [expr {max($lane_sink_late, $::clock_balance::group_late_limit) - $::clock_balance::group_window}]
    set high   $::clock_balance::group_late_limit
    puts $channel [format "lane sinks %.1f to %.1f ps, mean %.1f ps (lane pins as expected after the delays)" \
        $lane_sink_early $lane_sink_late $lane_sink_mean]
    puts $channel [format "group target %.1f ps (mean), registers kept within %.1f to %.1f ps" $target $low $high]

    # Leaves inside their families, then the families
    set leaf_delays [balance_leaves $channel $step]
    incr added $leaf_delays

    # Register groups
    set arrivals [family_arrivals]
    puts $channel [format "%-34s %5s %8s %8s %8s %6s %6s" family sinks early late mean chain change]
    foreach family [lsort [dict keys $arrivals]] {
        set times [dict get $arrivals $family]
        set early [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set middle [mean $times]
        set muxes [family_muxes $family]
        set chain [delay_chain $muxes]
        # Whole steps towards the target, then inside the window
        set change [expr {int(round(($target - $middle) / $step))}]
        while {$change > 0 && $latest + $change * $step > $high} {
            incr change -1
        }
        while {$change < 0 && $early + $change * $step < $low} {
            incr change
        }
        while {$latest + $change * $step > $high && $early + ($change - 1) * $step >= $low} {
            incr change -1
        }
        if {$change < -[llength $chain]} {
            set change [expr {-[llength $chain]}]
        }
        set terms [lmap mux $muxes {$mux findITerm A1}]
        if {$change > 0} {
            add_delay $terms $change clock_delay_eco
            incr added $change
        } elseif {$change < 0} {
            remove_delay $chain $terms [expr {-$change}]
            incr removed [expr {-$change}]
        }
        puts $channel [format "%-34s %5d %8.1f %8.1f %8.1f %6d %+6d" $family [llength $times] $early $latest $middle \
            [llength $chain] $change]
    }
    puts $channel "buffers added $added, removed $removed"
    close $channel
    puts [exec cat $report]
    return [list $added $removed]
}

# The trunk budget allows the lane pins 20 ps apart; the columns are
# brought within half of it. The latest register may reach 590 ps at SS,
# 5 ps inside the flat insertion limit of 595 ps, and the earliest stays
# within 95 ps of the latest sink (the flat skew limit of 100 ps).
set clock_balance::lane_mismatch_target 10.0
set clock_balance::top_bias             25.0
set clock_balance::group_late_limit    590.0
set clock_balance::group_window         95.0
# A register farther than this from its leaf buffer moves to a nearer leaf
# or gets a copy of its own; a leaf takes registers up to this many loads
set clock_balance::leaf_limit           40.0
set clock_balance::leaf_loads           16
