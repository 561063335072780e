.. ============================================================================
.. top_eco_recover.rst  Top: func timed again after the shift ECO
.. ============================================================================

Top: func timed again after the shift ECO
=========================================

This record follows record ``top_eco_route`` on the same machine, with
the lane of commit 04dce42 (record ``lane_eco``). Two top builds ran side
by side: build A redid the ECO on the routed database of that record
(route stage of flow ef25070), and build B ran from placement on, with
port buffers over the lanes, in a second build folder. Each figure names
the run and commit it comes from.

1 What the last final called for
--------------------------------

Sign-off on the final of record ``top_eco_route`` left setup at -73.4 ps
at SS (53 endpoints) and shift-mode hold at -22.6 ps at FF (108
endpoints). Reading its reports and probes:

Shift hold buffers on func paths
    ``cov_tdata[30]`` to ``u_coverage_split.beat_data[30]_reg`` ran
    through three hold buffers, 296 ps at SS. Timed alone on the final in
    the shift mode at FF, the path holds with +165.6 ps: the shift pass
    needed about 35 ps there. Its buffers had been timed where repair put
    them, at the port over the lane, and were then moved to the spine
    edge and legalized, each tens of micrometres from the next.

Setup lost in the route
    The func pass had left setup at +2.2 ps on its parasitics; once every
    wire was routed again the defect merge columns read -26.1 ps.

Shift hold left by repair
    The shift pass stopped at -18.4 ps on its estimate (RSZ-0064) and did
    not time its cells again after legalization.

Both modes in one session
    OpenROAD 26Q2 (OpenSTA 3.x) has modes and scenes (``set_mode``,
    ``define_scene``). A probe on the last final read the func and shift
    constraints into two modes: the port budgets' helper refused the
    second mode's input delays on ports that the first already had, and
    with its record cleared between the modes OpenROAD stopped with a
    segmentation fault in ``enqueueRefPinInputDelays``. The ECO stays
    with one mode a session.

Global route estimate against extraction
    On the shift pass's result of record ``top_eco_route``, timed in func
    at SS on a global route of the whole design, against sign-off on the
    final: ``scan_in[130]`` to ``g_tap[6].u_tap_fifo.read_gray[4]_reg/SI``
    -96.3 ps against -50.4 ps, ``cov_tdata[30]`` to
    ``u_coverage_split.beat_data[30]_reg`` -4.8 ps against -73.4 ps, the
    defect merge columns -7 to -12 ps against -14 to -26 ps. The estimate
    is neither early nor late by a fixed amount.

2 Changes (commit 65c915a)
--------------------------

Recover pass
    A third ECO pass, ``ECO_MODE=recover``, loads the shift pass's
    result at SS and FF, routes the whole design globally, reads the func
    constraints, repairs design rules (20% slew, 10% capacitance margin),
    setup with buffer removal allowed, and func hold. The ECO route now
    starts from its guides.

No setup margin in the recover pass
    A probe of the pass with 25 ps of margin, on the shift result of
    record ``top_eco_route``, resized 630 cells (343 to a faster
    threshold) and left 609 shift-mode hold misses at FF on the global
    route, worst -34.5 ps. With no margin it repairs only the misses.

Setup margin in the func pass
    25 ps on the extracted parasitics of the route.

Second round
    The shift and recover passes time again on the global route after
    their first round's cells are legalized, and repair again.

3 Build A: the ECO of commit 65c915a on the route of record top_eco_route
--------------------------------------------------------------------------

The first shift pass of this build stopped at its last lines ("invalid
command name"), since its script file changed while OpenROAD was still
reading it; the whole ECO then ran again from the func pass.

func pass (122 s)
    Clock balance as before; repair_design: 134 pins, 67 cells resized,
    47 buffers; setup from 296 endpoints to +25.0 ps on the estimate
    (42 cells resized); 4,699 hold misses, 4,663 hold buffers; 4,740
    cells added and 96 resized; 405 new cells moved off the lanes.

shift pass (1,590 s)
    1,378 hold misses at FF, -39.6 ps; the first round stopped at -4.7 ps
    (RSZ-0064, ``g_tap[2].u_tap_fifo.read_gray_synced[4]_reg/SI``); after
    legalization the second round found 70 misses at -5.0 ps and ended at
    +13.9 ps; 997 cells added; every shift hold check at +15 ps or more on
    the estimate.

recover pass (341 s)
    repair_design: 25 pins, 10 buffers; setup from -155.7 ps (122
    endpoints, ``g_tap[6].u_tap_fifo.read_gray[4]_reg/SI``) to +0.4 ps:
    24 buffers removed, 136 cells resized (78 to a faster threshold), 2
    cloned; 493 func hold misses, -2.4 ps, repaired to +14.9 ps; second
    round: 2 setup misses, -22.3 ps, repaired; 187 cells added and 63
    resized.

ECO route (7,235 s at 8 threads, beside build B's route stage)
    19,212 violations after the first pass, none at the end; 476,729 um of
    wire and 449,474 vias. Extracted (``eco_route_corners.txt``): setup
    -53.2 ps at SS (``cov_tdata[107]`` to
    ``u_coverage_split.beat_data[107]_reg``, the coverage port paths over
    the lanes), hold +27.5 ps at SS and +2.1 ps at FF in func.

4 Build B: port buffers over the lanes (commit 1502a0f)
-------------------------------------------------------

Placement
    Each port over a lane gets its buffer from buffer_ports, held FIRM at
    its lane's spine edge at the port's x through global placement: 404
    of 434 such ports; 30 passed over (``clk_core``, ``scan_clk`` and the
    top chains' ``scan_in[128]`` to ``scan_in[155]``, which the scan stage
    buffers). Worst setup +54.1 ps on the placement estimate against
    +30.8 ps in build A; legalization at most 59.8 um against 100.5 um.

Tree and global route
    No overflowing gcell; setup -82.9 ps and hold -62.1 ps at SS on the
    global route's parasitics, against -11.4 ps and -24.3 ps for build A's
    route stage: ``g_tap[5].u_tap_fifo.read_pointer[2]_reg`` is clocked
    97 ps after its capture registers (clock slew 59.8 ps at the pin).
    The route went on, for the ECO's clock balance to act on.

Route and ECO
    Detailed route 4,209 s beside build A's ECO route, no violation at the
    end, 420,640 vias; extracted setup -129.3 ps at SS. ECO (flow of
    65c915a): func pass setup to +26.1 ps, 4,766 hold buffers; shift pass
    1,134 hold misses, the first round stopping at -25.9 ps and the second
    at +15.0 ps; recover pass 10 setup misses repaired (7 buffers
    removed), 292 func hold misses repaired. ECO route 3,349 s, no
    violation at the end, 474,658 um; extracted setup -53.5 ps at SS, hold
    -5.0 ps at SS and -6.4 ps at FF.

``signoff run --only slack,electrical,clocks`` on build B's final
    electrical: port_buffers passes (16 of 19 items), 3 pins over the
    slew limit at SS (worst ``place5460/Y`` 0.339 ns). slack: setup
    -53.5 ps at SS (148 endpoints, ``g_tap[5].u_tap_fifo.read_pointer[2]_reg``
    to ``g_tap[5].u_pixel_route.middle_data[0]_reg``); shift-mode hold
    -22.6 ps at FF (371 endpoints) and -7.9 ps at TT. clocks: 2 of 334
    port registers over at SS (52.2 ps), clock-pin slew at TT 124.7 ps at
    5 pins.

Build B's placement change is kept in the flow; build A has the better
timing and is the final of the build folder that sign-off records.

5 Sign-off and the project's checks on build A's final
------------------------------------------------------

``make top-final top-handoff`` built fill, final database, merged GDS and
views from build A's ECO route (flow of 65c915a, route stage of ef25070,
lane of 04dce42). ``signoff run signoff/trc_top.toml -j 8 --record``:
SIGNOFF OPEN, 25 passed, open ir, slack, clocks and electrical; drc
passed in 2,116 s. 278.6 mW, 476,730 um of wire.

- slack: setup -19.5 ps at SS in func and capture (4 of 18,372
  endpoints, ``u_coverage_split.beat_user_reg`` to
  ``lane_cfg_data[134]_reg``); func and capture hold -8.7 ps at FF (2
  endpoints, ``scan_in[134]`` to
  ``g_tap[6].u_tap_fifo.u_write_pointer_sync.first_stage[4]_reg/SI``);
  shift-mode hold -17.4 ps at FF (62 endpoints,
  ``g_tap[7].u_tap_fifo.read_gray[1]_reg`` to
  ``u_read_pointer_sync.first_stage[1]_reg/D``) and -6.0 ps at TT (7).
- electrical: 24 pins over the slew limit at SS (worst ``place5502/Y``
  0.364 ns), 7 at TT and FF (coverage FIFO entry D pins, 0.329 ns at FF);
  130 ports with no buffer. The recover pass removed 24 buffers after its
  design rule repair; whether those removals made the new slew misses was
  not traced.
- clocks: ``g_tap[1].u_tap_fifo.read_pointer[2]_reg`` 47.3 ps from the
  mean port-register arrival at SS, 54.1 ps at TT, 58.6 ps at FF, against
  47.15 ps. Timed at FF on the previous final, its clock runs through
  ``clock_balance_leaf_1``, a copy of a leaf buffer placed 130 um from the
  leaf, whose input net hangs on ``clkbuf_1_0_0`` with 12 loads and
  59 fF: 62 ps through the copy.
- ir: 2.9348% on VDD and 2.8725% on VSS, as before (``tool:`` row).

The project's own checks on the same final:

``make clock-insertion``
    FAIL: flat insertion 620.9 ps against 595 ps; PASS: skew 87.0 ps, skew
    inside a lane 35.6 ps, lane pins 17.3 ps apart. Trunk to a lane pin
    314.7 ps (294 ps share), lane pin to a sink 288.0 ps, top registers
    43.7 ps from the mean lane sink.

``make slvt-share check-chains-top``
    PASS: lane 9.29%, top 5.89%, flat 8.91% of cells in SLVT; 164 chains
    of 227 to 247 flops, phases 24.8% to 25.2%.

``make -k flat-timing``
    func SS: setup -36.0 ps (55 endpoints, all between registers), hold
    +26.9 ps; func FF: setup +128.6 ps, hold +2.1 ps; capture the same
    at both corners; shift SS: setup +468.3 ps, hold +13.0 ps (PASS); shift FF:
    setup +659.5 ps, hold -17.4 ps (113 endpoints, FAIL), as sign-off
    reads.

``make shift-sim-top``
    SHIFT SIMULATION PASS: 164 chains, pulses per phase 502, 502, 501 and
    501 at 0, 2, 4 and 6 ns after each group start, none after
    ``scan_en`` fell, no unknown on ``scan_out`` after the first load.

Not run on this final: ``make ir-top ir-flat`` and ``make ir-lane``.

CI (``.ci/run`` from a fresh clone with an empty HOME) passed with 7
passed, 0 failed on commit 2c9902b.

6 What is next
--------------

- Setup and hold now miss by tens of picoseconds, not by a path's worth
  of buffers; the shift-mode hold misses sit on tap FIFO pointer
  synchronizers, whose repair the recover pass's func repairs can undo.
- A rebuild from placement takes the port buffers of build B; its
  read-pointer registers then arrived late at the tree, so the tree stage
  or the clock balance has to look at them.
- The clock balance's leaf copies are to be driven from a point where
  their input wire stays short.
