# ============================================================================
# trc_top_common.sdc  Top constraints shared by every mode
# ============================================================================
# Units are the standard-cell Liberty's: ps and fF. The mode file creates its
# clocks and sets its case analysis before this file is read.

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $budget [get_ports $inputs]
        set_input_delay  {*}$outside -min 0       [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0       [get_ports $outputs]
    }
}

set scan_chains    [llength [get_ports {scan_in[*]}]]
set lane_chains    16
set lanes          8
set phases         4

# ----------------------------------------------------------------------------
# Functional and capture modes
# ----------------------------------------------------------------------------
if {[llength [get_clocks -quiet clk_core]]} {

    # Taps at clk_link
    port_budget clk_link 600 \
        [get_ports {tap*_tdata[*] tap*_tvalid tap*_tlast tap*_tuser}] \
        [get_ports {tap*_tready}]

    # Coverage at clk_core
    port_budget clk_core 470 \
        [get_ports {cov_tdata[*] cov_tuser cov_tlast cov_tvalid}] \
        [get_ports cov_tready]

    # Defects at clk_core
    port_budget clk_core 377 \
        [get_ports defect_tready] \
        [get_ports {defect_tdata[*] defect_tvalid}]

    # Scan ports carry no function here but reach lane pins that the lane
    # times at clk_core, so they get half the core period.
    port_budget clk_core 471 [get_ports {scan_in[*]}] [get_ports {scan_out[*]}]

    # The tap FIFOs cross between the asynchronous link and core clocks through
    # Gray pointers and two-stage synchronizers. Each crossing is bounded to one
    # core period so that a pointer and the entry it points to arrive together.
    set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
    set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]

    # Hold across the asynchronous crossings has no meaning, the synchronizers
    # resolve it.
    set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

    # The resets assert asynchronously and are synchronized in both domains,
    # so they are bounded like a crossing.
    set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]

    # Hold from the asynchronous resets is settled by their synchronizers
    set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# Chain k of lane L shifts on the phase of that lane (L modulo 4), and top
# chain c on phase c modulo 4. Scan ports get half the scan_clk period.
if {[llength [get_clocks -quiet scan_clk]]} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain < $lanes * $lane_chains} {
            set phase [expr {($chain / $lane_chains) % $phases}]
        } else {
            set phase [expr {$chain % $phases}]
        }
        port_budget shift_phase$phase 1000 [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
    }

    # The tester holds the functional ports through shift. Each is timed at
    # the phase of the registers behind it, with half the scan_clk period,
    # so every path into and out of them keeps a check: tap L at phase L
    # modulo 4, coverage at phase 1 and defects at phase 3. Timed at
    # scan_clk instead, whose only registers are the stagger counter's, the
    # budgets counted from a mean 600 ps ahead of the phases at SS and
    # gave hold misses of that size at every tap FIFO entry.
    for {set tap 0} {$tap < $lanes} {incr tap} {
        port_budget shift_phase[expr {$tap % $phases}] 1000 \
            [get_ports "tap${tap}_tdata\[*\] tap${tap}_tvalid tap${tap}_tlast tap${tap}_tuser"] \
            [get_ports tap${tap}_tready]
    }
    port_budget shift_phase1 1000 [get_ports {cov_tdata[*] cov_tuser cov_tlast cov_tvalid}] [get_ports cov_tready]
    port_budget shift_phase3 1000 [get_ports defect_tready] [get_ports {defect_tdata[*] defect_tvalid}]

    # The resets are held inactive through shift, as asynchronous inputs
    set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]

    # Hold from the asynchronous resets is settled by their synchronizers
    set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]
}
