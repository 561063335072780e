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

1 Phase gates on scan_en
------------------------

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
check failing with ``clk_core`` running through a shift. In these runs the
last stagger group of each session ended early, because the gates closed with
``scan_en`` before its phase-2 edge, and the stagger check accepted the short
group (section 2).

2 Equal pulses per phase
------------------------

A load or unload shifts every chain the same number of times, so in each
session every phase must get the same number of pulses. The bench lowered
``scan_en`` on the first falling ``scan_clk`` edge after its phase-0 count
was reached, which lies between the phase-1 and phase-2 edges of that group.
The gates close on ``scan_en`` at once, so phases 2 and 3 lost the last pulse
of the session, and the chains of lanes 2, 3, 6 and 7 and of the top's phase-2
and phase-3 chains shifted once less than the others. The loads still passed
because a load gives four pulses more than the longest chain.

The stagger check again fails unless the four phases of a session get the
same number of pulses and every group is whole. It also fails when the log
holds no ``test_mode`` record or other than the bench's two sessions. The
bench now counts rising ``scan_clk`` edges from the first one after
``test_mode`` rises and lowers ``scan_en`` on the falling ``scan_clk`` edge
after the phase-3 edge 4m+4, the window of the Block Specification, section
11.5. That edge lies 1 ns after the phase-3 edge and 1 ns ahead of the next
phase-0 edge, against an enable setup of 55 to 155 ps for the phase gates'
``ICGx1_ASAP7_75t_R`` in the kit's SS Liberty table.

The runs used the lane final of the layout build of commit 461c718
(``build/trc_lane/6_final.v``) and both chain maps of that build. The top's
final did not exist yet, so the top ran on a netlist written with
``write_verilog`` from that build's clock tree database
(``build/trc_top/5_cts.odb``) into a scratch folder (``$SCRATCH``). The run
with the previous bench used the restored check on the same netlists, and
the top's ran from a copy of the harness files holding that bench. The lane's
commands were as follows.

.. code-block:: text

   SHIFT_SIM_WORK=$SCRATCH/lane_old scripts/shift_sim.sh lane \
       build/trc_lane/6_final.v doc/scan/trc_lane_chains.txt
   FAIL session 1 stagger: pulses per phase [251, 251, 250, 250]; no phase 2 pulse 4000 ps after the phase-0 pulse at 2111000 ps
   FAIL session 2 stagger: pulses per phase [502, 502, 501, 501]; no phase 2 pulse 4000 ps after the phase-0 pulse at 6175000 ps
   SHIFT SIMULATION FAIL (2 failures)

   SHIFT_SIM_WORK=$SCRATCH/lane_new scripts/shift_sim.sh lane \
       build/trc_lane/6_final.v doc/scan/trc_lane_chains.txt
   PASS session 1: 251 pulses on each of the four phases, 0, 2, 4 and 6 ns after each group start, phase 0 first, none after scan_en fell
   PASS session 2: 502 pulses on each of the four phases, 0, 2, 4 and 6 ns after each group start, phase 0 first, none after scan_en fell
   SHIFT SIMULATION PASS

The top's run with the changed bench gave these lines.

.. code-block:: text

   SHIFT_SIM_WORK=$SCRATCH/top_cts_new scripts/shift_sim.sh top \
       $SCRATCH/5_cts.v doc/scan/trc_top_chains.txt \
       build/trc_lane/6_final.v doc/scan/trc_lane_chains.txt
   build: 506 s
   PASS load: each of 40092 chain flops holds the bit that the map puts there before capture
   PASS shift: 164 chains give every bit back in order, inverted once per flop, lengths 227 to 247 as the map lists (83892 samples)
   PASS capture: 40092 captured bits unloaded equal the deposit run's flops after one clk_core edge (6755 of them changed at the edge)
   PASS session 1: 251 pulses on each of the four phases, 0, 2, 4 and 6 ns after each group start, phase 0 first, none after scan_en fell
   PASS session 2: 502 pulses on each of the four phases, 0, 2, 4 and 6 ns after each group start, phase 0 first, none after scan_en fell
   PASS scan_en: no pulse of phases [0, 1, 2, 3] after scan_en fell
   PASS no unknown on scan_out after the first load: 2010 samples of all 164 ports equal from random and inverted initial states
   SHIFT SIMULATION PASS

The verdicts before and after the change are given in the following table.
"Before" is the previous bench with the restored check, and the fall of
``scan_en`` is that of the first session.

===== ====== ========================== ========================== =============== =======
level bench  session 1 pulses per phase session 2 pulses per phase ``scan_en`` low verdict
===== ====== ========================== ========================== =============== =======
lane  before 251, 251, 250, 250         502, 502, 501, 501         2,114,000 ps    FAIL
lane  after  251 each                   502 each                   2,118,000 ps    PASS
top   before 251, 251, 250, 250         502, 502, 501, 501         2,114,000 ps    FAIL
top   after  251 each                   502 each                   2,118,000 ps    PASS
===== ====== ========================== ========================== =============== =======

The fault runs of ``tests/faults/shift_sim.sh`` on the same lane final still
fail as they must (swapped scan inputs, ``clk_core`` running through a
shift). The top's final netlist, which ``make shift-sim-top`` reads, was not
simulated. The gate setup margin rests on the Liberty tables alone, because
the simulation has no delays and the shift constraints hold ``scan_en`` high,
so no timing run checks the fall of ``scan_en`` at the gates. Each log also
holds one or two phase edges at time 0, from the initial evaluation of
signals before ``test_mode`` rises, which the check leaves out.
