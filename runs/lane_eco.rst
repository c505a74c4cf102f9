Repair after routing
====================

The repair stage (``5_route``, ``flow/common/eco.tcl``) takes the last setup
and hold misses on extracted parasitics, after detailed routing. Its first
form repaired with buffers and rerouted the nets that it touched; every
attempt of that form ran into a new detailed route of the whole lane, so the
stage now swaps cells between threshold-voltage flavours only, which leaves
every wire as routed.

All attempts below ran on the first pass's routed lane (``5_2_droute`` of
``runs/lane_route.rst``, setup -57.09 ps and hold -13.58 ps on its own
extraction), in a scratch build folder.

Rerouting the touched nets
--------------------------

================================================= =====================================================
attempt                                           what stopped it
================================================= =====================================================
global route started incrementally, then repair   the setup repair's rebuffering builds trees from the
                                                  global routes, which one net lacks:
                                                  ``[ERROR RSZ-0074] Failed to build tree from global
                                                  routes for pin 'place12853/Y' ... found route to 1
                                                  pins, expected 14``
repair without the global router                  crash in the router's database callback on the first
                                                  cell swap: ``grt::GlobalRouter::addDirtyNet`` from
                                                  ``odb::dbInst::swapMaster`` (signal 11), also with
                                                  placement parasitics and with the guides cleared
sizing-only setup repair, hold buffers, the       repair good (setup -57.09 to +2.93 ps with 3 cells,
placed cells locked, 725 nets' wires destroyed,   181 hold buffers, 361 cells moved), but the detailed
incremental global route                          route assigned tracks to every net (265,517 vertical
                                                  wires) and stood at ``Completing 30% with 533875
                                                  violations`` after 32 min of the first iteration
the same, guides cleared on the 61,093 nets that  track assignment on the rerouted nets only (2,482
keep their wires                                  vertical wires), but pin access of the whole lane
                                                  took 16.5 min and the first iteration stood at
                                                  ``Completing 30% with 533883 violations`` after 23 min
================================================= =====================================================

The router loads the routed nets but does not take them as clean, so a
reroute of a few hundred nets costs about as much as routing the lane
(3 h 30 min on 12 threads). Both reroute attempts were stopped.

Swapping flavours
-----------------

The cells of the three flavours (SL, L, R) share footprint and pins, so a
swap needs no routing. The stage extracts once, reads the parasitics for SS
and FF, then takes each failing path in rounds and swaps the one data cell on
it that has the most slack on the other side: a faster flavour for setup when
its hold slack is above 15 ps, a slower one for hold when its setup slack is
above 30 ps. Clock tree cells keep their flavour. The global router is
started only because the database's callbacks need it when a cell changes
its master (the crash above).

On the same routed lane the stage took 8 minutes on 4 threads (most of it
extraction and the global route that it starts):

.. code-block:: text

   eco: max round 0 ... round 9, 1 paths under 0.0 ps, 1 cells swapped
   eco: min round 0, 123 paths under 5.0 ps, 123 cells swapped
   eco: min round 1, 42 paths under 5.0 ps, 3 cells swapped
   eco: min round 2, 39 paths under 5.0 ps, 0 cells swapped
   eco: 11 cells made faster, 126 made slower

================ ============ ============
figure (flow)    5_2_droute   5_route
================ ============ ============
setup WNS (SS)   -57.09 ps    +2.47 ps
hold WNS (FF)    -13.58 ps    -5.58 ps
cells changed                 137 swaps
wires changed                 none
================ ============ ============

The 39 paths left under the 5 ps target are the lane's input ports with
their hold buffers, whose launch the flow's constraints take at the port;
sign-off times them against the port budgets of ``signoff/brc_lane.toml``.
That database was not taken further: the second pass's lane is the one that
goes through this stage (``runs/lane_second_pass.rst``).
