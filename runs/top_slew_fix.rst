Top slew repair after the clean rebuild
=======================================

The clean rebuild of commit ``1da21a1`` (``runs/release_1_2.rst``) gave a
top that fails sign-off's electrical check at FF: 14 loads of ``net6933``
(``place6933``, BUFx6f SLVT, 76 AO21 loads) at up to 329.3 ps against
320 ps. At global routing that net read 206 ps, under the repair's target
(the kit's 320 ps less the top's 25% ``slew_margin``, 240 ps); it was routed
over 90 um of M2 and M3. No flavour swap can mend a net of that load, so the
top's electrical repair is changed. The lane sets none of the new variables,
so its flow runs the same commands as in release 1.1.

Trials
------

Both trials were built with ``make brc-final THREADS=13`` on the lane of the
clean rebuild of ``1da21a1`` (bit for bit release 1.1's). Synthesis, floorplan
and global placement gave the same databases as that rebuild. The figures
are the flow's own timing report at ``6_final`` and a slew report on the
routed database with its SPEF at FF. Sign-off was not run on either trial,
and their databases were not kept.

================================ ========= ======== ==================================
change                           setup ps  hold ps  worst slew at FF
================================ ========= ======== ==================================
clean rebuild, sign-off figures  +20.3     +15.3    ``_08891_/A2`` 329.3 ps
1: ``max_fanout 32``             +3.87     +14.25   ``wire8438/A`` 347.9 ps
2: 1 and a repair after the      +5.05     +12.59   ``wire8438/A`` 346.4 ps
   last incremental route
================================ ========= ======== ==================================

The cap split the fanout trees (84 more buffers) and ``net6933`` no longer
misses. Global routing setup in trial 1 was -5.87 ps (``pair_data`` into lane
2) before its repair passes. The new worst slew is on ``net11078``, a scan
link from ``wire11079`` (BUFx16f SLVT at 128, 177 um) over about 197 um to
``wire8438`` (BUFx12f RVT at 190, 42 um), which then drives the SI pin of
``read_index[3]_reg``. At global routing it read 307 ps, after the last
incremental route, with 10 pins over 240 ps and 207 over 200 ps.

In trial 2 the extra repair after the last incremental route inserted 3
buffers on 5 nets, but none on ``net11078``. The repair buffers a net on its
own wire model, the kit's average signal RC (32.3 ohm and 0.173 fF per um,
0.70 of M2's resistance), in which this wire meets the target even though the
global-route parasitics read it over. So the third change buffers by length.

Change 3, built
---------------

``flow/brc/setup.tcl`` sets ``max_wire_length 150`` (um), which
``repair_electrical`` passes to ``repair_design``. A wire's own slew grows with
the square of its length, so at 150 um the wire's share of that link's slew
is under 0.6 of the 197 um one.

The top with all three changes was built by ``make signoff THREADS=13`` on a
fresh clone of commit ``d75cde8`` (``runs/release_1_2.rst``, "Clean rebuild of
d75cde8"), on the lane that it rebuilt, which gives the lane's sign-off
figures in ``runs/signoff.csv`` to the last digit. From the top's logs and
reports in that clone:

- The first repair at global routing found 38 slew violations and 25 long
  wires and inserted 60 buffers in 51 nets (with the cap alone: no long wire).
  The later repairs inserted 12 more in 9 nets, and the repair after the last
  incremental route none.
- Setup at global routing, after both repair passes, read -15.78 ps, from
  lane 0's ``block_ready`` across the die into the scheduler through a chain
  of long-wire buffers; routed and extracted it read +2.02 ps, hold
  +11.40 ps. The repair stage after routing made 9 cells faster on paths
  into the lanes and found no pin over 320 ps.
- The top places 11,509 cells (11,550 in the clean rebuild of ``1da21a1``).
- On the routed database with the flow's own extraction, no load pin is
  over 300 ps at SS or FF, and 4 are over 280 ps (a scratch session on
  ``5_route``, not kept).

Sign-off
--------

``signoff run signoff/brc.toml`` in that ``make signoff`` passed every check
but one. Electrical failed on the stale ``signoff/pending`` row alone:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 58 s
           fail pending/slew/*/FF: nothing fails under the pending row brc:electrical:slew/*/FF: remove the row
   SIGNOFF FAIL brc (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

With both slew rows taken out of ``signoff/pending`` (commit ``5cfae4e``),
``signoff run signoff/brc.toml --only electrical -j 2`` on a byte copy of that
clone's ``build/brc`` (101 s) passed 13 of 13 items; the worst pin against its
limit at FF is a lane input with its 50 ps limit (``u_lane3/own_data[25]``,
21.2 ps). That run is partial and is not a sign-off.

Margins
-------

The clean run's sign-off figures for the top are setup +2.02 ps and hold
+11.40 ps, against +20.3 ps and +15.3 ps in the clean rebuild of ``1da21a1``
and +19.2 ps and +14.8 ps at release 1.1. The worst setup path is the
butterfly's own: from ``u_butterfly.part_pipe[17]_reg`` through two fanout
buffers that the cap of 32 loads put on one select (``fanout8341``,
``fanout8340``, BUFx2, 30 and 32 loads, 85 and 89 ps at SS) into
``bfly_data[105]_reg``. Trial 1, with the cap alone, already read +3.87 ps
in the flow's report, and here the flow's report and sign-off agree
(+2.02 ps both). So most of the 18 ps of setup that the top gives up went to
the fanout cap, which the slew limit at FF needed; the repairs leave those
buffers at BUFx2 because the path meets its target of 0 ps. A setup margin in
the top's repair would take some of it back; it has not been tried.
