# Cochabamba-TRC

Cochabamba-TRC is the transmission-reflection material comparator of a
photomask inspector ASIC. Eight lane partitions each take one 512-column tap of
transmitted and reflected pixels, pair it with the database coverage, estimate
the chrome and phase-film fractions through an inverse kernel and two
residual-correction passes of a forward model, and emit a 64-bit defect record
where the material departs from the coverage. The top holds the tap
clock-crossing FIFOs, the coverage split with in-order configuration, the halo
exchange between neighbor lanes, the defect merge and the staggered shift
clocks. It is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, with
the project's own Yosys and OpenROAD Tcl flow.

![trc_lane routed](doc/pictures/trc_lane_final.png)

The signed-off lane, metals of its GDS (its rebuild of 0b7fa23, run record `lane_eco`): the two
line buffers at the short ends, the kernel bank and forward-model store at
the south edge and the pins on the north edge. The top's merged GDS, on the
final of the ECO route (flow of 6db6f20), is in
`doc/pictures/trc_top_final.png`, the top after placement in
`doc/pictures/trc_top_placed.png`, the top's global-route overflow in
`doc/pictures/trc_top_congestion.png` and the IR maps of both workloads in
`doc/pictures/ir_*.png`.

## Status

**The lane is signed off; the block is not.** `signoff run
signoff/trc_lane.toml --record` gives SIGNOFF PASS on the lane rebuilt from
an empty build folder at commit 04dce42 (28 checks passed, 6 not
applicable; setup +3.3 ps, hold +8.0 ps, 32.839 mW; record `lane_eco`). On
this third machine the lane's ECO had to keep 12 ps of setup margin in
hold repair as well as in setup repair.

The top's ECO now runs three passes before its whole route (record
`top_eco_recover`, flow of 65c915a): func repairs setup with 25 ps of
margin on the extracted parasitics; shift repairs hold in the shift mode
in two rounds, the second after its cells are legalized; a new recover
pass times func again on a global route of the whole result and mends
the setup that the shift pass's hold buffers cost. That ECO ran on the
routed database of record `top_eco_route` (route stage of flow ef25070,
lane of 04dce42); its whole route ended with no violation.

`signoff run signoff/trc_top.toml -j 8 --record` on that final ends
SIGNOFF OPEN with 25 passed, among them macros, DRC, LVS, equivalence,
bench, coverage, mutants, gatesim, crossings, routing, grid, power,
corners and constraints (278.6 mW, 476,730 um of wire). Four stay open on pending rows:

- slack: setup -19.5 ps at SS in func and capture on 4 endpoints (it was
  -73.4 ps on 53), func and capture hold -8.7 ps at FF on 2 scan input
  paths, shift-mode hold -17.4 ps at FF on 62 endpoints and -6.0 ps at
  TT on 7 (tap FIFO pointer synchronizers).
- electrical: 24 pins over the slew limit at SS (worst 0.364 ns) and 7 at
  TT and FF; 130 ports over the lanes with no buffer in this placement.
  A second build beside this one, placed with a buffer for each such port
  at its lane's spine edge (flow of 1502a0f), passes the port buffer item
  (`signoff run --only slack,electrical,clocks`), with 3 slew pins, setup
  -53.5 ps and shift hold -22.6 ps.
- clocks: one port register, `g_tap[1].u_tap_fifo.read_pointer[2]_reg`,
  47.3 ps from the mean arrival at SS, 54.1 ps at TT and 58.6 ps at FF
  against 47.15 ps; its leaf copy hangs 130 um from a parent buffer with
  12 loads.
- ir: 2.93% against 2%. The ir check feeds each lane's current in at the
  middle of each of its pin shapes (`tool:` row; tried again with signoff
  1.6d, same figure); the project's own IR run stands in.

A rebuild from the tree stage on the placement with port buffers, with
the tree and ECO changes of commits ba6d89a and c42b4ad (leaves centred
without their dummy loads, repeaters at stagger muxes with far loads, far
registers moved to a near leaf, early leaves delayed, shift-mode hold
cells guarded through the recover pass), has run through its ECO passes
(setup +0.4 ps on the recover pass's estimate); its ECO route was still
running at the end of this session, with 3 violations on M4 against the
supply nets at one spot of the spine from its 15th iteration on, and 2
after its 31st (record `top_tree_rebuild`). Its final, views and sign-off have
not run, so the figures above stay those of build A; the build folder
holds the rebuild's stages from the tree to the recover pass beside build
A's final, views and GDS.

Flat insertion reads 620.9 ps on that final against 595 ps (618.4 ps was
the best of four builds), flat skew 87.0 ps against 100 ps. The
block is not signed off. The gate-level shift simulation found a design
fault, review finding N7, which commit 112fd1f fixes; the shift simulation
then passes at both levels (record `shift_sim`).

**RTL freeze** is declared at commit 112fd1f, with the lane outline of
166.482 x 105.840 um and the die outline of 725.328 x 223.830 um. A later RTL
change needs a reason from a report, a review or a failing test. The lane's
RTL has not changed since its signed-off build.

The figures come from commit 04dce42 for the lane and, for the top, from
its build with the flow of ef25070 up to the detailed route and of 65c915a
for the ECO and the final (record `top_eco_recover`), unless a row names
another. Each names its run: a bench run (`+test=NAME`),
a `signoff run`, a record in `runs/`, or one of the project's own checks.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane throughput | at least 353 Mpixel/s (530 planned) | 529.5 Mpixel/s, lowest lane | `+test=workload` in `lane_signoff` | met |
| solver issue rate | at least 1,050 MHz | 1,059 MHz (529.5 x 24 / 12) | `+test=workload` | met |
| bench | every run passes | every run passes at both levels | `signoff run` bench (`lane_signoff`, top run of e957e21) | met |
| mutants | 26 of 30, 14 of 20 in control | both pass with 49 caught after the new bench tests; one survivor a level, each shown not visible at the top's ports | `signoff run --only bench,coverage,mutants` on commit 567110e | met |
| coverage | 90% of lines and branches | lane 99.63% and 99.55%, top 99.72% and 99.66% | `signoff run --only coverage` (CI) | met |
| four-state reset | no unknown control output | none unknown; the case without reset is seen to fail | `scripts/four_state.sh` (CI) | met |
| lane sign-off | SIGNOFF PASS | PASS: setup +3.3 ps, hold +8.0 ps, DRC and LVS clean, 32.839 mW | `signoff run` on the rebuild of 04dce42 (`lane_eco`) | met |
| lane static IR | 0.4% at the workload's power | 0.239% VDD, 0.272% VSS | `signoff run` on the rebuild of 04dce42 | met |
| lane insertion and skew shares | 255 ps (268 ps derated), 50 ps | 301.6 ps derated late at SS, skew 34.0 ps (rebuild of 0b7fa23) | `lane_eco` | insertion share missed, skew met |
| top trunk, placement parasitics | 280 ps (294 ps derated), lanes within 20 ps | 276.2 to 277.8 ps, 1.7 ps apart after the tree (commit 89b1c34) | `top_global_route` | met on placement parasitics only |
| flat insertion and skew | 595 ps and 100 ps | 620.9 ps and 87.0 ps at SS, flat, on the final of the recover ECO; earlier finals 618.4 ps, 625.1 ps, 640.1 ps (no ECO) | `make clock-insertion` (`top_eco_recover`, `top_eco_route`, `top_eco`, `top_closure`) | skew met, insertion open after four builds |
| top trunk on routed parasitics | 280 ps (294 ps derated), lanes within 20 ps | 314.7 ps to a lane pin, pins 17.3 ps apart, flat on the final of the recover ECO | `make clock-insertion` (`top_eco_recover`) | spread met, trunk open |
| top routing | no overflow, no router violation | no overflowing gcell; detailed route and ECO route with no violation (38 min and 121 min beside another route); DRC passes in sign-off | `top_eco_route`, `top_eco_recover`, `signoff run` | met |
| top sign-off, flat timing | SIGNOFF PASS, no negative slack | sign-off: SIGNOFF OPEN, 25 passed; setup -19.5 ps SS (4 endpoints), func and capture hold -8.7 ps FF (2 endpoints), shift-mode hold -17.4 ps FF (62) and -6.0 ps TT (7); flat: func and capture setup -36.0 ps SS (between registers), hold +26.9 ps SS and +2.1 ps FF; shift-mode hold +13.0 ps SS and -17.4 ps FF (113 endpoints) | `signoff run`, `make -k flat-timing` (`top_eco_recover`) | open |
| scan chains | at most 300 flops, within 10%, no phase over 30% | 164 chains of 227 to 247 flops (8.8%), phases 24.8% to 25.2%, no lockup needed | `make check-chains-top` (both levels) on the final databases (`top_eco_recover`) | met |
| shift simulation | every chain shifts, capture between loads | PASS at both levels: 164 chains, no unknown on `scan_out` after the first load | `make shift-sim-top` on the final netlists of the recover ECO (`top_eco_recover`); the lane in `shift_sim` | met |
| `scan_en` multicycle of the flow constraints | a proof or a bench assertion | asserted by the shift bench at both levels, and seen failing with `clk_core` running through a shift | `shift_sim` | met |
| SLVT share | at most 28% | lane 9.29%, top 5.89%, flat 8.91% of cells | `make slvt-share` on the final databases (`top_eco_recover`) | met |
| static IR per rail, both workloads | lane 0.5%, top 2.5%, flat 3% at 1.25 times power | top 1.720% VDD and 1.856% VSS dense, 0.627% and 0.621% shift; flat 1.629% and 1.813% dense, 0.613% and 0.611% shift, on the final of the build of `top_closure` (not rerun on the final of the ECO route); lane 0.403% dense, 0.100% shift (lane build of fef7a99) | `make ir-top ir-flat` (`top_closure`), `ir_workloads` for the lane | met by the own runs; `signoff run` reads 2.93% at the top against its 2% (`tool:` row) |
| lane starting utilization | 53% | 52.9% | floorplan check (CI) | met |
| top channels | at most 12 um | 11.84 to 11.91 um, spine 11.88 um | floorplan check (CI) | met |

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | bit-exact reference model and the test-case generator |
| `tests/cases/` | test inputs written by `model/generate.py` |
| `constraints/` | SDC of each level for the modes func, capture and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, SciPy and matplotlib, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is
the project's sign-off and is not part of this repository.

`build/` holds every database. Each stage restarts from the previous stage's
database and reruns only when the content of its inputs changes.

| command | result |
|---|---|
| `make lane-final lane-abstract` | lane synthesis through placement, scan, clock tree, global and detailed routing, the ECO stage, fill and GDS, then its abstract and SS, TT and FF timing views |
| `make lane-handoff` | the lane's GDS, LEF, Liberty, netlist, SPEF and resolved SDC of each mode in `build/handoff/trc_lane` |
| `make top-cts` | top synthesis, floorplan, power grid, placement, scan and clock trees |
| `make top-final top-handoff` | the top's global and detailed routing, the ECO's func, shift and recover passes and its whole route, fill, merged GDS and hand-off views; `TOP_FINAL_SOURCE=6_2_route` builds the final from the routed database without ECO |
| `make ir-lane ir-top ir-flat` | static IR of both workloads at each level, with maps |
| `make flat-timing clock-insertion slvt-share` | the project's own flat timing, flat insertion and skew, and SLVT share checks |
| `make check-chains-lane check-chains-top shift-sim-lane shift-sim-top` | the chain map check and the gate-level shift simulation |
| `make signoff` | every level built to GDS and its views, `signoff run` on the lane and then the top, and every own check (use `make -k`) |
| `make pictures` | the layout pictures |
| `.ci/run` | the landing checks (the test command) |

`.ci/run` runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the lane's flow through global placement with its checks, `signoff
run --early` on both levels, the four-state check and the floorplan and scan
check. It ends with a line `N passed, N failed`.

Each own check fails when it cannot run, and `tests/faults/*.sh` shows each
failing on a bad input. The signoff command is the project's sign-off and is
neither wrapped nor repeated by these checks.

## Open items

Every miss of a check that runs stands in `signoff/pending` with its figure.
Beyond those, the following are open:

- the top's timing: setup -19.5 ps, func hold -8.7 ps and shift-mode hold
  -17.4 ps on the final of the recover ECO; OpenROAD's modes (one session
  for func and shift) stopped with a segmentation fault in a probe. The
  final in the build folder has the placement of flow ef25070; the
  committed placement (1502a0f) holds a buffer for each port over a lane.
  The rebuild on it (record `top_tree_rebuild`) guards shift-mode hold
  cells through the recover pass, yet a probe on a new global route of
  its recover result read 50 shift hold misses at FF (worst -20.9 ps),
  part of it the estimate's own spread between passes; its ECO route
  keeps 3 violations at one spot, and its final and sign-off are still to
  run;
- the tap 5 read path (read pointer through the read mux to
  `middle_data`) is the worst setup path at every stage of the last three
  builds, from region 0 to region 1 below different mux copies;
- 24 slew pins at SS on build A's final, which the recover pass's buffer
  removal may have made (not traced; the flow now repairs design rules
  after it), and one port register 58.6 ps off the mean arrival at FF
  under a leaf copy 130 um from its leaf (the clock balance now moves
  such registers to a near leaf first);
- the static IR that `signoff run` reads at the top follows where the M7
  straps cross the lanes' centres (a `tool:` row); placing the straps to
  suit that model is not done, since the lane draws its current along all
  of its straps;
- flat insertion: 620.9 ps on the final of the recover ECO, against 595 ps
  (618.4 ps best, 640.1 ps without ECO, 625.1 ps on an earlier build's
  ECO'd final); flat skew is met at 87.0 ps. Attempts so far:
  regional copies of the stagger muxes (met on placement parasitics
  only), the clock layer range with the M6 estimate, and the ECO's clock
  balance on the routed arrivals, whose lane delay now copies the
  column's end buffer; the trunk still reaches the lane pins at 308.1 ps
  against its 294 ps share, and the lane's own tree takes 288.1 ps
  against 268 ps (record `top_eco_route`);
- the top's placement is not fenced, so the tap FIFOs and the coverage
  FIFOs stand where their connections pull them, not in the order along
  the spine that the specification plans;
- the lane's insertion share, 301.6 ps derated against 268 ps, from the tree
  builder's latency balancing ahead of the ungated branches;
- two surviving mutants that no stimulus at the top's ports can show: the
  lane's `rst_n` always falls together with `restart`, and a clear lasts
  about 20 core edges, so `window_valid`'s clear condition stuck at 0 is
  masked; the bench's ten runs took 42 s on the loaded machine, over the
  40 s that sign-off suggests, and are to be timed on a quiet one;
- on the final of the recover ECO, `make ir-top ir-flat` has not run (its
  last figures are on the build of record `top_closure`);
- the lane IR run on this build (the last one is on the build of
  fef7a99), and IR from windowed activity at full pixel rate;
- the lane's scan stage keeps its own copies of the procedures that
  `flow/scan_common.tcl` now shares, and the two levels' stream, final and
  ECO scripts repeat each other in part (the top's ECO now copies the
  lane's), and `flow/trc_top/clock_balance.tcl` repeats the register
  arrival loop of `flow/trc_top/top.tcl` and the dont_touch pin move of
  `flow/scan_common.tcl`; merging the lane's copies reruns the signed-off
  lane from its scan stage and merging the top's reruns its ECO, so both
  wait for the next build of each. The `duplicates` tool also pairs the
  top's new `eco_route.tcl` (wire clearing, violation count) with
  `eco.tcl` and the lane's route and ECO scripts, and the ECO's
  `hold_open_clock_gates` with the same loop in `scripts/flat_timing.tcl`;
- SOLVER_MACS = 8 is not built; the lane is sized at 12.

The fakeram models are abstract and characterized only at a typical corner,
so every figure that rests on them is an estimate.
