# baldock-brc

baldock-brc is the four-band harmonic-mixing recombiner of a sampling-downconverter
oscilloscope ASIC. It takes the four bands of one input channel, each sampled by
its own ADC pair at 750 MS/s, and rebuilds one 3 GS/s complex signal by
overlap-save convolution in the frequency domain: a 64-point FFT per band,
per-bin correction with the paired band's image term, a 4-point butterfly across
the bands and a 64-point inverse FFT per output phase. It is built in ASAP7 at
1.0625 GHz in two levels, the band lane partition `brc_lane` (placed four times)
and the top `brc`, with 18 SRAMs.

![routed top](doc/images/brc_routed_1_3.png)

The routed top of release 1.3, the signed-off release, with its four routed
lanes (R0, R0, MY, MY), cells coloured by unit, the coefficient tables in the
spine, the band buffer SRAMs along the south edge, the hatched keep-out and
the M7 straps (`scripts/layout_picture.py top` on the final DEFs of the clean
run of `65328ba`). Release 1.2's ECO top is drawn the same way in
`doc/images/brc_routed.png` (the clean run of `aa8ed17`).

**Release 1.3 is the signed-off release.** It mends four faults of the lane's
block flow that put wrong samples on `acqN_data` with `acqN_valid` high in
releases 1.1 and 1.2: a `block_start` that meets a flush in the framer (run
falling, or a band leaving by a swap, in the cycle of the start decision), a
block cut by a missed fclk period, a block delayed by an fclk stop shorter
than the down limit, and a stop that loses a whole block advance while
samples from before it still wait in `adc_rx` (`runs/release_1_3.rst`,
`doc/specification.rst`, Framing). It is one new layout of both levels, from
RTL that also holds release 1.2's `acq_data` change. The clean `make signoff
THREADS=13` of commit `65328ba`, the fourth layout, built both levels and
passed every own script (scan shift, reset simulation, flat timing in all four
mode and corner pairs, 47 of 47 targets, capture within 20.2 ps of each band's
median) and every sign-off item; its lane sign-off step failed only on a
pending row that had nothing left under it. With `signoff/pending` emptied
(commit `903238d`, which changes no input of either build), the sign-off
command on that run's databases gave SIGNOFF PASS for `brc_lane` and for
`brc` (`runs/release_1_3.rst`, Fourth layout). A second clean `make signoff
THREADS=13`, of commit `c58a8f1`, passed all 9 steps in 2 h 10 min, with
SIGNOFF PASS at both levels, and rebuilt both levels' final databases,
netlists and views byte for byte. The three layouts before it
and what they taught are in the same record.

| release | commit | what | status |
|---|---|---|---|
| 1.3 | `65328ba` (RTL and flow), `903238d` (sign-off configuration); HEAD adds records and documents only | the block-flow mend, one new layout | signed off: the clean `make signoff THREADS=13` of `65328ba` built both levels and passed every own script, and `signoff run` on its databases at `903238d` gave SIGNOFF PASS for `brc_lane` and `brc`; the clean `make signoff` of `c58a8f1` passed all 9 steps (`runs/release_1_3.rst`) |
| 1.2 | `1032897` (flow and sign-off configuration); built at `5c42b62` | release 1.1 with the acq_data ECO | signed off: the clean `make signoff THREADS=13` of commit `aa8ed17` passed all 19 steps, SIGNOFF PASS for `brc_lane`, `brc`, `brc_lane_eco` and `brc_eco` (`runs/release_1_2.rst`) |
| 1.1 | `567fda6` | the fourth pass | SIGNOFF PASS at both levels as the clean runs of `2d3b822` and `aa8ed17` rebuilt them (`runs/release_1_1.rst`, `runs/release_1_2.rst`) |
| 1.0 | `43b73f2` | the third pass | not signed off (`runs/release_1_0.rst`) |

No release has a tag in this repository: each is named by its commit.

`make signoff THREADS=13` builds the repository's RTL to GDS at both levels
and runs the sign-off command and the own scripts on it, in 9 steps. Steps
that don't depend on each other run side by side (`scripts/full_signoff`; each
track logs to `build/full_signoff`). On a clean clone of `65328ba` the lane
took 1 h 23 min with its sign-off and the top 43 min with its own; the whole
run took 2 h 9 min. Release 1.2 is built by `make signoff` at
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
the clean run of `4eb22ec`), and its fourth 53,261 in each lane and 11,521 at
the top (the sign-off runs on the databases of the clean run of `65328ba`).
The lane is nearly twice its estimate of 30,000: each lane holds 8,673 flops
in release 1.2, all of them scan flops, and the FFTs' and the correction's
arithmetic maps to many small ASAP7 cells (48,607 cells after synthesis in
release 1.1, 48,947 in release 1.3); the clock tree, hold buffers and timing
repair add another 4,500. The top stays under its estimate of 13,000; 2,400 of
its cells are hold buffers of its 20 ps margin.

## Targets and results

Figures are those of release 1.3, the signed-off release, at SS (0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty unless stated. The own
scripts' figures come from the clean `make signoff THREADS=13` run of commit
`65328ba`, the sign-off figures from `signoff run` at both levels on that
run's databases at commit `903238d` (`runs/release_1_3.rst`, Fourth layout).
Figures on paths through the SRAMs rest on their typical-only view and are
estimates. Release 1.2's figures are in `runs/release_1_2.rst`, release 1.1's
in `runs/release_1_1.rst` and the records it names.

| target | required | measured | run |
|---|---|---|---|
| capacity | 3.718 GS/s | 3.7194 GS/s | bench `test=capacity` in both sign-off runs |
| bench runs, RTL and gates | all pass | 12 of 12 runs at both levels; gate simulation 24 of 24 (synthesised and final netlists) at both | `signoff run` |
| acq_data 0 while acq_valid is low | every cycle of every run | met at both levels, RTL and gates | the bench's zero rule (`doc/verification.rst`) |
| coverage, lines and branches | 90% | lane 99.6%, 99.4%; top 99.7%, 98.9% | `signoff run` |
| mutants caught, all and control | 85%, 70% | lane 30 of 30 and 17 of 20, top 29 of 30 and 17 of 20 | `signoff run` (`doc/verification.rst`) |
| equivalence, RTL match, crossings | pass | pass at both levels | `signoff run` |
| lane cells (synthesis) | 60,000 (30,000 estimated) | 48,728 | `signoff run` |
| top cells (final, without lanes, SRAMs and taps) | 26,000 (13,000 estimated) | 11,521 | `signoff run` |
| lane setup and hold, SS/FF | met | setup +11.86 ps, hold +6.94 ps (func, FF), +9.07 ps (shift, FF) | lane `signoff run` slack |
| top setup and hold, SS/FF | met | setup +8.22 ps (`u_coef.output_table_reg` to `u_lane0/coef_data[11]`), hold +17.72 ps (func, FF), +16.30 ps (shift, FF) | top `signoff run` slack |
| flat timing, both modes, SS and FF | met | func SS setup +10.0 ps, hold +11.7 ps; func FF hold +2.2 ps; shift setup +556.2 ps and hold +30.4 ps at SS, hold +12.5 ps at FF | `scripts/flat_timing` |
| lane utilization | at most 58% (final) | 57.8% | `scripts/targets` |
| channels between lanes | at most 12 um | 11.88 um | `scripts/targets` |
| SLVT share | at most 32% | lane 15.9%, top 15.4% | `scripts/targets` |
| core_clk insertion | at most 595 ps | 524.1 ps at SS, 328.9 ps at FF | `scripts/targets` |
| core_clk skew | 100 ps, 80 ps in a lane | 67.8 ps chip, 32.5 ps in each lane (SS) | `scripts/targets` |
| fclk insertion and skew | 200 ps; 25 ps | 96.7 to 168.0 ps; 11.2 to 15.5 ps over each band's 42 capture flops | `scripts/targets` |
| per-lane capture | within 30 ps of the band median, window met | at most 20.2 ps (band 1 at SS); windows met at SS and FF, least slack 357.5 ps setup, 356.1 ps hold | `scripts/capture_report`, `runs/capture_report.rst` |
| scan shift through every chain | every chain | 10 of 10 on the final netlists | `scripts/scan_shift_check` |
| no control output unknown after reset, acq_data 0 | none | none in 541 cycles | `scripts/reset_x_check --acq-data-zero` |
| static IR drop | 1.0% lane, 1.5% top; 2.5% summed | lane 0.36% VDD, 0.335% VSS; top 1.343% VDD, 1.169% VSS; summed 1.70% and 1.50% | `signoff run` ir, `scripts/targets` |
| routing, DRC, LVS | clean | clean at both levels (DRC 258 rules on the default draw of windows: 36 of 156 in the lane, 195 of 972 at the top) | `signoff run` |
| slew, capacitance, fanout | within the kit's limits | met at both levels, 13 of 13 items each | `signoff run` electrical |

## Open items and margins

`signoff/pending` lists no row. Open:

- The top's flow gives one of two tops: its clock-tree stage's
  `optimize_mirroring` mirrors one of two chained clock buffers in one run and
  the other in another (`runs/release_1_2.rst`, Reproducibility of the top).
  A later release can fix the two buffers' orientation before that call, or
  leave the call out at the top; either gives a new top to sign off. Release
  1.3's top came out the same in both of its clean runs (`65328ba`,
  `c58a8f1`).
- DRC runs on a drawn part of the windows (the default draw: 36 of 156 in the
  lane, 195 of 972 at the top); the others are checked only where another
  draw takes them, and no other draw was run on release 1.3.

Margins of release 1.3, each from the runs above:

- The chip's flat func FF hold has 2.2 ps, from the input `cmd_data[5]` into
  the top's `coef_entry[229]_reg`, timed from the flat chip's mean core_clk
  arrival; the top's own sign-off, from its own reference register, reads at
  least +17.72 ps at func FF and +16.30 ps on that path in shift mode at FF.
- The lane's worst data slew at SS is 319.2 ps against 320 ps (`_54531_/A`),
  its func FF hold +6.94 ps, its setup +11.86 ps; the top's setup +8.22 ps.
- In the lane's repair the scan inputs are timed from fclk with one lead of
  90 ps, the SS figure, so FF is repaired against about 60 ps more than it
  needs; `scan_in[0]` keeps 4.64 ns of setup slack in shift mode, where the
  input takes half of the 10 ns shift cycle
  (`runs/release_1_3.rst`, Changes for the fourth layout).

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

It runs the model and own checks (pytest), the unit benches, the bench, mutants, coverage and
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
idle, `.ci/run` passed all 11 in 12 min 49 s. It has 12 steps from commit
`58ca0e0`, which adds the unit benches under `tests/unit` (step `unit`). On a
clean clone of commit `903238d`, with `HOME` empty, at THREADS=3 and the
lowest priority beside the sign-off runs at 13 threads, `.ci/run` passed all
12 in 39 min 28 s, and on `c58a8f1` in the same way in 37 min 8 s.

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
