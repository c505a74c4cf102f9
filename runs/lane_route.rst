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
routed again, at 5 to 17 minutes an iteration. The run had not ended when
this pass stopped, so the lane has no routed database, GDS or views from it
yet. Next steps: fewer of the 3,806 hold buffers on
scan links (a chain that keeps the flops of one gated clock together crosses
row clocks 64 times in the elastic buffer instead of at almost every link),
and the router on more threads in a run of its own.
