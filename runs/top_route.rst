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
