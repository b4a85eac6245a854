Node routing
============

N6 after routing
----------------

The second detailed route of N6, with the upper layers reduced by 0.15 again, ended with no router violation after
four iterations, and the final stage extracted it. Two faults of the top showed only on the routed database.

The latest clock sink of the flat insertion measurement, at 5.319 ns with derate, is a register behind a clone of
the capture clock gate of ``u_equalizer.gen_lane[3]``. The tree builder had placed the clone among its 24 registers
at x = 871 um, and the clock stage had joined its clock pin to the leaf net of the original gate, driven from
x = 3,014 um. The 2.1 mm wire loads the leaf buffer with 0.73 pF:

.. code-block:: text

     4    0.446    0.350    0.259    3.006 ^ clkbuf_3_7_2_clk_top_tap/X (sg13g2_buf_8)
     6    0.730    0.385    0.651    3.657 ^ clkbuf_leaf_17_clk_top_tap/X (sg13g2_buf_8)
     3    0.063    0.406    1.357    5.014 ^ clone_1_u_equalizer.gen_lane[3].u_lane.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
     8    0.071    0.088    0.293    5.306 ^ clone_1_u_equalizer.gen_lane[3].u_lane.u_capture_gate.u_cell_cluster0/X (sg13g2_buf_8)

A clone now joins the leaf net of the same tree whose driver lies nearest to it. The leaves of one tree arrive
together, so the clone keeps its original's clock arrival. A clock-tree run on the N6 placement (N6a) put both
clones on ``clknet_leaf_4_clk_top_tap_net``, driven from 230 um away.

The worst slew of N6, 5.64 ns at ``u_drop_crossbar.sample_q[94]``, is on a lane output net whose pins lie 890 um
apart and whose route is 3,713 um long. The routing stage repaired hold only, so nothing buffered the detour. It now
repairs slew, capacitance and setup on the global routes as the lane's stage does, with the placement padding set.

N7: the top again, on the L22 lane views
----------------------------------------

Run N7 rebuilt the top from synthesis with ``sg13g2_buf_1`` kept out of repair, the clone join above, and repair of
slew, capacitance and setup on the global routes. It uses the views written from the routed lane of run L22, as N6
did, because the lane runs after L22 were not finished when the top's clock tree was due.

.. list-table::
   :header-rows: 1

   * - stage
     - N6
     - N7
   * - placement, WNS (ns)
     - +0.455
     - +1.072
   * - clock tree, latest sink with derate (estimate)
     - 3.636 ns (lane clock-tree view)
     - 4.084 ns (routed lane view, 1.577 ns inside the lane)
   * - global route, setup and hold (ns)
     - +0.322, -0.012
     - +1.152, -0.148
   * - detailed route, violations after four iterations
     - 0
     - 37

The global route has no overflow. Antenna repair there put in 124 diodes, and its legalization now keeps the
padding rule: the first N7 routing stage stopped at the check after fill, with a diode beside a padded register
(``DPL-0033``), since the stage had not set the padding before.

The repair stage after detailed routing read, on the parasitics extracted from N7's detailed route, setup -1.539 ns
(TNS -10.9 ns) and hold -0.464 ns (TNS -56.6 ns) at the slow corner. It buffered 94 nets for slew and capacitance,
upsized 30 cells, added 374 hold buffers and 84 antenna diodes, legalized with at most 18 um of movement, and routed
the 1,861 changed nets again, from 7,906 violations to none in six iterations. The final stage then read:

.. code-block:: text

   worst slack max 0.087
   tns max 0.000
   worst slack min 0.019
   tns min 0.000
   u_drop_crossbar.valid_q[2]$_DFF_PN0_/D    2.51    4.99   -2.48 (VIOLATED)
   cell_18074/Y                              8     14     -6 (VIOLATED)

Seven pins remain over the slew limit, against 113 in N6. The worst are again top registers at the end of lane
output nets: the resizer buffers nets that the top's own cells drive, but not those that a lane pin drives, so such
a net needs a buffer of the top's own beside the lane pin. Three nets of the repair are over the fanout limit of 8.

The picture of N7 after its repair stage was replaced by N9's, at the end of this record.

N8: a top buffer behind every lane output, on the L28 lane
----------------------------------------------------------

N8 rebuilt the top from synthesis on the views of lane L28 (abstract and one timing view per corner, each written in
a session of its own). Global placement now puts one ``sg13g2_buf_4`` of the top behind every lane output that feeds
top logic (644 of them; outputs that only feed a port's buffer keep their nets), so that the resizer can size and
buffer the top's wire behind it.

.. list-table::
   :header-rows: 1

   * - stage
     - N8
   * - after the tree: setup, hold (ns)
     - +0.429, +0.046
   * - global route: overflow, setup, hold (ns)
     - 0, +0.495, -0.080
   * - detailed route, violations after four iterations
     - 23
   * - extracted, before the repair stage: setup, hold (ns)
     - -0.876 (TNS -22.1), -0.239 (TNS -7.7)
   * - repair stage
     - 42 buffers in 79 nets, 38 cells resized, 210 hold buffers, 69 diodes, 1,575 nets routed again, no violation
       left after six iterations
   * - final: setup, hold (ns)
     - +0.010, +0.048

The sign-off command's run on N8, with every check but drc and record and with its configuration's paths pointed at
N8 and the L28 lane, gave 24 checks passed. The clock checks now pass (N7 had 209.6 ps of clock slew on two pins at
the typical corner), and the slew behind lane outputs is gone: one pin is over the slew limit (0.607 ns against
0.595 at an alignment SRAM's data input), 14 over capacitance (worst 387 fF, boundary registers that drive lane
inputs). Setup misses by 0.010 ns on two endpoints in the configuration registers; hold is met at both corners.
Antenna: 13 nets, worst ratio 325.85. LVS matched the top and stops, as before, at the lane macro, which has not
passed its own run.

.. code-block:: text

   SIGNOFF FAIL node_N8 (not signed off): 24 passed; failed: antenna, lvs, slack, electrical, levels, faults;
   not applicable: frozen, rebuilt; not run: drc, record

The faults check errs in this run only because its fault commands name the committed paths, where N8 was not.

N9: the top on the L31 lane
---------------------------

N9 repeated N8 from the clock tree on the views of lane L31; the top's netlist, floorplan and placement follow only the
lane's outline and pins, which L31 did not change.

.. list-table::
   :header-rows: 1

   * - stage
     - N8 (L28 views)
     - N9 (L31 views)
   * - after the tree: setup, hold (ns)
     - +0.429, +0.046
     - +0.429, +0.046
   * - global route: overflow, setup, hold (ns)
     - 0, +0.495, -0.080
     - 0, +0.290, +0.046
   * - detailed route, violations after four iterations
     - 23
     - 9
   * - extracted, before the repair stage: setup, hold (ns)
     - -0.876, -0.239
     - -0.652 (TNS -13.2), -0.275 (TNS -10.4)
   * - repair stage
     - 42 buffers, 38 cells resized, 210 hold buffers, 69 diodes, 1,575 nets routed again
     - 36 buffers in 80 nets, 53 cells resized, 243 hold buffers, 79 diodes, 1,666 nets routed again (6 for their
       violations); no violation left
   * - final: setup, hold (ns)
     - +0.010, +0.048
     - -0.026 (one endpoint), +0.046
   * - pins over the slew limit (flow's report)
     - 1
     - 5, worst 2.67 ns
   * - nets over the antenna ratio (flow's report)
     - 13
     - 15

The worst slew of N9, 2.67 ns at ``u_drop_crossbar.sample_q[0]``, is at the end of a net from an ``sg13g2_buf_8`` at
(1,464, 548) to a register at (2,744, 514): 1,314 um between the pins and 4,614 um of route.

N10: the top rebuilt from its floorplan on the L31 lane
-------------------------------------------------------

N9's database still held the L28 lane's Metal4 obstructions, because the node's floorplan stage, which reads the lane
LEF into the database, followed only the lane's outline and pins. The floorplan stage now follows the whole LEF, and
N10 ran from the floorplan on L31's views.

.. list-table::
   :header-rows: 1

   * - stage
     - N10
   * - placement: setup (ns)
     - +0.883
   * - after the tree: setup, hold (ns)
     - +0.710, +0.040
   * - global route: overflow, setup, hold (ns)
     - 0, +0.576, -0.006
   * - detailed route, violations after four iterations
     - 5
   * - extracted, before the repair stage: setup, hold (ns)
     - -0.717 (TNS -12.3), -0.167 (TNS -4.3)
   * - repair stage
     - 39 buffers in 78 nets, 46 cells resized, 294 hold buffers, 114 diodes, 1,786 nets routed again (2 for their
       violations); no violation left
   * - final: setup, hold (ns)
     - +0.030, +0.041
   * - pins over the slew limit, over capacitance (flow's report)
     - 29, worst 3.37 ns at ``u_drop_crossbar.sample_q[79]``; 5
   * - nets over the antenna ratio (flow's report)
     - 14

N10's slew is worse than N9's (29 pins against 5), again at the far end of long crossbar nets. N10 has had no
sign-off run but its macro check, which passes (``signoff run --only macros``; the lane's LEF, Liberty and layout
agree with the database); the pending list gives N9's figures for the rest, and its macros row was removed.

The top of N9 after the repair stage:

.. image:: images/node_route.png

N11
---

N11 rebuilt the top on the lane views of L32 taken after the lane's clock tree, so that the top could start before
the lane was routed. Its flow carries the changes of the fourth closure pass (Closure, fourth pass): the fitted wire
estimate, the reset tree (5,853 loads, 840 buffers in one band, after the 944 buffers that placement had strung on the
net were taken out), the lane clock pins balanced to the latest of them, the clock trunks routed first and alone, and
the repair stage with the extraction scaled as sign-off scales it.

A first attempt delayed the carrier port registers into the plan's window and, through one shared stage, every lane
clock pin by 0.45 ns, which put the latest sink past the cap; it was stopped at the global route. The second attempt
measured each lane-pin stage as it went in (pins at 2.049, 1.833, 1.828 and 2.045 ns before, 2.014 to 2.042 ns after,
late with derate) and still delayed the carrier port registers (528 clock pins in 107 groups, 4.670 to 4.942 ns late
with derate against 4.75); those stages were taken out of the flow afterwards, for the sign-off rules that L32 showed
(Lane routing, L32 and L33). Its first repair stage stopped on three padding misses beside new antenna diodes, which
are now legalized in each antenna round, and the stage was run again.

.. list-table::
   :header-rows: 1

   * - stage
     - N10
     - N11
   * - placement: setup, hold (ns)
     - +0.883
     - +1.020, -0.578 (ideal clocks)
   * - after the tree: setup, hold (ns)
     - 
     - +0.147, +0.019
   * - global route: overflow, setup, hold (ns)
     - none
     - none, +0.045, -0.008
   * - trunk route alone
     - 
     - 922 trunk nets fixed, two gated-clock nets left to the full route
   * - detailed route: violations
     - 5
     - 0
   * - repair stage
     - none left
     - 1,043 nets routed again, one antenna round, none left; largest legalization move 19.7 um (a diode)
   * - final, flow's timing (ns)
     - +0.030, hold +0.041
     - +0.114, hold +0.024; six pins over the slew limit, worst 2.66 ns against 2.51

N11's whole sign-off run, with the committed configuration and the L32 lane as the lane macro (views, LEF and GDS),
took 26 minutes, DRC included, and was recorded: SIGNOFF FAIL, 22 checks passed. DRC and LVS pass, with the lane
taken as a black box because its own run (L32) passed DRC and LVS on the same GDS, so the lanes' TopMetal1 straps and
their SRAMs were not checked inside, as they were in N10's DRC run. Setup +0.114 ns and hold +0.022 ns, antennas and
IR drop (0.217%, 2.61 mV, against the top's 1.0%) pass. The checks that failed or stayed open:

::

    FAIL  macros       fail lef/lane: 1 differences from the LEF that the layout was made with: the obstructions on Metal4
    FAIL  clocks       fail port_skew/func/slow_1p08V_125C/clk_core: 1.0399 ns (at most 0.5), carrier3_dl_sample[2]$_DFF_PN0_/CLK
                       at 4.855, mean 3.815; 528 of 539 port registers over
                       fail slew/func/typ_1p20V_25C: 254.63 ps (at most 150), u_align_buffer.gen_carrier[1]...sample[19]/CLK
    OPEN  electrical   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_drop_crossbar.sample_q[80]$_DFF_PN0_/D 2.674 ns
                       fail capacitance/func/slow_1p08V_125C: 2 pins over; worst lane_insert_sample[212]$_DFF_PN0_/Q 361.6 fF
    OPEN  levels       fail lane: build/signoff/lane/report.json says FAIL
    OPEN  faults       error unannotated_net: the command fails without the fault (flat timing fails on the clean node)

antenna, drc, lvs and slack also failed on pending rows under which nothing failed any more; those rows are removed.
The clocks failures come from the carrier port delay stages, which the flow no longer builds; the macros failure
comes from building the top on the lane's abstract of its clock-tree stage, whose Metal4 obstructions lack the routed
lane's shapes along its south edge. The next top is to be rebuilt from its floorplan on the final lane's views.

The project's own checks on N11 with the L32 lanes: TopMetal2 spacing passes; the manufacturability report finds no
shape on a reserved Metal4 track and 79 clock trunk segments below Metal4 at the top (343 in N9); the clock insertion
check reads 5.097 ns with derate at the latest sink (4.855 ns without) and fails on the ring and carrier port
registers at 4.411 to 4.855 ns against 4.4 to 4.85 ns; flat timing passes shift mode at both corners, the reset path
into the lanes now with +1.557 ns of setup (-2.353 ns in N9), and fails functional mode on the lanes' own -0.040 ns
(L32's nominal extraction) and on -0.029 ns of hold at the fast corner from the top's ``lane_insert_sample``
registers into lane 3.

.. image:: images/node_route_N11.png

N12 and N13
-----------

N12 rebuilt the top from its floorplan on the views of the routed lane L34, with the repair stage in two rounds as
the lane runs it (Lane routing, L34 and L35) and no port delay stages.

.. list-table::
   :header-rows: 1

   * - stage
     - N11
     - N12
   * - placement: setup, hold (ns, ideal clocks)
     - +1.020, -0.578
     - +0.339, -0.589
   * - after the tree: setup, hold (ns)
     - +0.147, +0.019
     - +0.180, +0.040
   * - global route: overflow, setup, hold (ns)
     - none, +0.045, -0.008
     - none, +0.231, +0.045
   * - trunk route alone
     - 922 trunk nets fixed, two left to the full route
     - 615 trunk nets fixed, none left
   * - detailed route: violations
     - 0
     - 3
   * - repair, first round: setup before (ns), nets routed again
     - one round: 1,043 nets
     - -0.659, 966 nets, 42 diodes on 24 nets
   * - repair, second round: setup before (ns), nets routed again
     - 
     - +0.014, 74 nets
   * - final, flow's timing (ns)
     - +0.114, hold +0.024, six slew pins
     - +0.117, hold +0.051, five slew pins (three nets) and one capacitance pin

The first round started 0.66 ns short on the extraction, where the global route had read +0.231 ns. The worst paths
ran from the crossbar's registers through long nets on weak drivers, an a221oi_1 at 95 fF (1.56 ns) and a nand2_2 at
132 fF (1.35 ns), to the carrier port registers. Sizing brought them to -0.299 ns, and the round's buffers on the
nets over the slew limit, once routed, to +0.014 ns, which the second round's sizing took to +0.116 ns. While the first
round ran, a step that puts a strong buffer beside such a driver was added to the second round; it found no violating
path there and added nothing, and it was taken out again.

Of the nets that were still over the slew limit after the resizer's repair, the added buffer went in on one of five in
the first round and on none of three in the second. The far load pins were looked up as a list of escaped names,
which the timer quoted again and did not find (``STA-0363``); they are now looked up one at a time. N13 reruns both
rounds from N12's detailed route with that fix.

N12's sign-off run (26 passed, not recorded) passes setup (+0.1165 ns), hold (+0.0432 ns), DRC, LVS, routing,
antennas, IR drop (0.201% on VDD, 0.234% on VSS, against the top's 1.0%) and the clock checks: port registers within
0.279 ns of their mean arrival at 3.857 ns, clock pins at 118 ps of slew at the typical corner. The macros check
passes, now that the top is built on the routed lane's own abstract. Flat timing now passes on the clean node, so
the fault check's ``unannotated_net`` entry shows. macros, clocks and faults failed only on their pending rows, which
are removed. The electrical check stays open on the slew and capacitance pins above, one slew pin at the typical
corner, and six of the top's own scan ports that meet a flop or its logic with no buffer between. The top's ports
are buffered before the chains are stitched, so a free scan port got none; scan stitching now gives each a buffer,
which takes effect at the top's next run from placement. levels stays open on the lane's fault check. record failed
on N12's figures against N11's recorded ones.

N13 ran both repair rounds again from N12's detailed route with the far load pins looked up one at a time. The added
buffer then went in on all five nets of the first round, which started from the same -0.659 ns, and the second round
began at +0.064 ns with no slew pin left and two capacitance pins.

.. list-table::
   :header-rows: 1

   * - figure
     - N12
     - N13
   * - final, flow's timing (ns)
     - +0.117, hold +0.051
     - +0.064, hold +0.050
   * - slew pins, capacitance pins (flow)
     - 5, 1
     - 0, 1 (300.4 fF against 300)
   * - sign-off: setup, hold (ns)
     - +0.1165, +0.0432
     - +0.0638, +0.0425
   * - sign-off: electrical
     - 5 slew and 1 capacitance pins at the slow corner, 1 slew pin at the typical corner, 6 unbuffered scan ports
     - 1 capacitance pin (``lane_cfg_wdata[110]$_DFF_PN0_/Q``, 303.5 fF against 300), 6 unbuffered scan ports
   * - sign-off verdict
     - SIGNOFF FAIL, 26 passed (stale pending rows and the record)
     - SIGNOFF OPEN, 29 passed, open electrical and levels; recorded

N13's sign-off run, with the committed configuration and the L34 lane as the lane macro, took 23 minutes and was
recorded. DRC and LVS pass with the lane as a black box (its recorded run passed both on the same GDS), and so do
antennas, routing, IR drop (0.234% on VDD, 2.80 mV, and 0.201% on VSS against the top's 1.0%, at 188.1 mW), the
clocks check (port registers within 0.279 ns of their mean arrival of 3.86 ns, clock pins at 118 ps of slew at the
typical corner) and the fault check with all four entries shown. The capacitance pin was over its limit on the
extraction only after the last reroute; the repair rounds now split nets over their capacitance limit as they split
those over the slew limit, from the top's next run.

The project's own checks on N13 with the L34 lanes: flat timing passes in both modes at both corners (functional
setup +0.064 ns and hold +0.087 ns at the slow corner, hold +0.049 ns at the fast corner; shift setup +1.364 ns), so
the flat-timing row is removed. TopMetal2 spacing passes. The clock insertion check reads 4.537 ns with derate at the
latest sink (4.321 ns without) and fails on the ring and carrier port registers at 3.391 to 4.159 ns against the
plan's 4.4 to 4.85 ns. The manufacturability report finds no shape on a reserved Metal4 track and 31 clock trunk
segments below Metal4 at the top (351.5 um of Metal2 and Metal3, the longest 76.3 um on ``net20006``), against 79 in
N11, with the lane's 8 in each copy.

.. image:: images/node_route_N13.png


N14
---

N14 rebuilt the top from placement on the L34 lane views, so that scan stitching gave each free scan port a buffer
of its own, and ran the repair rounds with the split of nets over the capacitance limit.

.. list-table::
   :header-rows: 1

   * - stage
     - N13 (from N12's detailed route)
     - N14
   * - after the tree: setup, hold (ns)
     - +0.180, +0.040
     - +0.180, +0.040, one slew pin on a clock gate's scan enable
   * - global route: setup, hold (ns)
     - +0.231, +0.045
     - +0.212, +0.032
   * - trunk route alone
     - 615 trunk nets fixed, none left
     - 615 trunk nets fixed, none left
   * - repair, first round: setup before (ns), nets split, nets routed again
     - -0.659, 5, 966
     - -0.862, 14, 853
   * - repair, second round: setup before (ns), nets routed again
     - +0.064
     - +0.101, 75
   * - final, flow's timing (ns)
     - +0.064, hold +0.050
     - +0.098, hold +0.050, no slew or capacitance pin

N14's sign-off run, with the committed configuration and the L34 lane as the lane macro, took 38 minutes (with the
L36 lane's routes beside it) and was recorded: SIGNOFF FAIL, 29 passed. Setup +0.0981 ns, hold +0.0434 ns, DRC, LVS,
IR, clocks and all four fault entries pass, and every slew, capacitance and port-buffer item of the electrical check
passes, so that check failed only on its pending row, which is removed. levels stays open on the lane's own run. The project's own checks were not run on N14, since the top is built
again on the lane's next routes.

N16
---

N16 rebuilt the top from its floorplan on the views of the signed-off lane L37 (the lane's abstract changes with its
routes, so the floorplan stage ran again), with the trunk nets held through the full route and the repair rounds and
the second trunk route. It reached its final views and GDS at landing and has not been through sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - N14 (L34 lanes)
     - N16 (L37 lanes)
   * - after the tree: setup, hold (ns)
     - +0.180, +0.040
     - +0.167, +0.048
   * - global route: setup, hold (ns)
     - +0.212, +0.032
     - -0.059, +0.050
   * - trunk routes: nets, left low or in a violation by the first, still low after the second
     - 615, one trunk route, its low segments not measured
     - 644, 33, 2
   * - trunk segments below Metal4 after the detailed route
     - not measured (N13: 29)
     - 2
   * - repair, first round: setup before (ns), nets split, nets routed again, diodes, trunk nets held
     - -0.862, 14, 853, one antenna round
     - -0.760, 11, 961, 41, 639 of 644
   * - repair, second round: setup before (ns), nets routed again, trunk nets held
     - +0.101, 75
     - +0.002, 118, 644 of 644
   * - final, flow's timing (ns)
     - +0.098, hold +0.050
     - +0.084, hold +0.049, no slew pin; one capacitance pin (360 fF against 300) before the second round, none
       after it in the flow's report

The manufacturability report on N16 finds no shape on a reserved Metal4 track and fails only on 2 trunk segments
below Metal4 at the top, 12.6 um in all: two 6.3 um Metal2 runs on the bank delay chain (``clk_banks_delay6_net`` and
``clk_banks_delay12_net``), left by the second trunk route. The top's trunk has 34,419 um on Metal4, 62,162 um on
Metal5 and 66 um on TopMetal1; the four L37 lanes inside it are clean.

.. image:: images/node_route_N16.png

N16's sign-off run (``signoff run signoff/node.toml -j 6``, 40 minutes, 5.6 GB peak, beside the first N17 attempt and
the release rebuild's lane) gives SIGNOFF FAIL with 30 checks passed and one failed: levels, only because the pending
row on levels had nothing left under it ("nothing fails under the pending row node:levels: remove the row"). The
item on the lane reads build/signoff/lane/report.json of L37, which says PASS. Every other check passes:

.. list-table::
   :header-rows: 1

   * - check
     - N16 in sign-off
   * - setup, hold (ns)
     - +0.084, +0.043
   * - slew, capacitance, fanout at the slow corner
     - 0 pins over; worst slew 2.45 ns against 2.507, worst capacitance 280 fF against 300, worst fanout 8 of 8
   * - clocks
     - port registers within 0.230 ns of their mean arrival of 3.820 ns (at most 0.5); clock-pin slew 147.74 ps at
       the typical corner against 150
   * - static IR drop
     - 0.236% on VDD (2.83 mV) and 0.204% on VSS
   * - DRC, LVS
     - pass, with the lanes as black boxes on L37's own pass
   * - cells over both levels
     - 94,623

The row node:levels is removed from signoff/pending. N16 is not kept as the top: its two bank delay-chain segments
below Metal4 fail the manufacturability report, and N17 routes the trunks again with the passes described below.

N17
---

N17 took N16's clock tree database (the same floorplan, placement and tree on L37's views) through the routing stage
again with the second trunk route run in passes, each in a session of its own. In N16 the second trunk route had
opened the pins of all 33 nets that it routed again at once, and the openings of neighbouring bank delay buffers
joined into a Metal2 channel: ``clk_banks_delay6_net`` and ``clk_banks_delay12_net`` ran 6.3 um on Metal2 from one
buffer to the next through the opening of ``clk_banks_delay15_net``'s driver in the row between them. A pass now
routes only nets whose pin openings lie at least 1 um apart, holds the rest, and leaves the others waiting for the
next pass.

Three attempts were made on the way:

- Four passes (commit 8a9e734) routed 22, 5 and 2 nets and left 4 of the 33 waiting; the attempt was stopped after
  its fourth pass, since the nets left over would have gone to the full route with every pin open.
- Up to twelve passes (commit 34ff09a): ``clk_banks_delay13_net`` shorted on Metal4 against the held
  ``clk_banks_delay4_net`` over a delay buffer's input in every pass from the sixth, and, first in each pass, kept
  its two neighbours waiting. Stopped; a held net that shares a violation of the previous pass with a net routed
  again is now routed again with it (commit bac1806). On the stopped attempt's database that pass routed both clean
  on Metal4 and Metal5.
- The run that completed as N17 (commit bac1806): twelve passes routed every trunk net but two.
  ``clk_banks_delay14_net`` failed in each of the last five on Metal3 spacing to the edge of its own pin opening, and
  as the first net of each pass it kept ``clk_banks_delay15_net`` waiting. The full route then took both along
  Metal3, 9.12 and 5.76 um.

.. list-table::
   :header-rows: 1

   * - stage
     - N16
     - N17
   * - trunk routes: nets left low or in a violation by the first route, passes of the second, nets left to the
       full route
     - 33, one pass, 2 left low
     - 33, 12 passes, 2 left unrouted
   * - detailed route: violations
     - 0
     - 0
   * - repair, first round: setup and hold before (ns), nets split, nets routed again, trunk nets held
     - -0.760, 11, 961, 639 of 644
     - -0.861 and -0.022, 9, 898, 640 of 644
   * - repair, second round: setup before (ns), nets routed again, trunk nets held
     - +0.002, 118, 644 of 644
     - +0.032, 71, 644 of 644
   * - final, flow's timing (ns)
     - +0.084, hold +0.049
     - +0.121, hold +0.051
   * - manufacturability report, top
     - 2 segments below Metal4 (12.6 um), none on reserved tracks
     - 2 segments below Metal4 (14.9 um: ``clk_banks_delay14_net`` and ``clk_banks_delay15_net`` on Metal3), none
       on reserved tracks; Metal4 34,425 um, Metal5 62,150 um, TopMetal1 66 um

The flow's report after the second repair round still lists two slew pins at -0.00 ns (2.51 ns against 2.51) and one
capacitance pin over the limit by 10 fF (``lane_insert_sample[253]$_DFF_PN0_/Q``, 310 fF against 300), which the
sign-off run judges below.

N17's sign-off run (``signoff run signoff/node.toml -j 6 --record``, 38 minutes, 5.7 GB peak, beside N18's route)
gives SIGNOFF PASS, 31 checks passed, with the L37 lanes as black boxes on their own pass; its figures are recorded
in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - N17 in sign-off
   * - setup, hold (ns)
     - +0.121, +0.045
   * - slew, capacitance, fanout at the slow corner
     - 0 pins over; worst slew 0.506 ns against 0.595 at an SRAM input, worst capacitance 279.6 fF against 300,
       worst fanout 8 of 8
   * - clocks
     - port registers within 0.235 ns of their mean arrival of 3.812 ns (at most 0.5); clock-pin slew 139.67 ps at
       the typical corner against 150
   * - static IR drop
     - 0.235% on VDD (2.82 mV) and 0.203% on VSS
   * - DRC, LVS, levels, faults
     - pass
   * - cells over both levels
     - 94,623

The flow's two pins at the slew limit and its capacitance pin 10 fF over do not appear in sign-off, which extracts
the routes itself. The project's clock insertion check on N17 fails on the plan's port-register window, as before:
ring and carrier port registers at 3.387 to 4.011 ns without derate, latest sink 4.327 ns with derate.

On N17's trunk database after the twelfth pass, a net whose violation of the previous pass involved no other trunk
net now goes last in the next pass, with its pin openings 2 um wide (commit 79627de). Four more passes then routed
every trunk net clean on Metal4 and Metal5: the first took ``clk_banks_delay15_net`` ahead of
``clk_banks_delay14_net``; the second tried ``clk_banks_delay14_net`` with 1 um openings, since the first had not
routed it, and it shorted against the held ``clk_banks_delay6_net``; the third routed it with that net released, and
the fourth routed ``clk_banks_delay6_net``. The wide openings themselves played no part there. N18 takes the same
clock tree database through routing with this change.

.. image:: images/node_route_N17.png

N18
---

N18 takes N16's clock tree database (the one that N17 used) through the routing stage with the trunk passes of
commit 79627de. Eleven passes routed every trunk net that the first trunk route had left low or in a violation, and
the twelfth found none left:

- the first pass took ``u_align_buffer.gen_carrier[2].u_carrier.gen_head[2].entry_clk``, in a violation of the
  first trunk route with no other trunk net, last and with 2 um openings, and routed 22 nets;
- the sixth released the held ``clk_banks_delay4_net``, against which ``clk_banks_delay13_net`` had shorted in the
  fifth, and routed both;
- the eighth took ``clk_banks_delay15_net`` ahead of ``clk_banks_delay14_net``, which had failed in the seventh with
  no other trunk net; the ninth tried ``clk_banks_delay14_net`` again with 1 um openings and it met the held
  ``clk_banks_delay6_net``; the tenth released that net and routed ``clk_banks_delay14_net``, and the eleventh routed
  ``clk_banks_delay6_net``.

The full route then ended with no violation, and the manufacturability report on the detailed route passes at the
top: no trunk segment below Metal4 outside pin stubs (Metal4 34,428 um, Metal5 62,165 um, TopMetal1 66 um), the L37
lanes clean, and no shape on a reserved track. The two repair rounds held every trunk net (639 and 644 of 644; the
first saw setup -0.756 ns and hold -0.021 ns before it, the second +0.070 and +0.007 ns) and the final stage gives
setup +0.069 ns and hold +0.047 ns in the flow. The manufacturability report on N18's final database passes at the
top: no trunk segment below Metal4 outside pin stubs, no shape on a reserved track, the L37 lanes clean.

N18's sign-off run (``signoff run signoff/node.toml -j 6 --record``, beside the release rebuild's lane) gives SIGNOFF
PASS, 31 checks passed, on the L37 lanes, and its figures replace N17's in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - N17 in sign-off
     - N18 in sign-off
   * - setup, hold (ns)
     - +0.121, +0.045
     - +0.069, +0.044
   * - clocks
     - port registers within 0.235 ns of their mean arrival of 3.812 ns; clock-pin slew 139.67 ps at the typical
       corner
     - port registers within 0.228 ns of their mean arrival of 3.819 ns; clock-pin slew 147.79 ps at the typical
       corner (at most 150)
   * - static IR drop
     - 0.235% on VDD (2.82 mV) and 0.203% on VSS
     - 0.236% on VDD (2.83 mV) and 0.204% on VSS
   * - manufacturability report at the top
     - 2 trunk segments below Metal4 (14.9 um)
     - passes
   * - DRC, LVS, levels, faults
     - pass
     - pass

N18 is the recorded top. Its clock-pin slew at the typical corner is 2.2 ps under sign-off's bound. The project's
clock insertion check fails on it as on N17: ring and carrier port registers at 3.350 to 4.010 ns without derate,
latest sink 4.363 ns with derate.
