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
