.. ============================================================================
.. top_signoff_trial.rst  First full sign-off run of the top
.. ============================================================================

Top: first full sign-off run
============================

``signoff run signoff/trc_top.toml -j 4`` was run in full on the scripts of
commit e957e21, with the top built through its clock trees and not routed.
The working tree held a bench with further tests under development, which
is not committed, so the bench, coverage and mutant figures of this run are
not those of a committed bench. The verdict follows.

.. code-block:: text

   PASS  lock, size, design, bench (15 of 15), coverage, mutants, goals
   N/A   frozen, rebuilt, faults
   ERROR gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
         routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
         clocks, electrical, sdc, constrained, exceptions, levels, record:
         files.odb: there is no file build/trc_top/6_final.odb
   SIGNOFF FAIL trc_top (not signed off): 7 passed; failed: gatesim, equiv,
         rtl, structure, crossings, placement, macros, grid, routing,
         antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
         electrical, sdc, constrained, exceptions, levels, record

Every layout, timing and netlist check fails because the top has no final
database, since its global route overflows (see the record of the top's
scan, clock trees and global routes). The mutant check passed its bars with
one control survivor, the defect packer's clear stuck at 0 as the condition
that clears ``window_valid`` in lane 7.
