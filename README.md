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

The routed top of this pass with its four routed lanes (R0, R0, MY, MY), the
coefficient tables in the spine, the band buffer SRAMs along the south edge and
the hatched keep-out; cell outlines (fill included) and M3 and M4 drawn
(`scripts/layout_picture.py` on the final DEFs of both levels).

The design is **not signed off**. Both levels are routed, have a GDS and a
full `signoff run` on record (`runs/signoff_first_pass.rst`); neither passes,
and every miss stands in `signoff/pending` with its figure. The lane's
databases were written before the final stage kept the router's patches, the
top was routed on the lane's clock-tree views, and the repair stage after
routing was not run at either level: these three account for most of the
misses, and the next pass rebuilds from the committed flow.

RTL freeze: the RTL is frozen at commit `4f9db92`. Since then one line under
`rtl/` has changed: the bank assertion in `block_buffers` leaves out the edge
at time 0 (commit `3447370`, `runs/signoff_logic_preview.rst`); synthesis
ignores assertions, so no netlist changes. The floorplan fixes the die at 533.736 x 178.470 um
(95,256 um2) and the lane at 112.536 x 129.600 um (14,585 um2).

## Targets and results

Figures come from the runs named, at SS (0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty unless stated; the sign-off figures are from the runs
of `runs/signoff_first_pass.rst` (commits fd23364 and 8cf02f5 for the
databases). Figures on paths through the SRAMs rest on their typical-only
view, and top figures from the lane's clock-tree views are estimates.

| target | required | measured | run |
|---|---|---|---|
| capacity | 3.718 GS/s | 3.7194 GS/s | bench `test=capacity` |
| bench runs, RTL and gates | all pass | lane 14 of 14, top 17 of 17; gatesim 18 of 18 at both | `signoff run` (first pass) |
| coverage, lines and branches | 90% | 99.4%, 98.5% (top); 3 of 3 items at both | `signoff run` |
| mutants caught, all and control | 85%, 70% | 100%, 85% | `--only mutants` (CI) |
| equivalence, RTL match, crossings | pass | pass at both levels | `signoff run` |
| lane cells (synthesis) | 60,000 (30,000 estimated) | 50,257 | `runs/lane_route.rst` |
| top cells (final, without lanes) | 26,000 (13,000 estimated) | 7,918 | `runs/top_route.rst` |
| lane setup and hold, SS/FF | met | setup -57.1 ps (4 endpoints), hold -13.6 ps (56) | `signoff run` slack |
| top setup and hold, SS/FF | met | setup -7.5 ps (1), hold -10.2 ps (6, estimate) | `signoff run` slack |
| shift mode | met | lane setup -330 ps at the chain's first flop; hold -20.5 ps | `signoff run` slack |
| flat timing, both modes, SS and FF | met | func setup -59.6 ps, hold -14.6 ps; shift setup -441.6 ps, hold -80.5 ps | `scripts/flat_timing` |
| lane utilization | 58% | 63.7% with taps (final) | `scripts/targets` |
| channels between lanes | at most 12 um | 11.88 um | `doc/integration.rst` |
| SLVT share | at most 32% | lane 8.5%, top 12.2% (final) | `scripts/targets` |
| core_clk insertion | at most 595 ps | 601.6 ps at SS (top register), 368.7 ps at FF | `scripts/targets` |
| core_clk skew | 100 ps, 80 ps in a lane | 98.1 ps chip, 27.8 ps in each lane (SS) | `scripts/targets` |
| fclk insertion and skew | 200 ps; 25 ps | 168.3 to 195.2 ps; 12.6 to 18.5 ps over each band's 42 capture flops | `scripts/targets` |
| per-lane capture | within 30 ps of the band median, window met | spread at most 26.4 ps (band 1, SS); windows met at SS and FF | `scripts/targets` |
| scan shift through every chain | every chain | 10 of 10 on the final netlists | `scripts/scan_shift_check` |
| no control output unknown after reset | none | none in 541 cycles | `scripts/reset_x_check` |
| static IR drop | 1.0% lane, 1.5% top; 2.5% summed | lane passes (0.364%, 0.379%); top 11.2% VDD, 12.3% VSS; sum 11.52%, 12.72% | `signoff run` ir, `scripts/targets` |
| routing, DRC, LVS | clean | fail at both levels (missing patches; top shorts) | `signoff run` |

## Status

Closed: specification and interface, bit-exact model, full-size RTL of both
levels and its freeze, the testbench with coverage in CI, the four-state reset
simulation, scan with lockup latches and its shift simulation on the final
netlists, constraints for both modes at both levels, the clock-domain
crossings and inserted scan listed for sign-off, the flow to GDS at both
levels, the floorplan check, flat timing and target scripts.

Open, with the figures in `signoff/pending`:

- Final stage: the databases of this pass lack the router's patches (fixed in
  the flow, commit 7ec4009; not yet rerun at full size).
- Repair after routing: the repair stage's reroute started over on every net,
  so it was stopped; the lane's hold misses (scan links) and the top's wait
  for a repair that reroutes only what it touched.
- Top: to be built again on the routed lane's views (18 shorts at the lane pin
  bands), with stacked SRAMs two rows apart (9 M4 spacing faults); IR drop at
  the SRAMs (11 to 12%); lockup latch inputs unconstrained; scan-out slew.
- Lane: the read pointer's fan-out into the framer (-57.1 ps); the scan chain
  must not start on a falling-edge capture flop (shift -330 ps); utilization
  63.7% against 58%.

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

    make synth LEVEL=brc_lane        # also floorplan, gplace, place, cts, grt, droute, route, final
    make final LEVEL=brc_lane FINAL_FROM=5_2_droute   # final stage from the routed database, without the repair stage
    make abstract LEVEL=brc_lane     # LEF and one Liberty view per corner
    make brc-synth brc-place         # the top, with the lane's views; also brc-cts, brc-grt, brc-route, brc-final
    make brc-check                   # floorplan and scan targets
    make signoff                     # both levels to GDS, the sign-off command and the own checks (hours)

Documents: `doc/specification.rst` (the design, its arithmetic, clocking and
floorplan), `doc/interface.rst` (ports, packets, registers and the outcome of
every request that can meet another), `doc/integration.rst` (floorplan,
budgets, flow), `doc/verification.rst` (testbench and mutants),
`doc/design_review.rst`. Run records are in `runs/`.
