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
final database of the func ECO (build of 28bf78f), is in
`doc/pictures/trc_top_final.png`, the top after placement in
`doc/pictures/trc_top_placed.png`, the top's global-route overflow in
`doc/pictures/trc_top_congestion.png` and the IR maps of both workloads in
`doc/pictures/ir_*.png`.

## Status

**The lane is signed off; the block is not.** `signoff run
signoff/trc_lane.toml` gives SIGNOFF PASS on the lane rebuilt from an empty
build folder at commit 0b7fa23 (28 checks passed, 6 not applicable; setup
+3.1 ps, hold +8.1 ps; record `lane_eco`). The lane of the earlier sign-off
(commit fef7a99) did not rebuild to the same figures on a second machine,
so its ECO now keeps a 5 ps setup margin.

The top, rebuilt on that lane (flow of commit f5ea9dc, whose stages up to
the detailed route equal those of 62c4e30), routes with no overflowing
gcell, and its detailed route ends with no violation after 13 passes
(1 h 11 min, 475,347 um of wire). On the extracted parasitics before the
ECO, setup is -96.9 ps at SS and hold -52.1 ps at FF, flat insertion
631.3 ps and flat skew 120.2 ps (record `top_eco`). The ECO's func pass
balances `clk_core` on the routed arrivals, repairs timing and routes its
2,548 changed nets with no violation; its result reads setup -207.1 ps at
SS and hold -22.0 ps at FF, flat insertion 619.8 ps and skew 100.1 ps:
hold buffers that legalization spread through the spine, and port budgets
left behind by the register groups that moved, cost the setup, and the
lane delay step was too weak a cell (record `top_eco`). The shift pass
found 646 shift-mode hold misses at FF (worst -231.7 ps) and was stopped
for time, so this state's final database, GDS and hand-off views are
built from the func pass alone (`TOP_FINAL_SOURCE=6_3_eco`), with
shift-mode hold unrepaired. The full `signoff run signoff/trc_top.toml
--record` on it (commit 28bf78f) ends SIGNOFF FAIL: 25 checks pass (LVS,
equivalence, bench, coverage, mutants, crossings, clocks, constraints,
routing, grid, power and the rest), and electrical (slew), slack, ir and
drc fail; the four now stand in `signoff/pending` with their figures, and
the run has not been repeated since they were listed. A plain
`make top-final` builds the final from the shift pass instead. DRC
found 58 markers of M9's 2 um maximum width along the spine's power mesh
in the 336 windows that the deck drew. The block is not signed off. The
gate-level shift simulation found a design fault, review finding N7,
which commit 112fd1f fixes; the shift simulation then passes at both
levels (record `shift_sim`), and again on the top's final netlists
(record `top_eco`).

**RTL freeze** is declared at commit 112fd1f, with the lane outline of
166.482 x 105.840 um and the die outline of 725.328 x 223.830 um. A later RTL
change needs a reason from a report, a review or a failing test. The lane's
RTL has not changed since its signed-off build.

The figures come from commit 0b7fa23 for the lane (its rebuild) and, for
the top, from its build on that lane with the flow of f5ea9dc and the
final stage of 28bf78f, unless a row names another. Each names its run: a bench run (`+test=NAME`),
a `signoff run`, a record in `runs/`, or one of the project's own checks.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane throughput | at least 353 Mpixel/s (530 planned) | 529.5 Mpixel/s, lowest lane | `+test=workload` in `lane_signoff` | met |
| solver issue rate | at least 1,050 MHz | 1,059 MHz (529.5 x 24 / 12) | `+test=workload` | met |
| bench | every run passes | every run passes at both levels | `signoff run` bench (`lane_signoff`, top run of e957e21) | met |
| mutants | 26 of 30, 14 of 20 in control | both pass with 49 caught after the new bench tests; one survivor a level, each shown not visible at the top's ports | `signoff run --only bench,coverage,mutants` on commit 567110e | met |
| coverage | 90% of lines and branches | lane 99.63% and 99.55%, top 99.72% and 99.66% | `signoff run --only coverage` (CI) | met |
| four-state reset | no unknown control output | none unknown; the case without reset is seen to fail | `scripts/four_state.sh` (CI) | met |
| lane sign-off | SIGNOFF PASS | PASS: setup +3.1 ps, hold +8.1 ps, DRC and LVS clean, 32.89 mW | `signoff run` on the rebuild of 0b7fa23 (`lane_eco`) | met |
| lane static IR | 0.4% at the workload's power | 0.242% VDD, 0.276% VSS | `signoff run` on the rebuild of 0b7fa23 | met |
| lane insertion and skew shares | 255 ps (268 ps derated), 50 ps | 301.6 ps derated late at SS, skew 34.0 ps (rebuild of 0b7fa23) | `lane_eco` | insertion share missed, skew met |
| top trunk, placement parasitics | 280 ps (294 ps derated), lanes within 20 ps | 276.2 to 277.8 ps, 1.7 ps apart after the tree (commit 89b1c34) | `top_global_route` | met on placement parasitics only |
| flat insertion and skew | 595 ps and 100 ps | 625.1 ps and 105.3 ps at SS, flat, on the final database (func ECO only); 631.3 ps and 120.2 ps extracted before the ECO | `make clock-insertion` (`top_eco`) | open |
| top trunk on routed parasitics | 280 ps (294 ps derated), lanes within 20 ps | 334.3 ps to a lane pin, pins 28.5 ps apart, flat on the final database; 285.9 to 308.3 ps, 22.4 ps apart, before the ECO, whose lane delay step overshot | `make clock-insertion`, `top_eco` | open |
| top routing | no overflow, no router violation | no overflowing gcell; detailed route with no violation after 13 passes, the func ECO's 2,548 nets with none after 8 | `top_eco` | met |
| top sign-off, flat timing | SIGNOFF PASS, no negative slack | flat: setup -195.9 ps SS, hold -22.0 ps FF in func and capture, shift-mode hold -313.3 ps at SS and -245.2 ps at FF; sign-off: setup -176.2 ps SS, hold -22.0 ps FF in func, shift-mode hold -599.7 ps at SS (shift pass not run) | `make -k flat-timing`, `signoff run` (`top_eco`) | open |
| scan chains | at most 300 flops, within 10%, no phase over 30% | 164 chains of 227 to 247 flops (8.8%), phases 24.8% to 25.2%, no lockup needed | `scripts/check_chains.py` on both levels (`shift_sim`; the top's chains again on its scan database of commit b980b4e) | met |
| shift simulation | every chain shifts, capture between loads | PASS at both levels: 164 chains, 40,117 flops loaded, captured and unloaded | `make shift-sim-top` on the top's final netlist (`top_eco`); the lane in `shift_sim` | met |
| `scan_en` multicycle of the flow constraints | a proof or a bench assertion | asserted by the shift bench at both levels, and seen failing with `clk_core` running through a shift | `shift_sim` | met |
| SLVT share | at most 28% | lane 10.19%, top 6.46%, flat 9.82% of cells | `make slvt-share` on the final databases (`top_eco`) | met |
| static IR per rail, both workloads | lane 0.5%, top 2.5%, flat 3% at 1.25 times power | top 1.834% VDD and 1.919% VSS dense, 0.557% and 0.577% shift; flat 1.861% and 1.856% dense, 0.540% and 0.562% shift, on the final database; lane 0.403% dense, 0.100% shift (lane build of fef7a99) | `make ir-top ir-flat` (`top_eco`), `ir_workloads` for the lane | met by the own runs; `signoff run` reads 3.25% at the top against its 2% (pending) |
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
| `make top-final top-handoff` | the top's global and detailed routing, ECO, fill, merged GDS and hand-off views (stops at global routing today) |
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

- the top's timing after its ECO: setup -207.1 ps at SS after the func
  pass, from hold buffers that legalization moved up to 92.5 um through the
  spine and from port budgets left behind by the register groups that the
  clock balance moved; the ECO is to legalize and route its hold buffers
  before it judges setup, and to read the constraints again after the
  clock balance (record `top_eco`);
- the shift-mode ECO pass: 646 hold misses at FF, worst -231.7 ps, not
  repaired in this state, whose final is built from the func pass alone;
- 58 DRC markers of M9's 2 um maximum width along the spine's power
  mesh (`signoff run`, drc);
- 132 pins over the slew limit at SS, the worst the select inputs of the
  regional stagger mux copies (3.79 ns), whose shared nets span the die
  unbuffered, and one capacitance miss (`signoff run`, electrical);
- flat insertion and skew: 625.1 ps and 105.3 ps on the final database,
  against 595 ps and 100 ps. The routed trunk's segment west of the centre
  zigzags between M2 and M6 through the spine's busiest cut, and far leaf
  buffers and the routed wires spread the register groups. Attempts so
  far: regional copies of the stagger muxes (met on placement parasitics
  only), the clock layer range with the M6 estimate, and the ECO's clock
  balance on the routed arrivals (631.3 to 619.8 ps and 120.2 to 100.1 ps
  in the ECO's own report); the balance's lane delay used the small delay
  cell on two lane pins and overshot by 20 ps, and wants the trunk's
  repeater at the column's end buffer;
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
- the top and flat IR runs on the routed top, and IR from windowed activity
  at full pixel rate;
- the lane's scan stage keeps its own copies of the procedures that
  `flow/scan_common.tcl` now shares, and the two levels' stream, final and
  ECO scripts repeat each other in part (the top's ECO now copies the
  lane's), and `flow/trc_top/clock_balance.tcl` repeats the register
  arrival loop of `flow/trc_top/top.tcl` and the dont_touch pin move of
  `flow/scan_common.tcl`; merging the lane's copies reruns the signed-off
  lane from its scan stage and merging the top's reruns its ECO, so both
  wait for the next build of each;
- SOLVER_MACS = 8 is not built; the lane is sized at 12.

The fakeram models are abstract and characterized only at a typical corner,
so every figure that rests on them is an estimate.
