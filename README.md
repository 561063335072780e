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
final of the root rebuild with its slew ECO (flow of f4d0e5d, record
`top_root_rebuild`), is in
`doc/pictures/trc_top_final.png`, the top after placement in
`doc/pictures/trc_top_placed.png`, the top's global-route overflow in
`doc/pictures/trc_top_congestion.png` (a global-route probe of commit b30ba5d) and the IR
maps of both workloads in `doc/pictures/ir_*.png` (top and flat on the
same final).

## Status

**The lane is signed off; the block's sign-off has one open row, a
`tool:` row.** `signoff run signoff/trc_lane.toml --record` gives SIGNOFF
PASS on the lane of commit 04dce42 (28 checks passed, 6 not applicable;
setup +3.3 ps, hold +8.0 ps, 32.839 mW; record `lane_eco`), and again in
the top's latest build folder (record `top_root_rebuild`, section 8).

The top's latest build (record `top_root_rebuild`, flow of f4d0e5d, lane
of 04dce42) is the top built again from its floorplan with `clk_core` at
the middle of the north edge, a root buffer beside it in four rows kept
for it, the trunk starting at the spine's centre and the core mux copies
taking their clock from the trunk; then the ECO passes, the post-route
ECO, the clock ECO and a slew ECO, which puts a repeater half way to each
group of far loads of a net over the slew limit (six repeaters on four
nets that the post-route ECO's two-pin rule leaves). `signoff run
signoff/trc_top.toml -j 8 --record` on its final ends SIGNOFF OPEN with
28 passed, among them slack (setup +6.4 ps at SS, hold +4.9 ps at FF in
the func mode and +4.2 ps in the shift mode, every mode and corner met),
electrical, clocks, DRC, LVS, grid, routing, equivalence, bench,
coverage, mutants, gatesim, crossings, power and constraints (278.22 mW,
472,644 um of wire). One stays open on its pending row:

- ir: 2.93% against 2%. The ir check feeds each lane's current in at
  the middle of each of its pin shapes (`tool:` row; the same figure on
  this final); the project's own IR run stands in.

The project's own checks on that final all pass: flat insertion 571.1 ps
against 595 ps and flat skew 77.0 ps against 100 ps (624.1 ps and 93.8 ps
on the build before); flat timing in every mode and corner (func and
capture setup +4.4 ps at SS, hold +10.9 ps at SS and +8.0 ps at FF;
shift-mode setup +469.3 ps, hold +29.1 ps at SS and +4.2 ps at FF); the
SLVT share (9.00% flat); the chain and phase map check; the shift
simulation; and static IR per rail at 1.25 times the power (top 1.718%
and 1.933% dense, flat 1.571% and 1.892%). The block is not signed off
while the ir row is open.

**The next build.** The flow at this commit changes the lane: its tree
stage makes the clock gates SLVT `ICGx2` and holds the tree builder's
gate clusters to 20 um (commit 553ac14), its synthesis keeps the state
machines' encoding (d2c11a7), its floorplan keeps the outline frozen at
RTL freeze (0ee88a0), and a threshold pass after its final moves the
cells of its last setup paths to SLVT (37f6f74); record `lane_tree`. The
lane of 553ac14 alone read its latest sink at 246.8 ps against its share
of 268 ps, but its sign-off failed rtl at the default draw on two
registers that the recoded state machine left without names (`--seed 2`
passed), hence the encoding kept. The lane of 37f6f74 reads its latest
sink at 260.9 ps (skew 29.8 ps), setup +4.4 ps and hold +8.1 ps on its
final, and its `signoff run` gives SIGNOFF PASS (28 passed; setup +4.4
ps, hold +8.1 ps, 32.813 mW). The top is being built again on that
lane's views. Its clock nets that drive the tree's own cells now route
on M6 and M7 (commit b73015d, record `lane_tree` section 8): on its
global route the lane pins come 10.6 ps apart instead of 30.2 ps and the
flat insertion is 498.8 ps instead of 541.8 ps, and on its detailed
route 10.3 ps apart, flat insertion 521.0 ps and flat skew 98.6 ps at SS
before the ECOs. Its ECO route left four markers, and its ECO DRC stage
met three defects of its own script, each mended (section 9): its check
before the repair ran in the repair's session, its legalization flipped
11,626 mirrored cells over the whole die, and it had no attempt loop for
pins without an access point; the fourth and fifth runs still left an
M6 short of a gated clock net at lane 7's edge, whose cause is not
found. That build has not reached its
final; the figures below come from the build above.

**RTL freeze** is declared at commit 112fd1f, with the lane outline of
166.482 x 105.840 um and the die outline of 725.328 x 223.830 um. A later RTL
change needs a reason from a report, a review or a failing test. The lane's
RTL has not changed since its signed-off build.

The figures come from commit 04dce42 for the lane and, for the top, from
its root rebuild (flow of bf0e3e8 to the final of the clock ECO, f4d0e5d
for the slew ECO and the final, record `top_root_rebuild`), unless a row
names another; the flow at this commit differs from those in the lane's
synthesis, floorplan, tree stage and final (record `lane_tree`). Each names its run: a bench run
(`+test=NAME`), a `signoff run`, a record in `runs/`, or one of the
project's own checks.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane throughput | at least 353 Mpixel/s (530 planned) | 529.5 Mpixel/s, lowest lane | `+test=workload` in `lane_signoff` | met |
| solver issue rate | at least 1,050 MHz | 1,059 MHz (529.5 x 24 / 12) | `+test=workload` | met |
| bench | every run passes | every run passes at both levels; the top's ten runs with their build take 20.6 s (4.97 s of simulation) against the 40 s that sign-off asks for all runs together | `signoff run` bench (`lane_signoff`, top run of e957e21); `signoff run --only bench` on the top at b73015d with eight cores in use beside it | met |
| mutants | 26 of 30, 14 of 20 in control | both pass with 49 caught after the new bench tests; one survivor a level, each shown not visible at the top's ports | `signoff run --only bench,coverage,mutants` on commit 567110e | met |
| coverage | 90% of lines and branches | lane 99.63% and 99.55%, top 99.72% and 99.66% | `signoff run --only coverage` (CI) | met |
| four-state reset | no unknown control output | none unknown; the case without reset is seen to fail | `scripts/four_state.sh` (CI) | met |
| lane sign-off | SIGNOFF PASS | PASS: setup +3.3 ps, hold +8.0 ps, DRC and LVS clean, 32.839 mW | `signoff run` on the rebuild of 04dce42 (`lane_eco`) | met |
| lane static IR | 0.4% at the workload's power | 0.239% VDD, 0.272% VSS | `signoff run` on the rebuild of 04dce42 | met |
| lane insertion and skew shares | 255 ps (268 ps derated), 50 ps | 301.6 ps derated late at SS, skew 34.0 ps (rebuild of 0b7fa23; 288.1 ps and 35.6 ps in the flat check on the top's final); the lane of 37f6f74 reads 260.9 ps and 29.8 ps on its final (246.8 ps and 36.6 ps for the lane of 553ac14) | `lane_eco`, `make clock-insertion` (`top_root_rebuild`), `lane_tree` | met on the lane of 37f6f74, whose top is not built yet; missed on the lane in the top |
| top trunk, placement parasitics | 280 ps (294 ps derated), lanes within 20 ps | 276.2 to 277.8 ps, 1.7 ps apart after the tree (commit 89b1c34) | `top_global_route` | met on placement parasitics only |
| flat insertion and skew | 595 ps and 100 ps | 571.1 ps and 77.0 ps at SS, flat, on the final of the root rebuild with its slew ECO (571.2 ps and 77.2 ps before the slew ECO, 554.0 ps on its global route); the eight finals before read 624.1 ps and 93.8 ps (clock ECO), 631.8 ps (post-route ECO, tree rebuild), 620.9 ps, 618.4 ps, 625.1 ps and 640.1 ps | `make clock-insertion` (`top_root_rebuild`; the finals before in `top_clock_eco`, `top_post_eco`, `top_tree_rebuild`, `top_eco_recover`, `top_eco_route`, `top_eco`, `top_closure`) | met |
| top trunk on routed parasitics | 280 ps (294 ps derated), lanes within 20 ps | 269.5 ps to a lane pin, pins 22.7 ps apart (column 1 behind the ECO's column delay), flat on the final of the root rebuild; the top's registers 45.1 ps from the mean lane sink against the plan's 30 ps (323.2 ps, 19.2 ps apart, on the clock ECO's final before) | `make clock-insertion` (`top_root_rebuild`, `top_clock_eco`) | trunk met, spread and top offset open (plan shares) |
| top routing | no overflow, no router violation | no overflowing gcell; detailed route, ECO route, post-route ECO, clock ECO and slew ECO routes with no violation; the ECO's repair found no marker; DRC and LVS pass in sign-off | `top_root_rebuild`, `signoff run` | met |
| top sign-off, flat timing | SIGNOFF PASS, no negative slack | sign-off: SIGNOFF OPEN, 28 passed, ir open; slack passes in every mode and corner (setup +6.4 ps at SS, hold +4.9 ps func and +4.2 ps shift at FF); flat: func and capture setup +4.4 ps SS, hold +10.9 ps SS and +8.0 ps FF; shift-mode setup +469.3 ps and hold +29.1 ps at SS, hold +4.2 ps at FF | `signoff run`, `make flat-timing-*` (`top_root_rebuild`) | open: ir (`tool:` row); flat timing met |
| scan chains | at most 300 flops, within 10%, no phase over 30% | 164 chains of 227 to 247 flops (8.8%), phases 24.8% to 25.2%, no lockup needed | `make check-chains-top` (both levels) on the final databases of the root rebuild, with the maps of its build (`top_root_rebuild`, commit 96fbe07); the lane's map at this commit is the lane of 37f6f74's | met |
| shift simulation | every chain shifts, capture between loads | PASS at both levels: 164 chains, 40,117 captured bits unloaded as deposited, no unknown on `scan_out` after the first load | `make shift-sim-top` on the final netlists of the root rebuild (`top_root_rebuild`); the lane in `shift_sim` | met |
| `scan_en` multicycle of the flow constraints | a proof or a bench assertion | asserted by the shift bench at both levels, and seen failing with `clk_core` running through a shift | `shift_sim` | met |
| SLVT share | at most 28% | lane 9.29%, top 6.76%, flat 9.00% of cells | `make slvt-share` on the final databases (`top_root_rebuild`) | met |
| static IR per rail, both workloads | lane 0.5%, top 2.5%, flat 3% at 1.25 times power | top 1.718% VDD and 1.933% VSS dense, 0.562% and 0.585% shift; flat 1.571% and 1.892% dense, 0.547% and 0.572% shift, activity from netlist simulation of the root rebuild's final; lane 0.402% and 0.388% dense, 0.100% and 0.085% shift (on the post-route ECO's netlists) | `make ir-top ir-flat` (`top_root_rebuild`), `make ir-lane` (`top_post_eco`) | met by the own runs; `signoff run` reads 2.93% at the top against its 2% (`tool:` row) |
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
| `make lane-final lane-abstract` | lane synthesis through placement, scan, clock tree, global and detailed routing, the ECO stage, fill, the threshold pass and GDS, then its abstract and SS, TT and FF timing views |
| `make lane-handoff` | the lane's GDS, LEF, Liberty, netlist, SPEF and resolved SDC of each mode in `build/handoff/trc_lane` |
| `make top-cts` | top synthesis, floorplan, power grid, placement, scan and clock trees |
| `make top-final top-handoff` | the top's global and detailed routing, the ECO's func, shift and recover passes, its whole route, the repair of the route's last violations, the threshold pass, two rounds of the post-route ECO, the clock ECO and the slew ECO (new cells routed in the existing wiring), fill, merged GDS and hand-off views (the recover pass runs again without its guard when its setup repair stops on the global route); `TOP_FINAL_SOURCE=6_9_eco_clock` builds the final from the clock ECO, `6_8_eco_post` from the post-route ECO, `6_7_eco_vt` from the threshold pass, `6_2_route` from the routed database without ECO |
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

- the lane of the flow at this commit (record `lane_tree`) meets its
  insertion share, but the top is not yet built on its views, so the
  lane in the block is still the one of 04dce42, whose own tree takes
  288.1 ps against the plan's 268 ps in the flat check (the flat
  insertion and skew of the specification are met regardless). The
  chain maps committed are those of the build on the new lane (the
  lane's, and the top's from that build's scan stage), not those of the
  signed build. That build stopped in its ECO DRC stage on an M6 short of
  the gated clock net `g_tap[6].u_tap_fifo.g_entry[4].entry_clk` to lane
  7's obstruction and VSS at the lane's edge, a marker of its ECO route
  (record `lane_tree`, section 9);
- the clock plan's shares on the top's final (`make clock-insertion`,
  WARN rows): lane pins 22.7 ps apart against 20 ps, since the ECO's
  clock balance delays column 1's pins, and the top's registers 45.1 ps
  from the mean lane sink against 30 ps; the specification's limits,
  595 ps and 100 ps flat, are met;
- the ECO recover pass of the root rebuild: its setup repair stopped on its first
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
- two surviving mutants that no stimulus at the top's ports can show: the
  lane's `rst_n` always falls together with `restart`, and a clear lasts
  about 20 core edges, so `window_valid`'s clear condition stuck at 0 is
  masked;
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
  detailed route call, the power grid stage's `via_layers`, and the
  post-route ECO's lock around legalization and its reading of the
  pins without an access point, and the
  ECO scripts their session preamble; the post-route ECO's
  `eco_post_list.tcl` holds a fourth copy of `hold_open_clock_gates`, and
  `eco_post.tcl` the ECO's lock, legalize and unlock sequence. The clock
  ECO's `eco_clock_list.tcl` holds a fifth copy of `hold_open_clock_gates`
  and of `worst_at`, and `eco_clock.tcl` repeats `eco_post.tcl`'s
  legalization, wire clearing and route; its summary's first line names
  the source database by a handle (a variable of its port code reuses the
  name). The slew ECO's `eco_slew.tcl` repeats the clock ECO's and the
  post-route ECO's legalization and route, the ECO's end of the detailed
  route, and `eco_post_list.tcl`'s pin centre and distance procedures,
  and `eco_slew_extract.tcl` the clock ECO's extraction. Changing
  `eco.tcl` or `eco_route.tcl` reruns the top's ECO and its two-hour
  route, and `eco_post.tcl` the post-route ECO's two rounds;
- SOLVER_MACS = 8 is not built; the lane is sized at 12.

The fakeram models are abstract and characterized only at a typical corner,
so every figure that rests on them is an estimate.
