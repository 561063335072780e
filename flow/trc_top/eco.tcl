# ============================================================================
# eco.tcl  Repair on the routed top: func, shift, then func again
# ============================================================================
# Three passes, each in a session of its own, since a session holds the
# constraints of one mode (ECO_MODE):
#
#   - func balances clk_core on the routed arrivals (clock_balance.tcl),
#     then repairs design rules, setup and hold on the extracted parasitics
#     of the routed database;
#   - shift repairs hold alone, between registers of one phase, which func
#     does not time;
#   - recover times func again on a global route of the whole result and
#     mends the setup that the shift pass's hold buffers cost, since the
#     shift pass cannot see func setup: on the first whole ECO route of
#     this build three of them on cov_tdata[30] left setup at -73.4 ps.
#
# No pass routes: eco_route.tcl routes every change at once, from the
# recover pass's global route.

source $::env(FLOW_DIR)/trc_top/top.tcl
source $::env(FLOW_DIR)/trc_top/routing.tcl

set mode $::env(ECO_MODE)
# The shift pass loads the fast corner alone: the shift phases are clocks
# generated from scan_clk, and with both corners loaded a generated clock's
# latency mixes them, so that hold repair would mend misses that no single
# corner has.
switch $mode {
    func    { set source 6_2_route;     set result 6_3_eco;         set prefix eco;         set corners {SS FF}; set sdc func }
    shift   { set source 6_3_eco;       set result 6_4_eco_shift;   set prefix eco_shift;   set corners {FF};    set sdc shift }
    recover { set source 6_4_eco_shift; set result 6_4_eco_recover; set prefix eco_recover; set corners {SS FF}; set sdc func }
    default { error "ECO_MODE is func, shift or recover, not $mode" }
}

load_stage_corners $stage_dir/$source.odb $corners
set clock_tree_built 1
read_top_sdc constraints/trc_top_$sdc.sdc
set_flow_rc

set block [ord::get_db_block]

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at
# 1, as the scan enable holds SE in shift, and leaves every register behind
# it untimed: the shift pass of the first whole ECO route of this build saw
# 182 hold misses where sign-off then found 1,019, among the tap FIFO
# entries behind their gates. Such an enable is made a don't-care, as in
# the project's flat timing, so that the gate passes its clock; the phase
# gates, whose clock pins are clock sources, stay as constrained. Called after
# each reading of the SDC.
proc hold_open_clock_gates {} {
    suppress_msg 1521
    set sources [lmap pin [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {get_full_name $pin}]
    set held {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set name [get_full_name $gate]
        if {"$name/CLK" in $sources} continue
        foreach enable {ENA SE} {
            set pin [get_pins $name/$enable]
            if {[sta::pin_sim_logic_value $pin] eq "1"} {
                lappend held $pin
            }
        }
    }
    if {[llength $held]} {
        set_logic_dc $held
    }
    puts "clock gate enables held at 1 and made don't-care: [llength $held]"
}
hold_open_clock_gates

set_top_global_routing
set_top_horizontal_reserve
set_top_clock_layers
# The incremental router takes the global route stage's bounds: 20
# congestion iterations and congestion allowed, as the detailed router
# clears a few gcells over. With the command's defaults (50 iterations, no
# congestion allowed) the end of an ECO of 2,639 changed nets ran its maze
# stage alone for over 30 minutes without finishing (run record top_route).
set incremental_bounds [list -congestion_iterations 20 -allow_congestion]
if {$mode eq "func"} {
    # Parasitics extracted from the routed database (eco_extract.tcl)
    foreach corner $corners {
        read_spef -corner $corner $stage_dir/$source.spef
    }
} else {
    # The func pass leaves its changed nets with their old wires and its new
    # nets unrouted, so the shift and recover passes time on a global route
    # of the whole design, with the global route stage's settings, and
    # eco_route.tcl routes from the last one's guides. The global router
    # passes over a net that has wires: they go first (the shift pass's
    # result has none).
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "ECO ($mode) wires cleared on $cleared nets"
    global_route {*}$incremental_bounds -verbose \
        -congestion_report_file $report_dir/${prefix}_global_route_congestion.rpt
    estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Placement of the changes
# ----------------------------------------------------------------------------
# Only new and resized cells move in legalization: the snapshot holds every
# cell's master before a round of repair.
proc master_snapshot {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# A port over a lane reaches its loads across the lane on M7, and the
# lane's pins face the spine. Repair puts a new cell on such a net at its
# driver, the port, where no row is, and legalization then took it to the
# nearest channel, up to 92 um aside. Each new cell over a lane, or between
# a lane and the die edge, goes to the lane's spine edge first, at the same
# x, where the net's loads are. So does a new cell in the outer end of a gap
# between lanes, where no row is or the rows are blocked: with the core
# clock port over the gap between lanes 6 and 5 and the rows beside it
# blocked, two hold buffers of coverage ports there lay 60 um from the
# nearest open row, beyond the legalizer's reach (run record
# top_root_rebuild).
proc move_off_lanes {masters} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set spans [lmap lane [lane_instances] {$lane getBBox}]
    set west  [tcl::mathfunc::min {*}[lmap span $spans {$span xMin}]]
    set east  [tcl::mathfunc::max {*}[lmap span $spans {$span xMax}]]
    set south_top    [tcl::mathfunc::max {*}[lmap span $spans {expr {[$span yMax] < $middle ? [$span yMax] : 0}}]]
    set north_bottom [tcl::mathfunc::min {*}[lmap span $spans {expr {[$span yMin] > $middle ? [$span yMin] : [$die yMax]}}]]
    set rows [lmap row [$block getRows] {$row getBBox}]
    set blocked [lmap blockage [$block getBlockages] {$blockage getBBox}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set done 0
        foreach span $spans {
            if {$x <= [$span xMin] || $x >= [$span xMax]} continue
            if {[$span yMax] < $middle && $y < [$span yMax]} {
                $inst setLocation [$box xMin] [$span yMax]
            } elseif {[$span yMin] > $middle && $y > [$span yMin]} {
                $inst setLocation [$box xMin] [expr {[$span yMin] - [$box getDY]}]
            } else {
                continue
            }
            set done 1
            break
        }
        if {!$done && $x > $west && $x < $east && ($y < $south_top || $y > $north_bottom)} {
            set on_row 0
            foreach row $rows {
                if {$x >= [$row xMin] && $x <= [$row xMax] && $y >= [$row yMin] && $y <= [$row yMax]} {
                    set on_row 1
                    break
                }
            }
            foreach area $blocked {
                if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
                    set on_row 0
                    break
                }
            }
            if {!$on_row} {
                $inst setLocation [$box xMin] [expr {$y < $middle ? $south_top : $north_bottom - [$box getDY]}]
                set done 1
            }
        }
        incr moved $done
    }
    return $moved
}

# The round's new cells off the lanes, legalization of new and resized
# cells with the others locked, and the incremental global route of the
# changed nets
proc place_changes {masters round} {
    global mode report_dir prefix incremental_bounds
    set block [ord::get_db_block]
    puts "ECO ($mode) round $round new cells moved off the lanes: [move_off_lanes $masters]"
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
    global_route -end_incremental {*}$incremental_bounds -verbose \
        -congestion_report_file $report_dir/${prefix}_congestion_$round.rpt
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The nets into the wrappers' clock gates stay as they are in the shift
# pass: hold repair there stopped on such a net (RSZ-3009, no load to
# buffer), since its only load, the gate, is dont_touch.
set gate_nets {}
if {$mode eq "shift"} {
    foreach inst [get_cells -hierarchical *u_gate] {
        foreach port {ENA SE} {
            set net [get_nets -quiet -of_objects [get_pins [get_full_name $inst]/$port]]
            if {$net ne ""} {
                lappend gate_nets $net
            }
        }
    }
    puts "ECO ($mode) nets into clock gates held: [llength $gate_nets]"
}

# 15 ps of margin: the route that follows builds every wire again, and
# after the first whole ECO route of this build the fast corner's hold,
# repaired with 8 ps, read -8.2 ps (tap ports to FIFO entries). The shift
# pass takes 20 ps: repaired with 15, shift-mode hold read -17.4 ps at FF
# after the ECO route of run record top_eco_recover (tap FIFO entries and
# pointer synchronizers, whose func paths have hundreds of ps to spare).
# With 25 ps a probe on the build with port buffers found 4,390 endpoints
# to repair, against 1,134 with 15, and had not ended its first round of
# repair after 35 minutes.
set hold_margin [expr {$mode eq "shift" ? 20 : 15}]
proc repair_hold {} {
    global gate_nets hold_margin
    if {[llength $gate_nets] > 0} {
        set_dont_touch $gate_nets
    }
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
    if {[llength $gate_nets] > 0} {
        unset_dont_touch $gate_nets
    }
}

# Setup margin: on the first whole ECO route of this build, paths that the
# func pass had left at +2.2 ps on its parasitics read -26 ps once every
# wire was routed again (defect merge columns).
set setup_margin 25

# Shift-mode hold guard. The recover pass times func alone, and its setup
# repair resized and removed cells on shift-mode hold paths: shift hold at
# FF went from the shift pass's margin to -17.4 ps on 62 endpoints in run
# record top_eco_recover, and to -22.6 ps on 371 in the build beside it.
# The shift pass writes the cells between the registers of every shift
# path with less than guard_slack of hold at its end; the recover pass keeps
# them dont_touch through its setup repair, so that it can neither resize
# nor remove them. Its design rule and hold repair run with them free:
# with them kept, hold repair stopped on a net whose loads were all
# guarded (RSZ-3009, no load to buffer) and design rule repair on a
# guarded load pin (RSZ-3006). Should the guarded setup repair stop so
# too, it says so and runs again without the guard.
# The guard reaches 15 ps past the shift margin, since repair leaves its
# paths at or just above the margin
set guard_slack 35
set guard_file  $stage_dir/6_4_eco_shift_guard.txt
set guarded     {}
if {$mode eq "recover"} {
    if {![file exists $guard_file]} {
        error "ECO (recover): the shift pass's guard list $guard_file is missing"
    }
    set channel [open $guard_file]
    foreach name [split [string trim [read $channel]] \n] {
        if {[string match #* $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO (recover): guarded cell $name is not in the design"
        }
        if {![$inst isDoNotTouch]} {
            lappend guarded $inst
        }
    }
    close $channel
    puts "ECO ($mode) cells on shift-mode hold paths kept: [llength $guarded]"
}
proc guard {on} {
    foreach inst $::guarded {
        $inst setDoNotTouch $on
    }
}
# A guarded repair that stops on the incremental global route's edge usage
# (GRT-0228: usage=65535, below zero, on one spine edge in the build of run
# record top_root_rebuild, on the repair's first move) leaves the router's
# state so that every later repair on that edge stops too, and a global
# route of the whole design in the same session then failed an assertion.
# The pass then stops, and make runs it again in a new session without the
# guard (ECO_RECOVER_UNGUARDED), where the same repair had passed.
set unguarded [info exists ::env(ECO_RECOVER_UNGUARDED)]
proc guarded_setup_repair {args} {
    if {$::unguarded} {
        # Without buffer removal too: in that build the unguarded repair's
        # first move stopped the same way in a new session
        if {"-skip_buffer_removal" ni $args} {
            lappend args -skip_buffer_removal
        }
        puts "ECO (recover) setup repair without the guard (ECO_RECOVER_UNGUARDED): repair_timing -setup $args"
        repair_timing -setup {*}$args
        return
    }
    guard 1
    set failed [catch {repair_timing -setup {*}$args} message]
    guard 0
    if {$failed} {
        if {[string match *GRT-022* $message]} {
            error "ECO (recover) guarded setup repair stopped on the incremental global route ($message): the pass is to run again without the guard"
        }
        puts "ECO (recover) guarded setup repair stopped ($message); repeated without the guard"
        repair_timing -setup {*}$args
    }
}

set masters [master_snapshot]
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
    read_top_sdc constraints/trc_top_$sdc.sdc
    hold_open_clock_gates
    rename ::set_load {}
    rename ::set_driving_cell {}
    rename ::set_load_plain ::set_load
    rename ::set_driving_cell_plain ::set_driving_cell
    # On the extracted parasitics repair_design left 16 drivers of the
    # lane configuration nets between 330 and 357 ps against 320 ps (its
    # own report after the pass); with 20% of slew margin its probe on the
    # routed database of this build left none.
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
} elseif {$mode eq "recover"} {
    # Buffer removal is allowed here, so that a hold buffer of the shift
    # pass on a path that func setup fails can go again; the hold repair
    # below keeps func hold. No setup margin: on the global route's
    # parasitics a probe of this pass on the shift pass's result of the
    # first whole ECO route read 287 endpoints under 25 ps, and repairing
    # them all (630 cells resized, 343 of them to a faster threshold)
    # left 609 shift-mode hold misses at FF, worst -34.5 ps.
    set setup_margin 0
    repair_design -slew_margin 20 -cap_margin 10
    # The design rule repair's changes are routed before the setup repair:
    # in the build of run record top_root_rebuild the setup repair's first
    # move after them stopped on the incremental route (GRT-0228), guarded
    # or not
    global_route -end_incremental {*}$incremental_bounds
    estimate_parasitics -global_routing
    global_route -start_incremental {*}$incremental_bounds
    guarded_setup_repair -setup_margin $setup_margin -repair_tns 100
    # The buffer removal can leave a driver with a load too large for its
    # slew: 24 pins read over 0.32 ns at SS after run record
    # top_eco_recover, against none after the func pass.
    repair_design -slew_margin 20 -cap_margin 10
}
repair_hold
place_changes $masters 1

# A second round in the passes that time on a global route of the whole
# design: the first round's cells were timed where repair put them, before
# they moved off the lanes and were legalized. After the first whole ECO
# route of this build, three buffers of about 15 ps each where they were
# inserted added 296 ps on cov_tdata[30] once moved, and the shift pass
# had left 18.4 ps of hold unrepaired.
if {$mode in {shift recover}} {
    estimate_parasitics -global_routing
    set round_masters [master_snapshot]
    global_route -start_incremental {*}$incremental_bounds
    if {$mode eq "recover"} {
        guarded_setup_repair -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
        repair_design -slew_margin 20 -cap_margin 10
    }
    repair_hold
    place_changes $round_masters 2
}

if {$mode eq "shift"} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max $guard_slack] {
        set path  [$path_end path]
        set start [[$path start_path] pin]
        set end   [$path_end pin]
        set ends  {}
        foreach pin [list $start $end] {
            if {![$pin is_top_level_port]} {
                lappend ends [get_full_name [$pin instance]]
            }
        }
        # The pins run from the endpoint back to the startpoint and on
        # through the launching clock's tree, which stays out
        foreach pin [$path pins] {
            if {$pin eq $start} break
            if {[$pin is_top_level_port] || [$pin is_hierarchical]} continue
            set inst [$pin instance]
            if {[get_full_name $inst] in $ends} continue
            dict set names [[sta::sta_to_db_inst $inst] getName] 1
        }
    }
    set channel [open $guard_file w]
    puts $channel "# Cells on shift-mode hold paths under $guard_slack ps at FF (flow/trc_top/eco.tcl, shift pass)"
    puts $channel [join [dict keys $names] \n]
    close $channel
    puts "ECO ($mode) cells on shift-mode hold paths under $guard_slack ps: [dict size $names]"
}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "ECO ($mode) cells added: $added, resized: $resized"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Estimated parasitics for the changed nets; the routed figures come from
# eco_route.tcl.
report_top_figures $report_dir/$prefix.txt
report_top_timing $report_dir/${prefix}_timing.txt

write_db $stage_dir/$result.odb
