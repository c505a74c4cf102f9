Top scan outputs, lockup latches and clock trunk
================================================

The top was rebuilt through the clock-tree stage (``make brc-cts``) on the
views of the routed lane (``build/lane_first``: routed lane, Liberty written
one corner a session without a driving cell on the clock pins). Nothing was
routed at the top, so every top figure here rests on placement parasitics
and is an estimate. Clock figures are from ``scripts/targets --only clocks``
on the top's clock-tree netlist with its placement SPEF, linked flat with the
routed lane's netlist and SPEF. The "before" column is the committed flow
rebuilt the same way.

Scan outputs and lockup latches
-------------------------------

The slew at ``scan_out_gate_*/A`` came from test_mode, not from the lanes'
scan outputs: A is the test_mode input. test_mode is held constant in both
modes, so repair never buffered its net, which ran from one port to the
clock mux, the four lanes and the eight gates (1.28 ns at SS after the tree).
The scan_out ports are constant in functional mode as well, which is why
``buffer_ports`` left them on the AND gates.

The floorplan now places each lockup latch, scan-out AND gate and a BUFx4
port buffer in the north strip by the lane pins, fixed, with 1.3 um free on
either side: repair resizes fixed cells too, and the first try ended in
``DPL-0005`` (``scan_lockup_1 (DLLx2_ASAP7_75t_R) overlaps scan_lockup_0``).
test_mode runs from a buffer under its port along the strip each way, with a
new buffer where the next load is more than 50 um on (7 buffers).

The latches were clocked from the core_clk net at the floorplan, so the tree
builder made them far sinks of the register tree (100.4 ps at
``scan_lockup_6/CLK`` at TT). Each lane's pair now hangs on a BUFx4 beside
it, fed by the stage of that lane's trunk nearest to it. A latch's clock may
run ahead of the lane's registers by up to half a shift period, so the tap
point is free.

The lanes' views carry no arc at scan_out, because the lane writes them with
test_mode and scan_en held at 0, so the latch D pins had no arrival. In
functional mode the lane pins are now held at 0 by case analysis (the lanes
AND scan_out with test_mode). A ``set_input_delay`` on the lane pins, tried
first, constrained both modes but fails sign-off's sdc check:

.. code-block:: text

   fail no_help/shift: u_lane0/scan_out[0], ... set_input_delay on an inner pin replaces the paths that reach it

Shift mode stays open until the lane's views carry the arc (see below).

Clock trunk
-----------

Two causes made up the 601.6 ps. The tree builder moves the clock mux, its
root driver, to the middle of its sinks (70 um down the spine), so the root
buffer came at 153 ps instead of 90. And as one tree, the top's registers in
the spine and along the exchange channel spread over 64 ps (536 to 600 ps),
the channel's east end latest.

``flow/brc/clock.tcl`` now puts the mux back under the pin after the tree is
built. The top's 644 registers are split into ten groups, at gaps of more
than 20 um and at the median while a group has more than 100 registers or is
longer than 80 um, and each group gets its own tree below a tap at its
centre. The taps hang on branches from a register root at the top of the
spine behind shared delay cells, and each tap is trimmed by its own delay
cells. The register target is 20 ps after the lanes' latest register
(``max_clock_tree_path`` of the slow view): the butterfly paths from the
lanes' corr_data missed by 39 ps after the tree with the target at the latest
register and by 28 ps with it 20 ps later. The SRAM branches share the
register root and are held no earlier than 20 ps before the registers'
median.

.. code-block:: text

   clock: lane pins 220.1 ps, lane registers 439.3 to 478.4 ps, top register target 498.4 ps
   clock: latest register group at 503.9 ps after 5 delay cells
   clock: top registers 483.2 to 510.3 ps, median 498.6 ps

Budget
------

At SS, late arrivals with the SDC's derates, counted from the core_clk pin:

======================================= ================ =======================
share                                   budget (ps)      measured (ps)
======================================= ================ =======================
core_clk pin to the clock root          100              90
root to the lane pins (trunk)           140              123 to 126
lane pin to its latest register         290              272 flat (258.3 view)
latest lane register                    530              488.2
top registers                           lane + 20 ± 15   482.5 to 510.9
margin to 595                           at least 30      84
skew inside a lane                      30 (limit 80)    27.7
skew across the chip                    77 (limit 100)   53.2
======================================= ================ =======================

Flat, the lane's registers come 14 ps later after their pin than the view's
``max_clock_tree_path``, since the pin is driven by the trunk rather than an
ideal edge. The first pass's figure of this kind held from the clock-tree
stage to sign-off (600.4 ps rebuilt here, 601.6 ps at sign-off).

Results
-------

======================================================= =================== ===================
figure (clock-tree stage, top on placement RC)          before              after
======================================================= =================== ===================
core_clk insertion SS (flat)                            600.4 ps            510.9 ps
core_clk insertion FF (flat)                            360.6 ps            321.9 ps
core_clk skew SS, chip (flat)                           71.8 ps             53.2 ps
lane pins SS                                            277 to 280 ps       213 to 216 ps
top registers SS                                        536.0 to 600.4 ps   482.5 to 510.9 ps
worst slew at SS (limit 320 ps)                         1,280 ps, test_mode 485 ps, tie net
slew violations at SS, all nets                         19                  10, none on scan
                                                                            or test_mode nets
lockup latch clock slew, worst                          97.7 ps SS          14.3 ps SS, 9.4 TT
unconstrained latch D pins, early run, func and shift   8 and 8             0 and 8
setup WNS after the tree (flow)                         -10.4 ps            -27.9 ps
hold buffers after the tree                             1,048               931
flat setup at top registers, func SS                    -21.1 ps (18)       -30.8 ps (17)
flat hold at SRAM inputs, shift FF (estimate)           -63.1 ps (495)      -19.7 ps (52)
======================================================= =================== ===================

``scripts/scan_shift_check`` on the top's clock-tree database and the routed
lane passed all 10 chains, and ``make brc-check`` found the top's 8 chains
stitched through their lanes. Its keep-out routing item failed on 21 M6
supply shapes from the power-grid script as it stood during the run, which
this change does not touch. The early sign-off run on the synthesized
netlist, as CI runs it, passes constrained, exceptions and sdc with the new
SDC.

Not closed
----------

- Shift mode: the 8 latch D pins stay unconstrained. Lane views written from
  the same routed database with test_mode and scan_en left free when
  ``::timing_view`` is set gain a core_clk to scan_out arc
  (``max_clock_tree_path`` unchanged at 258.4 ps), and the early run on this
  top then passes constrained 19 of 19, sdc 27 of 27 and exceptions 3 of 3.
  That change belongs to the lane's constraints.
- ``signoff run --only constrained,clocks,electrical,sdc`` stops on the
  unrouted database (``error run: extraction found no routed net``). The
  constrained and sdc items come from ``--early`` runs with ideal clocks, and
  slews and clock slews from OpenSTA on placement parasitics.
- The butterfly paths from the lanes' corr_data miss at the tree by 27.9 ps,
  against 10.4 ps with the first pass's tree, whose 64 ps spread clocked the
  channel's butterfly registers late. Their top side, about 730 ps with a
  150 ps wire into one OA211, is over its 560 ps budget.
- The band 2 SRAM's hold from the lane's bin_data fails flat in shift mode at
  FF (50 ps SRAM hold, typical-only view). The flow repairs hold in
  functional mode only, where it passes.
- Remaining slew violations lie outside the scan and clock nets: the tie-high
  net that feeds the reset synchronizer and lane_index (485 ps) and a repair
  buffer chain from the north strip into the spine (432 ps at place4159/A).
- Nothing was routed, so routing near the fixed cells in the north strip,
  extracted clock figures and hold after the final repair are unchecked.
