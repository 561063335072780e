.. ============================================================================
.. lane_signoff.rst  Full sign-off run of the lane
.. ============================================================================

Lane: full sign-off run
=======================

``signoff run signoff/trc_lane.toml -j 4 --record`` was run on the lane built
by ``make lane-final lane-abstract`` from commit fef7a99 (see the record of
the second build), with the pending list emptied of the lane's rows. An
earlier run on the same build failed only on those rows, which no longer
matched a miss, and on the missing ``runs/signoff.csv``. The second run
recorded its figures in ``runs/signoff.csv`` and gave the verdicts below.

.. code-block:: text

   PASS  lock, size, structure, design, lvs, grid, crossings, equiv,
         placement, routing, parasitics, electrical, slack, corners, bench,
         exceptions, constrained, clocks, sdc, power, macros, coverage, ir,
         gatesim, drc, mutants, rtl, faults
   N/A   frozen, antenna, rebuilt, levels, goals, record (written, not compared)
   SIGNOFF PASS trc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Its main figures follow.

.. code-block:: text

   setup slack     +0.5 ps     (worst of func, capture, shift at SS, TT, FF)
   hold slack      +8.0 ps
   power           32.92 mW    (test=workload, func, SS)
   IR drop         0.243% VDD, 0.277% VSS (limit 0.4%), at clkbuf_leaf_7_clk
   port skew       9.8 ps at SS against 47.2 ps
   clock slew      23.8 ps at TT against 60 ps
   cells           27,934 synthesized, cell area 4,699.4 um2, die 17,620.5 um2

The run took about 33 minutes on four jobs, most of it in the mutants, rtl
and drc checks. Its notes list what the checks leave out. The SRAM paths rest
on typical-only views, the DRC deck ran on 38 of the die's 187 windows, the
equivalence and RTL checks compare with ``scan_en`` low, and 305 of 12,708
compare points of the RTL check rest on random cycles. Three mutants
survived while the check passed its bars: part 3 bit 12 of the kernel
holding register stuck at 0, ``target_valid`` stuck at 1 in the lane input's
slot condition, and the reset term of the defect packer's clear stuck at 0.
