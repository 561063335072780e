# ============================================================================
# cell_models.tcl  Simulation models of the kit's cells from Liberty
# ============================================================================

yosys -import

foreach flavor {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -ignore_miss_func -ignore_miss_dir $::env(BUILD_DIR)/lib/asap7sc7p5t_${group}_${flavor}_TT.lib
    }
}
set models $::env(CELL_MODELS)
write_verilog -noattr $models.full

# Only the cells' pins are traced: the toggle record then holds one entry a
# pin, which is what the power analysis reads, and stays small enough to
# compile. Every model declares its ports before its internal nets.
set input  [open $models.full]
set output [open $models w]
set ports  {}
set hidden 0
while {[gets $input line] >= 0} {
    if {[regexp {^module } $line]} {
        set ports {}
        set hidden 0
    } elseif {[regexp {^\s*(input|output)\s+(\S+);} $line -> direction name]} {
        lappend ports $name
    } elseif {!$hidden && [regexp {^\s*(wire|reg)\s+(\S+);} $line -> kind name] && $name ni $ports} {
        puts $output "  /* verilator tracing_off */"
        set hidden 1
    } elseif {$hidden && [regexp {^endmodule} $line]} {
        puts $output "  /* verilator tracing_on */"
    }
    puts $output $line
}
close $input
close $output
file delete $models.full
