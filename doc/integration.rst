baldock-brc integration
=======================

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

Power grid
~~~~~~~~~~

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

Scan chains
~~~~~~~~~~~

Top chain ``k`` enters lane ``k / 2`` at its chain ``k mod 2`` and leaves the
lane's scan output into an eighth of the top's scan flops, which are split west
to east after a rough placement in the floorplan stage and ordered in rows 5.4
um high. A lockup latch (DLLx1, clocked by the net at the lane's core_clk
pin) stands between the lane's scan output and the first top flop, because
the two ends sit on different clock trees. The last flop drives
``scan_out[k]`` through an AND gate with ``test_mode``. The synchronizer flops
stay plain flops and end no chain.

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
- Register tree: built by the tree builder on the register net alone. Delay
  cells (BUFx4) between the root and the tree then hold the tree back until
  its median register is no earlier than 10 ps before the lane registers,
  that is, the latest lane pin plus the lane's internal latency
  (``max_clock_tree_path`` of core_clk in the slow view).
- SRAM branches: one for each band's group of four and one for the two
  coefficient tables, down the spine and along the south strip, each padded
  with delay cells until its SRAMs are no earlier than 20 ps before the
  median register.

Left to the tree builder, the lane pins were balanced with their internal
latency and the whole tree then delayed, so the top registers came 630 to
700 ps after the pin. Its macro tree spread the SRAM clocks over 270 ps, and
the coefficient tables missed hold at their data inputs by 159 ps. The
clock wire parasitics are those of M5.

In the lane, the tree builder builds both trees behind their clock muxes,
which are AO22x2 cells. The adc receiver's 42 capture flops hang on one
BUFx12f at the root of the adc tree, which keeps their insertion under the
fclk budget, and the rest of the fclk domain (the elastic buffer) sits about
130 ps later.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` reads the placed top and lane as DEF, with their
LEFs and setup files, and prints one line per item. It exits with 1 on any
failed item and with 2 on anything it cannot read.

================================ ==================================================
item                             passes when
================================ ==================================================
outline                          aspect 2.7:1 to 3.3:1, long sides north and south
lane utilization                 cells and taps of the placed lane fill 58% of its
                                 rows, within 5 points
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

Top flow
~~~~~~~~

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

Lane port budgets
-----------------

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
of scan_clk. Note that the lane's timing views are written in functional mode,
so they have no arcs at scan_in and scan_out.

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
the lane views in ``LANE_VIEWS`` (default build/brc_lane). ``make signoff``
builds both levels to GDS and runs the sign-off command and the project's own
checks (``scripts/full_signoff``).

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
from scan_in[1] to scan_out[1]. Each chain starts with its falling-edge flops
and then takes the flops of one clock root after the other, each root's flops
in a serpentine over 5.4 um strips. Where the next flop has another clock
root than the last, a lockup latch (DLLx1) clocked by the last flop's clock
net is put between them. It is open while that clock is low, so the data
moves half a shift cycle after the launch and the difference in insertion
delay between the two trees cannot break hold. The west chain has one, where
it passes from the adc tree to the core tree. Hold within one tree is
repaired by the flow with scan_en free, so that the shift links between
branches of a tree get their delay cells too. The chains invert, because
SDFHx1 has only QN. Each scan_out is the AND of test_mode and the chain's
last flop, so it stays low outside test mode.
