Antenna diodes
==============

A rebuild of commit c3b6f77 (the flow of L40b and N23), measured outside this repository on the top's GDS with the
kit's antenna deck made strict, so that a diode or driver counts only from the metal layer that joins it to the
gate, had 14 nets over the ratio of 200, all inputs of ``u_lane3`` (the worst ``insert_sample[29]`` at 1526 on
Metal5, ``cfg_wdata[6]`` at 971 on Metal5, ``cfg_wdata[9]`` at 515 on Metal4). The top put a diode beside each lane
input on the top side, but its router joined some of them by a higher layer than the wire to the pin, and the
lane's own gates behind its inputs had none. That measurement was not repeated here, since the build folder of this
session started empty.

Both levels now put an ``sg13g2_antennanp`` beside each gate across the edge of a hardened block, once the repairs
on the global routes are done (the plan, Antenna diodes), and the project's GDS antenna check runs the strict copy
of the deck on each level's GDS (``make checks-lane-antennas``, ``make checks-node-antennas``). Runs L41 and N24
are the first build with them, from an empty build folder at commit d5b4360 (the flow) with the checks of the
later commits. N25 is N24 with the stages that the top gained after it, rerun from the leaf sizing stage.

Lane, run L41
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - L41
   * - diodes, after the repairs on the global routes
     - 182 beside SRAM input pins, 144 beside gates driven by SRAM outputs, 176 beside gates driven by the lane's
       inputs (after the tree, ``clk_core`` drives only the root buffer); 476 tied SRAM inputs left to the tie cell
       beside each; legalization moved cells by 18,727 um in all and 145.9 um at most
   * - global route
     - no overflow; setup +0.020 ns, hold +0.061 ns (L40b: -0.031 ns)
   * - detailed route
     - no violation
   * - repair rounds
     - extracted setup -1.187 ns before the first round (L40b -0.703 ns) and -0.132 ns before the second (L40b
       -0.049 ns); the rounds added 71 diodes of their own antenna repair, and 573 diodes stand in the final netlist
   * - final stage
     - setup +0.055 ns, hold +0.050 ns; ``check_antennas`` finds no net; 117 gates across a block edge have no diode
       of their own net within 40 um of the place where theirs was put: 19 SRAM inputs that the repair rounds gave
       a hold buffer (``sg13g2_dlygate4sd3_1``) placed beside the pin, whose own drain is then the diode on the pin's
       net, 34 SRAM inputs whose diode was legalized 40 to 70.7 um away in the crowded band under bank 0, 7 gates
       driven by SRAMs (up to 66.2 um) and 57 gates driven by the lane's inputs (up to 145.9 um)
   * - GDS antenna check
     - PASS: no gate over the ratio of 200 on the lane's GDS, SRAMs included (about 7 minutes)
   * - sign-off
     - SIGNOFF PASS (31 passed, figures recorded): setup +0.055 ns, hold +0.059 ns at the fast corner, port skew
       0.090 ns, IR drop 0.189% on ``VDD`` (2.27 mV) at 39.4 mW, cell area 330,593 um2 (L40b 327,976)

The first sign-off run of L41 failed one fault: the planted Metal2 wire on the lane's ``clk_core`` net passed the
manufacturability check, because the diode beside the clock root buffer made that net a leaf net, whose wire the
check does not judge. The check now takes no antenna cell for a load (109 trunk nets, 108 before), and the fault
puts its wire 5 um clear of every cell on the net; the second run passed all six faults, among them the new
``antenna_plate`` (a gate under a 900 um2 Metal1 plate, Metal1 ratio 6923).

The lane's own checks pass on L41: macro inputs, manufacturability, TopMetal2 spacing, clock insertion (latest sink
2.000 ns with derate), the scan shift through its 4 chains, and the GDS antenna check.

Top, run N24
------------

N24 is N23's flow on L41's views with the diodes of the plan, Antenna diodes, from an empty build folder. It passes
the GDS antenna check but fails sign-off on one register clock pin, and the project's manufacturability check on two
trunk segments.

.. list-table::
   :header-rows: 1

   * - stage
     - N24
   * - diodes, after the repairs on the global routes
     - 920 beside lane and SRAM input pins, 1,052 beside top gates driven by lane or SRAM outputs, 610 beside gates
       driven by the top's inputs; 412 tied SRAM inputs left to their tie cells; legalization moved cells by 83.4 um
       at most
   * - global route
     - no overflow; setup -0.528 ns and hold -0.018 ns, against +0.051 ns and +0.051 ns that the repairs reached
       before the diodes went in (N22: +0.037 ns on the global routes). The worst path runs through a 391 um net of
       an ``sg13g2_nand2_1`` (``cell_12996`` to ``cell_12997``), whose two cells were already that far apart after the
       tree; how the diodes' legalization and the incremental route after it lost the repair's margin was not traced
   * - detailed route
     - no violation after the route
   * - repair rounds
     - extracted setup -1.201 ns before the first round (N22 -0.941 ns) and -0.042 ns before the second (N22
       -0.426 ns), hold +0.046 ns; no router violation after the first round
   * - detour stage
     - no trunk net detoured (727 trunk nets)
   * - leaf sizing
     - setup +0.190 ns and hold +0.050 ns on the extracted wires before it; the tap of the middle port group's
       clock gates again left at 0.244 ns of slew, already an ``sg13g2_buf_16``
   * - final stage
     - setup +0.211 ns, hold +0.029 ns; ``check_antennas`` finds no net; 36 gates across a block edge have no diode of
       their own net within 40 um of the place where theirs was put: 26 gates driven by the top's inputs (up to
       83.4 um), 7 top gates driven by lane or SRAM outputs, among them repeaters that the repair rounds added on
       slow nets (``eco_split22443`` 640.1 um from its net's diode), one such gate and two block inputs
       whose net has no diode

   * - GDS antenna check
     - PASS (about 26 minutes): 2 gates over the ratio of 200, both at 200.0 from Metal4 on, at (348.845, 8.205)
       and (348.845, 10.010) um near the south edge of the die, within the 220 that may stand; none over 220
       (c3b6f77's rebuild: 14 nets, worst 1526)
   * - sign-off
     - SIGNOFF FAIL, 30 passed, failed clocks: the clock pin of ``u_register_port.u_request_sync.first_stage`` at
       172.56 ps of slew at the typical corner in both modes, against 150 ps; setup +0.211 ns, hold +0.022 ns, cell
       area 797,840 um2
   * - own checks
     - macro inputs, TopMetal2 spacing and clock insertion pass; manufacturability fails on two trunk segments on
       Metal3 (``clknet_3_2_1_clk_top_tap_net``, 2.40 um at (1169.2, 503.1) um, and
       ``clknet_3_5_1_clk_top_tap_net``, 3.36 um at (3068.1, 470.7) um), which the leaf sizing stage left when it
       routed those nets again (its report gives one segment below Metal4 for each); flat timing, scan shift and
       the four-state simulation were not run on N24

The register sits 600 um from its driver, an ``sg13g2_buf_16`` on a net of leaf drivers, at 0.212 ns of slew at
the slow corner on the extracted wires. The leaf sizing stage listed it as left, because its driver was already the
strongest buffer.

Top, run N25
------------

N25 continues N24's database from the detour stage, with three changes to the flow (commit 65db5dc). The leaf
sizing stage gives a register clock pin over the slow-corner target an ``sg13g2_buf_4`` of its own when the leaf's
driver is already the strongest. A stage after it puts a diode beside each gate across a block edge that has none
within 40 um, and a last stage routes again each trunk net with wire below Metal4.

.. list-table::
   :header-rows: 1

   * - stage
     - N25
   * - leaf sizing
     - as in N24, 10 leaf drivers sized up; the register port's first synchronizer stage (0.212 ns of slew at the
       slow corner) moved to a buffer of its own; 126 nets routed again, two trunk nets again with one segment
       below Metal4 each
   * - late diodes
     - 36 diodes: 8 beside repeaters that the repair rounds put on lane output nets, 2 beside lane inputs behind
       such repeaters (nets with no diode before), 26 beside hold buffers on the top's input port nets; 44 cells
       moved and 39 nets routed again, none left unrouted. The rows along the port edges are over 90% full for
       80 um in from the edge, so 23 of the hold buffers' diodes ended 43 to 98.5 um from their buffers. With
       every other cell held (first try), they ended 46 to 99 um away
   * - trunk nets below Metal4
     - one pass: the two nets routed again with Metal3 closed beside their low segments (32 rectangles), no router
       violation, no trunk net below Metal4 after it; the second and third passes found none
   * - final stage
     - setup +0.210 ns, hold +0.024 ns; ``check_antennas`` finds no net; 25 gates across a block edge have no diode
       of their own net within 40 um, all of them hold buffers on input port nets, 40.5 to 98.5 um (above)
   * - GDS antenna check
     - PASS: 2 gates at 200.0 from Metal4 on, the same two as in N24 at (348.845, 8.205) and (348.845, 10.010) um,
       within the 220 that may stand; none over 220
   * - sign-off
     - SIGNOFF PASS (31 passed, figures recorded): setup +0.210 ns, hold +0.011 ns, worst register clock pin at
       78.81 ps of slew at the typical corner (N24 172.56 ps), port skew 0.266 ns, IR drop 0.383% on ``VDD``
       (4.60 mV) at 191.4 mW, cell area 798,028 um2
   * - own checks
     - all pass: macro inputs, manufacturability (top trunks on Metal4 for 28,156 um, Metal5 for 66,482 um and
       TopMetal1 for 343 um, nothing below Metal4 but pin stubs), TopMetal2 spacing, clock insertion (latest sink
       4.967 ns with derate, ring and carrier port registers at 4.492 to 4.731 ns without derate), flat timing in
       both modes at both corners (setup +0.055 ns in functional mode at the slow corner, hold +0.024 ns at the
       fast corner), the scan shift through all 28 chains and the four-state simulation

With lane run L41, whose own checks passed, the project's 17 own checks pass on this build. ``make handoff`` and
``signoff run --release`` were not run on it.

.. figure:: images/lane_route_L41_small.png

   The lane of run L41 after routing and the repair rounds, cells coloured by unit.

.. figure:: images/node_route_N25_small.png

   The top of run N25 after routing, the repair rounds, the detour, leaf sizing, late diode and trunk stages,
   cells coloured by unit, with the power grid hidden.
