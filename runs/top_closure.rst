.. ============================================================================
.. top_closure.rst  Top: power mesh, spine congestion, select nets, ECO
.. ============================================================================

Top: power mesh, spine congestion, select nets and the ECO
===========================================================

This record follows the top's third build from an empty folder, on a third
machine, with the fixes that the sign-off run of commit 28bf78f called for.
Each figure names the build it comes from.

Fixes ahead of the build
------------------------

M9 width (drc, M9.W.5)
    The M9 straps were 6 um wide, against the deck's 2 um maximum. They
    are now 2 um, in VDD and VSS pairs at a third of the 25 um bump pitch
    (8.332 um), so that each rail keeps 6 um of M9 in every pitch. Two
    other layouts, extra pairs as stripes of their own beside the centred
    one (6 or 7 um apart) and one stripe a net, lost one net's straps in
    pdngen (87 VDD and 29 VSS shapes, then 1 VDD and 87 VSS); the single
    stripe at a third of the pitch gives 87 of each.

Select nets of the stagger muxes (electrical)
    Every mode holds the mux selects by case analysis, so the timer gave
    their nets no slew and no repair buffered them, while sign-off judged
    132 pins over the slew limit, the worst on these nets (3.79 ns). The tree stage now repairs design
    rules with ``test_mode``, ``scan_en`` and the select pins free, while
    the copies are still free to be reconnected: 10 slew and 1 capacitance
    violations, 41 buffers in 10 nets (``cts.log``).

Port budgets in the ECO (slack)
    The ECO's func pass reads its SDC again after the clock balance, so
    that hold repair sees the budgets of the balanced tree. Loads and drives
    stand from the first read.

Shift-mode port budgets (slack)
    In shift, each functional port is now timed at the phase of its
    registers (tap L at phase L modulo 4, coverage at phase 1, defects at
    phase 3) instead of at ``scan_clk``, whose only registers are the
    stagger counter's.

Lane delay in the clock balance
    A column of lanes is now delayed by copies of its trunk end buffer at
    its place, instead of a BUFx2 beside the lane pins.

The spine's busiest cut
-----------------------

The first global route of this build (20 congestion iterations) left 62
overflowing gcells, every one between x = 350.5 and 354 um and y = 103
and 121 um, 816 of the overflow on M6, 88 on M4 and 23 on M2. On the tree
database 720 nets crossed x = 352.5 um, against 621 at 340 um and 604 at
374 um. The halo pins of lanes 1 and 6 end there: lane 1's right halo pins
and lane 6's left ones (the lane is turned R180) stand at x = 328 to
353.3 um, and their nets turn east into the spine 3.5 um short of the
central gap. The probes:

=============================================== ============ ========== ======================
global route probe                              overflowing  wire, um   clock
=============================================== ============ ========== ======================
20 iterations (the stage)                       62 gcells    564,561    \
50 iterations                                   0            612,282    west lanes' pins
                                                                        555 to 654 ps at FF
HB*xp67 hold cells freed, 30 iterations         0            540,806    setup -146.4 ps SS
=============================================== ============ ========== ======================

The third probe ran on a tree of its own, built with the hold cells
freed. The router cleared the overflow with 50 iterations only by sending the
trunk to the four western lanes round a detour (lane pins 555 to 654 ps at
FF against 164 to 191 ps), so more iterations are no fix. The hold cells
halved the hold buffers in the coverage split beside the cut, but hold
repair with them overshot the inputs' setup windows (-111.6 ps at SS after
the tree's repair, from +0.1 ps after setup repair), and they were left
barred.

The fix cuts the spine's two M6 strap pairs for one M7 strap pitch west of
the gap (x = 345.95 to 356.75 um), with their vias to M5 and M7 (12
shapes, ``pdn.tcl``). They took about a tenth of the spine's M6 tracks
there. The rails under the cut stay fed from the M5 columns about 16 um
apart. An obstruction on M6 while pdngen ran stopped pdngen instead
(PDN-0179, an M5 channel it could not repair). With the cut, the global
route from the floorplan had no overflowing gcell, in 91 s, with 539,495 um
of wire.

Static IR in sign-off
---------------------

``signoff run`` on the final of 28bf78f read 3.25% on VDD at the lanes,
against its 2%, where the project's own solver read 1.834% at 1.25 times
the dense workload's power. A probe with OpenROAD's ``analyze_power_grid``
on the power-grid database of commit 589a130 (a probe script, not kept;
the same layer and via resistances, the M9 pins as ideal supplies, each lane at the
32.84 mW of its own sign-off and no other load) read 2.94%, and split the
lanes in two:

=============================================== ================ ================
M7 straps                                       lanes 0, 2, 5, 7 lanes 1, 3, 4, 6
=============================================== ================ ================
offset 2.7 um (the grid)                        18.5 mV          10.7 mV
offset 8.1 um (probe, half a pitch over)        11.3 mV          18.6 mV
=============================================== ================ ================

The drop follows the distance from each lane's centre to the nearest M7
strap. That fits a solver that takes a macro's current in at one node in
the middle of each pin shape, as OpenROAD's ``ir_network.cpp`` reads, so
that each of a lane's 19 M6 straps feeds its whole 2.7 mA through the via
stacks next to the lane's centre. The M7 straps stand 0.8 to 1.1 um from
the centres of lanes 1, 3, 4 and 6 and 4.4 to 4.8 um from those of lanes
0, 2, 5 and 7, and moving them half a pitch swaps the two groups. In the
layout a lane draws its current through all of the 315 to 404 via stacks
that land on its straps (counted on the same database). Sign-off's figure
for the top therefore depends on where the straps cross the lanes'
centres about as much as on the grid. The own solver spreads each lane's current along
its pins every 2 um and stands in for the ir check (``make ir-top
ir-flat``).

The build
---------

The lane under the top changed while the top was built. The top's stages
from the floorplan to the detailed route ran on the lane views of commit
589a130 (the lane ECO with 12 ps of setup margin on setup repair alone),
and the lane was then rebuilt with the hold-repair margin (commit 04dce42,
record ``lane_eco``) while the top routed. The top's later stages read the
new views: ``make -o build/trc_top/6_2_route.odb`` kept make from building
the top again from its floorplan, whose stamp follows the lane's views.
The two lane abstracts differ only in how the obstructions on M2 to M4
are cut into rectangles, and sign-off's macros check names exactly that.

Global route (commit 589a130)
    No overflowing gcell; setup -27.3 ps at SS, hold -39.3 ps at SS and
    -27.5 ps at FF on the global route's parasitics. The tree stage's hold
    repair had put in 1,149 buffers.

Detailed route (8 threads)
    55 min, 14 optimization passes, no violation at the end; 470,386 um of
    wire and 417,692 vias. The counts after each pass were 18,552, 3,703,
    2,707, 288, 102, 73, 71, 71, 7, 7, 5, 3, 2, 2 and 0. Extracted: setup
    -77.1 ps at SS, hold -62.1 ps at SS and -44.3 ps at FF; lane pins 309.6
    to 329.9 ps late at SS (20.4 ps apart), flat insertion 640.1 ps and
    flat skew 105.7 ps (``route_corners.txt``, ``route_clock.txt``).

The func ECO
    The clock balance (``eco_clock_balance.txt``) read a step of 17.4 ps,
    made 13 leaf copies and gave lane columns 2 and 3 one end-buffer copy
    each. Repair then took setup to +1.58 ps on the estimate and put in
    1,380 hold buffers (1,251 endpoints), which legalization moved up to
    95.1 um. The detailed route of the 2,500 changed nets stopped in its
    second pass on ``g_tap[6].u_tap_fifo.entry[107]_reg/D`` without an
    access point (DRT-1231), a register that had not moved, on a net that
    had not changed. The stage now clears the nets of the row neighbours
    of every changed cell too (3,268 more) and, on DRT-1231, those of a
    wider ring (9,283) before one more route. The first route stopped on
    the same pin; the second passed that point but ended in DRT-0206, a
    connectivity error on ``tap1_tdata[18]``, whose port pin the new wires
    did not reach. Neither attempt wrote a routed database; each took about
    an hour, most of it in the detailed route.

The final database
    For the session's time, ``make -o build/trc_top/6_2_route.odb
    top-final TOP_FINAL_SOURCE=6_2_route`` built the fill, the final
    database and the merged GDS from the routed database without any ECO,
    and ``top-handoff`` its views. Its own figures match the route's.

Sign-off and the project's checks on the final database
-------------------------------------------------------

``signoff run signoff/trc_top.toml -j 8 --record`` (commit 04dce42, the
lane of 04dce42): SIGNOFF FAIL, 23 passed; failed macros, drc and clocks;
open ir, slack and electrical (against the pending rows of the last run);
not applicable frozen, antenna, rebuilt, faults and record. drc failed
only because its pending row had nothing left to excuse: the M9 straps
no longer break M9.W.5, and the deck found no judged marker in the 336 of
1,679 windows that it drew (193,344 markers in 17 rules that stock blocks
break too are not judged). 278.26 mW, 470,390 um of wire, 54,237 timed
endpoints. The pending list now holds clocks, macros, electrical, slack
and ir, and no drc row; the run was not repeated after that.


- slack: setup -77.1 ps at SS in func and capture
  (``u_defect_merge.g_pair[0].u_spine_stage.in_ready_reg`` to
  ``skid_data[41]_reg``, 255 endpoints); hold -40.5 ps at SS
  (``cov_tdata[0]`` to ``u_coverage_split.beat_data[0]_reg``) and -41.3 ps
  at FF (``scan_in[150]`` to ``lane_cfg_data[206]_reg/SI``, 420
  endpoints); shift-mode hold -73.6 ps at SS and -81.7 ps at FF, between
  the synchronizers of tap FIFO 1 on two phases (1,436 endpoints at FF).
  The shift-mode hold at SS was -599.7 ps in the last run, at the tap
  ports.
- electrical: 53 pins over the slew limit at SS (4 at TT and FF), the
  worst the SE pins of the shift phase gates at 0.531 ns; the select nets
  of the mux copies are no longer among them. 256 scan ports reach logic
  with no buffer (the ports over the lanes take none by design).
- ir: 2.93% on VDD and 2.87% on VSS at ``u_lane0``, 18.5 mV, as the probe
  above predicted for the lanes alone.
- clocks: clock-pin slew at TT 160.4 ps against 60 ps at 21 pins, the
  worst ``g_tap[1].u_tap_fifo.read_gray[4]_reg/CLK``. These registers
  stand far from their leaf buffer; the ECO's clock balance copies such
  leaves beside their registers (13 copies in the attempt above), but the
  ECO did not finish. The last run, with that ECO, passed clocks.
- macros: the lane's LEF differs from the one the layout was made with,
  on its obstructions on M2 to M4 (see the build above).

The project's own checks on the same final:

``make clock-insertion``
    FAIL: flat insertion 640.1 ps against 595 ps; PASS: skew 84.6 ps
    against 100 ps, skew inside a lane 35.6 ps. Trunk to a lane pin
    332.4 ps, lane pins 20.4 ps apart.

``make -k flat-timing``
    func and capture alike: SS setup -77.1 ps (262 endpoints), SS hold
    -34.8 ps (-10.4 ps between registers), FF setup +154.8 ps, FF hold
    -30.8 ps (254 endpoints). shift: SS setup +434.7 ps, SS hold -73.6 ps
    (67 endpoints), FF setup +638.5 ps, FF hold -81.7 ps (338 endpoints),
    all between registers.

``make shift-sim-top``
    PASS on the final netlists of both levels: 164 chains, no unknown on
    ``scan_out`` after the first load.

``make slvt-share check-chains-top``
    PASS: lane 9.29%, top 6.50%, flat 9.02% of cells in SLVT; 164 chains
    of 227 to 247 flops, phases 24.8% to 25.2%.

``make ir-top`` (1.25 times the power of each workload)
    PASS: dense 1.720% on VDD and 1.856% on VSS, shift 0.627% and 0.621%
    (limit 2.5%); 181.6 mW dense and 37.9 mW shift before the factor, each
    lane 20.5 to 21.2 mW dense (``build/ir/top_*/ir_summary.txt``, maps in
    ``doc/pictures/ir_top_*.png``). VSS's worst, and in shift both rails'
    worst, now lies at x = 351.3 to 351.9 um at the spine's lower edge, in
    the M6 cut west of the central gap, where the rails are fed from the M5
    columns about 16 um apart: 11.7 mV at the dense workload.

``make ir-flat``
    PASS: dense 1.629% on VDD and 1.813% on VSS, shift 0.613% and 0.611%
    (limit 3%), the worst again in the M6 cut except VDD dense
    (``build/ir/flat_*/ir_summary.txt``, maps in
    ``doc/pictures/ir_flat_*.png``).

Not run on this build: ``make ir-lane``; its last figures are those of
record ``ir_workloads``.
