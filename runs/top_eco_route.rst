.. ============================================================================
.. top_eco_route.rst  Top: the ECO routed whole
.. ============================================================================

Top: the ECO routed whole
=========================

This record follows the top's fourth build, on the machine of record
``top_closure``, with the lane of commit 04dce42 (record ``lane_eco``). The
build ran from the power grid on: the floorplan database already held the
current lane abstract. Each figure names the run and commit it comes from.

1 Changes ahead of the build (commit ef25070)
----------------------------------------------

Tie cells of the phase gates (electrical)
    The four shift phase gates' SE pins shared one tie cell 270 um away
    (0.53 ns slew in the last sign-off run): repair_tie_fanout passes over
    pins of dont_touch cells. The placement stage now lets the wrappers'
    cells go for that command. 98 TIELO and 14 TIEHI cells.

The ECO's passes only place, and one route builds every wire
    The incremental route of the func ECO's changed nets stopped twice in
    record ``top_closure`` (DRT-1231 on a pin with no access point,
    DRT-0206 in a retry in the same session). The func pass and the shift
    pass now repair and legalize only. The shift pass clears every signal
    wire and routes the whole design globally with the global route
    stage's settings, and a new stage, ``eco_route.tcl``, runs the
    detailed router from its guides in a session of its own. The shift
    pass keeps hold repair off the nets into the wrappers' clock gates,
    since a probe stopped there with RSZ-3009 (no load left to buffer, the
    only load being a dont_touch gate).

A probe of this scheme on the func ECO placement of record
``top_closure`` routed clean (0 violations, 61 min at 7 threads beside
the route stage), and read setup -214.6 ps at SS: ``scan_in[7]`` to
``u_lane0/scan_in[7]`` through four hold buffers, one of them 90 um from
the port.

2 The route stage (commit ef25070)
----------------------------------

Global route
    No overflowing gcell, 107 s; setup -11.4 ps at SS, hold -24.3 ps at SS
    and -16.3 ps at FF on the global route's parasitics
    (``global_route_corners.txt``).

Detailed route (8 threads)
    38 min, no violation at the end; 469,118 um of wire and 414,843 vias.

3 Three ECO attempts on that route
----------------------------------

The table below lists the ECO attempts on the routed database of this
build, each with the change that the one before called for.

=========== ============================================ ==================================================
flow        change                                       result
=========== ============================================ ==================================================
ef25070     passes place, one whole route                route clean (42 min); setup -204.0 ps at SS
3e97f04     new cells over a lane go to its spine edge   stopped by hand for the next two changes
deceed3     hold margin 15 ps instead of 8               stopped by hand, see below
6db6f20     clock gates held open, design rule margins   see section 4
=========== ============================================ ==================================================

First whole ECO route (flow of ef25070)
    The func pass: clock balance with 13 leaf copies, repair_design (41
    slew misses), setup +2.2 ps on the estimate, 1,123 hold buffers with
    8 ps of margin; legalization moved cells up to 92.1 um. The shift
    pass: 182 hold misses at FF, 260 buffers. The route: 0 violations in
    42 min. Extracted: setup -204.0 ps at SS, hold +4.0 ps at SS and
    -8.2 ps at FF (``g_tap[1].u_tap_fifo.entry[36]_reg/D`` from a tap
    port). The setup miss is ``scan_in[50]`` to ``u_lane3/scan_in[2]``:
    hold repair had put a buffer at the port, over lane 3, and
    legalization moved it to the nearest channel, so the net runs there
    and back (124 ps of wire).

    A sign-off probe of that final (``signoff run --only`` with the
    layout, timing and clock checks, drc left out) passed macros,
    placement, grid, power, crossings, lvs, routing, parasitics, corners,
    constrained, exceptions and sdc. It found: setup -155.7 ps at SS (the
    path above); hold -14.1 ps at FF in func; shift-mode hold -40.9 ps at
    FF with 1,019 endpoints, among them tap FIFO entries behind their
    clock gates; 40 slew pins at SS; 135 ports with no buffer; and one
    port register, ``g_tap[1].u_tap_fifo.read_pointer[2]_reg``, 47.9 ps
    from the mean arrival at SS against 47.15 ps (5% of the period),
    58.7 ps at FF. The clock-pin slew at TT passed with the leaf copies.

New cells over a lane (commit 3e97f04)
    Each new cell that repair puts over a lane, or between a lane and the
    die edge, goes to the lane's spine edge at the same x before
    legalization. In a probe of the func pass on this build's route,
    legalization then moved cells 1,231 um in all and at most 45.7 um,
    against 18,746 um and 92.1 um; in the shift pass at most 32.8 um
    against 82.3 um.

Hold margin (commit deceed3)
    15 ps instead of 8 ps, since the whole route changes every wire. The
    func pass then put in 4,663 hold buffers against 1,123, and the
    global route of the shift pass still had no overflowing gcell.

Clock gates held open (commit 6db6f20)
    The flow's shift pass saw 182 hold misses where sign-off found 1,019:
    OpenSTA passes no rising edge through an ICG whose SE the scan enable
    holds at 1, so the registers behind the tap FIFO entry gates were
    untimed. The ECO now makes such enables don't-care after each reading
    of the SDC, as the project's flat timing does (184 pins in the shift
    pass, none in func).

Design rule margins (commit 6db6f20)
    repair_design on the extracted parasitics left 16 drivers of the lane
    configuration nets at 330 to 357 ps against 320 ps (the func pass's
    own report). A probe on this build's routed database with
    ``-slew_margin 20 -cap_margin 10`` found 134 pins within the margin,
    resized 67 cells and put in 47 buffers, and left none over.

4 The ECO of commit 6db6f20
---------------------------

func pass
    The clock balance as before; repair_design: 134 pins, 67 resized, 47
    buffers; setup +2.2 ps on the estimate; 4,699 hold misses, 4,663 hold
    buffers; 4,739 cells added and 79 resized in all; 405 new cells moved
    off the lanes; legalization at most 45.7 um.

shift pass
    184 clock gate enables made don't-care; 27,039 nets' wires cleared;
    global route with no overflowing gcell; 1,187 hold misses at FF,
    -52.7 ps; hold repair ran 45 minutes and stopped at -18.4 ps (RSZ-0064,
    ``g_tap[0].u_tap_fifo.read_pointer[2]_reg/SI`` and a few other
    synchronizer and pointer registers of tap FIFOs 0, 1 and 7), 1,137
    cells added; legalization at most 32.7 um.

ECO route
    56 min at 8 threads, no violation at the end (19,392 after the first
    pass); 476,499 um of wire and 450,649 vias. Extracted
    (``eco_route_corners.txt``): setup -118.6 ps at SS, hold +11.1 ps at
    SS and -4.5 ps at FF. The worst setup path is ``cov_tdata[30]`` to
    ``u_coverage_split.beat_data[30]_reg`` through three hold buffers,
    two of them from the shift pass, which times the shift mode alone:
    in shift the coverage ports are timed at phase 1, and their hold
    buffers cost func setup that that pass cannot see.

5 Sign-off and the project's checks on the final
------------------------------------------------

``make top-final top-handoff`` built fill, final database, merged GDS
and views from the ECO route (flow of 6db6f20, lane of 04dce42).
``signoff run signoff/trc_top.toml -j 8 --record``: SIGNOFF OPEN, 25
passed, open ir, slack, clocks and electrical, not applicable frozen,
antenna, rebuilt, faults and record; 1,870 s. Passed among others: lock,
design, equiv, coverage, bench, grid, placement, macros, crossings, power,
rtl, gatesim, lvs, parasitics, corners, routing, exceptions, constrained,
sdc, mutants, drc, levels and goals. 278.57 mW, 476,500 um of wire.

- slack: setup -73.4 ps at SS in func and capture (53 of 18,372
  endpoints, ``cov_tdata[30]`` to ``u_coverage_split.beat_data[30]_reg``);
  func and capture hold met at every corner; shift-mode hold -22.6 ps at
  FF (108 endpoints, ``g_tap[1].u_tap_fifo.u_read_pointer_sync`` to
  ``u_write_pointer_sync``) and -1.0 ps at TT (2 endpoints).
- electrical: 3 pins over the slew limit at SS, worst ``_23191_/Y``
  0.345 ns; 130 ports with no buffer (the ports over the lanes).
- clocks: ``g_tap[1].u_tap_fifo.read_pointer[2]_reg`` 52.0 ps from the
  mean port-register arrival at TT and 56.4 ps at FF against 47.15 ps; the
  clock-pin slew at TT, which failed without the ECO, passes.
- ir: 2.9348% on VDD and 2.8725% on VSS at ``u_lane0``, as in record
  ``top_closure``; the same check run alone with signoff 1.6d on the
  earlier final read 2.9346%. The ``tool:`` row stands.

The project's own checks on the same final:

``make clock-insertion``
    FAIL: flat insertion 618.4 ps against 595 ps; PASS: skew 80.3 ps
    against 100 ps, skew inside a lane 35.6 ps, lane pins 7.0 ps apart.
    Trunk to a lane pin 308.1 ps (294 ps share), lane pin to a sink
    288.1 ps (268 ps share), top registers 41.1 ps from the mean lane sink.

``make -k flat-timing``
    func and capture alike: SS setup -77.8 ps (101 endpoints, -26.1 ps
    between registers), SS hold +22.1 ps, FF setup +111.9 ps, FF hold
    -1.4 ps (11 endpoints). shift: SS setup +496.6 ps, SS hold +12.7 ps
    (PASS). The shift mode at FF had not finished when this record was
    written (sign-off reads -22.6 ps there).

``make slvt-share check-chains-top``
    PASS: lane 9.29%, top 5.67%, flat 8.89% of cells in SLVT; 164 chains
    of 227 to 247 flops, phases 24.8% to 25.2%.

Not run on this final: ``make ir-top ir-flat shift-sim-top`` (their last
figures are on the final of record ``top_closure``) and ``make ir-lane``.
