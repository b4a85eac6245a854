Third sign-off pass
===================

Four runs of ``signoff run``: the lane of run L28 whole, with the committed configuration and recorded (28.4
minutes on four cores); the top of run N8 on the L28 lane views, with every check but drc and record and with its
configuration's paths pointed at N8 and the L28 lane (16 minutes on six cores); the lane of run L31 whole, with the
committed configuration and recorded (20.2 minutes on six cores); and the top of run N9 on the L31 lane views, with
the committed configuration, every check but drc, and recorded (20.3 minutes on eight cores). runs/signoff.csv holds
L31's and N9's figures; L28's, written first, were replaced. The node's figures in it come from a run without drc.

Lane, runs L28 and L31
----------------------

.. code-block:: text

   SIGNOFF FAIL lane (not signed off): 21 passed; failed: clocks, record; open: routing, antenna, drc, lvs, slack,
   electrical, faults; not applicable: frozen, rebuilt, levels, goals                                        (L28)

   SIGNOFF FAIL lane (not signed off): 22 passed; failed: routing, drc, lvs, record; open: antenna, slack,
   electrical, faults; not applicable: frozen, rebuilt, levels, goals                                        (L31)

In L31's run routing, drc, lvs and record failed only on their pending rows, which found nothing to fail and have
been removed: the lane routes with no open or short and no violation of the technology LEF's rules, the kit's deck
finds nothing in its GDS (density not checked, SRAM interiors black boxes), and LVS matches.

.. list-table::
   :header-rows: 1

   * - check
     - L28
     - L31
   * - slack, func slow setup
     - -0.881 ns, 61 endpoints, ``u_frame_tracker.word_marker`` to ``u_slot_map.sram_write_q``
     - -0.428 ns, 13 endpoints (TNS -1.95 ns), ``u_insert_gain.coefficient_q[15]`` to
       ``u_insert_gain.low_product_q[89]``
   * - hold, worst over the corners
     - +0.029 ns
     - +0.0002 ns
   * - electrical, slow slew
     - 49 pins, worst 4.25 ns at ``u_lane_regs.cell_532/A1``
     - 6 pins, worst 2.99 ns at ``u_lane_regs.cell_532/A1``
   * - electrical, capacitance
     - 3 pins at the slow corner, worst 376 fF
     - none
   * - clocks
     - clock pin slew 182.7 ps against 150 ps at the typical corner on 2 pins
     - pass
   * - antenna
     - 8 nets, worst ratio 277
     - 5 nets, worst ratio 376 on ``corridor_312_net``
   * - routing, items of the router's checker
     - 1,070 Metal4 shorts, 31 Metal4 and 20 Metal5 spacing, 22 Metal5 shorts, 1 Via4 cut spacing; 73 shorts
     - none
   * - drc
     - M4.b 8, M4.e 3, M5.b 10
     - none
   * - lvs
     - 1 short, VDD to VSS and ``net8043`` at ``corridor_4``
     - pass
   * - faults
     - 2 of 4
     - 1 of 4 in the run, 2 of 4 rerun (below)
   * - wire length, power
     - 1.464e6 um, 39.7 mW
     - 1.410e6 um, 39.5 mW

Hold at the sign-off run's worst corner is only 0.2 ps above zero on L31, where the flow's final report read +0.048 ns.

The fault ``rotated_slot_map`` failed in L31's run without its fault: the floorplan check then allowed at most 58%
utilization after placement, and L31 placed at 58.01%. The check's window was corrected to 60% (the plan, Plan
estimates) and the faults were run again alone: ``rotated_slot_map`` and ``unclocked_flop`` show,
``reserved_track_pin`` and ``trunk_on_metal2`` cannot, because the manufacturability report fails on the clean lane
(78 clock trunk segments below Metal4).

Top, run N8 on the L28 lane
---------------------------

.. code-block:: text

   SIGNOFF FAIL node_N8 (not signed off): 24 passed; failed: antenna, lvs, slack, electrical, levels, faults;
   not applicable: frozen, rebuilt; not run: drc, record

The run left drc out: on N6 the decks ran over five hours and one of them was killed for want of memory, and the
rest of the run takes a quarter of an hour. Setup misses by 0.010 ns on two endpoints in the configuration
registers; hold is met (+0.027 ns). Clocks pass, including the clock pin slew that failed on N7. One pin is over the
slew limit (0.607 ns against 0.595 at an alignment SRAM's data input) and 14 over capacitance, the worst 387 fF at a
boundary register that drives a lane input. Antenna: 13 nets, worst ratio 326. LVS matched the top (171,040
instances, 47,405 nets, 1,200 ports) and stops at the lane macro, which has not passed its own run. Levels fails for
the same reason. The faults check erred because its commands name the committed paths, where N8 was not.

The project's own checks on N8 with the L28 lanes
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain
     - pass: 28 chains, 13,728 scan flops, longest 523
   * - clock insertion
     - pass: latest sink 4.848 ns with derate (at most 5.1), 4.617 ns without; port registers 3.341 to 4.402 ns
       without derate against the plan's window of 4.4 to 4.85 ns
   * - TopMetal2 spacing
     - pass, narrowest spacing between wide lines 7.970 um
   * - manufacturability
     - fail: no shape on reserved Metal4 tracks; 372 clock trunk segments below Metal4 at the top, 62 in each lane
   * - flat timing, func slow
     - fail: setup -0.847 ns inside the lanes (the L28 lane's own worst path); hold met
   * - flat timing, shift slow
     - fail: setup -1.676 ns from ``rst_core_n`` through the top's repeater chain into lane 2's reset fanout
   * - flat timing, func and shift fast
     - pass

The lane L31 alone: scan shift passes (4 chains, 1,975 flops), clock insertion passes (mean 1.994 ns), the lane has
no TopMetal2 as its layer plan gives, and the manufacturability report fails on 78 clock trunk segments below
Metal4 (132 um on Metal2, 417 um on Metal3 outside pin stubs, the longest 139 um of ``clk_north_tap_net`` on Metal3
along the north edge of bank 0); no shape lies on a reserved Metal4 track.

Top, run N9 on the L31 lane
---------------------------

.. code-block:: text

   SIGNOFF FAIL node (not signed off): 23 passed; failed: macros, record; open: antenna, lvs, slack, electrical,
   levels, faults; not applicable: frozen, rebuilt; not run: drc

Record failed only on its pending row, now removed. Macros failed because the database's lane master kept the Metal4
obstructions of the L28 LEF: N9 was built from N8's floorplan, and the node's floorplan stage followed only the lane's
outline and pins. LVS matched the top against the GDS with L31 merged in, so the stale obstructions led to no short
that LVS sees. The node's floorplan stage now follows the lane's whole LEF. Setup misses by 0.033 ns on one endpoint
in the configuration registers; hold is met (+0.031 ns). Four pins are over the slew limit (worst 2.60 ns) and nine
over capacitance (worst 369 fF). Antenna: 15 nets, worst ratio 565. Faults: 3 of 4 show; ``unannotated_net`` cannot,
since flat timing fails on the clean node.

The project's own checks on N9 with the L31 lanes: scan shift passes through all 28 chains, the four-state reset
simulation passes, clock insertion passes (latest sink 4.749 ns with derate, 4.523 ns without; port registers 3.18 to
4.22 ns without derate, below the plan's window of 4.4 to 4.85 ns), TopMetal2 spacing passes, the manufacturability
report finds no shape on a reserved track and 343 clock trunk segments below Metal4 at the top, and flat timing fails
at the slow corner: -0.411 ns (func) on the lanes' own worst paths and -2.353 ns (shift) from ``rst_core_n`` into the
lanes' reset fanout; hold is met at both corners in both modes.

N10, the top rebuilt from its floorplan on the L31 lane, passed the macro check alone (``--only macros``) and has had
no other sign-off run.
