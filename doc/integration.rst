.. ============================================================================
.. integration.rst  Notes for placing the comparator in the chip
.. ============================================================================

=====================================
Cochabamba-TRC Integration Notes
=====================================

1 Design
========

Cochabamba-TRC is handed over as one hard block, ``trc_top``, which contains
eight placements of one hardened lane, ``trc_lane``. The block is built in
ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, and it routes signals up to
M7 and power on M8 and M9. The chip connects to it through its edge pins and
its bumps only, and routes nothing over it.

The function, the floorplan and the budgets are given in the Cochabamba-TRC
Block Specification, and the ports, streams and registers in the
Cochabamba-TRC Interface Specification.

2 Views
=======

The views below are built by the Makefile from a clean checkout, for the lane
and for the top, with ``make handoff`` into ``build/handoff/trc_lane`` and
``build/handoff/trc_top``. The lane's views are needed only for flat analysis
of the block, because the top's views already contain the lanes.

=================== ============================== ================================
view                lane (``trc_lane``)            top (``trc_top``)
=================== ============================== ================================
GDS                 one                            one, lanes merged in
LEF                 one, abstract                  one, abstract
Liberty             SS, TT and FF                  SS, TT and FF
netlist             one, after scan and ECO        one, lanes as instances
SPEF                one, serving SS and FF         one, serving SS and FF
SDC                 func, capture, shift           func, capture, shift
=================== ============================== ================================

Each Liberty view is written from the final database and its extracted
parasitics in a session with only its own corner loaded, and with the inputs
driven ideally, so that no arc carries the slow corner's delays or the
driving cell of the constraints. Each mode's SDC is the mode's constraints
read on the final database and written out with the port budgets resolved
against the routed clock tree. The kit has one set of extraction rules, so
one SPEF serves both corners.

The SS corner is 0.63 V and 100 C. Setup and IR are signed off at SS, and hold
at SS and FF, in all three modes with the shift stagger applied. Figures that
rest on the SRAM models are estimates, because the fakeram models are abstract
and characterized only at a typical corner.

3 Clocks
========

The block's clocks enter as shown below. Every clock carries 28 ps setup and
8 ps hold uncertainty in every mode.

============== ===================== ========= ========= ===========================
clock          entry                 period    modes     reaches
============== ===================== ========= ========= ===========================
``clk_core``   north edge, centred,  943 ps    func,     every lane and the top's
               M7                              capture   core registers
``clk_link``   west edge, M4 and M6  1666.7 ps func,     the write sides of the tap
                                               capture   FIFOs
``scan_clk``   south edge, centred,  2000 ps   shift     the shift-stagger control
               M7
============== ===================== ========= ========= ===========================

The insertion delay from the ``clk_core`` pin to every flop and SRAM inside
the block is at most 595 ps, with at most 100 ps of skew, so that the chip can
balance the block against the link bridge and the classifier. ``clk_link`` is
asynchronous to ``clk_core``, and the block crosses between them only through
its tap FIFOs and reset synchronizers. The shift constraints define the
generated clocks ``shift_phase0`` to ``shift_phase3`` on the clock pins of the
phase gates inside the block, so that the gate enables are timed against the
phase edges.

4 Resets and restart
====================

``rst_core_n`` and ``rst_link_n`` are active low and may be asserted and
released at any time and in any order. The block synchronizes both in both
domains. Each must be held low for at least 20 ns, the minimum length of the
Block Specification, section 12.1. Both are held high in capture and shift.

A reset of either domain makes every lane discard its streams until it
receives RESUME. The host must then follow the RESUME protocol of the
Interface Specification, section 9.3: it waits until both domains have left
reset, stops every tap at a frame boundary, sends RESUME, and sends the next
FRAME_START before the taps run again. The kernel bank and the forward-model
store are not reset, so after power-up the host must load both before the
first frame.

5 Test
======

The block has three modes: functional, capture at the functional clocks, and
shift. In shift ``scan_clk`` runs at 500 MHz, and the block divides it into
four 125 MHz phases 2 ns apart. Each phase clocks two lanes and a quarter of
the top's registers, which limits the current step on the tester supply to
about a quarter of the block.

The tester drives the mode change as follows:

1. With ``test_mode`` high and ``scan_clk`` running, park ``clk_core`` and
   ``clk_link`` low, then raise ``scan_en``.
2. Wait until the block has raised its internal ``shift_select`` and opened
   the phase gates, then shift.
3. Lower ``scan_en`` in the window given below, and wait until
   ``shift_select`` has fallen.
4. Give the capture edges on ``clk_core`` and ``clk_link``, park both low
   again, and raise ``scan_en`` for the unload.

Counted from the first rising ``scan_clk`` edge after ``scan_en`` rises,
``shift_select`` rises within 1.5 to 4.5 cycles and the first phase-0 edge
comes within 6 to 9 cycles, so step 2 waits 9 cycles. Counted from the first
rising ``scan_clk`` edge after ``scan_en`` falls, ``shift_select`` falls
within 5.5 to 8.5 cycles (7.5 cycles with ``scan_en`` falling in the window
below), so step 3 waits at least 9 ``scan_clk`` cycles before the first
capture edge.

In step 3 ``scan_en`` falls after the phase-3 edge of a group and before the
next phase-0 edge, so that every phase gets the same number of pulses. The
Block Specification, section 11.5, counts that phase-3 edge in ``scan_clk``
cycles from the rise of ``test_mode``. ``scan_en`` enters the phase gates
without a synchronizer, so its fall must lie between 0.5 and 1.0 ns after that
phase-3 edge of ``scan_clk``, counted like every port budget of the block from
the mean arrival of ``scan_clk`` at its registers. The early bound keeps the
hold of the phase-3 scan enables and of phase gate 3, and the late bound the
setup of phase gate 0 at the next edge. The margins of the built block are
given below.

============================================ ============ ============
check, shift mode                            SS           FF
============================================ ============ ============
``scan_en`` hold at the top's scan enables   +129.5 ps    +275.1 ps
``scan_en`` hold at a lane's scan enables    +347.6 ps    +401.3 ps
``scan_en`` hold at a phase gate             +756.3 ps    +674.4 ps
``scan_en`` setup at a phase gate            +481.5 ps    +684.2 ps
``gate_state`` setup at a phase gate         +816.5 ps    +896.9 ps
============================================ ============ ============

The figures come from the flat timing of the routed block with its lanes
(``make scan-en-window``), with the fall bounded at 0.5 and 1.0 ns after every
``scan_clk`` edge and the lanes' scan enables timed from the port.

The block has C = 8K + T chains, K for each lane and T for the top, each of at
most 300 flops. Every chain inverts, because its flops have only a QN output.
Each scan port is timed against the phase of its chain, which the chain and
phase map gives. The SRAMs keep their contents through shift, because their
chip enables are held off while ``scan_en`` is high.

6 Supply and bumps
==================

The block has one supply, VDD, and its ground, VSS, at 0.63 V at SS. Each rail
is fed from its own bumps on a 50 um grid over the whole outline, with the VSS
grid offset from the VDD grid by 25 um in x and y. Every bump lands on the
block's M9 straps under its pad. The 725.328 by 223.830 um die holds 56 bumps
of each rail, placed as the Block Specification, section 9.2, gives.

The static IR drop inside the block is at most 3% per rail, measured from the
bumps, at 1.25 times the power of each of two workloads: the full-rate
dense-pattern run and random-fill shift with every clock gate forced on. The 3%
is shared as 0.5% in the lane and 2.5% in the top at that power, which is 0.4%
and 2.0% at the workload's own power. The drop in the package and in the
chip's supply to the bumps is outside this budget and is the integrator's.

7 Placement
===========

The block is designed to be placed in R0, with the link bridge beside its west
edge, the coverage source to the north and the defect receiver to the east.
Inside the block the south row holds lanes 0 to 3 from west to east in R0, and
the north row holds lanes 4 to 7 from east to west in R180, so both rows face
the central spine. Flat analysis with the lane's views must place them in these
orientations (Block Specification, section 8.1).

8 What the integrator provides
==============================

The chip must provide the items below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - requirement
   * - tap streams
     - eight AXI4-Stream taps on ``clk_link`` from the adjacent link bridge,
       arriving within 600 ps of the clock edge, with ``tapK_tready`` taken
       within the same budget
   * - coverage stream
     - arriving within 470 ps of the ``clk_core`` edge, with ``cov_tready``
       taken within the same budget
   * - defect receiver
     - taking ``defect_tdata`` and ``defect_tvalid`` within 377 ps, and
       driving ``defect_tready`` within the same budget
   * - drive and load
     - every input driven at least as strongly as ``BUFx4_ASAP7_75t_R``,
       and every output loaded with at most 5 fF
   * - clocks
     - ``clk_core`` and ``clk_link`` at their periods and uncertainty, balanced
       against the block's insertion delay, and ``scan_clk`` in shift only
   * - resets
     - ``rst_core_n`` and ``rst_link_n`` held low for at least the minimum
       length, and high in test
   * - host
     - the RESUME protocol after every reset, and the kernel bank and the
       forward-model store loaded before the first frame
   * - tester
     - the mode-change sequence of section 5, with ``clk_core`` and
       ``clk_link`` parked low around every change of ``scan_en``
   * - supply
     - VDD and VSS bumps on the block's two 50 um grids, and a supply to the
       bumps whose own drop lies outside the block's 3%

9 Figures from runs
===================

The lane is 166.482 by 105.840 um and the die 725.328 by 223.830 um. The
figures of the built block, its cells and SLVT share, setup and hold in each
mode and corner, insertion delay and skew, static IR per rail, power of each
workload and chain lengths, are kept in the README's status table, which
names the run that made each.
