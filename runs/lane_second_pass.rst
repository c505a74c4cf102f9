Lane, second pass
=================

The lane was rebuilt from synthesis (commit 52abbf8, ``make LEVEL=brc_lane
THREADS=8 grt``, then ``THREADS=10 droute``) with three changes that the
first pass's sign-off called for.

- The elastic buffer picks its read row by a one-hot register kept beside the
  read pointer (``read_select``), in place of a 64-way multiplexer on the
  pointer bits. The pointer had fanned out to every row and set the lane's
  worst path (-57.1 ps at sign-off, ``read_pointer[1]_reg`` into the framer's
  queue). An assertion holds the register to the decoded pointer.
- The scan chains run one serpentine per clock branch (clock root and clock
  gate), start and end on rising-edge flops and take the falling-edge capture
  flops together after the first branch; a lockup latch separates two
  branches on one edge. Each chain ends in a port buffer after its output
  gate.
- Global placement takes its target density from the floorplan's
  utilization plus three points (0.574 at the rough placement that orders the
  chains), so that the cells spread over the whole core.

Synthesis to global route
-------------------------

.. code-block:: text

   Chip area for module '\brc_lane': 6969.167100          (7,438.9 in the first pass)
   scan: chain 0 has 4319 flops in 69 branches, 66 lockup latches
   scan: chain 1 has 4320 flops in 3 branches, 2 lockup latches
   [INFO RSZ-0046] Found 552 endpoints with hold violations.   (clock-tree stage)
   [INFO RSZ-0032] Inserted 1096 hold buffers.
   [INFO RSZ-0032] Inserted 85 hold buffers.                   (global-route stage)

The one-hot select cost less area than the multiplexer it replaced: the
synthesised lane is 470 um2 (3.3 points of the core) smaller. The hold
buffers at the clock-tree stage fell from 3,806 to 1,096. The worst hold
miss before repair was a scan link from the receiver's capture flops into
``adc_word[18]_reg`` (-98.6 ps): the capture flops get their own fclk branch
only at the clock-tree stage, after the chains are stitched, so the
stitching counts them in the main fclk branch. The global route left one
gcell over capacity (capacity 17, usage 18, vertical, at 24.5, 100.3 um).

================= ========== ========== ========== ==========
figure            3_1_gplace 3_place    4_cts      5_1_grt
================= ========== ========== ========== ==========
WNS (ps)          -121.0     -6.74      -1.13      -10.33
TNS (ps)          -20,177    -138.0     -1.1       -191.3
hold WNS (ps)                -0.07      +8.63      +7.42
utilization       57.7%      59.0%      61.8%      61.9%
first pass        61.0%      59.1%      63.3%      63.7%
================= ========== ========== ========== ==========

Utilization is cells and taps over the core, fill and decap left out
(``core_utilization``). At global route the worst setup paths are in the
inverse FFT's arithmetic (``u_ifft.stage2[38]_reg``); the read pointer's
path no longer shows, and the crossing from the elastic buffer's words into
the framer's queue has 211 ps to spare.

Detailed route
--------------

The first iteration on 10 threads left about as many violations as the
first pass (12,775 against 13,020), again mostly M2 end-of-line keep-outs
and rechecks at pin access; spreading the cells did not lighten the
detailed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12775.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Recheck             14   2603      0   1765      0    450      0     66      0      1
   Short                0    660     20    175     10    202     19    101      3      7
   eolKeepOut           0   3555      0    285      0    390      0     60      0      9
   [INFO DRT-0267] cpu time = 04:20:34, elapsed time = 00:47:41, memory = 18260.91 (MB)

The run was killed in its second iteration (``make: *** [Makefile:89:
build/brc_lane/5_2_droute.odb] Killed``, 25 min into it, 21.6 GB) when a
trial of the repair stage on the first pass's lane took the machine's memory
past its 47 GB; that trial's reroute held 20 GB. The route was started again
from the same global-route database on 13 threads, with nothing else of that
size beside it.

Pictures
--------

``doc/images/brc_lane_grt.png`` shows the lane at global route coloured by
unit and ``doc/images/brc_lane_congestion.png`` its global-route usage
(``scripts/layout_picture.py lane`` and ``congestion`` on
``build/brc_lane/5_1_grt.odb``). The cells now cover the whole core. The
busiest gcells (90 to 100% in the worse direction, 638 of 44,719, none over)
lie over the elastic buffer in the north-west, whose 64 rows of 42 flops,
their clock gates and the one-hot read tree share the area with the framer
above them.

The restarted route (13 threads) finished with no violation after seven
iterations, in 2 h 43 min:

.. code-block:: text

   iteration   0      1      2      3    4    5    6
   violations  12775  1723   1054   16   8    8    0
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 21:27:22, elapsed time = 02:42:56, memory = 21364.81 (MB), peak = 25649.06 (MB)
   Total wire length = 249973 um   (M2 54,389; M3 105,283; M4 55,640; M5 30,023; M6 4,636)

The routed lane (``5_2_droute``, 57,744 cells, 61.9% with taps) has not yet
been through the repair stage, the final stage, its views or a sign-off
run.

Repair stage
------------

``make LEVEL=brc_lane THREADS=12 route`` on the routed lane, with the
extraction read for SS and FF (flow view, scan_en free for hold):

.. code-block:: text

   5_2_droute   wns max 0.00   worst slack max 14.45   worst slack min 4.55
   eco: min round 0, 1 paths under 5.0 ps, 1 cells swapped
   eco: 0 cells made faster, 1 made slower
   5_route      wns max 0.00   worst slack max 14.45   worst slack min 5.29

Setup is met with 14.5 ps to spare at SS and hold with 5.3 ps at FF, against
-57.1 ps and -13.6 ps in the first pass's sign-off. These are the flow's
figures; the final stage, the views and the sign-off run are still to come.

Patches, slew and the final stage
---------------------------------

The first sign-off run of this lane (on the final stage of commit 096b425)
failed routing on 14,462 M2 minimum-area and 3,571 corner-spacing faults,
lvs and drc on 8 M2 wires missing from the GDS, and drc on 13,413 V1
enclosures:

.. code-block:: text

   fail rules/Min_Area/M2: 14462 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 98.616 2.205 um ...
   fail rule/V1.M2.EN.2: 13413 of 'enclosure of V1 by M2 on one side : 5nm'

The final stage already writes its database before extracting, but the repair
stage extracted in the same session as the swaps and saved ``5_route.odb``
after it, so the patches were gone before the final stage read it. The
extraction now runs in a session of its own (``flow/common/extract.tcl``),
which writes the SPEF and no database, and the repair stage reads that SPEF.

The same run had one pin over the 320 ps slew limit
(``u_fft.sample[0]_reg/D``, 336.6 ps, a NOR2x1 driving a long wire). The
repair stage now also swaps the drivers of pins over that limit to the next
faster flavour. The lane's views are now written with test_mode and scan_en
free, so that they carry the core_clk to scan_out arcs that the top's lockup
latches need in shift mode.

.. code-block:: text

   eco: slew round 0, 1 pins over 320 ps, 1 drivers swapped
   eco: min round 0, 1 paths under 5.0 ps, 1 cells swapped
   eco: 0 cells made faster for setup and 1 for slew, 1 made slower
   6_final   cells 57744, area 8650.7 um2, utilization 61.5%, 61.9% with 1892 taps
             wns max 0.00   worst slack max 14.45   worst slack min 5.29

Sign-off run
------------

``signoff run signoff/brc_lane.toml -j 6 --record`` on that final stage (commit
490a349, shift constraints of commit 457d03a):

============ ===================== =====================================
group        first pass            second pass
============ ===================== =====================================
routing      5 of 17, 18,000 faults all rules pass
lvs          6 of 7 (8 wires)      all items pass
drc          2 of 7                all judged rules pass (36 windows)
electrical   11 of 14 (slew)       all items pass
slack        func setup -57.1 ps,  func setup and hold met at SS, TT, FF;
             hold -13.6 ps; shift  shift setup met; shift hold -32.0 ps
             setup -330 ps         (scan_in[1] at the head of chain 1)
ir           0.364 / 0.379%        passes
exceptions   3 of 3                2 of 3 (see below)
============ ===================== =====================================

Equivalence, RTL match, gate simulation (18 of 18), bench (14 of 14),
coverage, crossings, clocks, power and the grid pass on the new netlist.

The shift hold miss is on scan_in[1] into the first flop of chain 1, which
sits on the back clock gate's branch 37 ps after the mean clock arrival that
the port's hold budget counts from. The flow repairs hold in functional mode,
where scan_in is cut, so that flop got no hold buffer. Inputs such as
lane_index and bfly_index missed shift hold too (-10.0 ps and less), but they
reach only D inputs, and the shift constraints now leave every functional
input untimed with ``scripts/sync_cone_check --ports`` as the proof (195 ports
reach 223 scan flops, only at D). The exceptions check reported the earlier,
ADC-only form of that false path as matching no path, although the run before
it had failed shift setup on 21 of exactly those paths and the run with it
passed. The form that names every functional input passes that check (a third
run, ``-j 5 --record``), which leaves the shift hold at scan_in[1] as the one
failing item of the lane's sign-off:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
           fail hold/shift/SS: -0.031956 ns (at least 0), scan_in[1] to u_ifft.u_stage8.delay[0][263]_reg/SI; 1 of 17212 endpoints miss
           fail hold/shift/FF: -0.028238 ns (at least 0), scan_in[1] to u_ifft.u_stage8.delay[0][263]_reg/SI; 1 of 17212 endpoints miss
