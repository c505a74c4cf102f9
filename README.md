# baldock-brc

baldock-brc is the four-band harmonic-mixing recombiner of a sampling-downconverter
oscilloscope ASIC. It takes the four bands of one input channel, each sampled by
its own ADC pair at 750 MS/s, and rebuilds one 3 GS/s complex signal by
overlap-save convolution in the frequency domain: a 64-point FFT per band,
per-bin correction with the paired band's image term, a 4-point butterfly across
the bands and a 64-point inverse FFT per output phase. It is built in ASAP7 at
1.0625 GHz in two levels, the band lane partition `brc_lane` (placed four times)
and the top `brc`, with 18 SRAMs.

![routed top](doc/images/brc_routed.png)

The routed top of release 1.2 as make builds it, with its four routed lanes
(R0, R0, MY, MY), cells coloured by unit, the coefficient tables in the
spine, the band buffer SRAMs along the south edge, the hatched keep-out and
the M7 straps (`scripts/layout_picture.py top` on the final DEFs of the ECO's
top and lane from the clean run of `aa8ed17`; release 1.2 changes 37 cells
in each lane and swaps two cells at the top to SLVT).

**Release 1.2 is current.** It is release 1.1 with one functional change,
made as an ECO on release 1.1's routed databases: each `acqN_data` is 0 in
every cycle in which `acqN_valid` is low, so the acquisition memory sees a fixed
value on an idle bus and the 96 north data outputs do not toggle between
blocks (`doc/interface.rst`). Release 1.1's RTL and lane flow are
unchanged; the top's electrical repair was changed after `1da21a1` because the
top that make rebuilds missed slew at FF (below). The RTL and testbench change
are patches in `eco/`, which make applies to copies in `build/eco`. The lane's
ECO stage synthesizes the patched RTL, copies the changed outputs' cones into
release 1.1's routed lane (37 cells in, 24 out, none moved), routes the 62
changed nets with every other wire held as it is, and writes the lane's GDS,
LEF and Liberty views again; the new views carry the lane's own on-chip
variation, which release 1.1's leave out (`runs/view_derates.rst`). The top is
release 1.1's, placement and wiring unchanged, checked again on the new lane
views and GDS; where those views take setup slack on a path into a lane, the
top's ECO stage swaps cells to SLVT cells of the same size (two on the top of
the clean run that signs it off), which changes no place or wire (`runs/lane_eco_1_2.rst`,
`runs/top_eco_1_2.rst`).

| release | commit | what | status |
|---|---|---|---|
| 1.2 | `1032897` (flow and sign-off configuration), records after it | release 1.1 with the acq_data ECO | signed off: the clean `make signoff THREADS=13` of commit `aa8ed17` passed all 19 steps, SIGNOFF PASS for `brc_lane`, `brc`, `brc_lane_eco` and `brc_eco` and every own script on both releases (`runs/release_1_2.rst`); `signoff run --release` passes both ECO configurations, and DRC seeds chosen for that run's top checked every window that holds a change |
| 1.1 | `567fda6` | the fourth pass | lane rebuilds exactly; the top signed off in `runs/release_1_1.rst` does not rebuild, and release 1.2 builds the top with a changed repair; SIGNOFF PASS at both levels as make rebuilds them in the clean runs of `2d3b822` and `aa8ed17` |
| 1.0 | `43b73f2` | the third pass | not signed off (`runs/release_1_0.rst`) |

No release has a tag in this repository: each is named by its commit.

Both releases are built from a clean checkout by one command, `make signoff
THREADS=13`: it builds release 1.1 to GDS at both levels, runs the sign-off
command and the own scripts on it, then builds the ECO of release 1.2 on those
databases and runs the same on it. Steps that don't depend on each other run
side by side (`scripts/full_signoff`; each track logs to
`build/full_signoff`). The ECO's placement and routing sessions run on 8
threads whatever `THREADS` says, so that it repeats exactly. On a clean clone
of `aa8ed17` it took 2 h 57 min, the lane 1 h 37 min of it, and on one of
`2d3b822` on the same machine 3 h 25 min; the lane alone took 3 h 6 min in
the clean run of `d75cde8` and 1 h 33 min in the one of `1da21a1`, on other
machines of the same kind.
`make handoff` writes release 1.2's views; `make handoff RELEASE=1.1` those of
release 1.1.

**Release 1.2 from one clean run.** `make signoff THREADS=13` on a fresh
clone of `aa8ed17` (`runs/release_1_2.rst`) passed all 19 steps in 2 h
57 min: SIGNOFF PASS for `brc_lane` (26 passed), `brc` (28), `brc_lane_eco`
(27) and `brc_eco` (29), and every own script at both levels of both
releases (scan shift 10 of 10 chains, the reset simulation, flat timing in
all four, `scripts/targets` 47 of 47, the capture report). The lane and the
lane ECO rebuilt byte for byte, as in the three clean runs before it. The
ECO's top stage swapped two cells to SLVT, and the ECO's goals passed with
37 cells added and 24 removed in each lane, none moved, 62 nets rerouted,
and at the top 2 cells resized and nothing else changed. The figures of
release 1.2 in this README are that run's.

The top does not always rebuild byte for byte. Its flow gives one of two
tops, which part at the clock-tree stage: `optimize_mirroring` mirrors one
of two chained clock buffers of band 3's SRAM clock in one run and the other
in another, and everything after follows from that choice. This run built
the top of the clean run of `d75cde8`, made on an earlier machine, byte for
byte; the run of `2d3b822`, on the same machine as this one, built the other. The
earlier reading, that the top depends on the machine, was wrong
(`runs/release_1_2.rst`, Reproducibility of the top). The swap count follows
the top (two on this one, four on the other), so commit `1032897` bounds it
by the swap stage's own limit of 20.

The RTL is the one frozen at commit `4f9db92`, with two later changes, each
made for a report, and the ECO patch of release 1.2:

| change | commit | reason |
|---|---|---|
| the bank assertion in `block_buffers` leaves out the edge at time 0 | `3447370` | it fired before reset had acted (`runs/signoff_logic_preview.rst`); synthesis ignores assertions |
| the elastic buffer picks its read row by a one-hot register beside the read pointer | `52abbf8` | the pointer's fan-out to 64 rows set the lane's worst path, -57.1 ps at sign-off (`runs/signoff_first_pass.rst`); bench, equivalence and gate simulation again in every later sign-off run |
| `end_discard` gates its output register with `acq_valid` (`eco/acq_data_zero.rtl.patch`) | release 1.2 | acq_data reads 0 while not valid |

The floorplan fixes the die at 533.736 x 178.470 um (95,256 um2) and the lane
at 112.536 x 129.600 um (14,585 um2); both stand as goals in the locked limits.

Placed instances: release 1.2 places 234,813 instances without fill and
decap, four lanes of 55,031 (53,139 cells and 1,892 taps), 11,487 cells
and 3,184 taps at the top and the 18 SRAMs, against an estimate of 133,000
(the final DEFs of the clean run of `aa8ed17`).
The lane is nearly twice its estimate of 30,000: each lane holds 8,673 flops,
all of them scan flops, and the FFTs' and the correction's arithmetic maps
to many small ASAP7 cells (48,607 cells after synthesis); the clock tree,
hold buffers and timing repair add another 4,500. The top stays under its
estimate of 13,000; 2,400 of its cells are hold buffers of its 20 ps margin.

## Targets and results

Figures are those of release 1.2, from the runs named, at SS (0.63 V, 100 C)
with 5% OCV and 30 ps setup uncertainty unless stated. Sign-off and own
script figures come from the clean `make signoff THREADS=13` run of commit
`aa8ed17` (`runs/release_1_2.rst`), on the ECO's databases where both
releases have the figure. Figures on paths through the SRAMs rest on
their typical-only view and are estimates. Release 1.1's figures are in
`runs/release_1_1.rst` and the records it names.

| target | required | measured | run |
|---|---|---|---|
| capacity | 3.718 GS/s | 3.7194 GS/s | bench `test=capacity` in both sign-off runs |
| bench runs, RTL and gates | all pass | lane 16 of 16, top 19 of 19; gate simulation 22 of 22 at both | `signoff run` |
| acq_data 0 while acq_valid is low | every cycle of every run | met at both levels, RTL and gates | the bench's zero rule (`doc/verification.rst`) |
| coverage, lines and branches | 90% | lane 99.1%, 98.7%; top 99.4%, 98.5% | `signoff run` |
| mutants caught, all and control | 85%, 70% | lane 29 of 30 and 18 of 20, top 29 of 30 and 17 of 20 | `signoff run` (`doc/verification.rst`) |
| equivalence, RTL match, crossings | pass | pass at both levels, against the patched RTL | `signoff run` |
| ECO size, lane | goals set from the patch | 37 cells added, 24 removed, 0 moved, 62 nets rerouted | `signoff run` frozen and goals |
| ECO, top | no cell added, removed or moved, no net rerouted; flavour swaps only | logic, placement and wiring of M1 to M9 as release 1.1; 2 cells swapped to SLVT of the same size (goal: at most 20) | `signoff run` frozen and goals |
| lane cells (synthesis) | 60,000 (30,000 estimated) | 48,844 | `runs/lane_eco_1_2.rst` |
| top cells (final, without lanes, SRAMs and taps) | 26,000 (13,000 estimated) | 11,487 | final DEF |
| lane setup and hold, SS/FF | met | setup +3.11 ps, hold +8.8 ps (func, FF), +3.23 ps (shift, FF) | lane `signoff run` slack |
| top setup and hold, SS/FF | met | setup +2.02 ps (inside the top, into bfly_data[105]; every path into a lane has at least 3 ps on views with the lane's derate), hold +11.40 ps (FF); the same on release 1.1's top of the same run | top `signoff run` slack |
| flat timing, both modes, SS and FF | met | func SS setup +2.0 ps, hold +27.0 ps; func FF hold +7.7 ps; shift setup +539.6 ps and hold +29.9 ps at SS, hold +11.4 ps at FF | `scripts/flat_timing` |
| lane utilization | at most 58% (final) | 57.5% | `scripts/targets` |
| channels between lanes | at most 12 um | 11.88 um | `scripts/targets` |
| SLVT share | at most 32% | lane 16.3%, top 15.3% | `scripts/targets` |
| core_clk insertion | at most 595 ps | 515.2 ps at SS, 333.2 ps at FF | `scripts/targets` |
| core_clk skew | 100 ps, 80 ps in a lane | 64.0 ps chip, 33.6 ps in each lane (SS) | `scripts/targets` |
| fclk insertion and skew | 200 ps; 25 ps | 96.4 to 175.8 ps; 12.9 to 18.1 ps over each band's 42 capture flops | `scripts/targets` |
| per-lane capture | within 30 ps of the band median, window met | at most 22.2 ps (band 2 at SS); windows met at SS and FF, least slack 359.8 ps setup, 346.9 ps hold | `scripts/capture_report`, `runs/capture_report.rst` |
| scan shift through every chain | every chain | 10 of 10 on the final netlists | `scripts/scan_shift_check` |
| no control output unknown after reset, acq_data 0 | none | none in 541 cycles | `scripts/reset_x_check --acq-data-zero` |
| static IR drop | 1.0% lane, 1.5% top; 2.5% summed | lane 0.375% VDD, 0.342% VSS; top 1.343% VDD, 1.288% VSS; summed 1.72% and 1.63% | `signoff run` ir, `scripts/targets --only ir` |
| routing, DRC, LVS | clean | clean at both levels (DRC 258 rules, on the windows drawn) | `signoff run`, DRC windows of the ECO in `runs/release_1_2.rst` |
| slew, capacitance, fanout | within the kit's limits | met at both levels, 13 of 13 items each | `signoff run` electrical |

The same own scripts on release 1.1's databases in the same run:
`scripts/targets` 47 passed, 0 missed; flat timing passes in all four (func
SS setup +2.0 ps, hold +27.1 ps; func FF hold +7.7 ps; shift SS setup
+539.5 ps, hold +29.9 ps; shift FF hold +11.4 ps); capture at most 22.2 ps
from its band's median (band 2 at SS), windows met with at least 359.8 ps of
setup and 347.0 ps of hold; core_clk insertion 515.2 ps at SS and 333.2 ps at
FF, skew 64.0 ps on the chip and 33.6 ps in each lane at SS; lane
utilization 57.4%; top SLVT share 15.3%; summed IR drop 1.72% VDD and 1.63%
VSS; scan shift 10 of 10 chains; reset simulation with every control output
known (`runs/release_1_2.rst`).

## Open items and margins

`signoff/pending` lists nothing. Open:

- The top's flow gives one of two tops: its clock-tree stage's
  `optimize_mirroring` mirrors one of two chained clock buffers in one run and
  the other in another (`runs/release_1_2.rst`, Reproducibility of the top).
  A later release can fix the two buffers' orientation before that call, or
  leave the call out at the top; either gives a new top to sign off.

Weak points of release 1.2, each measured on its databases:

- The top that `make signoff` builds is one of two, and its margins depend on
  which: setup +2.02 ps and hold +11.40 ps on this release's (the runs of
  `aa8ed17` and `d75cde8`), +4.37 ps and +16.15 ps on the other (the run of
  `2d3b822`), against +19.2 ps and +14.8 ps at release 1.1 (the top moved
  into `build/` then). The setup given up since release 1.1 went to the
  fanout cap that mends the slew at FF (`runs/top_slew_fix.rst`). Both tops
  pass sign-off under the present configurations, before and after the ECO
  (the other top's ECO in the release runs on its databases,
  `runs/release_1_2.rst`). The lane rebuilds byte for byte.
- The top's setup, on the new lane views, which carry the lane's own derate,
  reaches lane `coef_data` inputs; the ECO's top stage swaps cells to SLVT
  until every such path has 3 ps (two swaps), so the top's worst path is
  again its own, +2.02 ps into `bfly_data[105]`. Flat timing of the same chip
  reads +2.0 ps on its worst path (`runs/view_derates.rst` measures the
  views). The top's 20 ps of setup into the lanes, kept by its repair stage
  for that derate, is what it took.
- The lane's setup has 3.1 ps to spare and its shift hold at FF 3.2 ps. The
  acq outputs now have 14.3 ps of setup against their 510 ps budget, where
  release 1.1 had 155.6 ps (`runs/lane_eco_1_2.rst`).
- DRC runs on a drawn fifth of the windows. Seeds chosen for the ECO checked
  every window that holds its changes: the lane's 19 (seeds 1, 3, 7, 10, 18
  and 29 and the default draw, in earlier runs on a lane ECO with the same
  database and change list), and the top's 102, two of them with the swapped
  cells (the default draw and seeds 44, 93, 59, 254, 955, 294, 406 and 30 on
  the top of the clean run of `aa8ed17`). The other windows
  of each die are checked only where some draw took them
  (`runs/release_1_2.rst`).
- Mutants: survivors at both levels, three of them new with the ECO, each
  with its reason in `doc/verification.rst`.
- `flow/eco/abstract.tcl` stops when a view's figure without derates differs
  from its own measurement. `scripts/eco_abstract_fault` plants that fault (it
  hands the step a view that already carries the derates) and passes only if
  the step refuses it; `make signoff` runs it after the ECO. In the clean run
  of `aa8ed17` it passed (236 s): the step stopped on `adc_frame` rise hold
  to `fclk` rise, 41.53 ps without derates against the view's 48.77 ps.

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout, and Python 3.11
with NumPy and pytest. The PDK is ASAP7 as installed with OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`); nothing of it is copied here.

The test command, which CI runs through `.ci/run`:

    bash scripts/ci

It runs the model and own checks (pytest), the bench, mutants, coverage and
design checks of both levels, the patched bench of release 1.2 at the top, the
lane's flow through global placement with its constraint checks, the early
sign-off runs of both levels, the floorplan check and the scan shift
simulation, in two tracks side by side (benches, and flow), the benches on a
third of `THREADS` (default 12) and the flow on the rest. On a clean clone of
commit 8152b45 with the machine otherwise idle it passed all 11 steps of that
time in 14 min 15 s. On a clean clone of commit adadd70, at THREADS=4 and the
lowest priority beside a `make signoff` run at 13 threads, it passed all 12 in
37 min 6 s. On a clean clone of commit 2d3b822, in the same way on
another machine of the kind, it passed all 12 in 34 min 47 s.

The flow is driven by make, one level at a time:

    make synth LEVEL=brc_lane        # also floorplan, gplace, place, cts, grt, droute, route, final
    make final LEVEL=brc_lane FINAL_FROM=5_2_droute   # final stage from the routed database, without the repair stage
    make abstract LEVEL=brc_lane     # LEF and one Liberty view per corner
    make brc-synth brc-place         # the top, with the lane's views; also brc-cts, brc-grt, brc-route, brc-final
    make brc-check                   # floorplan and scan targets
    make eco                         # release 1.2: the ECO on release 1.1's databases (eco-lane, eco-top)
    make signoff                     # release 1.1 and its ECO to GDS, the sign-off command with --record and the own checks (hours)
    make handoff                     # views, netlists, SPEF and SDC of both levels of release 1.2 into build/handoff (RELEASE=1.1 for 1.1)
    make handoff-pins handoff-capture   # pin-order tables in doc/integration.rst, runs/capture_report.rst

The repair stage after routing (`make route`) swaps cells between
threshold-voltage flavours only and leaves every wire as routed
(`runs/lane_eco.rst`). The functional ECO of release 1.2 places and routes
new cells instead (`runs/lane_eco_1_2.rst`). Own checks beside the flow:
`scripts/scan_shift_check`, `scripts/reset_x_check` (with `--acq-data-zero`
on the patched RTL), `scripts/flat_timing`, `scripts/targets`,
`scripts/capture_report`, `scripts/sync_cone_check build/brc_lane/6_final.v`
(the proof of the shift-mode hold exception at the synchronizers),
`scripts/eco_drc_windows` (which DRC windows hold the ECO's changes, and
which runs checked them) and `scripts/layout_picture.py` (the pictures in
`doc/images`).

Documents: `doc/specification.rst` (the design, its arithmetic, clocking and
floorplan), `doc/interface.rst` (ports, packets, registers and the outcome of
every request that can meet another), `doc/integration.rst` (floorplan,
budgets, flow), `doc/verification.rst` (testbench and mutants),
`doc/design_review.rst`. Run records are in `runs/`.
