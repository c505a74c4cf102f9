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

The routed top of release 1.2, the signed-off release, with its four routed
lanes (R0, R0, MY, MY), cells coloured by unit, the coefficient tables in the
spine, the band buffer SRAMs along the south edge, the hatched keep-out and
the M7 straps (`scripts/layout_picture.py top` on the final DEFs of the ECO's
top and lane from the clean run of `aa8ed17`). Release 1.3's third layout is
drawn the same way in `doc/images/brc_routed_1_3.png` (the final DEFs of the
clean run of `5822602`).

**Release 1.2 is the signed-off release. The repository holds release 1.3,
which is not signed off.** Release 1.3 mends four faults of the lane's block
flow that put wrong samples on `acqN_data` with `acqN_valid` high in releases
1.1 and 1.2: a `block_start` that meets a flush in the framer (run falling, or
a band leaving by a swap, in the cycle of the start decision), a block cut by
a missed fclk period, a block delayed by an fclk stop shorter than the down
limit, and a stop that loses a whole block advance while samples from before
it still wait in `adc_rx` (`runs/release_1_3.rst`, `doc/specification.rst`,
Framing). It is one new layout of both levels, from RTL that also holds
release 1.2's `acq_data` change. The clean `make signoff THREADS=13` of commit
`5822602`, the third layout, passed every own script (scan shift, reset
simulation, flat timing in all four mode and corner pairs, 47 of 47 targets,
capture within 26.2 ps of each band's median) and every sign-off check at both levels but one: the
lane's shift-mode hold from `scan_in[0]` into its chain's first flop on row 0
of the elastic buffer (-51.97 ps at SS), and with it the top's `levels`. Both
stand in `signoff/pending`. The two layouts before it (`4eb22ec`, `2665d82`)
and what they taught are in the same record.

| release | commit | what | status |
|---|---|---|---|
| 1.3 | `5822602` (RTL, flow and sign-off configuration); HEAD adds records only | the block-flow mend, one new layout | not signed off: the clean run of `5822602` misses one endpoint of the lane's shift-mode hold (`signoff/pending`, `runs/release_1_3.rst`) |
| 1.2 | `1032897` (flow and sign-off configuration); built at `5c42b62` | release 1.1 with the acq_data ECO | signed off: the clean `make signoff THREADS=13` of commit `aa8ed17` passed all 19 steps, SIGNOFF PASS for `brc_lane`, `brc`, `brc_lane_eco` and `brc_eco` (`runs/release_1_2.rst`) |
| 1.1 | `567fda6` | the fourth pass | SIGNOFF PASS at both levels as the clean runs of `2d3b822` and `aa8ed17` rebuilt them (`runs/release_1_1.rst`, `runs/release_1_2.rst`) |
| 1.0 | `43b73f2` | the third pass | not signed off (`runs/release_1_0.rst`) |

No release has a tag in this repository: each is named by its commit.

`make signoff THREADS=13` builds the repository's RTL to GDS at both levels
and runs the sign-off command and the own scripts on it, in 9 steps. Steps
that don't depend on each other run side by side (`scripts/full_signoff`; each
track logs to `build/full_signoff`). On a clean clone of `5822602` the lane
took 1 h 19 min with its sign-off and the top 48 min with its own. Release 1.2 is built by `make signoff` at
commit `5c42b62`, which builds release 1.1 and then its ECO in 19 steps. The
ECO flow of release 1.2 is kept in the tree but is no part of the build or of
CI: `eco/`, `flow/eco.mk` (which the Makefile no longer includes),
`flow/eco/`, `signoff/brc_lane_eco.toml`, `signoff/brc_eco.toml`,
`designs/brc_lane_eco.json`, `designs/brc_eco.json`, `scripts/eco_*` and
their tests `tests/test_eco_scripts.py` and `tests/test_eco_drc_windows.py`.
They run at commit `5c42b62`.

The RTL is the one frozen at commit `4f9db92`, with these changes, each made
for a report:

| change | commit | reason |
|---|---|---|
| the bank assertion in `block_buffers` leaves out the edge at time 0 | `3447370` | it fired before reset had acted (`runs/signoff_logic_preview.rst`); synthesis ignores assertions |
| the elastic buffer picks its read row by a one-hot register beside the read pointer | `52abbf8` | the pointer's fan-out to 64 rows set the lane's worst path, -57.1 ps at sign-off (`runs/signoff_first_pass.rst`) |
| `end_discard` gates its output register with `acq_valid` | release 1.2 as an ECO patch, in `rtl/` from `4eb22ec` | `acq_data` reads 0 while not valid (`doc/interface.rst`) |
| the framer streams a started block whole, makes a block ready only with the following marker's sample buffered, and drops a block that a gap in the words made late | `4eb22ec` | wrong blocks output as valid (`runs/release_1_3.rst`) |
| the framer counts the four samples still in `adc_rx` at a stop as late | `f86ac78` | a stop that lost a whole block advance let them into a valid block (`runs/release_1_3.rst`) |

The floorplan fixes the die at 533.736 x 178.470 um (95,256 um2) and the lane
at 112.536 x 129.600 um (14,585 um2); both stand as goals in the locked limits.

Placed instances: release 1.2 places 234,813 instances without fill and
decap, four lanes of 55,031 (53,139 cells and 1,892 taps), 11,487 cells
and 3,184 taps at the top and the 18 SRAMs, against an estimate of 133,000
(the final DEFs of the clean run of `aa8ed17`). Release 1.3's first layout
places 53,353 cells in each lane and 11,550 at the top (`scripts/targets` in
the clean run of `4eb22ec`).
The lane is nearly twice its estimate of 30,000: each lane holds 8,673 flops
in release 1.2, all of them scan flops, and the FFTs' and the correction's
arithmetic maps to many small ASAP7 cells (48,607 cells after synthesis in
release 1.1, 48,947 in release 1.3); the clock tree, hold buffers and timing
repair add another 4,500. The top stays under its estimate of 13,000; 2,400 of
its cells are hold buffers of its 20 ps margin.

## Targets and results

Figures are those of release 1.2, the signed-off release, from the runs
named, at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty unless
stated. Sign-off and own script figures come from the clean `make signoff
THREADS=13` run of commit `aa8ed17` (`runs/release_1_2.rst`), on the ECO's
databases where both releases have the figure. Release 1.2 has the bench of
its own commit, with eleven runs, and not the runs `meets` and the new parts
of `faults`, which its framer fails. Figures on paths through the SRAMs rest
on their typical-only view and are estimates. Release 1.1's figures are in
`runs/release_1_1.rst` and the records it names, and those of release 1.3's
first layout in `runs/release_1_3.rst`.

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

`signoff/pending` lists the lane's shift-mode hold at `scan_in[0]` and the
top's `levels`. Open:

- Release 1.3 is not signed off (`runs/release_1_3.rst`, Third layout). In
  shift mode the lane's fclk side runs about 35 ps later than in functional
  mode, through three delay cells ahead of the adc clock mux's scan_clk input
  that mend the rows' hold into the framer's queue. Chain 0 begins on row 0,
  and its `scan_in[0]` path is a core_clk to fclk crossing without hold in
  the functional constraints that the repair reads, so nothing pads it. The
  repair must time the scan inputs against fclk too, or the chain must begin
  on a core_clk register; then one more clean `make signoff`.
- The lane's clock slew at TT passed with 0.68 ps to spare (59.32 ps on a
  lockup latch that hangs on a row clone's net).
- The top's flow gives one of two tops: its clock-tree stage's
  `optimize_mirroring` mirrors one of two chained clock buffers in one run and
  the other in another (`runs/release_1_2.rst`, Reproducibility of the top).
  A later release can fix the two buffers' orientation before that call, or
  leave the call out at the top; either gives a new top to sign off.

Weak points of release 1.2, each measured on its databases:

- Its framer outputs wrong blocks as valid when a start meets a flush, and
  after a missed fclk period or a short fclk stop; the runs `meets` and
  `faults` of the present bench fail on it (`runs/release_1_3.rst`, Tests).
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
  with its reason in `doc/verification.rst` at commit `5c42b62`.
- `flow/common/abstract_derates.tcl` (at `5c42b62`, `flow/eco/abstract.tcl`) stops when a view's figure without derates differs
  from its own measurement. `scripts/eco_abstract_fault` plants that fault (it
  hands the step a view that already carries the derates) and passes only if
  the step refuses it; `make signoff` at `5c42b62` runs it after the ECO. In the clean run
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
design checks of both levels, the lane's flow through global placement with
its constraint checks, the early sign-off runs of the lane on its placed
database and of the top on its placed database, the floorplan check and the
scan shift simulation, in two tracks side by side (benches, and flow), the benches on a
third of `THREADS` (default 12) and the flow on the rest. On a clean clone of
commit 8152b45 with the machine otherwise idle it passed all 11 steps of that
time in 14 min 15 s. On a clean clone of commit adadd70, at THREADS=4 and the
lowest priority beside a `make signoff` run at 13 threads, it passed all 12 in
37 min 6 s. On a clean clone of commit 2d3b822, in the same way on
another machine of the kind, it passed all 12 in 34 min 47 s. It has 11
steps from commit `4eb22ec`, which leaves out release 1.2's patched bench. On
a clean clone of commit `02ff02d`, with `HOME` empty and the machine otherwise
idle, `.ci/run` passed all 11 in 12 min 49 s.

The flow is driven by make, one level at a time:

    make synth LEVEL=brc_lane        # also floorplan, gplace, place, cts, grt, droute, route, final
    make final LEVEL=brc_lane FINAL_FROM=5_2_droute   # final stage from the routed database, without the repair stage
    make abstract LEVEL=brc_lane     # LEF and one Liberty view per corner
    make brc-synth brc-place         # the top, with the lane's views; also brc-cts, brc-grt, brc-route, brc-final
    make brc-check                   # floorplan and scan targets
    make signoff                     # both levels to GDS, the sign-off command with --record and the own checks (hours)
    make handoff                     # views, netlists, SPEF and SDC of both levels into build/handoff
    make handoff-pins handoff-capture   # pin-order tables in doc/integration.rst, runs/capture_report.rst

The repair stage after routing (`make route`) swaps cells between
threshold-voltage flavours only and leaves every wire as routed
(`runs/lane_eco.rst`). The functional ECO of release 1.2 placed and routed
new cells instead (`runs/lane_eco_1_2.rst`, at commit `5c42b62`). Own checks
beside the flow: `scripts/scan_shift_check`, `scripts/reset_x_check` (with
`--acq-data-zero`), `scripts/flat_timing` (which reads the crossing bound of
the lanes from `constraints/brc.func.sdc`), `scripts/targets`,
`scripts/capture_report`, `scripts/sync_cone_check build/brc_lane/6_final.v`
(the proof of the shift-mode hold exception at the synchronizers),
`scripts/eco_drc_windows` (which DRC windows hold release 1.2's ECO changes,
and which runs checked them, at commit `5c42b62`) and
`scripts/layout_picture.py` (the pictures in
`doc/images`).

Documents: `doc/specification.rst` (the design, its arithmetic, clocking and
floorplan), `doc/interface.rst` (ports, packets, registers and the outcome of
every request that can meet another), `doc/integration.rst` (floorplan,
budgets, flow), `doc/verification.rst` (testbench and mutants),
`doc/design_review.rst`. Run records are in `runs/`.
