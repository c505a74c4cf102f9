Top power grid
==============

The first sign-off run of the top (``runs/signoff_first_pass.rst``) failed the
static IR check with 11.2% on VDD and 12.3% on VSS against 1.5%, worst at
the band buffer SRAMs along the south edge. This record covers the diagnosis
and the new grid of ``flow/brc/pdn.tcl`` and ``flow/brc/bumps.tcl``.

The IR check needs a routed database, because its power comes from
extracted parasitics, and on a floorplan it stops with "extraction found no
routed net". Both runs below therefore use the routed top of the first pass
(``build/brc/6_final.odb`` with ``build/brc/1_synth.v``). Its supply wires
and M9 pins were removed and the grid was built again by ``pdn.tcl``, once
from the old script and once from the new one. The signal wiring is the
first pass's, so the new straps are not routed around. The old script's
rebuild reproduced the sign-off figures exactly.

Load
----

On the workload (``test=workload``, TT) the check gives the top 106.0 mW.
Of this, 100.1 mW is in the SRAMs, taken from their typical-only Liberty
views. Each fakeram7_64x28 draws 4.99 mW and each fakeram7_64x256 10.0 to
10.3 mW. The lanes count 0 W in the top's check, because their Liberty
views state no power. A band buffer draws 7.1 mA from 88 um2, and the
solver puts that current on its eight M4 bars at the macro's centre. The
four buffers of a band draw 28.5 mA from a 29 x 13 um group that stands
between bump columns.

Cause
-----

The drop on each layer was read by re-solving the solver's own network
(``write_pg_spice`` after ``analyze_power_grid``, with the check's powers
and feed points). Its worst drops matched the check's to 0.02 mV. Near the
worst macro of each rail, the highest node drop on each layer was:

===== =============================== ===============================
layer VDD, band 0 ping_b (mV)         VSS, band 1 ping_a (mV)
===== =============================== ===============================
M9    3.0                             48.2
M8    29.4                            65.6
M7    65.1                            69.4
M6    69.6                            75.0
M5    73.3                            81.2
M4    78.1                            86.4
===== =============================== ===============================

On VSS, half the drop is in M9. The only VSS M8 strap over the buffers
(y 4.28 to 5.88 um) lies below the feed points of the bottom bump row
(8.2 to 20.2 um). In the solver's network an M9 strap is not joined to a
via array from above: the strap nodes between two M8-M9 arrays hang on the
upper one, and reach the lower one only through a resistor that spans the
whole gap. So that M8 strap reaches its bumps only through 24 um of M9 up
to the next VSS M8 strap (y 29.3 um), 5.9 ohm in each column:

.. code-block:: text

   R776055 Node_M9_191868_6271 Node_M9_192381_5707 R=1.413525e-01
   R776056 Node_M9_191868_7071 Node_M9_191868_7871 R=2.005000e-01
   R776288 Node_M9_192381_5707 Node_M9_192381_29339 R=5.922770e+00

Nodes 6271 and 7071, 0.8 um apart on one continuous strap, have no
resistor between them. The first stands at 40.1 mV and the second at
0 mV, under a feed point.

On VDD, no M8 strap crosses the SRAM rows. The nearest VDD M8 strap is at
16.8 um, so the band's current came 15 um down M7 straps 10.8 um apart
(36 mV), after 18 um along that one M8 strap from the VDD column at
66.9 um (26 mV). On both rails, the core M5 straps (5.4 um pitch) cross
each buffer only two or three times, so M6, M5 and the M4 bars took another
13 mV on VDD and 17 mV on VSS.

The rest of the grid is connected as drawn. The core M5, M6 and M7 straps
do pass over the buffers and their 1 um halos. Every M4 bar has vias,
except where a VSS strap overlaps ping_b's bar ends by 34 nm (16 of the
PDN-0110 warnings). The lanes' M6 pins meet the M7 straps at 242 VDD and
264 VSS via arrays in lane 0. The M7, M8 and M9 straps have a via array at
every crossing.

Fix
---

The layers that carry the current sideways, and the buffers' own supply,
were made dense:

- M7 at 0.544 um every 1.8 um for each rail (was 10.8 um), and M8 at 2.0 um
  every 6.08 um (was 1.6 um every 25 um). Each SRAM row now has an M8 strap
  of each rail over it. M7 is the top's highest routing layer, but it held
  only 4.8% of the first pass's signal wire.
- The fakeram7_64x28 grid has its own M5 (0.216 um every 1.2 um) and M6
  (0.288 um every 0.96 um), with connections M4 to M5, M5 to M6 and M6 to
  M7. The coefficient tables keep the old connection, because the spine's
  command and status wires pass over them. Their drop still falls from 14 and
  32 mV to 4.4 and 5.3 mV.
- Each bump column is four 2 um M9 straps under its 16 um pad (was one
  1.6 um strap). The deck allows no M9 wider than 2 um. ``bumps.tcl`` groups
  the straps under each pad and puts the four feed points of a bump (2 and
  6 um either side of its centre) on every strap of its column. The bump
  positions are unchanged, so the feed points stay under the pads.
  ``make brc-bumps`` prints one line for each bump, and these lines are the
  ``[power]`` sources of ``signoff/brc.toml``.
- While pdngen runs, M5 and M6 obstructions 0.2 um wider than the PLL
  keep-out on its west and east sides hold the M6 straps back from it. With
  M7 every 1.8 um, an M7 strap crosses each side of the keep-out, pdngen
  then runs the M6 straps to within 72 nm of it, and the floorplan check
  (``brc-check-ci``), which reads a DEF path as reaching half its width past
  its end, counted 14 such straps inside.

The new vias keep to the cut rules. The V6 arrays are at 78 nm pitch (46 nm
spacing, against 45 nm), the V7 arrays are pdngen's 78 nm and the V8 arrays
are at 114 nm (74 nm). The M4-M5 vias on the buffers use two 216 x 24 nm
bar cuts 34 nm apart, and the buffers' M5-M6 vias use four 24 x 288 nm cuts
34 nm apart (the minimum is 33 nm). The M8 straps stand 1.04 um apart
(the minimum is 1.0 um).

Results
-------

.. code-block:: text

   signoff run build/h_pdn/brc_ir_before.toml -j 3 --only ir --out build/h_pdn/ir_1
   FAIL  ir           0 of 2 items passed, 293 s
           fail drop/VDD: 11.155 % (at most 1.5), 78.1 mV at u_buffers.u_band0_ping_b.u_macro (92.432, 4.224)
           fail drop/VSS: 12.345 % (at most 1.5), 86.4 mV at u_buffers.u_band1_ping_a.u_macro (211.895, 3.84)

   signoff run build/h_pdn/brc_ir_after2.toml -j 3 --only ir --out build/h_pdn/ir_3
   PASS  ir           2 of 2 items passed, 585 s
           drop/VDD: 1.3817 % (at most 1.5), 9.67 mV at u_buffers.u_band0_ping_b.u_macro (92.432, 4.224)
           drop/VSS: 1.263 % (at most 1.5), 8.84 mV at u_buffers.u_band1_ping_a.u_macro (211.895, 3.84)
           note: static, with ideal supplies: VDD at the 704 points of power.sources; VSS at the 640 points of power.sources

============================================ ================ ================
top drop, VDD / VSS                          old grid         new grid
============================================ ================ ================
first-pass routed top, IR check              11.155 / 12.345% 1.382 / 1.263%
sum with the lane (0.364 / 0.379%)           11.52 / 12.72%   1.75 / 1.64%
this pass's placed top (estimate)            10.94 / 12.13%   1.34 / 1.17%
first-pass top, lanes at 31.2 mW (estimate)  11.27 / 13.57%   1.38 / 1.26%
============================================ ================ ================

Drop on each layer after the fix, at the same macros (mV):

===== ======= ======= ======= ======= ======= =======
rail  M9      M8      M7      M6      M5      M4
===== ======= ======= ======= ======= ======= =======
VDD   2.6     8.0     8.5     8.7     9.3     9.7
VSS   1.5     6.8     7.1     7.2     7.9     8.8
===== ======= ======= ======= ======= ======= =======

Most of what is left is the spread on M8 and M7 from bump columns 12 to 20
um away. In trial rebuilds of the first-pass top with M8 every 6.0 um, M7
every 2.16 um gave 1.45 / 1.32% and M7 every 1.62 um gave 1.36 / 1.27%.

The two estimate rows are from the solver run with the check's own script,
powers and feed points, outside the check. The placed row is for this
pass's top (``make TOP_BUILD=build/h_pdn LANE_VIEWS=build/lane_first
brc-place``), which has the stacked SRAMs two rows apart and the routed
lane's LEF, with the first pass's powers by instance name. Its old-grid
figure comes from the same database with the grid rebuilt. The lane row
gives each lane the 31.2 mW of its own sign-off run. The lanes' centres then
drop 1.4 to 4.5 mV with the new grid, against 15 to 44 mV with the old one.

Design rules
------------

The ``drc`` check ran on this pass's global placement with the new grid,
made legal by ``detailed_placement`` and with no signal wires, streamed to
GDS as the final stage does (``--only drc --out
build/h_pdn/drc_1``, 52 minutes). It
judged six rules, all on M1 to M4 and all among those that the first pass
also broke. Every one of their markers lies inside a lane, in the lane's
own GDS:

.. code-block:: text

   FAIL  drc          3 of 9 items passed, 3144 s
           fail rule/M2.S.2: 1 of ... at (489.79, 162.60) in brc; stock blocks have none
           fail rule/M2.S.6: 267 of ... at (431.90, 85.38) in brc, ...
           fail rule/M3.S.6: 1960 of ... at (427.08, 154.07) in brc, ...
           fail rule/M4.S.2: 6 of ... at (175.03, 103.58) in brc, ...
           fail rule/V1.M2.EN.2: 46200 of ... at (434.87, 158.00) in brc, ...
           fail rule/V1.S.3: 15 of ... at (433.63, 85.22) in brc, ...
           note: the deck ran on 195 of the die's 972 windows; --seed draws others
           note: 786426 markers lie in 20 rules that stock blocks break too, and are not judged

Outside the lanes, no spacing or width rule of M5 to M9 or V4 to V8 was
marked in the windows that the check drew (the lanes' GDS has a few M5.S.5,
M6.S.3 and M6.S.4 markers, which are not judged), and ``gds/wires`` passed
with the larger V8 arrays. The via rules that require a cut as wide as the
wire above it (V4.M5.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2) mark every wide
power via, as in the first pass and in stock blocks, and are not judged.
Their markers grow with the via count, V7.M8.AUX.2 from 25,662 to 671,421.

The ``grid`` check on the same database (``--only grid --out
build/h_pdn/grid_1``) passed 7 of 7 items, with both rails in one piece.

Not run
-------

The new grid has not been routed. Its effect on the top's routing is not
known: M7 keeps about a fifth of its tracks between the straps, and the
first pass had shorts at the lanes' pin bands. The DRC ran on a fifth of
the die's windows and without signal wires. Timing, LVS, antenna and the
full sign-off were not run on the new grid. The IR figures rest on the
SRAMs' typical-only views and on a top whose lanes draw no current in the
check, so they are estimates.
