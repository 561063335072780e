.. ============================================================================
.. lane_tree.rst  Lane: clock gate subtrees and the lane's insertion share
.. ============================================================================

Lane: clock gate subtrees and the lane's insertion share
========================================================

The lane's tree misses its share of the insertion budget: 301.3 ps from
the lane's clock pin to its latest sink at SS with the 5% late derate on
the tree stage of the signed-off lane (commit 04dce42, record
``lane_eco``), against 268 ps; 288.1 ps in the flat check on the top's
root rebuild (record ``top_root_rebuild``). This record reads the built
tree, names the cause and gives the probes that led to the tree stage of
commit 553ac14. Each figure names the run that made it; the probes ran
the lane's tree stage (``flow/trc_lane/cts.tcl``) and its global route
stage by hand on a copy of the lane's scan database, at 4 threads.

1 The built tree
----------------

The latest sink and a clock gate's branch, read on the tree stage's
database with placement parasitics (late arrival in ps at SS with the
derate, the step in brackets), are given in the following table.

================================= ============================ ==============================
stage                             register tree                window's gate branch
================================= ============================ ==============================
port wire to the mux (50 um)      22.4                         22.4
stagger mux (``AO22x2``, SLVT)    58.8 (+36.4)                 58.8 (+36.4)
delay buffers (``BUFx12f``)       six in a row: 151.3 (+92.5)  none
tree levels 1 to 3                212.6                        145.5 (a leaf on a 109 um net)
wire to the gate                  \                            151.1 (+5.6)
clock gate (``ICGx1``, RVT)       \                            192.6 (+41.5)
levels after the gate             267.4                        251.2
leaf (``BUFx8``)                  300.3 (+30.3)                285.8 (+29.1)
sink                              301.3                        286.1
================================= ============================ ==============================

The register tree's latest sink is ``u_solver.product[182]_reg``. Without
the delay buffers on its path, every branch but two would arrive at 211 to
236 ps; the branches behind the window's gate (212 sinks over 141 um) and
the kernel bank's gate (256 sinks) arrive at 286.1 and 280.3 ps with no
delay buffer. The four SRAMs arrive at 296.6 to 300.9 ps, level with the
register leaves. On the signed-off final with its extracted parasitics the
same structure reads 267.2 to 302.8 ps.

2 Cause
-------

The tree builder counts the lane's 32 clock gates as macros and gives them
a small tree of their own, then delays every branch to the slowest one.
The window's and the kernel bank's gates, 86 um apart, shared one leaf
buffer of that tree under its default grouping (36.8 ps in the buffer and
6 to 16 ps of wire), and the RVT ``ICGx1`` took 42 to 44 ps. The option
``-delay_buffer_derate`` acts only between macro and register branches,
which is why it changed nothing in an earlier probe (record
``top_post_eco``).

A timing-only swap of the built tree's gates (no new tree) read the
SLVT ``ICGx2`` as the fastest: 21.1 ps against 41.5 ps in the gate, the
window's branch at 262.1 ps and the kernel bank's at 255.1 ps. The RVT
``ICGx2`` and ``ICGx4`` saved almost nothing.

3 Probes of the tree stage
--------------------------

Each probe built the tree again from the scan database. The latest and
earliest sinks are late arrivals after the stage's repair; setup is the
stage's worst at SS, hold its worst at FF. The results are given in the
following table.

============================ ====== ======== ===== ====== ====== ===== ===============
probe                        latest earliest skew  delay  hold   FF    SS setup WNS /
                             ps     ps       ps    bufs   bufs   hold  TNS ps
============================ ====== ======== ===== ====== ====== ===== ===============
as built                     301.3  270.1    31.1  19     2,394  4.6   -22.2 / -257.0
gates SLVT ``ICGx2``         279.0  241.9    37.1  18     1,695  5.1   -6.6 / -32.2
gate clusters of 20 um       271.3  240.1    31.1  10     2,148  4.0   -16.8 / -171.4
both                         242.2  211.0    31.1  8      1,398  5.0   -2.6 / -5.7
============================ ====== ======== ===== ====== ====== ===== ===============

Neither change is enough alone: with the faster gates the delay buffers'
overshoot still put the line set's gates at 279 ps, and with the smaller
clusters the RVT gates' delay stayed. With both, the slowest branch
without delay buffers is the kernel bank's at 231.1 ps; the gates' enable
setup slack is 273.4 ps at SS and their enable hold slack 95.8 ps at FF.

The lane's global route stage on the probe with both changes, against the
same stage on the as-built tree, is given in the following table.

========================= =============== ===============
figure                    as built        both changes
========================= =============== ===============
late arrival, min to max  281.0 to 319.5  224.5 to 259.3
skew                      38.5            34.8
overflow                  0               0
wire length               261,631 um      255,981 um
setup WNS / TNS           -18.4 / -220.4  -18.0 / -165.3
hold at FF                +2.3            +5.1
hold buffers              509             384
SLVT share                9.2%            11.2%
========================= =============== ===============

4 What followed
---------------

Commit 553ac14 makes both changes in the lane's tree stage. Not run in
the probes: the lane's detailed route, ECO and extraction, ``signoff
run``, the top's flat timing, IR and the shift simulation; section 5
gives the build that followed.

Weaknesses seen: the 20 um gate clusters suit the gates' present places,
and a new placement may group them otherwise; the global route's 259.3 ps
leaves 8.7 ps to the share; the tree's 403 dummy loads (``-dont_use_dummy_load``
not tried) and a copy of the window's gate (a netlist change) were not
probed.

5 The lane built again from its tree stage
------------------------------------------

``make lane-final lane-abstract`` of commit 553ac14, in a build folder of
its own holding a copy of the signed-off lane's databases (their stamps
match up to the scan stage), ran the tree stage (136 s), global route
(261 s), detailed route (413 s), ECO (239 s), final and views, 20 minutes
in all. The global route reproduces the probe (224.5 to 259.3 ps late at
SS, skew 34.8 ps). The lane's final, from its own reports, is given in
the following table.

=============================== =====================  ======================
figure                          lane of 04dce42        lane of 553ac14
=============================== =====================  ======================
latest sink, SS late, derated   301.6 ps (0b7fa23)     246.8 ps
earliest sink, SS late          \                      210.2 ps
skew                            34.0 ps                36.6 ps
setup, SS                       +3.3 ps                +13.6 ps
hold, FF                        +8.0 ps                +8.1 ps
cell area                       4,703.3 um2            4,620.0 um2
=============================== =====================  ======================

``signoff run signoff/trc_lane.toml -j 4 --record`` on it ends SIGNOFF
FAIL with 27 passed (setup +13.6 ps, hold +6.9 ps, 32.826 mW, static IR
0.209%, clock skew 34.2 ps) and one failed, rtl: "2 of 4013 registers'
next states differ from the RTL: cfg_ready, pix_tready", through two
registers of the final netlist without a partner, ``_50307_`` and
``_50308_``, which synthesis leaves without names (they are in the
synthesized netlist under the same names, beside the input stage's state
machine, which synthesis recodes from three bits to five). Read beside
it:

- equiv, which compares the same final netlist with the synthesized
  netlist and fails on any undecided point, passes;
- the synthesized netlist is the one of the lane of 04dce42, whose rtl
  item passes (in record ``lane_eco`` and again in this session);
- ``--only rtl`` run again with its own ``--out`` gives the same
  failure; ``--only rtl --seed 2`` passes, with the same 305 of 12,708
  compare points resting on random cycles as on the lane of 04dce42;
- ``--only rtl`` with the state machine listed under ``[[retimed]]`` (a
  trial, not kept) fails 648 registers, since the listed registers are
  then no longer paired by name.

So the failure depends on the draw that pairs the two unnamed registers.
It is open: the lane of 553ac14 is not signed off. The way the sign-off
documentation gives is to keep those registers' names in synthesis; that
rebuilds the lane from its synthesis and the top after it. The top's
build on this lane's views was started in its own folder and has not
reached its final.

6 State machine encoding, outline and the last setup miss
---------------------------------------------------------

Commit d2c11a7 keeps the state machines' encoding in the lane's synthesis
(``synth -nofsm``). A trial synthesis read no register without a name
(3,947 registers against 3,951, 28,179 cells against 27,934, 3,666.2 um2
of cells against 3,640.8 um2), and the input stage's state register
keeps its three bits under its own name.

The lane's floorplan sized its die from the synthesized cells, so the
larger synthesis gave a die of 166.698 um against the outline of 166.482
x 105.840 um frozen at RTL freeze; that build was stopped at its tree
stage. Commit 0ee88a0 keeps the frozen outline and lets the starting
utilization follow (53.1% against the target of 53 +- 2%).

``make lane-final lane-abstract`` of 0ee88a0 (22 minutes) read on its
final: latest sink 260.9 ps at SS with the derate (skew 29.8 ps), hold
+8.1 ps at FF, and setup -0.1 ps at SS at ``u_solver.product[23]_reg``,
whose clock comes 50 ps before its launching register's
(``u_solver.group_valid_reg``, the lane's latest sink at 260.2 ps); the
ECO's repair had read +12.5 ps on its estimate. ``signoff run --only
rtl,equiv`` on that final passes both, rtl at the default draw with 302
of 12,777 compare points resting on random cycles.

Two attempts at the setup miss:

- the ECO's setup margin raised from 12 to 16 ps: the repair resized 103
  cells and the ECO's incremental global route stopped on congestion
  (``GRT-0116``); reverted (commit ce21f27);
- a threshold pass after the final (commit 37f6f74, ``final_vt.tcl``): in
  a session of its own on the final's SPEF, the cells of setup paths
  under 3 ps at SS go to SLVT, which changes no wire, and back where hold
  at FF falls under 8 ps. On the lane's final it moved 14 cells of the
  one path under 3 ps and none back: setup +4.4 ps at SS, hold +8.1 ps at
  FF.

``signoff run signoff/trc_lane.toml -j 8 --record`` on the lane of
37f6f74 gives SIGNOFF PASS: 28 passed, 6 not applicable; setup +4.4 ps
at SS, hold +8.1 ps at FF, 32.813 mW, static IR 0.209%, clock skew 28.7
ps, rtl passed at the default draw, 3,947 registers, cell area 4,668.7
um2.

7 The top on the new lanes
--------------------------

Each of the two new lanes had the top started on its views, from the
top's floorplan in a build folder of its own (its synthesis copied, its
stamp matching), at the flow of the same commit:

- on the lane of 553ac14 the top went through its detailed route (6,142
  s on a loaded machine, no violation) and its ECO's func pass, and was
  stopped when that lane was set aside; its stage reports read flat
  insertion 494.3 ps and flat skew 93.4 ps at SS on the global route, and
  487.4 ps and 81.8 ps on the detailed route (``route_clock.txt``),
  against 554.0 ps and 101.8 ps on the global route of the root rebuild;
- on the lane of 37f6f74 the top's global route reads flat insertion
  541.8 ps and flat skew 126.9 ps at SS, with the lane pins 30.2 ps apart
  (lanes 0 and 7 at 257.7 ps, lanes 2 and 5 at 227.6 ps), setup -10.8 ps
  and hold -52.8 ps at SS; it had not reached its final when this record
  was written, and the cause of the spread of its lane pins is not read
  yet.

Read from the two builds' stage reports (``cts_clock_repaired.txt``,
``global_route_clock.txt``, SS, late): at the tree stage both read their
lane pins 5 to 6 ps apart (195.5 to 200.7 ps and 198.2 to 204.2 ps). On
the global route, on the lane of 553ac14 every column's pins came 28 to
40 ps later (columns 0 to 3: 229.3, 228.0, 229.4 and 240.0 ps), while on
the lane of 37f6f74 the west columns came 54 and 50 ps later (257.7 and
249.2 ps) and the east columns 27 and 30 ps (227.6 and 233.4 ps). Neither
global route has an overflowing gcell. The clock pin of the two lanes'
abstracts is the same; their obstructions differ, as their routes do.

A probe session on that build's tree stage database (the global route
stage's commands again, then ``report_checks`` with the clock path
expanded to an input of each lane, SS, setup capture) reads the lane
pins at 223.1, 214.6, 198.5 and 202.6 ps for columns 0 to 3. The
difference is in two trunk stages of the west half: the stage into
``clock_trunk_west_1`` takes 58.5 ps against 45.3 ps for its east twin,
and the stage into ``clock_trunk_column0_1`` 46.9 ps against 33.1 ps for
column 2's, with like loads (17.7 and 19.7 fF, 19.9 and 20.2 fF), so the
wires ahead of those buffers are slower in the west half. The global
router's guides of the same session (``write_guides``) give the column
nets their long run on different layers: ``clock_trunk_column0_0_net``
96.3 um on M4, its twin ``clock_trunk_column2_0_net`` 89.5 um on M6;
``clock_trunk_west_0_net`` 93.5 um on M4, 56.4 um on M5 and 41.6 um on
M6, its twin ``clock_trunk_east_0_net`` 77.5 um on M4, 26.2 um on M5,
40.5 um on M6 and 6.8 um on M7. The trunk's layers are left to the
global router within the clock layer range; holding the trunk to the
upper layers is the change this reading points to, not yet made.

8 The trunk held to M6 and M7
-----------------------------

Two probe sessions on the tree stage database of the top on the lane of
37f6f74 ran the global route stage's commands with the clock layer range
changed (``set_routing_layers -clock``, which the router applies to the
clock nets that drive no register: the trunk and the branches to each
group), then read the clock as the stage does (``report_top_clock``, SS
only):

============  ========  =========  ==========  =========  ========
clock range   overflow  lane pins  latest pin  flat ins.  flat skew
============  ========  =========  ==========  =========  ========
M4 to M8      0         30.2 ps    257.8 ps    541.8 ps   126.9 ps
M5 to M8      0         19.5 ps    240.3 ps    523.4 ps   115.4 ps
M6 to M8      0         10.6 ps    217.3 ps    498.8 ps   104.9 ps
============  ========  =========  ==========  =========  ========

The first row is the build's own global route (section 7). The top has
no routing resource on M8 (the global route's congestion report lists
none: the grid's straps), so the third range puts the clock nets on M6
and M7. There every trunk net's long run lies on M6
(``clock_trunk_column0_0_net`` 91.2 um, ``clock_trunk_column2_0_net``
90.6 um, ``clock_trunk_west_0_net`` 97.5 um, ``clock_trunk_east_0_net``
92.3 um; ``report_wire_length -global_route -verbose``). No gcell
overflows with either new range, where an earlier tree on M5 to M7
overflowed the spine in 11 gcells (run record top_route).

The top's clock layer range is now M6 to M8 (``routing.tcl``; the ECO
stages' incremental routes read the same procedure). The stage run again
from the tree (the tree stage's script changed only in a comment, 171 s
and 64 s) gives the probe's figures: 0 overflowing gcells, lane pins
10.6 ps apart, flat insertion 498.8 ps and flat skew 104.9 ps at SS,
setup -10.9 ps and hold -38.2 ps at SS (-10.8 ps and -52.8 ps on M4 to
M8). The remaining skew is the top's own registers (426.4 to 498.8 ps,
late, SS), which the clock ECO balances after the detailed route.

9 The top on the lane of 37f6f74, from its global route
--------------------------------------------------------

``make top-final`` at b73015d in the build folder of section 7 ran the
tree stage again (its script changed only in a comment) and then the
global route of section 8 and the stages after it:

- detailed route: 2,801 s, no violation; flat insertion 521.0 ps, flat
  skew 98.6 ps and lane pins 10.3 ps apart at SS on the route's
  parasitics (``route_clock.txt``), setup -111.6 ps and hold -49.9 ps at
  SS, hold -42.8 ps at FF (``route_corners.txt``), against setup -90.3
  ps and -81.3 ps on the routes of the two builds before;
- ECO on the extracted parasitics: func pass 129 s, shift pass 1,763 s,
  recover pass 196 s; its estimate reads setup +26.3 ps (``eco.txt``);
- ECO route: 6,621 s, 20 iterations, four markers left: two shorts at
  one spot on M6 between the gated clock net
  ``g_tap[6].u_tap_fifo.g_entry[4].entry_clk`` and lane 7's obstruction
  and VSS at lane 7's edge, a short on M2 and an M4 spacing marker to
  VSS. Its iterations 11 to 20 ran on one thread, 10 to 19 minutes each,
  from 91 markers down to 4.

The ECO DRC stage then failed twice in its placement repair, for two
defects of its own script, each found and mended here:

- its check of the markers' boxes before the repair (``drt::check_drc``)
  ran in the repair's session, so the repair's detailed route read the
  design as it was before the change: its first pass counted 35,350
  violations over the whole die, and the run was stopped. The check now
  runs in a session of its own ahead of the repair (``eco_drc_check.tcl``,
  step before: 8 violations around the 4 markers, 8 s);
- its legalization ran on every cell of the die. A probe of the old
  script on the same database read 20 cells moved from their places and
  11,626 cells whose orientation changed (the cells that the placer had
  mirrored, MY and R180, set back to R0 and MX), with the half-perimeter
  wire length up by 3,772 um; the repair's route then reached 10,320
  violations at 30% of its first pass and was stopped. Every cell more
  than 3 um from a marker's blockage is now locked for the legalization,
  as in the post-route ECO: 37,760 cells locked, 100 cells changed place
  or orientation, the wire length up by 37 um, 230 nets routed again.

The post-route ECO, clock ECO and slew ECO use the post-route ECO's lock
and were not changed.

The stage with both mends then stopped on two pins without an access
point (``DRT-1231``: a D pin of a coverage FIFO register of lane 7's
group and an SE pin of lane 3's), which no stage of the top had met at
the ECO DRC; it now runs as the other routed ECO stages do, up to six
attempts, each such pin's net routed again. The second attempt routed
from 2,352 violations after its first pass down to 2, and stopped there
for 20 iterations: the M6 short of
``g_tap[6].u_tap_fifo.g_entry[4].entry_clk`` at lane 7's edge, one of
the ECO route's own markers. That net drives clock buffers, so the
router held it to the clock layers, now M6 and up (section 8). A fifth
run with the repair's incremental route giving clock nets M4 to M8 read
the same counts at every pass (2,352, 369, 295, 152, ...) and stopped on
the same two markers, so the layer range is not the cause, and that
change is reverted. The incremental global route rerouted 38 nets, those
of the moved cells; the marker's net, whose wires the repair clears too,
is not among them. The cause of the short at that spot is not found,
and the top on the lane of 37f6f74 has not reached its final.

10 Own scan checks on the lane of 37f6f74
-----------------------------------------

On that lane's final (build folder of section 7): ``make
check-chains-lane`` passes. ``make shift-sim-lane`` first failed to
build: the bench's clock gate wrapper instantiates ``ICGx1_ASAP7_75t_R``,
and the cell models came only from the netlist, whose tree now holds
``ICGx2`` gates alone. With the wrapper's file read for cell models too
(commit 11f24fc) it passes: 3,947 chain flops loaded, shifted and
captured through 16 chains of 246 to 247 flops, the four phases
staggered 2 ns apart, no unknown on ``scan_out`` after the first load.

Read after the stop (a session on ``6_6_eco_drc_violations.odb``): the
net's driver, the clock gate ``g_tap[6].u_tap_fifo.g_entry[4].u_entry_gate.u_gate``,
stands at x = 178.524 um, 0.13 um east of lane 7's east edge (x =
178.392 um), at y = 128.5 um, and its one load, the buffer
``clkbuf_0_g_tap[6].u_tap_fifo.g_entry[4].entry_clk``, at (166.32, 117.18)
um, below the lane's south edge (y = 117.99 um). The short at (176.18,
129.41) um lies 2.2 um inside the lane's outline on M6, which the lane
owns: the route runs west on M6 from the gate over the lane's corner
rather than down the channel first. Not yet tried: keeping that net's
guide, or the tree's cells, off the lanes' edges.
