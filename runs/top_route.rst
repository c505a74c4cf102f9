Top routing on the lane's clock-tree views
==========================================

The top was taken through global and detailed routing (``make brc-route``)
on lane views written from the lane's clock-tree database, to find what
routing at the top needs before the routed lane exists. Its figures are
estimates.

Pin access
----------

The first detailed route stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_lane0/acq_data[0] (brc_lane).
   [ERROR DRT-0073] No access point for u_lane2/acq_data[0] (brc_lane).

The lane LEF, written with ``-bloat_occupied_layers``, covered each occupied
layer with one obstruction from x 1.08 to 111.816 and y -0.12 to 129.72 um,
which takes in every pin on the north and south edges. Trials in a scratch
copy of the top:

================================================================ ==================================
trial                                                            result
================================================================ ==================================
supply shapes below M6 removed, 0.25 um beside and 1 um north   same two pins fail
supply shapes on every layer in the same box removed             same two pins fail
window one pitch wider than each pin cut on M5                   acq_data[10] of lanes 0 and 2 fail
the same, with every supply shape 174.0 to 176.5 um removed      acq_data[10] of lanes 0 and 2 fail
windows cut on M4, M5 and M6                                     acq_data[10] of lanes 0 and 2 fail
obstructions following the lane's shapes                         pin access passes
================================================================ ==================================

The lane abstract is now written without ``-bloat_occupied_layers``, and the
top keeps its own wires out of the lanes with obstructions on M1 to M6 that
leave a 2 um band free along the lanes' north and south edges.

Timing and routing
------------------

With the top mapped at 600 ps, the butterfly paths missed at global route:

.. code-block:: text

   wns max -107.53
   u_lane3/corr_data[16] -> place4425 (BUFx12f) -> _4135_ (OA211x2, 210 ps into a long wire)
   -> 8 levels of OA211x2 and OR3x1 -> bfly_data[124]_reg/D     -107.5   slack (VIOLATED)

ABC met its 600 ps target with carry chains, which leaves no room for the
wire of about 170 um from the outer lanes to the spine. The top is now mapped
at 350 ps. Placed on the same views, the worst butterfly path then has
+0.82 ps against -3.74 ps before. Not yet repeated at global route.

Detailed routing of the top left 2,491 violations after its first iteration
and 170 after its second.

Top on the lane's clock-tree views, routed
------------------------------------------

The top was rebuilt from synthesis at 350 ps (``make THREADS=3
LANE_VIEWS=build/lane_views_cts brc-route``, the lane's clock-tree views
copied to a folder of their own so that the lane's later views would not
restart it). Its clock structure on those views:

.. code-block:: text

   clock: lane pins 306.0 ps, lane registers 572.8 ps, top registers 540.5 to 625.7 ps (median 583.7) after 7 delay cells
   clock: coef SRAMs at 575.4 ps after 13 delay cells
   clock: band0..band3 SRAMs at 570.8, 583.6, 584.9, 567.0 ps

Global route: setup -35.68 ps (TNS -348 ps), hold +1.54 ps. The worst path
runs from ``u_lane3/corr_data[16]`` (410 ps from the lane pin to the output
in the clock-tree view) over about 170 um to the butterfly, whose adder is
still a ripple of OA211x2 and OR3x1 cells (``bfly_data[52]_reg``, -23.0 ps).

Detailed routing (3 threads, 2 h 42 min) went 2,693 / 163 / 111 / 18 / 9,
then stayed at 9 through iteration 64. The router's report names them all:

.. code-block:: text

   violation type: Metal Spacing
        srcs: inst:u_buffers.u_band0_ping_b.u_macro net:u_buffers.u_band0_pong_b.rdata\[0\]
        bbox = (99.7110, 7.1040) - (99.7470, 7.1520) on Layer M4
   (the same at each of the eight band buffer stacks, and at u_coef.u_table0
    under u_coef.u_table1.rdata[0], y 127.632)

Each fakeram has its read-data bit 0 pin on its bottom edge, and the stacked
macros abutted, so the pin stood at no distance from the top of the macro
under it. The floorplan now leaves two rows (0.528 um after snapping) between
stacked SRAMs, with the outline unchanged (commit ec7ffb9). The routed top of
this pass predates that change and keeps the nine faults.

Extracted, the final stage (one SPEF read for each corner) gives setup
-34.96 ps (TNS -344.9 ps) and hold +3.38 ps on the lanes' clock-tree views;
7,918 cells, SLVT share 12.1%. The repair stage was not run on the top (see
runs/lane_route.rst: its reroute started over on every net); the final stage
ran from ``5_2_droute`` with the stage's own command, since the floorplan
script had changed after the top's route. The top's GDS merges the routed
lane's layout. Sign-off reads the routed lane's views (SS core_clk
max_clock_tree_path 258.3 ps against 266.9 ps in the clock-tree view).
