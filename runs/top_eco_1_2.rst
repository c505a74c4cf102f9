Top of release 1.2
==================

The top of release 1.2 is release 1.1's: ``flow/eco/top.tcl`` reads its final
DEF over the ECO lane's abstract, times it at SS on the ECO lane's views and
release 1.1's parasitics, swaps cells to SLVT where a path into a lane has
less than 3 ps of setup (``flow/eco/swap.tcl``), writes the database, netlist
and DEF again, takes the SPEF as it is and streams the GDS with the ECO
lane's layout in the four lane instances (``make eco-top``). The top's places
and wires do not change; the swaps change two cells' flavour and nothing else
(below).

The sign-off run (``signoff run signoff/brc_eco.toml``) has a ``[frozen]``
table against ``build/brc/6_final.odb`` that holds ports, logic, clock tree,
placement, pins, pin order, outline and the wires and vias of M1 to M9. Until
the swaps, it held the netlist in place of the logic; logic lets a cell change
its size or flavour and nothing else of the netlist, and the goals bound the
rest: cells added, removed and moved and nets rerouted 0, cells resized at
most 20 (below). The lane abstract that the database reads is the ECO
lane's: its pins are release 1.1's, and its obstructions follow the new
wiring.

The first runs in this record (Timing on the new views) were made on the
top that was signed off for release 1.1. That top was built in another folder
and moved into ``build/brc``, and make rebuilds a different one
(``runs/top_slew_fix.rst``). The later runs (Flavour swaps on the rebuilt
top) are on the top that make rebuilds, and the clean rebuild's sign-off of
this configuration is in ``runs/release_1_2.rst``.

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

Flavour swaps on the rebuilt top
--------------------------------

On the top that make rebuilds (the clean run of ``d75cde8``,
``runs/release_1_2.rst``), which has +2.02 ps of setup at sign-off on
release 1.1's views, the ECO as it stood at ``7cb8fd8`` missed setup:
``signoff run signoff/brc_eco.toml --release -j 4`` on a byte copy of that
run's ECO (``SIGNOFF FAIL brc_eco: 30 passed; failed: slack``) read one
endpoint of 3,177 at -0.17 ps, the table select ``u_coef.output_table_reg``
into lane 3's ``coef_data[8]`` through three fanout buffers (24, 26 and 32
loads) and an AO21. Every other check of that run passed, DRC and LVS
among them.

The path is one of those into a lane whose margin on release 1.1's views the
top's repair kept for the lane's own derate (``partition_input_margin``
above); on the new views, which carry that derate, it is gone. The top's
repair already swaps flavours for that margin (``flow/common/eco.tcl``), and
the ECO's top stage now does the same on the new views, the only change that
keeps every place and wire: ``flow/eco/swap.tcl`` takes the worst path into a
lane under 3 ps, swaps its slowest L or R cell that has an SLVT cell of the
same size, times again and repeats. The target of 3 ps is the top's own worst
setup at release 1.1 as make builds it (+2.02 ps, a path inside the top that
the views don't reach), rounded up, so the ECO gives none of the top's margin
away. On the rebuilt top it made two swaps
(``build/brc_eco/reports/eco_swaps.tsv``):

============ ===================== ====================== ======================== ==============
instance     from                  to                     worst path, endpoint      slack before
============ ===================== ====================== ======================== ==============
fanout8345   BUFx3_ASAP7_75t_L     BUFx3_ASAP7_75t_SL     u_lane3/coef_data[8]     -0.17 ps
_07295_      AO21x2_ASAP7_75t_R    AO21x2_ASAP7_75t_SL    u_lane3/coef_data[59]    +2.09 ps
============ ===================== ====================== ======================== ==============

The stage's own timing read -0.17 ps before the swaps, as sign-off did, and
+2.02 ps after (the top's own path into ``bfly_data[105]``). The final DEF
differs from the one before the swaps in those two components' cell names
alone (``diff`` of the two DEFs). ``signoff run signoff/brc_eco.toml --only
frozen,goals,slack,electrical,placement,structure -j 4`` on the development
build after the swaps: frozen 24 of 24, goals with cells resized 2 (at most
2) and added, removed, moved and rerouted 0, slack 42 of 42 with setup
+2.02 ps and hold +11.40 ps at FF (as on the rebuilt top before the ECO),
electrical 13 of 13, placement and structure pass; the goals item on the
bench figure could not be judged in a run without the bench. The swapped
cells' DRC windows are in ``runs/release_1_2.rst``.

The clean run of ``2d3b822`` built another top (the top's clock-tree stage
mirrors one of two clock buffers in one run and the other in another, so
make builds one of two tops, ``runs/release_1_2.rst``),
with +4.37 ps of setup and +16.15 ps of hold at sign-off on release 1.1's
views. On it the stage read -0.27 ps and made four swaps
(``build/brc_eco/reports/eco_swaps.tsv`` of that run):

============ ===================== ====================== ======================== ==============
instance     from                  to                     worst path, endpoint      slack before
============ ===================== ====================== ======================== ==============
_07833_      AO21x2_ASAP7_75t_R    AO21x2_ASAP7_75t_SL    u_lane0/coef_data[9]     -0.27 ps
_07313_      AO21x2_ASAP7_75t_R    AO21x2_ASAP7_75t_SL    u_lane3/coef_data[52]    +1.28 ps
_07835_      AO21x2_ASAP7_75t_R    AO21x2_ASAP7_75t_SL    u_lane0/coef_data[8]     +1.61 ps
_07735_      AO21x2_ASAP7_75t_R    AO21x2_ASAP7_75t_SL    u_lane0/coef_data[54]    +2.62 ps
============ ===================== ====================== ======================== ==============

That run's sign-off of the ECO read setup +3.19 ps, from
``u_coef.output_table_reg`` into lane 0's ``coef_data[40]``, and hold
+16.15 ps, as on the top before the ECO. Its goals failed on the bound of
2 resized cells that the configuration then set, the count on the top of
``d75cde8``; every other check passed. Since the count follows the top that
make builds, the bound is now the stage's own limit of 20 (commit
``1032897``).

The clean run of ``aa8ed17``, which signs off release 1.2, built
``d75cde8``'s top again, byte for byte, and its ECO stage made the two swaps
of the first table above. Its sign-off of the ECO passed: goals with 2
resized cells (at most 20), frozen 24 of 24, slack 42 of 42 with setup
+2.02 ps (the top's own path into ``bfly_data[105]``) and hold +11.40 ps at
FF, DRC on the default draw and LVS.

Mutants
-------

The top's mutants are drawn from the patched RTL: 29 of 30 and 17 of 20 are
caught, with survivors 14, 95, 105 and 109, each explained in
``doc/verification.rst``.
