# ============================================================================
# eco.tcl  Repair on the routed top with extracted parasitics
# ============================================================================
# Two passes, each in a session of its own, since a session holds the
# constraints of one mode: func balances clk_core on the routed arrivals
# (clock_balance.tcl), then repairs design rules, setup and hold on the
# routed database; shift then repairs hold alone on the result, between
# registers of one phase, which func does not time (ECO_MODE).

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/trc_top/routing.tcl

set mode $::env(ECO_MODE)
# The shift pass loads the fast corner alone: the shift phases are clocks
# generated from scan_clk, and with both corners loaded a generated clock's
# latency mixes them, so that hold repair would mend misses that no single
# corner has.
switch $mode {
    func    { set source 6_2_route; set result 6_3_eco;       set prefix eco;       set corners {SS FF} }
    shift   { set source 6_3_eco;   set result 6_4_eco_shift; set prefix eco_shift; set corners {FF} }
    default { error "ECO_MODE is func or shift, not $mode" }
}

load_stage_corners $stage_dir/$source.odb $corners
set clock_tree_built 1
read_top_sdc constraints/trc_top_$mode.sdc
set_flow_rc

set block [ord::get_db_block]

# Parasitics extracted from the routed database (eco_extract.tcl for the
# func pass, the func pass's own extraction for the shift pass)
foreach corner $corners {
    read_spef -corner $corner $stage_dir/$source.spef
}

# ----------------------------------------------------------------------------
# Snapshot of every net's pins and cells
# ----------------------------------------------------------------------------
# A net is routed again only if one of its cells was added, resized or moved.
proc net_signature {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
                          [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set signatures [dict create]
set masters    [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
}
set locations  [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# On the extracted parasitics, at SS and FF together
set_top_global_routing
set_top_horizontal_reserve
set_top_clock_layers
# The incremental router takes the global route stage's bounds: 20
# congestion iterations and congestion allowed, as the detailed router
# clears a few gcells over. With the command's defaults (50 iterations, no
# congestion allowed) the end of an ECO of 2,639 changed nets ran its maze
# stage alone for over 30 minutes without finishing (run record top_route).
set incremental_bounds [list -congestion_iterations 20 -allow_congestion]
global_route -start_incremental {*}$incremental_bounds
if {$mode eq "func"} {
    # The clock first, on the routed arrivals (clock_balance.tcl), so that
    # the repair sees the balanced tree
    source $::env(FLOW_DIR)/trc_top/clock_balance.tcl
    clock_balance::run $report_dir/${prefix}_clock_balance.txt

    # The port budgets follow the balanced tree, so the SDC is read again.
    # Its port loads and drives stand from the first read and are skipped,
    # since a load set after the SPEF is timed wrongly until the SPEF is
    # read again. On budgets from before the balance, hold repair once put
    # six buffers (370 ps) on cov_tuser, whose setup then ended at -207 ps.
    rename ::set_load ::set_load_plain
    rename ::set_driving_cell ::set_driving_cell_plain
    proc ::set_load {args} {}
    proc ::set_driving_cell {args} {}
    read_top_sdc constraints/trc_top_$mode.sdc
    rename ::set_load {}
    rename ::set_driving_cell {}
    rename ::set_load_plain ::set_load
    rename ::set_driving_cell_plain ::set_driving_cell
    repair_design
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
}
repair_timing -hold -hold_margin 8 -skip_buffer_removal

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every changed net go, and the router builds them again
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO ($mode) nets changed: $changed"

# Wires of the nets on the row neighbours of every new, resized or moved
# cell go too. A func pass that cleared only the changed nets stopped in
# detailed routing on a register pin beside new hold buffers that had no
# access point (DRT-1231), on a net that it had not changed.
proc neighbour_nets {halo_x halo_y} {
    set block [ord::get_db_block]
    set bin   5000
    set bins  [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict lappend bins $x,$y $inst
            }
        }
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]
            && [dict get $::locations $name] eq [$inst getLocation]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo_x}]
        set x1 [expr {[$box xMax] + $halo_x}]
        set y0 [expr {[$box yMin] - $halo_y}]
        set y1 [expr {[$box yMax] + $halo_y}]
        for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
            for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
                if {![dict exists $bins $x,$y]} continue
                foreach other [dict get $bins $x,$y] {
                    set near [$other getBBox]
                    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
                    foreach term [$other getITerms] {
                        set net [$term getNet]
                        if {$net eq "NULL" || [$net isSpecial]} continue
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    set cleared 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}
puts "ECO ($mode) neighbour nets cleared: [neighbour_nets 500 -10]"
global_route -end_incremental {*}$incremental_bounds -verbose \
    -congestion_report_file $report_dir/${prefix}_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------
if {$changed > 0} {
    set_thread_count 8
    set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_layer-$top_max_layer
    write_db $stage_dir/${result}_placed.odb
    # A pin left without an access point stops the router (DRT-1231): the
    # nets of a wider ring of neighbours are then cleared and the route
    # runs once more.
    if {[catch {
        detailed_route \
            -output_drc           $report_dir/${prefix}_drc.rpt \
            -drc_report_iter_step 5 \
            -verbose 1
    } failure]} {
        if {![string match "*DRT-1231*" $failure]} {
            error $failure
        }
        puts "ECO ($mode) detailed route stopped ($failure), neighbour nets cleared: [neighbour_nets 2000 300]"
        detailed_route \
            -output_drc           $report_dir/${prefix}_drc.rpt \
            -drc_report_iter_step 5 \
            -verbose 1
    }
    set_thread_count $threads

    set violations 0
    if {[file exists $report_dir/${prefix}_drc.rpt]} {
        set channel [open $report_dir/${prefix}_drc.rpt]
        foreach line [split [read $channel] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr violations
            }
        }
        close $channel
    }
    puts "router violations after ECO ($mode): $violations"
    if {$violations > 0} {
        write_db $stage_dir/${result}_violations.odb
        error "the ECO route left $violations violations, see $report_dir/${prefix}_drc.rpt"
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_db $stage_dir/$result.odb

# Extraction last, since it drops the router's patches in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$result.spef
foreach corner $corners {
    read_spef -corner $corner $stage_dir/$result.spef
}
report_top_figures $report_dir/$prefix.txt
report_top_timing $report_dir/${prefix}_timing.txt
report_top_corners $report_dir/${prefix}_corners.txt
report_top_clock $report_dir/${prefix}_clock.txt
