.. ============================================================================
.. top_route.rst  Top detailed routing: causes of the stalled route and fixes
.. ============================================================================

Top detailed routing: the stalled route, its causes and the fixes
=================================================================

This record follows the top from the detailed route of commit ce28444
(record ``top_global_route``) to the routed and repaired database. Each
figure names the build it comes from.

The detailed route of commit ce28444
------------------------------------

``make top-route`` (8 threads) on the global route with 3 gcells one track
over ran its first pass and 14 optimization passes before the session that
ran it ended; it wrote no database. The router's own counts
(``[INFO DRT-0199] Number of violations``) after each pass:

======= ========== ======= ========== ======= ==========
pass    violations pass    violations pass    violations
======= ========== ======= ========== ======= ==========
initial 19,866     5       735        10      432
1       4,628      6       624        11      268
2       3,638      7       622        12      243
3       1,202      8       602        13      191
4       918        9       508        14      191
======= ========== ======= ========== ======= ==========

The router's reports after passes 5 and 10 (``route_drc.rpt-5.rpt``,
``route_drc.rpt-10.rpt``) place the violations as follows:

=========================================== ========== ===========
where                                       pass 5     pass 10
=========================================== ========== ===========
north edge, at 29 ports                     83         83
spine, x = 351 to 353 um                    \          306
spine elsewhere                             \          43
all                                         735        432
=========================================== ========== ===========

Ports on strap columns
    The 83 at the north edge stayed the same from pass 5 on: metal spacing
    and shorts between 29 ports (coverage and scan) and VSS or VDD on M6
    and M7. Each of these ports stood on the column of an M7 strap of the
    grid, which ends 0.8 um under the edge, above the M6 rails along the
    edge: the port's net could neither leave its pin straight down on M7
    nor drop to M6. The floorplan placed the north and south pins with no
    regard to the straps, and the scan stage's test for them assumed that
    ``add_pdn_stripe -offset`` gives a strap's edge where pdngen centres
    the strap on it, 0.272 um off. A probe
    (``pins_vs_straps.tcl``, counting edge pins within 0.1 um of an M7
    strap) found 61 on the global-route database of ce28444.

    Fix: one procedure in ``flow/trc_top/top.tcl`` places every north and
    south pin on the nearest M7 track that stays 0.1 um clear of both
    straps of a pair and two pitches from every other pin; the floorplan
    (ports over the lanes first, at their lane pins) and the scan stage
    (the top chains' ports) use it, and ``pdn.tcl`` takes the strap
    dimensions from the same variables. The same probe finds none on the
    floorplan, power-grid and scan databases of commit 261eaa6.

The M5 strap column at the spine's busiest cut
    Of the 432 violations after pass 10, 306 lay between x = 351 and
    353 um in the spine (137 at 352, 126 at 353), and the 3 overflowing
    gcells of the global route were all at x = 352.26 to 352.83 um. An M5
    strap pair of the grid stands there, at 352.44 and 352.63 um, with a
    via stack to every M2 rail whose M3 and M4 pads take tracks in the
    cut. The cut is the spine's busiest: on the clock-tree database of
    261eaa6, counting nets whose pins lie on both sides of a vertical line
    (``cut.tcl``):

    ========== ====== ====== ====== ====== ====== ====== ====== ======
    x, um      336    341    347    352    355    366    374    385
    nets       556    598    648    675    702    787    599    542
    ========== ====== ====== ====== ====== ====== ====== ====== ======

    Line 366 lies in the central gap, where nets also turn north and
    south. West of the gap the demand rises by 120 nets over 20 um: the
    coverage split stands in the north half of the central gap (275 of its
    FIFO cells and 103 of its beat registers), the defect merge in the
    south half, and their nets reach the western lanes along the spine.

    Fix: ``flow/trc_top/pdn.tcl`` removes the spine segment of the M5 pair
    within 5 um west of the central gap, with its via stacks and pads from
    M2 to M6 (178 shapes). The rails there are fed from the M5 columns
    5.4 um to either side.

Probes with M8 in the spine
    Two global routes of the new placement gave the spine's M8 to the
    signal router (about 148 free tracks between the mesh rows at 99.4 and
    124.4 um) and ran non-leaf clock nets on M5 to M8: no overflow, and the
    lane trunk at 237 to 249 ps at SS on the global route's parasitics.
    The top routes signals on M1 to M7 and carries power on M8 and M9
    (Cochabamba-TRC Block Specification, section 9.1), so these probes are
    not a build and M8 stays closed to the router; they are listed for the
    trunk's figures only.

Clock layers
------------

On M2 to M7 for every clock net, the global route's parasitics put the lane
trunk at 352 to 379 ps, against 277 ps on the tree stage's estimate on M5
(record ``top_global_route``): the router ran it on M2 and M4, at 46 and
20 ohm/um. Non-leaf clock nets (those that drive the tree's own buffers,
muxes and gates) now have a layer range of their own
(``set_top_clock_layers``, ``flow/trc_top/routing.tcl``); leaf nets stay on
the signal range.

========================================== ============= ===================
clock range, tree estimate                 overflowing   lane pins, late, SS
                                           gcells        (global route)
========================================== ============= ===================
M2 to M7, M5 (commit ce28444)              3             352 to 379 ps
M5 to M7, M6                               11            not reported
M4 to M7, M6 (commit 261eaa6)              0             see below
========================================== ============= ===================

With M5 to M7 the clock's horizontal runs had only M6, and the cut at
x = 352.5 um overflowed in 11 gcells (the stage stops above 10); M4 to M7
gives them M4 as well.

Leaf buffers
    The tree builder splits a group's region alternately across and along
    the spine, 120 by 8 um for one group, so that a leaf buffer can stand
    far from its registers: on the first tree of the new placement, one
    stood 135 um east of the nine tap FIFO registers that it drove, whose
    clock came 48 ps later through the wire with a 162 ps slew, and 37 of
    873 leaf buffers stood more than 15 um from the centre of their loads
    (``leafdist.tcl``). ``cts.tcl`` now moves such a leaf buffer to the
    centre of its loads before the groups are balanced (11 moved on the
    tree of 261eaa6).

Global route of commit 261eaa6
------------------------------

``make top-grt`` from the floorplan: placement WNS +34.9 ps, tree WNS
+10.8 ps (30,786 cells, 6.6% SLVT), global route with no overflowing gcell
after its congestion iterations (M2 to M7 usage 4.7 to 22.9%). On the global
route's parasitics: setup -36.0 ps SS, hold -17.8 ps SS and -35.0 ps FF; the
lane pins at SS within 11.9 ps of each other, mean lane sink 526.8 ps, top
registers 519.7 to 613.2 ps late, flat skew 99.4 ps
(``global_route_clock.txt``).

Detailed route of commit 261eaa6
--------------------------------

``make top-route`` (8 threads) took 1 h 45 min and ended with no violation:

======= ========== ======= ========== ======= ==========
pass    violations pass    violations pass    violations
======= ========== ======= ========== ======= ==========
initial 17,801     3       278        6       9
1       3,751      4       61         7       9
2       2,707      5       32         8       0
======= ========== ======= ========== ======= ==========

One worker of pass 5 searched alone for about 40 minutes while the other
threads waited; the pass then finished normally. The routed database has
470,313 um of wire and 414,611 vias.

On its extracted parasitics (``make top-eco``, extraction step,
``route_corners.txt`` and ``route_clock.txt``), before the ECO:

=================================== ============= ============= ==========
figure                              SS            FF            limit
=================================== ============= ============= ==========
worst setup                         -93.8 ps      +193.9 ps     0
worst hold                          -40.3 ps      -41.0 ps      0
lane pin arrival, late              274.1 to      \             294 ps
                                    312.3 ps
lane pin mismatch                   38.2 ps       33.3 ps       20 ps
top registers, late                 532.7 to      324.0 to      \
                                    616.4 ps      405.9 ps
flat insertion, latest sink         616.4 ps      410.1 ps      595 ps
flat skew, late arrivals            117.2 ps      86.1 ps       100 ps
=================================== ============= ============= ==========

The trunk's west branch comes out slower than the east: lanes 0, 1, 6 and
7 at 306 to 312 ps, lanes 3 and 4 at 274 ps, where the tree stage's
estimate had them within 0.4 ps. The tree stage estimates the trunk's wires
as one layer, and the router takes M4 to M7 with detours around the
spine's busy cut, so the estimate misses the routed trunk by up to 35 ps
and the branches unevenly. Flat insertion and skew stay open.
