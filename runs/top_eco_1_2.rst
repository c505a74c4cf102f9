Top of release 1.2
==================

The top of release 1.2 is release 1.1's: ``flow/eco/top.tcl`` reads its final
DEF over the ECO lane's abstract, writes the database, netlist and DEF again,
takes its SPEF as it is and streams the GDS with the ECO lane's layout in the
four lane instances (``make eco-top``). The top's own cells, places and wires
do not change, and no flavour swap was needed.

The sign-off run (``signoff run signoff/brc_eco.toml``) has a ``[frozen]``
table against ``build/brc/6_final.odb`` that holds ports, netlist, clock tree,
placement, pins, pin order, outline and the wires and vias of M1 to M9; its 24
items pass, and cells added, removed and moved and nets rerouted are 0, as
the goals require. The lane abstract that the database reads is the ECO
lane's: its pins are release 1.1's, and its obstructions follow the new
wiring.

The runs in this record were made on the top in ``build/brc``, which is the
top signed off for release 1.1. That top was built in another folder and
moved there, and make rebuilds a different one, which misses the slew limit
at FF on one net (``runs/release_1_2.rst``). The clean rebuild's sign-off of
this configuration, on the rebuilt top, is in that record too.

Timing on the new views
-----------------------

The new lane views carry the lane's own 5% on-chip variation in their setup
and hold figures (``runs/view_derates.rst``), which release 1.1's leave out.
On them the top's worst setup path is the table select into lane 3's
``coef_data[63]``, which read +20.21 ps on release 1.1's views (the top's final
stage) and +3.44 ps in flat timing:

================================ ====================================== ======================================
figure (sign-off run)            release 1.1                            release 1.2
================================ ====================================== ======================================
setup, func SS                   +19.24 ps (cmd_data[9] into the        +0.50 ps (u_coef.output_table_reg into
                                 decoder)                               u_lane3/coef_data[63])
hold, func SS                    +47.50 ps                              +47.50 ps
hold, func FF                    +14.82 ps (lane 3's bin_addr into an   +14.82 ps (the same)
                                 SRAM)
power                            221.72 mW                              221.74 mW
IR drop (VDD)                    1.343%                                 1.343%
router and DRC faults            0                                      0
================================ ====================================== ======================================

The path into ``coef_data[63]`` gives 19.7 ps to the views, the derate that
the new SS view adds at that input. That is the margin that the top's repair
stage after routing keeps on every path into a lane input
(``partition_input_margin``, 20 ps): it was set for the lane's derate, which
release 1.1's views leave out, and the views of release 1.2 now account for
it. Flat timing, which reads the lane's netlist and parasitics in each
instance, is the reference for those paths; its figures for release 1.2 are
in ``runs/release_1_2.rst``. Hold at FF ends at an SRAM input, where the
views do not take part.

On the top that make rebuilds (``runs/release_1_2.rst``), the same
configuration gives setup +0.88 ps, into lane 3's ``coef_data[56]``, and hold
+15.3 ps at FF, and its frozen table, goals, routing, DRC and LVS pass. It
fails on the rebuilt top's slew at FF, which release 1.1's rebuilt top fails
too.

Mutants
-------

The top's mutants are drawn from the patched RTL: 29 of 30 and 17 of 20 are
caught, with survivors 14, 95, 105 and 109, each explained in
``doc/verification.rst``.
