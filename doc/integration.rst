baldock-brc integration
=======================

``brc`` is hardened as one block of 533.736 x 178.470 um and is placed on the
oscilloscope ASIC once for each input channel. It contains its four band
lanes, each a placed copy of the hardened ``brc_lane``, and its 18 SRAMs. The
chip supplies core_clk from its PLL, the forwarded ADC links of the channel's
four bands on the south edge, and the command stream, the acquisition outputs
and the test ports on the north edge. Each measured figure below names the
run that gave it (``runs/signoff_first_pass.rst`` unless stated).

Floorplan
---------

The top is a 3:1 rectangle with its long sides north and south. The four lanes
stand in one row along the north edge, lane 0 in the west. Lanes 0 and 1 are
placed R0 and lanes 2 and 3 are mirrored east-west (MY), so that every lane has
its exchange pins on the half of its south edge nearer the spine. The spine
between lane 1 and lane 2 holds the two coefficient tables, the band butterfly
at its south end and the command decoder at its north end. The strip under the
lanes holds the block buffers, the ADC pins and the keep-out of the ADC
sampling-clock PLL.

``flow/brc/floorplan.tcl`` reads the lane's outline from its LEF and derives
everything below from it, so the figures follow the lane whenever its abstract
changes. The figures in this section are those of the current lane outline,
112.536 x 129.600 um.

Outline
~~~~~~~

Lane origins lie on a 0.432 um grid, the least common multiple of the site
width (0.054 um) and the M5 pitch (0.048 um). A mirrored lane then keeps its
pins on the top's M5 tracks and its rows on the top's sites. The channels are
rounded down on this grid and the spine to the nearest point of it.

With lane width ``w``, a side margin ``m`` of 3.888 um, channels ``c`` of at
most 12 um and a spine ``s`` of about 52 um, the width is
``W = 2m + 4w + 2c + s``.

The strip under the lanes must hold the keep-out, a fifth of the die height,
and the 9 um exchange channel above it. With lane height ``h`` and a north
margin of 4 um, ``H = strip + h + 4`` and ``strip = 0.2 H + 9``, which gives
``strip = (0.2 (h + 4) + 9) / 0.8``. The lane row is rounded up to an even
number of rows above the core, so that a lane's first row has the orientation
of the top's row under it. The core stops four rows (1.08 um) short of the
north and south edges, so that no pin touches a strap.

=========================== ======================= ====================
quantity                    rule                    value (um)
=========================== ======================= ====================
die                         W x H                   533.736 x 178.470
core                        x                       3.888 to 529.848
core                        y                       1.080 to 177.390
lane row                    y of every lane         44.820
channels, lane 0-1 and 2-3  at most 12              11.880
spine                       about 52                52.056
keep-out                    x 0.20 W to 0.35 W      106.747 to 186.808
keep-out                    y 0 to 0.20 H           0 to 35.694
exchange channel            keep-out to lane row    9.126
=========================== ======================= ====================

Macros
~~~~~~

Each band's four buffers (``fakeram7_64x28``, 14.63 x 6.00 um) form a 2 x 2
group under the inner half of its lane, flush with the core's south edge. The
west column is R0 and the east column MY, so both columns have their pins on
their outer sides, each with 7 um of escape kept free by a soft placement
blockage. A group with its escapes is 43.26 um wide.

Band 0's group is centred under its lane's inner half but ends, with its
escape, at the keep-out. Band 1's lane sits over the keep-out, so its group
goes against the spine, and its ADC pins lie between the keep-out and the
group's west escape. This needs 54.03 um between the keep-out and the spine
(49.68 um for the group, its escapes and the 23 pins of the ADC bus at four M5
tracks each). Where a smaller lane leaves less, the four macros stand in one
column against the spine instead, all R0 with their pins facing west, and the
ADC pins lie west of that column's escape.

The coefficient tables (``fakeram7_64x256``, 33.25 x 46.80 um) are stacked
against lane 2, with the upper one level with the lane tops, and face west
(R0) toward the 18.81 um of spine logic beside them. The read data pins are at
the south end of each macro, nearest the butterfly.

================================= ====== ======================
instance                          orient lower-left corner (um)
================================= ====== ======================
u_lane0                           R0     3.888, 44.820
u_lane1                           R0     128.304, 44.820
u_lane2                           MY     292.896, 44.820
u_lane3                           MY     417.312, 44.820
band 0 ping A, pong A             R0     70.487, 1.104 / 7.104
band 0 ping B, pong B             MY     85.117, 1.104 / 7.104
band 1 ping A, pong A             R0     204.580, 1.104 / 7.104
band 1 ping B, pong B             MY     219.210, 1.104 / 7.104
band 2 ping A, pong A             R0     306.400, 1.104 / 7.104
band 2 ping B, pong B             MY     321.030, 1.104 / 7.104
band 3 ping A, pong A             R0     430.816, 1.104 / 7.104
band 3 ping B, pong B             MY     445.446, 1.104 / 7.104
u_coef table 0                    R0     259.646, 80.832
u_coef table 1                    R0     259.646, 127.632
================================= ====== ======================

Keep-out, channels and rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out has a hard placement blockage and routing obstructions on M1 to
M6. Its rows are removed, together with the row whose rail lies on its north
edge, because that rail would cross the obstruction and leave the row's taps
unconnected. Rows narrower than 14 um get no tap and are removed as well,
which leaves the 11.88 um channels between lanes without rows, so they carry
only wires. Macros keep a 2 um halo free of rows.

Pins
~~~~

All top pins are on M5, 0.5 um long.

================================ ====== ==================================================
ports                            edge   position
================================ ====== ==================================================
adcN_*, fclkN (N = 0, 2, 3)      south  under the same pin of lane N
adc1_*, fclk1                    south  between the keep-out and band 1's buffers, in
                                        the order of lane 1's pins, routed as one bus
                                        through the exchange channel
acqN_data, acqN_valid            north  over the same pin of lane N
scan_in, scan_out (2N, 2N + 1)   north  over lane N's scan pins
core_clk                         north  middle of the edge
cmd_data, cmd_valid, cmd_ready   north  over the spine, west of core_clk
core_rst_n, scan_clk, scan_en    north  over the spine, east of core_clk
test_mode, status                north  over the spine, east of core_clk
================================ ====== ==================================================

Every port of ``rtl/brc.sv`` has one pin, 255 in all: 92 on the south edge
and 163 on the north edge. Their positions are listed in `Pin order`_.

Power grid
----------

The lanes bring VDD and VSS out on M6 straps, which the top's M7 straps cross.
The top's own rows are fed by the M1 and M2 rails and the M5 and M6 straps,
which end at the lanes and the keep-out. M8 and M9 carry power only.

===== ========== ================== ==========================================
layer width (um) pitch per net (um) reaches
===== ========== ================== ==========================================
M1    0.018      0.54               top rows
M2    0.018      0.54               top rows
M5    0.120      5.4                top rows and the SRAMs' M4 supply bars
M6    0.288      5.4                top rows
M7    0.544      10.8               whole die, the lanes' M6 straps
M8    1.600      25                 whole die
M9    1.600      50                 whole die, one column under each bump
===== ========== ================== ==========================================

The V6 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, because
pdngen's default arrays break the V6 spacing of 45 nm and the M9 wire rules.

The bumps are 50 um apart on each rail. Their VDD and VSS columns alternate
every 25 um and are centred on the die, as are their rows, so the M9 straps
lie under them. Each bump feeds its strap at four points, 2 and 6 um either
side of its centre, under its 16 um pad. ``make brc-bumps`` prints these
points as the ``sources.VDD`` and ``sources.VSS`` lines of the sign-off power
settings.

===== ====================================================== ==========================
rail  bump columns, x (um)                                   rows, y (um)
===== ====================================================== ==========================
VDD   16.868 + 50 i, i = 0 to 10                             14.235 + 50 j, j = 0 to 3
VSS   41.868 + 50 i, i = 0 to 9                              14.235 + 50 j, j = 0 to 3
===== ====================================================== ==========================

IR drop
~~~~~~~

The static IR check of the sign-off command feeds each rail at the bump points
above as ideal supplies (176 for VDD, 160 for VSS), and the lane at its 24 M6
pin shapes of each rail. The current is the power of the final netlist with
its parasitics on the workload run of the testbench (``test=workload``,
functional mode, TT): 31.2 mW for the lane and 106 mW for the top, 100.1 mW of
it in the macros. The kit's SRAM views give no power that the check can use,
so each fakeram7_64x28 counts 2 mW and each fakeram7_64x256 7 mW (46 mW for
the 18, ``power.macro_mw`` in ``signoff/brc.toml``), and each lane counts what
its Liberty view states. The power and the drops are therefore estimates. The
limit of 2.5% of the supply on each rail is shared between the levels, 1.0%
for the lane and 1.5% for the top, because their drops add.

===== ======= ======= ======= ==================================
rail  lane    top     sum     worst place in the top
===== ======= ======= ======= ==================================
VDD   0.364%  11.2%   11.52%  band 0's buffers (92.432, 4.224)
VSS   0.379%  12.3%   12.72%  band 1's buffers (211.895, 3.840)
===== ======= ======= ======= ==================================

The top's drop is about eight times its limit, worst at the band buffer
SRAMs along the south edge (positions in um), and its cause is not yet known. ``scripts/targets
--only ir`` gives the sums from both sign-off reports.

Clocks and resets
-----------------

Clocks
~~~~~~

========= ======== ============================== ==============================
clock     period   source                         pin
========= ======== ============================== ==============================
core_clk  941 ps   chip PLL (1.0625 GHz)          north, middle of the edge
fclkN     2,666 ps band N's ADC pair, forwarded   south, among band N's ADC pins
scan_clk  10 ns    tester                         north, over the spine
========= ======== ============================== ==============================

The ports on core_clk are timed from the mean arrival of core_clk at the
top's registers (see `Port budgets`_), so the chip's registers at the other
end of ``cmd_*``, ``status`` and ``acqN_*`` must be clocked at that time. The
sign-off run of the top gives the mean arrival as 521.6 ps after the pin at SS,
384.8 ps at TT and 307.4 ps at FF. Inside the block, core_clk must reach every
register within 595 ps of the pin, with at most 100 ps of skew over the chip
and 80 ps in a lane. ``scripts/targets`` on the flat chip measured 601.6 ps at
SS (a top register, ``bfly_data[113]_reg``) and 368.7 ps at FF, and a skew of
98.1 ps at SS. These figures rest on a top built on the lane's clock-tree
views and are estimates.

Each fclkN belongs to band N alone. It comes from the same ADC pair as the
band's samples, which are centre-aligned on both edges and valid from 450 ps
before to 450 ps after each edge at the pin, so a band's fclk and data must be
routed on the chip as one matched group. The fclk clocks are asynchronous to
core_clk and to each other. Inside the block, fclkN must reach the band's 42
capture flops within 200 ps with at most 25 ps of skew. ``scripts/targets``
measured 168.3 to 195.2 ps and 12.6 to 18.5 ps (SS and FF, estimates). A band
whose fclk stops is declared down after 160 core_clk cycles without a word and
rejoins when words arrive again.

scan_clk is used in shift mode only. In functional mode every clock mux
deselects it, and in shift mode every clock mux selects it in place of
core_clk and the fclk clocks, which the scan shift simulation holds low.

======= ========= ======= ================================================
mode    test_mode scan_en clocks in use
======= ========= ======= ================================================
func    0         0       core_clk, fclk0 to fclk3
shift   1         1       scan_clk at every clock root of both levels
======= ========= ======= ================================================

``test_mode`` and ``scan_en`` are static in each mode, and the constraints
hold them at these values. ``scan_out`` stays low while ``test_mode`` is 0.

Resets
~~~~~~

Both reset inputs are active low and may be asserted at any time, without a
clock. The constraints bound only their skew to the release: 941 ps from the
pin to the synchronizers, with the clock latency ignored and no hold check.

``core_rst_n`` resets the whole recombiner. It is released through the top's
two-flop synchronizer on core_clk and enters every lane's fclk reset
synchronizer as well, so both sides of every elastic buffer are reset together.
core_clk must run for the release to take effect, and a band's write side
leaves reset only with its fclk running. No packet is accepted while the
reset is asserted. ``cmd_ready`` is high from the second core_clk edge after
``core_rst_n`` rises, so a word offered from the rise on is accepted at the
third. Both are one edge later if the rise falls in the recovery window of the
synchronizer.

``adcN_rst_n`` resets band N's link: the receiver and the write side of its
elastic buffer through the lane's own fclk reset synchronizer, and, after
synchronization into core_clk, its read side and framer. The other bands go
on. A block of band N that has entered the FFT completes with zeros and reads
as zero, and the band rejoins at a marker after the release, which needs fclkN
to run.

The chip must therefore hold ``core_rst_n`` low until core_clk runs, and
release each ``adcN_rst_n`` only with its ADC's fclk running.

Clock tree
~~~~~~~~~~

The top's clock is built in three parts from one root, so that a register
in a lane and a register at the top see the clock at the same time. The
clock mux stands under the core_clk pin and drives a BUFx4f, which drives
the BUFx16f root buffer.

- Lane trunk: one branch per lane along the north strip to the lane's
  core_clk pin, with the same number of BUFx12f buffers spaced evenly on
  each branch (4 at 60 um a stage). The nearer lanes 1 and 2 get delay cells
  ahead of their branch until their pins are within 12 ps of the outer lanes.
- Register trees: the top's registers are split into ten groups, each with
  a tree of its own under a tap of one shared delay chain, and each tap is
  trimmed until its group sits 20 ps (within 15 ps) after the lanes' latest
  register, that is, the latest lane pin plus the lane's internal latency
  (``max_clock_tree_path`` of core_clk in the slow view). The clock mux goes
  back under the pin once the tree builder has moved it. The budget is
  derived in ``runs/top_test_and_trunk.rst``: 100 ps to the root, 140 ps of
  trunk, 290 ps in the lane and a top register at most 30 ps before 595 ps.
- Lockup latches: each lane's two lockup latches behind its scan_out pins
  hang on a BUFx4 tapped from the nearest stage of that lane's trunk.
- SRAM branches: one for each band's group of four and one for the two
  coefficient tables, down the spine and along the south strip, each padded
  with delay cells until its SRAMs are no earlier than 20 ps before the
  median register. The tables' branch ends 6 um west of their halo, on rails
  that the straps' vias feed.
- Lane scan clocks: each lane's scan_clk pin gets delay cells until scan_clk
  reaches it no more than 5 ps before it reaches the lane's core_clk pin
  through the clock mux and the trunk. In shift mode the lane's registers
  take scan_clk through that pin, and the lane's views give core_clk arcs, so
  the top and flat timing then see the lanes' shift launch alike.

Left to the tree builder, the lane pins were balanced with their internal
latency and the whole tree then delayed, so the top registers came 630 to
700 ps after the pin. Its macro tree spread the SRAM clocks over 270 ps, and
the coefficient tables missed hold at their data inputs by 159 ps. The
clock wire parasitics are those of M5.

In the lane, the tree builder builds both trees behind their clock muxes,
which are AO22x2 cells. The adc receiver's 42 capture flops hang on one
BUFx12f at the root of the adc tree, which keeps their insertion under the
fclk budget. Each of the elastic buffer's 64 row clock gates is cloned ahead
of the tree (``flow/brc_lane/clock.tcl``). A row's 42 flops, with the lockup
latch that the scan stitch hangs on the row's gate where the chain leaves the
row, are halved along the longer side of their box until a group has at most
16 members and a half-perimeter of at most 40 um. Each group gets one gate at
its centroid, which drives it without a tree below it: 301 gates in release
1.3. Every clone is an ICGx5, in SLVT where it drives more than 8 members,
which kept the flops' clock slew at 33.4 ps at TT in release 1.3's sign-off
(limit 60 ps). The placer keeps the flops of one bit together, so every row
spans the whole buffer: with one gate a row, the gates and their trees' first
buffers stacked up at one point and global route overflowed there
(``runs/release_1_3.rst``).

In shift mode both lane trees run on scan_clk. Three BUFx4 delay cells
(``adc_scan_delay_1`` to ``3``) ahead of the adc clock mux's scan_clk input
hold the whole fclk side back in shift mode alone, so that the rows' words
into the framer's queue meet hold. Lane chain 0 begins on row 0, so the path
from ``scan_in[0]`` into it is timed in the repair from fclk's mean arrival
with a lead of 90 ps (``scan_fclk_lead``), the shift-mode lead measured at SS;
the functional constraints leave that path without hold, as a crossing.

Port budgets
------------

Top
~~~

The budgets of the top count from the mean clock arrival at its registers for
the ports on core_clk and scan_clk, and from the launching fclk edge at the
pin for the ADC ports. Every input is driven by a BUFx4_ASAP7_75t_R in the
constraints and every output drives 5 fF. A budget is the part of the path
outside the block: a core_clk input must arrive within 470 ps of the edge, and
a core_clk output leaves the chip 420 ps before the next edge for its wire,
buffers and the setup of the register that takes it, both with the chip's
registers clocked at the top's mean arrival. The minimum delays of 0 ps leave
hold on those paths to the chip's side.

In functional mode:

================================= ===== =================================== ===== =====
ports                             dir   counted from                        max   min
================================= ===== =================================== ===== =====
adcN_data, adcN_frame             in    each fclkN edge at the pin          883   450
cmd_data, cmd_valid, scan_en,     in    core_clk at the mean arrival        470   0
test_mode
acqN_data, acqN_valid, status,    out   core_clk at the mean arrival        420   0
cmd_ready, scan_out
core_rst_n, adcN_rst_n, scan_in   in    set_max_delay, latency ignored      941
================================= ===== =================================== ===== =====

Times are in ps. A sample launched on one fclk edge is captured on the
opposite edge, so the same-edge setup checks are false paths. ``scan_in`` is
bounded like an asynchronous input in this mode because ``scan_en`` holds
every scan input off, and these three rows have no hold check.

In shift mode every port other than the clocks and resets takes 5,000 ps, half
the scan_clk period, on either side of scan_clk's mean arrival (minimum 0 ps).
core_clk and the fclk clocks, which every clock mux deselects, are timed as
plain inputs with the same budget, and the resets keep their 941 ps bound.
The exported constraints in `Hand-off views`_ hold these budgets with the
reference register resolved for the final netlist.

Lane
~~~~

Every core_clk port of the lane is registered on the lane side, so the budgets
give the top the larger part of the period. Input delays count from the edge
that launches the value in the top, output delays up to the edge that captures
it there, both from the mean clock arrival at the lane's registers. Minimum
delays are 0 ps throughout, so the lane holds against any top, and the top
repairs hold on its own side of the pins. The figures for the top's side are
these:

===================================================== ==========
item                                                  ps
===================================================== ==========
SRAM clock to output, 218 ps typical with 10% derate  240
SRAM setup, 50 ps with 10% derate                     55
bank or table select                                  30
top register clock to output                          50
top register setup                                    30
channel wire with repeaters, about 150 um             100
clock skew between top registers or SRAMs and lane    50
===================================================== ==========

================================== ===== =========================================== ===== ======
ports                              dir   top side                                    ps    budget
================================== ===== =========================================== ===== ======
own_data, pair_data, coef_data     in    SRAM clock to output, select, wire, skew    420   600
own_flip, pair_flip, own_zero,     in    register clock to output, wire, skew        200   400
pair_zero, bfly_data, bfly_valid,
bfly_index, block_start,
block_drop, band_enable, run,
core_srst_n, lane_index,
scan_en, test_mode
bin_we, bin_addr, bin_data,        out   wire (30), address select and enables       225   350
bin_ok, scan_out                         (60), fan-out to copies A and B (30),
                                         SRAM setup, skew
corr_data                          out   wire, zero select (20), two butterfly       450   560
                                         adders (250), register setup, skew
block_ready, link_up, lane_error   out   wire, scheduler and status logic (150),     330   450
                                         register setup, skew
acq_data, acq_valid                out   wire and buffer to the top pin (40), the    510   510
                                         top's output budget (420), skew
================================== ===== =========================================== ===== ======

The lane keeps at least 311 ps of each input path and 351 ps of each output
path, after 30 ps of setup uncertainty, which covers a port buffer, the wire
to the register and its setup or clock to output.

The ADC group is timed at the pin against fclk: -max 883 ps and -min 450 ps
from the launching edge on both edges. The asynchronous resets (core_arst_n,
adc_rst_n) and the crossings between fclk and core_clk are bounded by a
set_max_delay of 941 ps with the clock latency ignored, and their hold checks
are cut. In functional mode scan_in is bounded the same way, because the first
flop of chain 0 is an fclk flop and scan_en holds its scan input off. In shift
mode every port other than the clocks and resets takes 5,000 ps on either side
of scan_clk, and the functional inputs are not timed, because they reach only
scan flops' D inputs. The lane's timing views are written from the functional
constraints with test_mode and scan_en left free, so they carry the core_clk
to scan_out arcs by which the top times its lockup latches in shift mode.

Two recombiners on the ASIC
---------------------------

The ASIC carries two recombiners, one for each input channel. Both are the
same block with the same views, and each is placed R0, as the views describe
it. Each recombiner needs its own:

- south edge facing its channel's four ADC pairs, with the 92 pins of its ADC
  bands in the order of `Pin order`_. The chip routes each band's fclk and
  data from its ADC pair to these pins as one matched group, because the
  window at the pin is the whole capture budget;
- keep-out for its channel's ADC sampling-clock PLL, inside its own outline at
  x 106.747 to 186.808 um and y 0 to 35.694 um from its lower-left corner.
  No cell of the recombiner and none of its wires on M1 to M6 enter it, and
  the chip must keep its own wires on those layers out of it as well;
- branch of the chip's core_clk tree from the PLL to its core_clk pin. The
  595 ps insertion limit counts from this pin, so the branch ends at the pin,
  and the chip's registers that exchange ``cmd_*``, ``status`` and ``acqN_*``
  with this recombiner are clocked at its mean register arrival (see
  `Clocks`_). Each branch is therefore balanced against the registers of its
  own channel's acquisition memory and command source;
- command stream, status, acquisition outputs and eight scan chains;
- bumps over its M9 straps. The IR figures assume the bump columns and rows of
  `Power grid`_, relative to the block's lower-left corner, so the two blocks
  must sit at offsets that keep them on the chip's 50 um bump pitch. Any other
  bump placement needs new source points (``make brc-bumps``) and a new IR run.

Lane abstract
-------------

The top is built on the lane's abstract: ``brc_lane.lef`` for placement and
routing, and one Liberty view for each corner (``brc_lane_SS.lib``,
``brc_lane_TT.lib`` and ``brc_lane_FF.lib``) for synthesis and timing. These
are written from the routed lane (``ABSTRACT_FROM`` 6_final, the default).
Integration needs the same files to read the top's netlist and layout, in
which ``brc_lane`` is a macro. The Liberty views describe the lane at its pins
in functional mode: the arcs at its inputs and outputs, with the clock
insertion to its registers, and the core_clk to scan_out arcs with test_mode
and scan_en free. Timing with them covers the top's paths up to the lane's
pins but no path inside a lane. ``scripts/flat_timing`` links the lane's
netlist and parasitics into every lane instance for those paths.

The setup and hold figures at the lane's data inputs are single values, taken
at the slew that the lane's input driving cell (BUFx4) gives. Each data input
with a setup arc therefore carries ``max_transition : 50`` (ps) in all three
views, written by ``flow/common/abstract.tcl`` from ``view_input_slew`` in
``flow/brc_lane/setup.tcl``; test_mode, scan_en and scan_in are left out,
since they are constant or shift-mode nets. A parent that drives a lane input
slower than that reads the view's figures as too good. A top that drove lane
3's coef_data over 200 um from one BUFx3 met that path on the views, where
flat timing read -99.4 ps (``runs/top_third_pass.rst``). The top's electrical
repair keeps every lane input within the limit, and the
sign-off command's electrical check holds each input to it.

The setup and hold figures of the views leave out the lane's own
on-chip-variation derate (5% in ``constraints/brc_lane.func.sdc``).
``write_timing_model`` sets every derate aside while it times the arcs, and a
parent's derate does not reach check arcs. On the lane measured in
``runs/view_derates.rst``, a path into a memory or butterfly input therefore
read 17.3 to 20.9 ps of setup and 17.9 to 21.5 ps of hold too good at SS, and
10.3 to 12.3 ps at FF. The clock-to-output arcs need nothing, because the
parent's derate scales them like any cell arc. A parent on these views must
keep 21 ps of setup and hold on every path into a lane input, and should time
the chip flat with ``scripts/flat_timing``. The top's repair stage after
routing keeps 20 ps of setup on these paths (``partition_input_margin`` in
``flow/common/eco.tcl``), and its hold repair 20 ps of hold (``hold_margin``
in ``flow/brc/setup.tcl``).

An abstract written from the lane's clock-tree database lacks the wires that
routing later adds in the lane's 2 um pin bands, so the top's router uses that
room, and a top built on it had 18 shorts there
(``runs/signoff_first_pass.rst``). The sign-off command's macros check
compares the abstract with the lane's final layout. The abstract handed off
must be the file that the top was built on, so ``make handoff`` compares it
with the hash that the top's floorplan stage recorded, and the lane layout with
the one that the top's final stage merged into its GDS, and stops on a
difference.

Hand-off views
--------------

``make handoff`` copies or writes every view below into ``build/handoff`` and
lists their SHA-256 sums in ``build/handoff/SHA256SUMS``. It takes the final
databases as they stand and starts no stage of either level, so the databases
are built first, by ``make signoff`` or by ``make final``, ``make abstract``
and ``make brc-final``. By default it takes ``build/brc_lane`` and
``build/brc``. ``HANDOFF_LANE``, ``HANDOFF_LANE_VIEWS`` and ``HANDOFF_TOP``
name the folders one by one, and ``HANDOFF_DIR`` the output. The make targets
in the table write the files that a view is copied from, and ``make handoff``
writes the constraints itself.

================ ======================================== ================ ===========================================
view             files in build/handoff                   from             checked by
================ ======================================== ================ ===========================================
lane layout      brc_lane.gds                             make final       signoff run (lane): drc, lvs; make handoff:
                                                                           the layout merged into the top's GDS
lane abstract    brc_lane.lef                             make abstract    make handoff: the LEF the top was built on;
                                                                           signoff run (top): macros; make brc-check
lane timing      brc_lane_SS.lib, brc_lane_TT.lib,        make abstract    signoff run (top): macros, and the top's
                 brc_lane_FF.lib                                           timing checks, which read them
lane netlist     brc_lane.v                               make final       scripts/flat_timing, scripts/targets,
                                                                           scripts/capture_report
lane parasitics  brc_lane_SS.spef, brc_lane_TT.spef,      make final       the same three scripts
                 brc_lane_FF.spef
lane constraints brc_lane.func.sdc, brc_lane.shift.sdc    make handoff     none
top layout       brc.gds, with the four lanes merged      make brc-final   signoff run (top): drc, lvs
top netlist      brc.v                                    make brc-final   scripts/flat_timing, scripts/targets,
                                                                           scripts/capture_report
top parasitics   brc_SS.spef, brc_TT.spef, brc_FF.spef    make brc-final   the same three scripts
top constraints  brc.func.sdc, brc.shift.sdc              make handoff     none
pin order        `Pin order`_ in this document            make             scripts/pin_order.py
                                                          handoff-pins
capture report   runs/capture_report.rst                  make             scripts/capture_report
                                                          handoff-capture
================ ======================================== ================ ===========================================

The sign-off command checks the files that its configurations in
``signoff/`` name, which are the final databases in ``build/brc_lane`` and
``build/brc`` and the lane's views in ``build/brc_lane``, and the hand-off
files are byte copies of those. It extracts its own parasitics and writes its
own netlists from the databases, so it reads neither the SPEF nor the Verilog
handed off.

The kit has one set of extraction rules, so the three SPEF files of a level
are one extraction, the one that the final stage wrote, and the corners differ
only in their Liberty views. The netlists contain the fill, decap and tap
cells, which have no timing view.

The constraints in ``constraints/`` place their port budgets at the mean clock
arrival through a procedure of the sign-off command's kit. ``make handoff``
reads each of them on the final netlist with its parasitics at SS, TT and FF
(``flow/common/handoff_sdc.tcl``), replaces every ``at_mean_arrival`` call by
the register pin it picks there, and writes the result, so that it needs
nothing but the netlist and a timer. The sign-off checks sdc, constrained,
exceptions and slack read the constraints in ``constraints/``, and no check
reads the written files.

``make handoff-pins`` and ``make handoff-capture`` rewrite the pin tables of
this document and ``runs/capture_report.rst`` from the same databases.

``make handoff`` writes 18 files. Because no check reads the written
constraint files, they were compared with their sources by hand on the first
pass: read back on the same netlists and parasitics, each gave the same worst
slack, total negative slack and unconstrained endpoints as its source. On the
same pass, KLayout found the ``brc_lane`` cell of the top's GDS with the same
instances and shapes as the lane's GDS, with 137 of the cells below it renamed
by the merge.

Capture report
--------------

``runs/capture_report.rst`` gives, for each band and each of its 42 capture
flops (the rising-edge and falling-edge capture registers of ``u_adc_rx`` for
the 20 data lanes and the frame lane), the data and clock arrivals counted
from the chip's pins, data minus clock, its distance from the band's median,
and the setup and hold slack at SS and FF. A summary gives each band's spread
and worst slack at each corner. Data minus clock must lie within 30 ps of the
band's median at every flop, and the setup and hold slacks, which are what the
window of 450 ps on either side of the edge at the pin leaves, must not be
negative.
``scripts/capture_report`` (``make handoff-capture``) writes the report from
one flat session of the chip for each corner (``flow/common/flat.tcl``, as
``scripts/flat_timing`` and ``scripts/targets`` run it) and reads the sessions
as ``scripts/targets`` does. It exits with 1 when a band misses its budget or
window and with 2 when it cannot run, and then writes nothing.

Band 1's pins lie east of the keep-out, 75 to 86 um of wire from lane 1's
pins. Its port buffers stand under the lane pins, so that the long part of
each run is the port's own wire beside fclk1 (``flow/brc/gplace.tcl``). With
the buffers left to the placer, band 1 spread 30.2 ps at SS
(``runs/top_third_pass.rst``), and with the buffers at the ports 33.8 ps
(``runs/top_fourth_pass.rst``), both over the budget.

Top flow
--------

The top has its own synthesis, with the lane and the SRAMs read as black boxes
from their Liberty views, and its own floorplan stage. Global placement and
placement are the common stages. The lane views are taken from
``build/brc_lane`` unless ``LANE_VIEWS`` names another folder.

================= ========================================================
target            result
================= ========================================================
brc-synth         build/brc/1_synth.v
brc-floorplan     build/brc/2_floorplan.odb, with taps, grid and stitched chains
brc-gplace        build/brc/3_1_gplace.odb
brc-place         build/brc/3_place.odb and its timing report
brc-check         floorplan check of the placed top and lane
brc-check-ci      the same with ``--before-stitch``
brc-bumps         power sources for sign-off
================= ========================================================

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` reads the placed top and lane as DEF, with their
LEFs and setup files, and prints one line per item. It exits with 1 on any
failed item and with 2 on anything it cannot read.

================================ ==================================================
item                             passes when
================================ ==================================================
outline                          aspect 2.7:1 to 3.3:1, long sides north and south
lane utilization                 cells and taps of the placed lane, fill and decap
                                 left out, at most the final 58% less the growth
                                 to the final stage (doc/specification.rst, Lane
                                 utilization); a miss listed in signoff/pending
                                 is reported open
keep-out                         no instance in it, a hard placement blockage and
                                 M1 to M6 obstructions cover it, no M1 to M6 shape
                                 of any net or pin enters it
lanes                            R0 R0 MY MY, on the site grid, in one row
channel widths                   both channels more than 0 and at most 12 um
pin sides                        ADC groups south, every other port north; each
                                 band under its lane's outer half, band 1 east of
                                 the keep-out; core_clk within 2 um of the middle
SRAMs                            unrotated, 7 um free of macros and the keep-out
                                 beside every pin edge
layers                           lane signals and abstract M1 to M6, top signals
                                 to M7, only supply nets on M8 and M9
scan chains                      8 top chains, each from scan_in[k] through lane
                                 k/2 chain k mod 2 to scan_out[k], and 2 lane
                                 chains
================================ ==================================================

Before the top's chains are stitched, ``--before-stitch`` turns the chain item
into a waiver line. ``make brc-check`` runs the check without it.

Scan chains
~~~~~~~~~~~

Top chain ``k`` enters lane ``k / 2`` at its chain ``k mod 2`` and leaves the
lane's scan output into an eighth of the top's scan flops, which are split west
to east after a rough placement in the floorplan stage and ordered in rows 5.4
um high. A lockup latch stands between the lane's scan output and the first
top flop, because the two ends sit on different clock trees. The latches,
the AND gates with ``test_mode`` and a BUFx4 port buffer on every
``scan_out[k]`` are fixed in the north strip by the lane pins that feed
them, and ``test_mode`` is buffered along the strip. In functional mode the
lanes' scan_out pins are held at 0 by case analysis, which the lanes' own AND
with ``test_mode`` makes true.

Inside a lane each chain runs one serpentine per clock branch (clock root
and clock gate), starts and ends on rising-edge flops and takes the
falling-edge capture flops together after its first branch. A lockup latch
stands at every change of branch on one edge (66 in chain 0, 2 in chain 1).
The falling-edge flop right after a rising-edge one takes its bit in the
same shift cycle, so lane chain 0 shifts in one cycle fewer than it has
flops. The synchronizer flops stay plain flops and end no chain.

Lane outline
------------

The lane is sized from its synthesis: 50,257 cells and 7,060 um2 (47,453
cells and 6,856 um2 without buffers and ties). Of its 8,609 flops, the 8,575
outside the synchronizers become scan flops before placement, which adds
0.073 um2 to each and brings the cells to 7,690 um2. The outline gives 58% at
placement, once timing repair has added its buffers.

The outline keeps the lane's aspect such that four lanes, two channels, the
spine and the strip under the lanes make a 3:1 die (see `Outline`_). With the
relations given there, ``w = 0.9375 h - 8.69`` for lane width ``w`` and height
``h``. The core is 2,044 sites by 472 rows, with four rows of margin on every
side:

================= =================== ===================
quantity          rule                value
================= =================== ===================
core              2,044 x 0.054 um    110.376 um
                  472 x 0.270 um      127.440 um
die               core + 2 x 1.080 um 112.536 x 129.600 um
utilization       cells and taps      55.0% at the floorplan, 58.2% placed
================= =================== ===================

The die width is 0.024 um modulo the M5 pitch (0.048 um) and a whole number of
sites, so a lane mirrored east-west on the top's 0.432 um grid keeps its pins
on the top's M5 tracks and its rows on the top's sites.

The ADC pins lie at a pitch of 0.96 um, centred on the west half of the south
edge, with fclk between data lane 9 and the frame lane. The exchange pins lie
at a pitch of 0.144 um, centred on the east half of the south edge, in this
order from west to east: bin_we, bin_addr, bin_data, bin_ok, own_flip,
own_zero, own_data, pair_flip, pair_zero, pair_data, coef_data, corr_data,
bfly_valid, bfly_index and bfly_data. core_clk is at the middle of the north
edge, and the pin placer spreads the remaining ports along the north edge.
Every signal pin is on M5. VDD and VSS are brought out on M6 straps, 0.288 um
wide at a pitch of 5.4 um.

Lane flow
---------

The flow is plain Tcl on yosys and openroad, driven by make. Each stage writes
``build/LEVEL/N_stage.odb`` and is rerun only when the content of its inputs
changes: a stamp file beside the stage's output holds the hash of the previous
stage's result and of every script and constraint that the stage reads.
``THREADS`` (default 4) sets the thread count of every tool.

================================= =============================================
command                           result in build/brc_lane
================================= =============================================
make synth                        1_synth.v, reports/synth_stat.txt
make floorplan                    2_floorplan.odb: outline, pins, scan flops
                                  and chains, taps, power grid
make gplace                       3_1_gplace.odb, timing-driven global placement
make place                        3_place.odb: repair and detailed placement,
                                  reports/3_place_timing.txt
make cts                          4_cts.odb, clock trees and their repair
make grt                          5_1_grt.odb, global route and its repair
make route                        5_route.odb, detailed route, then the
                                  repair on extracted parasitics and an
                                  incremental route (flow/common/eco.tcl)
make final                        6_final.odb, 6_final.def, 6_final.v,
                                  6_final.spef, 6_final.gds
make abstract                     brc_lane.lef and brc_lane_SS.lib,
                                  brc_lane_FF.lib, brc_lane_TT.lib
make ci-flow                      synthesis, floorplan and global placement of
                                  the lane, then its checks
================================= =============================================

``LEVEL`` selects the level (default brc_lane), and ``ABSTRACT_FROM`` the
database that the abstract is written from (default 6_final). With 4_cts the
top can start before the lane is routed. Each Liberty view is written in a
session of its own with only its corner loaded, from the SDC without a driving
cell on the clock pins. The LEF's obstructions follow the lane's own shapes.
With one obstruction over each occupied layer, which also covered the pins,
the detailed router at the top found no access point for two lane pins
(DRT-0073), and windows cut around every pin on M4 to M6 did not cure it.
The top keeps its wires out of the lanes by its own obstructions on M1 to
M6, which leave a 2 um band free along the north and south edges where the
lane pins are.

The top's stages are ``make brc-synth``, ``brc-floorplan``, ``brc-gplace``,
``brc-place``, ``brc-cts``, ``brc-grt``, ``brc-route`` and ``brc-final``, on
the lane views in ``LANE_VIEWS`` (default build/brc_lane).

``make signoff`` (``scripts/full_signoff``) builds the lane from RTL to GDS
with its views, and then the top on them. It runs the sign-off command on
``build/brc_lane`` and ``build/brc``, ``scripts/scan_shift_check`` and
``scripts/flat_timing`` on the final databases of both levels, and
``scripts/reset_x_check --acq-data-zero`` on the RTL. Once both levels are
built, ``scripts/targets`` and ``scripts/capture_report`` follow. It prints
the verdict of every step and exits with 1 on any miss.

The ECO flow of release 1.2 is kept in the tree, outside the build and CI,
and runs at commit 5c42b62 (``eco/``, ``flow/eco.mk``, ``flow/eco/``,
``signoff/*_eco.toml``, ``designs/*_eco.json``, ``scripts/eco_*`` and
``tests/test_eco_*.py``).

``make ci-flow`` fails on an unconstrained endpoint, on a constraint that
matches no object, on a macro that is unplaced, outside the core, off the
manufacturing grid or overlapping another, and on a supply pin without its
net. It prints one ``ci-flow: FAIL`` line for each.

Scan
~~~~

Synthesis maps every flop to DFFHQNx1 or DFFLQNx1 (DFFHQx4 has no scan twin).
The floorplan stage swaps them for SDFHx1 and SDFLx1 by name, except the flops
of brc_sync and brc_reset_sync, which synthesis marks by a ``_sync_reg``
suffix and never merges. SE is tied to scan_en, which is constant in both
modes of the SDC, so the flow frees it for the electrical repair alone and its
net gets a buffer tree. After a rough placement the flops are stitched into
two chains, the west half from scan_in[0] to scan_out[0] and the east half
from scan_in[1] to scan_out[1]. Each chain takes the flops of one clock
branch (clock root or clock gate) after the other, each branch's flops in a
serpentine over 5.4 um strips, with rising-edge flops at both ends and the
falling-edge flops together after the first branch
(``flow/common/scan.tcl``). Where the next flop is on another branch and
takes the same edge as the last, a lockup latch (DLLx1) clocked by the last
flop's clock net is put between them. It is open while that clock is low, so
the data moves half a shift cycle after the launch and the difference in
insertion delay between the two branches cannot break hold. Release 1.3's
lane has 68: 63 after rows of the elastic buffer, whose row gates are
branches of their own, and five elsewhere on the two chains. Hold within one tree is
repaired by the flow with scan_en free, so that the shift links between
branches of a tree get their delay cells too. The chains invert, because
SDFHx1 has only QN. Each scan_out is the AND of test_mode and the chain's
last flop, so it stays low outside test mode.

Pin order
---------

.. pin-order begin: generated by scripts/pin_order.py

The tables below are generated by ``scripts/pin_order.py`` (``make
handoff-pins``) from ``build/brc/6_final.def`` and
``build/brc_lane/6_final.def``. The x position is the centre of the pin in the
top, and the lane pin is the one that the port reaches, at its place in the
placed lane.

These are the databases of release 1.3 that the clean make signoff of commit
65328ba built (runs/release_1_3.rst, Fourth layout).

South edge, west to east:

==== ============= ======= ===== ==================== ===============
band port          x (um)  layer lane pin             lane pin x (um)
==== ============= ======= ===== ==================== ===============
0    adc0_rst_n    21.468  M5    u_lane0/adc_rst_n    21.468
0    adc0_data[0]  22.428  M5    u_lane0/adc_data[0]  22.428
0    adc0_data[1]  23.388  M5    u_lane0/adc_data[1]  23.388
0    adc0_data[2]  24.348  M5    u_lane0/adc_data[2]  24.348
0    adc0_data[3]  25.308  M5    u_lane0/adc_data[3]  25.308
0    adc0_data[4]  26.268  M5    u_lane0/adc_data[4]  26.268
0    adc0_data[5]  27.228  M5    u_lane0/adc_data[5]  27.228
0    adc0_data[6]  28.188  M5    u_lane0/adc_data[6]  28.188
0    adc0_data[7]  29.148  M5    u_lane0/adc_data[7]  29.148
0    adc0_data[8]  30.108  M5    u_lane0/adc_data[8]  30.108
0    adc0_data[9]  31.068  M5    u_lane0/adc_data[9]  31.068
0    fclk0         32.028  M5    u_lane0/fclk         32.028
0    adc0_frame    32.988  M5    u_lane0/adc_frame    32.988
0    adc0_data[10] 33.948  M5    u_lane0/adc_data[10] 33.948
0    adc0_data[11] 34.908  M5    u_lane0/adc_data[11] 34.908
0    adc0_data[12] 35.868  M5    u_lane0/adc_data[12] 35.868
0    adc0_data[13] 36.828  M5    u_lane0/adc_data[13] 36.828
0    adc0_data[14] 37.788  M5    u_lane0/adc_data[14] 37.788
0    adc0_data[15] 38.748  M5    u_lane0/adc_data[15] 38.748
0    adc0_data[16] 39.708  M5    u_lane0/adc_data[16] 39.708
0    adc0_data[17] 40.668  M5    u_lane0/adc_data[17] 40.668
0    adc0_data[18] 41.628  M5    u_lane0/adc_data[18] 41.628
0    adc0_data[19] 42.588  M5    u_lane0/adc_data[19] 42.588
1    adc1_rst_n    187.788 M5    u_lane1/adc_rst_n    145.884
1    adc1_data[0]  188.220 M5    u_lane1/adc_data[0]  146.844
1    adc1_data[1]  188.604 M5    u_lane1/adc_data[1]  147.804
1    adc1_data[2]  188.988 M5    u_lane1/adc_data[2]  148.764
1    adc1_data[3]  189.420 M5    u_lane1/adc_data[3]  149.724
1    adc1_data[4]  189.804 M5    u_lane1/adc_data[4]  150.684
1    adc1_data[5]  190.188 M5    u_lane1/adc_data[5]  151.644
1    adc1_data[6]  190.620 M5    u_lane1/adc_data[6]  152.604
1    adc1_data[7]  191.004 M5    u_lane1/adc_data[7]  153.564
1    adc1_data[8]  191.388 M5    u_lane1/adc_data[8]  154.524
1    adc1_data[9]  191.772 M5    u_lane1/adc_data[9]  155.484
1    fclk1         192.204 M5    u_lane1/fclk         156.444
1    adc1_frame    192.588 M5    u_lane1/adc_frame    157.404
1    adc1_data[10] 192.972 M5    u_lane1/adc_data[10] 158.364
1    adc1_data[11] 193.404 M5    u_lane1/adc_data[11] 159.324
1    adc1_data[12] 193.788 M5    u_lane1/adc_data[12] 160.284
1    adc1_data[13] 194.172 M5    u_lane1/adc_data[13] 161.244
1    adc1_data[14] 194.604 M5    u_lane1/adc_data[14] 162.204
1    adc1_data[15] 194.988 M5    u_lane1/adc_data[15] 163.164
1    adc1_data[16] 195.372 M5    u_lane1/adc_data[16] 164.124
1    adc1_data[17] 195.804 M5    u_lane1/adc_data[17] 165.084
1    adc1_data[18] 196.188 M5    u_lane1/adc_data[18] 166.044
1    adc1_data[19] 196.572 M5    u_lane1/adc_data[19] 167.004
2    adc2_data[19] 366.732 M5    u_lane2/adc_data[19] 366.732
2    adc2_data[18] 367.692 M5    u_lane2/adc_data[18] 367.692
2    adc2_data[17] 368.652 M5    u_lane2/adc_data[17] 368.652
2    adc2_data[16] 369.612 M5    u_lane2/adc_data[16] 369.612
2    adc2_data[15] 370.572 M5    u_lane2/adc_data[15] 370.572
2    adc2_data[14] 371.532 M5    u_lane2/adc_data[14] 371.532
2    adc2_data[13] 372.492 M5    u_lane2/adc_data[13] 372.492
2    adc2_data[12] 373.452 M5    u_lane2/adc_data[12] 373.452
2    adc2_data[11] 374.412 M5    u_lane2/adc_data[11] 374.412
2    adc2_data[10] 375.372 M5    u_lane2/adc_data[10] 375.372
2    adc2_frame    376.332 M5    u_lane2/adc_frame    376.332
2    fclk2         377.292 M5    u_lane2/fclk         377.292
2    adc2_data[9]  378.252 M5    u_lane2/adc_data[9]  378.252
2    adc2_data[8]  379.212 M5    u_lane2/adc_data[8]  379.212
2    adc2_data[7]  380.172 M5    u_lane2/adc_data[7]  380.172
2    adc2_data[6]  381.132 M5    u_lane2/adc_data[6]  381.132
2    adc2_data[5]  382.092 M5    u_lane2/adc_data[5]  382.092
2    adc2_data[4]  383.052 M5    u_lane2/adc_data[4]  383.052
2    adc2_data[3]  384.012 M5    u_lane2/adc_data[3]  384.012
2    adc2_data[2]  384.972 M5    u_lane2/adc_data[2]  384.972
2    adc2_data[1]  385.932 M5    u_lane2/adc_data[1]  385.932
2    adc2_data[0]  386.892 M5    u_lane2/adc_data[0]  386.892
2    adc2_rst_n    387.852 M5    u_lane2/adc_rst_n    387.852
3    adc3_data[19] 491.148 M5    u_lane3/adc_data[19] 491.148
3    adc3_data[18] 492.108 M5    u_lane3/adc_data[18] 492.108
3    adc3_data[17] 493.068 M5    u_lane3/adc_data[17] 493.068
3    adc3_data[16] 494.028 M5    u_lane3/adc_data[16] 494.028
3    adc3_data[15] 494.988 M5    u_lane3/adc_data[15] 494.988
3    adc3_data[14] 495.948 M5    u_lane3/adc_data[14] 495.948
3    adc3_data[13] 496.908 M5    u_lane3/adc_data[13] 496.908
3    adc3_data[12] 497.868 M5    u_lane3/adc_data[12] 497.868
3    adc3_data[11] 498.828 M5    u_lane3/adc_data[11] 498.828
3    adc3_data[10] 499.788 M5    u_lane3/adc_data[10] 499.788
3    adc3_frame    500.748 M5    u_lane3/adc_frame    500.748
3    fclk3         501.708 M5    u_lane3/fclk         501.708
3    adc3_data[9]  502.668 M5    u_lane3/adc_data[9]  502.668
3    adc3_data[8]  503.628 M5    u_lane3/adc_data[8]  503.628
3    adc3_data[7]  504.588 M5    u_lane3/adc_data[7]  504.588
3    adc3_data[6]  505.548 M5    u_lane3/adc_data[6]  505.548
3    adc3_data[5]  506.508 M5    u_lane3/adc_data[5]  506.508
3    adc3_data[4]  507.468 M5    u_lane3/adc_data[4]  507.468
3    adc3_data[3]  508.428 M5    u_lane3/adc_data[3]  508.428
3    adc3_data[2]  509.388 M5    u_lane3/adc_data[2]  509.388
3    adc3_data[1]  510.348 M5    u_lane3/adc_data[1]  510.348
3    adc3_data[0]  511.308 M5    u_lane3/adc_data[0]  511.308
3    adc3_rst_n    512.268 M5    u_lane3/adc_rst_n    512.268
==== ============= ======= ===== ==================== ===============

North edge, west to east:

============= ======= ===== ==================== ===============
port          x (um)  layer lane pin             lane pin x (um)
============= ======= ===== ==================== ===============
acq0_data[12] 109.740 M5    u_lane0/acq_data[12] 109.740
acq0_data[13] 109.836 M5    u_lane0/acq_data[13] 109.836
acq0_data[14] 110.316 M5    u_lane0/acq_data[14] 110.316
scan_out[0]   113.004 M5
scan_out[1]   113.100 M5
acq0_data[10] 113.292 M5    u_lane0/acq_data[10] 113.292
acq0_data[11] 113.388 M5    u_lane0/acq_data[11] 113.388
acq0_data[15] 113.484 M5    u_lane0/acq_data[15] 113.484
acq0_data[18] 113.580 M5    u_lane0/acq_data[18] 113.580
acq0_data[16] 113.676 M5    u_lane0/acq_data[16] 113.676
acq0_data[17] 113.772 M5    u_lane0/acq_data[17] 113.772
acq0_data[5]  113.868 M5    u_lane0/acq_data[5]  113.868
acq0_valid    113.964 M5    u_lane0/acq_valid    113.964
acq0_data[9]  114.060 M5    u_lane0/acq_data[9]  114.060
acq0_data[4]  114.156 M5    u_lane0/acq_data[4]  114.156
acq0_data[20] 114.252 M5    u_lane0/acq_data[20] 114.252
acq0_data[19] 114.348 M5    u_lane0/acq_data[19] 114.348
acq0_data[2]  114.444 M5    u_lane0/acq_data[2]  114.444
acq0_data[6]  114.540 M5    u_lane0/acq_data[6]  114.540
acq0_data[8]  114.636 M5    u_lane0/acq_data[8]  114.636
acq0_data[3]  114.732 M5    u_lane0/acq_data[3]  114.732
acq0_data[1]  114.828 M5    u_lane0/acq_data[1]  114.828
acq0_data[21] 114.924 M5    u_lane0/acq_data[21] 114.924
acq0_data[23] 115.020 M5    u_lane0/acq_data[23] 115.020
acq0_data[22] 115.116 M5    u_lane0/acq_data[22] 115.116
acq0_data[7]  115.212 M5    u_lane0/acq_data[7]  115.212
acq0_data[0]  115.308 M5    u_lane0/acq_data[0]  115.308
scan_in[1]    115.596 M5    u_lane0/scan_in[1]   115.596
scan_in[0]    115.692 M5    u_lane0/scan_in[0]   115.692
cmd_data[0]   231.420 M5
cmd_data[1]   232.476 M5
cmd_data[2]   233.484 M5
acq1_data[12] 234.156 M5    u_lane1/acq_data[12] 234.156
acq1_data[13] 234.252 M5    u_lane1/acq_data[13] 234.252
cmd_data[3]   234.540 M5
acq1_data[14] 234.732 M5    u_lane1/acq_data[14] 234.732
cmd_data[4]   235.596 M5
cmd_data[5]   236.604 M5
scan_out[2]   237.420 M5
scan_out[3]   237.516 M5
cmd_data[6]   237.660 M5
acq1_data[10] 237.708 M5    u_lane1/acq_data[10] 237.708
acq1_data[11] 237.804 M5    u_lane1/acq_data[11] 237.804
acq1_data[15] 237.900 M5    u_lane1/acq_data[15] 237.900
acq1_data[18] 237.996 M5    u_lane1/acq_data[18] 237.996
acq1_data[16] 238.092 M5    u_lane1/acq_data[16] 238.092
acq1_data[17] 238.188 M5    u_lane1/acq_data[17] 238.188
acq1_data[5]  238.284 M5    u_lane1/acq_data[5]  238.284
acq1_valid    238.380 M5    u_lane1/acq_valid    238.380
acq1_data[9]  238.476 M5    u_lane1/acq_data[9]  238.476
acq1_data[4]  238.572 M5    u_lane1/acq_data[4]  238.572
acq1_data[20] 238.668 M5    u_lane1/acq_data[20] 238.668
cmd_data[7]   238.716 M5
acq1_data[19] 238.764 M5    u_lane1/acq_data[19] 238.764
acq1_data[2]  238.860 M5    u_lane1/acq_data[2]  238.860
acq1_data[6]  238.956 M5    u_lane1/acq_data[6]  238.956
acq1_data[8]  239.052 M5    u_lane1/acq_data[8]  239.052
acq1_data[3]  239.148 M5    u_lane1/acq_data[3]  239.148
acq1_data[1]  239.244 M5    u_lane1/acq_data[1]  239.244
acq1_data[21] 239.340 M5    u_lane1/acq_data[21] 239.340
acq1_data[23] 239.436 M5    u_lane1/acq_data[23] 239.436
acq1_data[22] 239.532 M5    u_lane1/acq_data[22] 239.532
acq1_data[7]  239.628 M5    u_lane1/acq_data[7]  239.628
acq1_data[0]  239.724 M5    u_lane1/acq_data[0]  239.724
cmd_data[8]   239.772 M5
scan_in[3]    240.012 M5    u_lane1/scan_in[1]   240.012
scan_in[2]    240.108 M5    u_lane1/scan_in[0]   240.108
cmd_data[9]   240.780 M5
cmd_data[10]  241.836 M5
cmd_data[11]  242.892 M5
cmd_data[12]  243.948 M5
cmd_data[13]  244.956 M5
cmd_data[14]  246.012 M5
cmd_data[15]  247.068 M5
cmd_data[16]  248.076 M5
cmd_data[17]  249.132 M5
cmd_data[18]  250.188 M5
cmd_data[19]  251.244 M5
cmd_data[20]  252.252 M5
cmd_data[21]  253.308 M5
cmd_data[22]  254.364 M5
cmd_data[23]  255.420 M5
cmd_data[24]  256.428 M5
cmd_data[25]  257.484 M5
cmd_data[26]  258.540 M5
cmd_data[27]  259.548 M5
cmd_data[28]  260.604 M5
cmd_data[29]  261.660 M5
cmd_data[30]  262.716 M5
cmd_data[31]  263.724 M5
cmd_ready     264.780 M5
cmd_valid     265.836 M5
core_clk      266.892 M5
core_rst_n    267.900 M5
scan_clk      268.956 M5
scan_en       270.012 M5
test_mode     271.020 M5
status[0]     272.076 M5
status[1]     273.132 M5
status[2]     274.188 M5
status[3]     275.196 M5
status[4]     276.252 M5
status[5]     277.308 M5
status[6]     278.316 M5
status[7]     279.372 M5
scan_in[4]    293.628 M5    u_lane2/scan_in[0]   293.628
scan_in[5]    293.724 M5    u_lane2/scan_in[1]   293.724
acq2_data[0]  294.012 M5    u_lane2/acq_data[0]  294.012
acq2_data[7]  294.108 M5    u_lane2/acq_data[7]  294.108
acq2_data[22] 294.204 M5    u_lane2/acq_data[22] 294.204
acq2_data[23] 294.300 M5    u_lane2/acq_data[23] 294.300
acq2_data[21] 294.396 M5    u_lane2/acq_data[21] 294.396
acq2_data[1]  294.492 M5    u_lane2/acq_data[1]  294.492
acq2_data[3]  294.588 M5    u_lane2/acq_data[3]  294.588
acq2_data[8]  294.684 M5    u_lane2/acq_data[8]  294.684
acq2_data[6]  294.780 M5    u_lane2/acq_data[6]  294.780
acq2_data[2]  294.876 M5    u_lane2/acq_data[2]  294.876
acq2_data[19] 294.972 M5    u_lane2/acq_data[19] 294.972
acq2_data[20] 295.068 M5    u_lane2/acq_data[20] 295.068
acq2_data[4]  295.164 M5    u_lane2/acq_data[4]  295.164
acq2_data[9]  295.260 M5    u_lane2/acq_data[9]  295.260
acq2_valid    295.356 M5    u_lane2/acq_valid    295.356
acq2_data[5]  295.452 M5    u_lane2/acq_data[5]  295.452
acq2_data[17] 295.548 M5    u_lane2/acq_data[17] 295.548
acq2_data[16] 295.644 M5    u_lane2/acq_data[16] 295.644
acq2_data[18] 295.740 M5    u_lane2/acq_data[18] 295.740
acq2_data[15] 295.836 M5    u_lane2/acq_data[15] 295.836
acq2_data[11] 295.932 M5    u_lane2/acq_data[11] 295.932
acq2_data[10] 296.028 M5    u_lane2/acq_data[10] 296.028
scan_out[5]   296.220 M5
scan_out[4]   296.316 M5
acq2_data[14] 299.004 M5    u_lane2/acq_data[14] 299.004
acq2_data[13] 299.484 M5    u_lane2/acq_data[13] 299.484
acq2_data[12] 299.580 M5    u_lane2/acq_data[12] 299.580
scan_in[6]    418.044 M5    u_lane3/scan_in[0]   418.044
scan_in[7]    418.140 M5    u_lane3/scan_in[1]   418.140
acq3_data[0]  418.428 M5    u_lane3/acq_data[0]  418.428
acq3_data[7]  418.524 M5    u_lane3/acq_data[7]  418.524
acq3_data[22] 418.620 M5    u_lane3/acq_data[22] 418.620
acq3_data[23] 418.716 M5    u_lane3/acq_data[23] 418.716
acq3_data[21] 418.812 M5    u_lane3/acq_data[21] 418.812
acq3_data[1]  418.908 M5    u_lane3/acq_data[1]  418.908
acq3_data[3]  419.004 M5    u_lane3/acq_data[3]  419.004
acq3_data[8]  419.100 M5    u_lane3/acq_data[8]  419.100
acq3_data[6]  419.196 M5    u_lane3/acq_data[6]  419.196
acq3_data[2]  419.292 M5    u_lane3/acq_data[2]  419.292
acq3_data[19] 419.388 M5    u_lane3/acq_data[19] 419.388
acq3_data[20] 419.484 M5    u_lane3/acq_data[20] 419.484
acq3_data[4]  419.580 M5    u_lane3/acq_data[4]  419.580
acq3_data[9]  419.676 M5    u_lane3/acq_data[9]  419.676
acq3_valid    419.772 M5    u_lane3/acq_valid    419.772
acq3_data[5]  419.868 M5    u_lane3/acq_data[5]  419.868
acq3_data[17] 419.964 M5    u_lane3/acq_data[17] 419.964
acq3_data[16] 420.060 M5    u_lane3/acq_data[16] 420.060
acq3_data[18] 420.156 M5    u_lane3/acq_data[18] 420.156
acq3_data[15] 420.252 M5    u_lane3/acq_data[15] 420.252
acq3_data[11] 420.348 M5    u_lane3/acq_data[11] 420.348
acq3_data[10] 420.444 M5    u_lane3/acq_data[10] 420.444
scan_out[7]   420.636 M5
scan_out[6]   420.732 M5
acq3_data[14] 423.420 M5    u_lane3/acq_data[14] 423.420
acq3_data[13] 423.900 M5    u_lane3/acq_data[13] 423.900
acq3_data[12] 423.996 M5    u_lane3/acq_data[12] 423.996
============= ======= ===== ==================== ===============

.. pin-order end
