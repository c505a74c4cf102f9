Top clock tree
==============

The top's clock tree was built (``make brc-cts``) on lane views written from
the lane's clock-tree database (``ABSTRACT_FROM=4_cts``), so every figure
here is an estimate on placement parasitics.

Tree builder alone
------------------

The first run gave the whole clock net, with the four lane pins and the 18
SRAMs on it, to the tree builder. It balanced the lane pins against the
registers with the lanes' internal latency (267 ps at SS from the view's
``max_clock_tree_path``) and then delayed the whole tree:

.. code-block:: text

   regs n=652 min 631.95 med 641.50 max 702.07      (SS, ps from the pin)
   pin u_lane0/core_clk 592.19   ...   pin u_lane3/core_clk 609.50
   pin u_buffers.u_band1_pong_b.u_macro/clk 558.99 ... pin u_coef.u_table0.u_macro/clk 683.68
   [ERROR RSZ-0060] Max buffer count reached.

Setup was missed by 262 ps after repair and hold by 114 ps at the coefficient
table's data inputs, where hold repair ran out of buffers. With the lanes
taken off the net before the tree was built, the register tree still came
483 ps after the pin: the mux (AO22x1) sat in the middle of the die behind
two buffers that the builder had put on the pin's net, and the SRAMs'
macro tree spread over 270 ps (435 to 709 ps).

Fix
---

``flow/brc/clock.tcl`` now builds the clock in three parts from one root
(doc/integration.rst, Clock tree): the mux (AO22x2) under the pin with a
BUFx4f and a BUFx16f root, four equal lane branches along the north strip,
the register tree from the tree builder on the register net alone
(``-clk_nets``), held back by delay cells until its median register meets
the lane registers, and one padded branch for each SRAM group.

.. code-block:: text

   clock: u_lane0 pin at 288.2 ps after 0 delay cells
   clock: u_lane1 pin at 284.9 ps after 1 delay cells
   clock: lane pins 288.2 ps, lane registers 555.1 ps, top registers 553.6 to 604.2 ps (median 563.1) after 7 delay cells
   clock: coef SRAMs at 557.7 ps after 13 delay cells
   clock: band0 SRAMs at 553.2 ps after 6 delay cells

============================== ================ ==============
figure (SS, placement RC)      tree builder     own structure
============================== ================ ==============
lane pins (ps)                 535 to 610       277 to 288
top registers (ps)             632 to 702       554 to 604
SRAM clock pins (ps)           559 to 686       548 to 568
setup WNS after repair (ps)    -262             +0.4
hold WNS after repair, FF (ps) -114 (stopped)   +8.4
hold buffers                   1,988 (limit)    970
============================== ================ ==============

The top registers reach 604 ps, over the 595 ps insertion target, on views
from the lane's clock-tree stage. Not judged here: extracted parasitics, the
final lane views and the flat timing across both levels.
