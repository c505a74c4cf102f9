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
into a scratch folder, its DEF holds 100,751 RECT entries against 307.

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

The shorts follow from building the top on the lane's clock-tree abstract:
its obstructions follow the lane's shapes at that stage, so the top's router
used room in the 2 um pin bands where the routed lane now has wires. The top
is to be built again on the routed lane's views. The IR drop at the SRAMs is
not yet diagnosed.
