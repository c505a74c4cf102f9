Derates in the lane's views
===========================

The lane's timing views (``brc_lane_{SS,FF,TT}.lib``) are written by
``flow/common/abstract.tcl`` with ``write_timing_model``, one corner a
session, from the release database (``6_final.odb`` and ``6_final.spef`` of
release 1.1) under ``constraints/brc_lane.func.sdc``. That SDC sets 5% of
on-chip variation (``set_timing_derate -early 0.95`` and ``-late 1.05``).
Flat timing of release 1.1 reads the path from ``u_coef.output_table_reg``
into lane 3's ``coef_data[63]`` at +3.44 ps (func SS), where the top's timing
on the views reads +20.21 ps (``build/brc/reports/6_final_timing.txt``), a
gap of 16.8 ps.

Views with and without the derates
----------------------------------

The SS and FF views were written again in a scratch build folder, once as
the flow writes them and once from a copy of the script that replaces the
SDC's derates after ``read_constraints`` (``unset_timing_derate``, then
1.0 and 1.0). An SS view with 0.5 early and 1.5 late was written as well.
Every one of these files is byte-identical to the release view of its
corner, so no figure of a view moves with the derates (difference 0.00 at
every table point, outputs and inputs alike). The SS and FF views differ as
expected: ``corr_data[0]`` rises 385.91 ps after the clock at SS and
223.78 ps at FF (1.44 fF).

``write_timing_model`` moves the derating factors aside while it times the
arcs (``Sdc::moveDeratingFactors`` in OpenSTA's ``MakeTimingModel.cc``) and
restores them after, so the setup and hold figures at the data inputs are
those of the lane's nominal delays. The parent's own derates do not reach
them either, since a derate without ``-cell_check`` leaves check arcs alone:
the top's report uses the view's setup figure unchanged (``library setup
time 101.3`` at ``u_lane3/coef_data[57]``, the view's -101.31 ps). The
clock-to-output arcs are scaled by the parent's derate like any cell arc
(``u_lane3/bin_addr[5]`` 211.8 ps at FF in the top's hold report, 0.95 of
the view's table value at that load), so they need nothing more.

Path behind coef_data
---------------------

In the lane alone at SS, from ``coef_data[57]`` (fall, input delay 0) to
``u_bin_correct.coef_q[57]_reg``, four buffers inside the lane:

======================================= ============ =============
item (ps)                               SDC derates  no derate
======================================= ============ =============
data at D, late                         125.35       119.39
capture clock latency, early            227.93       239.93
library setup time                      19.23        19.23
setup figure (data - clock + setup)     -83.35       -101.31
capture clock latency, late (hold)      266.42       253.73
data at D, early (hold)                 110.77       116.60
hold figure (clock - data + hold)       159.54       141.03
======================================= ============ =============

The view holds -101.31 ps and 141.03 ps, the figures without derates. The
derates add 5% of the data delay and 5% of the lane's own clock latency,
18.0 ps of setup and 18.5 ps of hold on this input.

Views that carry the derates
----------------------------

``flow/eco/abstract.tcl`` runs after ``flow/common/abstract.tcl`` for the
same corner and changes only the setup and hold figures of that view. It
launches every input at time zero on the clock of its arcs (both edges),
takes from each path end the margin that ``write_timing_model`` takes (data
delay, less the capture clock's latency, plus the check), with the SDC's
derates and without them. It stops unless every figure without derates
matches the view within 0.01 ps, then adds the difference. It ran 8 min a
corner on one thread:

.. code-block:: text

   abstract: derates on 883 setup and hold figures of brc_lane_SS.lib, largest +121.73 ps (scan_en rise setup)
   abstract: derates on 883 setup and hold figures of brc_lane_FF.lib, largest +69.23 ps (scan_en fall setup)

All 883 figures matched the release views without derates before they were
moved. On the data inputs (ps):

================ ======== ============== ======== ======== ======== ======== ======== ========
pin              data     arc            SS view  SS new   SS diff  FF view  FF new   FF diff
================ ======== ============== ======== ======== ======== ======== ======== ========
coef_data[57]    fall     setup          -101.31  -83.34   +17.97   -86.40   -75.94   +10.46
coef_data[57]    fall     hold           141.03   159.54   +18.52   109.32   120.06   +10.74
coef_data[63]    fall     setup          -86.20   -66.49   +19.71   -81.62   -70.29   +11.34
coef_data[63]    fall     hold           127.66   147.94   +20.29   105.39   117.01   +11.63
own_data[0]      fall     setup          -96.32   -76.98   +19.34   -87.42   -76.23   +11.18
own_data[0]      fall     hold           137.92   157.85   +19.93   111.31   122.80   +11.49
bfly_data[0]     fall     setup          -92.90   -74.47   +18.43   -84.59   -73.74   +10.84
bfly_data[0]     fall     hold           133.40   152.40   +19.00   107.81   118.96   +11.15
adc_data[0]      rise     setup (fclk ^) -20.14   -13.32   +6.82    -23.76   -19.49   +4.28
scan_in[0]       rise     setup          -133.44  -120.50  +12.94   -92.86   -84.94   +7.92
================ ======== ============== ======== ======== ======== ======== ======== ========

Over all bits, the derates add 17.3 to 20.9 ps of setup and 17.9 to 21.5 ps
of hold at SS on coef_data, own_data, pair_data and bfly_data, 10.3 to
12.3 ps at FF, and 6.6 to 8.7 ps at SS on the ADC inputs, whose clock path
inside the lane is short. scan_en, which reaches every scan flop, takes up
to +121.7 ps of setup at SS.

The clock-to-output tables are the same with and without derates and are
left as they are:

================ ===================== ======== ======== ======== ========
pin              arc                   SS 1.44  SS 5.76  FF 1.44  FF 5.76
================ ===================== ======== ======== ======== ========
corr_data[0]     core_clk to rise      385.91   397.99   223.78   229.35
corr_data[0]     core_clk to fall      380.88   391.10   224.67   230.03
acq_data[0]      core_clk to rise      376.29   388.08   228.47   234.01
acq_data[0]      core_clk to fall      375.66   385.69   229.32   234.57
================ ===================== ======== ======== ======== ========

(load in fF, delay in ps)

With the new SS view, ``coef_data[63]`` would read about +0.5 ps on the top
(20.21 - 19.71) against +3.44 ps flat, so the views turn from 16.8 ps
optimistic to 2.9 ps pessimistic on this path. The remainder was not
traced.

``flow/common/abstract.tcl`` is unchanged, so release 1.1's views rebuild
exactly. ``flow/eco.mk`` runs the new script after it for each of the ECO
lane's three views (SS, FF and TT), so release 1.2's views carry the derates.
On them the top's sign-off reads +0.50 ps of setup at ``u_lane3/coef_data[63]``
on the moved top of release 1.1 and +0.88 ps at ``u_lane3/coef_data[56]`` on
the top that make rebuilds, and flat timing of release 1.2 +3.1 ps on its
worst path, so the views are now about 2.6 ps pessimistic against flat timing
(``runs/top_eco_1_2.rst``, ``runs/release_1_2.rst``). The
top keeps its 20 ps of setup into the lanes from its repair stage, and that
margin is what the derate takes.

Commands
--------

.. code-block:: text

   VIEW=SS LEVEL=brc_lane THREADS=2 BUILD_DIR=build/views/flow ABSTRACT_FROM=6_final \
     openroad -no_init -no_splash -exit -threads 2 flow/common/abstract.tcl
   VIEW=FF ... flow/common/abstract.tcl
   TRIAL_EARLY=1.0 TRIAL_LATE=1.0 VIEW=SS|FF ... BUILD_DIR=build/views/plain build/views/abstract_trial.tcl
   TRIAL_EARLY=0.5 TRIAL_LATE=1.5 VIEW=SS ... BUILD_DIR=build/views/d150 build/views/abstract_trial.tcl
   cmp build/views/*/brc_lane_*.lib build/brc_lane/brc_lane_*.lib
   VIEW=SS|FF ... BUILD_DIR=build/views/flow build/views/paths.tcl
   VIEW=SS|FF LEVEL=brc_lane THREADS=1 BUILD_DIR=build/views/eco ABSTRACT_FROM=6_final \
     openroad -no_init -no_splash -exit -threads 1 flow/eco/abstract.tcl

Not checked
-----------

The TT view was first written with the derates in the ECO's own build
(``abstract: derates on 883 setup and hold figures of brc_lane_TT.lib, largest
+86.06 ps``). The top's worst hold stayed at its release figure (+14.8 ps at
FF, into an SRAM), so no lane input became the worst hold path with figures up
to 21.5 ps harder at SS and 12.3 ps at FF. The slack at each lane input was
not listed. The eco script's own check (figures without derates against the
view) stopped, as it should, on an SS view that already carried the derates
(``abstract: adc_frame rise hold to fclk rise reads 41.53028 without derates,
the view 48.76931``), but it has no test in ``tests/`` yet. A first version
looked for paths from unclocked inputs, as ``write_timing_model`` does, and
``find_timing_paths`` returned none. A filtered path search before a full
timing update ran for more than 30 min and was stopped.
