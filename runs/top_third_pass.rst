Top on the third pass's lane
============================

The top was built from synthesis on the final views of the third pass's lane
(``runs/lane_third_pass.rst``: LEF and Liberty of the signed-off lane, one
corner a session) with ``make THREADS=10 brc-final`` at commit 9df78b5: the
butterfly's gates mapped in an ABC run of their own, no extra clock delay for
the butterfly's registers, and the top's own global-route reserves and two
repair passes (``runs/top_second_pass.rst``). Synthesis to the clock tree took
6 min, global route 12 min.

Clock tree and global route
---------------------------

.. code-block:: text

   clock: lane pins 234.0 ps, lane registers 465.0 to 505.4 ps, top register target 525.4 ps
   clock: top registers 511.0 to 538.4 ps, median 526.5 ps
   4_cts    wns max -10.36   worst slack min 8.60
   5_1_grt  wns max -47.15   worst slack min 10.68   (no gcell over capacity)

The core_clk arrivals span 73.4 ps across both levels at the clock-tree stage
(465.0 to 538.4 ps, estimate on placement parasitics), against the 100 ps
limit. Global route ended without overflow, and every endpoint but one meets
setup; the next worst has 3.7 ps.

The one miss is ``bfly_data[141]_reg``, a butterfly output register that
stands alone in the north margin over lane 3 (x 488.8, y 176.9 um), 250 um
from the other 143 butterfly registers at the spine's south end. Its scan
input comes from ``scan_lockup_7``, the lockup latch that takes lane 3's
``scan_out`` on the lane's north edge, and placement pulled the register to
the latch. Its data then crosses the die from the butterfly over three
BUFx16f repeaters (200 ps), and its clock takes a tap group of its own with
four more trunk buffers. Repair could not mend it (``RSZ-0062``). The cause is
the top's chain order: the flop behind each lane's lockup latch must be one
that sits by the lane pin, or the latch's output must reach the chain's next
flop by a buffer of its own, so that scan does not move a functional
register.

Detailed route, repair and final stage
--------------------------------------

.. code-block:: text

   iteration   0     1    2    3   4   5   6 ... 63
   violations  3877  464  313  40  21  21  18 ... 18
   [INFO DRT-0267] cpu time = 10:28:35, elapsed time = 01:14:53, memory = 13869.84 (MB), peak = 16880.39 (MB)

Detailed routing kept 18 M5 violations from its sixth iteration to its last,
each about 40 s to a minute on one thread. The sign-off run places them where
the top's wires end at the lanes' north-edge pins (y 174.354 um, the lanes'
top edge at 174.42 um), against the lanes' own shapes.

.. code-block:: text

   5_2_droute   wns max -27.70   worst slack min 0.76
   eco: 4 cells made faster for setup and 333 for slew, 10 made slower
   eco: slew round 2, 225 pins over 320 ps, 0 drivers swapped
   6_final      wns max -5.96    worst slack min 4.95
   cells 9168 (9,146 without the macros), 3,184 taps, utilization 69.0% with taps

The whole build took 87 min on 10 threads (``real 86m59.650s``).

Own checks
----------

``scripts/scan_shift_check`` on both final databases passes all 10 chains.
``scripts/targets`` passes 43 items and misses two, the lane's utilization
(58.6%) and band 1's capture spread at SS (30.2 ps against 30 ps):

.. code-block:: text

   core_clk insertion SS     545.4 ps (own_zero[1]_reg/CLK)      at most 595 ps  pass
   core_clk skew SS chip     60.7 ps (24128 flops)               at most 100 ps  pass
   core_clk skew SS u_lane0  28.3 ps (5871 flops)                at most 80 ps   pass
   fclk1 insertion SS        185.0 ps                            at most 200 ps  pass
   capture band 1 SS spread  30.2 ps (median -52.9 ps)           at most 30 ps   miss
   slvt share top            19.5% (1783 of 9146 cells)          at most 32%     pass

``scripts/flat_timing`` on both netlists and SPEFs:

.. code-block:: text

   mode   corner  setup WNS  TNS      failing  hold WNS  TNS    failing  result
   func   SS      -99.4      -1086.8  30       -3.0      -3.0   1        FAIL
   func   FF      202.0      0.0      0        -2.5      -11.5  12       FAIL
   shift  SS      596.3      0.0      0        4.0       0.0    0        pass
   shift  FF      725.9      0.0      0        2.5       0.0    0        pass

The worst flat paths run from ``u_coef.output_table_reg`` through the table
select into ``u_lane3/u_bin_correct.coef_q``: a BUFx3 in the spine drives
200 um of wire to lane 3's ``coef_data`` pin, where the lane's hold repair
put three BUFx2 ahead of its input buffer, and the first of them takes 345 ps.
The top's run on the lane's views reads the same path as met, so the lane's
Liberty view is optimistic for a slow edge at that port. The lane's input
budget for ``coef_data`` (600 ps from the mean clock arrival) holds only
with a stronger driver or a register at the lane's edge.

Sign-off
--------

``signoff run signoff/brc.toml -j 8 --record --out build/signoff/brc`` on the
final databases (commit edf79bf) took 26 min 25 s:

.. code-block:: text

   SIGNOFF FAIL brc (not signed off): 18 passed; failed: crossings, macros, ir, drc, lvs, slack, clocks, electrical, constrained, levels, record; open: routing

Most of the failed groups failed only on rows of ``signoff/pending`` from the
first pass whose items now pass: the lane abstract against its layout, IR
drop, DRC, LVS shorts, the top's hold at FF, the lockup latch's clock slew,
the latches' unconstrained inputs, the scan-out port buffers, the lane's own
run and the record. Those rows came out. The crossings check failed on the
entry for the scan links, whose links from the lanes' ``scan_out`` to the
lockup latches the lane views now time from core_clk (commit 0d276ea), so
they are no crossing; the entry now lists ``scan_in`` to the lanes'
``scan_in`` only.

========================= ===================== ==================================
item                      first pass            third pass
========================= ===================== ==================================
setup, func, SS           -7.5 ps (1 endpoint)  -5.96 ps (1 of 3,177)
hold, FF                  -10.2 ps (6)          +4.9 ps
IR drop, VDD and VSS      11.2%, 12.3%          1.343%, 1.340% (estimate: SRAMs)
IR drop summed with lane  11.52%, 12.72%        1.68%, 1.69%
LVS                       18 shorts             clean
DRC (258 rules)           M3.S.6 1,648 and more clean
routing rules             9,700 and more        18 (M5, lanes' north pins)
slew over 320 ps, SS      up to 99 pins         56 pins
core_clk insertion, SS    601.6 ps              545.4 ps
core_clk skew, chip       98.1 ps               60.7 ps
power (TT, workload)      \                     224.3 mW
========================= ===================== ==================================

What stays open is in ``signoff/pending``: the setup miss at
``bfly_data[141]_reg`` (above), the slew of the butterfly net of 108 pins
behind ``place3858`` (a BUFx10), which the repair at global route judged
under the limit, and the 18 routing faults. For the next pass: the chain order
at the top's lockup latches, a slew margin or a fanout limit in the electrical
repair, and the lanes' north pins with room for the top's wire ends.

The same run, repeated with those rows out and the crossing entry corrected
(commit 16b3b07), took 25 min 49 s:

.. code-block:: text

   SIGNOFF OPEN brc (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item is now on the pending list, and its figures in
``runs/signoff.csv`` are those of the first run.
