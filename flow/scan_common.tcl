# ============================================================================
# scan_common.tcl  Scan flop swap, chain stitching and scan_en tree
# ============================================================================

# ----------------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------------
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# With SE low, SDFHx* stores D and drives QN exactly as DFFHQNx* does, so
# each flop is swapped in place pin for pin and the function is unchanged.
# With SE high it stores SI and QN drives its inverse, so every chain link
# inverts. Returns the new flops in the order given.
proc swap_scan_flops {flops scan_net} {
    set block    [ord::get_db_block]
    set database [ord::get_db]
    set scan_flops {}
    foreach inst $flops {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set scan_master [$database findMaster [regsub {^DFFHQN} $master SDFH]]
        if {$scan_master eq "NULL"} {
            error "$name: no scan twin of $master"
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_net
        $scan_flop setOrient $orient
        $scan_flop setLocation $x $y
        $scan_flop setPlacementStatus PLACED
        lappend scan_flops $scan_flop
    }
    return $scan_flops
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Connects each flop's SI to the previous link, starting from head_net, and
# returns the net of the last flop's QN.
proc stitch_chain {head_net order} {
    set link $head_net
    foreach flop $order {
        [$flop findITerm SI] connect $link
        set link [output_net $flop QN]
    }
    return $link
}

# The RTL ties a scan output low through its port buffer. The buffer takes
# the chain tail instead, and a tie cell left without a load is removed.
proc connect_scan_output {port_name tail_net} {
    set block   [ord::get_db_block]
    set out_net [[$block findBTerm $port_name] getNet]
    set driver  ""
    foreach term [$out_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "$port_name has no port buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $tail_net
    if {$tie_net eq "NULL"} {
        return
    }
    set loads 0
    set ties  {}
    foreach term [$tie_net getITerms] {
        if {[$term isOutputSignal]} {
            lappend ties [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
    }
}

# A buffer beside a scan input port drives the chain head
proc scan_input_buffer {port_name master name x y} {
    set block  [ord::get_db_block]
    set port   [$block findBTerm $port_name]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect [$port getNet]
    set head   [new_net "${name}_net"]
    [$buffer findITerm Y] connect $head
    place_near $buffer $x $y
    return $head
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# The sinks are cut by alternate bisection into clusters, each with a
# buffer at its centre, level after level, so the tree is balanced by
# location.
proc partition {items groups} {
    if {$groups <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set low_groups [expr {$groups / 2}]
    set low_count  [expr {round(double([llength $items]) * $low_groups / $groups)}]
    return [concat \
        [partition [lrange $sorted 0 [expr {$low_count - 1}]] $low_groups] \
        [partition [lrange $sorted $low_count end] [expr {$groups - $low_groups}]]]
}

# Clock gates are kept dont_touch, which also bars changes to their nets,
# so the mark is lifted while the test enable moves to the tree.
proc move_term {term net} {
    set inst [$term getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term disconnect
    $term connect $net
    $inst setDoNotTouch $kept
}

proc buffer_level {items fanout master prefix} {
    set groups  [expr {([llength $items] + $fanout - 1) / $fanout}]
    set drivers {}
    set index   0
    foreach group [partition $items $groups] {
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 0]
            incr sum_y [lindex $item 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set buffer [odb::dbInst_create [ord::get_db_block] $master "${prefix}_$index"]
        set net    [new_net "${prefix}_net_$index"]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            move_term [lindex $item 2] $net
        }
        place_near $buffer $x $y
        lappend drivers [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $drivers
}

# Every load of the net gets a tree whose levels are given from the leaves
# up as {master fanout prefix}; the top level hangs on the net again.
proc build_scan_enable_tree {net levels} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [centre_of [$term getInst]] x y
        lappend sinks [list $x $y $term]
    }
    set sink_count [llength $sinks]
    foreach level $levels {
        lassign $level master_name fanout prefix
        set sinks [buffer_level $sinks $fanout [[ord::get_db] findMaster $master_name] $prefix]
        puts "scan_en level $prefix: [llength $sinks] buffers"
    }
    foreach item $sinks {
        move_term [lindex $item 2] $net
    }
    puts "scan_en tree: $sink_count sinks"
}
