Closure, sixth pass
===================

This pass rebuilt the top from placement on the L34 lane's views with its free scan ports buffered (N14), held the
clock trunk nets through every route after the trunk route, and routed the lane again on L34's placement and tree
(L36, then L37). The runs are described in Lane routing (L36 and L37) and Node routing (N14). The top built on L37's
views (N16) reached its final views and GDS, and has not been through sign-off.

Where each class stands
-----------------------

.. list-table::
   :header-rows: 1

   * - class
     - before (L34, N13)
     - after (L37, N14)
     - what was done, and what limits it
   * - lane sign-off
     - SIGNOFF OPEN, open only on its fault check
     - SIGNOFF PASS, 31 passed
     - the trunk report is clean, so every fault entry shows; one entry's phrase also stood in the report's heading
       and was made exact
   * - clock trunks below Metal4, lane
     - 8 segments, 67 um
     - none
     - each trunk net goes to the router as a special net with its wire and patches as fixed shapes; Metal5 closed
       over the macros in the trunk routes; trunks beside cells that a repair round changes are left to the router
   * - clock trunks below Metal4, top
     - 31 segments (N13)
     - 2 segments, 12.6 um of Metal2 (N16, not through sign-off); the second trunk route left 2 of the 33 nets
       that it took below Metal4
     - the same flow, with a second trunk route for the nets that the first left low, since the first opens every
       trunk pin at once and let nets pass on Metal3 through a neighbouring buffer's opening
   * - top electrical
     - one capacitance pin, six unbuffered free scan ports
     - every item passes (N14), row removed
     - scan stitching buffers the free scan ports; the repair rounds split nets over their capacitance limit
   * - top setup and hold in sign-off
     - +0.064 ns, +0.042 ns
     - +0.098 ns, +0.043 ns
     - from placement, on the L34 lanes
   * - node levels
     - open, the lane's run open
     - open, N14 is built on the L34 lanes
     - passes only for a top built on the lane that passes, which N16 is, once through sign-off
   * - port-register clock window
     - 3.391 to 4.159 ns (N13)
     - N14's port registers within 0.311 ns of a mean of 3.848 ns, the latest at 4.159 ns
     - unchanged: needs the whole tree built later with less spread (the plan, Clock tree)

Attempts that were stopped or not kept: the first L36 attempt, whose shared tap net shorted against a bank supply pin
in both trunk routes and was rerouted low by the first repair round (stopped in its second round), and L36 itself,
whose sign-off LVS found 7 shorts on the held nets' patches (stopped after LVS, not recorded). The node flow started
on L36's views was stopped at its global route once those shorts were found.
