.. ============================================================================
.. shift_constraints.rst  Phase-gate enables timed in the shift mode
.. ============================================================================

Constraints: phase-gate enables and the scan_en window
=======================================================

The shift constraints held every phase gate's enable at 1 and the capture
constraints at 0, and the func mode holds ``test_mode`` low, so no mode timed
``gate_state`` or ``scan_en`` to the gate enables. ``scan_en`` was also a
constant in shift and listed as a static crossing in every mode.

The phase clocks are now defined on the phase gates' clock pins instead of
their outputs, so OpenSTA checks each enable against its phase edge, and the
case analysis on the enables is gone in both modes (in capture ``scan_en`` = 0
still holds them low). ``scan_en`` is an input at ``scan_clk`` in shift. With
the budget of the other shift ports, 0 to 1.0 ns, the scan enables of the
flops and FIFO gates missed hold on the top's clock-tree database (placement
parasitics) by up to 321.3 ps at SS and 182.0 ps at FF, 8,656 endpoints at SS:
the phase trees' insertion of about 743 ps exceeds the ``scan_en`` tree's
433 ps. Referred to ``shift_phase3`` instead, gate 0 missed setup by 91 ps.
The window is now 0.5 to 1.0 ns after the phase-3 edge, given its own port
budget, and the lane pins take ``scan_en`` as 1, since the lane views time it
against ``clk_core`` alone.

The figures below come from OpenSTA sessions on the top's clock-tree database
of the build of f1d6834 (placement parasitics, propagated clocks); the
synthesized netlist with ideal clocks gave setup +767.9 ps and hold
+1,122.4 ps for ``gate_state`` at SS.

==================================================== =========== ===========
check, shift mode                                    SS          FF
==================================================== =========== ===========
``gate_state`` to a gate enable, setup (1 ns)        +814.4 ps   +892.0 ps
``gate_state`` to a gate enable, hold                +973.1 ps   +991.8 ps
``scan_en`` at 0 to 1.0 ns, scan enables, hold       -321.3 ps   -182.0 ps
``scan_en`` at 0.5 to 1.0 ns, scan enables, hold     +178.7 ps   +318.0 ps
``scan_en`` at 0.5 to 1.0 ns, phase gate 3, hold     +815.8 ps   +717.1 ps
``scan_en`` at 0.5 to 1.0 ns, phase gate 0, setup    +495.3 ps   +669.2 ps
==================================================== =========== ===========

The change is seen by the timing: with the enable case put back in a copy of
the constraints, the enable paths vanish and 6,786 endpoints become
unconstrained; with the clocks back on the gate outputs, the four enables are
unconstrained; with an input delay of 1.9 ns, gate 0 fails setup by
302.1 ps. ``signoff run --early`` on the synthesized top passes its
constrained, exceptions and sdc checks (34 of 34) once the shift port budget
names the functional ports beside the scan ports and gives ``scan_en`` its
window.

Crossings. A static entry for ``scan_en`` narrowed to the scan enables in
func and capture matched no crossing in ``signoff run --only crossings`` on
this build's routed database (a probe configuration pointing at
``6_2_route.odb``): func and capture hold ``scan_en`` constant and shift times
it. Without the entry the check passed, 10 of 10, with ``test_mode`` listed
as static.

Not checked: the window on routed parasitics and after the shift-mode hold
repair (the sign-off of the top's final reads it); the scan-enable hold of
lanes 3 and 7 against phase 3 at the top.

The window on the routed top, flat
==================================

``scripts/scan_en_window.tcl`` (``make scan-en-window``) loads both final netlists with their SPEFs as the flat timing check
does, reads the top's shift constraints, lifts their case analysis of
``scan_en`` on the eight lane pins, and times ``scan_en`` from the port with
its window of 0.5 to 1.0 ns after every ``scan_clk`` edge. Each phase clock
is then checked against the fall after each of its edges, so every lane's
scan enables get the hold check that lanes 3 and 7 need after the phase-3
edge. It judges hold per lane and for the top's registers, and hold and
setup at each phase gate enable; setup from ``scan_en`` to the registers,
which see no phase edge after the fall, and ``gate_state`` to the gate
enables are reported only.

Run on the final of the port skew ECO on the build of ed3a778 (top) with the
lane of the build of b187e83, one session a corner:

========================================== =========== ===========
check, shift mode                          SS          FF
========================================== =========== ===========
``scan_en`` hold, top registers            +129.5 ps   +275.1 ps
``scan_en`` hold, lane 0                   +422.3 ps   +452.2 ps
``scan_en`` hold, lane 1                   +424.3 ps   +476.3 ps
``scan_en`` hold, lane 2                   +400.0 ps   +431.5 ps
``scan_en`` hold, lane 3                   +436.1 ps   +464.2 ps
``scan_en`` hold, lane 4                   +400.4 ps   +446.9 ps
``scan_en`` hold, lane 5                   +347.6 ps   +411.3 ps
``scan_en`` hold, lane 6                   +609.2 ps   +584.7 ps
``scan_en`` hold, lane 7                   +361.6 ps   +401.3 ps
``scan_en`` hold, phase gates 0 to 3       +756.3 ps   +674.4 ps
``scan_en`` setup, phase gates 0 to 3      +481.5 ps   +684.2 ps
``scan_en`` setup, registers (not judged)  +313.9 ps   +525.7 ps
``gate_state`` setup, gate enables         +816.5 ps   +896.9 ps
``gate_state`` hold, gate enables          +971.1 ps   +986.8 ps
========================================== =========== ===========

The worst top endpoints at SS are the scan enables of the defect merge's
spine stage of pair 0 and its column registers on phase 0 (+129.5 ps); the
estimate on the clock-tree database was +178.7 ps. Setup at gate 0, the
window's late bound, is +521.5 ps at SS (+495.3 ps estimated); the worst
gate setup is gate 2's, +481.5 ps.

``tests/faults/scan_en_window.sh`` ran on the same databases: with the early
bound set to 0 ps (``SCAN_EN_EARLY_PS=0``) the check fails on hold (lane 0
first, -77.7 ps at SS), and without the top's SPEF it stops.

Not checked: sign-off's top shift mode still holds ``scan_en`` at the lane
pins, since the lane views time it against ``clk_core`` alone; this flat
check is where the lanes' scan enables are timed against the phases.
