Lane, third pass
================

The lane was rebuilt from synthesis on a new machine (``make LEVEL=brc_lane
THREADS=14 final abstract``, commit 00ea4c6) with two changes to the second
pass's flow:

- The three area changes of ``runs/lane_utilization_attempt2.rst``: global
  placement keeps none of its timing-driven buffering
  (``keep_resize_below_overflow 0``), the electrical repair builds from
  BUFx4f and smaller, and the clock tree has no dummy loads.
- Hold repair times the scan inputs as shift mode does (input delay 0 from
  the mean clock arrival, ``time_scan_inputs`` in ``flow/common/repair.tcl``),
  also in the repair stage after routing. The second pass's sign-off missed
  shift hold by 32.0 ps at ``scan_in[1]``, whose chain head sits on the back
  clock gate's branch 37 ps after the mean arrival, because the functional
  constraints cut the scan inputs and the head got no delay cell.

Synthesis to global route
-------------------------

Synthesis and the floorplan came out as in the second pass (48,676 cells
after synthesis). Every stage to global route repeated the figures of the
attempt-2 trial to the picosecond, with two more hold buffers at the
clock-tree stage (1,121 against 1,119), which are the scan-input repair.

.. code-block:: text

   [INFO GPL-0101]    Iter: 367, overflow: 0.195, keep resizer changes at: 0
   [INFO RSZ-0046] Found 586 endpoints with hold violations.       (4_cts)
   [INFO RSZ-0032] Inserted 1121 hold buffers.
   [INFO RSZ-0032] Inserted 77 hold buffers.                       (5_1_grt)

================= ========== ========== ========== ==========
figure            3_1_gplace 3_place    4_cts      5_1_grt
================= ========== ========== ========== ==========
WNS (ps)          -237.93    -9.32      0.00       -11.73
TNS (ps)          -81,935.9  -170.4     0.0        -198.0
hold WNS (ps)     -0.19      -0.13      +7.98      +6.69
cells             \          50,626     52,814     53,004
utilization       54.7%      56.2%      58.4%      58.6%
second pass       57.7%      59.0%      61.8%      61.9%
================= ========== ========== ========== ==========

Global route left three gcells one track over capacity, over the elastic
buffer's row clocks in the north-west, as in the trial. More gcells are busy
than in the second pass (1,859 above 90% of their capacity in the worse
direction, against 638), most of them over the elastic buffer and the framer
(``doc/images/brc_lane_congestion.png``).

Detailed route
--------------

The first iteration left as many violations as in the second pass, again
mostly M2 end-of-line keep-outs and rechecks at pin access, but took 13 min
on 14 threads against 47 min on 10:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12726.
   [INFO DRT-0267] cpu time = 02:08:32, elapsed time = 00:13:18, memory = 18638.85 (MB), peak = 21232.55 (MB)

The route finished with no violation after nine iterations in 1 h 35 min,
against 2 h 43 min for the second pass on 13 threads. The last iterations
ran on one thread for a few violations in one place (19 min for iteration 4).

.. code-block:: text

   iteration   0      1      2      3    4    5    6    7    8
   violations  12726  2037   1206   80   7    2    1    1    0
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 10:09:26, elapsed time = 01:34:35, memory = 20607.63 (MB), peak = 25036.31 (MB)
   Total wire length = 282222 um   (M2 55,374; M3 112,360; M4 64,572; M5 42,722; M6 7,192)

The wires are 13% longer than in the second pass (249,973 um), most of the
growth on M3 to M5.

Repair stage and final stage
----------------------------

On the extracted routed lane the worst setup path missed by 3.1 ps at SS.
The repair stage swapped one cell faster for it, three drivers of pins over
the 320 ps slew limit and two cells slower for hold (flow view, scan_en free,
scan inputs timed):

.. code-block:: text

   5_2_droute   wns max -3.11   worst slack max -3.11   worst slack min 4.09
   eco: max round 0, 1 paths under 0.0 ps, 1 cells swapped
   eco: slew round 0, 19 pins over 320 ps, 3 drivers swapped
   eco: min round 0, 2 paths under 5.0 ps, 2 cells swapped
   6_final      wns max 0.00    worst slack max 0.78    worst slack min 5.22
   cells 53004, area 8183.9 um2, utilization 58.2%, 58.6% with 1892 taps

The whole build took 2 h 17 min on 14 threads (``real 137m16.505s``), views
included. Setup is met by 0.8 ps in the flow, against 14.5 ps in the second
pass: the lane gave up 467 um2 of buffers and upsized gates, and the repair
after routing swaps flavours only.

Sign-off
--------

``signoff run signoff/brc_lane.toml -j 5 --record --out
build/signoff/brc_lane`` on the final stage (commit 9df78b5, whose flow
change to global route leaves the lane's commands as they were) took 19 min
24 s:

.. code-block:: text

   SIGNOFF PASS brc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A first run of the same databases failed only its pending row for shift
hold, because the item it stood for had passed.

=============================== =================== ===================
figure                          second pass         third pass
=============================== =================== ===================
setup, func, SS                 +14.4 ps            +0.78 ps
hold, func, FF                  +1.9 ps             +5.2 ps
hold, shift, FF                 -28.2 ps            +0.19 ps
hold, shift, SS                 -32.0 ps            +17.1 ps
IR drop, VDD and VSS            0.364%, 0.379%      0.333%, 0.351%
power (TT)                      30.9 mW             29.3 mW
wire length                     249,974 um          282,222 um
cells, cell area                57,744, 8,650.7 um2 53,004, 8,183.9 um2
utilization with taps           61.9%               58.6%
=============================== =================== ===================

The worst setup path runs from the elastic buffer's one-hot read select
(``read_select[52]_reg``) into the framer's queue, the worst shift hold is
the chain head behind ``scan_in[1]`` that the second pass missed, and the
worst functional hold at FF is ``fft_out_data[0]_reg`` into
``bin_data[0]_reg``.

Open
----

- Utilization is 58.6% against 58% at the final stage; the second pass ended
  at 61.9%. The 80 um2 still over are what the next attempt must find
  (``runs/lane_utilization_attempt2.rst`` names the XOR2 and XNOR2 cells of
  drive xp5 as the next candidate).
- Setup has 0.8 ps to spare at SS and shift hold 0.2 ps at FF. Flat timing
  on the routed top decides whether the lane keeps enough margin for the
  picoseconds that the top's parasitics take.
