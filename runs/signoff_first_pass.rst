First full sign-off runs
========================

``signoff run signoff/brc_lane.toml -j 6 --out build/signoff/brc_lane`` and
``signoff run signoff/brc.toml -j 6 --out build/signoff/brc`` (signoff 1.6d),
every check, both modes, SS, TT and FF, on the databases of this pass:

- lane: ``make LEVEL=brc_lane FINAL_FROM=5_2_droute final abstract`` from the
  detailed route of ``runs/lane_route.rst`` (no repair stage), commit fd23364;
- top: routed on the lane's clock-tree views (``runs/top_route.rst``), its
  final stage from ``5_2_droute`` with the final script of commit 8cf02f5, the lane's
  routed GDS merged; sign-off reads the routed lane's LEF and Liberty views.

Both final stages ran before the fix of commit 7ec4009, so their databases,
DEFs and GDS lack the router's patches. Figures that touch the SRAMs rest on
their typical-only view and are estimates.

Lane
----

=============== ======== ==========================================================
check           result   figure
=============== ======== ==========================================================
lock, design    pass     2 of 2, 14 of 14
bench           pass     14 of 14
coverage        pass     3 of 3
gatesim         pass     18 of 18 (synthesised and final netlists, random and ones)
size            pass     50,257 synthesised cells (60,000 planned)
structure       pass     7 of 7 (one listed latch kind, the lockup latch)
crossings       pass     6 of 6
equiv, rtl      pass     5 of 5, 5 of 5 (scan_en held at 0)
placement       pass     4 of 4
grid            pass     7 of 7
corners         pass     11 of 11
parasitics      pass     3 of 3
clocks          pass     13 of 13
sdc             pass     24 of 24
constrained     pass     19 of 19
exceptions      pass     3 of 3
power           pass     5 of 5
ir              pass     2 of 2
slack           fail     27 of 36: setup func SS -57.1 ps (4 endpoints); hold func FF
                         -13.6 ps (56), TT -5.2 ps (11); shift setup -330 ps at SS
                         (22), shift hold -9.9 to -20.5 ps
electrical      fail     10 of 13: 3 pins over the slew limit (0.3275 ns against
                         0.32); scan_out[0..1] without a port buffer
routing         fail     5 of 19: minimum area (M2 13,599, M3 618), corner spacing
                         (M2 335, M3 2,729, M4 951, M5 68, M6 2), end of line (8)
lvs             fail     6 of 7: 9 wires, vias or pins on M2 missing from the GDS
drc             fail     2 of 7: V1.M2.EN.2 15,072, M3.S.6 640, M2.S.6 94, V1.S.3 2,
                         the same 9 missing wires (36 of 156 windows)
=============== ======== ==========================================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1890 s
   ERROR record       0 of 1 items passed: runs/signoff.csv has no row for brc_lane
   figures: synth_cells=50257 die_area_um2=14585 core_area_um2=14066 cell_area_um2=8900.4
            wire_length_um=2.4584e+05 power_mw=31.209 setup_slack_ns=-0.33006 hold_slack_ns=-0.020549
   SIGNOFF FAIL brc_lane (not signed off): 21 passed; failed: routing, drc, lvs, slack, electrical, record

Mutants left three survivors, each a weakness of the bench: the inverted
``back_block_in`` in ``lane_control`` (line 153), ``core_arst_n`` stuck at 1
into the write side's reset synchronizer (``brc_lane.sv`` line 132: no run
resets the core while a band's link stays up and then looks at the write
side), and bit 2 of ``back_tail``'s decrement stuck at 0.

The routing, lvs and drc faults come from the missing patches: the final
stage extracted before it wrote the database and the DEF, and
``extract_parasitics`` drops patches (sign-off's note: "no wire has a patch").
The final stage now writes first; run again from the same routed database
into a scratch folder, its DEF holds 100,751 RECT entries against 307, and
``signoff run ... --only routing,lvs`` on that database and GDS passes both:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 160 s
   PASS  routing      6 of 6 items passed, 867 s
   figures: wire_length_um=2.4584e+05

The setup miss is the elastic buffer's read pointer into the framer's queue
(already the worst path at global route, a fan-out of 64 rows). The func
hold misses are scan links between elastic buffer rows, which the repair
stage would have taken (it was stopped, ``runs/lane_route.rst``). The shift
setup miss is the chain's first flop: scan_in[0] goes into a falling-edge
capture flop of the receiver, which samples half a scan period after the
rising edge, while the shift-mode port budget gives the input 5 ns of the
10 ns period. The chain must start on a rising-edge flop, or with a lockup
latch ahead of the falling-edge ones.

Top
---

=============== ======== ==========================================================
check           result   figure
=============== ======== ==========================================================
lock, design    pass     2 of 2
bench           pass     17 of 17
coverage        pass     3 of 3
gatesim         pass     18 of 18
size, structure pass     (cells inside brc_lane not counted)
equiv, rtl      pass     6 of 6, 6 of 6 (scan_en held at 0)
crossings       pass     (other entries printed as not verified)
placement, grid pass
corners         pass     11 of 11
parasitics      pass     3 of 3
power           pass     8 of 8
slack           fail     39 of 42: setup func SS -7.5 ps (1 endpoint, lane output into
                         the butterfly); hold FF -10.2 ps (6, lane into SRAM write
                         data, estimate) in both modes
electrical      fail     6 of 13: slew up to 1.02 ns at the top's scan-out gates (99
                         pins over at SS); scan_out[0..7] without a port buffer
clocks          fail     8 of 10: 100.4 ps clock slew at scan_lockup_6/CLK (TT)
constrained     fail     17 of 19: the D pins of the 8 lockup latches behind the
                         lanes' scan_out pins are unconstrained
macros          fail     14 of 15: the lane's routed LEF differs from the clock-tree
                         LEF the top was built on (11 differences)
ir              fail     0 of 2: 11.2% on VDD, 12.3% on VSS (limit 1.5%), worst at the
                         band buffer SRAMs
lvs             fail     6 of 7: 18 shorts, VDD to VSS and among lane pins
routing         fail     5 of 17: 9 M4 spacing faults at stacked SRAMs; minimum
                         area and corner spacing from the missing patches
=============== ======== ==========================================================

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 3136 s
           fail rule/M3.S.6: 1648, rule/M4.S.1: 362, rule/M4.AUX.3: 264, rule/M2.S.6: 182,
                rule/M6.AUX.3: 35, rule/M6.S.1: 34, rule/M4.S.2: 2, rule/M2.S.2: 1 and more
   FAIL  levels       0 of 1 items passed: brc_lane: no run of its own has judged this GDS
   PASS  goals        1 of 1 items passed
   ERROR record       0 of 1 items passed: runs/signoff.csv has no row for brc
   figures: bench_capacity_gsps=3.7194 synth_cells=5065 die_area_um2=95256 core_area_um2=92732
            wire_length_um=2.1819e+05 power_mw=106.05 setup_slack_ns=-0.007514 hold_slack_ns=-0.010215
   SIGNOFF FAIL brc (not signed off): 19 passed; failed: macros, routing, ir, drc, lvs, slack,
            clocks, electrical, constrained, levels, record

Mutants at the top passed 2 of 2 and left four survivors, each a weakness of
the bench: ``timer_bank[1]`` stuck at 1 (``block_buffers.sv`` line 54),
``back_active`` stuck at 1 and ``back_tail != 0`` stuck at 1 in
``lane_control.sv`` (lines 166 and 158), and ``out_index`` bit 1 inverted in
``ifft.sv`` line 225. ``scripts/targets
--only ir`` sums both levels' drop: VDD 11.52% (lane 0.364%, top 11.2%), VSS
12.72% (lane 0.379%, top 12.3%), against 2.5%.

The shorts follow from building the top on the lane's clock-tree abstract:
its obstructions follow the lane's shapes at that stage, so the top's router
used room in the 2 um pin bands where the routed lane now has wires. The top
is to be built again on the routed lane's views. The IR drop at the SRAMs is
not yet diagnosed.

Own scripts on the final databases
----------------------------------

``scripts/scan_shift_check --lane-db build/brc_lane/6_final.odb --top-db
build/brc/6_final.odb``: all ten chains shift at their stitched lengths (top
4,363 to 4,369 flops, lane 4,287 and 4,288). ``scripts/reset_x_check``: pass
(541 cycles). ``scripts/flat_timing`` (both netlists, top SPEF then the four
lane SPEFs):

.. code-block:: text

   mode   corner  setup WNS  TNS       failing  hold WNS  TNS       failing  parasitics  result
   func   SS      -59.6      -845.5    27       -13.5     -13.5     2        annotated   FAIL
   func   FF      219.4      0.0       0        -14.6     -1390.0   240      annotated   FAIL
   shift  SS      -441.6     -30072.1  88       -30.9     -789.5    74       annotated   FAIL
   shift  FF      -263.8     -16826.7  88       -80.5     -14669.4  480      annotated   FAIL

``scripts/targets --only utilization,channels,slvt,clocks,capture`` (the IR
group needs the top's sign-off report, which was not finished): 43 passed, 2
missed.

.. code-block:: text

   target                    measured                                                             limit           result
   lane utilization          63.7% (cells and taps over 14066.3 um2 of core, 63.3% without taps)  at most 58%     miss
   channel lane 0 to 1       11.880 um                                                            at most 12 um   pass
   channel lane 2 to 3       11.880 um                                                            at most 12 um   pass
   slvt share lane           8.5% (5255 of 61877 cells, no fill, decap or taps)                   at most 32%     pass
   slvt share top            12.2% (962 of 7896 cells, no fill, decap or taps)                    at most 32%     pass
   core_clk insertion SS     601.6 ps (bfly_data[113]_reg/CLK)                                    at most 595 ps  miss
   core_clk skew SS chip     98.1 ps (23872 flops)                                                at most 100 ps  pass
   core_clk skew SS u_lane0  27.8 ps (5807 flops)                                                 at most 80 ps   pass
   core_clk skew SS u_lane1  27.8 ps (5807 flops)                                                 at most 80 ps   pass
   core_clk skew SS u_lane2  27.8 ps (5807 flops)                                                 at most 80 ps   pass
   core_clk skew SS u_lane3  27.8 ps (5807 flops)                                                 at most 80 ps   pass
   core_clk insertion FF     368.7 ps (bfly_data[113]_reg/CLK)                                    at most 595 ps  pass
   core_clk skew FF chip     72.0 ps (23872 flops)                                                at most 100 ps  pass
   core_clk skew FF u_lane0  24.3 ps (5807 flops)                                                 at most 80 ps   pass
   core_clk skew FF u_lane1  24.3 ps (5807 flops)                                                 at most 80 ps   pass
   core_clk skew FF u_lane2  24.3 ps (5807 flops)                                                 at most 80 ps   pass
   core_clk skew FF u_lane3  24.3 ps (5807 flops)                                                 at most 80 ps   pass
   fclk0 insertion SS        170.7 ps (u_lane0/u_adc_rx.fall_capture[12]_reg)                     at most 200 ps  pass
   fclk0 skew SS             14.1 ps (42 capture flops)                                           at most 25 ps   pass
   fclk0 insertion FF        108.6 ps (u_lane0/u_adc_rx.fall_capture[12]_reg)                     at most 200 ps  pass
   fclk0 skew FF             16.1 ps (42 capture flops)                                           at most 25 ps   pass
   fclk1 insertion SS        195.2 ps (u_lane1/u_adc_rx.fall_capture[12]_reg)                     at most 200 ps  pass
   fclk1 skew SS             14.5 ps (42 capture flops)                                           at most 25 ps   pass
   fclk1 insertion FF        126.9 ps (u_lane1/u_adc_rx.fall_capture[12]_reg)                     at most 200 ps  pass
   fclk1 skew FF             18.5 ps (42 capture flops)                                           at most 25 ps   pass
   fclk2 insertion SS        168.3 ps (u_lane2/u_adc_rx.fall_capture[12]_reg)                     at most 200 ps  pass
   fclk2 skew SS             12.6 ps (42 capture flops)                                           at most 25 ps   pass
   fclk2 insertion FF        106.5 ps (u_lane2/u_adc_rx.fall_capture[12]_reg)                     at most 200 ps  pass
   fclk2 skew FF             14.9 ps (42 capture flops)                                           at most 25 ps   pass
   fclk3 insertion SS        168.9 ps (u_lane3/u_adc_rx.fall_capture[12]_reg)                     at most 200 ps  pass
   fclk3 skew SS             13.4 ps (42 capture flops)                                           at most 25 ps   pass
   fclk3 insertion FF        107.2 ps (u_lane3/u_adc_rx.fall_capture[12]_reg)                     at most 200 ps  pass
   fclk3 skew FF             15.5 ps (42 capture flops)                                           at most 25 ps   pass
   capture band 0 SS spread  22.4 ps (median -95.9 ps)                                            at most 30 ps   pass
   capture band 0 FF spread  15.4 ps (median -65.1 ps)                                            at most 30 ps   pass
   capture band 0 window     setup 440.8 ps, hold 299.9 ps                                        at least 0 ps   pass
   capture band 1 SS spread  26.4 ps (median -84.9 ps)                                            at most 30 ps   pass
   capture band 1 FF spread  16.3 ps (median -62.0 ps)                                            at most 30 ps   pass
   capture band 1 window     setup 430.1 ps, hold 300.1 ps                                        at least 0 ps   pass
   capture band 2 SS spread  21.2 ps (median -92.4 ps)                                            at most 30 ps   pass
   capture band 2 FF spread  14.3 ps (median -62.2 ps)                                            at most 30 ps   pass
   capture band 2 window     setup 439.4 ps, hold 304.2 ps                                        at least 0 ps   pass
   capture band 3 SS spread  22.9 ps (median -94.4 ps)                                            at most 30 ps   pass
   capture band 3 FF spread  15.6 ps (median -64.0 ps)                                            at most 30 ps   pass
   capture band 3 window     setup 439.4 ps, hold 301.7 ps                                        at least 0 ps   pass
