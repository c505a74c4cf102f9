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

Change 3, not yet built
-----------------------

``flow/brc/setup.tcl`` sets ``max_wire_length 150`` (um), which
``repair_electrical`` passes to ``repair_design``. A wire's own slew grows with
the square of its length, so at 150 um the wire's share of that link's slew
would be under 0.6 of the 197 um one. The top with all three changes has not
been built: the session's lane rebuild (13 threads) had not finished
detailed routing when the session's time ran out. ``make signoff`` has not run
on the current flow, and the rows ``brc:electrical:slew/*/FF`` and
``brc_eco:electrical:slew/*/FF`` stay in ``signoff/pending``.
