Release 1.2
===========

Release 1.2 is release 1.1 with the acq_data ECO (``runs/lane_eco_1_2.rst``,
``runs/top_eco_1_2.rst``): each ``acqN_data`` is 0 in every cycle in which
``acqN_valid`` is low. It is built by ``make signoff`` from a clean checkout,
which builds release 1.1 first and the ECO on its databases.

Clean rebuild of aa8ed17
------------------------

This is the run that signs off release 1.2. ``make signoff THREADS=13`` ran
on a fresh clone of commit ``aa8ed17`` (the flow and sign-off configuration
of ``1032897``, with records after it) in a folder of its own, from 12:41 to
15:38 UTC (2 h 57 min 26 s), on the machine that ran the clean rebuild of
``2d3b822`` below (AMD EPYC, CPU family 0x17 model 0x31, 15 cores; the same
boot). Beside it ran only builds of the top through global routing on two
CPUs at the lowest priority (Reproducibility of the top, below). It ended
with ``19 passed, 0 failed``:

==================== ======== ===============================================================
step                 time     result
==================== ======== ===============================================================
build_brc_lane       5,792 s  ok
signoff_brc_lane     512 s    SIGNOFF PASS brc_lane: 26 passed
eco_brc_lane         1,272 s  ok (37 cells added, 24 removed)
eco_abstract_fault   236 s    eco_abstract_fault: PASS, the step refused the derated SS view
                              (adc_frame rise hold to fclk rise, 41.53 ps without derates, the
                              view 48.77 ps)
signoff_brc_lane_eco 747 s    SIGNOFF PASS brc_lane_eco: 27 passed
reset_x_eco          5 s      RESET-X PASS: control outputs and acqN_data known and at reset
                              values in 541 cycles
build_brc            2,055 s  ok
signoff_brc          1,010 s  SIGNOFF PASS brc: 28 passed
scan_shift           87 s     SCAN-SHIFT PASS: 10 chains
reset_x              3 s      RESET-X PASS: control outputs known and at reset values in 541 cycles
flat_timing          136 s    flat timing: pass in all four
targets              144 s    targets: 47 passed, 0 missed, 0 not measured
capture              271 s    capture report: every band within 30 ps of its median, window met
                              at SS and FF
eco_brc              20 s     ok (2 flavour swaps)
signoff_brc_eco      789 s    SIGNOFF PASS brc_eco: 29 passed
scan_shift_eco       104 s    SCAN-SHIFT PASS: 10 chains
flat_timing_eco      167 s    flat timing: pass in all four
targets_eco          161 s    targets: 47 passed, 0 missed, 0 not measured
capture_eco          322 s    capture report: every band within 30 ps of its median, window met
                              at SS and FF
==================== ======== ===============================================================

Each sign-off verdict reads, besides, ``not applicable`` for ``lock`` (the
clone has no lock folder beside it) and ``record``, and the run wrote
``runs/signoff.csv`` in the clone; the rows that it wrote are those of
``runs/signoff.csv`` now. The ECO top's goals: cells added, removed and moved
0, nets rerouted 0, cells resized 2 (at most 20); frozen 24 of 24; slack 42
of 42.

The lane and the lane ECO rebuild byte for byte for the fourth time: their
final databases, netlists, DEFs, abstracts, views and change list have the
SHA-256 listed under the clean rebuild of ``d75cde8`` below, and their GDS
files have the same shapes on every layer as those of ``2d3b822``'s run
(KLayout's layout compare; the headers differ in their dates). The top's
final database, netlist and DEF have the SHA-256 of ``d75cde8``'s run, not
those of ``2d3b822``'s (Reproducibility of the top, below). The ECO's top
stage made the same two swaps as on ``d75cde8``'s top
(``runs/top_eco_1_2.rst``). The SHA-256 of this run's ECO top:

.. code-block:: text

   57fd9f1f1b9cdc7ac54554c7825bba58ec2d5e331ef64f64b87036da9b679f59  build/brc_eco/6_final.odb
   8442e111888a97916971bd6f952d8cd65f2a2cff95b7a906ddd9342ddc6f2ccc  build/brc_eco/6_final.v
   6bf566fd4983cb3c69453c0bd0956aa941673b5f31d604d6bd52c653fcd4fd9d  build/brc_eco/6_final.def
   bc4cc1cf22100ce4fb9062847622f666ae4956263e361be73909712091d5f884  build/brc_eco/6_final.gds
   d0e8d8a638bc81a2d61e92ae8dfd7344fcbb4b245ef038ad28b75d4cd05776db  build/brc_eco/reports/eco_swaps.tsv

Sign-off figures of release 1.2 from this run (``runs/signoff.csv``):

================================ ====================================================================
figure                           value
================================ ====================================================================
top setup, func SS               +2.02 ps, ``u_butterfly.part_pipe[17]_reg`` to ``bfly_data[105]_reg``
                                 (inside the top; every path into a lane has at least 3 ps after the
                                 swaps), as release 1.1's top of the same run
top hold, func FF                +11.40 ps, ``read_index[1]_reg`` to ``u_butterfly.part_pipe[13]_reg``
                                 (scan input), as release 1.1's top
lane setup, func SS              +3.11 ps (release 1.1: +3.09 ps)
lane hold, func FF; shift FF     +8.76 ps; +3.23 ps (release 1.1: +8.76 ps; +1.56 ps)
top placed cells                 11,487 (without lanes, SRAMs and 3,184 taps)
IR drop, top                     1.343% VDD, 1.288% VSS
power, chip                      221.74 mW
================================ ====================================================================

The own scripts on the ECO: flat timing func SS setup +2.0 ps, hold
+27.0 ps; func FF hold +7.7 ps; shift SS setup +539.6 ps, hold +29.9 ps;
shift FF hold +11.4 ps. Targets: lane utilization 57.5%, SLVT share 16.3%
(lane) and 15.3% (top), core_clk insertion 515.2 ps at SS and 333.2 ps at
FF, skew 64.0 ps on the chip and 33.6 ps in each lane at SS, fclk insertion
96.4 to 175.8 ps and skew 12.9 to 18.1 ps, summed IR drop 1.72% VDD and
1.63% VSS. Capture: at most 22.2 ps from its band's median (band 2 at SS),
windows met with at least 359.8 ps of setup and 346.9 ps of hold. On
release 1.1's databases of the same run the figures are the same but for
lane utilization 57.4%, SLVT share 8,642 of 53,126 cells in the lane and
1,752 of 11,487 at the top, chip skew at FF 47.7 ps against 47.8 ps, and
band 0's hold window 347.0 ps.

Reproducibility of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reading of the run of ``2d3b822`` below, that the top's flow gives
another top on another machine, is wrong. This run, on the same machine and
boot as that one, from the same flow files, built ``d75cde8``'s top byte for
byte, which an earlier machine had built. So the top's flow gives one of at
least two tops, and the difference between them is not one of machines.

The two tops are the same through placement (``3_place.odb``) and part at
the clock-tree stage, whose logs are the same line for line up to
``optimize_mirroring``: ``HPWL after 210250.6 u`` in this run,
``210250.1 u`` in ``2d3b822``'s. The two ``4_cts.odb`` files
have the same cells, masters, places and connections and differ in the
orientation of two cells alone, the chained clock buffers
``core_sram_band3_1`` and ``core_sram_band3_2`` (BUFx12f, SLVT) that drive
band 3's SRAMs: R0 and R180 in this run, MY and MX in ``2d3b822``'s, on
rows of R0 and MX. So this run mirrors ``core_sram_band3_2`` and
``2d3b822``'s ``core_sram_band3_1`` about the vertical axis, which only
``optimize_mirroring`` does, and the 0.5 um lies on the net from
``core_sram_band3_2`` to the next buffer of the chain. Why the stage
mirrors one buffer in one run and the other in another was not found.
Everything after that stage follows from its database: each of the
two tops has been rebuilt to the last byte from it (``d75cde8``'s on two
machines, ``2d3b822``'s through global routing in a second clone).

Five more builds of the top through global routing, on this machine, on
byte copies of the lane, took ``2d3b822``'s branch: one in another clone (under the clean
rebuild of ``2d3b822`` below), and, on two CPUs at the lowest priority
(``taskset -c 13,14``, 13 threads), one as it is, one with the C library's
FMA, AVX and AVX2 code paths turned off
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX``) and one in a clone on
tmpfs. Every stage of each had the SHA-256 of the others. So in these
builds neither the CPU count, nor the C library's vector code paths, nor
the file system or the clone's path switched the branch; what decides it
has not been found. Of the seven builds
of this flow's top on record, two took the branch of this run.

The flow is not changed for release 1.2, since that would change the top
that this run signs off. Setting the two buffers' orientation and fixing
them before the stage's ``optimize_mirroring``, or leaving that call out of
the top's clock-tree stage, would remove the choice; either gives a third
top, which a later release would have to sign off.

Release runs on this run's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/brc_eco.toml --release -j 5`` ran at commit
``aa8ed17`` on a development copy of this run's ``build/`` (a byte copy of the
clone's), from 15:45 to 16:23 UTC, beside the DRC runs below:

.. code-block:: text

   SIGNOFF PASS brc_eco: 31 passed; not applicable: antenna, rebuilt, faults

Among them: lock, goals 7 of 7 (cells resized 2, at most 20), frozen 24 of
24, slack 42 of 42 (setup +2.02 ps, hold +11.40 ps), DRC on the default draw
(3 of 3), LVS, levels (on this run's own sign-off of the lane ECO, which
judged the same GDS) and record, whose figures equal those of the clean
run. The lane ECO's release run (``SIGNOFF PASS brc_lane_eco: 29 passed``,
Release runs on the databases of ``2d3b822``'s run, below) was not run
again: it judged a lane ECO with the same database, netlist, DEF, views and
change list by SHA-256 as this run's, and a GDS with the same shapes on
every layer.

DRC windows of the ECO on this run's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On this run's top, 102 windows hold a change: 100 with the lane's new cells
and rerouted nets, as on the other top, and 2 with the two swapped cells
(column 26 of row 7 and column 25 of row 9). The DRC draw weighs the top's
wiring, which differs from that of ``2d3b822``'s top, so 956 of the seeds
0 to 999 draw other windows here, and the seeds were planned again in the
same way (the kit's own draw, called from a scratch script that is not kept,
against ``eco_drc_windows``'s reading of the change and swap lists): the
default draw covers 26, and seeds 44, 93, 59, 254, 955, 294, 406 and 30 the
rest (gains of 20, 16, 12, 10, 7, 6, 4 and 1).

``signoff run signoff/brc_eco.toml --only drc --seed N -j 2`` ran for each of
the eight at commit ``aa8ed17``, all side by side from 15:52 UTC (74 to
77 min each), on the development copy, whose ECO top is a byte copy of this
run's; every one passed (3 of 3 items, no marker outside the 16 to 18 rules that
stock blocks break too). With the default draw of the release run above,
``scripts/eco_drc_windows --gds build/brc_eco/6_final.gds`` (exit 0) reads,
of its 102 window lines, the swapped cells' two:

.. code-block:: text

   grid 54 x 18, 102 windows hold a change
   2 swapped cells lie in 2 windows
   window column 26 row 7 (swapped cell): default, 44, 93, 59, 254, 955, 294, 406, 30
   window column 25 row 9 (swapped cell): default, 44, 93, 59, 254, 955, 294, 406, 30
   seed default: 26 of its 193 windows hold a change that it counts for
   seed 44: 23 of its 193 windows hold a change that it counts for
   seed 93: 28 of its 192 windows hold a change that it counts for
   seed 59: 25 of its 195 windows hold a change that it counts for
   seed 254: 23 of its 193 windows hold a change that it counts for
   seed 955: 22 of its 193 windows hold a change that it counts for
   seed 294: 13 of its 194 windows hold a change that it counts for
   seed 406: 12 of its 189 windows hold a change that it counts for
   seed 30: 20 of its 193 windows hold a change that it counts for
   102 of 102 changed windows checked

So every window of the release's top that holds a change of the ECO has
been checked. The lane's 19 changed windows were checked on a lane ECO with
the same database, DEF and change list (DRC windows of the ECO, below).


Clean rebuild of 2d3b822
------------------------

``make signoff THREADS=13`` ran on a fresh clone of commit ``2d3b822`` in a
folder of its own, on a new machine of the same kind, from 05:52 to 09:17 UTC
(3 h 24 min 33 s). A local CI run (``.ci/run`` at ``THREADS=4``, the lowest
priority) ran beside it for its first 35 minutes, and from 08:25 on other
sign-off runs at a lower priority (below). It ended with ``18 passed, 1
failed`` (missed: ``signoff_brc_eco``):

==================== ======== ===============================================================
step                 time     result
==================== ======== ===============================================================
build_brc_lane       7,027 s  ok
signoff_brc_lane     485 s    SIGNOFF PASS brc_lane: 26 passed
eco_brc_lane         1,429 s  ok (37 cells added, 24 removed, 62 nets to route)
eco_abstract_fault   242 s    eco_abstract_fault: PASS, the step refused the derated SS view
                              (adc_frame rise hold to fclk rise, 41.53 ps without derates, the
                              view 48.77 ps)
signoff_brc_lane_eco 748 s    SIGNOFF PASS brc_lane_eco: 27 passed
reset_x_eco          3 s      RESET-X PASS: control outputs and acqN_data known and at reset
                              values in 541 cycles
build_brc            2,180 s  ok
signoff_brc          1,084 s  SIGNOFF PASS brc: 28 passed
scan_shift           106 s    SCAN-SHIFT PASS: 10 chains
reset_x              3 s      RESET-X PASS: control outputs known and at reset values in 541 cycles
flat_timing          150 s    flat timing: pass in all four
targets              185 s    targets: 47 passed, 0 missed, 0 not measured
capture              357 s    capture report: every band within 30 ps of its median, window met
                              at SS and FF
eco_brc              28 s     ok (4 flavour swaps)
signoff_brc_eco      980 s    SIGNOFF FAIL brc_eco: 28 passed; failed: goals
                              (``fail cells_resized: 4 (at most 2)``)
scan_shift_eco       98 s     SCAN-SHIFT PASS: 10 chains
flat_timing_eco      160 s    flat timing: pass in all four
targets_eco          149 s    targets: 47 passed, 0 missed, 0 not measured
capture_eco          308 s    capture report: every band within 30 ps of its median, window met
                              at SS and FF
==================== ======== ===============================================================

Each configuration's ``lock`` item reads not applicable in the clone, which
has no lock folder beside it, and ``record`` writes ``runs/signoff.csv``
there; the rows that it wrote are those of ``runs/signoff.csv`` now.

The lane rebuilds exactly for the third time, on a third machine: its final
database, netlist, DEF, abstract and three views, and the lane ECO's
database, netlist, DEF, abstract, views and change list, have the SHA-256
listed under the clean rebuild of ``d75cde8`` below.

The top does not. Its final database, netlist and DEF differ from those of
``d75cde8``'s run, built from the same flow and the same lane views (no file
that the top's stages read changed between the two commits):

================================ =================== ===================
figure                           ``d75cde8``'s run   ``2d3b822``'s run
================================ =================== ===================
cells at global route            11,509              11,569
setup at global route            -15.78 ps           -23.29 ps
placed cells at sign-off         11,487              11,547
setup at sign-off (func SS)      +2.02 ps            +4.37 ps
hold at sign-off (func FF)       +11.40 ps           +16.15 ps
wire length                      226,668 um          226,796 um
================================ =================== ===================

The placed cells of ``d75cde8``'s top at sign-off, first given here as
11,509, are 11,487: 11,509 is the flow's count, which takes in the 4 lanes
and 18 SRAMs (the clean run of ``aa8ed17`` rebuilt that top byte for byte and
its sign-off reads 11,487).

On the same machine the top repeats: ``make THREADS=13 brc-grt`` in
another fresh clone, on a copy of this run's lane, wrote synthesis,
floorplan, global placement, placement, clock tree and global route with
the SHA-256 of this run's, stage by stage. So the top's flow repeats on one
machine and not from one machine of the kind to another, while the lane's
does both. Which step of the top reads the machine has not been found
(this reading is wrong: see Reproducibility of the top, above). A
release is therefore what one ``make signoff`` builds, and its figures are
that run's; the top's margins move by a few picoseconds from machine to
machine (setup +2.02 ps and +4.37 ps, hold +11.40 ps and +16.15 ps in the
two runs).

The ECO's top stage times the rebuilt top on the new lane views and swapped
four cells to SLVT, where the top of ``d75cde8``'s run needed two
(``runs/top_eco_1_2.rst``). ``signoff/brc_eco.toml`` bounded the swaps at 2,
the count on that top, and so failed its goals on this one, with every other
check passing (frozen 24 of 24, DRC on the default draw, LVS, slack 42 of 42
with setup +3.19 ps and hold +16.15 ps). Commit ``1032897`` sets the bound to
the swap stage's own limit (the stage fails when 20 swaps leave a path
under its target), since the count follows the top that make builds. The
release runs below judge this run's databases under that bound; no clean
``make signoff`` has run on ``1032897``.

The SHA-256 of this run's top and ECO top:

.. code-block:: text

   ccc0cdc348fc45389a76822f5b85a9983c48fdbbe6b5f98aefbe80f6722db038  build/brc/6_final.odb
   04baaaa7a6d1d1cd6cd941fac70419110a49ba7023bd7f50dd8283cfc294292c  build/brc/6_final.v
   1856ebefced8260f23449ed34a9dc85f61fcc977b84e92790059b9b6dff9dd8c  build/brc/6_final.def
   92cac2f4f2a86ba9e7d8338acb3cbc8e361fb0fd4965d1a966aaca2148f969aa  build/brc_eco/6_final.odb
   4a859cc9e4ad6ac2f5c58ddac5b8ea468b025bf6ccccc1755d1f294b6c0f0ba3  build/brc_eco/6_final.v
   8096a8738d35d933a6cf1b8f4978307197e2333f99f4108a3f5e94c0425447c8  build/brc_eco/6_final.def
   5535534441b872f12442e2e099174676be16916452331c2243aaa6610d6fe961  build/brc_eco/reports/eco_swaps.tsv

The own scripts on the ECO: flat timing func SS setup +3.1 ps, hold
+25.7 ps; func FF hold +8.0 ps; shift SS setup +540.5 ps, hold +29.9 ps;
shift FF hold +11.5 ps. Targets: lane utilization 57.5%, SLVT share 16.3%
(lane) and 15.3% (top), core_clk insertion 517.4 ps at SS and 334.1 ps at
FF, skew 67.2 ps on the chip and 33.6 ps in each lane at SS, fclk insertion
96.4 to 170.4 ps and skew 12.9 to 17.2 ps, summed IR drop 1.72% VDD and
1.67% VSS. Capture: at most 28.8 ps from its band's median (band 1 at SS),
windows met with at least 344.9 ps of setup and 346.9 ps of hold.

Clean rebuild of d75cde8
------------------------

``make signoff THREADS=13`` ran on a fresh clone of commit ``d75cde8``, the
flow with the top's slew repair of ``runs/top_slew_fix.rst``, in a folder of
its own. It started at 19:21 UTC and had to be stopped before its end, when
the session's time ran out (below). Its steps:

==================== ======== ===============================================================
step                 time     result
==================== ======== ===============================================================
build_brc_lane       11,157 s ok
build_brc            3,126 s  ok
signoff_brc_lane     695 s    SIGNOFF PASS brc_lane: 26 passed
signoff_brc          1,291 s  SIGNOFF FAIL brc: 27 passed; failed: electrical (the stale
                              pending row alone)
scan_shift           160 s    SCAN-SHIFT PASS: 10 chains
reset_x              6 s      RESET-X PASS: control outputs known and at reset values in 541 cycles
flat_timing          297 s    flat timing: pass in all four
targets              330 s    targets: 47 passed, 0 missed, 0 not measured
capture              528 s    capture report: every band within 30 ps of its median, window met
eco_brc_lane         1,986 s  ok (37 cells added, 24 removed, 62 nets to route)
eco_brc              23 s     ok
eco_abstract_fault   369 s    eco_abstract_fault: PASS, the step refused the derated SS view
                              (adc_frame rise hold to fclk rise, 41.53 ps without derates, the
                              view 48.77 ps)
signoff_brc_lane_eco          stopped after 3 min; no verdict
signoff_brc_eco               stopped in its first minute; no verdict
==================== ======== ===============================================================

The lane took 3 h 6 min, 2 h 0 min of it in detailed routing, against
1 h 33 min in the rebuild of ``1da21a1`` on an earlier machine of the same
kind: the machines of this kind differ in speed. The lane rebuilds exactly:
its sign-off run writes the same figures into ``runs/signoff.csv`` to the last
digit, and its detailed routing ends with the same wire length on every layer
(281,330 um) as ``runs/lane_fourth_pass.rst`` records.

The top passes every check of sign-off but one, and that one failed on the
``signoff/pending`` row for the slew at FF alone: nothing fails under it any
more. Commit ``5cfae4e`` takes both slew rows out. ``signoff run
signoff/brc.toml --only electrical`` on a byte copy of the clone's top then
passed 13 of 13 items (``runs/top_slew_fix.rst``). The top's setup is +2.02 ps
and its hold +11.40 ps; the 18 ps of setup given up against release 1.1 went
to the fanout cap that mends the slew (``runs/top_slew_fix.rst``, Margins).

So this run is not the release's record either: the top's sign-off has to run
again in a ``make signoff`` without the stale row, and the run has to reach
its end. ``scripts/full_signoff`` now runs the steps that don't depend on each
other side by side (after the lane, the top's build and checks beside the
lane's sign-off and ECO), which takes the top's build and the lane's ECO
off one line.

The run was stopped at 00:57 UTC, in its ECO sign-off runs, so that the
session's work could land; the ECO's sign-off runs and own scripts on the new
top have not run. The ECO that the run built is byte for byte the one that a
copy gave earlier in another folder (``make eco-lane THREADS=8`` and ``make
eco-top`` on copies of the clone's ``build/brc_lane`` and ``build/brc``): the
lane ECO's database, netlist, DEF, abstract, three views and change list and
the top ECO's database and DEF have the same SHA-256 in both. The SHA-256,
written by ``sha256sum``, so that the next clean run can be compared with
them:

.. code-block:: text

   d806726cc167b8df2619dfe1fd9e5682dc6e9cfc4da47bd431976a7d11245389  clean build/brc_lane/6_final.odb
   52060b7245c2833d128234840d236b7117bf2f66178daef5d30e0ae624a45686  clean build/brc_lane/6_final.v
   2dff36949856b339c34d746813212646dced8c73b39e547866c53a82746512ce  clean build/brc_lane/6_final.def
   8a3e6d2659a04ae3c061895952280fcb1112d8512d39c3597391182f4905ec2e  clean build/brc_lane/brc_lane.lef
   aa0ae3c0ff34e63dedda296ee12d509fc95abe7023819cbf3947fec8e6d88348  clean build/brc_lane/brc_lane_SS.lib
   d76c6d3e037a579c1fb41efe46fc5cd8fcf8ac57a0a80bfda8ace28593525de3  clean build/brc_lane/brc_lane_FF.lib
   19f1022dab59edc86a865d978e367159a76c50cc053c961d13278b8255680b7a  clean build/brc_lane/brc_lane_TT.lib
   9e36ad5b85fd112da312694787ac262f6d2f92511bfd11e421f1d3cfbc4fd38a  clean build/brc/6_final.odb
   269206120110262e814fd9331f5238ed543396df5ae1697dd87181a56922c162  clean build/brc/6_final.v
   83e3465e559888faa0d83ddd967806fe6b812abf33fa1ff9297f3a49e5bacf48  clean build/brc/6_final.def
   b0c7b11ea4465c6aa5ee639a0bd87ecfcc1644a2b0abd099cfcc667efe1d9fd8  ECO copy build/brc_lane_eco/6_final.odb
   8fbc07828afe635133a06321a8988db314cd2e9abe9f3cae440511aa1b5dcc31  ECO copy build/brc_lane_eco/6_final.v
   e7de2d0849626996f4504b7b65949318ce189ffd7e62529b52d08f4762ede728  ECO copy build/brc_lane_eco/6_final.def
   b3656f2c9415d7d30a7b6d4cd02a65dd373281d8816f3c5b0f6700fdcaa88946  ECO copy build/brc_lane_eco/brc_lane.lef
   7318ad94e67870449d307fcddf33dc9fd037abd62f363d17fac79cccc208af43  ECO copy build/brc_lane_eco/brc_lane_SS.lib
   888befb2da971b451d8807f44fdcfddf0d3747697726300b55ab0eec4bca6401  ECO copy build/brc_lane_eco/brc_lane_FF.lib
   344956a93f57d7db6a066803e8ca0c20312878d2668c821a8ecfc39ddc139d1a  ECO copy build/brc_lane_eco/brc_lane_TT.lib
   a7118dae0ab2fe5526597b1d9bd535c9a2f01845dc95b0029fde2f17d53c7503  ECO copy build/brc_lane_eco/reports/eco_changes.tsv
   5251f6a74220a7c4c895e561ffe24c16cdf7cf804ca8c9a8c9bdee50487b7dfa  ECO copy build/brc_eco/6_final.odb
   f1e67c9d73c1199ed5affa1e55a6751e3e20a05eeeca805746448f1df1d4f900  ECO copy build/brc_eco/6_final.def

Clean rebuild of 1da21a1
------------------------

``make signoff THREADS=13`` ran on a fresh clone of commit ``1da21a1`` in a
folder of its own, with other work beside it at a lower priority. It took 3 h
30 min 54 s and ended with ``16 passed, 2 failed`` (missed: ``signoff_brc``,
``signoff_brc_eco``). A first run on ``adadd70`` was stopped after 22 minutes,
because ``scripts/targets`` took the ECO configurations' reports for those of
another design (fixed in ``1da21a1``). The steps and the lines they printed:

==================== ======== ===============================================================
step                 time     result
==================== ======== ===============================================================
build_brc_lane       5,560 s  ok
build_brc            1,732 s  ok
signoff_brc_lane     515 s    SIGNOFF PASS brc_lane: 26 passed
signoff_brc          935 s    SIGNOFF FAIL brc: 27 passed; failed: electrical
scan_shift           134 s    SCAN-SHIFT PASS: 10 chains
reset_x              6 s      RESET-X PASS: control outputs known and at reset values in 541 cycles
flat_timing          159 s    flat timing: pass in all four
targets              154 s    targets: 47 passed, 0 missed, 0 not measured
capture              317 s    capture report: every band within 30 ps of its median, window met
eco_brc_lane         1,103 s  ok
eco_brc              12 s     ok
signoff_brc_lane_eco 546 s    SIGNOFF PASS brc_lane_eco: 27 passed
signoff_brc_eco      806 s    SIGNOFF FAIL brc_eco: 28 passed; failed: electrical
scan_shift_eco       102 s    SCAN-SHIFT PASS: 10 chains
reset_x_eco          4 s      RESET-X PASS, with acqN_data known and 0
flat_timing_eco      162 s    flat timing: pass in all four
targets_eco          139 s    targets: 47 passed, 0 missed, 0 not measured
capture_eco          268 s    capture report: every band within 30 ps of its median, window met
==================== ======== ===============================================================

``lock`` reads not applicable in this clone, which has no lock folder beside
it, and ``record`` writes ``runs/signoff.csv`` there rather than comparing.

Release 1.1's lane rebuilds exactly. Its final database, netlist, abstract and
three timing views have the SHA-256 of those signed off in
``runs/lane_fourth_pass.rst``; the GDS differs in its header only (no shape
differs on any layer) and the SPEF in its date line. The sign-off figures of
the lane in ``runs/signoff.csv`` are unchanged.

Release 1.1's top does not. The rebuilt top equals the signed-off one up to
placement (``3_place.odb``) and differs from the clock-tree stage on, whose
legalization ends 0.5 um longer (``HPWL after 209188.4 u`` against
``209187.9 u``) with the same inputs by their stamps. A rebuild of the top at
5 threads, the count that the signed-off top was built with, gave the same
databases as the one at 13 through global routing and was stopped there. The
signed-off top was built in another folder and moved into ``build/``
(``runs/top_fourth_pass.rst``), so what made its clock tree differ is not
known. The rebuilt top places 11,550 cells against 11,437, has +20.3 ps of
setup and +15.3 ps of hold, and fails one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 38 s
           fail slew/func/FF: 14 pins over; worst _08891_/A2 0.3293 ns (at most 0.32), _08909_/A2 0.3286 ns (at most 0.32)

All 14 pins are loads of ``net6933``, driven by ``place6933`` (BUFx6f, SLVT)
with 76 loads, so no flavour swap can mend it. Release 1.2's top is release
1.1's by definition, and the rows ``brc:electrical:slew/*/FF`` and
``brc_eco:electrical:slew/*/FF`` in ``signoff/pending`` list the miss.


The ECO then rebuilds exactly as it was developed. Its lane database,
netlist, abstract, timing views and change list have the SHA-256 of the
development build's, and its GDS has the same shapes on every layer. The
lane's ECO sign-off passes with 37 cells added, 24 removed, none moved and
62 nets rerouted, setup +3.11 ps and hold +3.23 ps (shift, FF). The top's
fails on the rebuilt top's slew alone: its ``[frozen]`` table (24 items),
goals, levels, routing, DRC and LVS pass, with setup +0.88 ps from the
coefficient table select into lane 3's ``coef_data[56]`` on the derated
views, and hold +15.3 ps.

Release runs on the databases of 2d3b822's run
----------------------------------------------

These runs judged the top of ``2d3b822``'s run; those on the release's own
databases are under the clean rebuild of ``aa8ed17`` above.
``signoff run --release`` applies the release bars, under which nothing may
be open. Both configurations ran at commit ``1032897`` on a development copy
of the clean run of ``2d3b822``: its ``build/brc_lane``, ``build/brc``,
``build/brc_lane_eco`` and ``build/eco`` copied, and the ECO top made again
from them by ``make eco-top``, which gave the clean run's database, netlist,
DEF and swap list by SHA-256 and a GDS with the same shapes on every layer
(it differs in its header date alone). Other runs went beside them at lower
priority:

=============== ========================================================== =====================
configuration   verdict                                                    run
=============== ========================================================== =====================
brc_lane_eco    SIGNOFF PASS brc_lane_eco: 29 passed; not applicable:      ``-j 3``, 59 min
                macros, antenna, rebuilt, levels, faults
brc_eco         SIGNOFF PASS brc_eco: 31 passed; not applicable: antenna,  ``-j 5``, 33 min
                rebuilt, faults
=============== ========================================================== =====================

The top's run passed its goals with 4 resized cells (at most 20) and added,
removed, moved and rerouted 0, frozen 24 of 24, slack 42 of 42 (setup
+3.19 ps, hold +16.15 ps), DRC on the default draw, LVS, and levels and
record. A first run of it, at ``-j 4``, failed levels and record alone
(``brc_lane: no run of its own has judged this GDS``, and power 107.67 mW
against the recorded 221.74 mW, the lanes' power missing), because the
lane's release run had been written to a folder outside ``build/signoff``,
where the top's levels check reads it. That run's folder was copied to
``build/signoff/brc_lane_eco`` and the top's run made again; every other
check of the first run had passed, its DRC default draw among them.

The runs of earlier sessions: on the development build of the first ECO
(the top moved into ``build/brc`` for release 1.1), ``brc_lane_eco`` passed
with 29 and ``brc_eco`` with 31; on a copy of ``d75cde8``'s clean run
before the swaps, ``brc_eco`` failed on one endpoint at -0.17 ps
(``runs/top_eco_1_2.rst``) and ``brc_lane_eco`` passed with 29. Their
outputs were on machines that have since been replaced.


DRC windows of the ECO
----------------------

The lane's part of this section holds for release 1.2; its top's part
judged the top of ``2d3b822``'s run, and the windows of the release's own
top are under the clean rebuild of ``aa8ed17`` above.

The DRC check runs the deck on a drawn fifth of the windows, 36 of the
lane's 156 and 195 of the top's 972 (``--seed`` draws others).
``scripts/eco_drc_windows`` lists the windows that hold a new cell or a shape
of a rerouted net (``build/brc_lane_eco/reports/eco_changes.tsv``, from
``flow/eco/changes.tcl``, placed into each lane instance at the top) and the
passing runs that checked each.

In the lane, seeds 1, 3, 7, 10, 18 and 29 (``signoff run
signoff/brc_lane_eco.toml --only drc --seed N``) and the default draw of the
full run cover all 19 such windows, and every one of those runs passed. The
seeds were chosen from the windows that each seed draws, read from the window
files of runs stopped after the cut. The runs read the development build of
the ECO, whose lane database, netlist, abstract, views and change list have
the SHA-256 of the clean rebuild's and whose GDS has the same shapes on every
layer:

.. code-block:: text

   grid 12 x 13, 19 windows hold a change
   window column 4 row 4: 3
   window column 4 row 5: 3
   window column 4 row 6: default, 3, 18, 29
   window column 4 row 7: 18
   window column 4 row 8: default, 10, 18
   window column 4 row 9: 1, 18
   window column 4 row 10: 18, 29
   window column 4 row 11: 10, 29
   window column 5 row 11: 3
   window column 9 row 11: 10
   window column 3 row 12: 10
   window column 4 row 12: 7, 10
   window column 5 row 12: 18, 29
   window column 6 row 12: 7
   window column 7 row 12: 29
   window column 8 row 12: 1, 7, 18
   window column 9 row 12: 1, 7
   window column 10 row 12: 18
   window column 11 row 12: default, 3, 7
   seed default: 3 of its 36 windows hold a change
   seed 1: 3 of its 36 windows hold a change
   seed 3: 5 of its 36 windows hold a change
   seed 7: 5 of its 36 windows hold a change
   seed 10: 5 of its 36 windows hold a change
   seed 18: 8 of its 36 windows hold a change
   seed 29: 5 of its 36 windows hold a change
   19 of 19 changed windows checked

At the top, the windows that hold a change follow the top's own wiring,
which the DRC draw weighs, and the swapped cells. On the top of
``2d3b822``'s run, 103 windows hold a change: 100 with the lane's new cells
and rerouted nets, and 3 with the four swapped cells (columns 25 and 26 of
row 7, column 25 of row 9). The draw depends only on the seed and the top's
wiring, so the seeds were planned from the windows that each seed from 0 to
999 draws on this top (the kit's own draw, called from a scratch script that
is not kept) and the changed windows from ``eco_drc_windows``'s own reading
of the change list and swap list. The default draw covers 26, and seeds 93,
44, 558, 697, 880, 578, 49 and 16 cover the rest (gains of 21, 16, 12, 9, 8,
6, 4 and 1). The swapped cells' three windows lie in the spine's dense
wiring, which every one of those draws takes.

Every one of those runs passed (3 of 3 items, no marker outside the rules
that stock blocks break too), all at commit ``1032897`` on the development
copy described under Release runs, whose GDS they read: the default draw in
the ``brc_eco`` release run, and ``signoff run signoff/brc_eco.toml --only
drc --seed N`` for the others, at 3 or 4 jobs beside each other (31 to 75
min each). Seeds 578, 49 and 16 were first started beside the rest and
stopped, to let those end first, then run again from the start.
``scripts/eco_drc_windows --gds build/brc_eco/6_final.gds`` with the nine
runs (exit 0) reads, of its 103 window lines, the swapped cells' three:

.. code-block:: text

   grid 54 x 18, 103 windows hold a change
   4 swapped cells lie in 3 windows
   window column 25 row 7 (swapped cell): default, 93, 44, 558, 697, 880, 578, 49, 16
   window column 26 row 7 (swapped cell): default, 93, 44, 558, 697, 880, 578, 49, 16
   window column 25 row 9 (swapped cell): default, 93, 44, 558, 697, 880, 578, 49, 16
   seed default: 26 of its 193 windows hold a change that it counts for
   seed 93: 29 of its 192 windows hold a change that it counts for
   seed 44: 24 of its 193 windows hold a change that it counts for
   seed 558: 25 of its 192 windows hold a change that it counts for
   seed 697: 18 of its 190 windows hold a change that it counts for
   seed 880: 24 of its 193 windows hold a change that it counts for
   seed 578: 20 of its 193 windows hold a change that it counts for
   seed 49: 21 of its 192 windows hold a change that it counts for
   seed 16: 18 of its 191 windows hold a change that it counts for
   103 of 103 changed windows checked

So every window of the top that holds a change of the ECO has been checked.
The lane's 19 changed windows were checked by the runs of an earlier session
on a lane ECO with the same database, DEF and change list (above).

The runs of earlier sessions on other tops (seeds 44 and 93 on the top of
``d75cde8``'s run, and seeds 1 and 2 on the moved top of release 1.1) do
not count for this one.


Margins at release
------------------

The smallest margins, each from the sign-off runs of the clean run of
``aa8ed17``:

- top setup at SS, +2.02 ps from ``u_butterfly.part_pipe[17]_reg`` into
  ``bfly_data[105]_reg``, inside the top, as on release 1.1's top of the same
  run; after the ECO's two swaps every path into a lane has at least 3 ps on
  lane views that carry the lane's own derate (flat timing reads +2.0 ps on
  the chip's worst path);
- lane setup at SS, +3.11 ps from the elastic buffer's read select into the
  framer's queue;
- lane shift hold at FF, +3.23 ps from an elastic-buffer word into the
  framer's queue;
- top hold at FF, +11.40 ps from ``read_index[1]_reg`` into the scan input of
  ``u_butterfly.part_pipe[13]_reg``;
- capture spread, 22.2 ps at most (band 2 at SS) against its 30 ps budget.
