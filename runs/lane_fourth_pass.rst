Lane, fourth pass
=================

The lane was rebuilt from synthesis (``make LEVEL=brc_lane THREADS=13 final
abstract`` in a clean work tree of commit 2ed40c8) with three changes to the
third pass's flow:

- Utilization attempt 3 (``runs/lane_utilization_attempt3.rst``) in the
  flow: after the placement stage's repair, each XOR2 and XNOR2 whose output
  has over 50 ps of setup slack at SS takes the xp5 drive, and goes back
  where that leaves under 25 ps or a slew over 250 ps
  (``downsize_by_slack`` in ``flow/common/repair.tcl``).
- The north-edge pins are 240 nm long, as the south-edge ones
  (``set_pin_length`` in ``flow/brc_lane/floorplan.tcl``). At the placer's
  default of 84 nm, the lane's own M5 wire ended inside two pins of each
  lane, and the top's wire end on those pins broke the end-of-line keep-out
  in the top's route: 18 faults that detailed routing could not clear
  (``runs/top_third_pass.rst``).
- The Liberty views carry ``max_transition : 50`` (ps) on the 202 data
  inputs with a setup arc (``view_input_slew`` in
  ``flow/brc_lane/setup.tcl``, written by ``flow/common/abstract.tcl``).
  The views' figures at an input are single values taken at the input
  driving cell's slew, and the third pass's top drove lane 3's coef_data
  over 200 um from one BUFx3: the views read the path as met, flat timing
  read -99.4 ps.

Synthesis to global route
-------------------------

Synthesis gave 48,607 cells, as in the third pass.

.. code-block:: text

   downsize: 5701 of 5712 cells kept, 166.2 um2 saved          (3_place)
   [INFO RSZ-0046] Found 677 endpoints with hold violations.    (4_cts)
   [INFO RSZ-0032] Inserted 1204 hold buffers.
   [INFO RSZ-0032] Inserted 106 hold buffers.                   (5_1_grt)

================= ========== ========== ========== ==========
figure            3_place    4_cts      5_1_grt    third pass
================= ========== ========== ========== ==========
WNS (ps)          -7.74      -2.25      -7.51      -11.73
TNS (ps)          -153.5     -3.3       -177.3     -198.0
hold WNS (ps)     -0.20      +8.48      +6.70      +6.69
cells             50,640     52,916     53,126     53,004
utilization       55.0%      57.3%      57.4%      58.6%
================= ========== ========== ========== ==========

Global route left four gcells one track over capacity, all over the elastic
buffer's row clocks in the north-west, as in the third pass (three there).

Detailed route
--------------

.. code-block:: text

   iteration   0      1      2      3    4    5    6
   violations  12455  1918   1304   43   3    3    0
   [INFO DRT-0267] cpu time = 10:57:36, elapsed time = 01:14:00, memory = 21379.76 (MB), peak = 25330.36 (MB)
   Total wire length = 281330 um   (M2 55,060; M3 110,768; M4 64,290; M5 43,121; M6 8,089)

Detailed routing took 1 h 14 min on 13 threads (third pass: 1 h 35 min on
14) and left no violation after seven iterations. Synthesis to the views
took 1 h 53 min.

Repair stage and final stage
----------------------------

.. code-block:: text

   5_2_droute   wns max 0.00    worst slack max 3.08    worst slack min 0.98
   eco: slew round 0, 0 pins over 320 ps, 0 drivers swapped
   eco: min round 0, 6 paths under 5.0 ps, 6 cells swapped
   6_final      wns max 0.00    worst slack max 3.08    worst slack min 3.76
   cells 53126, area 8025.4 um2, utilization 57.1%, 57.4% with 1892 taps

The first sign-off run on this final stage (commit 7947d18's views) gave
SIGNOFF FAIL on one check: shift-mode hold at FF, -3.45 ps from
``u_elastic_buffer.g_row[23].stored[18]_reg`` into
``u_block_framer.queue[0][18]_reg`` and -1.0 ps at ``scan_in[1]``; the other
26 checks passed. In functional mode the first path is a crossing from the
write side's row clocks into core_clk, and no stage of the flow timed its
hold; in shift mode the lane's clock muxes put both trees on scan_clk. The
repair stage now ends with two rounds of shift-mode hold swaps
(``flow/common/eco_shift.tcl``, commits 7947d18 and c18ee4f). Its first
trial listed no path at all: with scan_en at 1 OpenSTA passes no clock edge
through an ICG whose arc carries the kit's test-enable condition, so every
register behind a clock gate was untimed. The paths sessions now read a
run-time copy of the sequential views without that condition (as sign-off
does), one corner a session; they then reproduced sign-off's -3.45 ps to the
hundredth. The scan inputs' budgets follow a reference register chosen by the
mean clock arrival, and sign-off's choice sat 6.5 ps earlier at FF than the
session's (scan_in[1] read +5.5 ps there against -1.0 ps at sign-off), so the
rounds take every path under 12 ps.

.. code-block:: text

   eco_shift: 491 shift-mode paths under 12.0 ps at FF         (round 0; none at SS)
   eco_shift: 485 cells made slower for shift-mode hold
   eco_shift: 34 shift-mode paths under 12.0 ps at FF         (round 1)
   eco_shift: 26 cells made slower for shift-mode hold
   eco_shift: 10 shift-mode paths under 12.0 ps at FF         (after the rounds)

A swap takes the next slower flavour for the cell on the path with the most
functional setup slack, above 30 ps; twelve paths had no such cell. The
framer path ends at +3.25 ps in the session. Setup stays at +3.08 ps and the
utilization at 57.4%. Extraction to the views took 12 min on 5 threads.

Sign-off
--------

``signoff run signoff/brc_lane.toml -j 5 --record --out
build/signoff/brc_lane`` on the final stage of commit c18ee4f (about 20 min):

.. code-block:: text

   SIGNOFF PASS brc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============================== =================== ===================
figure                          third pass          fourth pass
=============================== =================== ===================
setup, func, SS                 +0.78 ps            +3.09 ps
hold, func, FF                  +5.2 ps             +8.8 ps
hold, shift, FF                 +0.19 ps            +1.56 ps
hold, shift, SS                 +17.1 ps            +11.1 ps
IR drop, VDD and VSS            0.333%, 0.351%      0.375%, 0.342%
power (TT)                      29.3 mW             28.5 mW
wire length                     282,222 um          281,330 um
cells, cell area                53,004, 8,183.9 um2 53,126, 8,025.4 um2
utilization with taps           58.6%               57.4%
=============================== =================== ===================

The worst setup path runs from the elastic buffer's one-hot read select
(``read_select[56]_reg``) into the framer's queue, as in the third pass; the
worst shift hold is again the chain head behind ``scan_in[1]``, and the worst
functional hold at FF is ``lane_index[1]`` into its register.

Open
----

- Shift hold at FF has 1.6 ps to spare at ``scan_in[1]``, where the budget
  follows sign-off's choice of reference register; the repair's own session
  reads 6.5 ps more there.
