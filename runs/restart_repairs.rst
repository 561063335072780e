.. ============================================================================
.. restart_repairs.rst  Restart, frame-number, FRAME_START and test_mode repairs
.. ============================================================================

Bench: writes lost at restart, frame numbers, FRAME_START, test_mode
====================================================================

Four defects at the ports of ``trc_top`` were mended in the RTL, each with a
bench case that fails on the RTL before the mend. The cases run in Verilator
builds of ``tb/trc_top_tb.sv`` made as the sign-off bench makes them, on the
RTL of 980ada8 ("before"), on the mended RTL ("after"), and on the mended RTL
with one mend taken out again ("one mend out"). The four-state case runs in
``scripts/four_state.sh`` (Icarus).

Causes and mends
----------------

Writes lost at restart. The lane's two-entry stream holding register was
emptied by ``restart``, so up to two entries that the coverage FIFO had
already handed to the lane were dropped. A FOCUS_BIN write right before a
column-0 slice, or a part of a kernel word, was lost when ``rst_link_n`` hit
within a few cycles. The holding register is now emptied by ``rst_n`` alone.
While ``restart`` is high the lane's ready is low, and the push and pop of
the first restart edge are counted.

Frame numbers. Each lane counted the frames whose drain it completed, so a
frame cut in RUN was never counted and the next frame repeated its number,
and lanes that a restart caught at different points numbered frames apart
for good. The top now counts the FRAME_START packets taken at the coverage
port since ``rst_core_n`` and writes the count into bits [22:16] of the
FRAME_START entry, and a lane takes it when the FRAME_START starts a frame.

FRAME_START rules. IDLE led to ARMED on any FRAME_START, and the counters and
the last row reloaded in ARMED as well. A frame now begins only on a
FRAME_START of at least two rows taken in IDLE.

Shift select at ``test_mode`` rise. ``select_state`` and ``gate_state`` of the
stagger control had no reset, so from some power-up states ``shift_select``
rose with ``test_mode`` and every register clock stopped. Both flops now clear
while ``test_mode`` is low.

Bench changes
-------------

The bench now checks every record's frame field against the FRAME_START count
that it keeps itself (reset by ``rst_core_n``), instead of learning each lane's
offset after a link reset, which had hidden the frame-number defect. The model
numbers frames the same way and ignores FRAME_START as the lane does. New
cases: run ``restart`` (a cut frame with records left before the reset; lane 3
held in its drain for 4,000 cycles before a link reset; a FOCUS_BIN write 27
cycles before a link reset; three kernel words written again between frames
with a link reset 0 to 5 cycles after the first part, the writes sent on
through the reset), three frames of run ``frames`` (FRAME_START of 1 and of 0
rows in IDLE with two rows of coverage, a second FRAME_START in ARMED), and a
memory run with ``test_mode`` rising once with ``scan_clk`` parked and once
5.5 ns after ``scan_clk`` starts while SRAM writes stream in, from an all-ones
start (``+verilator+rand+reset+1``). The four-state simulation has a case in
which ``test_mode`` rises with ``scan_clk`` parked and ``shift_select`` must
stay low and known.

Results
-------

.. code-block:: text

   before, restart    lane 1 record 21 of frame 2: got ... frame 1, expected frame 2
   before, frames     lane 0 sent a record of frame 3, whose FRAME_START was not taken
   before, reset_link lane 3 record 16 of frame 2: got ... frame 1
   before, reset_both lane 0 record 9 of frame 1: got ... frame 0
   before, memory, test_mode parked, all ones    no transfer for 8000 core cycles (records 0)
   before, memory, scan_clk started, all ones    BENCH FAIL: 10 errors
   before, four state, test_mode parked          shift_select is x at 100.158 ns

=========================================== ========== ==========================
case                                        before     after
=========================================== ========== ==========================
restart (all sections)                      FAIL       PASS
restart, holding-register mend out          \          FAIL, frame 8 (FOCUS_BIN)
kernel rewrite section alone, that mend out \          FAIL, delay 0 (frame 2)
lane 3 drain section alone                  FAIL       PASS
frames                                      FAIL       PASS
frames, FRAME_START mend out                \          FAIL, frame 3
memory, test_mode parked, all ones          FAIL       PASS
memory, scan_clk started, all ones          FAIL       PASS
memory, both, zero start                    PASS       PASS
four state, test_mode parked                FAIL       PASS
=========================================== ========== ==========================

The single-section cases were generated from ``run_restart`` for these runs
and are not kept. With the lane 3 section alone, the RTL before the mend numbered the frame
after the reset 2 in lane 0 and 1 in lane 3. The other nine runs of the bench
pass before and after on this bench, apart from ``reset_link`` and
``reset_both``, which fail before on the frame field as shown. From a zero
start the RTL before the mend passes the ``test_mode`` cases, because its
select flops then start low.

``signoff run signoff/trc_top.toml --only lock,design,bench`` on the mended RTL
passes (bench: 17 of 17 items, 26 s, pixel rate 529.5 Mpixel/s, 12 runs).

Layout of the mended RTL
------------------------

Both levels were built again from synthesis in a new build folder, the lane
with the flow of 37f6f74 and the top with the flow of this commit onward (the
top's func constraints, which its stages up to the func ECO read, did not
change). The lane's stage times were 33 s synthesis, 177 s tree, 371 s global
route, 551 s detailed route and 327 s ECO; its threshold pass on the final
found nothing to swap.

.. code-block:: text

   final_vt: before: setup SS 13.5 ps, hold FF 8.0 ps; cells to SLVT: 0
   SIGNOFF PASS trc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
   setup +13.077 ps SS, hold +7.219 ps FF, 32.871 mW, IR 0.216%, 28,257 cells

The top: synthesis 25,016 cells, tree 240 s, global route 97 s (WNS
-21.7 ps, TNS -1,209.8 ps, 0 overflowing gcells, flat skew 130.0 ps at SS on
placement parasitics), detailed route 3,380 s with no violation and no
antenna violation, func ECO +26.5 ps on extracted parasitics. The run was
stopped after its func ECO so that the shift ECO would read the shift
constraints of a6181f3, and restarted from there.

The top's ECO passes on this build: shift pass 3,915 s (2,654 shift-mode
hold endpoints, WNS -34.6 ps before it, 8 and then 48 hold buffers), recover
pass 668 s (+9.9 ps), ECO route 4,953 s to its 12th iteration (19,809
violations after the first, 52 at the 6th, 6 at the 10th, 1 at the 12th: an
M4 short of ``_11107_`` to VDD at (347.24, 109.88)), ECO DRC 37 s (four
VDD shapes of one via stack removed, no placement repair), threshold pass
(setup -13.9 ps to +8.0 ps at SS with 59 cells to SLVT, func hold +5.1 ps at
FF, shift-mode hold -8.9 ps at FF with 198 misses and 23 cells back to RVT),
post-route ECO round 1 route 1,503 s.

A probe of the threshold pass's database (FF, shift constraints, its SPEF)
reads the worst shift-mode hold miss that the post-route ECO leaves, since it
is no scan input:

.. code-block:: text

   Startpoint: tap7_tdata[2] (input port clocked by shift_phase3)
   Endpoint: g_tap[7].u_tap_fifo.entry[288]_reg (clocked by shift_phase3)
   data arrival 6424.0, data required 6430.9, slack -6.8 (VIOLATED)

The capture clock reaches that entry 90 ps after the port's reference pin, at
the mean arrival of phase 3.

After both rounds of the post-route ECO (round 1 route 1,503 s, round 2
route 806 s) its shift step still reads 105 FIFO entries of tap 7 under zero
shift-mode hold at FF, worst -6.9 ps at ``g_tap[7].u_tap_fifo.entry[288]_reg/D``,
every one from a ``tap7_tdata`` port, and leaves them, since they are no
scan inputs. The shift ECO had repaired them to +20.0 ps on the global
route's parasitics. The clock ECO followed (its flat step 1,405 s); its route
was running when this record was written, so the final and its sign-off are
not read here.

Build of b187e83
----------------

The whole build again, from synthesis, on a new machine, with the
post-route ECO's shift step extended to data pins fed from input ports and
the top's routing sessions on twelve threads (commit b187e83). The lane's
build and its sign-off repeat the figures above exactly (SIGNOFF PASS, 28
passed, setup +13.077 ps at SS, hold +7.219 ps at FF).

Top stage times: placement 145 s, scan 40 s, tree 264 s, global route 93 s
(WNS -21.7 ps, 0 overflowing gcells), detailed route 3,165 s (0
violations), func ECO 171 s (+26.5 ps), shift pass 3,484 s (2,654
shift-mode hold endpoints, WNS -34.6 ps before it), recover pass 732 s
(+9.9 ps), ECO route 5,295 s (1 violation after its 12th iteration), ECO DRC
38 s (4 supply shapes of one via stack removed), threshold pass: setup
-13.9 ps to +8.0 ps at SS (59 cells to SLVT), func hold +5.1 ps at FF,
shift-mode hold -8.9 ps to -6.8 ps at FF (198 misses, 23 cells to RVT).
Every figure up to here equals the build before; twelve routing threads
changed neither the route's result nor its time much (3,165 s against
3,380 s, and 5,295 s against 4,953 s for the ECO route, whose late
iterations run on few threads).

Post-route ECO, round 1: the shift step found 412 endpoints under 10 ps of
shift-mode hold at FF and listed 384 delay-buffer changes, 343 of them at
data pins fed from input ports (342 FIFO entries and one write pointer, the
worst ``g_tap[7].u_tap_fifo.entry[288]_reg/D`` at -6.8 ps with two
buffers) and 41 at scan inputs, plus 4 repeaters of the setup step. The
route of its 506 new cells took 1,303 s with no violation. Round 2: the
shift step found 31 endpoints under 10 ps, the FIFO entries of tap 7 at
+9.2 ps and more, and listed 3 changes (route 1,262 s, no violation). It
leaves, as not repaired here:

.. code-block:: text

   shift-mode hold -1.2 ps at g_tap[6].u_tap_fifo.u_read_pointer_sync.first_stage[0]_reg/D: not a scan input and not from a port
   shift-mode hold -1.1 ps at scan_out[146]: an output port
   shift-mode hold  0.0 ps at g_tap[6].u_tap_fifo.u_read_pointer_sync.first_stage[1]_reg/D: not a scan input and not from a port

Round 2's setup step reads no endpoint under 5 ps of setup at SS and one
net over the slew limit (``lane_cfg_data[11]``, three pins), which it does
not repair.

Sign-off of a final without the clock and slew ECOs. In a second checkout
(55fe60f, the same flow and constraints as b187e83) the final was built from
round 2's database (``TOP_FINAL_SOURCE=6_8_eco_post``; final 129 s) and
``signoff run signoff/trc_top.toml -j 3`` read it. Its lines, DRC and the
checks after ``gatesim`` left out where the run had not reached them when
this was written:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, lvs, routing, macros, crossings,
         power, coverage, bench, parasitics, corners, rtl, gatesim
   OPEN  ir           drop/VDD: 2.9565 % (at most 2), drop/VSS: 2.876 %   [the tool: row]
   FAIL  electrical   slew/func/SS: 1 pins over; worst _24065_/Y 0.3403 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.001297 ns, cov_tdata[27] to u_coverage_split.beat_data[27]_reg/D; 1 endpoint
                      hold/shift/SS: -0.013757 ns, tap2_tdata[4] to g_tap[2].u_tap_fifo.entry[114]_reg/D; 8 endpoints
                      hold/shift/TT: -0.015805 ns, tap6_tdata[7] to g_tap[6].u_tap_fifo.entry[95]_reg/D; 11 endpoints
                      hold/shift/FF: -0.021544 ns, tap6_tdata[7] to g_tap[6].u_tap_fifo.entry[95]_reg/D; 296 endpoints
   FAIL  clocks       port_skew/func/SS/clk_core: 0.05674 ns (at most 0.04715), g_tap[6].u_pixel_route.u_lane_stage.skid_data[4]_reg/CLK
                      at 0.4821, mean 0.4254; 2 of 334 port registers over (also TT, FF and capture)
   PASS  exceptions, constrained, sdc, mutants

``make check-chains-top`` passed (164 chains of 227 to 247 flops, 8.8%;
phases 24.8% to 25.2%) and ``make shift-sim-top`` passed on that final
(251 and 502 pulses on each phase, 0, 2, 4 and 6 ns after each group
start, every chain shifts, capture between loads).

Why the flow missed the tap paths. A probe session loaded that final with
sign-off's own FF parasitics and the shift SDC, as the flow's sessions do,
and read +13.0 ps at ``g_tap[6].u_tap_fifo.entry[95]_reg/D`` where sign-off
reads -21.5 ps. The data arrival differs by 34.6 ps: the port's input delay
counts from a reference pin that ``at_mean_arrival`` chooses when the SDC is
read, the register whose clock arrival is nearest the mean. The flow read
its SDC before its parasitics, so the choice was made on arrivals without
wires: ``g_tap[6].u_tap_fifo.entry[110]_reg/CLK`` for phase 2, where
sign-off, which reads its parasitics first, chooses
``u_defect_merge.g_input[6].data[62]_reg/CLK`` (357.5 ps at FF, the phase's
mean over 2,077 registers). Commit 8a5cd79 reads the parasitics before the
SDC in the post-route ECO's list, threshold, clock-ECO list, slew ECO,
final, mode SDC and timing-view sessions. Two checks of the new order on
this build's databases: the resolved shift SDC written by ``mode_sdc.tcl``
on the final names the same four reference pins as sign-off's SS session;
the post-route ECO's shift step on round 1's database reads -21.5 ps at
that FIFO entry, as sign-off does, and lists 587 endpoints under its
10 ps floor (31 with the old order). The sessions that estimate
parasitics (placement to global route, the ECO passes), the ECO
extraction and ECO DRC check sessions, and the lane's sessions keep the
old order.

The clock ECO of the full build was stopped in its route (its list steps
had run), so no final after it was made in this build.

The lane's own checks on its final of this build: ``make check-chains-lane``
passed (16 chains of 246 to 247 flops, 3,947 flops, one phase) and ``make
shift-sim-lane`` passed (251 and 502 pulses on each phase). Both scan
stages wrote the committed chain maps again without a change.

That sign-off run had not ended when this record was last written (its DRC
was still running), so it has no verdict line here; every check named
above had ended with the result shown.

Build of ed3a778
----------------

The same build folder as the build of b187e83, on the same machine, rerun
from the threshold pass with the parasitics read before the SDC (8a5cd79)
and the post-route ECO's confirm step (b4d5abf). Every stage up to the ECO
DRC kept its database, since none of its inputs had changed. The stage
scripts are those of ed3a778, whose only change to the flow is the ECO
route's retry on a connectivity break; that retry was made by hand in this
build (below) before the commit, with the same inputs.

Threshold pass: setup -13.9 ps to +8.0 ps at SS (62 cells to SLVT), func
hold +6.5 ps at FF, shift-mode hold -21.7 ps to -16.6 ps at FF (370
misses, 60 cells back to RVT). With the new order the pass reads the tap
inputs' shift-mode hold as sign-off does, hence the 370 misses against 198
in the build of b187e83.

Post-route ECO, round 1: the shift step listed 891 endpoints under its
10 ps floor at FF, 41 scan inputs with delay buffers and 850 data pins to
confirm, the worst ``g_tap[6].u_tap_fifo.entry[95]_reg/D`` at -16.6 ps with
three buffers (675 pins take one buffer, 204 two, 11 three). The confirm
step kept every one of the 850 (func setup at SS of 725 ps and more at the
tap FIFO entries), so its refusing branch did not run here either. The
route of the 1,122 new cells stopped twice: attempt 1 on two pins without
an access point (DRT-1231), attempt 2 after 20 minutes on a connectivity
break of the port net ``tap3_tdata[16]`` (DRT-0206), which the router had
ripped up near its repeater ``wire4551`` and left short of that repeater's
input. Attempt 3, with that net's wires cleared as well, routed in 1,365 s
with no violation; commit ed3a778 makes the stage's retry loop read such
a break. Round 2: 38 endpoints under the floor, the worst +3.5 ps, one
buffer each, route 1,297 s, no violation.

Clock ECO: 7 clock gates to SLVT, 8 clock-balance delay buffers bypassed,
69 delay buffers ahead of lane inputs for flat shift-mode hold; route
1,402 s, no violation. Its pull step found no change for tap 6's lane-stage
skid registers, the latest top registers at 516 ps. Slew ECO: one repeater
on ``lane_cfg_data[11]`` (382 ps before), route 1,308 s, no violation.
Final 115 s.

Sign-off of that final (``signoff run signoff/trc_top.toml -j 8
--record``, 2,430 s):

.. code-block:: text

   SIGNOFF FAIL trc_top (not signed off): 27 passed; failed: clocks; open: ir
   PASS  slack        45 of 45: setup +7.5 ps at SS (func and capture), hold +6.1 ps at FF (every mode),
                      shift-mode hold +16.8 ps at SS, +16.3 ps at TT
   PASS  electrical   19 of 19
   PASS  drc, lvs, routing, equiv, gatesim, mutants, and every other check run
   FAIL  clocks       port_skew/func/SS/clk_core: 0.057561 ns (at most 0.04715),
                      g_tap[6].u_pixel_route.u_lane_stage.skid_data[4]_reg/CLK at 0.4822, mean 0.4246;
                      2 of 334 port registers over (also TT 51.0 ps, FF 47.6 ps, and capture)
   OPEN  ir           drop/VDD: 2.9567 % (at most 2), drop/VSS: 2.8762 %   [the tool: row]

The shift-mode hold misses at the tap FIFO entries and the func setup miss
at ``cov_tdata[27]`` of the first final are gone. A partial run on a final
built from round 2's database alone (``--only
lock,parasitics,corners,slack,clocks,electrical``) had already read slack
45 of 45 (setup +7.6 ps, hold +7.9 ps), the slew pin that the slew ECO
then repaired, and the same two port registers over (56.7 ps).

The project's own checks on that final: ``make slvt-share`` passed (lane
11.43%, top 6.75%, flat 10.87% of cells); ``make clock-insertion`` passed
its limits (516.6 ps from the port to any sink against 595 ps, 93.8 ps
between any two sinks against 100 ps, top trunk 241.9 ps, lane pins
9.3 ps apart) with its WARN row for the plan's share (top registers
66.8 ps from the mean lane sink against 30 ps); ``make check-chains-top``
passed (164 chains of 227 to 247 flops, 8.8%; phases 24.8% to 25.2%);
``make flat-timing`` passed in every mode and corner:

.. code-block:: text

   func, capture  SS setup  +7.5 ps   SS hold  +29.8 ps   FF setup +193.4 ps   FF hold +6.1 ps
   shift          SS setup +461.9 ps  SS hold  +25.5 ps   FF setup +659.2 ps   FF hold +2.7 ps

``make ir-lane ir-top ir-flat`` passed on that final, with activity from
netlist simulation of the bench workload and of a random-fill shift, at
1.25 times the power (worst static drop on VDD and VSS):

.. code-block:: text

   lane  dense 0.366% 0.402%   shift 0.073% 0.081%   (limit 0.5%)
   top   dense 1.777% 2.026%   shift 0.578% 0.569%   (limit 2.5%)
   flat  dense 1.726% 1.988%   shift 0.565% 0.557%   (limit 3%)

Its activity simulation first stopped on a missing model of
``ICGx2_ASAP7_75t_SL``, the clock gate that the lane's tree has used since
37f6f74; ``flow/ir/cell_models.sv`` now has one (6a0cdf2).

``make shift-sim-top`` passed on that final: 164 chains give every bit
back in order, capture between loads, 251 and 502 pulses on each of the
four phases, 0, 2, 4 and 6 ns after each group start, none after
``scan_en`` fell.

The port skew miss was then listed in ``signoff/pending``, and ``signoff
run signoff/trc_top.toml --only clocks`` on the same final read the check
OPEN (27 of 33 items, the same six port-skew items over, 1,953 s).

Port skew. Tap 6's lane-stage skid registers 4 and 20 are the head and
tail of top scan chains, so sign-off counts them as registers on port
paths of ``clk_core``. They hang on the leaf ``clkbuf_4_1__f`` of the
phase-2 region tree, whose driver ``clkbuf_3_0_0`` sits 96 um away at
x = 286 um: the flow reads 47 ps of wire delay on that net at SS, a slew
of 142 ps at the leaf's input, and the two registers at 516 ps against a
mean of 452 ps over the 334 port registers (63.8 ps; sign-off reads
57.6 ps against its limit of 47.15 ps). The next latest port register is
at 489 ps. Two trial ECO stages after the slew ECO were run in a second
checkout on a copy of this build (branch ``port-skew-trial``, commits
e1253d5 and c3173f7); neither is part of the flow:

- e1253d5: a clock repeater half way along that wire, driving the leaf
  alone, and one on the rgn0 tree's longest wire (31.8 ps, ahead of
  ``halo_left_in_data[20]_reg``, 37.7 ps late against the stage's target
  of 37.2 ps). The repeater's own 22.7 ps ate the wire it saved: the leaf's
  input arrived 1.5 ps later, and the two registers 6 ps earlier only
  through the sharper slew (142 ps to 32 ps at the leaf's input). On rgn0
  the leaf arrived 26 ps later and put three port registers over the
  limit. The stage counted half the wire's delay as gain, which is wrong
  where the net's trunk stays with its other loads and the repeater's own
  delay is not counted;
- c3173f7: the same two nets routed again under a rule of twice the width
  and spacing on M4 to M8, with one delay buffer at each of four scan
  inputs that the earlier clock would put under the hold floor. Its route
  left 39 ``Rect Only`` violations, all on the widened rgn0 net, after 13
  iterations, and then stopped on connectivity breaks of 11 tap input
  nets (DRT-0206), as round 1 of the post-route ECO had on one. It was
  stopped there, so no final and no figure came from it.

Estimates behind the next attempt, from the flow's SS session on this
final: tap 6's two registers must move at least 10.4 ps earlier at SS
(16.6 ps in the flow's own reading, which puts them 6 ps later than
sign-off does); their launch hold at FF is 21.0 ps, to scan inputs on
other leaves, so a gain beyond 16 ps needs delay buffers there too.


Port skew ECO on the build of ed3a778
-------------------------------------

A third attempt at the port skew miss, in the same build folder as the
build of ed3a778, from its slew ECO's database. A session with the flow's
SS timing on that build's final (the slew ECO's database with fill)
traced tap 6's two late skid registers up their clock path
(``report_checks -format full_clock_expanded``): below ``clock_tap_5`` the
clock balance puts nine delay buffers (``clock_delay_57`` to
``clock_delay_65``, BUFx2, 14 to 17 ps each at SS) ahead of the clk_core
input of the stagger mux ``rgn1_u_core_clock_mux2.u_select``. That input
carries clk_core alone; in the shift mode the mux selects its phase input,
so delay taken out there moves the phase-2 region-1 registers in the func
and capture modes only. Behind that mux stand 223 registers and one clock
gate; its two leaves near tap 6 (14 registers) read 515 to 516 ps at
their registers in the flow, against 453 to 468 ps for the leaves of the
other region-1 groups within 70 um of them. The earlier clock ECO's
pull step looks only below a register's stagger mux and against the latest
lane register, so it had not reached these buffers.

The stage ``6_11_eco_skew`` (commit 910632e, ``flow/trc_top/eco_skew_list.tcl``
and ``eco_skew.tcl``) takes such buffers out, nearest the mux first, as few
as its counted gain (a buffer's delay less 2 ps) needs to bring each late
port register within the port skew less 8 ps of the mean; it keeps a
bypass only where every register and clock gate behind it keeps 5 ps of
setup with the whole delay counted; at FF in the func and then the
capture mode it puts delay buffers ahead of every endpoint that the moved
registers' launches then put under 5 ps of hold; and at SS in both modes
it checks the setup behind each bypass and at each buffered pin with
25 ps a buffer. Its list on this database (reports
``eco_skew_list_*.txt`` of the build folder):

.. code-block:: text

   port registers 334, arrivals 436.5 to 516.2 ps at SS, mean 452.3 ps,
     limit 47.2 ps, target 39.2 ps
   skid_data[20]: 63.8 ps late, 9 delay buffers of the clock balance on
     its path, 2 bypassed (clock_delay_65, clock_delay_64), 34.1 ps of
     delay counted 30.1 ps, 223 registers and 1 clock gate behind them,
     setup 26.0 ps (func and capture at SS)
   hold at FF, func and capture alike: worst -6.9 ps after the move,
     46 scan inputs under 5 ps: 43 take one delay buffer, 3 take two
     (41 of them lane 6's coverage FIFO entries, 2 halo_left_in_data,
     3 of tap 6's pixel route); their setup stays 627.9 ps or more

Its route (12 threads) ended with no violation on the first attempt in
1,216 s: 2 buffers out, 49 delay buffers in, 47 nets cleared. The list
steps took 30 to 46 s each and the extraction 38 s. Read again in the
same way on the final, the two registers sit at 491.5 ps against a mean
of 452.2 ps (39.3 ps, 24.6 ps earlier where 30.1 ps was counted: the
buffer left ahead of the mux, ``clock_delay_63``, now drives the longer
net to the mux and reads 23.8 ps, so the 2 ps allowance a bypass was too
small by about 5 ps a buffer).

``signoff run signoff/trc_top.toml -j 8 --record`` on the final of this
stage gave SIGNOFF FAIL with 27 passed, only because the port skew row of
``signoff/pending`` then had nothing under it ("nothing fails under the
pending row ... remove the row"); ``ir`` open as its ``tool:`` row.
Port skew of clk_core, func and capture alike:

.. code-block:: text

   SS  35.5 ps  skid_data[4] of tap 6 at 459.1 ps, mean 423.7 ps (was 57.6 ps)
   TT  37.7 ps  halo_left_in_data[20] at 366.0 ps, mean 328.3 ps (was 51.0 ps)
   FF  40.8 ps  halo_left_in_data[20] at 318.7 ps, mean 277.8 ps (was 47.6 ps)
   limit 47.15 ps; 0 of 334 port registers over at every corner

Slack 45 of 45 (setup +7.6 ps at SS, hold +6.1 ps at FF), DRC, LVS,
electrical, gate-level simulation and mutants passed; cell area
6,078.3 um2, power 279 mW. The row was then taken out of
``signoff/pending``, and the same command on the same final gave
SIGNOFF OPEN with 28 passed (2,492 s at eight jobs): ``clocks`` passes
33 of 33 items, and ``ir`` stays open as its ``tool:`` row at 2.9567% on
VDD and 2.8762% on VSS, as on the final before and as ``signoff run
--only ir`` gave on that earlier final at the start of the same session.
Slack by mode, worst item at each corner:

.. code-block:: text

   func, capture  SS setup +7.6 ps  hold +29.7 ps   TT setup +147.2 ps  hold +21.8 ps
                  FF setup +210.6 ps hold +6.1 ps
   shift          SS setup +461.9 ps hold +17.3 ps  TT setup +595.2 ps  hold +16.3 ps
                  FF setup +659.2 ps hold +6.1 ps

The project's own checks on that final:

.. code-block:: text

   make flat-timing     func, capture  SS setup +7.6 ps  hold +29.7 ps   FF setup +193.4 ps  hold +6.1 ps
                        shift          SS setup +461.9 ps hold +25.4 ps  FF setup +659.2 ps  hold +2.7 ps
   make shift-sim-top   PASS: 164 chains, 40,092 chain flops, 251 and 502 pulses on each phase
   make check-chains-top  PASS: 164 chains of 227 to 247 flops, phases 24.8% to 25.2%
   make slvt-share      lane 11.43%, top 6.74%, flat 10.87% (limit 28%)
   make clock-insertion  port to any sink 492.0 ps (595), skew 69.2 ps (100),
                        trunk 241.9 ps (294), lane pins 9.2 ps apart (20);
                        WARN top registers 42.2 ps from the mean lane sink (plan 30 ps)
   make ir-lane ir-top ir-flat  PASS, worst static drop on VDD and VSS at 1.25 times the power:
                        lane  dense 0.366% 0.402%   shift 0.073% 0.081%   (limit 0.5%)
                        top   dense 1.777% 2.026%   shift 0.579% 0.570%   (limit 2.5%)
                        flat  dense 1.726% 1.989%   shift 0.565% 0.558%   (limit 3%)

Against the final before this stage, flat insertion fell from 516.6 ps to
492.0 ps, the flat skew from 93.8 ps to 69.2 ps and the top registers'
distance from the mean lane sink from 66.8 ps to 42.2 ps, since the
group that the stage moved was the latest of the top's clock.

Commit 07133f5 then made the bypass step move the mean of the port
registers with those behind each bypass (whole delay counted) and leave
out a bypass that would put a port register behind it more than the
target ahead of that mean. On the same slew ECO database it listed the
same two bypasses (2 port registers behind them, mean 452.1 ps after,
33.9 ps late after), and ``make`` ran the stage, the final and the views
again: the route took 1,240 s on its first attempt, and ``6_final.def``
and ``6_final.v`` came out byte for byte as before (the GDS differs in its
time stamps). ``signoff run signoff/trc_top.toml -j 8 --record`` on that
final gave SIGNOFF OPEN with 28 passed (2,510 s), with the same port
skew, slack, cell area and ``ir`` figures as above. The own checks above
were run on the first of the two finals, whose DEF and netlist are the
same.

Clock ECO mend on the build of ed3a778
======================================

The clock ECO's bypass (``flow/trc_top/eco_clock.tcl``) cleared the wires of
every net that it had touched after the edits, and a bypass destroys the
buffer's output net; a second bypass on the neighbouring buffer of the same
chain would have left that destroyed net in its list. Commit d266ff1 drops
the output net from the list as the port skew ECO's copy does. Its list on
this build holds no such pair, and ``make -j2 handoff`` ran the clock ECO
(854 s, route clean on its first attempt), the slew ECO (1,248 s), the
port skew ECO (967 s), the final and the views again: ``6_9_eco_clock.odb``,
``6_11_eco_skew.odb``, ``6_final.def`` and ``6_final.v`` came out byte for
byte as before, so sign-off's verdict and the own checks above stand for
this final. The same commit gives each mode's SDC view its own log: the
first attempt of that run stopped when the three lane views, run side by
side, moved one shared log.

``signoff run signoff/trc_top.toml --only ir`` on this final, run again
with signoff 1.6d, gave the same 2.9567% on VDD and 2.8762% on VSS.

Build of d216995 from an empty build folder
===========================================

A clone of d216995 (the flow of the final above; later commits change
documents, own checks, the clock ECO's bypass and the views' logs) was
built with ``make -j2 handoff`` into an empty build folder, at the flow's
pinned thread counts (4, and 12 for the top's detailed routing), beside
the other runs of the session.

The lane's stages took 25 minutes in all (route 479 s, ECO 282 s), and its
``6_final.def``, ``6_final.v``, SPEF (apart from its date line) and timing
views came out byte for byte as those of the build of b187e83.
``signoff run signoff/trc_lane.toml -j 4`` in that build folder gave
SIGNOFF PASS with 29 passed (setup +13.1 ps, hold +7.2 ps, 32.871 mW).

The top's stages up to scan (synthesis 13 s, floorplan 6 s, power grid
42 s, placement 90 s, scan 24 s) gave the same databases byte for byte.
Its tree stage (166 s) did not: one hold buffer, ``hold7360``, stands at
the same site as FN where the signed-off build has N, and the tree's
report ``cts_clock_repaired.txt`` and the stage log's arrival line are the
same. ``flow/trc_top/cts.tcl`` was then run twice more on the signed-off
build's ``4_2_scan.odb``: one run gave that build's database byte for
byte, the other flipped ``hold6466`` (N for FN) and ``delaybuf_50_clk_link``
(S for FS). The stage's last step, ``optimize_mirroring``, is the one that
sets orientations alone, so the build from an empty folder follows its own
path from the tree on.

Stage times of the top after the tree: global route 68 s, detailed route
1,661 s, ECO extraction 57 s, func pass 128 s, shift pass 2,774 s, recover
pass 390 s, ECO route 4,030 s, ECO DRC 23 s with its checks, threshold
pass 291 s, post-route ECO round 1 780 s on its third attempt (the first
two stopped on a pin without an access point, at
``g_tap[1].u_tap_fifo.entry[230]_reg/SI`` and at ``hold9935/A``, and
routed those nets again).
Round 2 took 753 s, and the clock ECO 895 s on its first attempt; its list
differs from the signed-off build's (seven bypasses of the clock balance's
leaf delays and the same nine clock gate swaps, against eight bypasses).
The slew ECO took 1,006 s, and the port skew ECO bypassed three buffers
(``clock_delay_48``, ``clock_delay_65`` and ``clock_delay_64``, the last two
neighbours of one chain) with 39 hold lines, 861 s; the final, GDS and views
followed. The build ran 5 h 30 min from the empty folder to the top's views
(15:27 to 20:57), the lane included.

``signoff run signoff/trc_top.toml -j 12`` on that final (25 minutes) gave
SIGNOFF FAIL with 28 passed: ``slack`` fails three items, hold at SS alone,
on one tap input:

.. code-block:: text

   hold/func/SS     -2.3 ps  tap4_tdata[1] to g_tap[4].u_tap_fifo.entry[67]_reg/D, 1 endpoint
   hold/capture/SS  -2.3 ps  the same path
   hold/shift/SS    -9.1 ps  the same path, 2 endpoints
   hold at TT +12.2 ps on the same path; at FF +2.8 ps (func) and +7.7 ps (shift) elsewhere
   setup +6.2 ps at SS (tap 3 read path); cell area 6,084.8 um2; power 278.97 mW
   port skew clk_core 33.3 ps SS, 38.7 ps TT, 43.9 ps FF (47.15); clk_link 51.5 ps SS (83.3)

``ir`` stays open as its ``tool:`` row, and DRC, LVS, routing, clocks,
electrical, gate-level simulation and mutants pass. The capture register
is the latest of the 2,896 ``clk_link`` port registers at SS (439 ps
against their mean of 388 ps), behind a tap FIFO entry gate whose output
slew is 128 ps, and the input's budget counts from that mean; the
post-route ECO, the clock ECO and the port skew ECO repair hold at FF,
where this path passes, so nothing in the flow reads it at SS. The
signed-off final of the build of ed3a778 has hold +29.7 ps at SS, so
that build did not run into it.

ECO DRC placement check at a lane's edge
========================================

A build of c37debf from a clean checkout stopped in the ECO DRC stage on
two other machines:

.. code-block:: text

   [ERROR DPL-0033] detailed placement checks failed.
   Error: eco_drc.tcl, 363 DPL-0033

The stage's placement repair puts a hard blockage on each marker and on a
strip beside a lane's edge for a marker whose net has a cell there, and
ran ``check_placement`` with those blockages still in place. The
placement check counts every cell on a blocked site as out of its rows,
and the tap and end cells under a blockage are fixed, so the legalizer
leaves them there. The top's taps have no halo, so an end cap stands at
the end of every row beside a lane, and every edge strip covers about 25
of them. The build of ed3a778 and the build of d216995 from an empty
folder never took that branch, since their ECO route left only supply
via markers or none.

The fault was shown with synthetic router markers from
``scripts/eco_drc_probe.tcl`` on the global route of a build of c37debf
on this machine (an M6 short inside lane 0 beside the cell ``_28932_``
at its east edge, and an M2 short over the end cap
``PHY_EDGE_ROW_101_west_Right_100``), each given to the stage by
``ECO_DRC_SOURCE`` and ``ECO_DRC_REPORT``:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (25).
    PHY_EDGE_ROW_353_2_Left_1084
    ...
   [ERROR DPL-0033] detailed placement checks failed.
   Error: eco_drc.tcl, 363 DPL-0033

Both markers stopped the stage as it was, at the same line. Commit
11cae64 lists the fixed cells under the blockages in
``eco_drc_markers.txt``, removes the blockages and only then runs the
check. On the same inputs the check passed and the repair went on: 128
and 1 cells moved, 217 and 2 nets cleared. A run with both markers on
the detailed route of the same build listed 50 end caps under the
blockages, moved 129 cells, stopped once on a pin without an access
point (``DRT-1231``, the SE pin of a defect merge register, as the
stage's attempts allow) and was stopped by hand in its second attempt's
detailed route at 177 violations, 70% into its first pass, to free the
cores for the build. That route was not completed.

Hold at SS in the port skew ECO
===============================

The build of d216995 from an empty folder missed hold at SS at one tap
input (section "Build of d216995 from an empty build folder"), where
every hold repair of the flow reads FF. Commit 76a494b adds the step
``hold_slow`` to the port skew ECO's list, in the func, capture and
shift modes: the paths that a bypass moves are counted as in the FF
step, and every other endpoint under the 5 ps floor at SS takes one
delay buffer for each 20 ps missing (BUFx2 in RVT takes 22 to 27 ps at 1
fF at SS, 11 to 12 ps at FF). The check step then reads setup at SS in
all three modes, 25 ps counted for each buffer.

The list steps were run on the detailed route of the build of c37debf,
a database whose timing the ECO has not yet repaired, to see them work
end to end:

.. code-block:: text

   ECO skew (bypass, func): 3 changes
   ECO skew (hold, func): 30 changes
   ECO skew (hold, capture): 30 changes
   ECO skew (hold_slow, func): 97 changes
   ECO skew (hold_slow, capture): 97 changes
   ECO skew (hold_slow, shift): 415 changes
   ECO skew (check): func setup kept behind 3 bypasses and at 412 delay-buffered pins
   ECO skew (check): capture setup kept behind 3 bypasses and at 412 delay-buffered pins
   ECO skew (check): shift setup kept behind 0 bypasses and at 412 delay-buffered pins

The changes themselves were not applied to that database.

Build of 76a494b from an empty build folder
===========================================

A clone of 76a494b (the ECO DRC and port skew ECO above) was built with
``make -j2 handoff`` into an empty build folder on a new machine, at the
flow's pinned thread counts. The make was stopped once after the top's
scan stage and started again with the ECO route as its target, then with
``handoff`` once the ECO route was done; the stages that had finished
were kept by their stamps. The build took 5 h 7 min from the empty
folder to the top's views, the lane included.

The lane signed off as before: ``signoff run signoff/trc_lane.toml -j 3``
gave SIGNOFF PASS with 29 passed (setup +13.1 ps at SS, hold +7.2 ps at
FF, 32.871 mW).

The top's ECO route ended with no violation (3,687 s), so the ECO DRC
had no marker to repair. The post-route ECO's first round routed on its
third attempt (pins without an access point, among them
``g_tap[1].u_tap_fifo.entry[230]_reg/SI``). The port skew ECO bypassed
``clock_delay_48``, ``clock_delay_65`` and ``clock_delay_64``, and its
new SS step read the tap input that the build of d216995 had missed
(the same figures), so three delay buffers were added to the 39 of the
FF step:

.. code-block:: text

   tap4_tdata[1] -> g_tap\[4\].u_tap_fifo.entry\[67\]_reg/D: func hold -2.3 ps, 0.0 ps lost to the bypasses, at SS, 1 delay buffers
   tap4_tdata[1] -> g_tap\[4\].u_tap_fifo.entry\[67\]_reg/D: shift hold -9.1 ps, 0.0 ps lost to the bypasses, at SS, 1 delay buffers
   tap4_tdata[1] -> g_tap\[4\].u_tap_fifo.entry\[133\]_reg/D: shift hold -0.5 ps, 0.0 ps lost to the bypasses, at SS, 1 delay buffers
   tap4_tdata[1] -> g_tap\[4\].u_tap_fifo.entry\[45\]_reg/D: shift hold 4.2 ps, 0.0 ps lost to the bypasses, at SS, 1 delay buffers
   ECO skew: changes made bypass 3 hold 42

``signoff run signoff/trc_top.toml -j 12`` on that final (about 20
minutes) gave SIGNOFF OPEN with 29 passed, ``ir`` open as its ``tool:``
row alone (2.9567% and 2.8762%, as on every final since the build of
ed3a778).

The following table gives the figures of both builds from an empty folder.

============================== ================= =================
sign-off figure                d216995           76a494b
============================== ================= =================
verdict                        SIGNOFF FAIL      SIGNOFF OPEN
hold at SS, func and capture   -2.3 ps           +27.3 ps
hold at SS, shift              -9.1 ps           +10.7 ps
hold at FF                     +2.8 ps           +2.8 ps
setup at SS                    +6.2 ps           +6.2 ps
port skew clk_core SS/TT/FF    33.3/38.7/43.9 ps 33.3/38.7/43.9 ps
port skew clk_link SS          51.5 ps           51.6 ps
cell area                      6,084.8 um2       6,085.0 um2
power                          278.97 mW         278.97 mW
============================== ================= =================

``make -k -j2 own-checks`` then ran on that build (about 65 minutes)
and ended with no failed target:

.. code-block:: text

   PASS flat timing func    SS setup WNS      6.2 ps   hold 26.4 ps; FF hold 8.0 ps
   PASS flat timing shift   SS setup WNS    425.7 ps   hold 21.0 ps; FF hold 4.4 ps
   PASS clock insertion insertion delay 492.7 ps (595.0), skew 67.7 ps (100.0)
   WARN clock insertion mismatch between lane pins                20.8 ps against 20.0 ps
   WARN clock insertion top registers against the mean lane sink  40.9 ps against 30.0 ps
   PASS scan_en window SS scan_en, any endpoint  hold 149.6 ps; phase gate 0 setup 484.2 ps
   PASS slvt share trc_top 6.61%, flat 10.85% (28%)
   CHAIN CHECK PASS (lane and top; 164 chains of 227 to 247 flops)
   PASS shift simulation (load, shift, capture, 251 and 502 pulses on each phase)
   PASS ir lane, top and flat, dense and shift (flat dense 1.725%, limit 3%)

The two WARN rows are the clock plan's shares. The lane pins are 20.8 ps
apart on this final, against 9.2 ps on the final of the build of
ed3a778. ``make signoff`` was not run as one command, but each of its
parts ran on this build as listed here.
