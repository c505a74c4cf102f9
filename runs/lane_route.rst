Lane placement to routing
=========================

The lane was rebuilt from synthesis (50,257 cells) with the changes that the
first routing attempt called for (runs/lane_placement.rst): global placement
driven by routability as well as timing at a density of 0.66, global-route
adjustments of 0.6 on M2, 0.45 on M3 and 0.2 above, the scan links repaired
for hold with scan_en free, lockup latches where a chain changes clock tree,
and the receiver's capture flops on a clock branch of their own.

Placement
---------

Setup repair at placement strung 29 single-load BUFx2 cells on one path of
the inverse FFT and gave up on it:

.. code-block:: text

   u_ifft.u_stage2.rotate_reg/QN -> rebuffer14860 ... rebuffer14829 (29 x BUFx2, 22 ps each)
   -> u_ifft.stage2[1]_reg/D        -51.5   slack (VIOLATED)

``remove_buffer_chains`` (flow/common/repair.tcl) takes out chains of four or
more such cells before each further setup repair. On the same database it
brought the worst slack from -51.50 to -7.93 ps, and the placement stage now
runs it between two repairs.

=================== ============= =============
figure (3_place)    before        after
=================== ============= =============
WNS (ps)            -51.50        -7.93
TNS (ps)            -390.6        -249.0
cells               55,767        55,738
utilization         59.2%         59.1%
=================== ============= =============

Clock tree
----------

The clock-tree stage met setup to -0.87 ps (TNS -0.9 ps) with hold at
+6.74 ps at FF. Hold repair now sees the scan links, since scan_en is free
while it runs, and 3,249 of them missed hold by up to 99 ps between rows of
the elastic buffer, whose row clock gates are balanced as macros by the
tree builder. It inserted 3,806 hold buffers (3.2% of the area). On
placement parasitics, core_clk reaches the lane's registers 317 to 345 ps
after the pin and fclk reaches the 42 capture flops at 168 to 171 ps, 130 ps
ahead of the elastic buffer (292 to 316 ps), both with the port's driving
cell.

Global route
------------

.. code-block:: text

   tns max -426.49
   wns max -58.33      u_elastic_buffer.read_pointer[1]_reg -> u_block_framer.queue[1][0]_reg
   worst slack min -24.25

The worst path is the elastic buffer's read pointer, which selects one of 64
rows through a buffer tree of 35 and 58 loads (140 ps on one buffer at
global-route parasitics). The remaining hold misses are scan links between
elastic buffer rows after the incremental route moved their clock wires.
Both are left to the repair on extracted parasitics after detailed routing.

================= ========= =========
figure            4_cts     5_1_grt
================= ========= =========
WNS (ps)          -0.87     -58.33
TNS (ps)          -0.9      -426.5
hold WNS (ps)     +6.74     -24.25
cells             61,222    61,877
utilization       63.3%     63.7%
SLVT share        7.5%      8.5%
================= ========= =========

Detailed route
--------------

Detailed routing (``make route``, 8 threads) started from the globally
routed database. Far fewer violations were left after the first iteration
than in the first attempt (13,020 against 21,704), and more wire went to the
upper layers (M5 28,591 um against 13,600, M6 4,930 um against 3,200), but
each iteration over the whole lane took 39 to 47 minutes:

.. code-block:: text

   iteration 0   Number of violations = 13020   elapsed 00:39:15   M2 eolKeepOut 3126, M2 Recheck 2720
   iteration 1   Number of violations = 2046
   iteration 2   Number of violations = 1337    elapsed 00:47:26   M2 eolKeepOut 267, M3 Metal Spacing 160
   iteration 3   Number of violations = 46
   iteration 4   Number of violations = 11
   iteration 5   Number of violations = 8
   iteration 6   Number of violations = 5
   iteration 7   Number of violations = 5      then stubborn-tile iterations

From the fourth iteration on, only tiles around the remaining violations were
routed again, at 5 to 17 minutes an iteration. That run had not ended when
the pass stopped.

Detailed route, completed
-------------------------

The same stage was run again from the same global-route database on 12
threads (``make LEVEL=brc_lane THREADS=12 route``). The iterations repeated the
first run's counts exactly, and the first stubborn-tile iteration cleared the
last five:

.. code-block:: text

   iteration 7   Number of violations = 5      elapsed 00:02:07   M2 eolKeepOut 3, M3 Metal Spacing 2
   iteration 8   Number of violations = 0      elapsed 00:16:05   (stubborn tiles)
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 27:55:27, elapsed time = 03:29:41, peak = 25912.67 (MB)
   Total wire length = 245837 um   (M2 51,580; M3 97,322; M4 63,198; M5 28,651; M6 5,085)
   Total number of vias = 560109

The routed database (``5_2_droute``) on extracted parasitics (rcx rules of
the kit), at SS for setup and FF for hold:

.. code-block:: text

   wns max 0.00
   worst slack max 37.89
   worst slack min -30.50
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 306 endpoints with hold violations.

By that report setup was met with 37.9 ps to spare (-58.3 ps at global
route) and 306 endpoints missed hold by up to 30.5 ps
(``lane_index_q[0]_reg/D``, TNS -221 ps). That report rests on one
``extract_parasitics`` for both corners. The final stage, which writes the
SPEF and reads it once for each corner, gives setup -57.09 ps (TNS
-158.3 ps, the elastic buffer's read pointer into the framer's queue again)
and hold -13.58 ps at FF; sign-off's own extraction gives the same
(-57.09 ps and -13.58 ps). The repair stage's slack test now comes too early
to be trusted, and is to read the SPEF by corner as the final stage does. Hold repair mended them all (final hold +6.37 ps), but the
incremental global route of the 675 nets that it touched then stopped:

.. code-block:: text

   eco: 675 nets rerouted
   [ERROR GRT-0116] Global routing finished with congestion.
   Error: route.tcl, 13 GRT-0116

The incremental route keeps the layer adjustments (M2 0.6, M3 0.45) that
spread the first global route, which leave too little room for the
rerouted nets in a lane at 63.7%. The repair now runs with
``global_route -end_incremental -allow_congestion``, leaving the tracks to the
detailed router. Since the repair stopped after the detailed route had been
saved, the route is now a stage of its own (``5_2_droute``, ``make droute``)
and the repair another (``5_route``, ``flow/common/eco.tcl``), so that a
failed repair no longer costs the route. The saved database is the one that
the split route stage gives (the same commands up to the save), and its stamp
was rewritten for the split stage rather than routing the lane again.

Repair stage, second attempt
----------------------------

The split repair stage (``flow/common/eco.tcl``, the committed content) was
started on the routed database with the stage's own command on 10 threads,
its stamp written for that content. Hold repair again mended the 306
endpoints, and the incremental global route with ``-allow_congestion``
passed (GRT-0115, a warning now), 605 nets to reroute. The detailed route
then assigned tracks to every net and worked the whole lane again:

.. code-block:: text

   [INFO DRT-0184] Done with 264840 vertical wires in 4 frboxes and 190596 horizontal wires in 5 frboxes.
       Completing 30% with 523227 violations.
       elapsed time = 00:10:35

That is a full routing of about three and a half hours, so the run was
stopped and the final stage took the routed database as it is
(``FINAL_FROM=5_2_droute``). A repair that reroutes only the nets it touched
(their wires destroyed, the others' kept as they are) is still to be written.
