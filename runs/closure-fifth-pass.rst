Closure, fifth pass
===================

This pass took the routed lane of L33 through a second repair round on extracted wires (L34), rebuilt the top from
its floorplan on the routed lane's views (N12), and reran the top's repair rounds once their buffer split was
mended (N13). The runs are described in Lane routing (L34 and L35) and Node routing (N12 and N13). The lane's
sign-off run is open only on its fault check, and the top's only on one capacitance pin, six free scan ports and the
levels check that waits for the lane.

Where each class stands
-----------------------

.. list-table::
   :header-rows: 1

   * - class
     - before (L33, N11)
     - after (L34, N13)
     - what was done, and what limits it
   * - lane setup
     - -0.057 ns on 2 endpoints
     - +0.075 ns in sign-off
     - a second repair round on the first round's routes; cells away from the repair held in legalization
   * - top setup and hold
     - +0.114 ns, +0.022 ns (N11, on the lane's clock-tree views)
     - +0.064 ns, +0.042 ns in sign-off; flat timing met in both modes and at both corners
     - the top rebuilt on the routed lane's views; the first round starts 0.66 ns short on the extraction, where the
       global route reads +0.231 ns, and the round's buffers on long crossbar nets recover it
   * - slew and capacitance
     - lane 4 slew pins and one SRAM data pin at typical; top 6 slew and 2 capacitance
     - lane none; top one capacitance pin (303.5 fF against 300)
     - a net still over its limit on its extracted wire after the resizer gets a buffer between its driver and its
       far loads; the top's last pin was over only after the last reroute
   * - port buffers
     - not listed
     - six of the top's free scan ports meet a flop or its logic directly
     - scan stitching now buffers every free scan port, from the top's next run from placement
   * - clock trunks below Metal4
     - lane 2, top 79
     - lane 8, top 31
     - the repair rounds' reroute takes six lane trunk segments down (the router rips up wires of any type where it
       mends violations); a reroute of the low trunk nets alone with their segments closed left 10 router
       violations and was not kept; the top's count fell with the rebuilt floorplan
   * - port-register clock window
     - 4.411 to 4.855 ns with delay stages, which failed sign-off
     - 3.391 to 4.159 ns, sign-off's port skew 0.279 ns
     - needs the whole tree built later with less spread (the plan, Clock tree)
   * - node macros and clocks
     - LEF out of step with the routed lane; port skew 1.04 ns
     - both pass
     - the top built on the routed lane's abstract, and no port delay stages
   * - node levels and faults
     - levels open, one fault entry could not show
     - every node fault entry shows; levels open until the lane passes its own run
     - follows the lane's trunk report
   * - lane mutant 7
     - survivor, argued equivalent without a proof
     - caught by a lane bench on the lane's own pins; proved to change nothing at the node
     - at a release only the node's bench counts, so sign-off will count it as a survivor there; the project's own
       proof shows that it changes nothing at the node

The repair rounds were judged on each round's own report before the next run was started: the first L34 attempt
(one round added, nothing else changed) ended at -0.017 ns with three slew pins and a fanout of 15 from diodes put in
ahead of the reroute, and two later attempts were stopped on a 204 um legalization move and on ``DRT-0206``. Each
cause and its fix is in Lane routing, L34 and L35.
