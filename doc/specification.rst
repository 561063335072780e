.. ============================================================================
.. specification.rst  Cochabamba-TRC block specification
.. ============================================================================

=====================================
Cochabamba-TRC Block Specification
=====================================

1 Design
========

Cochabamba-TRC is the transmission-reflection material comparator of a
photomask inspector. The sensor delivers eight taps, each a 512-column stripe
of transmitted (T) and reflected (R) pixels. Eight identical lane partitions
each serve one tap. A lane pairs every pixel with the database coverage of the
same place, estimates the chrome and phase-film fractions through an inverse
kernel chosen by focus bin, refines them with two residual-correction passes
through a forward model, and emits a 64-bit defect record where the recovered
material departs from the coverage by more than a tolerance. Quartz is the
remainder of one minus both fractions.

The top holds the tap clock-crossing FIFOs, the coverage split, the
configuration decoder, the halo exchange between neighbor lanes, the defect
merge and the shift-stagger control.

The block is built in ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. The
lane is hardened once and placed eight times.

The ports, the stream formats and the configuration registers are specified in
the Cochabamba-TRC Interface Specification.

2 Function
==========

2.1 Numbers
-----------

The arithmetic below is bit-exact. The reference model and the RTL implement
it as written, and the testbench compares records bit for bit.

The following formats are used throughout.

============== ======= ======================================================
quantity       bits    format
============== ======= ======================================================
T, R           10      unsigned pixel value
C, P           8       unsigned chrome and phase-film coverage, 255 is full
fraction       21      unsigned, 1.0 is 2^20 (``ONE``), clamped to [0, ONE]
estimate       14      fraction rounded, ``min((f + 32) >> 6, 16383)``
coefficient    16      signed two's complement
gain           11      signed two's complement
tolerance      20      unsigned, in fraction units
============== ======= ======================================================

Coverage is brought to fraction units by ``cover(v) = (v << 12) + (v << 4)``,
so 255 gives 1,048,560, just under ``ONE``.

2.2 Window
----------

The solve of the pixel at row r and column x uses the 3x3 window of rows
r-1, r and r+1 and columns x-1, x and x+1. Rows outside the frame are replaced
by the nearest row of the frame, so row 0 uses itself as the row above and the
last row uses itself as the row below. Columns outside the lane's stripe come
from the neighbor lanes (section 5). Lane 0 replaces column -1 by its own
column 0, and lane 7 replaces column 512 by its own column 511.

Each window pixel is first referred to quartz with the QUARTZ levels of line
r, the solved line, for all nine pixels, as ``dT = T - QT`` and
``dR = R - QR``, signed 11 bits. The nine positions form four symmetric
groups, and each group's values are summed.

===== ================================================ ===========
group positions (row offset, column offset)            sum bits
===== ================================================ ===========
0     (0, 0)                                           11
1     (0, -1), (0, +1)                                 12
2     (-1, 0), (+1, 0)                                 12
3     (-1, -1), (-1, +1), (+1, -1), (+1, +1)           13
===== ================================================ ===========

2.3 Inverse kernel
------------------

The kernel bank holds 64 words of 256 bits, one per focus bin. Word bits
``[16i+15:16i]`` hold coefficient ``k[i]``. Group g uses four coefficients.

=========== ==============================
coefficient use
=========== ==============================
k[4g+0]     group T sum into chrome
k[4g+1]     group R sum into chrome
k[4g+2]     group T sum into phase film
k[4g+3]     group R sum into phase film
=========== ==============================

The 16 products give the first estimates.

.. code-block:: text

   acc_c = sum over g of ( k[4g+0] * dTg + k[4g+1] * dRg )
   acc_p = sum over g of ( k[4g+2] * dTg + k[4g+3] * dRg )
   c0    = clamp(acc_c >>> 2)
   p0    = clamp(acc_p >>> 2)

``>>>`` is an arithmetic shift and ``clamp`` limits to [0, ONE].

2.4 Residual correction
-----------------------

Two passes follow, each of four products. The forward-model store holds 256
words of 64 bits, addressed by the quantized estimate
``{min(c >> 16, 15), min(p >> 16, 15)}`` (chrome in the upper four bits).

=========== ======= ==========================================
bits        name    meaning
=========== ======= ==========================================
[9:0]       TF      predicted T
[19:10]     RF      predicted R
[30:20]     GCT     gain of the T residual into chrome
[41:31]     GCR     gain of the R residual into chrome
[52:42]     GPT     gain of the T residual into phase film
[63:53]     GPR     gain of the R residual into phase film
=========== ======= ==========================================

Each pass reads the word for the current estimate and updates both fractions.
The residuals use the centre pixel only.

.. code-block:: text

   eT     = T(r, x) - TF                  signed 11 bits
   eR     = R(r, x) - RF
   dc     = GCT * eT + GCR * eR            signed 23 bits
   dp     = GPT * eT + GPR * eR
   c_next = clamp(c + dc)                  24-bit add, then clamp
   p_next = clamp(p + dp)

Pass 1 turns (c0, p0) into (c1, p1), and pass 2 turns them into (c2, p2), the
final fractions. The solve therefore takes 16 + 4 + 4 = 24 products.

2.5 Defect test and record
--------------------------

The final fractions are compared with the pixel's coverage, against the
TOLERANCE of line r (section 4.2).

.. code-block:: text

   over_c = |c2 - cover(C)| > TOLERANCE
   over_p = |p2 - cover(P)| > TOLERANCE

A record is emitted when ``over_c`` or ``over_p`` is set. The pixel above
(row r-1) is tested the same way, against the tolerance of line r, from its
stored estimates, with ``f = e << 6`` for each stored estimate e, and sets
``above``. Row 0 has ``above`` clear. ``clamped`` is set when either sum of
pass 2 lay outside [0, ONE].

The record has the following fields.

=========== ========== =====================================================
bits        name       meaning
=========== ========== =====================================================
[63:52]     row        row within the frame
[51:40]     column     ``lane_index * 512 + x``
[39:26]     chrome     estimate of c2
[25:12]     phase      estimate of p2
[11]        over_c     chrome departs
[10]        over_p     phase film departs
[9]         above      the pixel above departs
[8]         clamped    pass 2 clamped a fraction
[7]         framing    the row had a framing error (section 4.4)
[6:0]       frame      frame number modulo 128
=========== ========== =====================================================

The frame number is kept in the top. It is 0 after ``rst_core_n``, and
``rst_link_n`` does not reset it. The top writes it into bits [22:16] of the
FRAME_START entry of every lane, in place of the host's bits, and then
advances it by one, modulo 128. It does so for every FRAME_START packet taken
at the coverage port, whatever its mask and whether or not a lane ignores it.
A lane that starts a frame on that entry gives every record of the frame that
number. Every lane therefore gives a frame the same number, and a frame cut by
``rst_link_n`` keeps a number of its own.

3 Throughput
============

A lane has N solver multipliers (``SOLVER_MACS``, 8 or 12, the values that
divide 24) and accepts one pixel every 24/N cycles. N is 12, which gives one
pixel every two cycles, 530 Mpixel/s per lane at 943 ps. Each line buffer takes
one read and one write per two-column word in that time.

In steady state a lane accepts a pixel every two cycles across row ends. It
stalls while the left neighbor's last column has not yet arrived when the held
solve of column 0 is due (section 5), and at a frame end while the last row
drains.

A lane takes one entry of its coverage FIFO a cycle and a pixel every two
cycles, so one configuration packet between two coverage beats takes the
spare cycle of a pixel slot and costs almost nothing. Each further packet
between the same two beats delays the lanes by one to two cycles.

A lane also stalls while its records wait at the merge, because the defect
port carries one record a cycle for all eight lanes. Eight lanes at full rate
solve four pixels a cycle, so the lanes keep that rate only while on average
at most one pixel in four gives a record.

4 Lane
======

4.1 Solve order
---------------

Line r is solved while line r+1 arrives. The acceptance of column x+1 of line
r+1 completes the window of column x, for x from 1 to 510. Column 511 is solved
in the next pixel slot, with the right neighbor's first column of line r+1.
Column 0 is solved last, from a held window, once the left neighbor's last
column of line r+1 has arrived, and not later than the acceptance of column 1
of line r+2. Records of one lane therefore leave in the order of columns 1 to
511 and then 0 of each row.

After the last row of a frame has been accepted, the lane drains. It solves
the held column 0 of the row before, then the last row from the line buffers
with that row as its own row below, in the same column order. It accepts no
pixel and no configuration entry until the drain has ended.

The line buffers are two 256x128 SRAMs. A word holds two columns of 64 bits.

=========== ====================================
bits        content
=========== ====================================
[9:0]       T
[19:10]     R
[27:20]     C
[35:28]     P
[49:36]     chrome estimate
[63:50]     phase-film estimate
=========== ====================================

The buffers rotate roles each line. The one holding line r-1 is read for the
window and then rewritten with line r+1. The one holding line r is read for the
window and rewritten with the estimates of line r once both columns of a word
are solved. The estimate of column 0 is kept in a register, because the word is
rewritten before the held solve of column 0 ends.


4.2 Configuration
-----------------

Configuration reaches a lane through its coverage FIFO, in stream order with
the coverage slices. Each entry is a write of 32 bits to a 12-bit address. The
register map, the reset values and the rules for when a write takes effect are
given in the Interface Specification, section 6.

Register writes land in shadow registers. The lane copies FOCUS_BIN, TOLERANCE
and QUARTZ into a line set when it accepts column 0 of a line, and that copy
travels with the line to the solver and the defect packer. A write therefore
applies from the first line whose column-0 coverage slice follows it in the
FIFO.

The kernel bank and the forward-model store each have a holding register of
one SRAM word. A KERNEL or FORWARD write fills its part of the holding register,
and the write of the last part (part 7 or part 1) writes the whole word into
the SRAM. The SRAMs are written only between frames, when the solver has no
read outstanding.

4.3 Frames and restart
----------------------

The lane runs the states below.

=============== ==============================================================
state           behaviour
=============== ==============================================================
WAIT_RESUME     after ``rst_n`` or ``restart``. Pixels without ``pix_tuser``
                and coverage slices are consumed and discarded. A pixel with
                ``pix_tuser`` waits. Register and SRAM writes apply.
                FRAME_START is discarded. RESUME leads to IDLE.
IDLE            between frames. Writes apply. FRAME_START leads to ARMED.
                Pixels without ``pix_tuser`` and coverage slices are
                discarded. A pixel with ``pix_tuser`` waits.
ARMED           pixels without ``pix_tuser`` are discarded. Coverage slices
                wait. Register writes land, SRAM writes are discarded. The
                first pixel with ``pix_tuser`` starts row 0 and leads to RUN.
RUN             pixels are accepted with coverage slices, one pair per pixel
                slot. Register writes land, SRAM writes are discarded.
DRAIN           after the last pixel of the last row. Nothing is accepted.
                Leads to IDLE when the last record of the frame has been
                written to the output FIFO.
=============== ==============================================================

A RESUME is consumed and ignored in every state but WAIT_RESUME. A FRAME_START
is consumed and ignored in ARMED and RUN, and one that gives fewer than two rows
is consumed and ignored in IDLE. In DRAIN both wait with every other entry.

``restart`` clears the partial row, the held windows, the halo stores, the
solver pipeline and the output FIFO. It keeps the configuration and the
entries that the lane has already taken from its coverage FIFO, which the
state rules above then apply or discard. After any restart the host stops
every tap at a frame boundary and then sends RESUME followed by the next
FRAME_START, so that all streams next start the same frame.

4.4 Framing
-----------

``pix_tlast`` must be high exactly on column 511, ``cov_tlast`` exactly on the
coverage slice of column 511, and ``pix_tuser`` only on column 0 of row 0. A
pixel or slice that breaks one of these rules in RUN sets the framing flag of
its row. The lane keeps its own column count, so a framing error does not move
the pairing of pixels and coverage.

5 Halo
======

A lane needs its right neighbor's column 0 and its left neighbor's column 511
of the three window lines. When a lane accepts column 0 it sends the pixel to
the left neighbor, and when it accepts column 511 it sends it to the right
neighbor. Each item carries T and R and ``row[1:0]``. Coverage is not sent,
because the solve and the defect test use only the coverage of the lane's own
pixels.

The halo latency is counted in clock edges from the edge that accepts the pixel
(edge 0). The lane's input register loads at edge 0, its halo output register
at edge 1, the spine register at edge 2, the neighbor's halo input register at
edge 3 and the neighbor's halo store at edge 4. Every neighbor pair has exactly
this latency of four cycles, against the limit of five.

Each side's halo store has four entries, selected by ``row[1:0]``, so a
neighbor may run ahead by less than a full row without overwriting an entry
still in use. The coverage FIFOs bound the drift between lanes to their depth
(Interface Specification, section 8.1).

Because ``row[1:0]`` repeats every four rows, the tag alone does not tell the
item of row j from that of row j-4. Each entry therefore has a full flag, set
when an item is written and cleared after the last window that uses it, which
is the window of row j+1, or of row j when j is the frame's last row. A solve
that needs a halo item waits until its entry is full. Only ``restart`` clears
every flag. A flag is never cleared at the end of a drain, because a neighbor
that ends its drain first may already have sent items of the next frame.

An item from the right neighbor whose entry is still full is held in one park
register and written when the entry is released. The left neighbor sends its
column 511 only after a whole row of the new frame, so a left item always finds
its entry free, and the RTL asserts it.

6 Top
=====

6.1 Units
---------

The top consists of the units below.

=================== =========================================================
unit                function
=================== =========================================================
trc_tap_fifo (x8)   asynchronous FIFO, 16 entries of 22 bits (T, R, tlast,
                    tuser), Gray pointers through trc_sync
trc_pixel_route     two skid-buffered register stages from each FIFO to its
                    lane
trc_config_decode   turns a beat with ``cov_tuser`` into a lane write
trc_coverage_split  splits coverage beats into per-lane FIFOs that also carry
                    the lane writes in stream order
trc_halo_exchange   one register for each neighbor pair and direction
trc_defect_merge    round robin over the pairs that face each other across the
                    spine, then over the four columns
trc_shift_stagger   Johnson counter on ``scan_clk``, phase gates and the
                    shift-select control
trc_reset_sync      reset synchronizers for ``clk_core`` and ``clk_link``
=================== =========================================================

6.2 Coverage stream
-------------------

The coverage port accepts a beat only when every lane FIFO has room. A beat with
``cov_tuser`` low carries one column for all eight lanes, and lane k's slice
enters lane k's FIFO. A beat with ``cov_tuser`` high is a configuration packet,
which trc_config_decode turns into one entry for the FIFO of every lane that
its mask selects, in order with the slices. The beat formats are given in the
Interface Specification, section 5.

6.3 Defect merge
----------------

Lanes k and 7-k face each other across the spine. The first level takes turns
between each such pair, the second level between the four pairs, and the
output register at the east end drives ``defect_tdata``. Records of one lane
leave in that lane's order. The interleaving of different lanes is free.

7 Clocks
========

7.1 Clock domains
-----------------

The block has three clock inputs and four generated shift clocks. Every clock
has 28 ps setup and 8 ps hold uncertainty in every mode.

================== ========= =========== ========================================
clock              period    modes       sinks
================== ========= =========== ========================================
``clk_core``       943 ps    func,       every lane's ``clk_core`` pin, the top's
                             capture     core registers, the read sides of the
                                         tap FIFOs
``clk_link``       1666.7 ps func,       the write sides of the tap FIFOs
                             capture
``scan_clk``       2000 ps   shift       the stagger counter and the
                                         shift-select control
``shift_phase0``   8000 ps   shift       lanes P and P+4 through ``clk_shift``
to                                       and a quarter of the top's registers
``shift_phase3``
================== ========= =========== ========================================

``clk_link`` is asynchronous to ``clk_core``. Data crosses between them only
through the tap FIFOs, whose Gray pointers pass through ``trc_sync`` two-stage
synchronizers, and the resets cross only through ``trc_reset_sync``.

7.2 Core clock tree
-------------------

``clk_core`` enters at the middle of the north edge. A balanced trunk runs
along the spine to each lane's ``clk_core`` pin, which lies in the middle of the
lane's spine-facing edge, and to the top's own registers. Inside each lane
``trc_clock_mux`` selects ``clk_shift`` while ``shift_select`` is high and
feeds the lane's tree, which reaches every flop and the four SRAMs.
``clk_link`` enters on the west edge and reaches only the tap FIFOs at the
west end of the spine.

7.3 Insertion and skew budget
-----------------------------

The insertion delay from the ``clk_core`` port to every flop and SRAM clock
pin is at most 595 ps, and the skew between any two of them at most 100 ps. The
two limits are shared between the levels as shown below.

=============================================== ========= ===============
share                                           nominal   with 5% derate
=============================================== ========= ===============
top trunk, port to each lane's ``clk_core`` pin 280 ps    294 ps
lane, pin through the stagger mux to every sink 255 ps    268 ps
sum                                             535 ps    562 ps
margin to 595 ps                                          33 ps
=============================================== ========= ===============

The insertion limit is checked with the 5% late derate of sign-off, so both
shares are scaled by 1.05 before they are added. 280 ps becomes 294 ps and
255 ps becomes 267.75 ps, together 561.75 ps, which leaves 33 ps under the
limit for the trunk's variation between lanes after the first tree is built.

The skew limit is shared as shown below.

=============================================== =========
share                                           skew
=============================================== =========
inside a lane                                   50 ps
mismatch between lane clock pins                20 ps
top registers against the mean lane sink        30 ps
sum                                             100 ps
=============================================== =========

The shares add up to the limit, so any two sinks meet it even when every share
is used in the same direction. The lane's share is checked on the lane alone.
The mismatch between lane pins and the offset of the top registers are checked
by flat timing across the hierarchy, because the lane's timing model does not
show them.

7.4 Shift clocks and the stagger
--------------------------------

In shift mode ``scan_clk`` runs at 500 MHz. A two-flop Johnson counter in
``trc_shift_stagger`` divides it by four into phases at 0, 2, 4 and 6 ns, each
with a period of 8 ns (125 MHz) and 4 ns high. The counter is not scanned and is
held in asynchronous reset while ``test_mode`` is low, so it starts from a known
state and phase 0 rises on a known ``scan_clk`` edge after ``test_mode`` rises.

Each phase leaves through a ``trc_clock_gate``, on whose clock pin the
generated clock ``shift_phaseP`` is defined. Phase P clocks lanes P and P+4
through their ``clk_shift`` pins, and one quarter of the top's registers
through the top's own stagger muxes. Lanes P and P+4 lie in different rows and
different columns, so each phase draws its current from two separate regions of
the bump grid.

Each phase clocks two of the eight lanes and a quarter of the top's registers,
which is 25% of the flops when the top's quarters are equal, against the limit
of 30%.

Two of the four phases are high in the counter's reset state. The phase gates
therefore hold all four phases low while ``shift_select`` changes, and the
tester parks ``clk_core`` and ``clk_link`` low from before ``scan_en`` changes
until ``shift_select`` has followed it. The stagger muxes in the lanes and in
the top then switch only with both inputs low, and no register sees an extra
edge. The sequence is given in section 11.5.

8 Floorplan
===========

8.1 Die
-------

The die holds two rows of four lanes with the spine between them. The south row
holds lanes 0 to 3 from west to east in R0. The north row holds lanes 4 to 7
from east to west in R180, so the north row mirrors the south row and both rows
face the spine. The lanes are placed as follows.

====== ====== ================= ============
lane   row    column from west  orientation
====== ====== ================= ============
0      south  0                 R0
1      south  1                 R0
2      south  2                 R0
3      south  3                 R0
4      north  3                 R180
5      north  2                 R180
6      north  1                 R180
7      north  0                 R180
====== ====== ================= ============

Every pair of neighbor lanes is then adjacent. The pairs 0 and 1, 1 and 2, and 2
and 3 meet across the gaps of the south row, the pairs 4 and 5, 5 and 6, and 6
and 7 across those of the north row, and the pair 3 and 4 faces across the
spine at the east end.

Every top channel is at most 12 um wide. The lanes stand flush with the north
and south edges, so the top has no channel there. With the lane of 166.482 by
105.840 um of the signed-off lane build, the die is 725.328 by 223.830 um: four
lanes and five channels of 11.8 to 11.9 um across (the west channel, three
gaps and the east channel), and two lanes and the 11.9 um spine up. The south
lanes stand one cell row (0.27 um) above the south edge, because the rails of a
row on the die edge lose their vias.

The top's cells, about 2,900 um2 after scan and the clock tree (an estimate
before the first synthesis), take about 34% of the spine's 8,400 um2, and about
a fifth of the spine and the west and east channels together.

8.2 Top placement and pins
--------------------------

Along the spine the top is placed in the order of the data flow. The tap FIFOs
and all link-domain logic lie at the west end, beside the tap pins. Coverage
reception, configuration decoding, the stagger control and the clock root lie
at the centre. Beside each column of lanes lie its pixel stages, coverage
FIFOs, halo registers and first-level defect merge. The final merge and the
defect output register lie at the east end.

The top's pins are assigned to edges as follows.

=================================== ==================================================
pins                                edge and layer
=================================== ==================================================
taps, ``clk_link``, ``rst_link_n``  west, along the whole edge, M4 and M6, routed in
                                    the west channel to the spine
coverage, ``clk_core``,             north, centred, M7, routed down over lanes 5 and 6
``rst_core_n``
defects                             east, along the whole edge, M4 and M6, routed in
                                    the east channel to the spine
``scan_clk``, ``test_mode``,        south, centred, M7
``scan_en``
scan chains                         over their own lane on the north or south edge, M7
=================================== ==================================================

Each lane's scan port stands on the die edge right over the lane pin that it
joins, and each top chain's ports stand over the chain's first and last flop
on the nearer edge. A port over a lane has no port buffer, so that its net
drops straight across the lane on M7 into the spine. The outer 60 um of every
gap between lanes has no cell rows, so that no cell there draws nets along the
die edge, where the lanes leave only a strip of about 2 um for horizontal
wires. The placer is not fenced: it places the units by their connections,
so the order along the spine above is a plan that the placement follows only
in part.

8.3 Lane
--------

The lane core is sized for a starting utilization of 53%, counted as the
standard-cell area after synthesis plus the macro area, over the core area,
before scan, taps, buffering and the clock tree. The four macros are listed
below with their sizes from the kit's LEF.

================= ======================== ====== =============== ============
macro             use                      count  size (um)       area (um2)
================= ======================== ====== =============== ============
fakeram_256x128   line buffer              2      16.72 x 84.0    2,808.96
fakeram7_64x256   kernel bank              1      33.25 x 46.8    1,556.10
fakeram_256x64    forward-model store      1      16.72 x 42.0      702.24
total                                      4                      5,067.30
================= ======================== ====== =============== ============

25,000 cells take about 3,300 um2 (an estimate before the first synthesis).
At 53% the core needs (5,067 + 3,300) / 0.53, about 15,790 um2, which a core
of 160 by 100 um (16,000 um2, 52.3%) holds. The core is sized again from the
first synthesis.

The length of 160 um holds the four macros side by side along the far edge
(16.72 + 33.25 + 16.72 + 16.72 = 83.4 um) and leaves 76.6 um of the length for
logic. The height of 100 um holds a line buffer (84 um) and leaves a 16 um band
along the spine-facing edge for the port registers.

Each macro has all its signal pins on the west edge of its LEF outline on M4.
The macros are placed as follows, in the lane's own coordinates with the spine
to the north.

=================== ==================================== ============ ===========
macro               place                                orientation  pins face
=================== ==================================== ============ ===========
west line buffer    west short edge, flush with the      MY           east
                    south edge
east line buffer    east short edge, flush with the      R0           west
                    south edge
kernel bank         south edge, west half of a centred   R0           west
                    pair
forward-model store south edge, east half of the pair,   MY           east
                    back to back with the kernel bank
=================== ==================================== ============ ===========

Both line buffers face inward, and the kernel bank and the forward-model store
face outward toward the logic on either side of them. The two line buffers,
which draw the most power, stand at opposite ends of the lane.

A lane's signal pins sit on its spine-facing long edge on M5. The left halo
pins lie at the left end, the right halo pins at the right end and the clock
pin in the middle. The power pins are the lane's M6 straps.

9 Power grid and bumps
======================

9.1 Grid
--------

The lane's grid has M1 and M2 rails along the cell rows and M5 and M6 straps,
with its power pins on M6. Lanes route signals on M1 to M6.

The top routes signals on M1 to M7 and carries power on M8 and M9. It has M5
and M6 straps in the spine and the channels for its own cells, and M7 via
stacks down to every M6 power pin of each lane. The M8 and M9 mesh is sized by
an IR run on the first placed top, before routing.
The mesh has M8 straps of 2.0 um, the layer's widest, and M9 straps of
6.0 um, each in VDD and VSS pairs every 25 um with 1 um between the pair. The
IR run on the first placed top (the run record ``top_ir``) solved the placed
network with M9 at 2, 4 and 6 um and gave 2.90%, 2.43% and 2.26% of VDD drop at
the lanes' M6 pins at 1.25 times an estimated power, so 6 um was chosen.

9.2 Bumps
---------

Each rail is fed from its own bumps on a 50 um grid over the whole outline,
with the VSS grid offset from the VDD grid by 25 um in x and y. Every bump
feeds the M9 straps under its pad. The 725.3 by 223.8 um die holds 56 bumps
of each rail, in 14 columns and 4 rows.

9.3 IR-drop budget
------------------

The static IR drop is at most 3% per rail, which is 18.9 mV at 0.63 V, at 1.25
times the power of each workload. The lane's drop and the top's drop add,
because the top carries each lane's current from the bumps to the lane's M6
pins, and the lane carries it on from there to its cells. The limit is shared
as shown below.

======= ============== ========================= ===========================
level   at 1.25 times  at the workload's power   at the workload's power (mV)
======= ============== ========================= ===========================
lane    0.5%           0.4%                       2.52
top     2.5%           2.0%                      12.60
sum     3.0%           2.4%                      15.12
======= ============== ========================= ===========================

Static drop is linear in current, so a share at 1.25 times a workload's power
is the same share divided by 1.25 at the workload's own power. The sign-off IR
check runs at the workload's own power and holds the lane to 0.4% and the top
to 2.0%. The lane takes the smaller share because the top's via stacks land on
every M6 strap over it, so its current travels only a short way on M6 and
below. The top carries the current of all eight lanes through M9, M8 and M7.

Neither level's own IR run sees the lane's M6 pins fed only where the top's
stacks land. A flat IR run of lane and top together, at 1.25 times the power of
the dense-pattern workload with the functional SRAM power, holds each rail to
the full 3%, and its map is part of the hand-off.

9.4 Workloads and SRAM power
----------------------------

The fakeram models are abstract and characterized only at a typical corner,
so the SRAM power for IR is taken as given below, and every IR figure that
rests on it is an estimate.

=================== ========== ============ ===========
macro               functional shift        per lane
=================== ========== ============ ===========
line buffer (x2)    2.5 mW     0.1 mW       5.0 mW
kernel bank         1.5 mW     0.1 mW       1.5 mW
forward-model store 1.2 mW     0.1 mW       1.2 mW
=================== ========== ============ ===========

A lane's SRAMs draw 7.7 mW in function and 0.4 mW in shift, so the eight lanes
draw 61.6 mW and 3.2 mW, or 77.0 mW and 4.0 mW at 1.25 times. Two workloads are
checked. The first is the full-rate dense-pattern run of the testbench, whose
activity gives the cell power. The second is random-fill shift with every clock
gate forced on and the SRAMs at 0.1 mW.

10 Budgets
==========

The targets and their shares are summarized below. Budgets that belong to one
section are derived there.

========================================= ================================= =========
target                                    value                             section
========================================= ================================= =========
cells                                     25,000 per lane, 16,000 at the    \
                                          top, 216,000 in all
throughput                                24/N cycles per pixel, N = 12     10.1
line-buffer port use at N = 12            two cycles in four                10.1
halo latency                              4 cycles against 5                5
insertion delay                           280 + 255 ps against 595 ps       7.3
skew                                      50 + 20 + 30 ps against 100 ps    7.3
lane starting utilization                 53%, core 160 x 100 um            8.3
top channels                              at most 12 um, die 725 x 224 um   8.1
busiest spine cut                         about 426 nets, 770 tracks        10.2
static IR per rail at 1.25 times power    0.5% lane, 2.5% top               9.3
static IR at the workload's own power     0.4% lane, 2.0% top               9.3
SLVT cells                                at most 28%                       \
chains                                    at most 300 flops, within 10%     11.2
flops on one shift phase                  at most 30%                       7.4
========================================= ================================= =========

Sign-off runs at SS (0.63 V, 100 C) for setup and IR, and at SS and FF for
hold, in all three modes with the stagger applied.

10.1 Throughput and SRAM ports
------------------------------

The solve takes 24 products per pixel, so a lane with N multipliers accepts a
pixel every 24/N cycles. Only 8 and 12 divide 24 within the accepted range of 8
to 12. At 943 ps N = 12 gives one pixel every two cycles, or 530 Mpixel/s, and
N = 8 one every three cycles, or 353 Mpixel/s. A tap delivers at most one pixel
per link cycle, 600 Mpixel/s, so the lane sets the rate and the tap sees
backpressure. A row of 512 pixels takes 1,024 cycles at N = 12.

Each SRAM has one port, so a read and a write of the same macro take separate
cycles. A line-buffer word holds two columns, so one word passes every two
pixel slots, which is four cycles at N = 12. The use of each port in that time
is given below.

=================== ============================ ============================ ==========
SRAM                reads per word               writes per word              busy
=================== ============================ ============================ ==========
buffer of line r-1  1 (window)                   1 (line r+1)                 2 of 4
buffer of line r    1 (window)                   1 (estimates of line r)      2 of 4
forward-model store 4 (two passes per pixel)     none inside a frame          4 of 4
kernel bank         one word per line            none inside a frame          \
=================== ============================ ============================ ==========

At N = 8 a word takes six cycles, so the line buffers are busy two cycles in
six and the forward-model store four in six. The forward-model store has no
free cycle at N = 12, which is why SRAM writes are kept between frames.

10.2 Spine routing
------------------

The top routes horizontally in the spine on M2, M4 and M6, because the lanes
own M1 to M6 over their area and M7 runs vertically. A 12 um spine holds 333
tracks on M2 (36 nm pitch), 250 on M4 (48 nm) and 187 on M6 (64 nm), 770 in
all. The nets that cross a cut between two columns of lanes are counted below,
with the pixel stream at 24 nets per lane (data, tlast, tuser, valid and
ready), a column's coverage and configuration feed at about 83 nets (two
slices, one entry's address and data, its mask bits, valid, tlast and the room
of two FIFOs), a column's defect stream at 66 nets and a halo pair at 46 nets
in both directions (T, R, row tag and valid each way).

================================ =============== ===============
nets                             columns 0 and 1 columns 2 and 3
================================ =============== ===============
pixel streams                    144 (6 lanes)    48 (2 lanes)
coverage and configuration feed   83 (column 0)   83 (column 3)
defect streams                    66 (column 0)  198 (columns 0 to 2)
halo, two pairs                   92              92
resets, restart and test          5               5
sum                              390             426
================================ =============== ===============

The busiest cut lies between columns 2 and 3, with about 426 nets on 770
tracks (55%). The top's cells in the spine take part of M2 and its straps part
of M6, so the top's global route at its first placement must show no overflow
in the spine.

11 Test
=======

11.1 Modes
----------

The block has three modes, set by the test ports and the clocks as shown
below.

======== ============= =========== ================ ===================================
mode     ``test_mode`` ``scan_en`` ``shift_select`` clocks
======== ============= =========== ================ ===================================
func     low           low         low              ``clk_core``, ``clk_link``
capture  high          low         low              ``clk_core``, ``clk_link``, at their
                                                    functional periods
shift    high          high        high             ``scan_clk`` and the four phases,
                                                    ``clk_core`` and ``clk_link``
                                                    parked low
======== ============= =========== ================ ===================================

``rst_core_n`` and ``rst_link_n`` are held high in capture and shift.

11.2 Scan chains
----------------

Scan replaces every flop with ``SDFHx*``, whose only output is QN, so chains
invert. Scanned flops carry no asynchronous reset, so all logic uses
synchronous reset. The reset synchronizers, which have no reset, and the
stagger counter, which has an asynchronous reset, are left out of the chains.

Each lane has K chains (``LANE_SCAN_CHAINS``), all inside the lane and so
inside its phase. The top has T chains of its own (``TOP_SCAN_CHAINS``), a
multiple of four, of which T/4 hold the registers of each phase. The block has
C = 8K + T scan inputs and as many scan outputs. ``scan_in[kK+i]`` and ``scan_out[kK+i]`` serve chain i
of lane k, and ports 8K to C-1 serve the top's chains. Every chain holds at
most 300 flops, and all chains, lane and top alike, lie within 10% of each
other in length, so K and T are chosen from the flop counts of the first
synthesis and fixed after it.
The first synthesis (the lane and top synthesis stages of the trial netlist)
gave 3,903 flops in a lane and 8,725 scanned flops in the top, so K is 16
chains of about 244 flops and T is 36 chains of about 243 flops, which makes C
164. The reset synchronizers, the ``scan_en`` synchronizer and the stagger
control are left out of the chains.

11.3 Lockup latches
-------------------

Every chain is stitched inside one phase, so the stitched design needs no
lockup latch. A chain that scan insertion cannot keep inside one phase passes
only from phase P to phase P+1 (phase 3 to phase 0 included), through a
``DLLx1`` latch clocked by phase P. The latch is open while phase P is low, so
it holds the value from before phase P's rising edge until phase P falls, 2 ns
after phase P+1 has captured it. The chain and phase map lists every latch.

11.4 Capture and SRAMs
----------------------

In capture the flops run on ``clk_core`` and ``clk_link`` with ``test_mode``
high and ``scan_en`` low. The clock gates follow their functional enables, and
the tester gives the launch and capture edges at the functional periods.

Clock gates use ``ICGx*`` through ``trc_clock_gate``, with the test enable on
``scan_en``, so every gate is forced on in shift. While ``scan_en`` is high the
SRAM chip enables are held off, so shift leaves the SRAM contents as they are
and each macro draws 0.1 mW.

11.5 Mode change
----------------

``trc_shift_stagger`` derives ``shift_select`` from ``scan_en`` while
``test_mode`` is high. When ``scan_en`` changes, it closes the four phase gates
while every phase is low, changes ``shift_select``, and opens the gates again.
A shift load and unload with a capture between them runs as follows:

1. With ``test_mode`` high and ``scan_clk`` running, the tester parks
   ``clk_core`` and ``clk_link`` low and raises ``scan_en``.
2. After the stagger control has raised ``shift_select`` and opened the gates,
   the phases shift every chain, one bit per phase period.
3. The tester lowers ``scan_en`` between two groups, so that every phase
   gets the same number of pulses. Counting rising ``scan_clk`` edges from
   the first one after ``test_mode`` rises as edge 1, phase P rises on edge
   4m+P+1 (m = 0, 1, ...). ``scan_en`` falls 0.5 to 1.0 ns after the
   phase-3 edge 4m+4 of a group, counted as the Integration Notes, section 5,
   give it. The phase gates close at once, and the stagger control then
   lowers ``shift_select``.
4. The tester gives the capture edges on ``clk_core`` and ``clk_link``, parks
   them low again, and raises ``scan_en`` for the unload.

``scan_en`` passes a two-stage synchronizer on ``scan_clk``, and the stagger
control acts only on a falling ``scan_clk`` edge while the counter is in state
00, which lies 1 ns from every phase edge. Counted from the first rising
``scan_clk`` edge after ``scan_en`` rises, ``shift_select`` rises 1.5 to 4.5
cycles later, and the first phase-0 edge comes 6 to 9 cycles later. On
entering shift ``shift_select`` rises first and the gates open one 8 ns group
later, so the first gated edge is always on phase 0. On leaving shift the gates
close on ``scan_en`` itself, which enters each gate's enable unsynchronized,
so no phase pulses after the scan enables have fallen. The control's first
step after the synchronized request falls closes its gate state, and
``shift_select`` falls at its next step, one group later: 5.5 to 8.5 cycles
after the first rising ``scan_clk`` edge that follows the fall of
``scan_en``, and 7.5 cycles when ``scan_en`` falls in the window of step 3.
The tester waits at least 9 ``scan_clk`` cycles after lowering ``scan_en``
before the first capture edge.

12 Resets
=========

12.1 Reset inputs
-----------------

``rst_core_n`` and ``rst_link_n`` are active low. Each is sampled by a
two-stage synchronizer in its own domain and in the other domain, so both
assertion and release are synchronous in each domain. The tap ports follow
either reset, through both synchronized resets of the link domain. The
coverage and defect ports follow ``rst_core_n`` alone, so a link reset does
not stop them.

The first edge of a port's clock at which the port is in reset is called edge
S below. On edge S the port's ready and valid outputs drop, and the logic
behind them is reset on edge S+1. The handshake around edge S is given in the
Interface Specification, section 9.1.

The resets act on the logic as shown below.

=========================================== ============== ==============
logic                                       ``rst_core_n`` ``rst_link_n``
=========================================== ============== ==============
tap FIFOs, both sides                       reset          reset
pixel route stages                          reset          reset
halo registers in the spine                 reset          reset
coverage port, lane FIFOs, decoder          reset          kept
defect merge and output register            reset          kept
lane ``restart``                            raised         raised
lane ``rst_n``                              asserted       not asserted
lane configuration registers                reset values   kept
kernel bank and forward-model contents      kept           kept
=========================================== ============== ==============

``restart`` and ``rst_n`` reach all eight lanes on the same core edge. After
either reset every lane is in WAIT_RESUME (section 4.3).

Each reset must be held low for at least 20 ns.
The length follows from the slower clock. With T_L of 1.667 ns and T_C of
0.943 ns, a domain sees a reset within one of its periods and then needs two
synchronizer edges and one reset edge, so the link side clears its write
pointer within 4 T_L of assertion. The core side can leave reset as early as
the pulse length plus 2 T_C, and its synchronized copy of the write pointer
must be clean by then. That needs a pulse of at least 4 T_L + T_C, about
7.6 ns, and the mirror condition needs 4 T_C + T_L, about 5.4 ns. The 20 ns
minimum leaves a factor of 2.6 over the longer one, with both clocks running
during the reset.

12.2 Outcome at the ports
-------------------------

The outcome at every port of the top in each reset is given below. The inputs
of a stream are ignored while its ready output is low. ``scan_in``,
``scan_out``, ``test_mode``, ``scan_en`` and ``scan_clk`` are not affected by
either reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - ``rst_core_n`` alone
     - ``rst_link_n`` alone
     - both together
   * - ``tapK_tready``
     - Low from edge S of the link domain, which follows the core reset
       through the link-side synchronizer. Pixels in the FIFOs are flushed.
     - Low from edge S of the link domain. Pixels in the FIFOs are flushed.
     - As for ``rst_link_n`` alone.
   * - ``cov_tready``
     - Low from edge S of the core domain. Beats in the lane FIFOs are lost.
     - Follows the room in the lane FIFOs, which keep their entries. The
       lanes take nothing while ``restart`` is high, and afterwards they
       discard slices and apply writes until RESUME.
     - As for ``rst_core_n`` alone.
   * - ``defect_tvalid``
     - Low from edge S of the core domain. Every record not yet transferred
       is lost.
     - Records that have left the lanes are delivered. Records still in a
       lane are lost.
     - As for ``rst_core_n`` alone.
   * - ``defect_tdata``
     - Not defined while ``defect_tvalid`` is low.
     - Holds each delivered record until its transfer.
     - Not defined while ``defect_tvalid`` is low.
   * - lane configuration
     - Registers take their reset values.
     - Kept.
     - Registers take their reset values.

A port leaves reset on the first edge at which every synchronized reset that
it follows is released in its own domain, so the tap ports leave a core reset
on the link clock. The ports then raise ready as they have room, and a
transfer offered in the first cycle after the reset ends completes as soon as
ready is high, with the normal outcome. The lanes discard pixels and coverage
until RESUME, and the host restarts the streams as given in the Interface
Specification, section 9.
