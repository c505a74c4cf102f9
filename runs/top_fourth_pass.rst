Top, fourth pass
================

The third pass's top (``runs/top_third_pass.rst``) ended with three open
items at sign-off and two misses in the own checks. Each was taken to its
cause, and the top was built again on the fourth pass's lane
(``runs/lane_fourth_pass.rst``).

================================== ============================================ =====================================
third pass                         cause                                        change
================================== ============================================ =====================================
setup -5.96 ps at                  the chain's first top flop took its scan     the first flop of each chain takes an
``bfly_data[141]_reg``             input from lane 3's lockup latch in the      undriven net at the floorplan and is
                                   north strip, and placement pulled it there   linked to the latch after global
                                                                                placement (``flow/brc/gplace.tcl``)
slew: 56 pins over 320 ps          a 108-pin net passed at global route and     the electrical repair keeps 25% of
                                   grew over the limit once routed              each limit free (``slew_margin``)
18 M5 faults at the lanes' north   the lane's own M5 wire ended inside the      north pins 240 nm long in the lane
pins                               84 nm pin, against the top's wire end
flat setup -99.4 ps into lane 3's  200 um from one BUFx3 into the lane pin;     the views carry max_transition 50 ps
coef_data                          the views' figures assume a sharp slew       on their data inputs, which the top's
                                                                                repair and sign-off keep
flat hold -3.0 ps SS, -2.5 ps FF   port budgets follow the mean clock arrival,  top hold margin 20 ps (was 10)
                                   which moves once the lanes' flops count
band 1 capture spread 30.2 ps      its port buffers lay anywhere on the 75 um   the port buffers stand under their
                                   run to lane 1                                lane pins (second try, below)
================================== ============================================ =====================================

Trials on the flow's way
------------------------

Three trials to global route on the third pass's lane with the new views
(``build/brc_trial``, 5 threads) found two more causes:

- The setup repair at global route unbuffers nets, and 28 nets into lane
  pins ended over their 50 ps: the electrical repair now runs again after
  the setup repair there (``electrical_after_setup``).
- Synthesis ties every constant to one TIEHI and one TIELO cell, whose nets
  ran across the die (up to 1 ns of slew at the lanes' lane_index pins):
  each load now takes its own tie cell after global placement. The test_mode
  buffers along the north strip stand every 50 um (one gap of 124 um read
  0.37 ns).

The last of those trials ended global route at +0.54 ps setup and +20.13 ps
hold.

A routed top on the lane before its shift-mode repair, with the ADC port
buffers placed at the ports (``trial 4a``), gave setup +14.88 ps and hold
+10.36 ps in the flow, no routing violation after four iterations
(27 min), flat timing met in both modes at SS and FF (func SS setup +3.1 ps,
the lane's own path), and a capture spread in band 1 of 33.8 ps at SS, worse
than the third pass: with the buffers at the ports, the repair buffered each
run to the lane pin in its own way.

The top of the fourth pass
--------------------------

The lane's shift-mode repair changed its views by a few hundredths of a
picosecond, so the top was built again from synthesis on the final views
(``make THREADS=10 brc-final``, commit c18ee4f). That build, still with the
buffers at the ports, gave SIGNOFF PASS (29 passed; setup +1.02 ps, hold
+16.4 ps, IR 1.343% and 1.289%), flat timing func SS setup -17.0 ps, and
band 1 still spread 31.7 ps at SS. It is kept on record and was replaced.

The top signed off is the same flow with the ADC port buffers, and the
buffers that timing-driven placement put after them, placed under their lane
pins, so that the long part of each run is the port's own wire beside the
band's fclk (commit 7d79ca8; built as ``make TOP_BUILD=build/brc_trial
THREADS=5 brc-final`` and moved to ``build/brc`` with its stamps rewritten
to that folder, after which ``make brc-final`` had nothing to do).

.. code-block:: text

   brc: 8 scan chain heads linked to their lockup latches
   brc: 168 buffers of the 84 ADC ports placed under their lane pins
   [INFO RSZ-0042] Inserted 7 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 4 tie TIELOx1_ASAP7_75t_L instances.
   clock: lane pins 203.5 ps, lane registers 431.1 to 477.1 ps, top register target 497.1 ps
   [INFO RSZ-0032] Inserted 2091 hold buffers.                  (4_cts)
   [INFO RSZ-0032] Inserted 281 hold buffers.                   (5_1_grt, two passes)
   iteration   0     1    2    3   4
   violations  3813  467  299  6   0
   [INFO DRT-0267] cpu time = 03:06:16, elapsed time = 00:39:18, memory = 13392.44 (MB), peak = 15123.39 (MB)
   eco: 21 cells made faster for setup and 0 for slew, 0 made slower

================= ========== ========== ========== ========== ==========
figure            3_place    4_cts      5_1_grt    5_2_droute 6_final
================= ========== ========== ========== ========== ==========
WNS (ps)          -33.47     0.00       0.00       -29.64     0.00
worst setup (ps)  -33.47     +4.64      +0.48      -29.64     +0.31
hold WNS (ps)     -55.96     +18.53     +19.91     +14.82     +14.82
cells             8,710      11,118     11,459     11,459     11,459
================= ========== ========== ========== ========== ==========

Global route left one gcell of capacity 0 at a lane's edge by the spine,
which detailed routing cleared. The third pass's detailed route took 1 h 15
min and kept 18 faults; this one took 39 min on 5 threads and left none. The
hold margin of 20 ps cost 2,300 hold buffers against the third pass (9,146
cells then, 11,459 now, with 3,184 taps at 69.2% of the top's core).

Sign-off and flat timing
------------------------

``signoff run signoff/brc.toml -j 10 --record --out build/signoff/brc`` on
this top gave SIGNOFF PASS (29 passed; setup +0.31 ps at SS from
``u_coef.output_table_reg`` to ``u_lane3/coef_data[57]``, hold +14.8 ps at FF,
slew at most 0.311 ns, the worst lane input 42 ps against the views' 50 ps,
IR 1.343% VDD and 1.330% VSS, no routing or DRC fault). The own scripts on it:
scan shift 10 of 10 chains, the reset simulation passed, ``scripts/targets``
45 of 45 (the capture window met in every band, band 1 spreading 26.2 ps at
SS), and flat timing missed func SS setup by 16.0 ps on 18 endpoints, all
from the table select ``u_coef.output_table_reg`` into lane 3's
``u_bin_correct.coef_q`` registers.

On that path the top's wire now reaches the lane pin within the views' 50 ps
(the first hold buffer inside the lane takes 35 ps, against 345 ps in the
third pass), so the slew is no longer the gap. The rest is about as large as
the on-chip-variation derate of the lane's own part of the path: 5% late on
about 150 ps of data inside the lane and 5% early on about 206 ps of the
lane's capture clock give 17 ps, and the views hold single figures. This is
read from the two timings; the views' arcs were not recomputed without the
derate.

The repair stage after routing now keeps 20 ps of setup on every path into a
hardened partition's inputs (the lanes, not the SRAMs), by the same flavour
swaps as its other rounds (``partition_input_margin`` in
``flow/common/eco.tcl``). The lane has no partition, so its repair stage is
unchanged, and its stamp was refreshed by hand. On the top:

.. code-block:: text

   eco: max round 0, 19 paths under 20.0 ps, 19 cells swapped
   eco: max round 1, 12 paths under 20.0 ps, 12 cells swapped
   eco: max round 2, 2 paths under 20.0 ps, 2 cells swapped
   eco: 33 cells made faster on paths into 816 partition inputs
   6_final      wns max 0.00    worst slack max 14.64   worst slack min 14.82
   slvt share 16.0%

Flat timing on the result (``scripts/flat_timing``, final netlists and SPEF
of both levels):

.. code-block:: text

   mode   corner  setup WNS  TNS  failing  hold WNS  TNS  failing  parasitics  result
   func   SS      3.1        0.0  0        25.4      0.0  0        annotated   pass
   func   FF      219.7      0.0  0        8.1       0.0  0        annotated   pass
   shift  SS      528.9      0.0  0        29.9      0.0  0        annotated   pass
   shift  FF      701.9      0.0  0        11.8      0.0  0        annotated   pass

The worst flat setup path is now the lane's own (read select into the
framer, +3.1 ps, as in the lane's own sign-off).
