Lane routing
============

Run L22 took the placed lane (Lane placement, L22) through the clock tree, global routing with repair on the routes,
fill and detailed routing.

Clock tree
----------

The tree builder clusters the sinks by 8 (IHP's fanout limit holds on the clock too), with 100 um between buffers
and ``sg13g2_buf_16`` at the root. Trunk nets, the clock nets that drive no register, are routed on Metal4 and Metal5.
Hold is repaired at the slow and fast corners with a 50 ps margin, setup with a 50 ps margin.

.. code-block:: text

   worst slack max 0.044
   worst slack min 0.044
   1.887 source latency u_reset_sync.second_stage$_DFF_PN0_/CLK ^
  -0.841 target latency u_lane_regs.g_gain[0].u_gain_gate.u_cell/CLK ^
   clock_buffers 435

The latest flop is clocked at about 1.9 ns, against the 2.6 ns that the plan builds a lane's tree to, and the
clock gates of the gain registers at 0.84 ns, which the setup skew of 1.30 ns between them reflects. No delay was
added to reach the plan's figure, and the SRAM clock pins are not tapped ahead of the flops as the plan gives; both
are open.

Global routing
--------------

After the tree the estimate rose from 816 to 2,202 overflowing tiles, most of them on Metal4 in the corridor, where the
clock trunks now also run. Repair on the global routes met setup and hold:

.. code-block:: text

   Metal2           48687         34334           70.52%             0 /  3 / 505
   Metal3           84565         59514           70.38%             3 /  0 / 315
   Metal4           85555         39299           45.93%             1 /  4 / 1218
   Metal5          141929         66435           46.81%             5 /  0 / 164
   Total           360736        199582           55.33%             9 /  7 / 2202
   worst slack max 0.005
   worst slack min 0.051

Antenna repair is not run at global routing. With overflow left in the estimate, each round of diodes reroutes the
dirty nets through the router's maze loop, and in L17 and L21 that had not ended after 18 and 12 minutes.

Detailed routing
----------------

The first attempt, of up to 40 iterations, was stopped at the second; the second, of up to 16, at the tenth, when
its iterations had grown to over 10 minutes each and the count had levelled off:

.. code-block:: text

   15309 5121 4839 3105 2889 2719 2635 2532 2488 2471
   Viol/Layer      Metal4   Via4 Metal5
   Cut Spacing          0      4      0
   Metal Spacing      162      0     64
   Short             2171      0     70

What is left is almost all Metal4 shorts, which the router does not reduce from one iteration to the next. The run
that makes the routed database stops after four iterations, so that the final views, the GDS and a whole sign-off run
can follow; its violations are the routing item of the pending list.

The router's report of that run places the cause:

.. code-block:: text

   violation type: Short
   	srcs: net:corridor_526_net net:VSS
   	bbox = (297.9800, 305.1950) - (298.1800, 308.4250) on Layer Metal4

Of its 2,889 violations, 1,980 lie over bank 1 and 884 over bank 0, and 2,521 are against ``VDD`` or ``VSS``: signal
wires on Metal4 over an SRAM, against its ``VDD!`` and ``VSS!`` stripes. The SRAM's LEF obstructs Metal4 only in part,
so the global router counts free Metal4 tracks over the banks and routes crossings straight across them, and the
detailed router then cannot leave the supply stripes. Only 20 violations lie in the corridor. The fix, for the next
run, is a routing blockage on Metal1 to Metal4 over each SRAM with its halo, as the plan assumes, so that the
crossings are forced into the corridor already in the estimate.

After four iterations and the final stage, the extracted slow corner of the lane reads WNS -1.975 ns and TNS
-239.8 ns, on the long crossings whose corridor repeaters now see over 3 ns of input slew, and the GDS streams with
every cell's layout (319 cells, no error).

.. code-block:: text

   worst slack max -1.975
   tns max -239.823
   worst slack min 0.065
   corridor_141/A                          2.51    4.24   -1.73 (VIOLATED)


Fixes after L22
---------------

Two faults of L22 are fixed in the flow, and the placement of run L23 shows their effect; L23 was not routed in this
pass, so the routed database and the figures above are still L22's.

* Output ports are no longer given corridor repeaters. In L22 a repeater pair stood between ``delay_applied``'s
  register and its port, and since a port keeps the name of its net, the netlist gave ``delay_applied`` two drivers
  and a loop (sign-off structure and equivalence checks).
* Metal4 capacity over each SRAM, 2 um inside its edge, is taken away in the global router, so that crossings are
  routed through the corridor and not across the supply stripes.

.. code-block:: text

   corridor_buffers 554
   worst slack max -0.173
   tns max -1.194
   Metal4           85462         34190           40.01%             0 /  4 / 248
   Total           360640        180169           49.96%             8 /  7 / 601

L24: an obstruction over the SRAMs
----------------------------------

Run L24 routed the L23 placement with a Metal4 obstruction over each SRAM on top of the closed global-routing
capacity. The detailed router fell from 13,937 violations to about 1,500 by its seventh iteration and then held
there, and the run was stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1536.
   Viol/Layer      Metal4   Via4 Metal5
   Short             1473      0     19

A three-iteration repeat of the same route with a report after each iteration placed the stuck shorts. Of 3,591
violations after the second iteration, 1,574 are Metal4 shorts over the two banks, against the obstruction or the
``VDD``/``VSS`` stripes, on 68 nets: 15 clock trunk nets, 15 corridor repeater nets and 38 others. The global route
had left them there. Closing a layer makes its capacity zero, but a route that goes on with overflow still takes the
tile, and 46 nets had Metal4 guides, 76 Metal3 guides and 30 Metal2 guides inside the banks:

.. code-block:: text

   violation type: Short
   	srcs: net:VSS net:clknet_6_55_0_clk_core_regs
   	bbox = (510.1400, 604.7000) - (510.3400, 735.6600) on Layer Metal4

So the obstruction does not keep the routes off the banks. It was taken out again, since the router does not route
round it either.

L25: no single-drive buffers, and the global route over the banks
-----------------------------------------------------------------

The worst paths of L24 at global routing (WNS -0.344 ns) and its recovery paths ran through chains of up to twelve
``sg13g2_buf_1`` fanout buffers, each with 0.4 to 0.7 ns of output slew:

.. code-block:: text

     5    0.098    0.623    0.549    2.650 ^ fanout9477/X (sg13g2_buf_1)
     7    0.052    0.338    0.522    3.171 ^ fanout9469/X (sg13g2_buf_1)
     8    0.054    0.349    0.452    3.623 ^ fanout9467/X (sg13g2_buf_1)

``sg13g2_buf_1`` was added to the cells that placement, the clock tree and routing repair may not use. Run L25
placed the lane again with it:

.. list-table::
   :header-rows: 1

   * - placed lane
     - L23
     - L25
   * - WNS, TNS (ns)
     - -0.173, -1.19
     - -0.131, -0.28
   * - ``sg13g2_buf_1`` instances
     - 2,283
     - 0
   * - design area (um2)
     - 630,212
     - 634,759
   * - overflow estimate (tiles)
     - 601
     - 690

After the tree and repair on the global routes L25 reads WNS +0.014 ns and hold +0.050 ns, but its global route left
51 nets with Metal4 guides inside the banks, and the detailed router stood at 5,496 violations after its second
iteration, so it was stopped. The L25 tree was routed globally in three more ways, without repair, and the routes
were compared by their guides inside the banks:

.. list-table::
   :header-rows: 1

   * - global route
     - overflow (tiles)
     - nets with guides inside the banks (Metal2, Metal3, Metal4, Metal5)
   * - 50 rounds, after repair on the routes (the stage as in L25)
     - 2,498
     - 30, 73, 51, 30
   * - 150 rounds
     - 1,777
     - 13, 50, 34, 19
   * - 150 rounds, with a Metal2 region adjustment of 0.35 over the corridor
     - 3,532 (the adjustment lowered the Metal2 resource from 48,687 to 40,779 rather than raising it)
     - not counted
   * - the CUGR router
     - 5,768 (its own count)
     - none, 36, 148, 318

The global route stage now runs 150 rounds. The cause is capacity: 315 nets must cross a horizontal line through bank
1 and 288 one through bank 0, and with Metal4 and Metal2 closed over the banks only the corridor carries them, beside
the corridor's own cells.

L26: more rounds, and antenna repair after detailed routing
-----------------------------------------------------------

Run L26 took the L25 tree through the global route of 150 rounds. In a first attempt, repair on the routes and the
incremental routes after it brought the overflow back to 2,521 tiles and 57 nets with Metal4 guides inside the banks,
so the stage now ends with one more full route of 150 rounds. With it L26 ended at 2,045 tiles and 41 such nets
(Metal2 14, Metal3 48, Metal5 17). The detailed router then went
from 13,309 to 1,936 violations in eight iterations, 1,735 of them Metal4 shorts against the bank supply stripes on
51 nets, 20 of them clock trunk nets.

Antenna repair followed on the detailed routes (18 nets), with a reroute of three iterations. The count rose to 4,521
and ended at 3,770: the router leaves the routed nets alone for its first three iterations, so three cannot reach
them. Fill then failed the padding check beside a new diode, and no database was written:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (1).
    u_insert_gain.scaled_sample\[46\]$_DFF_PN0_
   [ERROR DPL-0033] detailed placement checks failed.

Antenna repair now runs in a stage of its own after detailed routing, together with timing repair on the extracted
parasitics and the fill, with legalization under the padding rule and a reroute of eight iterations.

L27: one clock tree per band
----------------------------

The lane's clock pin is at the centre of the south edge, and a single tree over the lane puts trunk segments across
both banks. In run L27 a buffer at the pin feeds a hub buffer in the corridor at the shared band, and one tap per
band drives that band's registers, gates and SRAM clock pins (north 329, shared 836, south 725 sinks), each band
with a tree of its own. After the tree setup slack is +0.060 ns and hold +0.034 ns (L25: -0.089 and +0.039), with
356 clock buffers instead of 434.

.. list-table::
   :header-rows: 1

   * - run
     - overflow after the first full route (tiles)
     - overflow at the end of the stage
     - nets with Metal4 guides inside the banks
     - violations after eight detailed iterations
   * - L26
     - 1,777 (the comparison above)
     - 2,045
     - 41
     - 1,936
   * - L27
     - 1,135
     - 1,649
     - 21
     - 1,313

Of L27's 1,313 violations, 1,149 are Metal4 shorts against the bank supply stripes, on 35 nets. The worst of them,
``clk_hub_net`` with 84, is the hub's own net: the tree builder had moved the three taps from the corridor to the
centres of their bands, so the hub reached them across the banks. The trunk buffers are now fixed in the corridor
after legalization, with a corner buffer at the foot of the corridor so that the pin's net runs along the south band;
run L28 carries that change.

Repair after detailed routing
-----------------------------

L27 is the first run through the repair stage that follows detailed routing. It reads the parasitics that a separate
session extracted, because extraction rewrites the routes in a form that the detailed router then refuses:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1010.64, 402.89) end=(1011.84, 404.88), layer Metal2 on net net279

On the extracted L27 the slow corner read WNS -2.169 ns and TNS -84.3 ns. The stage buffered 42 nets for slew and
capacitance, upsized 156 cells (its own estimate after sizing: WNS -0.464 ns), added 80 hold buffers and 86 antenna
diodes for 65 violations, legalized, and routed again the 2,626 nets whose cells had changed or moved. The final
stage then read:

.. list-table::
   :header-rows: 1

   * - L27
     - after detailed routing
     - after the repair stage
   * - WNS, TNS at the slow corner (ns)
     - -2.169, -84.3
     - -1.018, -18.2
   * - hold (ns)
     - +0.003
     - +0.053
   * - nets over the antenna ratio
     - 65 (repair's count)
     - 6
   * - router violations
     - 1,313
     - 2,291

The reroute made the route worse: legalization after the repair moved cells by 8,753 um in all (at most 114 um), and
eight iterations did not bring the rerouted nets back to where the detailed route stage had left them. The worst
slews that remain, up to 3.62 ns at ``corridor_16/A``, are on corridor nets whose first stretch is driven by a
small cell.

L28: the trunk buffers held in the corridor
-------------------------------------------

Run L28 repeated L27 from the clock tree with the trunk buffers fixed in the corridor and the corner buffer at its
foot. No clock net is left across the banks. All 953 violations after eight detailed iterations lie over the banks,
on 21 signal nets.

.. list-table::
   :header-rows: 1

   * - run
     - overflow at the end of the global route stage
     - nets with Metal4 guides inside the banks
     - violations after detailed routing
     - after the repair stage
     - WNS, TNS at the slow corner after the repair stage (ns)
     - nets over the antenna ratio
   * - L27
     - 1,649
     - 21
     - 1,313
     - 2,291
     - -1.018, -18.2
     - 6
   * - L28
     - 1,156
     - 12
     - 953
     - 1,088
     - -0.847, -14.8
     - 8

The worst slew of L28 is 4.24 ns at ``u_lane_regs.cell_521/Y``, on a net whose two pins lie 146 um apart and whose
route is 1,081 um long; ``cell_29/Y`` (``sg13g2_nand3_1``) drives a corridor repeater 480 um away through 1,253 um of
wire.

L29 to L31: every crossing through the corridor
-----------------------------------------------

Of the 21 nets that L28 left shorting over the banks, most had been made after the placement stage split the
crossings at the band doors: fanout and long-wire buffers of the resizer (``wire10412`` at (659, 140) driving
``wire10411`` at (964, 416) straight across bank 1), the reset and scan-enable fanout trees, a port buffer in the south
band fed from a ring output register in the north band, and cells that the resizer placed on the far side of a bank
from their loads. A pass in Tcl (``flow/doors.tcl``) now gives every net whose box from driver to load overlaps a bank
a repeater at the door of each band in the corridor. It runs at the end of placement, after the repair of the global
route stage (before its last full route), and in the repair stage after its changes. Electrical repair at placement
and global routing keeps a margin of 20% on slew and capacitance.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - estimate after placement (overflow, tiles)
     - global route stage: first full route, end of stage (tiles)
     - nets with upright overflow over the banks at the end of the stage
   * - L28
     - (before)
     - 690
     - 1,135, 1,156
     - 12 with Metal4 guides inside the banks
   * - L29
     - the pass, and Metal2 given a region adjustment of 0.45 in the corridor
     - 3,101
     - 7,803 after the first full route, stopped
     - n/a
   * - L30
     - Metal2 at 0.45 in the corridor and 0.65 elsewhere
     - 534
     - 1,146, 1,375
     - 31
   * - L31
     - the shared band's door at the edge that faces the other band
     - 64
     - 125, 189
     - 3

L29's region adjustment took Metal2 capacity away in the corridor instead of giving it (48,687 to 38,599 in all),
because a region's reduction applies to what the layer's reduction has left. L30 sets the layer's reduction to the
corridor's value and a region east of the corridor back to 0.65. With every crossing now in the corridor, L30's route
overflowed the corridor at the shared band: the north-to-shared nets ran down the corridor to a door in the middle of
the shared band, beside the nets that pass from band to band, and the global router spilled upright wires onto the
banks (for example ``corridor_488_net``, whose two pins both lie in the corridor). In L31 a net between the shared
band and the north band enters the shared band at its north edge, and one to the south band at its south edge, so
that the corridor's upright tracks beside the shared band carry only the nets from band to band.

L31 ran to GDS:

.. list-table::
   :header-rows: 1

   * - stage
     - L28
     - L31
   * - placement: WNS, TNS (ns), cell area (um2)
     - -0.131, -0.28, not recorded
     - -0.117, -0.13, 310,277
   * - after the tree: setup, hold (ns)
     - not recorded
     - +0.091, +0.046
   * - global route: overflow at the end of the stage, WNS, TNS (ns)
     - 1,156, -0.296, -0.69
     - 189, -0.387, -0.85
   * - detailed route, violations after eight iterations
     - 953, on 21 nets over the banks
     - 9, on two nets at the north edge of bank 0
   * - extracted after detailed routing: WNS, TNS (ns)
     - not recorded
     - -1.654, -42.4
   * - repair stage
     - 1,088 violations after the reroute
     - 2 buffers, 100 cells resized, 20 hold buffers, 69 diodes; 1,249 nets routed again, 2 of them for their
       violations; no violation left
   * - final: WNS, TNS, hold (ns)
     - -0.847, -14.8, +0.052
     - -0.411, -1.70, +0.048
   * - pins over the slew limit (flow's report), worst
     - 48, 4.24 ns
     - 6, 2.96 ns at ``u_lane_regs.cell_521/Y``
   * - nets over the antenna ratio (flow's report)
     - 8
     - 5

The two nets that the detailed route left over bank 0 had kept their routes through L31's first repair stage,
which routed again only the nets that the repair changed. The stage now also routes again every signal net that the
detailed route's report names, from fresh guides; the rerun of L31's repair stage did so for both and ended with no
violation. The legalization in the repair stage still moved one cell by 119.5 um (4,301 um in all).

The lane after the repair stage of L31. No signal wire crosses the banks; the corridor west of them is full:

.. image:: images/lane_route.png

The picture of L27 after its repair stage, with the vertical wires across the two banks that shorted against
their supply stripes, was replaced by L31's below.

L32 and L33
-----------

L32 took the lane from its floorplan with the changes of the fourth closure pass: the fitted wire estimate (Closure,
fourth pass), the lane's TopMetal1 straps at 2.0 um, a reset tree in bands under the synchronizer's mux, ring port
registers delayed into the plan's clock window, the clock trunks routed first and alone with Metal1 to Metal3 closed
outside their pins, the repair stage with the electrical margin, antenna rounds on the final routes and the clock
tree's cells held in place.

Two first attempts were stopped. The reset tree split by position alone crossed the banks at every level, took a pair
of corridor repeaters each time and reached 5.36 ns against the lane's 4.5 ns bound (-1.283 ns at placement); the
tree now has one subtree for each band. The full detailed route, run in the same session after the trunk route,
stalled in its first iteration, because the router keeps the design that it first read, blockages and all; the trunk
route now has a session of its own. The repair stage then stopped on ``ANT-0016`` for ``clk_core``, since the
antenna repair cannot build the wire of a fixed net; the trunks are routed nets again in that stage.

.. list-table::
   :header-rows: 1

   * - figure
     - L31
     - L32
   * - placement: WNS, TNS (ns)
     - -0.117, -0.13
     - -0.228, -0.77 (heavier Metal5 estimate; the reset bypass now timed)
   * - after the tree: setup, hold (ns)
     - +0.091, +0.046
     - +0.042, +0.049
   * - global route: overflow at the end of the stage, WNS (ns)
     - 189, -0.387
     - 518, -0.200
   * - trunk route alone: violations, nets left to the full route
     - none
     - 12, clk_north_tap_net and clk_shared_tap_net (Metal4 shorts against the banks' supply pins)
   * - detailed route: violations after the last iteration
     - 9
     - 117, Metal4 shorts against the banks' supply pins near their pin edges and on the two tap nets
   * - repair stage
     - no violation left, largest legalization move 119.5 um
     - 13 nets rerouted for their violations, none left; one antenna round; largest move 31.1 um (a fanout buffer
       beside the north edge), the rest tie cells and buffers in the rows under bank 0's pin edge
   * - final, flow's timing (ns)
     - -0.411, hold +0.048
     - -0.040, hold +0.053, on the nominal extraction
   * - sign-off run
     - 22 passed
     - 25 passed; DRC, LVS, antennas and electrical pass; setup -0.522 ns; clocks fail

The 119.5 um moves of L31 came from clock buffers that the legalizer pushed aside for new hold buffers; with the clock
tree's cells locked in the repair stage, no cell moved further than 31.1 um.

L32's sign-off setup (-0.522 ns, 23 endpoints) against the flow's -0.040 ns on the same path comes from the corner
scaling of the extraction (Closure, fourth pass). Its clocks check failed on the port registers: the delay stages put
them 0.94 ns past the mean arrival where sign-off allows 0.5 ns, and gave twelve clock pins 230 ps of slew at the
typical corner against 150. The stages were taken out. The trunk report of L32 finds 42 segments below Metal4
(78 in L31), 17 of them on clk_north_tap_net, which the trunk route had left to the full route. L33 reruns the lane
from the clock tree without the port delay stages, with Metal4 closed over the macros for the trunk route and the
extraction scaled as sign-off scales it.

L33 reran the lane from the clock tree of L32's placement without the port delay stages, with Metal4 closed over the
macros during the trunk route, and with the repair stage timing the slow corner on the extraction with its
capacitance 12% up, as sign-off takes it. Its repair stage first stopped on ``DRT-0352`` in the antenna round, since
the antenna repair's reroute marks guides congested and the detailed router refuses them; the guides are now written
again unmarked before that reroute, and the stage was run again.

.. list-table::
   :header-rows: 1

   * - figure
     - L32
     - L33
   * - after the tree: setup, hold (ns)
     - +0.042, +0.049
     - +0.099, +0.045
   * - global route: overflow, setup (ns)
     - 518, -0.200
     - 260, +0.058
   * - trunk route alone
     - 163 fixed, 2 left to the full route
     - 107 fixed, clk_shared_tap_net left to the full route
   * - detailed route: violations after the last iteration
     - 117
     - 11
   * - repair stage
     - none left
     - 1,247 nets routed again, 3 of them for their violations, one antenna round, none left; largest legalization
       move 47.0 um (a tie cell under bank 0's pin edge)
   * - final, flow's timing (ns)
     - -0.040, hold +0.053 (nominal extraction)
     - -0.057, TNS -0.076, hold +0.042 (slow corner scaled as sign-off scales it)
   * - sign-off run
     - setup -0.522 ns, clocks fail
     - setup -0.057 ns on 2 endpoints, the same figure as the flow's; clocks pass; four slew pins at the slow corner
       (worst ``cell_42/B`` 2.74 ns against 2.507) and one SRAM data pin at the typical corner (0.486 ns against 0.476)
   * - clock trunk segments below Metal4 (manufacturability report)
     - 42
     - 2, 40 um of Metal3 on two leaf-level trunk nets of the north band

L33's sign-off run was made from a copy of the lane configuration pointing at its folder, without the fault check,
whose commands read the flow's default folder, and without recording; L32 is the lane's recorded run.

.. image:: images/lane_route_L33.png

L34 and L35
-----------

L34 took L33's detailed route again through a repair stage of two rounds: the first on the extraction of the detailed
route, the second on the extraction of the first round's routes. In L33 the one round reached -0.057 ns and left four
slew pins that it had not seen, since its own reroute had carried them onto new paths.

The first attempt kept the repair as it stood and only added the second round. It ended at -0.017 ns with three slew
pins (a 322 um net from ``cell_41``, a nand3_1, at 2.74 ns, and an SRAM data pin at 1.29 ns) and a fanout of 15 on a
buffer that the antenna repair ahead of the reroute had given ten diodes. The resizer judges a buffer that it adds
without parasitics for the new nets (``EST-0027``), so it had left the nand3_1's net alone in both rounds; and the
legalizer had moved 94 cells over 10 um to make room for 7 new ones, so that 602 nets were routed again. Three changes
followed:

* A net that is still over its slew limit on its extracted wire after the resizer's repair gets a buffer between its
  driver and its far loads, beside the loads where one of them is an SRAM pin.
* Every cell that the repair did not add or change is held during legalization, except those within 10 um of a new
  or resized cell. With every unchanged cell held, the second attempt carried an upsized flop 204 um and was stopped.
* The antenna repair ahead of the reroute is gone. The rounds after the reroute repair the antennas on the final
  routes, with every other cell held while the diodes are legalized: the third attempt stopped on ``DRT-0206``,
  since the legalizer had moved a routed cell from under its wires.

.. list-table::
   :header-rows: 1

   * - figure
     - L33 (one round)
     - L34, first round
     - L34, second round
   * - setup before the round (ns)
     - -0.574
     - -0.574
     - -0.071
   * - slew pins before the round
     - 2
     - 2
     - 2 SRAM data pins
   * - nets split by the added buffer
     - none
     - 1
     - none
   * - cells held in legalization, largest move
     - the clock tree's, 47.0 um
     - 18,820, 47.8 um
     - 20,171, 57.3 um
   * - nets routed again
     - 1,247
     - 858
     - 223
   * - antenna diodes after the reroute
     - none needed
     - 70 on 45 nets, one round
     - 4, one round

L34's final views read +0.075 ns of setup and +0.051 ns of hold in the flow. Its sign-off run (28 passed) passes every
slack and electrical item at all three corners in both modes, setup +0.0748 ns and hold +0.0606 ns. The two checks
show as failed only because their pending rows have nothing left under them. The fault check stays open, because the
manufacturability report still fails on the clean lane. It finds 8 trunk segments below Metal4 against L33's 2. The
clock buffers beside repaired cells were free to move, and their trunk nets were routed again on Metal2 and Metal3.
The clock tree's cells are now held in every case. L35 ran both rounds again from the same detailed route with that
change and wrote a database identical to L34's, so the freed clock cells were not the cause: none of them had moved.
The trunk nets were routed again by the detailed router itself, which rips up wires of any type where it mends the
violations around the repaired nets (the trunks' fixed type is reset to routed in this stage, since the antenna
repair cannot build a fixed net's wire).

A reroute of the low trunk nets alone was tried on L34, in a session of its own, with the layer of each low segment
closed 2 um either side along it. It took 27 minutes, left 10 router violations where the closures met other nets'
wires, and 2 low segments, one of them new. It was not kept.

L36 and L37
-----------

L36 routed L34's placement and tree again with the trunk nets held through every later route. The detailed router
rips up wires of any type where it mends a violation and routes them again on any layer, so each trunk net now goes
to the router as a special net: a copy of its wire as special wires, which the router reads as fixed shapes of that
net, its own wire detached meanwhile and its guides set aside. The router's write-back stopped with signal 11 in
``dbITerm::setAccessPoint`` on the first try, and dropped the trunk wires on the second, which had left them
attached; the stored access points are now dropped before the route (the router finds them again) and the wires
detached. A second trunk route, in a session of its own, takes the trunk nets that the first left low or in a
violation, with Metal1 to Metal3 opened only around their own pins and the other trunk nets held.

The first attempt left the shared tap net ``clk_shared_tap_net`` in a violation in both trunk routes, shorted against
a bank supply pin on Metal4 at the top edge of bank 1: it ran on Metal5 over the bank, where the rails' via pads
leave every track free, and changed tracks there on Metal4. The full route routed it the same way, and the first
repair round routed it again, as a net in a violation, with four segments below Metal4 (102 um, the longest 70.8 um
of Metal3 in the shared band). That attempt was stopped in its second round. With Metal5 closed over the macros as
well as Metal4 in the trunk routes, all 108 trunk nets were clean in the first trunk route, and the second had
nothing to do.

L36 then ran to its final views with no trunk segment below Metal4 and no router violation, and its manufacturability
report passed. Its sign-off run, stopped after its LVS check and not recorded, found 7 shorts between held trunk nets
and other nets (among them ``clk_north_tap_net`` with ``stage_data[57]``, and three ``clk_shared_tap_net_regs``
nets with delay-line logic). The special wires were copied with the wire path iterator, which leaves out the router's
rectangles (its patches): 1,154 of them on the lane's 107 held trunk nets, which the router never saw and other nets
crossed. The router also reports no conflict between two fixed shapes, such as a held wire and a cell's pin. L37
copies the patches from a DEF of the block, and the repair rounds leave to the router every trunk net whose wire
below Metal4 lies within 1 um of a cell that the round added, resized or moved.

.. list-table::
   :header-rows: 1

   * - figure
     - L34
     - L37
   * - trunk routes
     - 107 of 108 trunk nets clean, the shared tap net left to the full route
     - 108 of 108 clean in the first; the second found nothing to do
   * - detailed route: violations after 8 iterations
     - 11
     - 9
   * - trunk nets held in the detailed route, the first round, the second round
     - none
     - 108 (1,159 patches), 104, 107
   * - trunk segments below Metal4: after the detailed route, the first round, the second round
     - 2, 8, 8
     - 0, 0, 0
   * - first round: setup before (ns), nets split, nets routed again, diodes
     - -0.574, 1, 858, 70 on 45 nets
     - -0.540, 2, 793, 63 on 39 nets
   * - second round: setup before (ns), nets routed again, diodes
     - -0.071, 223, 4
     - +0.007, 100, 7 on 3 nets
   * - largest legalization move, first and second round (um)
     - 47.8, 57.3
     - 46.5, 41.6
   * - final, flow's timing (ns)
     - +0.075, hold +0.051
     - +0.036, hold +0.049

L37's sign-off run gives SIGNOFF FAIL with 29 passed, on its fault check alone: with the trunk report clean, the
``reserved_track_pin`` entry showed, but the phrase it looked for, ``reserved Metal4 tracks``, is also in the report's
heading, so the command could not tell the fault apart. The entry now looks for ``shapes on reserved Metal4 tracks``,
which only the failing line prints; the fault check alone then passed all four entries. That run was recorded. The
whole run again on the committed configuration, 22 minutes beside the top's flow, gives SIGNOFF PASS, 31 passed:
setup +0.0362 ns and hold +0.0543 ns, every slew and capacitance pin, clocks (port registers within 0.267 ns of
their mean arrival of 1.837 ns at the slow corner, clock pins at 54 ps of slew at the typical corner), IR drop
0.207% on VDD (2.49 mV) and 0.186% on VSS against the lane's 2.0%, DRC, LVS, antennas, the four fault entries and the
record. The lane's own checks on L37: the manufacturability report passes (108 trunk nets, 6,679 um on Metal4 and
12,606 um on Metal5, below Metal4 only pin stubs of 4.4 um on Metal2 and 104.6 um on Metal3 within 2 um of a cell on
their net, and no shape on a reserved Metal4 track), and so does the clock insertion check (all sinks 1.119 to
1.965 ns without derate, mean 1.836 ns).

.. image:: images/lane_route_L37.png
