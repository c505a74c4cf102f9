# baldock-brc

baldock-brc is the four-band harmonic-mixing recombiner of a sampling-downconverter
oscilloscope ASIC. It takes the four bands of one input channel, each sampled by
its own ADC pair at 750 MS/s, and rebuilds one 3 GS/s complex signal by
overlap-save convolution in the frequency domain: a 64-point FFT per band,
per-bin correction with the paired band's image term, a 4-point butterfly across
the bands and a 64-point inverse FFT per output phase. It is built in ASAP7 at
1.0625 GHz in two levels, the band lane partition `brc_lane` (placed four times)
and the top `brc`, with 18 SRAMs.

![placed top](doc/images/brc_placed.png)

The design is **not signed off**. Both levels are placed and have clock
trees; the lane is globally routed and in detailed routing, and the top has
been taken to detailed routing on the lane's clock-tree views. The full
sign-off runs, the hand-off views from the routed lane and the final top are
the next work.

RTL freeze: the RTL is frozen at commit `4f9db92`. Since then one line under
`rtl/` has changed: the bank assertion in `block_buffers` leaves out the edge
at time 0 (commit `3447370`, `runs/signoff_logic_preview.rst`); synthesis
ignores assertions, so no netlist changes. The floorplan fixes the die at 533.736 x 178.470 um
(95,256 um2) and the lane at 112.536 x 129.600 um (14,585 um2).

## Targets and results

Figures come from the runs named, at SS (0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty unless stated. Stage figures before extraction and
everything on the top that rests on lane views from its clock-tree stage are
estimates.

| target | required | measured | run |
|---|---|---|---|
| capacity | 3.718 GS/s | 3.7194 GS/s | bench `test=capacity` |
| bench runs | all pass | 9 of 9 | `signoff run signoff/brc.toml --only bench` |
| coverage, lines and branches | 90% | 99.4%, 98.5% (top); 3 of 3 items (lane) | `--only coverage` |
| mutants caught, all and control | 85%, 70% | 100%, 85% | `--only mutants` |
| lane cells (synthesis) | 60,000 (30,000 estimated) | 50,257 | `make synth`, `runs/lane_route.rst` |
| top cells (placed) | 26,000 (13,000 estimated) | 6,520 | `make brc-place` |
| lane setup and hold | met | -0.87 ps, +6.74 ps after its clock tree; -58.3 ps, -24.3 ps at global route | `runs/lane_route.rst` |
| top setup and hold | met | +0.43 ps, +8.42 ps after its clock tree (estimate) | `runs/top_clock_tree.rst` |
| lane utilization | 58% | 59.1% placed, 63.7% at global route (with taps) | stage reports |
| channels between lanes | at most 12 um | 11.88 um | `doc/integration.rst` |
| SLVT share | at most 32% | lane 8.5% (global route), top 9.2% (placed) | stage reports |
| core_clk insertion | at most 595 ps | lane registers 555 ps, top registers 554 to 604 ps (estimate) | `runs/top_clock_tree.rst` |
| core_clk skew | 100 ps, 80 ps in a lane | 28 ps in the lane (placement parasitics) | `runs/lane_route.rst` |
| fclk insertion and skew | 200 ps; 25 ps | 168 to 171 ps in the lane, 26 ps at the top (estimate) | `runs/lane_route.rst` |
| scan shift through every chain | every chain | 10 of 10 chains at their stitched length | `scripts/scan_shift_check` |
| no control output unknown after reset | none | none in 541 cycles | `scripts/reset_x_check` |
| setup and hold, both modes, SS and FF, flat | met | not run on routed databases | `scripts/flat_timing` |
| per-lane capture window | within 30 ps of the band median | not run on routed databases | `scripts/targets` |
| static IR drop | 2.5% per rail (1.0% lane, 1.5% top) | not run | |
| DRC, LVS | clean | not run | |

## Status

Closed: specification and interface, bit-exact model with its accuracy
figures, full-size RTL of both levels and its freeze, the testbench with nine
runs and coverage in CI, the four-state reset simulation, the scan shift
simulation with lockup latches where chains change clock tree, constraints
for both modes at both levels, the flow through global routing at both
levels, the top's own clock structure (lane trunk, register tree held back by
the lanes' internal latency, SRAM branches), the floorplan check, and the
scripts for flat timing and the remaining targets.

Open: the lane's detailed routing (its full-lane iterations took 39 to 47
minutes each; 13,020 violations after the first, 5 after the seventh), its
repair on extracted parasitics, GDS and hand-off views;
the top's route and GDS on those views (on the lane's clock-tree views its
route stayed at 9 M4 spacing violations); the full sign-off runs at both levels
with their pending list; flat timing and the target scripts on the routed
databases. The lane's utilization (63.7% at global route) is over its 58%
target, of which 3.2 points are 3,806 hold buffers on scan links between the
elastic buffer's row clocks.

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
each on half of `THREADS` (default 8).

The flow is driven by make, one level at a time:

    make synth LEVEL=brc_lane        # also floorplan, gplace, place, cts, route, final
    make abstract LEVEL=brc_lane     # LEF and one Liberty view per corner
    make brc-synth brc-place         # the top, with the lane's views; also brc-cts, brc-grt, brc-route, brc-final
    make brc-check                   # floorplan and scan targets
    make signoff                     # both levels to GDS, the sign-off command and the own checks (hours)

Documents: `doc/specification.rst` (the design, its arithmetic, clocking and
floorplan), `doc/interface.rst` (ports, packets, registers and the outcome of
every request that can meet another), `doc/integration.rst` (floorplan,
budgets, flow), `doc/verification.rst` (testbench and mutants),
`doc/design_review.rst`. Run records are in `runs/`.
