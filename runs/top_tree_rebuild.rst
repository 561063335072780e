.. ============================================================================
.. top_tree_rebuild.rst  Top: tree fixes and the rebuild with port buffers
.. ============================================================================

Top: tree fixes and the rebuild with port buffers
=================================================

This record follows record ``top_eco_recover`` on the same machine, with
the lane of commit 04dce42 (record ``lane_eco``). The top was built again
from its tree stage on the placement with port buffers (flow of 1502a0f,
the placement of build B in that record), with the tree and ECO changes of
commits ba6d89a and c42b4ad. Each figure names the stage or run that made
it.

1 What the last builds called for
---------------------------------

Build A of record ``top_eco_recover`` had no port buffers over the lanes
(130 ports reached logic directly), so no later ECO could close its
electrical check. Build B had them, and missed setup by 53.5 ps at
``g_tap[5].u_tap_fifo.read_pointer[2]_reg``, clocked 80 ps after the
capture registers at sign-off. Reading build B's databases:

Leaves left far from their registers
    The tree stage moves a leaf buffer to the centre of its registers when
    it stands more than 15 um from it. It skipped every leaf that also
    drove one of the tree builder's dummy loads (``clkload*``), since it
    took the dummy for a load other than a register: at the tree stage
    ``clkbuf_4_2__f_rgn1_u_core_clock_mux2.u_select_clock_regs`` stood
    beside its dummy at x = 265 um, 45 um from nine of its ten registers.
    The ECO's clock balance then made 16 leaf copies.

Stagger muxes driving a long wire
    Where a mux's sinks hold registers and SRAMs, the tree builder makes a
    tree for each and put the SRAMs' root at their centre. Seven mux copies
    drove such a root 39 to 106 um away. At sign-off on build B's final,
    ``rgn1_u_core_clock_mux1.u_select`` (AO22x2) drove 28.2 fF with a
    231 ps slew and 100 ps of delay at SS.

Spread inside a family
    On build B's global route, read pointer and capture register of the
    failing path were 574.6 ps and 481.9 ps, in families whose means lay
    within 20 ps of each other at the tree stage.

Shift hold undone by the recover pass
    Shift-mode hold, repaired to +15 ps on the estimate by the shift
    pass, read -17.4 ps (62 endpoints) on build A's final and -22.6 ps
    (371) on build B's. The recover pass, which times func alone, resizes
    and removes cells on those paths.

Slew after the recover pass
    Build A's final had 24 slew misses at SS, against none after the func
    pass; the recover pass removes buffers in its setup repair and had no
    design rule repair after it.

2 Changes
---------

Tree stage (commit ba6d89a)
    The leaf centring counts no dummy load and moves the leaf's dummies
    with it: 57 leaves moved, against 32 on build B, and 21 registers on
    12 leaves stay more than 40 um from their leaf. Each load of a
    stagger mux more than 15 um away moves to a BUFx12f beside the mux: 7
    repeaters. A probe with the tree builder's sink clusters held to 40 um
    and 16 sinks left 40 registers on 15 leaves more than 40 um away, and
    was dropped.

Clock balance (commit ba6d89a)
    A register more than 40 um from its leaf moves to the nearest leaf
    below the same root (the same mux or clock gate) with fewer than 16
    loads; a leaf copy is made only where none is near. Then every leaf
    whose registers arrive, on their mean, one delay step or more before
    their family's mean gets that many delay buffers (at most four), as
    far as its latest register stays at or below 590 ps at SS. A probe of
    the func pass on build B's route moved 46 registers and left 3
    copies.

Shift-mode hold (commits ba6d89a and c42b4ad)
    The shift pass repairs hold with 20 ps of margin (15 before; 25 ps
    gave 4,390 endpoints to repair on a probe and had not ended its first
    round after 35 minutes). At its end it writes every cell between the
    registers of a shift path with less than 35 ps of hold at FF. The
    recover pass keeps those cells dont_touch through its setup repair.
    The first version kept them through the whole pass: on a probe on
    build B's shift result its hold repair stopped on a net with only
    guarded loads (RSZ-3009), and with the guard lifted there, the second
    round's design rule repair stopped on a guarded load pin (RSZ-3006).
    Commit c42b4ad keeps the guard for setup repair alone.

Design rules after the recover pass (commit ba6d89a)
    repair_design runs again after each setup repair of the recover pass.

3 Tree, global route and route
------------------------------

The build copied build B's placement and scan stages (their stamps match
the flow), then ran ``make top-route``.

Tree stage (213 s)
    57 leaves centred, 7 mux repeaters. ``cts_clock.txt``: clk_core late
    arrivals 496.5 to 563.5 ps at SS (skew 66.9 ps) and 309.6 to 356.1 ps
    at FF (46.5 ps).

Global route (99 s)
    No overflowing gcell. Setup -137.0 ps at SS, total -2,651 ps: the
    same path as build B's, ``g_tap[5].u_tap_fifo.read_pointer[2]_reg``
    to ``g_tap[5].u_pixel_route.middle_data[2]_reg``, with the read
    pointer clocked at 574.0 ps and the capture register at 478.9 ps, and
    a 346 ps slew on the read mux's output wire to the pixel route.

Detailed route (4,669 s)
    No violation at the end. Extracted (``route_timing.txt``): setup
    -156.8 ps at SS, total -12,576 ps, against -129.3 ps for build B's
    route.

4 ECO
-----

The func pass ran alone first (``make build/trc_top/6_3_eco.odb``), then
``make top-final top-handoff``. The recover pass of that make was the
first version; the make was stopped during the shift pass, the shift pass
ran to its end, and the recover pass then ran from commit c42b4ad. Since
the func and shift code paths are the same in both versions, the stamps
of the func and shift stages were advanced by hand to the new script's,
with their results kept.

func pass (158 s)
    Clock balance: 17 registers moved to a nearer leaf, 2 leaf copies, 70
    leaves delayed with 96 buffers, the families moved by 12 buffers added
    and 5 removed (``eco_clock_balance.txt``). repair_design 150 slew
    misses; setup from 374 endpoints to +25.7 ps on the extracted
    parasitics (115 cells resized); 5,148 hold misses, 5,003 hold
    buffers; 5,183 cells added and 152 resized.

shift pass (2,965 s)
    2,530 hold misses at FF; after legalization the second round found
    120; every shift hold check at +20 ps or more on the estimate; 2,362
    cells added; 7,694 cells written as guarded.

recover pass (246 s)
    2 setup misses repaired (2 buffers removed, 7 cells resized) with the
    guard kept; 89 func hold misses, then 6 in the second round, repaired
    with 26 buffers; 77 cells added and 8 resized; setup +0.4 ps on the
    estimate.

Shift hold after the recover pass (a probe, not part of the flow)
    Timed in the shift mode at FF on a new global route of the recover
    pass's result: 50 endpoints under 0 ps, worst -20.9 ps
    (``g_tap[0].u_pixel_route.pix_tvalid_reg/SI``), 389 under 20 ps. Each
    pass routes the whole design globally again, clock nets too, so that
    part of this is the estimate's own spread.

ECO route (running when this record was written)
    From the recover pass's guides, at the flow's thread count: 20,079
    violations after the first pass, 4,129 after the first optimization
    iteration, 86 after the sixth, 39 after the eighth and 18 after the
    ninth. From the seventh iteration on, each guides-tiles iteration ran
    on one thread for 10 to 30 minutes (build B's ECO route took seconds
    for each and 3,349 s in all). From the 15th iteration on, 3
    violations stood in every report (``eco_route_drc.rpt-15.rpt`` and
    ``-20.rpt``), all on M4 against the supply nets within 0.3 um of each
    other, at x = 341.6 to 341.9 um, y = 110.1 to 111.2 um:

    .. code-block:: text

       Metal Spacing  VSS, net4811                      M4
       Short          g_tap[0].u_pixel_route.reset, VSS M4
       Short          VDD, net5072                      M4

    The spot lies in the spine among about 30 logic cells of the read
    muxes and tap 0's pixel route, all placed by the flow. At 21:00 UTC,
    129 minutes in, the 31st iteration had left 2 of them and the route
    went on in its 32nd; the script stops
    with an error, and keeps a database with the violations, if any are
    left after the router's last iteration.

5 Where the build stands
------------------------

The final stage, the hand-off views, sign-off and the project's own
checks have not run on this build. The final database, GDS and views in
the build folder are still those of build A of record
``top_eco_recover``, which sign-off last recorded (SIGNOFF OPEN, 25
passed); the stages from the tree to the recover pass are this build's.

Sign-off's ir check was tried again on build A's final with signoff
1.6d (``signoff run signoff/trc_top.toml --only ir``): 2.9348% on VDD and
2.8725% on VSS, the same figures as before.

CI (``.ci/run`` from a fresh clone with an empty HOME) passed with 7
passed, 0 failed on commit 63a03b7; later commits change this record and
the README only.

The lane's timing views are written one corner in a session of its own
(``make lane-abstract`` runs ``timing_model.tcl`` once each for SS, FF and
TT), from an SDC without a driving cell at the inputs.

6 What is next
--------------

- Clear the three M4 violations of the ECO route (more room for the cells
  at that spot, or their nets' wires destroyed and routed again), then
  build the final and views and run sign-off and the project's checks.
- The tap 5 read path (read pointer through a 16-entry read mux to
  ``middle_data``) crosses from region 0 to region 1 and is the worst
  setup path at every stage of the last three builds; its launch and
  capture registers sit below different mux copies.
- The shift-mode hold estimate moves by up to 40 ps between the passes,
  since each routes the whole design, clock nets too, globally again.
