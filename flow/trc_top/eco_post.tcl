# ============================================================================
# eco_post.tcl  Post-route ECO of the top from its change list
# ============================================================================
# Makes the changes of eco_post_list.tcl on the threshold pass's routed
# database and routes the changed nets in the existing wiring; a second
# round does the same on the first's result. Every other
# net keeps its wires: the detailed router takes a net that has wires as
# routed and leaves it in its first three iterations, and later ones rip up
# only around a marker. New cells are placed where the list puts them, and
# legalization moves only them. The nets whose pins change lose their
# wires and are routed globally again, then in detail. A probe with no
# change on the tree rebuild's threshold pass (run record top_post_eco)
# stopped once on a pin with no access point (DRT-1231, a scan enable pin
# on a net it had not touched); with that net's wires cleared, a second
# session routed it in 20 minutes with no violation left. make runs this
# stage again with such a net added (flow/trc_top.mk).
#
#   repeater  a buffer (BUFx4f, LVT) on the net, driving its load
#   skew      a chain of delay buffers (BUFx2, SLVT as in the tree) from
#             the register's clock net to its clock pin; registers of one
#             net with the same count share a chain
#   hold      a chain of delay buffers (BUFx2, RVT) ahead of the pin
#
# The stage fails on an unparsed line, a name not in the design, a failed
# legalization, a missing router report, and any violation the router
# leaves (after writing the database, for a look at them).

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/trc_top/routing.tcl

# Two rounds (ECO_POST_ROUND), the second on the first's result with its
# own list; its new cells are named apart
set round [expr {[info exists ::env(ECO_POST_ROUND)] ? $::env(ECO_POST_ROUND) : 1}]
switch $round {
    1 { set source 6_7_eco_vt;     set result 6_8_eco_post_1; set prefix eco_post }
    2 { set source 6_8_eco_post_1; set result 6_8_eco_post;   set prefix eco_post2 }
    default { error "ECO_POST_ROUND is 1 or 2, not $round" }
}
set list_file   $stage_dir/6_8_eco_post_list_$round.txt
set drc_report  $report_dir/eco_post_drc_$round.rpt
set summary     $report_dir/eco_post_$round.txt

load_stage_corners $stage_dir/$source.odb {SS}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set repeater_master [$db findMaster BUFx4f[vt_suffix $vt_logic]]
set skew_master     [$db findMaster BUFx2[vt_suffix $vt_fast]]
set hold_master     [$db findMaster BUFx2[vt_suffix $vt_flops]]
foreach master [list $repeater_master $skew_master $hold_master] {
    if {$master eq "NULL"} {
        error "ECO post: a buffer master is missing from the libraries"
    }
}

# ----------------------------------------------------------------------------
# The list
# ----------------------------------------------------------------------------
if {![file exists $list_file]} {
    error "ECO post: the change list $list_file is missing"
}
set changes {}
set channel [open $list_file]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set kind [lindex $line 0]
    if {$kind ni {repeater skew hold}
        || [llength $line] != [dict get {repeater 4 skew 3 hold 3} $kind]} {
        error "ECO post: unparsed line in $list_file: $line"
    }
    lappend changes $line
}
close $channel
puts "ECO post: [llength $changes] changes in $list_file"
if {[llength $changes] == 0} {
    set channel [open $summary w]
    puts $channel "Post-route ECO round $round on $source (flow/trc_top/eco_post.tcl): no change, database kept"
    close $channel
    write_db $stage_dir/$result.odb
    exit
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO post: instance $name is not in the design"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO post: net $name is not in the design"
    }
    return $net
}

proc compare_x {first second} {
    return [expr {[lindex [inst_centre $first] 0] - [lindex [inst_centre $second] 0]}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell at x y (dbu), placed for legalization
set serial 0
proc new_cell {master prefix x y} {
    global block serial
    incr serial
    set inst [odb::dbInst_create $block $master ${prefix}_$serial]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {prefix type} {
    global block serial
    incr serial
    set net [odb::dbNet_create $block ${prefix}_net_$serial]
    $net setSigType $type
    return $net
}

# A chain of count buffers from net to a new net, at x y; returns the
# chain's output net
proc buffer_chain {master count net x y prefix type} {
    set input $net
    for {set index 0} {$index < $count} {incr index} {
        set cell [new_cell $master $prefix $x $y]
        set output [new_net $prefix $type]
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $output
        set input $output
    }
    return $input
}

# Nets whose pins change lose their wires before the route
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# ----------------------------------------------------------------------------
# Placement snapshot and incremental global route
# ----------------------------------------------------------------------------
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
}

set_top_global_routing
set_top_horizontal_reserve
set_top_clock_layers
set incremental_bounds [list -congestion_iterations 20 -allow_congestion]
global_route -start_incremental {*}$incremental_bounds

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set counts [dict create repeater 0 skew 0 hold 0]
set skew_groups [dict create]
foreach change $changes {
    lassign $change kind first second third
    switch $kind {
        repeater {
            set net [find_net $first]
            set loads {}
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver $term
                } else {
                    lappend loads $term
                }
            }
            if {$driver eq "" || [llength $loads] != 1} {
                error "ECO post: repeater net $first has no single driver and load"
            }
            set cell [new_cell $repeater_master ${prefix}_repeater \
                          [expr {round($second * $dbu)}] [expr {round($third * $dbu)}]]
            set output [new_net ${prefix}_repeater SIGNAL]
            set load [lindex $loads 0]
            $load disconnect
            $load connect $output
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $output
            touch $net
        }
        skew {
            set register [find_inst $first]
            set net [[$register findITerm CLK] getNet]
            dict lappend skew_groups [list [$net getName] $second] $register
        }
        hold {
            lassign [split $first /] inst_name pin_name
            set inst [find_inst $inst_name]
            set term [$inst findITerm $pin_name]
            if {$term eq "NULL"} {
                error "ECO post: pin $first is not in the design"
            }
            set net [$term getNet]
            lassign [inst_centre $inst] x y
            set output [buffer_chain $hold_master $second $net $x $y ${prefix}_hold SIGNAL]
            $term disconnect
            $term connect $output
            touch $net
        }
    }
    dict incr counts $kind
}
# At most skew_group registers on one chain, in order of x, so that its
# last buffer (BUFx2) keeps the clock pins' slew
set skew_group 8
set chains {}
dict for {key registers} $skew_groups {
    set registers [lsort -command compare_x $registers]
    for {set index 0} {$index < [llength $registers]} {incr index $skew_group} {
        lappend chains [list $key [lrange $registers $index [expr {$index + $skew_group - 1}]]]
    }
}
foreach chain $chains {
    lassign $chain key registers
    lassign $key net_name steps
    set net [find_net $net_name]
    set xs [lmap register $registers {lindex [inst_centre $register] 0}]
    set ys [lmap register $registers {lindex [inst_centre $register] 1}]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    set output [buffer_chain $skew_master $steps $net $x $y ${prefix}_skew CLOCK]
    foreach register $registers {
        set term [$register findITerm CLK]
        $term disconnect
        $term connect $output
    }
    touch $net
}
puts "ECO post: changes made $counts, skew chains [llength $chains]"

# Pins that the router found without an access point in an earlier
# attempt of this stage (flow/trc_top.mk): their nets lose their wires too
set clear_file $stage_dir/6_8_eco_post_clear_$round.txt
if {[file exists $clear_file]} {
    set channel [open $clear_file]
    foreach pin [split [string trim [read $channel]] \n] {
        if {$pin eq ""} continue
        set cut [string last / $pin]
        set inst [find_inst [string range $pin 0 [expr {$cut - 1}]]]
        set term [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "ECO post: pin $pin of $clear_file is on no net"
        }
        touch [$term getNet]
        puts "ECO post: net [[$term getNet] getName] of $pin routed again"
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
set moved_um 0.0
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        incr added
    }
}
global_connect

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
set cleared 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO post: cells added $added, wires cleared on $cleared nets"
global_route -end_incremental {*}$incremental_bounds -verbose

file delete -force $drc_report
set_thread_count $route_threads
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_layer-$top_max_layer
detailed_route \
    -output_drc           $drc_report \
    -drc_report_iter_step 5 \
    -droute_end_iter      20 \
    -verbose 1
set_thread_count $threads
if {![file exists $drc_report]} {
    error "ECO post: the router wrote no violation report"
}
source $::env(FLOW_DIR)/trc_top/eco_markers.tcl
set violations [count_violations $drc_report]
puts "ECO post: router violations after the route: $violations"

set channel [open $summary w]
puts $channel "Post-route ECO round $round on $source (flow/trc_top/eco_post.tcl)"
dict for {kind count} $counts {
    puts $channel [format "%-10s %d" $kind $count]
}
puts $channel [format "%-10s %d" cells_added $added]
puts $channel [format "%-10s %d" nets_cleared $cleared]
puts $channel [format "%-10s %d" router_violations $violations]
close $channel

write_db $stage_dir/$result.odb
if {$violations > 0} {
    error "ECO post: the router leaves $violations violations ($drc_report)"
}
