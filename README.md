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
final of the post-route ECO (flow of dd4dc67, record `top_post_eco`), is in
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

The top's latest build (record `top_clock_eco`, flow of 7e878c9, lane of
04dce42) adds a clock ECO to the post-route ECO (record `top_post_eco`,
flow of dd4dc67), which followed the tree rebuild (record
`top_tree_rebuild`). The post-route ECO makes a change list one corner and
mode a session (delay buffers beside a register clock pin over the clock
slew floor, repeaters on nets over the slew limit, later clocks for setup
misses, delay buffers ahead of scan inputs short of shift-mode hold) and
routes the new cells in the existing wiring, in two rounds. The clock ECO
then takes the clock of the top registers that arrive after the latest
lane register earlier through the tree's own cells (SLVT swaps of eight
coverage FIFO entry gates of RVT, 13.9 to 16.2 ps each, and a bypass of
the clock balance's leaf delay ahead of the tap 3 pixel route's
`middle_ready_reg`), and puts delay buffers ahead of two scan output
ports and two lane input pins short of flat shift-mode hold at FF and of
30 register inputs under 5 ps of shift-mode hold at FF (34 cells, no
router violation left).

`signoff run signoff/trc_top.toml -j 8 --record` on that final ends
SIGNOFF OPEN with 28 passed, among them slack (setup +5.1 ps at SS, hold
+6.9 ps at FF in the func mode and +1.6 ps in the shift mode, every mode
and corner met), electrical, clocks, DRC, LVS, grid, routing,
equivalence, bench, coverage, mutants, gatesim, crossings, power and
constraints (278.85 mW, 476,997 um of wire). One stays open on its
pending row:

- ir: 2.94% against 2%. The ir check feeds each lane's current in at
  the middle of each of its pin shapes (`tool:` row; tried again on this
  final, same figure); the project's own IR run stands in.

The project's flat timing on that final meets every mode and corner: func
and capture setup +5.1 ps at SS, hold +29.1 ps at SS and +7.0 ps at FF,
shift-mode setup +486.7 ps and hold +29.1 ps at SS, hold +5.7 ps at FF
(-3.4 ps before the clock ECO). Flat skew is met at 93.8 ps; flat
insertion reads 624.1 ps against 595 ps (pending, see the open items). The block is not signed off.
The gate-level shift simulation found a design fault, review finding N7,
which commit 112fd1f fixes; the shift simulation then passes at both
levels (records `shift_sim`, `top_clock_eco`).

**A rebuild of the top is in progress.** The flow at this commit (commits
3a4c163 to bf0e3e8, record `top_root_rebuild`) builds the top again from
its floorplan: `clk_core` stands at the middle of the north edge, over the
gap between lanes 6 and 5, with a root buffer beside it in four rows kept
for it, the trunk starts at the spine's centre, and the core mux copies
take their clock from the trunk through six shared repeaters instead of
the tree builder's tree over the port net. On its global route flat
insertion reads 554.0 ps against 615.7 ps on the global route of the build
before (whose final read 624.1 ps), with no overflow and setup -1.7 ps.
Its detailed route and its ECO route end with no violation, and on the
repaired ECO route (`6_6_eco_drc`, extracted) the project's flat clock
insertion check reads 586.0 ps against 595 ps, flat skew 92.0 ps and the
trunk 269.7 ps against 294 ps (a reading of the check on that stage).
The build then went through the post-route ECO and the clock ECO to its
final, on which `scripts/clock_insertion.tcl` reads flat insertion 571.2 ps
against 595 ps and flat skew 77.2 ps against 100 ps (both pass). Its
`signoff run`, hand-off views and other own checks are not run yet, so the
figures below come from the clock ECO's final of 7e878c9's flow until that
build has its own.

**RTL freeze** is declared at commit 112fd1f, with the lane outline of
166.482 x 105.840 um and the die outline of 725.328 x 223.830 um. A later RTL
change needs a reason from a report, a review or a failing test. The lane's
RTL has not changed since its signed-off build.

The figures come from commit 04dce42 for the lane and, for the top, from
its tree rebuild (flow of ba6d89a up to the recover pass, c42b4ad for that
pass and 4956aa3 from the ECO route to the threshold pass, record
`top_tree_rebuild`), the post-route ECO of dd4dc67 on it (record
`top_post_eco`) and the clock ECO of 7e878c9 on that (record
`top_clock_eco`), unless a row names another; the flow at this commit
differs from those in the top's floorplan, tree stage and ECO (record
`top_root_rebuild`). Each names its run: a bench run (`+test=NAME`),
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
| flat insertion and skew | 595 ps and 100 ps | 624.1 ps and 93.8 ps at SS, flat, on the final of the clock ECO (631.8 ps and 101.6 ps before it, on the post-route ECO's final); earlier finals 631.8 ps and 101.5 ps (tree rebuild), 620.9 ps and 87.0 ps (build A), 618.4 ps (the best), 625.1 ps, 640.1 ps (no ECO) | `make clock-insertion` (`top_clock_eco`, `top_post_eco`, `top_tree_rebuild`, `top_eco_recover`, `top_eco_route`, `top_eco`, `top_closure`); the rebuild reads 554.0 ps on its global route, 586.0 ps and 92.0 ps on its repaired ECO route and 571.2 ps and 77.2 ps on its final (`top_root_rebuild`) | met on the rebuild's final, whose sign-off is not run; open on the seven finals before (see open items) |
| top trunk on routed parasitics | 280 ps (294 ps derated), lanes within 20 ps | 323.2 ps to a lane pin, pins 19.2 ps apart, flat on the final of the clock ECO, as on the post-route ECO's and the tree rebuild's (314.7 ps on build A); a probe with the trunk rerouted on M5 to M7 read its lane pins 2 to 3 ps later | `make clock-insertion` (`top_clock_eco`) | spread met, trunk open |
| top routing | no overflow, no router violation | no overflowing gcell; detailed route with no violation; the ECO route left 3 M4 shorts to supply via stacks after 20 iterations, which the ECO's repair removed and its check reads gone; the post-route ECO's two routes of 101 and 5 new cells and the clock ECO's route of 34 new cells end with no violation; DRC and LVS pass in sign-off | `top_tree_rebuild`, `top_post_eco`, `top_clock_eco`, `signoff run` | met |
| top sign-off, flat timing | SIGNOFF PASS, no negative slack | sign-off: SIGNOFF OPEN, 28 passed, ir open; slack passes in every mode and corner (setup +5.1 ps at SS, hold +6.9 ps func and +1.6 ps shift at FF); flat: func and capture setup +5.1 ps SS, hold +29.1 ps SS and +7.0 ps FF; shift-mode setup +486.7 ps and hold +29.1 ps at SS, hold +5.7 ps at FF (-3.4 ps before the clock ECO) | `signoff run`, `make flat-timing-*` (`top_clock_eco`) | open: ir (`tool:` row); flat timing met |
| scan chains | at most 300 flops, within 10%, no phase over 30% | 164 chains of 227 to 247 flops (8.8%), phases 24.8% to 25.2%, no lockup needed | `make check-chains-top` (both levels) on the final databases (`top_clock_eco`; the map of `top_tree_rebuild`'s placement); the committed map is now the rebuild's (`top_root_rebuild`), whose floorplan check reads 36 top chains of at most 237 flops and phases at 24.8% to 25.2%, not yet checked on a final | met on the build before |
| shift simulation | every chain shifts, capture between loads | PASS at both levels: 164 chains, no unknown on `scan_out` after the first load | `make shift-sim-top` on the final netlists of the clock ECO (`top_clock_eco`); the lane in `shift_sim` | met |
| `scan_en` multicycle of the flow constraints | a proof or a bench assertion | asserted by the shift bench at both levels, and seen failing with `clk_core` running through a shift | `shift_sim` | met |
| SLVT share | at most 28% | lane 9.29%, top 6.45%, flat 8.96% of cells | `make slvt-share` on the final databases (`top_clock_eco`) | met |
| static IR per rail, both workloads | lane 0.5%, top 2.5%, flat 3% at 1.25 times power | top 1.811% VDD and 1.701% VSS dense, 0.540% and 0.539% shift; flat 1.838% and 1.601% dense, 0.525% and 0.526% shift, activity from netlist simulation of the clock ECO's final; lane 0.402% and 0.388% dense, 0.100% and 0.085% shift (on the post-route ECO's netlists) | `make ir-top ir-flat` (`top_clock_eco`), `make ir-lane` (`top_post_eco`) | met by the own runs; `signoff run` reads 2.94% at the top against its 2% (`tool:` row) |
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
| `make top-final top-handoff` | the top's global and detailed routing, the ECO's func, shift and recover passes, its whole route, the repair of the route's last violations, the threshold pass, two rounds of the post-route ECO and the clock ECO (new cells routed in the existing wiring), fill, merged GDS and hand-off views (the recover pass runs again without its guard when its setup repair stops on the global route); `TOP_FINAL_SOURCE=6_8_eco_post` builds the final from the post-route ECO, `6_7_eco_vt` from the threshold pass, `6_2_route` from the routed database without ECO |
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

- flat insertion, pending after three different attempts on the routed
  top, with a fourth, the rebuild with the clock root at the middle of
  the north edge and the core mux copies on the trunk (record
  `top_root_rebuild`), whose final reads 571.2 ps (skew 77.2 ps); that
  build's sign-off and other own checks are not run, so the item stays
  open until they are. The three: 624.1 ps against 595 ps on the clock ECO's final, the best being
  618.4 ps (the whole ECO route's final, record `top_eco_route`). The
  attempts: the ECO's clock balance on the routed arrivals (record
  `top_eco`), the tree rebuild (leaves centred without their dummy loads,
  mux repeaters, far registers moved to a near leaf, early leaves
  delayed; record `top_tree_rebuild`) and the clock ECO (SLVT swaps of the
  late groups' gates and a leaf delay bypass; record `top_clock_eco`),
  after the regional copies of the stagger muxes and the clock layer
  range before routing. What limits it: the lanes' latest registers
  arrive at 611.3 ps in lanes 0 and 7, since the trunk takes 323.2 ps to
  their pins against its 294 ps share and each lane's own tree 288.2 ps
  against 268 ps. Of the trunk, 63.5 ps is the port: the specification's
  BUFx4 drives the port net's 26.8 fF, 107.6 um of M7 from a port that the
  floorplan places over lane 6 (x = 311.55 um), where no cell can stand;
  the middle of the north edge, where the clock plan puts the port, is the
  channel between lanes 6 and 5, where a buffer beside the port would take
  an estimated 25 ps off every sink (a probe with a strong driving cell on
  the port read 37 ps, less about 12 ps for the BUFx4 into the buffer's
  pin; not built). The trunk rerouted on M5 to M7 came 2 to 3 ps later
  (probe). Of the lane's share, six delay buffers that the tree builder's
  latency balancing puts after the stagger mux hold the register tree 16
  ps past the lane's longest gated path. Both need a rebuild: the port in
  the channel with a buffer beside it, from the floorplan, and the lane
  from its tree stage. The top's own latest register (624.1 ps,
  `g_tap[1].u_tap_fifo.read_gray[3]_reg`) sits behind a leaf delay whose
  bypass would take the shift-mode hold of the 49 registers beside it
  (0.3 ps at FF) under the floor;
- the rebuild's ECO recover pass: its setup repair stopped on its first
  move in the incremental global route (`GRT-0228`, an edge usage below
  zero on the spine at x = 301 um), guarded or not, and ends only without
  the guard and without buffer removal, which make now runs in a second
  session; the shift-mode hold paths that the guard kept are then free to
  the setup repair, and the post-route ECO's shift step is what repairs
  them. The cause in the router is not found;
- the tap 5 read path (read pointer through the read mux to
  `middle_data`) was the worst setup path at the global route of the
  last three builds, from region 0 to region 1 below different mux
  copies;
- the static IR that `signoff run` reads at the top follows where the M7
  straps cross the lanes' centres (a `tool:` row); placing the straps to
  suit that model is not done, since the lane draws its current along all
  of its straps;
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
- IR from windowed activity at full pixel rate;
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
  `hold_open_clock_gates` with the same loop in `scripts/flat_timing.tcl`
  and `flow/trc_top/eco_vt.tcl`; `eco_drc.tcl` repeats the ECO route's
  detailed route call and the power grid stage's `via_layers`, and the
  ECO scripts their session preamble; the post-route ECO's
  `eco_post_list.tcl` holds a fourth copy of `hold_open_clock_gates`, and
  `eco_post.tcl` the ECO's lock, legalize and unlock sequence. The clock
  ECO's `eco_clock_list.tcl` holds a fifth copy of `hold_open_clock_gates`
  and of `worst_at`, and `eco_clock.tcl` repeats `eco_post.tcl`'s
  legalization, wire clearing and route; its summary's first line names
  the source database by a handle (a variable of its port code reuses the
  name). Changing `eco.tcl` or `eco_route.tcl` reruns the top's ECO and
  its two-hour route, and `eco_post.tcl` the post-route ECO's two rounds;
- SOLVER_MACS = 8 is not built; the lane is sized at 12.

The fakeram models are abstract and characterized only at a typical corner,
so every figure that rests on them is an estimate.
