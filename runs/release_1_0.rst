Release 1.0
===========

Release 1.0 is the third pass: the lane of ``runs/lane_third_pass.rst`` and
the top of ``runs/top_third_pass.rst``, built with the flow of commit 9df78b5
and handed off by ``make handoff`` (18 files, ``build/handoff/SHA256SUMS``).
It is not signed off, because the top's run does not pass.

Release runs
------------

``signoff run --release`` applies the release bars, under which nothing may
be open. Each ran on the final databases with its own output folder.

=========== ======== ========================================================== ===================
level       commit   verdict                                                    run time
=========== ======== ========================================================== ===================
brc_lane    edf79bf  SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen,  34 min 28 s (-j 3)
                     macros, antenna, rebuilt, levels, faults
brc         16b3b07  SIGNOFF FAIL brc (not signed off): 27 passed; failed:      34 min 10 s (-j 6)
                     routing, slack, electrical
=========== ======== ========================================================== ===================

The lane's release run passes every check that its ordinary run passes, and
its record check compares the 16 figures of ``runs/signoff.csv`` with the
run's own. The top's release run fails on exactly the three groups that its
ordinary run leaves open under ``signoff/pending`` (SIGNOFF OPEN, 26 passed),
since nothing may be open at release. Both top runs ran side by side with
another sign-off run, so their times are long.

Open at release
---------------

The items that keep 1.0 from sign-off are the rows of ``signoff/pending`` as
this commit leaves them, each with its figure and cause: the top's setup miss
at ``bfly_data[141]_reg`` (-5.96 ps), its slew on one butterfly net, its 18
routing faults at the lanes' north pins, flat timing, the lane's
utilization (58.6%) and band 1's capture spread (30.2 ps).
