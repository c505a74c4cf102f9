Top on the second pass's lane
=============================

The top was built again from synthesis (``make THREADS=8 brc-cts``, then
``make THREADS=12 brc-final``) on the final views of the second pass's lane
(``build/brc_lane``: routed lane after the repair stage, Liberty written one
corner a session with test_mode and scan_en free), with the power grid of
``runs/top_power_grid.rst`` and the trunk and scan-out strip of
``runs/top_test_and_trunk.rst``. Commits 490a349 (flow) and 56f0bce (global
route).

Butterfly inputs
----------------

An exploratory run to the clock tree on the same views missed setup by
42.8 ps at ``bfly_data[124]_reg/D``. The path leaves ``u_lane3/corr_data[16]``
at 651 ps (lane pin at 211 ps, 441 ps inside the lane), crosses 82 ps of
channel wire and buffer, and then 13 cells of the butterfly's second adder
level (646 ps at SS). The capture clock at the register was 437 ps with the
early derate, 70 ps before the lane's latest register at the late one.

The butterfly's input registers now take tap groups of their own, and their
target lies 50 ps after that of the other top registers. Their paths into
the lanes' bfly_data ports had about 490 ps to spare. With the same views the
miss fell to 10.9 ps at the clock tree:

.. code-block:: text

   clock: lane pins 220.9 ps, lane registers 443.7 to 486.7 ps, top register target 506.7 ps
   clock: top registers 495.2 to 571.0 ps, median 511.8 ps
   4_cts    wns max -10.90   (before: -42.80)

This is useful skew against the skew target: the latest register (571.0 ps)
now lies 127 ps after the lanes' earliest (443.7 ps), against 100 ps. The
cause to mend is the butterfly's depth, which the synthesis maps as a
ripple of OA211 and OR3 cells despite the Kogge-Stone carry map and the
350 ps target.

Global route
------------

With the routed lane's abstract, global routing ended with one track over
in a few gcells of capacity 0 just inside the lanes' inner edges
(``GRT-0116``):

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_0670_
           comment: capacity:0 usage:1 overflow:1
           bbox = (239.9700, 108.3000) - (240.5400, 108.8700) on Layer -

The top now passes ``-allow_congestion`` to every global_route call (set in
``flow/brc/setup.tcl``). Given on the first call only, the incremental route
after the repair rerouted for over 40 minutes in ``mazeRouteMSMD``, because
each call sets the flag anew. The cause of the capacity-0 gcells was not
found.

.. code-block:: text

   5_1_grt   cells 8919   wns max -38.33   tns max -461.94   worst slack min -11.98

Detailed route
--------------

``make THREADS=12 brc-final`` went on to detailed routing, whose first
iteration left 2,971 violations after 23 min. The run ended in the second
iteration, and the machine that held its databases was replaced before it
could be resumed, so nothing of this run after global route remains. Its
figures above are the last it gave.

Early run on the third pass's clock-tree views
----------------------------------------------

While the third pass's lane was routed (``runs/lane_third_pass.rst``), the
top was built to global route on views written from that lane's clock-tree
stage (``build/lane_early``, one corner a session, estimated parasitics),
with the butterfly's gates mapped in an ABC run of their own (commit
ef50249) and no extra clock delay for its registers:

.. code-block:: text

   make THREADS=2 TOP_BUILD=build/brc_early LANE_VIEWS=build/lane_early brc-grt

.. code-block:: text

   clock: lane pins 223.9 ps, lane registers 468.1 to 505.3 ps, top register target 525.3 ps
   clock: top registers 515.7 to 545.7 ps, median 532.8 ps
   4_cts    wns max 0.00   worst slack max 0.98   worst slack min 8.59

The butterfly now meets setup at the clock-tree stage without useful skew,
and the core_clk arrivals span 77.6 ps over both levels (468.1 to 545.7 ps)
against the 100 ps limit, against 127 ps with the butterfly's 50 ps. These
are estimates on clock-tree views, whose latency runs about 40 ps over a
routed lane's.

Global route collapse and the top's own reserves
------------------------------------------------

The same early run then read WNS -471.1 ps and TNS -24,701 ps at the end of
the global-route stage, from +0.98 ps at the clock tree. The worst paths ran
from the lanes' north-edge status pins into ``u_scheduler`` in the spine. One
net on them (``wire4691`` in the north margin over lane 2 to ``place4333`` in
the spine) was routed east, down the channel between lanes 2 and 3 on M3,
west along the exchange channel on M2 and up the spine, 450 um of guides on
M2 and M3 and 734 ps of wire delay.

The spine's free column beside the coefficient tables (x 240.8 to 259.6 um)
carries the tables' read and write data and the scheduler, and with the
lane's reserves (M2 0.6, M3 0.45, 0.2 above) M6 stood one track over at the
column's two edges (usage 10 of capacity 9). These are the "capacity 0"
gcells of the run above. The congestion iterations could not clear them and
pushed the status nets out of the column. Hold repair then put about 740
delay cells for the tables' write data into the column, and the incremental
route detoured the status nets again.

Trials on copies of ``build/brc_early/4_cts.odb``, one thread each, on
global-route parasitics (setup at SS, hold at FF):

=========== ============ ============================ ============== ======== ============
reserves    M2/M3/M4-M7  stage                        WNS / TNS (ps) hold     overflow
=========== ============ ============================ ============== ======== ============
lane's      0.6/0.45/0.2 first route, before repair   -499.0/-27,312 -30.8    6 gcells
lane's      0.6/0.45/0.2 whole stage (flow run)       -471.1/-24,701 -2.54    8 gcells
top's       0.3/0.2/0.1  first route, before repair   -84.3/-1,774   -8.3     none
top's       0.45/0.3/0.1 end, no hold repair          -6.10/-8.9     -14.1    none
top's       0.3/0.2/0.1  whole stage, one repair pass -3.80/-15.3    +6.39    none
top's       0.3/0.2/0.1  whole stage, two passes      +0.19/0        +10.38   none
=========== ============ ============================ ============== ======== ============

Timing-driven global routing (``-critical_nets_percentage 30``) made the
first route worse (-507.7 ps). The top now sets its own reserves and two
repair passes in ``flow/brc/setup.tcl``; the lane keeps its reserves and
one pass (commit 9df78b5). The smaller reserves leave less room for pin
access in the spine, which only detailed routing judges.

Causes in the floorplan that were read but not changed: both tables are
placed R0, so their 1,040 pins face the one 18.6 um column; the scheduler
sits below the tables, about 90 um from the status pins that it reads; and
the tables' clock arrives about 120 ps after the ``coef_entry`` flops at
FF, so each write-data bit needs four or five delay cells against the
SRAM's 50 ps hold.
