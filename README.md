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
final of the port skew ECO on the build of ed3a778 (record `restart_repairs`), is in
`doc/pictures/trc_top_final.png`, the top after placement in the same
build in `doc/pictures/trc_top_placed.png`, the top's global-route overflow in
`doc/pictures/trc_top_congestion.png` (a global-route probe of commit b30ba5d) and the IR
maps of both workloads in `doc/pictures/ir_*.png` (lane, top and flat on
the same final).

## Status

**The block is not signed off: the top's final of the present RTL passes
every check of sign-off but `ir`, which stays open as a `tool:` row, so
its verdict is SIGNOFF OPEN.** Commit 461c718 changed the RTL of both levels: a lane keeps the
stream entries it has taken through `restart`, frame numbers count the
FRAME_START packets taken at the coverage port, a frame begins only on a
FRAME_START of at least two rows in IDLE, and the stagger control's
select flops clear while `test_mode` is low (record `restart_repairs`).
Commit a6181f3 times the phase-gate enables in the shift mode, with the
`scan_en` window of the Integration Notes, section 5, and 5aaf068 drops
`scan_en` from the static crossing waiver. The shift simulation checks
equal pulses on every phase again (32face3, record `shift_sim`).

The lane of 461c718 is signed off: `signoff run signoff/trc_lane.toml
--record` in its build folder gives SIGNOFF PASS (28 passed, 6 not
applicable; setup +13.1 ps at SS, hold +7.2 ps at FF, 32.871 mW, static
IR 0.216%). Its flow is that of 37f6f74 (record `lane_tree`). The build of
b187e83 built it again from synthesis and its sign-off gave the same
verdict and figures.

The top on that lane, in the build of ed3a778 (record `restart_repairs`,
sections "Build of ed3a778" and "Port skew ECO on the build of ed3a778";
the stages up to the ECO DRC are those of the build of b187e83,
unchanged), went through every stage of the flow to its final and GDS.
`signoff run signoff/trc_top.toml --record` on the final of its slew ECO
failed `clocks` on the port skew of `clk_core` alone: tap 6's lane-stage
skid registers 4 and 20, the head and tail of top scan chains, took the
clock 57.6 ps after the mean of the 334 registers on port paths at SS,
against 47.15 ps (5% of the period). They hang on one of two leaves of
the phase-2 stagger mux of region 1 near tap 6, whose registers read 47
to 63 ps after the leaves of the other groups nearby, and their path has
nine delay buffers of the clock balance ahead of that mux's clk_core
input. The port skew ECO stage (commits 910632e and 07133f5,
`6_11_eco_skew`) took two of them out, which moves that group in the func
and capture modes only, and put delay buffers at the 46 scan inputs whose
hold the earlier launch would have taken under 5 ps. On its final (built
with each of the two commits, the same DEF and netlist byte for byte),
`signoff run signoff/trc_top.toml --record` gives SIGNOFF OPEN with 28
checks passed: port skew 35.5 ps at SS, 37.7 ps at TT and 40.8 ps at FF;
slack passes in every mode and corner (setup +7.6 ps at SS, hold +6.1 ps
at FF, shift-mode hold +16.3 ps at TT); DRC, LVS, routing, electrical,
equivalence, gate-level simulation and mutants pass; `ir` is open as its
`tool:` row (2.9567% on VDD, 2.8762% on VSS against 2%; the project's
static IR run stands in and passes). The first sign-off run on that final
read FAIL only because the port skew row of `signoff/pending` then had
nothing under it; the row was taken out.

A build of 76a494b from an empty build folder on a new machine (record
`restart_repairs`, section "Build of 76a494b from an empty build
folder"), with the ECO DRC's placement check mended (11cae64) and a hold
step at SS in the port skew ECO (76a494b), took 5 h 7 min to the top's
views. Its lane gives SIGNOFF PASS with the figures above, and its top
SIGNOFF OPEN with 29 passed and `ir` open as its `tool:` row alone
(setup +6.2 ps at SS, hold +2.8 ps at FF and +27.3 ps at SS, shift-mode
hold +10.7 ps at SS, port skew of `clk_core` 33.3 ps at SS, 6,085.0 um2,
278.97 mW). The top's figures in the table stay those of the build of
ed3a778, since its tree stage does not repeat exactly (see the open
items); both finals reach the same verdict.

The top signed before the RTL change (record `top_root_rebuild`, RTL of
980ada8, lane of 04dce42) ended SIGNOFF OPEN with 28 passed and one
`tool:` row (ir, 2.93% against 2%; the project's own IR run stands in).
Its figures are kept in the table below where a row says so; they are not
figures of the present design.

**RTL freeze** is declared at commit 112fd1f, with the lane outline of
166.482 x 105.840 um and the die outline of 725.328 x 223.830 um. A later RTL
change needs a reason from a report, a review or a failing test; the change
of 461c718 mends defects that its bench cases show failing.

Each row names its run: a bench run (`+test=NAME`), a `signoff run`, a
record in `runs/`, or one of the project's own checks. The top's figures
of the present design come from the final of the port skew ECO on the
build of ed3a778 (commit 07133f5; the port skew ECO of 910632e and the
clock ECO as mended in d266ff1 give the same DEF and
netlist byte for byte) and the lane's from the build of b187e83
(the same lane, rebuilt unchanged), unless a row names another run.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane throughput | at least 353 Mpixel/s (530 planned) | 529.5 Mpixel/s, lowest lane | `+test=workload` in `signoff run` on the lane of 461c718 | met |
| solver issue rate | at least 1,050 MHz | 1,059 MHz (529.5 x 24 / 12) | `+test=workload` | met |
| bench | every run passes | all twelve runs pass at both levels; the top's bench check takes 47 s with its build on a loaded machine (26 s on 461c718, before `reset_core` gained its last three frames); `reset_core` ends on a frame that runs on TOLERANCE's reset value, and fails on the register without its reset (`tests/faults/bench.sh`, `tolerance_unreset`) | `signoff run --only design,bench,coverage,mutants` on c1ee782 (both levels) | met |
| mutants | 26 of 30, 14 of 20 in control | top 100% and 90% in control, lane 100% and 95%, on 461c718 and on c1ee782; survivors: the stagger counter's `lag` inverted and `window_valid`'s clear stuck at 0 (top), the lane's `rst_n` stuck in its clear (lane), see the open items | `signoff run --only coverage,mutants` on 461c718 and on c1ee782 | met, survivors open |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | `signoff run --only coverage,mutants` on 461c718 and on c1ee782 | met |
| four-state reset | no unknown control output | none unknown after reset, nor `shift_select` after `test_mode` rises with `scan_clk` parked; the case without reset is seen to fail, and the `test_mode` case fails on the RTL of 980ada8 | `scripts/four_state.sh` (CI), `restart_repairs` | met |
| lane sign-off | SIGNOFF PASS | PASS: setup +13.1 ps, hold +7.2 ps, DRC and LVS clean, 32.871 mW | `signoff run` on the lane of 461c718 | met |
| lane static IR | 0.4% at the workload's power | 0.216% | `signoff run` on the lane of 461c718 | met |
| lane insertion and skew shares | 255 ps (268 ps derated), 50 ps | lane of 461c718: latest sink 243.1 ps derated late at SS, skew 27.6 ps on its final (the lane's final report); earlier lanes: 301.6 ps derated late at SS, skew 34.0 ps (rebuild of 0b7fa23; 288.1 ps and 35.6 ps in the flat check on the top's final); the lane of 37f6f74 reads 260.9 ps and 29.8 ps on its final (246.8 ps and 36.6 ps for the lane of 553ac14) | `final_clock` report of the lane of 461c718; `lane_eco`, `make clock-insertion` (`top_root_rebuild`), `lane_tree` | met on the lane of 461c718; in the flat check not yet run |
| top trunk, placement parasitics | 280 ps (294 ps derated), lanes within 20 ps | present design (tree stage of the build of b187e83, on which the final stands): lane pins 194.7 to 200.3 ps late at SS, 5.6 ps apart, after the tree's repair; a build of d216995 from an empty build folder wrote the same report; previous design (RTL of 980ada8): 276.2 to 277.8 ps, 1.7 ps apart (commit 89b1c34) | `cts_clock_repaired.txt` of the top's tree stage; `top_global_route` | met |
| flat insertion and skew | 595 ps and 100 ps | present design (port skew ECO on the build of ed3a778): 492.0 ps from the port to any sink and 69.2 ps between any two sinks at SS, flat, on its final (516.6 ps and 93.8 ps on the final before the port skew ECO); previous design (RTL of 980ada8): 571.1 ps and 77.0 ps | `make clock-insertion` (`restart_repairs`, section "Port skew ECO on the build of ed3a778"; `top_root_rebuild`) | met |
| top trunk on routed parasitics | 280 ps (294 ps derated), lanes within 20 ps | present design (port skew ECO on the build of ed3a778): 241.9 ps to a lane pin, pins 9.2 ps apart, flat on its final; the top's registers 42.2 ps from the mean lane sink against the plan's 30 ps (WARN row; 66.8 ps before the port skew ECO) | `make clock-insertion` (`restart_repairs`) | met; plan share open |
| top routing | no overflow, no router violation | present design (build of ed3a778 and its port skew ECO, stages up to the ECO DRC from the build of b187e83): no overflowing gcell at global route; detailed route, ECO route (one M4 short, cleared by the ECO DRC stage), post-route ECO (round 1 on its third attempt), clock ECO, slew ECO and port skew ECO routes end with no violation; DRC and LVS pass in sign-off | `restart_repairs`, `signoff run` | met |
| top sign-off, flat timing | SIGNOFF PASS, no negative slack | present design (port skew ECO on the build of ed3a778): SIGNOFF OPEN, 28 passed, `ir` open as its `tool:` row; port skew of `clk_core` 35.5 ps at SS, 37.7 ps at TT, 40.8 ps at FF against 47.15 ps; slack passes in every mode and corner (setup +7.6 ps at SS, hold +6.1 ps at FF); flat: func and capture setup +7.6 ps at SS, hold +29.7 ps at SS and +6.1 ps at FF; shift-mode setup +461.9 ps and hold +25.4 ps at SS, hold +2.7 ps at FF ; the build of 76a494b from an empty build folder: SIGNOFF OPEN, 29 passed, `ir` open alone, setup +6.2 ps at SS, hold +2.8 ps at FF and +27.3 ps at SS, shift-mode hold +10.7 ps at SS | `signoff run`, `make flat-timing` (`restart_repairs`, sections "Port skew ECO on the build of ed3a778" and "Build of 76a494b from an empty build folder") | open: `ir` (`tool:` row) |
| scan chains | at most 300 flops, within 10%, no phase over 30% | present design (port skew ECO on the build of ed3a778): 164 chains of 227 to 247 flops (8.8%), phases 24.8% to 25.2% | `make check-chains-top` on that top final, `make check-chains-lane` on the lane's final of the build of b187e83 (`restart_repairs`); the scan stages of the build of b187e83 wrote the committed maps again unchanged | met |
| shift simulation | every chain shifts, capture between loads, equal pulses on every phase | PASS on the top's final of the port skew ECO on the build of ed3a778 (164 chains, 40,092 chain flops, 251 and 502 pulses on each phase, 0, 2, 4 and 6 ns after each group start) and on the lane of 461c718 (251 and 502 pulses on each phase; its build of b187e83); the restored equal-pulse check fails on the bench of 980ada8 ([251, 251, 250, 250]) | `make shift-sim-top` (`restart_repairs`), `make shift-sim-lane` (build of b187e83; `shift_sim` section 2) | met |
| phase-gate enables, shift | every timing exception written, hold met in shift | present design (port skew ECO on the build of ed3a778), flat with the lanes' scan enables timed: `scan_en` with its 0.5 to 1.0 ns window, hold at the top's scan enables +129.5 ps SS and +275.1 ps FF, at a lane's +347.6 ps SS (lane 5) and +401.3 ps FF (lane 7), setup at a phase gate +481.5 ps SS and +684.2 ps FF; `gate_state` to the gate enables setup +816.5 ps SS; sign-off of that final passes slack in the shift mode: setup +461.9 ps at SS, hold +17.3 ps at SS, +16.3 ps at TT and +6.1 ps at FF | `make scan-en-window` (`shift_constraints`, section "The window on the routed top, flat"); `signoff run` (`restart_repairs`) | met |
| `scan_en` multicycle of the flow constraints | a proof or a bench assertion | asserted by the shift bench at both levels, and seen failing with `clk_core` running through a shift | `shift_sim` | met |
| SLVT share | at most 28% | present design (port skew ECO on the build of ed3a778): lane 11.43%, top 6.74%, flat 10.87% of cells | `make slvt-share` on the final databases (`restart_repairs`) | met |
| static IR per rail, both workloads | lane 0.5%, top 2.5%, flat 3% at 1.25 times power | present design (port skew ECO on the build of ed3a778, activity from netlist simulation of its final): top 1.777% VDD and 2.026% VSS dense, 0.579% and 0.570% shift; flat 1.726% and 1.989% dense, 0.565% and 0.558% shift; lane 0.366% and 0.402% dense, 0.073% and 0.081% shift | `make ir-lane ir-top ir-flat` (`restart_repairs`, section "Port skew ECO on the build of ed3a778") | met |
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
| `make top-final top-handoff` | the top's global and detailed routing, the ECO's func, shift and recover passes, its whole route, the repair of the route's last violations, the threshold pass, two rounds of the post-route ECO, the clock ECO, the slew ECO and the port skew ECO (new cells routed in the existing wiring), fill, merged GDS and hand-off views (the recover pass runs again without its guard when its setup repair stops on the global route); `TOP_FINAL_SOURCE=6_10_eco_slew` builds the final from the slew ECO, `6_9_eco_clock` from the clock ECO, `6_8_eco_post` from the post-route ECO, `6_7_eco_vt` from the threshold pass, `6_2_route` from the routed database without ECO |
| `make ir-lane ir-top ir-flat` | static IR of both workloads at each level, with maps |
| `make flat-timing clock-insertion scan-en-window slvt-share` | the project's own flat timing, flat insertion and skew, `scan_en` window of the shift mode, and SLVT share checks |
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

- the top of the present RTL is not signed off: on the final of the port
  skew ECO on the build of ed3a778 sign-off gives SIGNOFF OPEN, with `ir`
  open as its `tool:` row. The port skew passes at 35.5 ps at SS, 37.7 ps
  at TT and 40.8 ps at FF against 47.15 ps; at FF the latest port
  register is `halo_left_in_data[20]`, which the stage did not move. The
  stage counted 2 ps of lost gain for each delay buffer that it takes
  out, and its flow reading after the route showed about 5 ps more for
  each (24.6 ps gained where 30.1 ps was counted), since the buffer left
  ahead of the mux then drives the longer net; a stage that needs its
  whole counted gain would fall short. The two earlier trials (branch
  `port-skew-trial`, commits e1253d5 and c3173f7, record
  `restart_repairs`, section "Build of ed3a778"), a clock repeater and a
  wider wire, are not part of the flow. Flat
  timing and IR of the present design are listed in the rows above where
  they ran. The top of b73015d on the
  lane of 37f6f74 stopped in its ECO DRC stage on an M6 short of a gated
  clock net at lane 7's edge (record `lane_tree`, section 9); the ECO DRC
  stage moves the cells of such a net off the lane's edge (commit
  c1d9053). Up to 11cae64 that move stopped the stage in its placement
  check (`DPL-0033`, the end caps beside the lane under its blockage),
  as a build of c37debf did on two other machines; with 11cae64 the check
  passes on synthetic markers (record `restart_repairs`, section "ECO DRC
  placement check at a lane's edge"), and the repair's route after such
  a move has not run to its end;
- a build from an empty build folder reaches sign-off's verdict only as
  far as one build shows: the build of 76a494b from an empty folder on a
  new machine (record `restart_repairs`, section "Build of 76a494b from an
  empty build folder") gave SIGNOFF PASS on the lane and SIGNOFF OPEN on
  the top, `ir` open as its `tool:` row alone, after the port skew ECO's
  SS hold step mended the tap input that the build of d216995 had missed
  (hold at SS -2.3 ps and -9.1 ps there, +27.3 ps and +10.7 ps here). Its
  ECO route left no marker, so the ECO DRC's mended placement check (see
  above) did not run in it. The project's own checks pass on that build,
  with the clock plan's lane pins 20.8 ps apart against 20 ps (a WARN
  row, 9.2 ps on the build of ed3a778). `make signoff` was not run there
  as one command, but each of its parts was;
- the top's tree stage does not repeat exactly: its `optimize_mirroring`
  (OpenROAD 26Q2) flips one or two cells at the same sites differently
  from run to run (three runs of `flow/trc_top/cts.tcl` on the same
  scan database at four threads gave three different databases, each
  apart from the others by an N or FN, S or FS orientation alone), so a
  build from an empty build folder leaves the signed-off final from the
  tree stage on and needs its own sign-off; every stage ahead of the tree
  repeated byte for byte, the stages after it repeat on their own input
  (see the clock ECO mend in `restart_repairs`), and the lane, whose
  placement, scan and tree stages call `optimize_mirroring` too, came out
  byte for byte the same in a build from an empty build folder;
- the flow's sessions that estimate parasitics (placement to global
  route, the ECO's func, shift and recover passes), the top's ECO
  extraction and ECO DRC check sessions and every lane session still
  read the SDC before the parasitics, so their port budgets count
  from a reference pin chosen on arrivals without wires; the lane passes
  sign-off as built;
- the post-route ECO's confirm step (b4d5abf) has never refused a pin: in
  the build of ed3a778 it kept all 850 data pins that the shift step
  listed (func setup at SS of 725 ps and more at the tap FIFO entries), so
  its refusing branch has not run;
- sign-off's top shift mode takes `scan_en` at the lane pins as a
  constant, since the lane views time it against `clk_core` alone; the
  lanes' scan enables are timed against the phases with the `scan_en`
  window only by the project's flat check (`make scan-en-window`), which
  passes on the present final;
- `TOP_CLOCK_IDEAL=1` of `scripts/flat_timing.tcl`, a development option,
  no longer makes the phase trees ideal, since the phase clocks now start
  at the phase gates' clock pins;
- the clock plan's share of the top's registers on the top's final
  (`make clock-insertion`, WARN row): 42.2 ps from the mean lane sink
  against the plan's 30 ps (lane pins 9.2 ps apart against 20 ps); the
  specification's limits, 595 ps and 100 ps flat, are met at 492.0 ps
  and 69.2 ps;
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
- three surviving mutants: the lane's `rst_n` always falls together with
  `restart`, and a clear lasts about 20 core edges, so `window_valid`'s
  clear condition stuck at 0 is masked, which no stimulus at the top's
  ports can show; and the stagger counter's `lag` inverted, which moves
  the phases only while `scan_en` is high. In the RTL the phases reach no
  port (the RTL has no scan chains and ties `scan_out` low), and sign-off's
  bench may not reach inside the design: a bench check that read the
  stagger's outputs by hierarchical name caught the mutant in a trial and
  was refused by sign-off's design check (`bench/inside`), so it is not
  in the bench. The phase order and pulse counts are checked on the
  netlist by the gate-level shift simulation (`shift_sim`);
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
  and of `worst_at`, its setup step the shape of the post-route ECO's
  confirm step, and `eco_clock.tcl` repeats `eco_post.tcl`'s
  legalization, wire clearing and route; its summary's first line names
  the source database by a handle (a variable of its port code reuses the
  name). The slew ECO's `eco_slew.tcl` repeats the clock ECO's and the
  post-route ECO's legalization and route, the ECO's end of the detailed
  route, and `eco_post_list.tcl`'s pin centre and distance procedures,
  and `eco_slew_extract.tcl` the clock ECO's extraction. The port skew
  ECO's `eco_skew.tcl` repeats the clock ECO's bypass and delay-buffer
  code and the legalization and route of the other ECO stages,
  `eco_skew_list.tcl` holds a sixth copy of `hold_open_clock_gates` and
  `worst_at`, and `eco_skew_extract.tcl` repeats the slew ECO's
  extraction. The fault scripts under `tests/faults` repeat their
  preamble (scratch folder and clean-up) in the same shape. Changing
  `eco.tcl` or `eco_route.tcl` reruns the top's ECO and its two-hour
  route, and `eco_post.tcl` the post-route ECO's two rounds;
- `flow/ir/cell_models.sv` holds one latch model for each clock gate cell
  that the netlists use (three alike); the IR activity simulation had not
  run since the lane's tree took ICGx2 cells, for which it had no model;
- SOLVER_MACS = 8 is not built; the lane is sized at 12.

The fakeram models are abstract and characterized only at a typical corner,
so every figure that rests on them is an estimate.
