.. ============================================================================
.. top_backend_trial.rst  Top scan, clock trees and first global routes
.. ============================================================================

Top: scan, clock trees and the first global routes
==================================================

The top was taken from its placement through scan insertion and its clock
trees by ``make top-cts``, first on the lane's views from its clock-tree
database (the views of commit e6e36c9) and then on the views of the
signed-off lane. Global routing was tried on both, and fails.

Scan
----

``flow/trc_top/scan.tcl`` traces each flop's clock back to the top's
stagger muxes, which gives the four phase groups of 2,050, 2,204, 2,073 and
2,182 flops, and leaves out the 14 flops of the reset synchronizers, the
``scan_en`` synchronizer and the stagger control. Each group is cut into nine
chains by location (``doc/scan/trc_top_chains.txt``). Every chain stays
inside its phase, so no lockup latch was needed. On the first views the 36
chains held 227 to 245 flops against the lanes' 246 and 247, 8.8% apart
against 10%, and the phases held 24.8, 25.2, 24.9 and 25.1% of the 40,117
flops. Each chain starts and ends on a core register that is not the first
stage of a synchronizer. The ``scan_en`` tree has 272 leaf, 23 branch and
two root buffers over 8,702 sinks. ``tests/faults/top_scan_chains.sh``
shows the stage's chain check failing on chains 23.3% apart.

Clock trees
-----------

The lanes' ``clk_core`` pins hang on an SLVT trunk of the stage's own, and
each core group of the top is delayed at its mux input to the mean lane
sink plus 25 ps. The shift phases get trunks of their own, balanced with
probe clocks to within 23 ps of the lane sinks in every phase. With the
first views and placement parasitics the tree gave the figures below
(``cts_clock_repaired.txt``).

=================================== ========= ========= =============
figure                              SS        FF        limit
=================================== ========= ========= =============
lane pin arrival, late              284.2 to  197.3 to  294 ps
                                    285.2 ps  198.2 ps
lane pin mismatch                   1.1 ps    0.9 ps    20 ps
top registers from mean lane sink   +8.6 ps   -26.5 ps  30 ps
flat insertion, latest sink         644.5 ps  424.8 ps  595 ps
flat skew                           143.3 ps  113.3 ps  100 ps
=================================== ========= ========= =============

On the signed-off lane's views and the RTL of commit 112fd1f the same stage
gave lane pins 1.2 ps apart at SS, flat insertion 641.5 ps and flat skew
136.6 ps at SS (429.6 ps and 119.4 ps at FF), and setup -212.9 ps at SS and
-26.6 ps at FF with hold +11.7 ps and +6.3 ps.

The trunk meets its share, but the trees that the tree builder grows below
the stagger muxes spread the top's registers over about 126 ps at SS, which
breaks both flat limits. After repair (2,041 hold buffers) setup was
-134.1 ps at SS and -19.9 ps at FF, on the far chains' ``scan_in`` and
``scan_out`` paths against the 471 ps port budget of func, and hold +2.6 ps
at SS and +4.5 ps at FF. The lane's Liberty view has no clock on
``clk_shift``, so paths between the top and the lanes in shift are not timed
at the top.

Global routing
--------------

The full stage with 50 congestion iterations was stopped after 51 minutes at
its 23rd iteration. Short probes with two iterations
(``flow/trc_top/route_probe.tcl``) gave the totals below.

========================================= ============ ==========
database                                  overflow     wire, mm
========================================= ============ ==========
placement, first views                    53,305       491
after scan, first views                   97,565       607
after the tree, first views               144,529      \
placement, signed-off lane views          20,967       \
========================================= ============ ==========

On the first views the router warned over a thousand times that lane pins
were hard to reach (GRT-0274). The lane's abstract covered M1 to M6 up to
the die edge, over its pins. The abstract now keeps the routed shapes above
the lane's core (``flow/trc_lane/abstract_edge.py``), and the warnings are
gone. A probe on the global placement of the new views first read 61,911,
but 1,168 of its cells still stood inside the lanes before legalization, so
only the probe on the legal placement counts. It used 24.1% of M2 and 14.7%
of M3, with 3,951 overflow on M2, 1,484 on M3, 2,816 on M4, 11,676 on M5, 502
on M6 and 538 on M7.

The map below (``doc/pictures/trc_top_congestion.png``, from
``flow/trc_top/congestion_map.py``) shows three kinds of overflow.

* Vertical runs on M5 across lanes 2, 3 and 4, where M5 has no capacity.
  They are the lanes' own ``scan_in`` and ``scan_out`` nets, whose ports
  stand on the die edge over their lane on M7 and whose lane pins are on M5.
  Lanes 0, 1 and 5 to 7 show almost none, and why the router keeps these
  nets off M7 is not found. Moving every M7 pin clear of the M7 straps (79
  pins) changed nothing (21,834), so that change was not kept.
* Horizontal runs across lane 7 and one across lane 5, where no horizontal
  layer is free. They are tap data from the west edge on M4 and M6.
* A hot spot in the spine between lanes 1 and 6, on nets of the coverage
  split, the configuration feed and repair buffers, where the spine itself
  is short of horizontal tracks.

Barring M7 over the lanes on the global placement changed nothing either
(61,984 against 61,911). The next steps are to bring the lanes' scan ports
and the taps' pins into the channels next to their lanes, to spread the
coverage split along the spine, and to probe each change on the legal
placement.
