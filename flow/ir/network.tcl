# ============================================================================
# network.tcl  Supply network, cells and macros of one level
# ============================================================================

set level      $::env(IR_LEVEL)
if {$level eq "top"} {
    source $::env(FLOW_DIR)/trc_top/top.tcl
} else {
    source $::env(FLOW_DIR)/common.tcl
}
set output_dir $::env(IR_OUTPUT)
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# The lane is read from its final database, or from its final DEF when only
# the exported views exist. The top is read from its latest database.
set database $::env(IR_DATABASE)
if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
# The netlist for the activity simulation leaves out the fillers of a final
# database, as the final stage's netlist does, since they have no model
if {$level eq "top"} {
    set fillers {}
    foreach vt $vt_flavors {
        lappend fillers FILLER[vt_suffix $vt] FILLERxp5[vt_suffix $vt]
    }
    write_verilog -remove_cells $fillers $output_dir/trc_top.v
}

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# Every wire and via of both rails, in nm. A via's cut count is taken from its
# generated array, or from its cut shapes for a fixed via, and its outline is
# kept, because the arrays between the M1 and M2 rails run the whole length
# of a rail.
proc via_cuts {box} {
    set via [$box getBlockVia]
    if {$via ne "NULL" && [$via hasParams]} {
        set params [$via getViaParams]
        return [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName] \
                     [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
    }
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    set cuts 0
    foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
            incr cuts
        }
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts]
}

# A master's pin shape in die coordinates, for the orientations in use
proc placed_box {inst box} {
    set outline [$inst getBBox]
    set x0 [$outline xMin]
    set y0 [$outline yMin]
    set x1 [$outline xMax]
    set y1 [$outline yMax]
    switch [$inst getOrient] {
        R0 {
            return [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
                         [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
        }
        MY {
            return [list [expr {$x1 - [$box xMax]}] [expr {$y0 + [$box yMin]}] \
                         [expr {$x1 - [$box xMin]}] [expr {$y0 + [$box yMax]}]]
        }
        MX {
            return [list [expr {$x0 + [$box xMin]}] [expr {$y1 - [$box yMax]}] \
                         [expr {$x0 + [$box xMax]}] [expr {$y1 - [$box yMin]}]]
        }
        R180 {
            return [list [expr {$x1 - [$box xMax]}] [expr {$y1 - [$box yMax]}] \
                         [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}]]
        }
    }
    error "[$inst getName] in [$inst getOrient], expected R0, MY, MX or R180"
}

proc is_lane {inst} {
    return [expr {[[$inst getMaster] getName] eq "trc_lane"}]
}

foreach net {VDD VSS} {
    set network [open $output_dir/network_$net.txt w]

    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                puts $network [format "via %s %s %d %d %d %d %d" {*}[via_cuts $box] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                puts $network [format "wire %s %d %d %d %d" [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Supply pins of the level itself, which hold the lane's grid ideal
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $network [format "supply %s %d %d %d %d" [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Supply pins of the lanes and SRAMs, which carry their loads
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set iterm [$inst findITerm $net]
        if {$iterm eq "NULL"} continue
        set kind [expr {[is_lane $inst] ? "pin" : "macro"}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                puts $network [format "%s %s %s %d %d %d %d" $kind [$inst getName] \
                    [[$box getTechLayer] getName] {*}[placed_box $inst $box]]
            }
        }
    }

    if {$level eq "top"} {
        foreach site [bump_sites $net] {
            puts $network [format "bump %d %d" {*}[lmap value $site {expr {round($value * 1000)}}]]
        }
    }
    close $network
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
# Every cell's centre, each SRAM's master and each lane's outline and
# orientation, in nm
set instances [open $output_dir/instances.txt w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[is_lane $inst]} {
        set kind lane
    } elseif {[$master isBlock]} {
        set kind macro
    } else {
        set kind cell
    }
    puts $instances [format "%s %s %s %s %d %d %d %d" $kind [$inst getName] [$master getName] \
        [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $instances
