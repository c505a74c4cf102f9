Release 1.1
===========

Release 1.1 is the fourth pass: the lane of ``runs/lane_fourth_pass.rst``
(flow of commit c18ee4f) and the top of ``runs/top_fourth_pass.rst`` (built
from synthesis with the flow of 7d79ca8, its repair stage after routing and
final stage again at 9c52ace), handed off by ``make handoff`` (18 files,
``build/handoff/SHA256SUMS``). Both levels are signed off: their ordinary
sign-off runs give SIGNOFF PASS and the own scripts pass (scan shift,
reset simulation, ``scripts/targets`` 47 of 47, flat timing in both modes at
SS and FF).

Release runs
------------

``signoff run --release`` applies the release bars, under which nothing may
be open. Each ran on the final databases with its own output folder, side by
side with each other and with a CI trial.

=========== ======== ========================================================== ===================
level       commit   verdict                                                    run time
=========== ======== ========================================================== ===================
brc_lane    b3a415e  SIGNOFF PASS brc_lane: 28 passed; not applicable: frozen,  16 min 0 s (-j 4)
                     macros, antenna, rebuilt, levels, faults
brc         b3a415e  SIGNOFF PASS brc: 30 passed; not applicable: frozen,       20 min 30 s (-j 7)
                     antenna, rebuilt, faults
=========== ======== ========================================================== ===================

Both runs compare the figures of ``runs/signoff.csv``, which the ordinary runs
of the fourth pass wrote, with their own (the record check).

Margins at release
------------------

The smallest margins, each from the ordinary sign-off runs:

- lane shift hold at FF, +1.56 ps at the chain head behind ``scan_in[1]``;
- lane setup at SS, +3.09 ps from the elastic buffer's read select into the
  framer's queue, which is also the worst path of flat timing (+3.1 ps);
- top hold at FF, +14.8 ps from lane 3's ``bin_addr`` into an SRAM (an
  estimate, as the SRAMs have a typical view only);
- top setup at SS, +19.2 ps.
