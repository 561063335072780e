.. ============================================================================
.. top_eco.rst  Top: clock balance on the routed arrivals, ECO, final
.. ============================================================================

Top: clock balance on the routed arrivals, the ECO and the final database
==========================================================================

This record follows the top from its detailed route to the final database
and its sign-off, on a second machine with an empty build folder. Each
figure names the build it comes from.

Where the clock's late sinks stood
----------------------------------

``make top-final`` of commit 90818ad (scripts of 261eaa6 with the make
fix) rebuilt the lane and the top from an empty folder. Its global route
read, on the global route's parasitics at SS, lane pins at 273.9 to
317.1 ps (the west columns latest), flat insertion 625.4 ps and flat skew
126.3 ps (``global_route_clock.txt``). Two probes read that database:

Trunk guides (``trunk_guides.tcl``, the guides of each trunk net by layer)
    Of the trunk's segments, the one from the centre west
    (``clock_trunk_west_0``, x = 363 to 274 um) took 70 ps where its east
    mirror took 41 ps. Its guides ran 62 um on M4, 49 um on M5 and 22 um on
    M6 and dropped to M2 and M3, over a band 15 um high: the router zigzags
    it between layers through the spine's busiest cut at x = 352 um. Its
    mirror ran 75 um on M6 in a band 5 um high.

Late and early registers (``clock_detail.tcl``, every top register with
its leaf buffer and stagger mux)
    The latest registers, at 611 to 625 ps, were nine tap FIFO registers
    of tap 1 at x = 20 um, driven by a leaf buffer at x = 156 um together
    with one of the tree builder's dummy loads (``clkload165``). The tree
    stage's move of far leaf buffers skipped that leaf, since it counts
    only register loads. The register groups below the stagger muxes and
    their copies had means from 537.8 to 597.6 ps, and every group had 2
    to 9 delay buffers in front of its mux, 17.5 ps each.

The clock balance step
----------------------

``flow/trc_top/clock_balance.tcl`` runs first in the ECO's func pass, on
the routed database's extracted parasitics at SS, before any timing
repair:

1. A register more than 40 um from its leaf buffer gets a copy of that
   buffer beside it, on the leaf's input net (dummy loads stay).
2. A column of lanes whose pins arrive more than 10 ps before the latest
   column gets whole delay steps in front of its two lane pins.
3. Each register group moves by whole delay steps towards the mean lane
   sink plus the tree stage's 25 ps top bias, by removing delay buffers
   from the mux end of its chain or adding some there, as far as its
   latest register stays at or below 590 ps and its earliest at or above
   495 ps (the flat insertion limit of 595 ps and skew limit of 100 ps,
   less 5 ps each).

The changed nets are routed again with the ECO's other changes. A test of
the step on the global route database of 90818ad, on placement
parasitics (``cb_test.tcl``, which reports the clock before and after),
made 13 leaf copies, added 5 delay buffers and removed 5, and took the
latest top register from 624.3 to 586.9 ps and the flat skew from 123.9
to 86.6 ps. On placement parasitics the lane pins are within 0.9 ps of
each other, so the test added no lane delay.

The build of commit 62c4e30
---------------------------

``make top-final`` rebuilt the lane's ECO and views (commit 0b7fa23, record
``lane_eco``) and the top from its floorplan on them.

Global route
    No overflowing gcell after the congestion iterations. On the global
    route's parasitics, setup -45.1 ps at SS and hold -34.7 ps at SS and
    -35.1 ps at FF; lane pins 278.8 to 302.6 ps late at SS, flat insertion
    640.4 ps and flat skew 136.5 ps (``global_route_corners.txt``,
    ``global_route_clock.txt``). On the tree stage's own estimate the lane
    pins had been 1.0 ps apart, with flat insertion 596.9 ps and skew
    128.4 ps (``cts_clock_repaired.txt``).

Detailed route (8 threads)
    1 h 11 min, 13 optimization passes, no violation at the end; 475,347 um
    of wire and 424,040 vias. The router's counts after each pass were
    18,721, 4,241, 3,146, 765, 338, 225, 179, 145, 92, 50, 8, 8, 7 and 0.
    From pass 8 on, one worker searched alone for most of each pass, and
    the violations of pass 5 (``route_drc.rpt-5.rpt``) stood between
    x = 300 and 360 um in the spine, 117 of them at x = 350 to 360 um:
    end-of-line keep-outs, shorts and spacing.

Extracted, before the ECO (``route_corners.txt``, ``route_clock.txt``)

    =================================== ============= ============= ==========
    figure                              SS            FF            limit
    =================================== ============= ============= ==========
    worst setup                         -96.9 ps      +148.1 ps     0
    worst hold                          -37.1 ps      -52.1 ps      0
    lane pin arrival, late              285.9 to      203.6 to      294 ps
                                        308.3 ps      223.7 ps
    lane pin mismatch                   22.4 ps       \             20 ps
    top registers, late                 520.0 to      323.2 to      \
                                        631.3 ps      419.0 ps
    flat insertion, latest sink         631.3 ps      \             595 ps
    flat skew, late arrivals            120.2 ps      95.8 ps       100 ps
    =================================== ============= ============= ==========

The ECO's func pass
    The clock balance step (``eco_clock_balance.txt``) read a delay step of
    17.5 ps, made 9 leaf copies (among them 4 tap FIFO registers of tap 1
    at x = 24 um, driven from x = 116 um), gave lane columns 2 and 3, whose
    pins came 18.1 and 22.4 ps before the latest, one step each, and
    moved the groups towards a mean of 579.8 ps within 495 to 590 ps: the
    latest groups, the west copies of mux 1 (581.3 to 631.3 ps) and the
    spine copy of mux 1 (579.4 to 622.2 ps), lost three and two steps. In
    all 9 buffers were added and 7 removed. Timing repair then took setup
    from -96.95 to +0.53 ps (44 cells resized, 3 buffers) and hold from
    -51.7 to +8.0 ps with 1,335 hold buffers, all on the ECO's estimate of
    the changed nets. 2,548 nets changed. The incremental global route,
    now bounded as the global route stage is (20 congestion iterations,
    congestion allowed), rerouted 2,358 nets in about a minute, where the
    command's defaults had run its maze stage for over 30 minutes without
    finishing on the build of 261eaa6. The ECO's detailed route had
    9,254 violations after its first pass and none after seven more; the
    func pass took 57 minutes in all (``eco_func.log``).

Extracted, after the func pass (``eco_corners.txt``, ``eco_clock.txt``)

    =================================== ============= ============= ==========
    figure                              SS            FF            limit
    =================================== ============= ============= ==========
    worst setup                         -207.1 ps     +67.8 ps      0
    worst hold                          -1.4 ps       -22.0 ps      0
    lane pin arrival, late              303.3 to      \             294 ps
                                        332.0 ps
    lane pin mismatch                   28.7 ps       \             20 ps
    top registers, late                 519.8 to      326.3 to      \
                                        619.8 ps      406.5 ps
    flat insertion, latest sink         619.8 ps      \             595 ps
    flat skew, late arrivals            100.1 ps      80.2 ps       100 ps
    =================================== ============= ============= ==========

The clock balance took flat skew from 120.2 to 100.1 ps and the latest
sink from 631.3 to 619.8 ps, short of both limits, and the func pass as a
whole left setup far worse than it found it. Reading the reports:

Lane delay
    The east columns' pins came 39 to 42 ps later, not the one step of
    17.5 ps that the step predicted, and the mismatch rose from 22.4 to
    28.7 ps with the east lanes now latest. The step inserts the tree's
    delay cell, a BUFx2, at the first lane pin, so that one small buffer
    drives two lanes' clock pins and the wire between them after
    legalization, where the step was read on buffers that drive one mux
    input each. A lane's delay wants the trunk's own repeater, at the
    column's end buffer.

Setup at SS
    The worst paths run from the coverage input ports to the coverage
    split's beat registers (-207.1 ps at ``u_coverage_split.beat_user_reg``)
    and from the top into lane 7's scan inputs. On the first, six hold
    buffers in series take 370 ps at SS, some of them 18 fF and 150 ps of
    slew away from the next, after legalization moved new cells up to
    92.5 um in the spine (``eco_func.log``, DPL); and the register's
    group had moved two steps earlier while the port budget, set against
    the clock when the constraints were read at the start of the session,
    stayed where it was. Repair read +0.53 ps of setup and +8.0 ps of hold
    on its own estimate of those cells before legalization and routing.

Hold
    -22.0 ps at FF remains on scan inputs of the coverage FIFO of lane 6,
    whose group moved one step later.

The shift pass then ran on this database (646 hold misses found at FF).

The final database of this state
--------------------------------

The shift pass of this build found 646 shift-mode hold misses at FF, the
worst -231.7 ps at ``g_tap[0].u_tap_fifo.write_pointer[0]_reg/D``
(``eco_shift.log``), and was stopped while it repaired them, for the
session's time. ``make top-final TOP_FINAL_SOURCE=6_3_eco`` then built the
fill, final database and merged GDS from the func pass alone, so that
shift-mode hold is unrepaired in this state. The first final left the
supply pins of the 17 regional copies of the stagger muxes on no net,
since ``global_connect`` skips dont_touch cells (ODB-0383); the final stage
now lifts the mark while it connects the supplies and stops on any supply
pin left unconnected (commit 28bf78f). The flow's own figures on the final
database (``final_corners.txt``, ``final_clock.txt``): setup -178.2 ps at
SS and +85.6 ps at FF, hold -2.9 ps at SS and -22.0 ps at FF.

The project's own checks on it (commit 28bf78f):

``make clock-insertion`` (``scripts/clock_insertion.tcl``, flat, SS, 5% derate)
    FAIL: insertion 625.1 ps against 595 ps, skew 105.3 ps against 100 ps;
    top trunk to a lane pin 334.3 ps (294 ps share), lane pin to sink
    290.9 ps (268 ps share), skew inside a lane 34.0 ps (50 ps, pass),
    lane pin mismatch 28.5 ps (20 ps), top registers 74.0 ps from the mean
    lane sink (30 ps). This run read the final database of the first final
    (the same wires; only the supply connections differ).

``make -k flat-timing`` (``scripts/flat_timing.tcl``, both netlists and SPEFs)
    func and capture alike: SS setup -195.9 ps (298 endpoints, -134.8 ps
    between registers), SS hold -1.4 ps, FF setup +39.9 ps, FF hold
    -22.0 ps (163 endpoints). shift at SS: setup +146.5 ps, hold -313.3 ps
    at 3,323 endpoints (-48.6 ps between registers), the shift pass not
    having run; shift at FF: setup +447.1 ps, hold -245.2 ps at 3,628
    endpoints (-71.4 ps between registers).

``make shift-sim-top`` on the final netlists
    PASS: 164 chains, 40,117 flops loaded, shifted, captured and unloaded,
    phases 0, 2, 4 and 6 ns apart.

``make slvt-share check-chains-top``
    PASS: lane 10.19%, top 6.46%, flat 9.82% of cells in SLVT (at most
    28%); 164 chains of 227 to 247 flops, phases 24.8% to 25.2%.

``make ir-top ir-flat`` on the final database and SPEF (1.25 times the power of each workload)
    PASS: top dense 1.834% on VDD and 1.919% on VSS, shift 0.557% and
    0.577% (limit 2.5%); flat dense 1.861% and 1.856%, shift 0.540% and
    0.562% (limit 3%); 182.4 mW dense and 38.2 mW shift before the factor
    (``build/ir/*/ir_summary.txt``, maps in ``doc/pictures/ir_top_*.png``
    and ``ir_flat_*.png``). The first try stopped on the fillers in the
    top's netlist and on a missing folder (fixed in commits cbd2cee and
    828b711), and the solver needed SciPy installed on this machine.
    ``signoff run``'s own ir check reads 3.25% on VDD and 3.16% on VSS at
    the top against its limit of 2%, over the M9 pin shapes as ideal
    supplies and with each lane at the 32.89 mW of its own run; the two
    methods differ in power and in where the supply enters, and the
    difference has not been traced.

``signoff run signoff/trc_top.toml --record`` (commit 28bf78f, 6 cores, 44 minutes)
    SIGNOFF FAIL: 25 passed; failed ir, drc, slack, electrical; not
    applicable frozen, antenna, rebuilt, faults, record.

    - slack: setup -176.2 ps at SS in func and capture (``cov_tuser`` to
      ``u_coverage_split.beat_user_reg``, 261 endpoints), -7.8 ps at TT;
      hold -22.0 ps at FF in func and capture; shift-mode hold -599.7 ps at
      SS (``tap0_tuser`` to a tap FIFO entry, 3,344 endpoints) and shift
      output setup -121.0 ps (``tap4_tready``).
    - electrical: 132 pins over the 0.32 ns slew limit at SS, the worst the
      A2 inputs of the regional stagger mux copies (3.79 ns), and one
      output at 210.9 fF against 92.16 fF in capture.
    - ir: 3.25% on VDD and 3.16% on VSS against 2%, worst at the lanes.
    - drc: 58 markers of M9.W.5 (M9 wider than 2 um) along y = 111.9 um,
      x = 313 to 356 um and beyond, in 336 of 1,679 windows.
    - figures written to ``runs/signoff.csv``: 279.19 mW, 491,710 um of
      wire, setup -0.17616 ns, hold -0.59968 ns, 54,237 timed endpoints.

    The first try of this run, on the first final, also failed grid: 34
    supply pins of the 17 regional mux copies on no net, which commit
    28bf78f mends; grid passes here.
