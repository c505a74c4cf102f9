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

The routed top of the first pass with its four routed lanes (R0, R0, MY, MY),
cells coloured by unit, the coefficient tables in the spine, the band buffer
SRAMs along the south edge, the hatched keep-out and the M7 straps
(`scripts/layout_picture.py top` on the final DEFs of both levels, fill and
decap left out).

The design is **not signed off**. The first pass is routed at both levels,
has a GDS and a full `signoff run` on record (`runs/signoff_first_pass.rst`);
neither level passed. The second pass rebuilds the lane with the fixes that
sign-off called for and has routed it (`runs/lane_second_pass.rst`); the top
is to be built again on that lane's views. Every
open item stands in `signoff/pending` with its figure.

RTL freeze: the RTL is frozen at commit `4f9db92`. Two changes under `rtl/`
have been made since, each for a report:

| change | commit | reason |
|---|---|---|
| the bank assertion in `block_buffers` leaves out the edge at time 0 | `3447370` | it fired before reset had acted (`runs/signoff_logic_preview.rst`); synthesis ignores assertions |
| the elastic buffer picks its read row by a one-hot register beside the read pointer | `52abbf8` | the pointer's fan-out to 64 rows set the lane's worst path, -57.1 ps at sign-off (`runs/signoff_first_pass.rst`); bench 14 of 14 and 17 of 17 again, gate simulation 18 of 18 on the new synthesis |

The floorplan fixes the die at 533.736 x 178.470 um (95,256 um2) and the lane
at 112.536 x 129.600 um (14,585 um2); both stand as goals in the locked limits.

Placed instances: the first pass places 266,170 instances without fill and
decap, four lanes of 63,769 (61,877 cells and 1,892 taps), 7,896 cells and
3,180 taps at the top and the 18 SRAMs, against an estimate of 133,000. The
lane is twice its estimate of 30,000: each lane holds 8,600 scan flops, and
the FFTs' and the correction's arithmetic maps to many small ASAP7 cells
(50,257 cells at the first synthesis); the clock tree, the hold buffers and
the timing repair add another 11,600. The top stays under its estimate of
13,000.

## Targets and results

Figures come from the runs named, at SS (0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty unless stated; the sign-off figures are from the runs
of `runs/signoff_first_pass.rst` (commits fd23364 and 8cf02f5 for the
databases). Figures on paths through the SRAMs rest on their typical-only
view, and top figures from the lane's clock-tree views are estimates.

| target | required | measured | run |
|---|---|---|---|
| capacity | 3.718 GS/s | 3.7194 GS/s | bench `test=capacity` |
| bench runs, RTL and gates | all pass | lane 14 of 14, top 17 of 17; gatesim 18 of 18 at both | `signoff run` (first pass), bench again at `52abbf8` |
| coverage, lines and branches | 90% | 99.4%, 98.5% (top); 3 of 3 items at both | `signoff run` |
| mutants caught, all and control | 85%, 70% | lane 30 of 30 and 17 of 20, top 29 of 30 and 18 of 20 | `--only bench,mutants` at `ab1a7fa` (`doc/verification.rst`) |
| equivalence, RTL match, crossings | pass | pass at both levels (first pass); crossings 6 of 6 at `52abbf8` | `signoff run` |
| lane cells (synthesis) | 60,000 (30,000 estimated) | 50,257 (first pass) | `runs/lane_route.rst` |
| top cells (final, without lanes) | 26,000 (13,000 estimated) | 7,918 | `runs/top_route.rst` |
| lane setup and hold, SS/FF | met | setup -57.1 ps (4 endpoints), hold -13.6 ps (56) (first pass) | `signoff run` slack |
| top setup and hold, SS/FF | met | setup -7.5 ps (1), hold -10.2 ps (6, estimate) | `signoff run` slack |
| shift mode | met | lane setup -330 ps at the chain's first flop; hold -20.5 ps (first pass) | `signoff run` slack |
| flat timing, both modes, SS and FF | met | func setup -59.6 ps, hold -14.6 ps; shift setup -441.6 ps, hold -80.5 ps | `scripts/flat_timing` |
| lane utilization | at most 58% (final) | 63.7% (first pass), 61.9% at the second pass's global route | `scripts/targets`, `runs/lane_second_pass.rst` |
| channels between lanes | at most 12 um | 11.88 um | `doc/integration.rst` |
| SLVT share | at most 32% | lane 8.5%, top 12.2% (final) | `scripts/targets` |
| core_clk insertion | at most 595 ps | 601.6 ps at SS (top register), 368.7 ps at FF | `scripts/targets` |
| core_clk skew | 100 ps, 80 ps in a lane | 98.1 ps chip, 27.8 ps in each lane (SS) | `scripts/targets` |
| fclk insertion and skew | 200 ps; 25 ps | 168.3 to 195.2 ps; 12.6 to 18.5 ps over each band's 42 capture flops | `scripts/targets` |
| per-lane capture | within 30 ps of the band median, window met | spread at most 26.4 ps (band 1, SS); windows met at SS and FF (estimate, clock-tree lane views) | `scripts/capture_report`, `runs/capture_report.rst` |
| scan shift through every chain | every chain | 10 of 10 on the final netlists (first pass); 10 of 10 on the second pass's placed lane | `scripts/scan_shift_check` |
| no control output unknown after reset | none | none in 541 cycles | `scripts/reset_x_check` |
| static IR drop | 1.0% lane, 1.5% top; 2.5% summed | lane passes (0.364%, 0.379%); top 11.2% VDD, 12.3% VSS; sum 11.52%, 12.72% | `signoff run` ir, `scripts/targets` |
| routing, DRC, LVS | clean | fail at both levels (missing patches; top shorts) (first pass) | `signoff run` |

## Status

Closed: specification and interface, bit-exact model, full-size RTL of both
levels and its freeze, the testbench with coverage in CI, the four-state reset
simulation, scan with lockup latches and its shift simulation, constraints for
both modes at both levels with a proof script for the shift-mode exception at
the synchronizers (`scripts/sync_cone_check`), the clock-domain crossings and
inserted scan listed for sign-off, the flow to GDS at both levels with a
repair stage after routing, the floorplan check, flat timing, target scripts,
hand-off views (`make handoff`), pin-order tables and the per-lane capture
report (`doc/integration.rst`).

Open, with the figures in `signoff/pending`:

- The second pass of the lane is routed with no violation
  (`runs/lane_second_pass.rst`); its repair stage, final stage, views and
  sign-off run follow, then the top on its views.
- Lane utilization: 61.9% at global route against 58% at the final stage;
  the one-hot read select and the scan order took 1.8 points off the first
  pass, and the rest is listed (`runs/lane_second_pass.rst`).
- Lane detailed routing takes 2 h 43 min on 13 threads, mostly M2
  end-of-line faults at pin access in its first iterations, also with the
  cells spread over the whole core.
- Top: IR drop at the SRAMs (11 to 12%) is not yet mended. The scan-out
  strip, test_mode's buffers, the lockup latches' clock and the budgeted
  core_clk trunk are in the flow (insertion 510.9 ps at the clock-tree stage,
  an estimate, `runs/top_test_and_trunk.rst`), but the top has not been
  routed with them; the latches' inputs in shift mode still need a lane arc,
  and the butterfly inputs miss setup by 27.9 ps at the tree.
- Mutants: three survivors at each level, two of them equivalent with the
  reason given (`doc/verification.rst`).

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout, and Python 3.11
with NumPy and pytest. The PDK is ASAP7 as installed with OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`); nothing of it is copied here.

The test command, which CI runs through `.ci/run`:

    bash scripts/ci

It runs the model and own checks (pytest), the bench, mutants, coverage and
design checks of both levels, the lane's flow through global placement with its
constraint checks, the early sign-off runs of both levels, the floorplan check
and the scan shift simulation, in two tracks side by side (benches, and flow),
the benches on a third of `THREADS` (default 12) and the flow on the rest.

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
(`runs/lane_eco.rst`). Own checks beside the flow: `scripts/scan_shift_check`,
`scripts/reset_x_check`, `scripts/flat_timing`, `scripts/targets`,
`scripts/sync_cone_check build/brc_lane/6_final.v` (the proof of the
shift-mode hold exception at the synchronizers) and
`scripts/layout_picture.py` (the pictures in `doc/images`).

Documents: `doc/specification.rst` (the design, its arithmetic, clocking and
floorplan), `doc/interface.rst` (ports, packets, registers and the outcome of
every request that can meet another), `doc/integration.rst` (floorplan,
budgets, flow), `doc/verification.rst` (testbench and mutants),
`doc/design_review.rst`. Run records are in `runs/`.
