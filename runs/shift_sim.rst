.. ============================================================================
.. shift_sim.rst  Gate-level shift simulation of both levels
.. ============================================================================

Shift simulation of both levels
===============================

``scripts/shift_sim.sh`` runs the gate-level netlist of a level in
Verilator with the kit's cell models and the project's SRAM models. It
enters shift by the sequence of the specification's section 11.5, loads a
random pattern through every chain with the design's own stagger, gives one
``clk_core`` capture edge, unloads while loading a second pattern, and
unloads again. The capture is compared with a second run in which the loaded
state is written straight into the flops before one core edge. Verilator has
no unknown values, so two runs from opposite random starting states must give
equal samples after the first load. The bench also fails when a ``clk_core``
edge comes within four core periods of a ``scan_en`` change, or ``scan_en``
changes within half a core period of a core edge.

The first run of the scanned top (scan database of commit e957e21) showed two
phase pulses after ``scan_en`` fell, with every flop's scan enable already
low, and 12,326 of 40,117 flops held a wrong bit before the capture (review
finding N7). Commit 112fd1f closes the phase gates on ``scan_en`` itself. The
runs of that commit gave the verdicts below, the top on its scan database and
the lane on its signed-off netlist.

.. code-block:: text

   top:  PASS load: each of 40117 chain flops holds the bit that the map puts there before capture
         PASS shift: 164 chains give every bit back in order, inverted once per flop, lengths 227 to 247 (83703 samples)
         PASS capture: 40117 captured bits unloaded equal the deposit run's flops after one clk_core edge (6389 changed)
         PASS session 1: pulses per phase [251, 251, 250, 250], 0, 2, 4 and 6 ns after each group start, phase 0 first, none after scan_en fell
         PASS session 2: pulses per phase [502, 502, 501, 501], ...
         PASS scan_en: no pulse of phases [0, 1, 2, 3] after scan_en fell
         PASS no unknown on scan_out after the first load: 2008 samples of all 164 ports equal
         SHIFT SIMULATION PASS
   lane: SHIFT SIMULATION PASS (16 chains of 246 to 247 flops, 8145 samples, 766 flops changed at the capture)

The top's build took 1,116 s and each simulation about 35 s. The chain map
check (``scripts/check_chains.py``) passed on the same top netlist: 164
chains of 227 to 247 flops, 8.8% apart, phases 24.8% to 25.2% of 40,131 flops,
no chain ending on a synchronizer's first stage, and every flop on a chain
but the 14 that the map lists as left out. ``tests/faults/shift_sim.sh``
shows the simulation failing on two swapped scan inputs and the ``scan_en``
check failing with ``clk_core`` running through a shift. The last stagger
group of each session ends early, as the gates now close with ``scan_en``,
so phases 2 and 3 see one pulse fewer than phases 0 and 1.
