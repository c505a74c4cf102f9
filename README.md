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

The routed top of the third pass with its four routed lanes (R0, R0, MY, MY),
cells coloured by unit, the coefficient tables in the spine, the band buffer
SRAMs along the south edge, the hatched keep-out and the M7 straps
(`scripts/layout_picture.py top` on the final DEFs of both levels).

**Release 1.0 is not signed off.** The lane `brc_lane` is: its sign-off run
gives SIGNOFF PASS (`runs/lane_third_pass.rst`). The top `brc`, built on that
lane's final views, is routed, and its sign-off run gives SIGNOFF OPEN
(`runs/top_third_pass.rst`): a setup miss of 5.96 ps, slew on one net and 18
routing faults. These, the lane's utilization, flat timing and one band's
capture spread stand in `signoff/pending` and under Open below. The databases
of both levels were built with the flow of commit `9df78b5` (the lane at
`00ea4c6`, whose stage commands are the same) from the RTL frozen at commit
`4f9db92`, with two later RTL changes, each made for a report:

| change | commit | reason |
|---|---|---|
| the bank assertion in `block_buffers` leaves out the edge at time 0 | `3447370` | it fired before reset had acted (`runs/signoff_logic_preview.rst`); synthesis ignores assertions |
| the elastic buffer picks its read row by a one-hot register beside the read pointer | `52abbf8` | the pointer's fan-out to 64 rows set the lane's worst path, -57.1 ps at sign-off (`runs/signoff_first_pass.rst`); bench, equivalence and gate simulation again in every later sign-off run |

The floorplan fixes the die at 533.736 x 178.470 um (95,256 um2) and the lane
at 112.536 x 129.600 um (14,585 um2); both stand as goals in the locked limits.

Placed instances: the third pass places 231,932 instances without fill and
decap, four lanes of 54,896 (53,004 cells and 1,892 taps), 9,146 cells
and 3,184 taps at the top and the 18 SRAMs, against an estimate of 133,000.
The lane is nearly twice its estimate of 30,000: each lane holds 8,673 flops,
all of them scan flops, and the FFTs' and the correction's arithmetic maps
to many small ASAP7 cells (48,607 cells after synthesis); the clock tree,
hold buffers and timing repair add another 4,400. The top stays under its
estimate of 13,000.

## Targets and results

Figures come from the runs named, at SS (0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty unless stated. Sign-off figures are those of the
third pass (`runs/lane_third_pass.rst`, `runs/top_third_pass.rst`). Figures
on paths through the SRAMs rest on their typical-only view and are
estimates.

| target | required | measured | run |
|---|---|---|---|
| capacity | 3.718 GS/s | 3.7194 GS/s | bench `test=capacity` in both sign-off runs |
| bench runs, RTL and gates | all pass | lane 15 of 15, top 18 of 18; gate simulation 20 of 20 at both | `signoff run` (third pass) |
| coverage, lines and branches | 90% | lane 99.1%, 98.7%; top 99.4%, 98.5% | `signoff run` |
| mutants caught, all and control | 85%, 70% | lane 30 of 30 and 18 of 20, top 29 of 30 and 18 of 20 | `--only bench,mutants` with the sweep run (`doc/verification.rst`) |
| equivalence, RTL match, crossings | pass | pass at both levels | `signoff run` |
| lane cells (synthesis) | 60,000 (30,000 estimated) | 48,607 | `runs/lane_third_pass.rst` |
| top cells (final, without lanes, SRAMs and taps) | 26,000 (13,000 estimated) | 9,146 | `runs/top_third_pass.rst` |
| lane setup and hold, SS/FF | met | setup +0.78 ps, hold +5.2 ps (func), +0.19 ps (shift) | lane `signoff run` slack |
| top setup and hold, SS/FF | met | setup -5.96 ps (1 of 3,177 endpoints), hold +4.9 ps | top `signoff run` slack |
| flat timing, both modes, SS and FF | met | func SS setup -99.4 ps (30), hold -3.0 ps (1); func FF hold -2.5 ps (12); shift met | `scripts/flat_timing` |
| lane utilization | at most 58% (final) | 58.6%; 57.5% at global route in the third attempt's trial | `scripts/targets`, `runs/lane_utilization_attempt3.rst` |
| channels between lanes | at most 12 um | 11.88 um | `scripts/targets` |
| SLVT share | at most 32% | lane 16.4%, top 19.5% | `scripts/targets` |
| core_clk insertion | at most 595 ps | 545.4 ps at SS, 344.9 ps at FF | `scripts/targets` |
| core_clk skew | 100 ps, 80 ps in a lane | 60.7 ps chip, 28.3 ps in each lane (SS) | `scripts/targets` |
| fclk insertion and skew | 200 ps; 25 ps | 154.1 to 185.0 ps; 14.7 to 19.6 ps over each band's 42 capture flops | `scripts/targets` |
| per-lane capture | within 30 ps of the band median, window met | band 1 spreads 30.2 ps at SS, the rest at most 21.0 ps; windows met at SS and FF | `make handoff-capture`, `runs/capture_report.rst` |
| scan shift through every chain | every chain | 10 of 10 on the final netlists | `scripts/scan_shift_check` |
| no control output unknown after reset | none | none in 541 cycles | `scripts/reset_x_check` |
| static IR drop | 1.0% lane, 1.5% top; 2.5% summed | lane 0.333% VDD, 0.351% VSS; top 1.343% VDD, 1.340% VSS; summed 1.68% and 1.69% | `signoff run` ir, `scripts/targets --only ir` |
| routing, DRC, LVS | clean | lane clean; top LVS clean, 18 M5 routing faults at the lanes' north pins, DRC clean (258 rules) | `signoff run` |

## Open

Each item stands in `signoff/pending` with its figure; the run records
give the cause.

- Top setup: -5.96 ps at `bfly_data[141]_reg`, which the top's scan chain
  joins to lane 3's lockup latch in the north margin, so placement put it
  250 um from the butterfly (`runs/top_third_pass.rst`). The chain order at
  the top must keep scan from moving a functional register.
- Top slew: 56 pins over 320 ps, 50 of them on one butterfly net of 108
  pins behind one BUFx10, judged under the limit at global route. The repair
  after routing swaps flavours only.
- Top routing: 18 M5 faults where the top's wires end at the lanes'
  north-edge pins; detailed routing kept them from its sixth iteration on.
- Flat timing: func SS setup -99.4 ps on the table select into lane 3's
  coefficient registers (200 um of wire into three hold buffers at the
  lane's port, which the lane's views read as met), hold -3.0 ps at SS and
  -2.5 ps at FF.
- Lane utilization: 58.6% against 58% after three attempts; the third
  (XOR2 and XNOR2 of drive xp5) reads 57.5% at global route in a trial that
  is not yet routed (`runs/lane_utilization_attempt3.rst`).
- Per-lane capture: band 1 spreads 30.2 ps at SS against 30 ps.
- Mutants: three survivors at the top and two in the lane, each with its
  reason in `doc/verification.rst`.
- The top's sign-off run gives SIGNOFF OPEN (26 passed; open: routing,
  slack, electrical), and its release run SIGNOFF FAIL on the same three
  (`runs/release_1_0.rst`).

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
On a clean clone of commit 8152b45 with the machine otherwise idle it passed
all 11 steps in 14 min 15 s.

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
