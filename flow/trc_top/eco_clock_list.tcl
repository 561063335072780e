# ============================================================================
# eco_clock_list.tcl  Change list for the top's clock ECO
# ============================================================================
# Reads the post-route ECO's routed database, one corner and one mode a
# session as sign-off times them, and writes the changes that
# eco_clock.tcl makes to it. Steps (ECO_CLOCK_STEP), each after the one
# before:
#
# eco_clock_extract.tcl extracts the database's parasitics and writes its
# netlist first, and eco_clock_flat.tcl (run with sta) lists delay buffers
# ahead of lane input pins and output ports under the floor of flat
# shift-mode hold at FF.
#
#   pull     SS, func: every top register whose clock arrives later than
#            the latest lane register takes its clock earlier, through
#            the tree's own cells nearest it below its stagger mux: a
#            clock gate or buffer of a slower threshold swapped to SLVT in
#            its place (no wire changes), or a delay buffer of the clock
#            balance taken out; a change stays only where every register
#            behind it keeps its setup floor at the data inputs. The flat
#            step's delay buffers stay only where the setup of the paths
#            through the pin keeps room for them;
#   hold     FF, func:  a change stays only where the paths launched by
#            the registers behind it keep the hold floor;
#   shift    FF, shift: the same for shift-mode hold, and 1 to 3 delay
#            buffers (BUFx2, RVT, 10 ps each at FF) ahead of each data or
#            scan input of a top register under the hold floor;
#   setup    SS, func:  every delay buffer of the list stays only where the
#            setup of the paths through its pin keeps 25 ps a buffer and
#            5 ps.
#
# List lines, one change each:
#   swap   INSTANCE MASTER    the cell's master, in its place
#   bypass INSTANCE           the buffer out, its loads on its input net
#   hold   PIN COUNT          COUNT delay buffers ahead of PIN, an
#                             instance pin or PORT:NAME for an output port
#
# The step fails on a missing list or figure, an unparsed line and a name
# not in the design.

source $::env(FLOW_DIR)/trc_top/top.tcl

set step $::env(ECO_CLOCK_STEP)
switch $step {
    pull    { set corner SS; set sdc func }
    hold    { set corner FF; set sdc func }
    shift   { set corner FF; set sdc shift }
    setup   { set corner SS; set sdc func }
    default { error "ECO_CLOCK_STEP is pull, hold, shift or setup, not $step" }
}
set source      6_8_eco_post
set spef        $stage_dir/6_9_eco_clock_source.spef
set flat_file   $stage_dir/6_9_eco_clock_flat.txt
set list_file   $stage_dir/6_9_eco_clock_list.txt
set report_file $report_dir/eco_clock_list_$step.txt

# Floors, ps. A delay buffer ahead of a pin (BUFx2, RVT) counts 25 ps of
# setup at SS. A bypassed delay buffer counts its whole delay as the
# change of its registers' clock for setup and hold, and its delay less
# bypass_penalty (the slower slew that its loads then see) as the gain.
set setup_floor    5.0
set hold_floor     5.0
set hold_setup     25.0
set bypass_penalty 12.0
# Registers within pull_band of the pull target may move with the late
# ones; a change never makes a register earlier than the earliest top
# register
set pull_band      20.0
set late_derate    1.05
# A bypass routes its input net again: the registers beside it keep this
# much hold beyond the floor for the new wiring (commit of the first build:
# a bypass on a 38 fF branch net came back at 49 fF and put 5 endpoints
# there 4 ps under shift-mode hold at FF, run record top_clock_eco)
set reroute_allowance 5.0

load_stage_corners $stage_dir/$source.odb [list $corner]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_tree_built 1
set_flow_rc
if {![file exists $spef]} {
    error "ECO clock ($step): the parasitics $spef (eco_clock_extract.tcl) are missing"
}
read_spef -corner $corner $spef
# The parasitics come before the SDC, as in sign-off: the port budgets'
# reference pins are chosen at the mean clock arrival when the SDC is read
read_top_sdc constraints/trc_top_$sdc.sdc

# As in eco_post_list.tcl: an ICG enable held at 1 becomes a don't-care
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

set report [open $report_file w]
puts $report "Clock ECO list, step $step ($corner, $sdc), on $source (flow/trc_top/eco_clock_list.tcl)"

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

# Late arrival of clk_core at a register's clock pin, in ps, or ""
proc clock_arrival {name} {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} { return "" }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} { return "" }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        lassign $key clock corner transition
        if {$clock eq "clk_core" && $transition eq $edge} { return [expr {$time * 1e12}] }
    }
    return ""
}

# The tree's cells from a register's clock pin up to (not into) its
# stagger mux, nearest first
proc clock_cells {inst} {
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match AO22* $master] || [$driver getName] eq "" } break
        lappend cells $driver
        set input ""
        foreach name {A CLK} {
            set term [$driver findITerm $name]
            if {$term ne "NULL"} { set input $term; break }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return $cells
}

# Registers below a tree cell
proc registers_below {cell} {
    set found {}
    set nets [list [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[is_register $inst] && [[$term getMTerm] getName] eq "CLK"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [[$term getMTerm] getName] in {A CLK}} {
                set out [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
                if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $found
}

# The tree's clock gates are kept from the repair steps (don't touch);
# a swap lifts that for its own change only
proc swap_cell {inst master} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
    $inst setDoNotTouch $touch
    # The arrivals are read from the timer's paths, which a new search
    # brings up to date
    sta::worst_slack_cmd max
}

proc fast_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name "[vt_suffix $::vt_fast]" fast]} { return "" }
    set master [[ord::get_db] findMaster $fast]
    if {$master eq "NULL"} { return "" }
    return $fast
}

# Arc delay of a buffer at this corner, late, ps
proc buffer_delay {inst} {
    set name [$inst getName]
    set in  [get_property [get_pins $name/A] arrival_max_rise]
    set out [get_property [get_pins $name/Y] arrival_max_rise]
    return [expr {$out - $in}]
}

# Registers' worst setup at their data inputs, ps
proc data_setup {registers} {
    set worst 1e9
    foreach inst $registers {
        # One name a call: a list of names that hold escapes does not match
        set pins {}
        foreach pin {D SI SE} {
            set found [get_pins -quiet [$inst getName]/$pin]
            if {$found ne ""} { lappend pins $found }
        }
        if {![llength $pins]} continue
        set worst [expr {min($worst, [worst_at max -to $pins])}]
    }
    return $worst
}

# Registers behind the other loads of a bypassed buffer's input net, whose
# wires the route builds again
proc sibling_registers {cell} {
    set found {}
    set net [[$cell findITerm A] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [$term getInst] eq $cell} continue
        set inst [$term getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            set found [concat $found [registers_below $inst]]
        }
    }
    return $found
}

# Registers' worst hold at their data inputs, ps
proc data_hold {registers} {
    set worst 1e9
    foreach inst $registers {
        set pins {}
        foreach pin {D SI} {
            set found [get_pins -quiet [$inst getName]/$pin]
            if {$found ne ""} { lappend pins $found }
        }
        if {![llength $pins]} continue
        set worst [expr {min($worst, [worst_at min -to $pins])}]
    }
    return $worst
}

# Worst hold of the paths the registers launch, ps
proc launch_hold {registers} {
    set worst 1e9
    foreach inst $registers {
        set worst [expr {min($worst, [worst_at min -from [get_pins [$inst getName]/CLK]])}]
    }
    return $worst
}

# ----------------------------------------------------------------------------
# The list
# ----------------------------------------------------------------------------
set changes {}
set source_file [expr {$step eq "pull" ? $flat_file : $list_file}]
if {![file exists $source_file]} {
    error "ECO clock ($step): the list $source_file of the step before is missing"
}
set channel [open $source_file]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set kind [lindex $line 0]
    set lengths [expr {$step eq "pull" ? {hold 3 lane 4} : {swap 3 bypass 2 hold 3}}]
    if {![dict exists $lengths $kind] || [llength $line] != [dict get $lengths $kind]} {
        error "ECO clock ($step): unparsed line in $source_file: $line"
    }
    lappend changes $line
}
close $channel

# A name as the timer prints it, as a pattern that matches only it; ports
# and bus pins match as printed
proc exact {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_object {kind name} {
    set found [get_$kind -quiet $name]
    if {$found eq ""} {
        set found [get_$kind -quiet [exact $name]]
    }
    if {$found eq ""} {
        error "ECO clock ($::step): $name is not in the design"
    }
    return $found
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO clock ($::step): instance $name is not in the design"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Step pull
# ----------------------------------------------------------------------------
if {$step eq "pull"} {
    # Delay buffers of the flat step: the setup through the pin keeps room
    set kept {}
    foreach change $changes {
        if {[lindex $change 0] eq "lane"} {
            # The lane pin on the net of the top's driver
            lassign $change kind lane driver count
            set cut    [string last / $driver]
            set inst   [sta::sta_to_db_inst [find_object cells [string range $driver 0 [expr {$cut - 1}]]]]
            set term   [$inst findITerm [string range $driver [expr {$cut + 1}] end]]
            set lane_inst [find_inst $lane]
            set pin ""
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                foreach other [[$term getNet] getITerms] {
                    if {[$other getInst] eq $lane_inst} {
                        set pin $lane/[[$other getMTerm] getName]
                    }
                }
            }
            if {$pin eq ""} {
                error "ECO clock ($step): no pin of $lane on the net of $driver"
            }
            set change [list hold $pin $count]
        }
        lassign $change kind pin count
        if {[string match PORT:* $pin]} {
            set through [find_object ports [string range $pin 5 end]]
        } else {
            set through [find_object pins $pin]
        }
        set setup [worst_at max -through $through]
        set need [expr {$count * $hold_setup + $setup_floor}]
        if {$setup < $need} {
            puts $report [format "%s: %d delay buffers for flat hold, setup %.1f ps under %.1f: left out" $pin $count $setup $need]
            continue
        }
        puts $report [format "%s: %d delay buffers for flat hold, setup %.1f ps" $pin $count $setup]
        lappend kept $change
    }
    set changes $kept

    # The pull target: the latest lane register, by the lane's Liberty
    # latency with the late derate (which flat timing puts on the lane's
    # own tree)
    lassign [lane_internal_latency $corner] lane_min lane_max
    set target 0
    foreach lane [lane_instances] {
        set late [dict get [rising_arrivals [$lane getName]/clk_core] [list clk_core $corner] max]
        set target [expr {max($target, $late + $late_derate * $lane_max)}]
    }
    set arrivals [dict create]
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        set time [clock_arrival [$inst getName]]
        if {$time eq ""} continue
        dict set arrivals [$inst getName] $time
    }
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set late {}
    dict for {name time} $arrivals {
        if {$time > $target} { lappend late [list $name $time] }
    }
    set late [lsort -real -decreasing -index 1 $late]
    puts $report [format "pull target %.1f ps (latest lane register), earliest top register %.1f ps, %d top registers later" \
                      $target $earliest [llength $late]]

    # A bypass is not made here: its registers carry its counted gain
    set credit [dict create]
    proc pulled {name} {
        set time [clock_arrival $name]
        if {[dict exists $::credit $name]} {
            set time [expr {$time - [dict get $::credit $name]}]
        }
        return $time
    }
    set done [dict create]
    set below [dict create]
    foreach entry $late {
        lassign $entry name
        set time [pulled $name]
        if {$time <= $target} continue
        set inst [find_inst $name]
        set placed 0
        foreach cell [clock_cells $inst] {
            set cell_name [$cell getName]
            if {[dict exists $done $cell_name]} continue
            if {![dict exists $below $cell_name]} {
                dict set below $cell_name [registers_below $cell]
            }
            set registers [dict get $below $cell_name]
            set times [lmap register $registers {pulled [$register getName]}]
            set low [tcl::mathfunc::min {*}$times]
            if {$low < $target - $pull_band} {
                dict set done $cell_name 0
                continue
            }
            set fast [fast_master $cell]
            if {$fast ne ""} {
                # Swapped in place and timed as it stands
                set old [[$cell getMaster] getName]
                set before [clock_arrival $name]
                swap_cell $cell $fast
                set gain [expr {$before - [clock_arrival $name]}]
                set setup [data_setup $registers]
                if {$gain <= 0.5 || $setup < $setup_floor || $low - $gain < $earliest} {
                    swap_cell $cell $old
                    dict set done $cell_name 0
                    puts $report [format "%s (%s): swap to %s gains %.1f ps, setup %.1f ps: left out" $cell_name $old $fast $gain $setup]
                    continue
                }
                dict set done $cell_name 1
                lappend changes [list swap $cell_name $fast]
                puts $report [format "%s (%s): swap to %s, %d registers %.1f ps earlier, setup %.1f ps" \
                                  $cell_name $old $fast [llength $registers] $gain $setup]
                set placed 1
                break
            }
            if {[regexp {^clock_(balance_leaf_)?delay_} $cell_name] && [string match BUF* [[$cell getMaster] getName]]} {
                set delay [buffer_delay $cell]
                set gain [expr {$delay - $bypass_penalty}]
                set setup [data_setup $registers]
                if {$gain <= 0 || $setup < $delay + $setup_floor || $low - $delay < $earliest} {
                    dict set done $cell_name 0
                    puts $report [format "%s: bypass of %.1f ps, setup %.1f ps: left out" $cell_name $delay $setup]
                    continue
                }
                dict set done $cell_name 1
                foreach register $registers {
                    dict incr credit [$register getName] 0
                    dict set credit [$register getName] [expr {[dict get $credit [$register getName]] + $gain}]
                }
                lappend changes [list bypass $cell_name]
                puts $report [format "%s: bypass, %d registers up to %.1f ps earlier (counted %.1f), setup %.1f ps" \
                                  $cell_name [llength $registers] $delay $gain $setup]
                set placed 1
                break
            }
        }
        if {!$placed} {
            puts $report [format "%s at %.1f ps: no change found" $name $time]
        }
    }
}

# ----------------------------------------------------------------------------
# Steps hold and shift
# ----------------------------------------------------------------------------
if {$step in {hold shift}} {
    set kept {}
    foreach change $changes {
        lassign $change kind name master
        if {$kind eq "hold"} {
            lappend kept $change
            continue
        }
        set cell [find_inst $name]
        set registers [registers_below $cell]
        if {$kind eq "swap"} {
            set old [[$cell getMaster] getName]
            swap_cell $cell $master
            set hold [launch_hold $registers]
            if {$hold < $hold_floor} {
                swap_cell $cell $old
                puts $report [format "%s: swap to %s, %s hold %.1f ps of the paths launched behind it: left out" $name $master $sdc $hold]
                continue
            }
            puts $report [format "%s: swap to %s, %s hold %.1f ps" $name $master $sdc $hold]
        } else {
            set delay [buffer_delay $cell]
            set hold [launch_hold $registers]
            if {$hold < $delay + $hold_floor} {
                puts $report [format "%s: bypass of %.1f ps, %s hold %.1f ps of the paths launched behind it: left out" $name $delay $sdc $hold]
                continue
            }
            # The input net is routed again with one more load, which
            # can make its other registers' clock later
            set siblings [sibling_registers $cell]
            set sibling_hold [data_hold $siblings]
            if {$sibling_hold < $hold_floor + $reroute_allowance} {
                puts $report [format "%s: bypass of %.1f ps, %s hold %.1f ps at the %d registers beside it on its input net: left out" \
                                  $name $delay $sdc $sibling_hold [llength $siblings]]
                continue
            }
            puts $report [format "%s: bypass of %.1f ps, %s hold %.1f ps, %.1f ps beside it" $name $delay $sdc $hold $sibling_hold]
        }
        lappend kept $change
    }
    set changes $kept
}

# Register inputs under the floor of shift-mode hold (sign-off's view: the
# top with the lanes' timing views)
if {$step eq "shift"} {
    set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $hold_floor]
    set endpoints {}
    foreach path_end $ends {
        lappend endpoints [list [$path_end pin] [get_property $path_end slack]]
    }
    puts $report "endpoints under $hold_floor ps of shift-mode hold: [llength $endpoints]"
    foreach endpoint $endpoints {
        lassign $endpoint pin slack
        set full [get_full_name $pin]
        if {[$pin is_top_level_port]} {
            puts $report [format "shift-mode hold %.1f ps at port %s: not mended here" $slack $full]
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set pin_name [get_property $pin lib_pin_name]
        if {![is_register $inst] || $pin_name ni {D SI}} {
            puts $report [format "shift-mode hold %.1f ps at %s: not a register input, not mended here" $slack $full]
            continue
        }
        set count [expr {min(3, int(ceil(($hold_floor - $slack) / 10.0)))}]
        set name [$inst getName]/$pin_name
        set index [lsearch -exact -index 1 $changes $name]
        if {$index >= 0 && [lindex $changes $index 0] eq "hold"} {
            set count [expr {max($count, [lindex $changes $index 2])}]
            set changes [lreplace $changes $index $index [list hold $name $count]]
        } else {
            lappend changes [list hold $name $count]
        }
        puts $report [format "%s: shift-mode hold %.1f ps, %d delay buffers" $full $slack $count]
    }
}

# ----------------------------------------------------------------------------
# Step setup: the delay buffers' room at SS
# ----------------------------------------------------------------------------
if {$step eq "setup"} {
    set kept {}
    foreach change $changes {
        lassign $change kind pin count
        if {$kind ne "hold"} {
            lappend kept $change
            continue
        }
        if {[string match PORT:* $pin]} {
            set through [find_object ports [string range $pin 5 end]]
        } else {
            set through [find_object pins $pin]
        }
        set setup [worst_at max -through $through]
        set need [expr {$count * $hold_setup + $setup_floor}]
        if {$setup < $need} {
            puts $report [format "%s: %d delay buffers, setup %.1f ps under %.1f: left out" $pin $count $setup $need]
            continue
        }
        puts $report [format "%s: %d delay buffers, setup %.1f ps" $pin $count $setup]
        lappend kept $change
    }
    set changes $kept
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
set channel [open $list_file w]
puts $channel "# Clock ECO changes after step $step (flow/trc_top/eco_clock_list.tcl)"
foreach change $changes {
    puts $channel $change
}
close $channel
set counts [dict create swap 0 bypass 0 hold 0]
foreach change $changes {
    dict incr counts [lindex $change 0]
}
puts $report "changes after step $step: $counts"
close $report
puts [read [open $report_file]]
