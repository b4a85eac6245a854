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
later commits.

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

Top, run N24 (not complete)
---------------------------

N24 is N23's flow on L41's views with the diodes of the plan, Antenna diodes, from an empty build folder. Its final
stage wrote the GDS late in the session. The GDS antenna check passed on it; sign-off has not run on it.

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

.. figure:: images/lane_route_L41_small.png

   The lane of run L41 after routing and the repair rounds, cells coloured by unit.

.. figure:: images/node_route_N24_small.png

   The top of run N24 after routing, the repair rounds, the detour and the leaf sizing stages, cells coloured by
   unit, with the power grid hidden.
