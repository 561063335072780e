# ============================================================================
# eco_skew_list.tcl  Change list for the top's port-register skew ECO
# ============================================================================
# Reads the slew ECO's routed database with its extracted parasitics
# (eco_skew_extract.tcl), one corner and one mode a session, and lists the
# changes that bring every register on a port path of clk_core within the
# specification's port skew of their mean arrival, less skew_margin.
# Steps (ECO_SKEW_STEP), each after the one before:
#
#   bypass  SS, func: a register later than the target takes its clock
#           earlier by delay buffers of the clock balance taken out of its
#           path ahead of its stagger mux, where that path carries only
#           clk_core, so that shift mode keeps its clocks. The buffers
#           nearest the mux go first, as few as reach the target with
#           their counted gain (delay less bypass_penalty) against the mean
#           as it moves with the port registers behind them. A bypass
#           stays only where no port register behind it then comes more
#           than the target ahead of that mean, and every register behind
#           it keeps the setup floor at its data inputs, and every clock
#           gate behind it at its enable, each with the buffers' whole
#           delay counted
#   hold    FF, in the mode ECO_SKEW_MODE (func, then capture): every path
#           that the registers behind a bypass launch to a pin not behind
#           it, which then falls under the hold floor with the bypassed
#           delay counted, takes delay buffers ahead of its endpoint
#   hold_slow
#           SS, in the mode ECO_SKEW_MODE (func, capture, then shift): as
#           the step hold, and every other endpoint under the hold floor
#           at SS takes delay buffers too. No earlier stage reads hold at
#           SS, where the capture clock of an input port path comes latest
#   check   SS, in the mode ECO_SKEW_MODE (func, capture, then shift): the
#           registers and clock gates behind each bypass keep the setup
#           floor, and so does every pin that takes delay buffers, with
#           hold_setup counted for each, or the step fails
#
# The bypassed buffers carry clk_core alone, so in shift mode no register
# moves.
#
# List lines, one change each:
#   bypass INSTANCE    the buffer out, its loads on its input net
#   hold PIN COUNT     COUNT delay buffers (BUFx2, RVT) ahead of PIN, an
#                      instance pin or PORT:NAME for an output port
#
# The step fails on a missing figure or file, an unparsed line and a name
# not in the design. An early register is reported, not repaired here.

source $::env(FLOW_DIR)/trc_top/top.tcl

set step $::env(ECO_SKEW_STEP)
switch $step {
    bypass    { set corner SS; set mode func }
    hold      { set corner FF; set mode $::env(ECO_SKEW_MODE) }
    hold_slow { set corner SS; set mode $::env(ECO_SKEW_MODE) }
    check     { set corner SS; set mode $::env(ECO_SKEW_MODE) }
    default   { error "ECO_SKEW_STEP is bypass, hold, hold_slow or check, not $step" }
}
set modes [expr {$step in {hold_slow check} ? {func capture shift} : {func capture}}]
if {$mode ni $modes} {
    error "ECO skew ($step): the mode is one of $modes, not $mode"
}
set source      6_10_eco_slew
set spef        $stage_dir/6_11_eco_skew_source.spef
set list_file   $stage_dir/6_11_eco_skew_list.txt
set report_file $report_dir/eco_skew_list_${step}_$mode.txt

# Port skew of the specification: 5% of the clock period from the mean of
# the port registers; the ECO aims skew_margin inside it, for the routing
# of the changed nets and for this timer's view against sign-off's (on the
# slew ECO of the build of ed3a778 this session read tap 6's skid
# registers 63.9 ps from the mean, sign-off 57.6 ps). Floors in ps; a
# delay buffer ahead of a pin counts hold_step of hold at FF, as in the
# post-route ECO, and hold_step_slow at SS, where a BUFx2 takes 22 to 27 ps
# at 1 fF.
set skew_share  0.05
set skew_margin 8.0
set setup_floor 5.0
set hold_floor  5.0
set hold_step   10.0
set hold_step_slow 20.0
set hold_setup  25.0
# A bypassed buffer of the clock balance leaves its neighbour in the chain
# driving the next one over a longer net: its gain is its delay less this.
# On the build of ed3a778 two bypasses gained 24.6 ps where 30.1 ps was
# counted with it (record restart_repairs, section "Port skew ECO on the
# build of ed3a778"), so the target's margin has to carry about 5 ps more
# a buffer
set bypass_penalty 2.0

load_stage_corners $stage_dir/$source.odb [list $corner]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_tree_built 1
set_flow_rc
if {![file exists $spef]} {
    error "ECO skew ($step): the parasitics $spef (eco_skew_extract.tcl) are missing"
}
read_spef -corner $corner $spef
# The parasitics come before the SDC, as in sign-off: the port budgets'
# reference pins are chosen at the mean clock arrival when the SDC is read
read_top_sdc constraints/trc_top_$mode.sdc

# As in eco_clock_list.tcl: an ICG enable held at 1 becomes a don't-care,
# so that the registers behind the gate keep their clock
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
sta::worst_slack_cmd max

set report [open $report_file w]
puts $report "Port skew ECO list, step $step ($corner, $mode), on $source (flow/trc_top/eco_skew_list.tcl)"

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Worst slack of one side, or 1e9 without a path; in ps
proc worst_at {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || $slack > 1e9 || $slack != $slack} {
        return 1e9
    }
    return $slack
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Late arrival of a rising clk_core at a pin, in ps, or ""
proc core_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return "" }
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock corner transition
        if {$clock eq "clk_core" && $transition eq "rise"} { return [expr {$time * 1e12}] }
    }
    return ""
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc pins_of {inst names} {
    set found {}
    foreach name $names {
        set term [get_pins -quiet [$inst getName]/$name]
        if {$term ne ""} { lappend found $term }
    }
    return $found
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO skew ($::step): instance $name is not in the design"
    }
    return $inst
}

# Registers and clock gates that a tree cell's output reaches, through
# buffers, inverters, clock gates and the stagger muxes; a lane met there
# fails the step, since its own tree is not this ECO's
proc clock_sinks {cell} {
    set registers {}
    set gates {}
    set seen [dict create]
    set nets {}
    foreach term [$cell getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[is_register $inst]} {
                if {[[$term getMTerm] getName] eq "CLK"} { lappend registers $inst }
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                error "ECO skew ($::step): the clock of [$cell getName] reaches the lane [$inst getName]"
            }
            if {[is_clock_gate $inst]} { lappend gates $inst }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return [list $registers $gates]
}

# Worst setup, ps, at the registers' data inputs and the gates' enables
proc sinks_setup {registers gates} {
    set worst 1e9
    # One name a call: a list of names that hold escapes does not match
    foreach inst $registers {
        set pins [pins_of $inst {D SI SE}]
        if {[llength $pins]} { set worst [expr {min($worst, [worst_at max -to $pins])}] }
    }
    foreach inst $gates {
        set pins [pins_of $inst {ENA SE}]
        if {[llength $pins]} { set worst [expr {min($worst, [worst_at max -to $pins])}] }
    }
    return $worst
}

proc buffer_delay {inst} {
    set name [$inst getName]
    return [expr {[core_arrival $name/Y] - [core_arrival $name/A]}]
}

# The delay buffers of the clock balance on a register's clock path that
# carry clk_core alone, nearest the register first. The path is followed
# from the clock pin up through single-input cells and, at a stagger mux
# (AO22), up its input that carries clk_core in the func mode
proc balance_buffers {inst} {
    set found {}
    set term [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master] && [regexp {^clock_(balance_leaf_)?delay_} [$driver getName]]} {
            lappend found $driver
        }
        if {[string match AO22* $master]} {
            set next ""
            foreach pin {A1 A2 B1 B2} {
                set candidate [$driver findITerm $pin]
                if {$candidate eq "NULL" || [$candidate getNet] eq "NULL"} continue
                if {[core_arrival "[$driver getName]/$pin"] ne "" && [[$candidate getNet] getSigType] eq "CLOCK"} {
                    set next $candidate
                    break
                }
            }
            if {$next eq ""} break
            set term $next
            continue
        }
        set term ""
        foreach pin {A CLK} {
            set candidate [$driver findITerm $pin]
            if {$candidate ne "NULL"} { set term $candidate; break }
        }
        if {$term eq ""} break
    }
    return $found
}

# ----------------------------------------------------------------------------
# Step bypass
# ----------------------------------------------------------------------------
set changes {}
if {$step eq "bypass"} {
    # Registers on port paths of clk_core, from the timer's paths
    set period [get_property [get_clocks clk_core] period]
    set limit  [expr {$skew_share * $period}]
    set inputs  [get_ports -quiet {cov_* defect_tready scan_in[*]}]
    set outputs [get_ports -quiet {cov_tready defect_t* scan_out[*]}]
    set pins {}
    foreach path [find_timing_paths -path_delay max -from $inputs \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path endpoint]
    }
    foreach path [find_timing_paths -path_delay max -to $outputs \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path startpoint]
    }
    set registers [dict create]
    foreach pin $pins {
        set cell [$pin instance]
        if {$cell eq "NULL" || $cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {![is_register $inst]} continue
        set arrival [core_arrival [$inst getName]/CLK]
        if {$arrival eq ""} continue
        dict set registers [$inst getName] $arrival
    }
    if {[dict size $registers] == 0} {
        error "ECO skew (bypass): no register on a port path of clk_core"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / double([dict size $registers])}]
    set target [expr {$limit - $skew_margin}]
    set spread [lsort -real [dict values $registers]]
    puts $report [format "port registers %d, arrivals %.1f to %.1f ps at SS, mean %.1f ps, limit %.1f ps, target %.1f ps" \
                      [dict size $registers] [lindex $spread 0] [lindex $spread end] $mean $limit $target]

    # For each register: the gain counted so far (delay less the penalty)
    # and the whole delay taken out ahead of it. The mean of the port
    # registers moves with the whole delay of those that move
    set credit [dict create]
    set moved  [dict create]
    set bypassed [dict create]
    set count [dict size $registers]
    proc taken {table name} {
        return [expr {[dict exists $table $name] ? [dict get $table $name] : 0.0}]
    }
    proc mean_now {} {
        set shift 0.0
        dict for {name value} $::moved {
            if {[dict exists $::registers $name]} { set shift [expr {$shift + $value}] }
        }
        return [expr {$::mean - $shift / double($::count)}]
    }
    foreach name [lsort [dict keys $registers]] {
        set arrival [dict get $registers $name]
        if {$arrival - $mean < -$target} {
            puts $report [format "%s: %.1f ps early, not repaired here" $name [expr {$mean - $arrival}]]
            continue
        }
        set offset [expr {$arrival - [taken $credit $name] - [mean_now]}]
        if {$offset <= $target} continue
        set inst [find_inst $name]
        set chain {}
        foreach cell [balance_buffers $inst] {
            if {![dict exists $bypassed [$cell getName]]} { lappend chain $cell }
        }
        set text [format "%s: %.1f ps late, %d delay buffers of the clock balance on its path" $name $offset [llength $chain]]
        if {[llength $chain] == 0} {
            puts $report "$text: no change"
            continue
        }
        # The buffers of one chain stand in series: every register and
        # clock gate behind the one nearest the mux moves with each
        lassign [clock_sinks [lindex $chain 0]] behind gates
        set ports_behind {}
        foreach register $behind {
            if {[dict exists $registers [$register getName]]} { lappend ports_behind [$register getName] }
        }
        set picked {}
        set gain 0.0
        set delay 0.0
        foreach cell $chain {
            set mean_after [expr {[mean_now] - [llength $ports_behind] * $delay / double($count)}]
            if {$arrival - [taken $credit $name] - $gain - $mean_after <= $target} break
            set cell_delay [buffer_delay $cell]
            lappend picked $cell
            set gain  [expr {$gain + $cell_delay - $bypass_penalty}]
            set delay [expr {$delay + $cell_delay}]
        }
        set mean_after [expr {[mean_now] - [llength $ports_behind] * $delay / double($count)}]
        set late_after [expr {$arrival - [taken $credit $name] - $gain - $mean_after}]
        if {[llength $picked] == 0 || $late_after > $target} {
            puts $report "$text: too few to reach the target, no change"
            continue
        }
        # No port register behind the buffers may move more than the
        # target ahead of the moved mean with the whole delay counted
        set early_name ""
        set early_after 1e9
        foreach port $ports_behind {
            set after [expr {[dict get $registers $port] - [taken $moved $port] - $delay - $mean_after}]
            if {$after < $early_after} {
                set early_after $after
                set early_name $port
            }
        }
        set setup [sinks_setup $behind $gates]
        append text [format ", %d bypassed (%s), %.1f ps of delay counted %.1f ps, %d registers (%d on port paths) and %d clock gates behind them, mean %.1f ps after, %.1f ps late after, setup %.1f ps" \
                         [llength $picked] [join [lmap cell $picked {$cell getName}] ", "] $delay $gain \
                         [llength $behind] [llength $ports_behind] [llength $gates] $mean_after $late_after [expr {$setup - $delay}]]
        if {$early_after < -$target} {
            puts $report [format "%s: %s would come %.1f ps early, left out" $text $early_name [expr {-$early_after}]]
            continue
        }
        if {$setup - $delay < $setup_floor} {
            puts $report "$text: under the setup floor, left out"
            continue
        }
        puts $report $text
        foreach cell $picked {
            dict set bypassed [$cell getName] 1
            lappend changes [list bypass [$cell getName]]
        }
        foreach register $behind {
            dict set credit [$register getName] [expr {[taken $credit [$register getName]] + $gain}]
            dict set moved  [$register getName] [expr {[taken $moved [$register getName]] + $delay}]
        }
    }
} else {
    # ------------------------------------------------------------------------
    # Steps hold, hold_slow and check: the list so far
    # ------------------------------------------------------------------------
    if {![file exists $list_file]} {
        error "ECO skew ($step): the list $list_file of the step before is missing"
    }
    set bypasses {}
    set holds [dict create]
    set channel [open $list_file]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq "" || [string match #* $line]} continue
        switch -- [lindex $line 0] {
            bypass {
                if {[llength $line] != 2} { error "ECO skew ($step): unparsed line in $list_file: $line" }
                lappend bypasses [find_inst [lindex $line 1]]
            }
            hold {
                if {[llength $line] != 3} { error "ECO skew ($step): unparsed line in $list_file: $line" }
                dict set holds [lindex $line 1] [lindex $line 2]
            }
            default { error "ECO skew ($step): unparsed line in $list_file: $line" }
        }
    }
    close $channel

    # Bypasses on one path add up: the delay counted for each register
    set shift [dict create]
    set groups [dict create]
    foreach cell [expr {$mode eq "shift" ? {} : $bypasses}] {
        set delay [buffer_delay $cell]
        lassign [clock_sinks $cell] behind gates
        foreach register $behind {
            set name [$register getName]
            dict set shift $name [expr {([dict exists $shift $name] ? [dict get $shift $name] : 0.0) + $delay}]
        }
        dict set groups [$cell getName] [list $delay $behind $gates]
    }

    if {$step eq "check"} {
        set failed 0
        dict for {name group} $groups {
            lassign $group delay behind gates
            set moved [tcl::mathfunc::max {*}[lmap register $behind {dict get $shift [$register getName]}]]
            set setup [expr {[sinks_setup $behind $gates] - $moved}]
            puts $report [format "%s: %d registers and %d clock gates up to %.1f ps earlier, %s setup %.1f ps" \
                              $name [llength $behind] [llength $gates] $moved $mode $setup]
            if {$setup < $setup_floor} { incr failed }
        }
        # A pin that takes delay buffers keeps the setup floor with
        # hold_setup for each; a register behind a bypass loses its shift
        # too
        dict for {end_name need} $holds {
            if {[string match PORT:* $end_name]} {
                set pins [get_ports [string range $end_name 5 end]]
                set moved 0.0
            } else {
                set cut [string last / $end_name]
                set inst [find_inst [string range $end_name 0 [expr {$cut - 1}]]]
                set pins [pins_of $inst [list [string range $end_name [expr {$cut + 1}] end]]]
                if {[llength $pins] == 0} {
                    error "ECO skew (check): pin $end_name is not in the design"
                }
                set moved [expr {[dict exists $shift [$inst getName]] ? [dict get $shift [$inst getName]] : 0.0}]
            }
            set setup [expr {[worst_at max -to $pins] - $need * $hold_setup - $moved}]
            puts $report [format "%s: %d delay buffers, %s setup %.1f ps" $end_name $need $mode $setup]
            if {$setup < $setup_floor} { incr failed }
        }
        close $report
        if {$failed} {
            error "ECO skew (check): $failed changes put $mode setup under the floor ($report_file)"
        }
        puts "ECO skew (check): $mode setup kept behind [dict size $groups] bypasses and at [dict size $holds] delay-buffered pins"
        exit 0
    }

    # Hold: a path between two registers that move together keeps its
    # slack; any other endpoint loses the launching register's shift
    set step_ps [expr {$corner eq "SS" ? $hold_step_slow : $hold_step}]
    set worst 1e9
    set count 0
    dict for {name moved} $shift {
        foreach path [find_timing_paths -path_delay min -from [get_pins $name/CLK] \
                          -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
            set end [$path pin]
            set cell_end [$end instance]
            set end_name ""
            set lost $moved
            set db_end NULL
            if {$cell_end ne "" && $cell_end ne "NULL" && ![$end is_top_level_port]} {
                set db_end [sta::sta_to_db_inst $cell_end]
            }
            if {$db_end ne "NULL"} {
                set end_name "[$db_end getName]/[get_property $end lib_pin_name]"
                if {[dict exists $shift [$db_end getName]]} {
                    set lost [expr {$moved - [dict get $shift [$db_end getName]]}]
                }
            } else {
                set end_name "PORT:[get_full_name $end]"
            }
            set slack [expr {[get_property $path slack] - $lost}]
            set worst [expr {min($worst, $slack)}]
            if {$slack >= $hold_floor} continue
            set need [expr {int(ceil(($hold_floor - $slack) / $step_ps))}]
            if {![dict exists $holds $end_name] || [dict get $holds $end_name] < $need} {
                dict set holds $end_name $need
            }
            incr count
            puts $report [format "%s -> %s: %s hold %.1f ps with %.1f ps earlier at %s, %d delay buffers" \
                              $name $end_name $mode [expr {$slack + $lost}] $lost $corner $need]
        }
    }

    # Step hold_slow: every endpoint under the floor, its launching
    # register's shift taken and its own given back
    if {$step eq "hold_slow"} {
        set reach [expr {$hold_floor + [tcl::mathfunc::max 0.0 {*}[dict values $shift]]}]
        foreach path [find_timing_paths -path_delay min -slack_max $reach \
                          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            set end [$path pin]
            set lost 0.0
            set start [get_property $path startpoint]
            if {![$start is_top_level_port]} {
                set launch [sta::sta_to_db_inst [$start instance]]
                if {[dict exists $shift [$launch getName]]} {
                    set lost [dict get $shift [$launch getName]]
                }
            }
            if {[$end is_top_level_port]} {
                set end_name "PORT:[get_full_name $end]"
            } else {
                set db_end [sta::sta_to_db_inst [$end instance]]
                set end_name "[$db_end getName]/[get_property $end lib_pin_name]"
                if {[dict exists $shift [$db_end getName]]} {
                    set lost [expr {$lost - [dict get $shift [$db_end getName]]}]
                }
            }
            set slack [expr {[get_property $path slack] - $lost}]
            set worst [expr {min($worst, $slack)}]
            if {$slack >= $hold_floor} continue
            set need [expr {int(ceil(($hold_floor - $slack) / $step_ps))}]
            if {![dict exists $holds $end_name] || [dict get $holds $end_name] < $need} {
                dict set holds $end_name $need
            }
            incr count
            puts $report [format "%s -> %s: %s hold %.1f ps, %.1f ps lost to the bypasses, at SS, %d delay buffers" \
                              [get_full_name $start] $end_name $mode [get_property $path slack] $lost $need]
        }
    }
    puts $report [format "%d registers moved, worst %s hold at %s after the move %.1f ps, %d paths under the floor" \
                      [dict size $shift] $mode $corner $worst $count]
    foreach cell $bypasses {
        lappend changes [list bypass [$cell getName]]
    }
    dict for {end_name need} $holds {
        lappend changes [list hold $end_name $need]
    }
}

# ----------------------------------------------------------------------------
# The list
# ----------------------------------------------------------------------------
set channel [open $list_file w]
puts $channel "# Port skew ECO changes after step $step, $mode (flow/trc_top/eco_skew_list.tcl)"
foreach change $changes {
    puts $channel $change
}
close $channel
puts $report "changes after step $step: [llength $changes]"
close $report
puts "ECO skew ($step, $mode): [llength $changes] changes in $list_file"
