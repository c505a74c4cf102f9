Lane utilization, second attempt
================================

The second pass's lane ends at 61.9% in ``6_final`` (57,744 cells of
8,650.7 um2 and 1,892 taps over a core of 14,066.3 um2) against the limit of
58%. The outline is fixed, so the cells must lose about 545 um2. This record
breaks the final area down by origin, then takes out the largest part that
timing does not need and runs the lane again from synthesis to global route.

Where the area sits
-------------------

Every instance of ``build/brc_lane/6_final.odb`` was sorted by its name
prefix (``place``, ``rebuffer``, ``hold``, ``load_slew``, ``clkbuf``,
``clkload``...) and master, read-only, with ``6_final.spef`` for SS and FF
(worst slack +14.45 ps and +5.29 ps, as in the flow). A gate whose name comes
from synthesis was compared with its master in ``1_synth.v``.

=========================== ======= ========= ======== ================
origin                      cells   area um2  points   slack > 100 ps
=========================== ======= ========= ======== ================
logic from synthesis        37,248  4,237.6   30.13    17,846 cells
scan flops (SDFHx1/SDFLx1)  8,639   3,148.9   22.39
placer buffers (``place``)  7,659   629.7     4.48     2,409 cells
clock tree buffers          983     226.7     1.61
electrical repair buffers   403     128.9     0.92     403 cells
hold buffers                1,181   86.1      0.61
clock tree dummy loads      649     84.9      0.60
setup repair buffers        513     43.4      0.31     93 cells
other sequential            100     27.6      0.20
port buffers                296     21.6      0.15
lockup latches              68      14.9      0.11
synthesis buffers           0       0.0       0.00
ties                        1       0.0       0.00
taps                        1,892   55.2      0.39
total                       59,636  8,705.9   61.89
=========================== ======= ========= ======== ================

Points are percent of the core, and the slack is the worst setup slack at SS
on a cell's output. The findings behind the change:

- The placer buffers come from timing-driven global placement, which keeps
  its own repair by default (``keep resizer changes at: 1``). In its first
  round it removed all 2,617 synthesis buffers (190.9 um2) and inserted 6,746,
  and in the second it rebuilt them (``Total timing-driven delta area:
  427.51 (+5.29%)``). The placement stage still had to repair 531 endpoints
  from -121.0 ps afterwards. Of the 7,659 buffers, 3,992 drive a single load
  and 2,409 have over 100 ps of setup slack at SS.
- The electrical repair buffers sit on two nets, nearly all of them on the
  scan_en tree, and 401 of them are BUFx16f at about 25 loads each.
- Sizing added little. Only 212 gates from synthesis changed size (+6.1 um2),
  2,728 changed flavour only. The scan flops cost 629.8 um2 over plain flops.
- Logic cells of drive x2 and above with more than 100 ps of slack hold
  1,051.0 um2, but in the allowed set the x2 cells are already the smallest
  of their function (AND2x2, OA21x2, OA22x2, MAJx2, XNOR2x2, XOR2x2), so a
  downsizing pass gains 1.4 um2 there. The buffers above 100 ps would give
  107.9 um2, mostly the BUFx16f of scan_en.

By unit, with a gate counted in the unit whose flops its fan-out reaches:

===================== ========= ======== ========== ============== =======
unit                  area um2  logic    scan flops placer buffers  other
===================== ========= ======== ========== ============== =======
``u_ifft``            2,520.4   1,358.4  939.3      190.5          32.2
``u_fft``             1,882.7   989.8    737.0      112.4          43.4
``u_bin_correct``     1,282.1   876.3    153.8      190.7          61.3
``u_elastic_buffer``  1,129.9   46.7     1,017.3    7.6            58.3
``u_poly_twiddle``    730.4     534.4    86.8       93.8           15.5
``u_block_framer``    434.8     315.1    102.1      17.1           0.5
clock tree            311.6                                        311.6
lane registers        161.3     46.6     80.9       1.8            31.9
several units         139.4     56.3                15.5           67.7
rest                  58.1      13.9     31.7       0.4            12.1
===================== ========= ======== ========== ============== =======

Trials on the second pass's databases
-------------------------------------

Four candidates were tried alone on copies of the second pass's stage
databases before the run:

=================================== ============================== ===========
trial                               result                         taken
=================================== ============================== ===========
electrical repair on ``3_1_gplace`` +128.9 um2 with 403 buffers as  yes
with buffers up to BUFx4f           in the flow, +44.4 um2 with
                                    381 BUFx4f, no slew or
                                    capacitance violation left
                                    (worst slew 294 of 320 ps)
clock tree on ``3_place`` without   tree 311.4 to 226.3 um2,       yes
dummy loads                         core_clk latency 152.7 to
                                    322.1 ps before and 150.9 to
                                    320.5 ps after, fclk
                                    unchanged
power recovery on ``3_place``       -9.9 um2, TNS -138.0 to        no
(``-recover_power 100``)            -548.9 ps
synthesis buffers removed on the    -190.7 um2, then the           no
floorplan's rough placement         electrical repair put 2,106
                                    buffers back into 485 nets
                                    (7,668.0 um2, against 7,670.7
                                    um2 with them kept) and WNS
                                    fell from -255.4 to -429.7 ps
=================================== ============================== ===========

Change
------

Three settings, all in the lane's own files or behind a setting that only
the lane makes, so the top's flow is unchanged:

- ``flow/brc_lane/setup.tcl`` sets ``keep_resize_below_overflow 0``, which
  ``flow/common/gplace.tcl`` passes to ``global_placement``. Its timing-driven
  rounds then weight nets and undo their repair, and buffering is left to
  the placement stage's repair, which works on failing paths only.
- ``electrical_dont_use`` in the same file bars the buffers above BUFx4f
  while ``repair_electrical`` (``flow/common/repair.tcl``) runs, so the
  scan_en tree is built from BUFx4f. They are released again afterwards for
  the setup repair.
- ``flow/brc_lane/clock.tcl`` builds the tree with ``-dont_use_dummy_load``.

Results
-------

``make LEVEL=brc_lane THREADS=4 grt`` in a separate checkout of the flow at
commit 096b425 with these changes, in a build folder of its own, took
58 min 41 s. The later flow changes of commit 490a349 concern the stages
after global route and the top. Synthesis and the floorplan
came out identical to the second pass (same ``1_synth.v``, 48,676 cells).

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)
   [INFO RSZ-0038] Inserted 476 buffers in 45 nets.                  (3_place)
   [INFO RSZ-0040] Inserted 1143 buffers.
   [INFO RSZ-0051] Resized 6087 instances: 2233 up, 0 up match, 0 down, 3854 VT
   [INFO RSZ-0032] Inserted 1119 hold buffers.                       (4_cts)
   [INFO RSZ-0032] Inserted 77 hold buffers.                         (5_1_grt)
   stage 5_1_grt
   cells 53002, area 8183.7 um2
   utilization 58.2%, 58.6% with 1892 taps

================= ========== ========== ========== ==========
figure            3_1_gplace 3_place    4_cts      5_1_grt
================= ========== ========== ========== ==========
WNS (ps)          -237.93    -9.32      +0.27      -11.73
TNS (ps)          -81,935.9  -170.4     0.0        -198.0
hold WNS (ps)     -0.19      -0.13      +7.98      +6.69
utilization       54.7%      56.2%      58.4%      58.6%
second pass       57.7%      59.0%      61.8%      61.9%
second pass WNS   -121.0     -6.74      -1.13      -10.33
================= ========== ========== ========== ==========

At global route, against the second pass at the same stage:

========================== =========== ===========
figure (5_1_grt)           second pass this run
========================== =========== ===========
utilization with taps      61.9%       58.6%
cells                      57,744      53,002
cell area (um2)            8,650.7     8,183.7
placer buffers             7,659       0
synthesis buffers          0           2,579
electrical repair buffers  403         484
setup repair buffers       513         1,412
hold buffers               1,181       1,196
clock tree buffers         983         976
clock tree dummy loads     649         0
port buffers               296         296
setup WNS, SS (ps)         -10.33      -11.73
setup TNS, SS (ps)         -191.3      -198.0
hold WNS, FF (ps)          +7.42       +6.69
gcells over capacity       1           3
SLVT share                 10.1%       16.4%
========================== =========== ===========

The lane now gives up 467 um2 (3.3 points), and the growth from placement to
global route fell from 2.9 to 2.4 points. The setup repair had more to do
without the placer's buffers (865 endpoints from -237.9 ps at placement,
against 531 from -121.0 ps) and closed it with 1,192 buffers and 2,279 upsized
gates, about 150 um2 in all. At global route the worst paths are again the
multipliers' sums (``u_poly_twiddle.u_multiplier.re_sum_q[20]_reg``,
``u_bin_correct.partial_q[132]_reg``), 1.4 ps worse than in the second pass.
The three gcells over capacity (one track each, vertical) lie over the
elastic buffer's row clocks in the north-west, as before. The scan_en tree of
BUFx4f reaches its SE pins with at most 148 ps of slew (79 ps before) on
placement parasitics, and no pin of the lane is over 320 ps.

The goal is not reached. The stages after global route add no cells, so the
lane would end at 58.6%, 80.4 um2 over the 8,158.5 um2 that 58% of the core
allows with the taps. The synthesis buffers that the placer used to replace
are now the largest group of data buffers (2,579, 233.5 um2, of which 45.5 um2
came from upsizing). The next candidate is the XOR2 and XNOR2 cells of drive
xp5 (0.131 against 0.160 um2 for 10,665 cells, 165 um2 on those with over
50 ps of slack). Every xp cell is barred in the flow. Smaller cells make pin
access harder, and the lane's detailed route is already held up by pin access
on M2, so such a change must be judged after detailed routing.

Not run
-------

Detailed route, the repair stage after routing, the final stage, the views,
``scripts/targets`` (clock insertion and skew, SLVT share on the final
database), ``scripts/scan_shift_check``, equivalence and gate simulation on
this netlist, the CI flow checks and a sign-off run. The changes are not in
the repository's flow.
