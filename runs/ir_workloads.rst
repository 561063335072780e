.. ============================================================================
.. ir_workloads.rst  Static IR of both workloads at every level
.. ============================================================================

Static IR of the dense and shift workloads
==========================================

``make ir-lane ir-top ir-flat`` solves the static drop of each rail at 1.25
times the power of two workloads, with the scripts in ``flow/ir``. The dense
workload is the bench's ``+test=workload`` run on the netlists of the top and
of all eight lanes, whose toggles are written to a SAIF file and read by
OpenSTA, with each SRAM at the power that the limits give it. The shift
workload drives random fill through every chain with ``scan_en`` high, so
every clock gate is on, with ``scan_clk`` at 500 MHz, the four phases
staggered at 125 MHz, the other clocks parked and each SRAM at 0.1 mW; the
scan flops toggled 0.503 times per shift. The lane run stands for the busiest
of the eight lanes, with supplies ideal at its M6 pins. The top run feeds its
mesh from the bumps, with the lanes as loads at their pins. The flat run
solves the top's mesh with every lane's own grid and cells, about a million
nodes a rail. Each run fails above its limit and when it cannot run, and
``tests/faults/ir.sh`` shows it failing without bumps and with the lane's M5
to M6 vias removed.

The lane rows come from the signed-off lane (commit fef7a99 build, 2.7 um M5
straps). The top and flat rows come from the lane views of commit e6e36c9
(5.4 um M5 straps) and the top placement that preceded the tie-cell repair,
because the top placement was rebuilt while the run was in progress and the
top's activity simulation takes about 40 minutes to build again.

=========== ========= ============ ============ =======
run         power mW  VDD          VSS          limit
=========== ========= ============ ============ =======
lane dense  21.27     2.54 mV      2.47 mV      0.5%
                      0.403%       0.393%
lane shift  4.05      0.63 mV      0.53 mV      0.5%
                      0.100%       0.085%
top dense   171.27    10.80 mV     10.14 mV     2.5%
                      1.715%       1.609%
top shift   33.71     4.53 mV      4.45 mV      2.5%
                      0.719%       0.706%
flat dense  171.27    9.68 mV      9.38 mV      3.0%
                      1.537%       1.489%
flat shift  33.71     4.71 mV      4.61 mV      3.0%
                      0.748%       0.731%
=========== ========= ============ ============ =======

All six runs pass. The lane's dense drop was 0.755% on VDD with 5.4 um M5
straps, which the 2.7 um straps brought to 0.403%. The lane's worst spot is
its register tree's root buffer, ``clkbuf_0_clk_regs``. The flat run's worst
VDD point is the pins of lane 6's west line buffer and its worst VSS point a
delay buffer of lane 2's tree. The maps are in ``doc/pictures/ir_*.png``.

The dense activity is averaged over the whole run, its configuration and
final idle cycles included, while the taps offer pixels about 85% of the
time, so steady full-rate power may be 10 to 15% higher than these figures.
SRAM power is the specification's table, not a model, so every figure is an
estimate. The top is not routed, so the top and flat rows rest on the placed
top's grid, and they are to be run again on the routed top.
