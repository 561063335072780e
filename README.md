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

**The block is not signed off: the first final of the top of the
present RTL fails sign-off.** Commit 461c718 changed the RTL of both levels: a lane keeps the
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

The top on that lane, in the build of b187e83 (record `restart_repairs`,
section "Build of b187e83"), passed its global route (WNS -21.7 ps, no
overflowing gcell), its detailed route (3,165 s, no violation), its ECO
passes (func +26.5 ps, shift 3,484 s, recover +9.9 ps, estimates), its ECO
route (5,295 s, one M4 supply short, cleared by the ECO DRC stage), its
threshold pass (setup +8.0 ps at SS, func hold +5.1 ps at FF, shift-mode
hold -6.8 ps at FF) and both rounds of its post-route ECO, whose shift step
now also delays data pins fed from input ports: round 1 put 506 delay
buffers ahead of 343 such pins and 41 scan inputs, and tap 7's FIFO
entries then read +9.2 ps or more of shift-mode hold at FF. Round 2's
lists leave two shift-mode hold misses at FF that the post-route ECO does
not repair: -1.2 ps at `g_tap[6].u_tap_fifo.u_read_pointer_sync.first_stage[0]_reg/D`,
a data pin fed from a register, and -1.1 ps at the port `scan_out[146]`.
Up to the threshold pass its figures equal those of the build before
(f1d6834 onward), whose routes ran on eight threads.

A final of that build from its post-route ECO's database
(`TOP_FINAL_SOURCE=6_8_eco_post`, without the clock and slew ECOs, in a
second checkout of 55fe60f) went to `signoff run signoff/trc_top.toml`:
of the checks that had run when this was written, all passed but four. Slack: func and capture setup
-1.3 ps at SS (`cov_tdata[27]` to `u_coverage_split.beat_data[27]_reg/D`,
one endpoint), and shift-mode hold at SS, TT and FF (-21.5 ps at FF,
`tap6_tdata[7]` to `g_tap[6].u_tap_fifo.entry[95]_reg/D`, 296 endpoints
at FF); electrical: one pin over the slew limit (0.340 ns against 0.32 at
SS), which the slew ECO repairs in the full flow; clocks: port skew
of `clk_core` at two of 334 port registers (tap 6's lane-stage skid
registers, 56.7 ps from the mean against 47.2 ps at SS), the kind of late
top register that the clock ECO pulls earlier; ir: the `tool:` row
below (2.9565% on VDD, 2.876% on VSS). Chain check and gate-level shift
simulation pass on that final (164 chains, 251 and 502 pulses on each
phase). The flow read those tap paths 34.6 ps more optimistically than
sign-off, because each of its sessions read the SDC before the
parasitics, so the port budgets' reference pin (the register at the mean
clock arrival) was chosen on arrivals without wires; sign-off reads its
parasitics first. Commit 8a5cd79 reads the parasitics before the SDC in the
post-route ECO's list, threshold pass, clock ECO list, slew ECO, final,
mode SDC and timing-view sessions (record `restart_repairs`, section
"Build of b187e83"); no build has run it yet. The clock ECO of the
full build was stopped in its route, so no figure comes from a final
after it.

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
record in `runs/`, or one of the project's own checks.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lane throughput | at least 353 Mpixel/s (530 planned) | 529.5 Mpixel/s, lowest lane | `+test=workload` in `signoff run` on the lane of 461c718 | met |
| solver issue rate | at least 1,050 MHz | 1,059 MHz (529.5 x 24 / 12) | `+test=workload` | met |
| bench | every run passes | all twelve runs pass at both levels; the top's bench check takes 26 s with its build, against the 40 s that sign-off asks for all runs together | `signoff run --only lock,design,bench` on 461c718 (top), `signoff run` on the lane of 461c718 | met |
| mutants | 26 of 30, 14 of 20 in control | top 100% and 90% in control, lane 100% and 95%; survivors: the stagger counter's `lag` inverted and `window_valid`'s clear stuck at 0 (top), the lane's `rst_n` stuck in its clear (lane), see the open items | `signoff run --only coverage,mutants` on 461c718 | met, survivors open |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels | `signoff run --only coverage,mutants` on 461c718 | met |
| four-state reset | no unknown control output | none unknown after reset, nor `shift_select` after `test_mode` rises with `scan_clk` parked; the case without reset is seen to fail, and the `test_mode` case fails on the RTL of 980ada8 | `scripts/four_state.sh` (CI), `restart_repairs` | met |
| lane sign-off | SIGNOFF PASS | PASS: setup +13.1 ps, hold +7.2 ps, DRC and LVS clean, 32.871 mW | `signoff run` on the lane of 461c718 | met |
| lane static IR | 0.4% at the workload's power | 0.216% | `signoff run` on the lane of 461c718 | met |
| lane insertion and skew shares | 255 ps (268 ps derated), 50 ps | lane of 461c718: latest sink 243.1 ps derated late at SS, skew 27.6 ps on its final (the lane's final report); earlier lanes: 301.6 ps derated late at SS, skew 34.0 ps (rebuild of 0b7fa23; 288.1 ps and 35.6 ps in the flat check on the top's final); the lane of 37f6f74 reads 260.9 ps and 29.8 ps on its final (246.8 ps and 36.6 ps for the lane of 553ac14) | `final_clock` report of the lane of 461c718; `lane_eco`, `make clock-insertion` (`top_root_rebuild`), `lane_tree` | met on the lane of 461c718; in the flat check not yet run |
| top trunk, placement parasitics | 280 ps (294 ps derated), lanes within 20 ps | previous design (RTL of 980ada8): 276.2 to 277.8 ps, 1.7 ps apart after the tree (commit 89b1c34) | `top_global_route` | open for the present design |
| flat insertion and skew | 595 ps and 100 ps | previous design (RTL of 980ada8): 571.1 ps and 77.0 ps at SS, flat, on the final of the root rebuild with its slew ECO (571.2 ps and 77.2 ps before the slew ECO, 554.0 ps on its global route); the eight finals before read 624.1 ps and 93.8 ps (clock ECO), 631.8 ps (post-route ECO, tree rebuild), 620.9 ps, 618.4 ps, 625.1 ps and 640.1 ps | `make clock-insertion` (`top_root_rebuild`; the finals before in `top_clock_eco`, `top_post_eco`, `top_tree_rebuild`, `top_eco_recover`, `top_eco_route`, `top_eco`, `top_closure`) | open for the present design |
| top trunk on routed parasitics | 280 ps (294 ps derated), lanes within 20 ps | previous design (RTL of 980ada8): 269.5 ps to a lane pin, pins 22.7 ps apart (column 1 behind the ECO's column delay), flat on the final of the root rebuild; the top's registers 45.1 ps from the mean lane sink against the plan's 30 ps (323.2 ps, 19.2 ps apart, on the clock ECO's final before) | `make clock-insertion` (`top_root_rebuild`, `top_clock_eco`) | open for the present design |
| top routing | no overflow, no router violation | previous design (RTL of 980ada8): no overflowing gcell; detailed route, ECO route, post-route ECO, clock ECO and slew ECO routes with no violation; the ECO's repair found no marker; DRC and LVS pass in sign-off | `top_root_rebuild`, `signoff run` | open for the present design |
| top sign-off, flat timing | SIGNOFF PASS, no negative slack | previous design (RTL of 980ada8): sign-off: SIGNOFF OPEN, 28 passed, ir open; slack passes in every mode and corner (setup +6.4 ps at SS, hold +4.9 ps func and +4.2 ps shift at FF); flat: func and capture setup +4.4 ps SS, hold +10.9 ps SS and +8.0 ps FF; shift-mode setup +469.3 ps and hold +29.1 ps at SS, hold +4.2 ps at FF | `signoff run`, `make flat-timing-*` (`top_root_rebuild`) | open for the present design |
| scan chains | at most 300 flops, within 10%, no phase over 30% | present design (build of b187e83, first final): 164 chains of 227 to 247 flops (8.8%), phases 24.8% to 25.2%; previous design (RTL of 980ada8): 164 chains of 227 to 247 flops (8.8%), phases 24.8% to 25.2%, no lockup needed | `make check-chains-top` (both levels) on the final databases of the root rebuild, with the maps of its build (`top_root_rebuild`, commit 96fbe07); `make check-chains-lane check-chains-top` on the lane's final and the top's first final of the build of b187e83, whose scan stages wrote the maps at this commit again unchanged (`restart_repairs`) | met on the top's first final of the present design |
| shift simulation | every chain shifts, capture between loads, equal pulses on every phase | PASS on the lane of 461c718 (251 and 502 pulses on each phase; its build of b187e83 again) and on the top's first final of the build of b187e83 (post-route ECO's database; 164 chains, 251 and 502 pulses on each phase, 0, 2, 4 and 6 ns after each group start); the restored equal-pulse check fails on the bench of 980ada8 ([251, 251, 250, 250]) | `make shift-sim-lane`, `make shift-sim-top` (`restart_repairs`, build of b187e83; `shift_sim` section 2) | met |
| phase-gate enables, shift | every timing exception written, hold met in shift | `gate_state` to the gate enables setup +814.4 ps at SS; `scan_en` with its 0.5 to 1.0 ns window: hold at the scan enables +178.7 ps SS and +318.0 ps FF, setup at phase gate 0 +495.3 ps SS (estimates on the clock-tree database, placement parasitics) | `shift_constraints`, commit a6181f3; `signoff run --early` on the synthesized top passes | estimate met; sign-off of the top not run |
| `scan_en` multicycle of the flow constraints | a proof or a bench assertion | asserted by the shift bench at both levels, and seen failing with `clk_core` running through a shift | `shift_sim` | met |
| SLVT share | at most 28% | previous design (RTL of 980ada8): lane 9.29%, top 6.76%, flat 9.00% of cells | `make slvt-share` on the final databases (`top_root_rebuild`) | open for the present design |
| static IR per rail, both workloads | lane 0.5%, top 2.5%, flat 3% at 1.25 times power | previous design (RTL of 980ada8): top 1.718% VDD and 1.933% VSS dense, 0.562% and 0.585% shift; flat 1.571% and 1.892% dense, 0.547% and 0.572% shift, activity from netlist simulation of the root rebuild's final; lane 0.402% and 0.388% dense, 0.100% and 0.085% shift (on the post-route ECO's netlists) | `make ir-top ir-flat` (`top_root_rebuild`), `make ir-lane` (`top_post_eco`) | open for the present design |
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

- the top of the present RTL is not signed off. Its only final so far
  (post-route ECO's database of the build of b187e83, without the clock
  and slew ECOs) fails sign-off's slack (shift-mode hold -21.5 ps at FF
  at the tap FIFO entries, func setup -1.3 ps at one coverage input),
  its slew limit on one pin and the port skew of two registers; the flow's fix of the reference pins
  (8a5cd79) and the confirm step (b4d5abf) have not run in a build. Flat
  timing and insertion, SLVT share and IR on the present design are not
  run; the rows above that name the previous design are not figures of
  this one. The top of b73015d on the
  lane of 37f6f74 stopped in its ECO DRC stage on an M6 short of a gated
  clock net at lane 7's edge (record `lane_tree`, section 9); the ECO DRC
  stage now moves the cells of such a net off the lane's edge (commit
  c1d9053), which no repair has used yet;
- a full build of the top takes about six hours after the lane's half
  hour (build of b187e83: detailed route 3,165 s, shift ECO 3,484 s, ECO
  route 5,295 s, post-route ECO 2,565 s of routing), and sign-off over
  an hour at three jobs, so a build and its sign-off from an empty build folder do
  not fit one working session of eight hours;
- the flow's sessions that estimate parasitics (placement to global
  route, the ECO's func, shift and recover passes), the top's ECO
  extraction and ECO DRC check sessions and every lane session still
  read the SDC before the parasitics, so their port budgets count
  from a reference pin chosen on arrivals without wires; the lane passes
  sign-off as built;
- the shift-mode hold at FF of data pins fed from registers, such as the
  tap FIFOs' synchronizer first stages (-1.2 ps at tap 6's read pointer
  in the build of b187e83), which that build's post-route ECO left: its
  shift step delayed scan inputs and data pins fed from input ports only.
  Commit b4d5abf lists every data pin under the floor and adds a confirm step
  (func setup at SS) that keeps a pin's delay buffers only where its setup
  keeps 5 ps with 30 ps counted for each buffer; run on a copy of round
  1's database of that build, round 2 kept all 28 such pins (the worst
  setup 39.8 ps at `g_tap[3].u_pixel_route.middle_data[8]_reg/D`, the
  synchronizer first stages 670 ps and more). No full build has run it
  yet, and no pin was refused in that run, so the refusing branch has not
  run;
- the shift constraints' `scan_en` window and margins (Integration Notes,
  section 5) are estimates on the clock-tree database; lanes 3 and 7 take
  `scan_en` at their pins as a constant in the top's shift mode, since the
  lane views time it against `clk_core` alone, so their own scan-enable
  hold against phase 3 is timed in the lane's shift mode only;
- `TOP_CLOCK_IDEAL=1` of `scripts/flat_timing.tcl`, a development option,
  no longer makes the phase trees ideal, since the phase clocks now start
  at the phase gates' clock pins;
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
  and `eco_slew_extract.tcl` the clock ECO's extraction. Changing
  `eco.tcl` or `eco_route.tcl` reruns the top's ECO and its two-hour
  route, and `eco_post.tcl` the post-route ECO's two rounds;
- SOLVER_MACS = 8 is not built; the lane is sized at 12.

The fakeram models are abstract and characterized only at a typical corner,
so every figure that rests on them is an estimate.
