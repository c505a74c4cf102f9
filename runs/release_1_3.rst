Release 1.3
===========

Release 1.3 mends three faults of the lane's block flow that put wrong samples
on ``acqN_data`` with ``acqN_valid`` high, in releases 1.1 and 1.2 alike. It is
one new layout of both levels from RTL that also holds release 1.2's
``acq_data`` change, built and signed off by ``make signoff`` from a clean
checkout. The ECO flow of release 1.2 stays in the tree, outside the build and
CI, and runs at commit ``5c42b62``.

Faults and fixes
----------------

A start that meets a flush. The scheduler decides ``block_start`` from ``run``
and ``enable_active`` as they stand before a packet takes effect, and the lane
registers ``run``, ``band_enable`` and ``block_start`` once each. A control
packet with ``run`` = 0 accepted in the cycle of a start decision, or a swap
that clears a band's enable and applies in that cycle, therefore reaches the
framer in ``READY`` together with the start. The flush had priority and sent
the framer to ``SEARCH``, while the feed started with ``block_intact`` set.
Nothing was consumed, and the FFT took the oldest overlap sample again and
again, so all 224 samples of the block were wrong. The framer now takes a start
in ``READY`` first and holds the flush in ``flush_pending`` until the stream
ends (``start_take`` in ``rtl/block_framer.sv``). This covers every flush
source, the down detection included.

A block cut by a missed fclk period. The framer made a block ready once 56
samples from its marker were buffered and judged it by markers inside it. When
the lost samples include the block's last sample and the next marker, no marker
falls inside, and the block was used with a sample of the next advance in its
last place. A block is now ready only when the sample after its 56 is buffered
too, and it is reported not intact when that sample is not a marker
(``tail_error``).

A block delayed by a short fclk stop. The word that holds a block's last
samples waits in ``adc_rx`` for the next rising edge, so a stop shorter than
the down limit delays the whole block. Its ``block_ready`` then fell in the
window of a later marker of the running bands, and the block took part with
their blocks of that marker. The framer now counts 12 core_clk cycles without
a word as a stop, counts the samples buffered at that moment together with
the overlap store (``stale``), and consumes a block that holds any of them as
on ``block_drop``. Without a ready, a running band leaves the running set with
its alignment error after the window, and the samples lost in the stop then
break its marker count, so it aligns again on the common marker.

A stop that loses a whole block advance. The count above left out the
samples still in ``adc_rx`` when fclk stops: the two of its registered word,
which the buffer writes one rising edge later, and one in the capture flops
if fclk stopped high or two if it stopped low. When exactly 56 samples were
lost, the marker count held, the drop of the cut block ended exactly at the
next marker, and that block took part with up to four of those samples in its
overlap (``x[0] = s[P + 48]`` for a stop after ``P + 48``). The framer now
counts ``RECEIVER_SAMPLES`` = 4 more at the stop. The level at which fclk
stopped is not seen in core_clk, so after a stop with fclk high the first
sample after it is counted too, and where markers are taken on falling edges
a whole block that begins with that sample is dropped (a scratch case outside
the bench, stop after ``P + 47`` with fclk high: the band rejoined one block
later).

Tests
-----

The bench gained the run ``meets`` and two parts of ``faults``
(``doc/verification.rst``). Each fails on the framer of ``5c42b62`` and passes
on the new one, on Verilator 5.046 with the bench of this release:

============================ ============================================== ==========
case                         framer of 5c42b62                              new framer
============================ ============================================== ==========
1A, run falls at the start   3 of 24 rounds output a block that matches no   pass
decision (meets, sweep 1)    expected block
1B, band leaves by a swap at 2 of 24 rounds output a block that matches no   pass
the start decision (meets,   expected block
sweep 2)
2A, band 1's fclk stops for  the block of marker M is output with the        pass
147 cycles (faults)          others' blocks of M + 112, no expected match
2B, band 3 loses M + 55 and  band 3 takes part in block M with a sample of   pass
M + 56 (faults)              the next advance, no expected match
============================ ============================================== ==========

The four stops that lose one block advance were added to ``faults`` later and
judged against the framer of ``1689614``, which had the mends above:

============================ ============================================== ==========
case                         framer of 1689614                              new framer
============================ ============================================== ==========
2C, one band's fclk misses   bands 1, 2 and 3 take part in block k + 2 with  pass
56 edges after M + 48, 49,   held samples (6 errors: no expected match, then
50 and 51 (faults)           a block out of order); band 0's stop, high
                             after M + 51, passed on it too
============================ ============================================== ==========

A probe copy of the framer with a print in the cycle of a start that meets a
flush showed the meeting in two rounds of sweep 1 (all four lanes) and one
round of sweep 2 (lane 1) on the new framer. The bench itself cannot see the
meeting, so a later change of the decision's timing by more than the sweep's
reach would leave the run passing without meeting it.

The ``faults`` run also expects band 3 out of the block before its first
missing marker, which is not followed by a marker.

Constraints and CI
------------------

``constraints/brc.func.sdc`` bounds the lanes' crossings between each fclk and
``core_clk`` (941 ps, no hold) when ``u_lane0`` is hierarchical, as
``brc.shift.sdc`` does with its flat-only exceptions, so the hand-off's
``brc.func.sdc`` carries the bound for a flat run of the chip.
``flow/common/flat.tcl`` no longer adds it. On the test case of
``tests/test_flat_timing.py`` the constraints without it fail func setup at SS
by 177.9 ps, with the crossing paths timed as synchronous.

CI's early sign-off of the top now runs on ``build/brc/3_place.odb`` after the
top is placed.

First layout, clean run of 4eb22ec
----------------------------------

``make signoff THREADS=13`` ran on a fresh clone of commit ``4eb22ec`` in a
folder of its own, from 04:42 to 07:35 UTC (2 h 53 min), on a new machine of
the kind (15 cores).
Beside it ran the function checks of both levels at low priority and, for 25
minutes, a trial of the lane's stages up to global route on 6 threads (Open
for release 1.3, below). The steps:

==================== ======== ===============================================================
step                 time     result
==================== ======== ===============================================================
build_brc_lane       6,680 s  ok
signoff_brc_lane     583 s    SIGNOFF FAIL brc_lane: 24 passed; failed: slack, electrical
build_brc            2,069 s  ok
signoff_brc          902 s    SIGNOFF FAIL brc: 27 passed; failed: levels (the lane's FAIL)
scan_shift           123 s    ok
reset_x              4 s      ok
flat_timing          156 s    FAIL in func FF (hold) and shift FF (hold)
targets              159 s    targets: 47 passed, 0 missed, 0 not measured
capture              288 s    capture report: every band within 30 ps of its median, window met
                              at SS and FF
==================== ======== ===============================================================

The run ended with ``6 passed, 3 failed``.

Release 1.3 is therefore not signed off. Everything of the function group
passed at both levels: the twelve bench runs on RTL and gates, coverage,
equivalence and mutants (lane 30 of 30 and 17 of 20, survivors 90, 97 and
107; top 29 of 30 and 17 of 20, survivors 14, 95, 105 and 109, each
explained in ``doc/verification.rst``). So did the top's own slack and
electrical checks, DRC on the drawn windows, LVS and IR drop at both levels.

The lane's misses, from its sign-off report:

.. code-block:: text

   fail hold/func/FF: -0.015777 ns (at least 0), adc_word[20]_reg/QN to u_elastic_buffer.g_row[22].stored[20]_reg/D; 9 of 17442 endpoints miss, by 0.05033 ns in all
   fail hold/shift/FF: -0.015777 ns (at least 0), adc_word[20]_reg/QN to u_elastic_buffer.g_row[22].stored[20]_reg/D; 9 of 17228 endpoints miss, by 0.05033 ns in all
   fail hold/func/TT: -0.001986 ns (at least 0), adc_word[20]_reg/QN to u_elastic_buffer.g_row[22].stored[20]_reg/D; 1 of 17442 endpoints miss
   fail slew/func/SS: 11 pins over; worst u_elastic_buffer.g_row[52].stored[22]_reg/D 0.3348 ns (at most 0.32), u_elastic_buffer.g_row[62].stored[22]_reg/D 0.3338 ns (at most 0.32)

Both sit on the elastic buffer's write side in the lane's north-west corner,
where the 64 row clock gates and their trees share the area with the
``adc_word`` nets that reach every row. Global route left that corner far
over capacity, where the fourth pass had four gcells one track over:

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:17 usage:414 overflow:397
   	bbox = (22.2300, 103.1700) - (22.8000, 103.7400) on Layer -
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_elastic_buffer.g_row[22].row_clk

The overflowing gcells lie in the clock hub of the write side. The global
route database holds, within 5 by 7 um around (22.5, 104.5) um, 12 of the 64
row clock gates, 20 roots and leaves of the row clock trees and the fclk
tree's root and first branch, all BUFx12 but for the gates, beside 51 flops.
Each row root feeds leaves spread over the whole elastic buffer, so their
wires leave the hub together. The router gave up the non-default rule on
seven row clock roots and took detours, and the last leaf of row 22's tree reaches its flops 61.4 ps after
its input at FF. The data from ``adc_word[20]_reg`` takes two cells, both
already of the slowest flavour, so the repair stage after routing, which swaps
flavours only, had nothing left to swap (``eco: min round 1, 20 paths under
5.0 ps, 0 cells swapped``).

The lane's stages and settings are those of release 1.1. What changed under
them is the netlist (48,947 cells after synthesis, 103 more than release 1.2's
lane), and with it the placement.

Setup closed at both levels, the lane at +7.07 ps (``u_ifft.twiddle_a[4]_reg``
to ``u_ifft.u_twiddle_a.im_sum_q[19]_reg``) after -15.64 ps at global route
on the framer's queue, the top at +18.31 ps (``u_butterfly.part_pipe[17]_reg``
to ``bfly_data[34]_reg``), with top hold +8.55 ps at FF (``u_lane3/bin_data[27]``
to band 3's ping SRAM).

Flat timing shows the lane's hold miss in every lane (func FF -16.1 ps, 36
endpoints) and a second miss that the top's sign-off on the lane's views
does not see, in shift mode at FF:

.. code-block:: text

   func   FF      214.8      0.0  0        -16.1     -205.0   36       annotated   FAIL
   shift  FF      744.1      0.0  0        -21.8     -2111.9  314      annotated   FAIL
   Startpoint: u_lane0/bin_data[4]_reg ... Endpoint: u_buffers.u_band0_ping_a.u_macro   -21.75 slack (VIOLATED)

The paths start in the lanes, whose registers in shift mode take scan_clk
through the lane's ``scan_clk`` pin, while the lane's views carry only
``core_clk`` arcs, which the top drives from its trunk. A flat session at FF
with the expanded clock path (``report_checks -format full_clock_expanded`` on
``wd_in[4]`` of band 0's ping SRAM) gave the cause:

==================================================== ============ ============
point (shift, FF)                                    flat         top on views
==================================================== ============ ============
lane 0's clock pin                                   67.8 ps      138.8 ps
                                                     (scan_clk,   (core_clk,
                                                     top's scan   trunk end)
                                                     net buffers)
lane port buffer on scan_clk (``input198``, BUFx2 L) 43.9 ps      none
lane's ``bin_data`` output                           331.7 ps     363.8 ps
==================================================== ============ ============

The lanes' outputs came 32 ps earlier than the views give, since the top's
scan_clk reached the lanes' ``scan_clk`` pins through repair buffers and not
through the trunk. The top's repair had left +8.5 ps on the views. An earlier
reading of this record put the miss on the views' missing derate: the derate
step changes only the figures at the lane's inputs, and these paths leave the
lane.

The own targets pass (``scripts/targets``, 47 of 47): lane utilization 57.6%,
SLVT share 17.5% (lane) and 15.0% (top), core_clk insertion 519.5 ps at SS and
333.1 ps at FF, skew 74.1 ps on the chip and 40.6 ps in each lane at SS.
Capture spreads at most 23.8 ps from its band's median (band 1 at SS), with
at least 364.8 ps of setup and 343.4 ps of hold left in the windows.

Changes for the second layout
-----------------------------

Row clock gates. The placer keeps the 64 flops of one bit of the elastic
buffer together, beside the write word and the read multiplexer, so each
row's 42 flops spread over the whole buffer (about 30 by 40 um) and all 64
rows share one centroid near (20, 100) um. The tree builder moves a clock gate
to the middle of its net and put each row's root buffer beside it, so the
gates and roots of all rows met there. ``flow/brc_lane/clock.tcl`` now clones
each row gate ahead of the tree, one gate for the row's flops in each quadrant
of the buffer (split at the median flop position), with the same clock,
enable and test enable: 255 gates of 3 to 20 flops (one row has no flop in one
quadrant). The clones are ICGx3 and the tree builder skips their nets
(``set_cts_config -skip_nets``), so each drives its flops directly.

Trials, each from a placed lane and stopped at global route (A and B from
the first layout's ``3_place.odb``, C and D from the placed lane of commit
``51d27fd``, which differs only by the lane's ``scan_clk`` pin). Utilization
counts the taps; BUFx12 is the count after the clock-tree stage.

======================================== ======= ============== ========== ========== ====== ======
lane (repair passes at global route)     threads gcells over    setup WNS  hold WNS   util.  BUFx12
======================================== ======= ============== ========== ========== ====== ======
first layout, one gate a row             13      14, up to 397  -15.64 ps  -33.99 ps  57.6%  935
A: clones with trees, one pass           8       10, by 1       -180.77 ps -17.56 ps  58.9%  --
B: A's tree stage, two passes            7       as A           -0.19 ps   +10.07 ps  --     --
C: clones with trees, two passes         13      7, by 1        -0.98 ps   +7.34 ps   59.2%  1,398
D: ICGx3 clones, no trees, two passes    5       none           -0.12 ps   +10.01 ps  57.8%  632
======================================== ======= ============== ========== ========== ====== ======

C is the clean run of ``51d27fd`` up to global route; -- marks a figure that
was not kept. WNS figures are the stage reports' worst over the corners
loaded (SS and FF) after the stage. With cloned gates, A's
repair reached +0.005 ps before its incremental route, which then detoured a
few of the read multiplexer's nets through the buffer: the AND5 at
(28.2, 121.0) um reached its load at (27.6, 104.5) um through 76 route guides,
and the path from ``read_select[7]_reg`` ended 180.8 ps short. The lane's
global-route stage now runs a second repair pass on the routes of the first
(``global_route_repair_passes`` in ``flow/brc_lane/setup.tcl``). C showed the
trees below the clones: the tree builder gave each clone a root and two
leaves, however few its flops, and the lane went over its 58% target, so the
clean run of ``51d27fd`` was stopped in detailed routing and D's settings were
committed as ``2665d82``. A trial that placed the clones on a grid over each
quadrant was dropped: the tree builder moved them to the middle of their nets
again. In D, at TT on placement parasitics, the row flops' clock arrives at
187.5 ps, after the ``adc_word`` registers at 162.9 ps, and the hold of
``adc_word[20]_reg`` into row 22 has 45.3 ps.

Scan clock of the lanes (tried in the second layout and taken out after it).
Commits ``51d27fd`` and ``2665d82`` fed the top's muxed clock to each lane's
``scan_clk`` as to its ``core_clk``, from the same trunk end, with the lane's
``scan_clk`` pin beside ``core_clk`` and without a port buffer, so that in
shift mode the lanes' registers are clocked as the views' ``core_clk`` arcs
give. The second layout's flat timing met shift-mode hold with it (below), but
sign-off of the lane failed on it: the lane is tested where it stands in the
top's bench, which then ran its ``scan_clk`` at 0.941 ns against the 10 ns of
``design.json`` (bench, power, ir), and ``electrical`` found ``scan_clk``
without a port buffer. The commit after this run takes the change out of
``rtl/brc.sv`` and the flow again, and the shift-mode hold into the band
buffer SRAMs is open once more.

Views. The lane's Liberty views take the lane's own derates on their setup
and hold figures in a second session a corner
(``flow/common/abstract_derates.tcl``, the step that release 1.2's ECO used),
so that the top's repair reads its paths into the lanes as flat timing does.
The top's repair keeps 8 ps of setup into the lanes' inputs, where it kept
20 ps on views without the derate. CI's views of the placed lane leave the
derate out (``VIEW_DERATES=0``); they feed only the top's early sign-off.

Second layout, clean run of 2665d82
-----------------------------------

``make signoff THREADS=13`` ran on a fresh clone of commit ``2665d82`` in a
folder of its own, from 11:03 to 13:02 UTC, on the machine of the first
layout. Nothing else ran beside it.

==================== ======== ===============================================================
step                 time     result
==================== ======== ===============================================================
build_brc_lane       3,990 s  ok
signoff_brc_lane     514 s    SIGNOFF FAIL brc_lane: 20 passed; failed: bench, power, ir,
                              slack, clocks, electrical
build_brc            1,829 s  ok
signoff_brc          753 s    SIGNOFF FAIL brc: 26 passed; failed: ir, levels
scan_shift           21 s     cannot run: no model of ICGx3_ASAP7_75t_R for Verilator
reset_x              3 s      ok
flat_timing          144 s    FAIL in func SS (setup, -1.1 ps, 4 endpoints)
targets              135 s    5 passed, 0 missed, 3 not measured: no core_clk arrival at
                              ``u_lane0/adc_word[0]_reg/CLK`` in the flat session
capture              262 s    cannot run, for the same reason
==================== ======== ===============================================================

What the changes gained, against the first layout:

* The lane routed without overflow and met hold at every corner (+3.9 ps at
  FF, where the first layout had -15.8 ps), and every pin met the 320 ps slew
  limit at SS. Flat timing met hold everywhere: func FF +6.0 ps
  (-16.1 ps before), shift FF +7.3 ps (-21.8 ps before).
* The lane's utilization at global route was 57.8% with taps (first layout
  57.6%, target at most 58%).

What failed:

* ``clocks``: the clock slew at TT on 305 row flops' clock pins, worst
  81.68 ps on ``g_row[1].stored[33]_reg/CLK`` against 60 ps. An ICGx3 that
  drives up to 20 flops without a tree is too weak for the clock slew limit;
  the trial D above judged slew at SS only, against 320 ps.
* ``slack``: lane setup at SS -1.09 ps on one endpoint
  (``u_ifft.twiddle_a[24]_reg`` to ``u_ifft.u_twiddle_a.im_sum_q[14]_reg``),
  and flat func SS setup -1.1 ps on 4 endpoints.
* ``bench``, ``power``, ``ir``, ``electrical`` of the lane: the scan clock
  change above.
* ``ir`` of the top: VSS drop 1.62% against 1.5%, at ``core_sram_coef_2``
  (257.04, 104.22) um; the first layout passed.
* ``levels`` of the top: the lane's FAIL. The top's own slack passed (setup
  +2.26 ps, hold +11.95 ps).
* ``scan_shift``: the scan simulation has no model of the ICGx3 clones.
* ``targets`` and ``capture``: the flat session found no core_clk arrival
  at a lane's ``adc_word`` registers, which are on fclk; not read further in
  this run.

Changes for the third layout
----------------------------

Row clock clones. On the second layout's routed lane, with its sign-off TT
parasitics, the clones' worst flop slew was 81.7 ps as ICGx3. Swapping every
clone in that session gave 57.5 ps as RVT ICGx5, 47.0 ps as SLVT ICGx5 and
42.8 ps as ICGx8DC. ICGx8DC is 2.592 um wide against 1.080 um, and its 115
clones of 12 flops or more would have taken the lane past its 58% target, so
commit ``643c979`` made the quadrant clones ICGx5, SLVT from 12 flops. Its
clean run built the lane, and the lane's sign-off failed the slew again:

.. code-block:: text

   clocks  slew/func/TT  92.543 ps (at most 60), scan_lockup_0_15/CLK; 44 of 8749 pins over
   slack   hold/shift/FF -0.001322 ns, u_elastic_buffer.g_row[25].stored[16]_reg/QN
           to u_block_framer.queue[0][16]_reg/D; 3 of 17409 endpoints miss

On that placement the quadrants held up to 31 flops over 38 um (92.5 ps) and
14 flops over 45.8 um (85.1 ps). Each row is now halved along the longer side
of its box until a group has at most 16 flops and a half-perimeter of at most
40 um, one ICGx5 a group, SLVT above 8 flops. Judged on the same placement at
TT with placement parasitics (estimates):

================================ ======= ============= ================= ==================
clones                           gates   worst slew    util. with taps   shift FF hold, rows
                                                       at global route   into the queue
================================ ======= ============= ================= ==================
quadrants (run of 643c979)       245     52.7 ps       57.6%             -22.13 ps
groups of 16 flops and 40 um     309     35.9 ps       57.8%             --
the same, fclk side held back    309     --            57.8%             +28.69 ps
================================ ======= ============= ================= ==================

The quadrant clones' 52.7 ps became 92.5 ps routed, so the estimate ranks the
clones and does not bound them. Groups of 14 flops and 35 um gave 347 gates
and 57.8% already at the clock-tree stage, and were dropped.

Shift-mode hold inside the lane. In shift mode the fclk tree runs on scan_clk
too, and the rows launched into the framer's queue about 58 ps before the
core tree clocked it. Every cell on those paths was already RVT, so the
shift-mode hold rounds had nothing to slow. Three BUFx4 delay cells now stand
ahead of the adc clock mux's scan_clk input (``flow/brc_lane/clock.tcl``),
which moves the whole fclk side later in shift mode alone. At global route the
rows into the queue then had +28.7 ps, and the one shift path left under 5 ps
was ``scan_in[0]`` into its chain's first flop on row 0 (-8.87 ps): the repair
times the scan inputs against the functional clocks, in which that row is
clocked about 35 ps earlier.

Lane setup. The lane's ECO stage had left the path from
``u_ifft.twiddle_a[24]_reg`` to ``u_ifft.u_twiddle_a.im_sum_q[14]_reg`` at
+14.15 ps; a shift-mode hold round then slowed ``im_sum_q[14]_reg`` itself,
picked by the setup slack at its QN (361 ps), and its D was left at
-1.09 ps, which sign-off and flat timing read. The rounds now judge a cell by
the least slack over its signal pins (``cell_margin`` in
``flow/common/flavour.tcl``), in the ECO's setup and hold rounds as in the
shift-mode hold rounds. The lane of ``643c979`` passed setup at +11.9 ps.

Top IR drop. The VSS drop rose from 2 mV at the last via of the rail under
the coefficient tables' branch end to 11.3 mV at the row end 5 um east of it,
where the branch's last buffer and its ten delay cells stood, 1 um from the
tables' halo. The branch now ends 6 um from the halo
(``flow/brc/clock.tcl``).

Shift-mode hold into the band buffer SRAMs. The top's scan_clk reached the
lanes' ``scan_clk`` pins 55 to 72 ps at FF before it reached their
``core_clk`` pins through the clock mux and the trunk (first layout, final
parasitics). In a flat shift FF session of the first layout with the wire
delay into each lane's scan_clk port buffer set higher:

=============================== ============ ======================================
delay into the lanes' scan_clk  hold WNS     worst endpoint
=============================== ============ ======================================
as routed                       -21.75 ps    band 0 ping SRAM ``wd_in[4]``
40 ps                           -2.88 ps     band 3 ping SRAM ``wd_in[27]``
60 ps                           -1.88 ps     ``u_lane1/adc_word[7]_reg/D``, inside
                                             the lane; every SRAM path met
=============================== ============ ======================================

No path into a lane's scan inputs came near the worst at either delay. The
top's clock stage now pads each lane's ``scan_clk`` pin with delay cells until
it is no more than 5 ps before the lane's ``core_clk`` pin in shift mode
(``flow/brc/clock.tcl``, a temporary clock on ``scan_clk`` for the arrivals).
Only the chain's nets are dont-touch: with the cells dont-touch as well, the
top of ``643c979`` stopped in its clock stage's repair (RSZ-3006, no buffer
before a dont-touch load). On that run's placed top the stage then passed
with 0, 1, 1 and 0 cells, and on the first layout's with 2, 4, 4 and 2, which
kept the rest of the stage's figures (setup +5.64 ps and hold +19.20 ps
against +5.77 ps and +19.20 ps).

Scan shift. ``tb/scan_shift_cells.sv`` models every ICG of the kit. On the
second layout's databases ``scripts/scan_shift_check`` passed 10 of 10 chains.

Third layout, clean run of 5822602
----------------------------------

``make signoff THREADS=13`` ran on a fresh clone of commit ``5822602`` in a
folder of its own, from 18:35 to 20:47 UTC, and ended with 7 of 9 steps
passed. Beside it ran CI on the same
commit (3 threads) and, until 20:00, trials of the lane's and the top's
clock stages on 2 to 3 threads.

==================== ======== ===============================================================
step                 time     result
==================== ======== ===============================================================
build_brc_lane       4,128 s  ok
signoff_brc_lane     642 s    SIGNOFF FAIL brc_lane: 25 passed; failed: slack
build_brc            1,969 s  ok
signoff_brc          919 s    SIGNOFF FAIL brc: 27 passed; failed: levels (the lane's FAIL)
scan_shift           129 s    ok, 10 of 10 chains
reset_x              4 s      ok
flat_timing          190 s    pass in all four
targets              179 s    47 passed, 0 missed, 0 not measured
capture              346 s    every band within 30 ps of its median, windows met at SS and FF
==================== ======== ===============================================================

Every miss of the second layout passed:

* Lane clock slew at TT 59.32 ps on ``scan_lockup_0_57/CLK``, a lockup
  latch on a row clone's net, against 60 ps (81.68 ps before). The 309 row
  clones routed at 50.9 ps at worst on the flow's own extraction.
* Lane setup +9.14 ps at SS; top setup +10.48 ps and hold +13.08 ps at FF.
* Top VSS drop 1.17% (1.62% before), VDD 1.34%.
* Flat timing: func SS setup +9.1 ps, hold +18.4 ps; func FF hold +5.0 ps;
  shift SS hold +30.4 ps; shift FF hold +12.4 ps, into the band buffer SRAMs
  included (-21.8 ps in the first layout).
* Lane utilization 57.8% (at most 58%), SLVT share 15.9% in the lane and
  15.3% at the top, core_clk insertion 515.3 ps at SS, skew 68.5 ps on the
  chip and 32.2 ps in each lane at SS. Capture at most 26.2 ps from its
  band's median (band 1 at SS), with at least 360.2 ps of setup and 355.5 ps
  of hold left in the windows.
* The bench passed every run at both levels, ``faults`` with the four new
  stops included; mutants 30 of 30 and 17 of 20 in the lane, 29 of 30 and
  17 of 20 at the top.

The routed top with its lanes is drawn in ``doc/images/brc_routed_1_3.png``
(``scripts/layout_picture.py top`` on the run's final DEFs).

What failed is one endpoint of the lane's shift-mode hold:

.. code-block:: text

   hold/shift/SS  -0.051965 ns (at least 0), scan_in[0] to u_elastic_buffer.g_row[0].stored[19]_reg/SI
   hold/shift/TT  -0.028249 ns
   hold/shift/FF  -0.015147 ns

Chain 0 of the lane begins on row 0 of the elastic buffer. The delay cells
ahead of the adc clock mux move that row's clock about 35 ps later in shift
mode than in functional mode, and in functional mode the path from
``scan_in[0]`` into that row is a crossing from core_clk to fclk, which the
constraints leave without hold. The repair therefore never saw it, and the
shift-mode rounds found only the port buffer on it. A trial that gave the
scan inputs 60 ps more hold in the repair left the path as it was (-9.79 ps
at the clock-tree stage on placement parasitics, with and without), for the
same reason; it was not committed. The top's sign-off then fails
``levels`` on the lane's FAIL. Both stand in ``signoff/pending``.

Open after the third layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane's ``scan_in[0]`` hold into row 0 in shift mode: the repair must
  time the scan inputs against fclk as well, or the chain must begin on a
  core_clk register. Then one clean ``make signoff`` of both levels.
* The lane's clock slew at TT has 0.68 ps of margin on one lockup latch.

Changes for the fourth layout
-----------------------------

Shift-mode hold at ``scan_in[0]``. A session on the third layout's routed
lane with its final parasitics timed the path from ``scan_in[0]`` to
``u_elastic_buffer.g_row[0].stored[19]_reg/SI`` in both modes, each from its
own reference register (``at_mean_arrival``): in shift mode from scan_clk, in
functional mode from fclk with the scan inputs' hold cut lifted.

======= ============================== ============================== =========
corner  shift mode: reference to row   functional, fclk: reference    lead
        0's clock pin, slack           to row 0's clock pin, slack
======= ============================== ============================== =========
SS      121.5 ps, -70.65 ps            32.5 ps, +18.36 ps             89.0 ps
FF      44.8 ps, -21.47 ps             17.3 ps, +6.02 ps              27.5 ps
======= ============================== ============================== =========

The sign-off's own pick of the reference register read -51.97 ps at SS on
the same path. In the repair the scan inputs are now timed from fclk's mean
arrival as well, ``scan_fclk_lead`` (90 ps, the SS lead rounded up) earlier
(``time_scan_inputs`` in ``flow/common/repair.tcl``; set in
``flow/brc_lane/setup.tcl``). One figure serves both corners, so FF is
repaired against about 60 ps more than it needs, which the 10 ns shift
period and the scan inputs' functional bound of 941 ps leave room for. Paths
from the scan inputs into core_clk registers are fclk to core_clk crossings
on this reference and keep their hold cut.

Row lockup latches. The scan stitch hangs the lockup latch that follows each
row on the row's clock gate, at the next branch's first flop. After the rows
were split into clones, all 63 such latches stayed on the first group's clone,
10 to 20 um from it (``scan_lockup_0_57``: 59.32 ps of clock slew at TT in the
third layout's sign-off). The latches now join the row's groups as members
before the halving, so each is clocked by the clone nearest to it
(``flow/brc_lane/clock.tcl``). On the third layout's placement that gave 301
clones in place of 309.

Both changes were judged on the clean run's own clock-tree stage (commit
``65328ba``, 13 threads), with the ungated sequential views and placement
parasitics (estimates):

=============================== ================= =================
figure                          third layout      fourth layout
=============================== ================= =================
row clones                      309               301
hold endpoints repaired         740               743
hold buffers                    1,187             1,196
utilization with taps           57.7%             57.6%
``scan_in[0]`` shift hold, SS   --                +146.25 ps
``scan_in[0]`` shift hold, FF   -9.79 ps          +92.54 ps
other shift paths under 5 ps    --                none
=============================== ================= =================

The third layout's FF figure is that of the trial above, whose stage was the
third layout's. Eight of the nine more hold buffers stand on the path from
``scan_in[0]``, ahead of and behind its port buffer.

Fourth layout, clean run of 65328ba
-----------------------------------

``make signoff THREADS=13`` ran on a fresh clone of commit ``65328ba`` in a
folder of its own, from 21:22 to 23:31 UTC, and ended with 8 of 9 steps
passed. Beside it ran CI on commit ``903238d`` (3 threads, lowest priority)
and, at the start, one or two sessions of one or two threads that timed the
run's own clock-tree database.

==================== ======== ===============================================================
step                 time     result
==================== ======== ===============================================================
build_brc_lane       4,433 s  ok
signoff_brc_lane     564 s    SIGNOFF FAIL brc_lane: 25 passed; failed: slack, whose only
                              failing item was the pending row ``brc_lane:slack:hold/shift/*``
                              with nothing left under it ("remove the row")
build_brc            1,668 s  ok
signoff_brc          880 s    SIGNOFF OPEN brc: 27 passed; open: levels (the lane's FAIL)
scan_shift           112 s    ok, 10 of 10 chains
reset_x              4 s      ok, control outputs and acqN_data known in 541 cycles
flat_timing          168 s    pass in all four
targets              155 s    47 passed, 0 missed, 0 not measured
capture              290 s    every band within 30 ps of its median, windows met at SS and FF
==================== ======== ===============================================================

Every slack item of the lane passed, and the pending row's item failed because
the row was stale. Commit ``903238d`` empties ``signoff/pending``; it changes
no input of either level's build (the unit benches, CI, documents and the
pending file). In the same clone, pulled to ``903238d``, the two sign-off runs
of ``scripts/full_signoff`` were run again by hand on the databases that the
clean run had built, one after the other, from 23:31 to 23:55 UTC:

.. code-block:: text

   signoff run signoff/brc_lane.toml -j 13 --record --out build/signoff/brc_lane
   SIGNOFF PASS brc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   signoff run signoff/brc.toml -j 13 --record --out build/signoff/brc
   SIGNOFF PASS brc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both runs wrote the same 28 rows into ``runs/signoff.csv`` as the clean
run's own sign-off steps had. The own scripts' results above stand, since
none reads ``signoff/pending``.

Figures of the fourth layout (sign-off at SS unless stated):

* Lane: setup +11.86 ps (SS), hold +6.94 ps (func FF, ``lane_index[0]``),
  shift hold +9.07 ps (FF, ``scan_in[1]``); ``scan_in[0]`` is now the lane's
  worst shift setup path (4.64 ns of slack in the 10 ns shift cycle). Clock
  slew at TT 33.40 ps (59.32 ps before). Data slew at SS 319.2 ps against
  320 ps, at ``_54531_/A``. IR drop 0.36% VDD, 0.335% VSS. 53,261 placed
  cells, utilization 57.8%. Bench 12 of 12 runs, gate simulation 24 of 24,
  lines 99.6%, branches 99.4%, mutants 30 of 30 and 17 of 20.
* Top: setup +8.22 ps (``u_coef.output_table_reg`` to
  ``u_lane0/coef_data[11]``), hold +17.72 ps (func FF) and +16.30 ps (shift
  FF). IR drop 1.343% VDD, 1.169% VSS. 11,521 cells. Bench 12 of 12 runs,
  gate simulation 24 of 24, lines 99.7%, branches 98.9%, mutants 29 of 30 and
  17 of 20. DRC on 195 of 972 windows (the default draw), the lane's on 36 of
  156.
* Flat timing: func SS setup +10.0 ps, hold +11.7 ps; func FF hold +2.2 ps;
  shift SS setup +556.2 ps, hold +30.4 ps; shift FF hold +12.5 ps.
* Targets: SLVT share 15.9% in the lane and 15.4% at the top; core_clk
  insertion 524.1 ps at SS and 328.9 ps at FF; skew 67.8 ps on the chip and
  32.5 ps in each lane at SS; fclk insertion 96.7 to 168.0 ps, skew 11.2 to
  15.5 ps; summed IR drop 1.70% VDD and 1.50% VSS.
* Capture: at most 20.2 ps from its band's median (band 1 at SS), with at
  least 357.5 ps of setup and 356.1 ps of hold left in the windows
  (``runs/capture_report.rst``, written again on these databases).

Figures on paths through the SRAMs rest on their typical-only view and are
estimates. The routed top with its lanes is drawn in
``doc/images/brc_routed_1_3.png`` (``scripts/layout_picture.py top`` on the
run's final DEFs).

CI on a clean clone of ``903238d``, with ``HOME`` empty, at THREADS=3 and the
lowest priority beside the run: 12 passed, 0 failed, in 39 min 28 s.

Margins left: the chip's flat func FF hold (+2.2 ps, from the input
``cmd_data[5]`` into the top's ``coef_entry[229]_reg``, timed from the flat
chip's mean core_clk arrival, where the top's own sign-off, from the top's
reference register, read at least +17.72 ps at func FF and +16.30 ps on that
path in shift mode at FF), the
lane's data slew at SS (0.8 ps under its limit), the lane's func FF hold
(+6.9 ps) and the top's setup (+8.2 ps).

Clean run of c58a8f1
--------------------

``make signoff THREADS=13`` ran once more, on a fresh clone of commit
``c58a8f1`` (``signoff/pending`` empty), in a folder of its own, from 00:05 to
02:15 UTC, and passed all 9 steps:

==================== ======== ===============================================================
step                 time     result
==================== ======== ===============================================================
build_brc_lane       4,287 s  ok
signoff_brc_lane     549 s    SIGNOFF PASS brc_lane: 26 passed
build_brc            1,728 s  ok
signoff_brc          983 s    SIGNOFF PASS brc: 28 passed
scan_shift           120 s    ok, 10 of 10 chains
reset_x              4 s      ok
flat_timing          169 s    pass in all four
targets              178 s    47 passed, 0 missed, 0 not measured
capture              342 s    every band within 30 ps of its median, windows met at SS and FF
==================== ======== ===============================================================

Both levels rebuilt exactly: the lane's final database, netlist, DEF,
abstract and three timing views, and the top's final database, netlist and
DEF, have the same SHA-256 as those of the clean run of ``65328ba``; the
lane's SPEF differs in its date line only, and the GDS files were not
compared beyond their hashes, which differ. The sign-off runs wrote the same
28 rows into ``runs/signoff.csv``, and the flat timing and targets reports
hold the same figures, so every figure of the fourth layout above stands for
this run too. Beside it ran CI on the same commit (``HOME`` empty,
THREADS=3, lowest priority): 12 passed, 0 failed, in 37 min 8 s.
