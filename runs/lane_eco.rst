.. ============================================================================
.. lane_eco.rst  Lane rebuilt with port buffers, a denser grid and an ECO
.. ============================================================================

Lane: second build to GDS with a timing ECO
===========================================

The first routed lane (see the record of the first routing) missed hold by
0.8 ps at FF, left nine ports without a buffer and dropped 0.50% on VDD
against 0.4%. The lane was built again from its power grid with the changes
below, all by ``make lane-final lane-abstract``.

========================== ====================================================
change                     reason
========================== ====================================================
M5 strap pitch 2.7 um      the drop lay along the M2 rails between via stacks
(was 5.4 um)               5.4 um apart, at the west line buffer
``buffer_ports`` at global every switching port gets a buffer at its pin, and
placement, and repair with repair keeps it
``-skip_buffer_removal``
SRAM clock buffers of the  the 25 fF clock pin behind a leaf-sized buffer made
largest tree size          each SRAM the lane's latest sink
hold margin 10 ps at       hold at FF fell by 7 ps from global route to
global route (was 6 ps)    extraction in the first build
ECO stage on the routed    extraction in a session of its own, then repair of
database                   setup and hold at SS and FF with an 8 ps hold
                           margin, legalization of new and resized cells only,
                           and routing of the changed nets
========================== ====================================================

A first attempt marked the port buffers ``dont_touch``, and ``repair_timing``
then stopped on ODB-0370 while trying to remove one of them, so the buffers are
kept by ``-skip_buffer_removal`` instead.

The stages took the times below on four threads, eight for the two routing
steps.

.. code-block:: text

   lane global_place: 163 s     lane route:        1253 s
   lane place:        139 s     lane eco_extract:    83 s
   lane scan:          82 s     lane eco:           609 s
   lane cts:          261 s     lane final:         102 s
   lane global_route: 659 s

The flow's own figures at each stage are below, with 5% derates, placement
parasitics up to the tree, global-route parasitics at global route and
extracted parasitics from detailed routing on.

=================== ======= ======== ======== ======== ====== =====
stage               cells   SLVT     SS setup SS hold  FF     util
                                     ps       ps       hold   %
=================== ======= ======== ======== ======== ====== =====
placement           31,902  2.7%     -4.1     \        \      55.3
clock tree          35,512  6.6%     -22.5    19.3     4.6    \
global route        36,158  11.1%    -19.3    19.6     0.4    59.6
detailed route      \       \        -1.2     27.9     -1.4   \
ECO                 36,229  11.0%    +0.5     27.9     +6.9   59.7
=================== ======= ======== ======== ======== ====== =====

Global routing had no overflow (20.9% of the resources used, 261,700 um of
wire). Detailed routing ended with no violation. The ECO added 71 hold
buffers and resized one cell, changed 144 nets, and routed them with no
violation.

The clock tree gave the insertion and skew below, against the lane's shares
of 255 ps (268 ps with the derate) and 50 ps.

.. code-block:: text

   clock      corner  sinks  early_min  early_max   late_min   late_max     skew
   clk_core   FF       3955      139.3      171.9      161.4      198.0     36.6
   clk_core   SS       3955      227.3      258.7      267.6      301.1     33.5

The skew is within its share, down from 50.3 ps. The insertion is 33 ps over
the lane's share with the derate, from the delay buffers that the tree
builder's latency balancing puts ahead of the ungated branches (six in a row
on the register tree, about 87 ps at SS) to match the branches behind clock
gates. The binding limit is the flat one, 595 ps from the ``clk_core`` port,
which leaves the top's trunk 294 ps with the derate.

Rebuild on a second machine (commits 90818ad to 0b7fa23)
----------------------------------------------------------

An empty build folder rebuilt the lane from the same scripts and RTL at the
same thread counts (``make top-final`` of commit 90818ad). The chain map
came out the same as the committed one, but the tree and the routes did
not, and the figures differ from the signed-off build of fef7a99:

=================== =========== =========== ==================
stage               SS setup    FF hold     build
=================== =========== =========== ==================
detailed route      -4.0 ps     -2.3 ps     90818ad
ECO                 -1.8 ps     +4.8 ps     90818ad
ECO                 +3.1 ps     +4.8 ps     0b7fa23 and later
=================== =========== =========== ==================

Runs repeat exactly at a fixed thread count on one machine; across
machines they need not. The ECO of 90818ad repaired setup to +0.037 ps on
the estimate of its changed nets, which read -1.8 ps once they were routed
and extracted (``u_solver.product[190]_reg``). The ECO now repairs setup
with a 5 ps margin. With that margin the first try stopped on RSZ-0074 (a
net whose incremental global route lost a pin, inside rebuffering), so
setup is repaired without buffering: 35 Vt swaps and 8 pin swaps took the
estimate to +5.3 ps, and 79 hold buffers followed; 250 nets were routed
again with no violation, and the final database reads +3.1 ps at SS and
+4.8 ps of hold at FF (``final_corners.txt``). The tree reads 267.6 to
301.6 ps late at SS, skew 34.0 ps (``final_clock.txt``).

``signoff run signoff/trc_lane.toml --record`` on this build (commit
0b7fa23): SIGNOFF PASS, 28 checks passed and 6 not applicable; setup
+0.0031 ns, hold +0.0081 ns, 32.892 mW, 209,580 um of wire.

A third machine: setup margin in hold repair
--------------------------------------------

The lane rebuilt again from an empty folder on a third machine, with the
ECO of 0b7fa23 (5 ps setup margin), read +1.5 ps at SS in the flow and
failed sign-off by 4.5 ps at one input path, ``cfg_valid`` to
``u_input.stream_entry[7]_reg/D`` (two endpoints). A 12 ps margin on setup
repair alone gave +6.3 ps in the flow and still -2.0 ps in sign-off: the
path carries three hold buffers from earlier stages, and the ECO's own hold
repair, with no setup margin, may take setup down to zero on the estimate.
Hold repair now keeps the same 12 ps of setup (``flow/trc_lane/eco.tcl``).
The three builds of the ECO stage on this machine:

=================== =========== =========== ====================== =========================
ECO                 SS setup,   FF hold,    sign-off setup         build
                    flow        flow
=================== =========== =========== ====================== =========================
5 ps, setup only    +1.5 ps     +4.5 ps     -4.5 ps, FAIL          scripts of 42c3b3c
12 ps, setup only   +6.3 ps     +4.5 ps     -2.0 ps, FAIL          589a130
12 ps, both         +11.9 ps    +4.5 ps     +3.3 ps, PASS          04dce42
=================== =========== =========== ====================== =========================

The last was first built in a scratch folder from the same routed database
and passed ``signoff run --only slack,electrical,clocks`` there; ``make
lane-handoff`` then rebuilt the same files (the SS view compares equal)
in the build folder. ``signoff run signoff/trc_lane.toml --record`` on it
(commit 04dce42): SIGNOFF PASS, 28 checks passed and 6 not applicable;
setup +0.0033 ns, hold +0.0080 ns, 32.839 mW, 209,620 um of wire. The two
failing runs wrote their figures to ``runs/signoff.csv`` too; the passing
run's replaced them.
