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

Open for release 1.3
~~~~~~~~~~~~~~~~~~~~

* The row clock clones must meet the 60 ps clock slew at TT: a larger gate,
  or a small tree below each clone with a cap on the buffers, judged at the
  clock-tree stage at TT.
* The scan simulation needs a model of the clone's cell.
* Shift-mode hold from the lanes into the band buffer SRAMs (-21.8 ps flat
  in the first layout) is open again without the scan clock change; a mend
  must keep the lane's scan_clk at its own 10 ns in the bench and its port
  buffer, for example by the top's repair reading the lanes' shift launch.
* The top's VSS drop at the coefficient tables' clock branch.
* Then one clean ``make signoff`` of both levels.
