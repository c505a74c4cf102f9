Lane ECO of release 1.2
=======================

Release 1.2 makes ``acq_data`` 0 in every cycle in which ``acq_valid`` is low.
In ``end_discard`` the inverse-FFT output register keeps its gated back-end
clock, and the output is that register gated by ``acq_valid``
(``eco/acq_data_zero.rtl.patch``). Synthesis of the patched lane maps the gate
to one NOR2 a bit, between the register's inverted output and the inverted
``acq_valid``, with three buffers for the fanout of ``acq_valid``. Nothing
else of the lane changes, so no register and no clock-tree sink is added or
moved.

The stage (``make eco-lane``, ``flow/eco.mk``) works on release 1.1's routed
lane (``build/brc_lane/6_final.odb``):

1. ``flow/common/synth.tcl`` on the patched copy in ``build/eco/rtl``; the
   register that the patch renames (``u_end_discard.sample``) takes its
   release name back (``acq_data[*]_reg``, ``eco/brc_lane.names``).
2. ``scripts/eco_cones.py`` walks the new netlist back from the changed
   outputs (``eco/brc_lane.endpoints``) to registers and inputs.
   ``flow/eco/place.tcl`` builds those cells into the routed database, moves
   each port buffer's input onto the new cone, sweeps the gates left without a
   load, takes the fill out, places only the new cells with every start cell
   locked, repairs them and fills again.
3. ``flow/eco/route.tcl`` routes the changed nets in a scratch session from
   the DEF, in which every other net is held as special wiring.
   ``scripts/eco_splice.py`` puts their wires into the placed DEF, and
   ``flow/eco/load.tcl`` reads it back and runs the router's checker on the
   region. Markers on a rerouted net become blockages for another round.
4. The final stage, extraction and GDS of release 1.1 (``flow/common/final.tcl``),
   then the views, one corner a session, with the lane's derates added by
   ``flow/eco/abstract.tcl`` (``runs/view_derates.rst``).

The runs below were made while the stage was written, on the release database
in ``build/brc_lane`` (the fourth pass, from a clean work tree at 13 threads).

First cone copy: -78.7 ps on acq_data
-------------------------------------

With the cells as synthesized, the three buffers of ``acq_valid`` stood at the
centroid of their neighbours, halfway between ``acq_valid_reg`` (44.4, 43.2 um)
and the acq_data port buffers along the north edge (95 to 108 um, 128 um), and
the flow's own timing after the final stage read:

.. code-block:: text

     3   16.8  225.9  134.7  422.7 ^ acq_valid_reg/QN (SDFHx1_ASAP7_75t_L)
     7   20.3  123.3   93.0  515.7 ^ eco_50239/Y (BUFx2_ASAP7_75t_SL)
    10   24.0  141.0   56.0  571.7 ^ eco_50250/Y (BUFx2_ASAP7_75t_SL)
     1    3.1   80.2  133.2  704.9 v eco_50256/Y (NOR2x1_ASAP7_75t_R)
                             -78.7   slack (VIOLATED)

Each new cell now starts where the gate that it replaces stood, or amid its
loads, so that a fanout tree stands by its loads. The stage then repairs the
new logic on placement parasitics with every start cell and every unchanged
net set dont_touch (``repair_design``, ``repair_timing -setup_margin 10``).

The first such repair stopped with ``[ERROR RSZ-3006] Failed to insert buffer
before loads for net _08664_``: it buffered the long ``acq_valid`` net, whose
release loads are dont_touch. A cone input whose new loads stand more than
10 um from its driver now gets a buffer of its own beside the driver, so the
repair buffers a net that only new cells load. That applies to
``acq_valid_reg`` and to seven of the 24 data registers.

A repair that takes out a cell can leave its handle to a cell that it adds.
One added buffer (``rebuffer18330``) reused the handle of a removed one, so
its output net was not routed, and sign-off's LVS found it open
(``net18330 (eco_50262/A on M1 at 103.501 128.322 um does not reach
eco_50261/A)``). The new cells are now listed by name after the repair.

Corner spacing against held wiring
----------------------------------

The router takes special wiring as fixed metal and its own rounds ended at 0
violations, but sign-off's routing check found four corner-spacing faults
between rerouted and held nets, and its DRC two of them (``M3.S.6``):

.. code-block:: text

   Corner Spacing/M3: _03732_ and eco_source_branch_0 at 98.199 127.032 um
   Corner Spacing/M3: _21967_ and eco_source_branch_6 at 45.063 66.120 um
   Corner Spacing/M3: _34197_ and eco_source_branch_6 at 45.243 61.626 um
   Corner Spacing/M4: _41508_ and eco_source_branch_6 at 44.922 117.540 um

The router's own checker (``drt::check_drc``) finds none of them in the
scratch database, where the held nets are special, and all of them once the
splice is read back as ordinary nets. The stage now checks the spliced lane
over the changed nets' region and routes again with a blockage 40 nm round
every marker on a rerouted net, up to five rounds. The markers went from 4 to
1 to 0 in three rounds; each round takes about 2 min 30 s on 8 threads.

Result
------

.. image:: ../doc/images/brc_lane_eco.png

The ECO's new cells and rerouted wires in the lane (``scripts/layout_picture.py
lane build/brc_lane_eco/6_final.def doc/images/brc_lane_eco.png --changes
build/brc_lane_eco/reports/eco_changes.tsv``). The NOR2 gates stand where the
inverters before the acq_data port buffers stood, along the north edge, and
``acq_valid``'s new branch runs from its register's buffer up the lane's west
half and along the north edge to them.


================================= ============== ==============
figure                            release 1.1    ECO
================================= ============== ==============
cells added, removed, moved                      37, 24, 0
nets rerouted                                    62
placed cells (without taps)       53,126         53,139
utilization (sign-off)            57.45%         57.47%
setup, func SS                    +3.09 ps       +3.11 ps
acq outputs, setup, func SS       +155.6 ps      +14.3 ps
hold, func FF                     +8.76 ps       +8.76 ps
hold, shift FF                    +1.56 ps       +3.23 ps
power                             28.51 mW       28.52 mW
IR drop                           0.375%         0.375%
router and DRC faults             0              0
================================= ============== ==============

Figures are from the sign-off runs of both (``signoff run
signoff/brc_lane.toml`` and ``signoff/brc_lane_eco.toml``). The acq outputs
give away 141 ps of their setup margin, because ``acq_data`` now waits for
``acq_valid``, whose register stands 60 um south of the acq_data port buffers
on the ungated clock's tree, where the release path went from the data
register next to its port buffer. Their budget is 510 ps of the 941 ps period
(``constraints/brc_lane.func.sdc``), and the lane's worst path is still the
elastic buffer's read select into the framer. Shift hold at FF no longer ends
at ``scan_in[1]``; the worst is now an elastic-buffer word into the framer.
The ``scan_in[1]`` path was traced in the sign-off runs' FF parasitics and
hold reports of the clean rebuild (commit 1da21a1). Its cells and its clock
paths are the same in both; its last net, ``net17293`` from ``hold17293`` to
the SI pin of ``u_ifft.u_stage8.delay[0][263]_reg``, keeps its wiring
(the same resistances) and gains 2.44 fF of coupling to the new net
``eco_source_branch_6``, which the ECO routed beside it. The net goes from
3.52 to 5.40 fF, the arrival at SI from 241.1 to 243.9 ps, and the path's
hold slack from +1.56 to +4.45 ps.

The sign-off run with ``[frozen]`` against release 1.1's database passes
ports, pins, pin order, outline, clock tree and placement; the 24 removed
inverters are listed under ``except``. Equivalence is proved against the
patched synthesis, and the RTL check against the patched RTL.

DRC windows
-----------

The DRC check runs on 36 of the lane's 156 windows of about 10 um, drawn by
the seed. ``scripts/eco_drc_windows`` finds the windows that hold a new cell or
a shape of a rerouted net (``build/brc_lane_eco/reports/eco_changes.tsv``,
from ``flow/eco/changes.tcl``) and reports which runs checked each. The seeds
were chosen from the windows that each seed draws. Coverage is in
``runs/release_1_2.rst``.
