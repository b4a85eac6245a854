Runs
====

One row for each run that decided something. WNS, TNS and hold are at the slow corner (1.08 V, 125 C) with 5% derate
early and late, 250 ps setup and 50 ps hold uncertainty, on ideal clocks after placement and on the built tree where
the stage says so. Overflow is the global-route estimate after placement, in tiles summed over the layers, unless the
row says otherwise; N1 and N2 use different layer adjustments in that estimate, so their overflow figures do not
compare. DRC is the detailed router's own violation count. Area is the standard-cell area with scan flops, without
macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - L1
     - lane
     - placement
     - -23.576
     - -1,618.6
     - -0.649
     - not recorded
     - n/a
     - not kept
     - `Lane placement <lane-placement.rst>`_
   * - L2
     - lane
     - placement
     - -7.517
     - -483.4
     - -0.632
     - about 15,700
     - n/a
     - not kept
     - `Lane placement <lane-placement.rst>`_
   * - L3
     - lane
     - placement
     - -0.423
     - -3.76
     - -0.625
     - 935
     - n/a
     - 280,265 at the floorplan, 55.9% after repair
     - `Lane placement <lane-placement.rst>`_
   * - L4
     - lane
     - placement
     - -3.949
     - -103.3
     - -0.624
     - 5,152
     - n/a
     - not kept
     - `Lane placement <lane-placement.rst>`_
   * - L5
     - lane
     - placement
     - -0.423
     - -3.77
     - -0.625
     - 935
     - n/a
     - 280,265 at the floorplan, 55.9% after repair
     - `Lane placement <lane-placement.rst>`_
   * - L6
     - lane
     - placement
     - -0.418
     - -1.46
     - -0.626
     - 1,585
     - n/a
     - 293,383 at the floorplan, 56.1% after repair
     - `Lane placement <lane-placement.rst>`_
   * - L7
     - lane
     - detailed placement failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 276,398 at the floorplan
     - `Lane placement <lane-placement.rst>`_
   * - L8
     - lane
     - detailed placement failed (74 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 276,398 at the floorplan
     - `Lane placement <lane-placement.rst>`_
   * - L9
     - lane
     - detailed placement failed (23 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 276,398 at the floorplan
     - `Lane placement <lane-placement.rst>`_
   * - L10
     - lane
     - detailed placement failed (21 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 276,398 at the floorplan
     - `Lane placement <lane-placement.rst>`_
   * - L11
     - lane
     - detailed placement failed (40 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 276,398 at the floorplan
     - `Lane placement <lane-placement.rst>`_
   * - L12
     - lane
     - placement
     - -19.443
     - -698.7
     - -0.629
     - not run
     - n/a
     - 299,730, 56.0% after repair
     - `Lane placement <lane-placement.rst>`_
   * - L13
     - lane
     - global route after the clock tree
     - -0.000
     - 0.0
     - -0.628
     - 3,788 (5,700 after the tree)
     - n/a
     - 299,487, 56.0% after repair
     - `Lane placement <lane-placement.rst>`_
   * - L14
     - lane
     - detailed placement failed (38 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 276,398 at the floorplan
     - `Lane placement <lane-placement.rst>`_
   * - L15
     - lane
     - placement
     - -0.089
     - -0.48
     - -0.652
     - 4,353
     - n/a
     - 298,204
     - `Lane placement <lane-placement.rst>`_
   * - L16
     - lane
     - placement
     - -0.068
     - -0.29
     - -0.652
     - 2,812
     - n/a
     - not kept
     - `Lane placement <lane-placement.rst>`_
   * - L17
     - lane
     - global route after the clock tree (stopped in antenna repair)
     - -0.120
     - -1.20
     - -0.646
     - 1,591
     - n/a
     - 55.1% after repair
     - `Lane placement <lane-placement.rst>`_
   * - L18
     - lane
     - placement
     - -0.112
     - -0.63
     - -0.646
     - 660
     - n/a
     - 301,145, 56.3% after repair
     - `Lane placement <lane-placement.rst>`_
   * - L19
     - lane
     - placement
     - -0.679
     - -2.96
     - -0.646
     - 3,469
     - n/a
     - not kept
     - `Lane placement <lane-placement.rst>`_
   * - L20
     - lane
     - clock tree (stopped)
     - -0.474
     - -1.01
     - -0.654
     - 1,809
     - n/a
     - not kept
     - `Lane placement <lane-placement.rst>`_
   * - L21
     - lane
     - detailed routing, stopped at 1,366 violations
     - -0.004 after the tree
     - 0.0
     - +0.049 after the tree
     - 1,196 after repair on the routes
     - 1,366 (stopped)
     - not kept
     - `Lane placement <lane-placement.rst>`_
   * - L22
     - lane
     - detailed routing (4 iterations), final views and GDS
     - -1.975 extracted
     - -239.8 extracted
     - +0.065 extracted
     - 816 placed, 2,202 after the tree
     - 2,889
     - 630,344 design area
     - `Lane placement <lane-placement.rst>`_, `Lane routing <lane-routing.rst>`_
   * - L23
     - lane
     - placement (fixes after L22)
     - -0.173
     - -1.19
     - -0.641
     - 601
     - n/a
     - 630,212 design area
     - `Lane routing <lane-routing.rst>`_
   * - L24
     - lane
     - detailed routing, stopped at 1,536 violations
     - -0.344 on the routes
     - -0.57 on the routes
     - +0.047 on the routes
     - 2,213 after repair on the routes
     - 1,536 (stopped)
     - 630,212 design area
     - `Lane routing <lane-routing.rst>`_
   * - L25
     - lane
     - detailed routing, stopped at 5,496 violations
     - -0.131 placed, +0.014 on the routes
     - -0.28 placed
     - +0.050 on the routes
     - 690 placed, 2,498 after repair on the routes
     - 5,496 (stopped)
     - 634,759 design area
     - `Lane routing <lane-routing.rst>`_
   * - L26
     - lane
     - detailed routing; fill after antenna repair failed the padding check
     - -0.123 on the routes
     - -0.35 on the routes
     - -0.155 on the routes
     - 2,045 after repair on the routes
     - 1,936 before antenna repair, 3,770 after
     - 634,759 design area
     - `Lane routing <lane-routing.rst>`_
   * - L27
     - lane
     - repair after detailed routing, final views and GDS
     - -1.018 extracted
     - -18.2 extracted
     - +0.053 extracted
     - 1,649 after repair on the routes
     - 1,313 after detailed routing, 2,291 after the repair stage
     - 651,203 design area
     - `Lane routing <lane-routing.rst>`_
   * - L28
     - lane
     - repair after detailed routing, final views and GDS
     - -0.847 extracted
     - -14.8 extracted
     - +0.052 extracted
     - 1,156 after repair on the routes
     - 953 after detailed routing, 1,088 after the repair stage
     - 650,417 design area
     - `Lane routing <lane-routing.rst>`_
   * - L29
     - lane
     - global route (stopped after its first full route)
     - -0.124 placed
     - -0.44 placed
     - -0.657 placed
     - 3,101; 7,803 after the first full route
     - n/a
     - not kept
     - `Lane routing <lane-routing.rst>`_
   * - L30
     - lane
     - global route (stopped at detailed routing)
     - -0.664 on the routes
     - -3.36 on the routes
     - +0.047 on the routes
     - 534; 1,375 at the end of the stage
     - n/a
     - not kept
     - `Lane routing <lane-routing.rst>`_
   * - L31
     - lane
     - repair after detailed routing, final views and GDS
     - -0.411 extracted
     - -1.70 extracted
     - +0.048 extracted
     - 64; 189 at the end of the global route stage
     - 9 after detailed routing, 0 after the repair stage
     - 653,559 design area
     - `Lane routing <lane-routing.rst>`_
   * - L32
     - lane
     - repair after detailed routing, final views and GDS
     - -0.040 (flow, nominal extraction); -0.522 in the sign-off run
     - -0.04 (flow)
     - +0.053 (flow)
     - 518 at the end of the global route stage
     - 117 after detailed routing, 0 after the repair stage
     - 330,830 cell area in the sign-off run
     - `Lane routing <lane-routing.rst>`_
   * - L33
     - lane
     - from the clock tree of L32's placement: repair after detailed routing, final views and GDS
     - -0.057 extracted, the same in the sign-off run
     - -0.076 extracted
     - +0.042 extracted
     - 260 at the end of the global route stage
     - 11 after detailed routing, 0 after the repair stage
     - 655,651 design area
     - `Lane routing <lane-routing.rst>`_
   * - L34
     - lane
     - L33's detailed route again through two repair rounds (L35 repeated it with the clock tree's cells held and
       gave the same database)
     - +0.075 extracted, +0.0748 in the sign-off run
     - 0.0
     - +0.051 extracted, +0.0606 in the sign-off run
     - 260 at the end of the global route stage
     - 0 after each repair round
     - 655,777 design area
     - `Lane routing <lane-routing.rst>`_
   * - N1
     - node
     - placement
     - +0.632
     - 0.0
     - -0.314
     - 296,367
     - n/a
     - 674,788
     - `Node placement <node-placement.rst>`_
   * - N2
     - node
     - placement
     - +0.538
     - 0.0
     - -0.321
     - 107,178
     - n/a
     - 681,599
     - `Node placement <node-placement.rst>`_
   * - N3
     - node
     - placement
     - +0.761
     - 0.0
     - -0.662
     - 0
     - n/a
     - not kept
     - `Node placement <node-placement.rst>`_
   * - N4
     - node
     - placement
     - +0.416
     - 0.0
     - -0.650
     - 0
     - n/a
     - not kept
     - `Node placement <node-placement.rst>`_
   * - N6
     - node
     - detailed routing (first attempt stopped at 9,598 violations), final views and GDS
     - +0.242 after the tree, -1.340 in the sign-off run
     - 0.0 after the tree
     - +0.046 after the tree, -0.220 in the sign-off run
     - 0
     - 0 after four iterations of the second attempt
     - 25.9% after placement
     - `Node placement <node-placement.rst>`_, `Node routing <node-routing.rst>`_
   * - N6a
     - node
     - clock tree on the N6 placement (clone join)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Node routing <node-routing.rst>`_
   * - N7
     - node
     - repair after detailed routing, final views and GDS (on the L22 lane views)
     - +0.087 extracted
     - 0.0 extracted
     - +0.019 extracted
     - 0
     - 37 after detailed routing, 0 after the repair stage
     - 4,485,115 design area
     - `Node routing <node-routing.rst>`_
   * - N8
     - node
     - from synthesis on the L28 lane views, with top buffers behind lane outputs: final views and GDS
     - +0.010 extracted, -0.010 in the sign-off run
     - 0.0 extracted
     - +0.048 extracted, +0.027 in the sign-off run
     - 0
     - 23 after detailed routing, 0 after the repair stage
     - 4,478,990 design area
     - `Node routing <node-routing.rst>`_
   * - N9
     - node
     - from the clock tree on the L31 lane views (its floorplan still held L28's lane obstructions): final views
       and GDS
     - -0.026 extracted, -0.033 in the sign-off run
     - -0.026 extracted
     - +0.046 extracted, +0.031 in the sign-off run
     - 0
     - 9 after detailed routing, 0 after the repair stage
     - 4,476,232 design area
     - `Node routing <node-routing.rst>`_
   * - N10
     - node
     - from the floorplan on the L31 lane views: final views and GDS
     - +0.030 extracted
     - 0.0 extracted
     - +0.041 extracted
     - 0
     - 5 after detailed routing, 0 after the repair stage
     - 4,478,604 design area
     - `Node routing <node-routing.rst>`_
   * - N11
     - node
     - from the floorplan on L32's views after the lane's clock tree: final views and GDS
     - +0.114 extracted, +0.114 in the sign-off run
     - 0.0
     - +0.024 extracted, +0.022 in the sign-off run
     - none
     - 0 after detailed routing, 0 after the repair stage
     - 804,066 cell area in the sign-off run
     - `Node routing <node-routing.rst>`_
   * - N12
     - node
     - from the floorplan on the L34 lane views: two repair rounds, final views and GDS
     - +0.117 extracted, +0.1165 in the sign-off run
     - 0.0
     - +0.051 extracted, +0.0432 in the sign-off run
     - none
     - 3 after detailed routing, 0 after each repair round
     - 784,630 cell area in the sign-off run
     - `Node routing <node-routing.rst>`_
   * - N13
     - node
     - N12's detailed route again through both repair rounds, with the split of long nets fixed
     - +0.064 extracted
     - 0.0
     - +0.050 extracted
     - none
     - 0 after each repair round
     - 4,487,296 design area
     - `Node routing <node-routing.rst>`_
   * - N14
     - node
     - from placement on the L34 lane views, with the free scan ports buffered: two repair rounds, final views and GDS
     - +0.098 extracted, +0.0981 in the sign-off run
     - 0.0
     - +0.050 extracted, +0.0434 in the sign-off run
     - none
     - 0 after detailed routing, 0 after each repair round
     - 783,385 cell area in the sign-off run
     - `Node routing <node-routing.rst>`_
   * - L36
     - lane
     - L34's placement and tree routed again with the trunk nets held in every later route: final views and GDS;
       sign-off stopped after 7 shorts in LVS, not recorded
     - +0.056 extracted
     - 0.0
     - +0.052 extracted
     - as L34
     - 9 after detailed routing, 0 after each repair round
     - 655,641 design area
     - `Lane routing <lane-routing.rst>`_
   * - L37
     - lane
     - as L36, with the trunk nets' patches held too and trunks beside changed cells left to the router: final views
       and GDS
     - +0.036 extracted, +0.0362 in the sign-off run
     - 0.0
     - +0.049 extracted, +0.0543 in the sign-off run
     - as L34
     - 9 after detailed routing, 0 after each repair round
     - 655,544 design area
     - `Lane routing <lane-routing.rst>`_
   * - N16
     - node
     - from the floorplan on the L37 lane views, trunks held: two repair rounds, final views and GDS; sign-off
       fails only on the stale pending row on levels (30 passed), manufacturability fails on 2 trunk segments
     - +0.084 extracted
     - 0.0
     - +0.049 extracted
     - none
     - 0 after detailed routing, 0 after each repair round
     - 4,487,003 design area
     - `Node routing <node-routing.rst>`_
   * - N17
     - node
     - N16's tree database routed again with the second trunk route in passes (twelve): two repair rounds, final
       views and GDS; SIGNOFF PASS (31 passed); manufacturability fails on 2 trunk segments
     - +0.121 extracted, +0.1213 in the sign-off run
     - 0.0
     - +0.051 extracted, +0.0454 in the sign-off run
     - none
     - 0 after detailed routing
     - 4,486,825 design area
     - `Node routing <node-routing.rst>`_
   * - R1
     - both
     - release rebuild from an empty build folder, first attempt: the lane bit for bit as L37; the top built on the
       placed lane's views, stopped in its global route
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - `Release rebuild <release-rebuild.rst>`_
   * - N18
     - node
     - N16's tree database routed again with the trunk passes of commit 79627de: two repair rounds, final views
       and GDS; manufacturability passes; SIGNOFF PASS (31 passed)
     - +0.069 extracted, +0.0693 in the sign-off run
     - 0.0
     - +0.047 extracted, +0.0437 in the sign-off run
     - none
     - 0 after detailed routing
     - 784,245 cell area in the sign-off run
     - `Node routing <node-routing.rst>`_
   * - L38
     - lane
     - L37's placement with the lane's bands balanced after the tree (clock window, third attempt): routing, two
       repair rounds, final views and GDS; manufacturability passes; not signed off
     - -0.176 extracted
     - -0.398 extracted
     - +0.050 extracted
     - not recorded
     - 57 after detailed routing, 0 after the repair rounds
     - not recorded
     - `Clock window <clock-window.rst>`_
   * - N19
     - node
     - N18's placement with the lane branch built by hand, a port-register tap and the whole tree built late, on
       L38's views (clock window, third attempt): routing, two repair rounds, final views; manufacturability passes;
       not signed off
     - +0.135 extracted
     - 0.0
     - +0.050 extracted
     - none
     - 0 after detailed routing
     - not recorded
     - `Clock window <clock-window.rst>`_
   * - R2
     - both
     - release rebuild from an empty build folder at commit 765703d, sign-off steps at 3474dff: both levels to GDS,
       L37 and N18 repeated; SIGNOFF PASS at both levels, own checks 14 of 15 (node clock insertion fails)
     - +0.036 lane, +0.069 node, in the sign-off runs
     - 0.0
     - +0.054 lane, +0.044 node, in the sign-off runs
     - as L37 and N18
     - as L37 and N18
     - as L37 and N18
     - `Release rebuild <release-rebuild.rst>`_
   * - L39
     - lane
     - L37's placement, the north band's two delay stages in a row west of the hub (clock window, fourth attempt):
       tree and global routes, stopped there
     - -0.850 on the global routes
     - -6.615
     - +0.010
     - 250 tiles after the global route
     - n/a
     - not recorded
     - `Clock window <clock-window.rst>`_
   * - L39a
     - lane
     - L37's placement, the north band's delay stages in a row west of its tap, built 0.10 ns past the latest band
       (three stages, 0.147 ns): global routes and the trunk routes, stopped in detailed routing
     - -0.763 on the global routes
     - -7.278
     - -0.042
     - 385 tiles after the global route
     - n/a
     - not recorded
     - `Clock window <clock-window.rst>`_
   * - L39b
     - lane
     - L37's placement, the north band's two delay stages in a row west of its tap, up to the latest band's mean:
       routing, two repair rounds, final views and GDS; SIGNOFF PASS (30 passed)
     - +0.066 extracted (-0.134 on the global routes, -0.602 after detailed routing, -0.192 after the first round)
     - 0.0
     - +0.053 extracted
     - 238 tiles after the global route
     - 3 after detailed routing
     - 327,129 cell area in the sign-off run
     - `Clock window <clock-window.rst>`_
   * - N20a
     - node
     - synthesis to the clock tree on the L39b views with the flow's late tree, the port groups built to the lane
       registers' mean (clock window, fourth attempt): stopped on its global routes
     - +0.204 after the tree
     - 0.0
     - +0.034 after the tree
     - not recorded
     - n/a
     - not recorded
     - `Clock window <clock-window.rst>`_
   * - N20
     - node
     - N20a's placement, the port groups built to the latest target of 4.85 ns: tree, global routes, trunk routes
       (ten passes), detailed routing, two repair rounds, final views and GDS; clock insertion check passes on the
       plan's window; manufacturability passes; SIGNOFF PASS (31 passed)
     - +0.106 extracted and in the sign-off run (+0.154 after the tree, +0.242 on the global routes, -0.560 before
       the first round)
     - 0.0
     - +0.047 extracted, +0.043 in the sign-off run
     - none
     - 0 after detailed routing
     - 791,280 cell area in the sign-off run
     - `Clock window <clock-window.rst>`_
   * - R3
     - both
     - release rebuild from an empty build folder at commit 168fdc7 with the locked limits beside the clone: both
       levels to GDS, L39b and N20 repeated bit for bit; SIGNOFF PASS at both levels (31 and 32 passed, record
       checks passing); own checks 13 of 13, ``make signoff`` 15 passed, 0 failed; then ``signoff run --release``
       SIGNOFF PASS at both levels and ``make handoff`` with both manufacturability reports passing: release 1.1
     - +0.066 lane, +0.106 node, in the sign-off runs
     - 0.0
     - +0.057 lane, +0.043 node, in the sign-off runs
     - as L39b and N20
     - as L39b and N20
     - as L39b and N20
     - `Release rebuild <release-rebuild.rst>`_
   * - L39c
     - lane
     - the global route stage's final full route repeated on R3's database, with Metal3 reduced by 0.35 in place of
       0.5; a trial for the next implementation, not carried further
     - not timed
     - not timed
     - not timed
     - 0 tracks over capacity, against 238 in 196 tiles for the stage
     - not routed
     - as L39b
     - `Lane congestion <lane-congestion.rst>`_
   * - E1
     - lane
     - the counter change on release 1.1's routed lane, incremental global route; the new nets left unrouted
     - +0.066, with 253 nets open
     - 0.0
     - +0.053
     - no guides for the new nets
     - 253 opens in sign-off
     - as L39b and N20, with the change's cells
     - `Counter change, layout <counter-eco.rst>`_
   * - E2
     - lane
     - the change with a full global route and fanout buffers, 8 router iterations
     - not timed
     - not timed
     - not timed
     - full route with congestion
     - 307 after an antenna round
     - as L39b and N20, with the change's cells
     - `Counter change, layout <counter-eco.rst>`_
   * - E3
     - lane
     - the change with the corridor closed to new cells and Metal3 reduced by 0.35 for its route, 30 iterations
     - -5.685
     - -74.9
     - +0.045
     - full route with congestion
     - 43
     - as L39b and N20, with the change's cells
     - `Counter change, layout <counter-eco.rst>`_
   * - E4
     - lane
     - the change beside the counters in the corridor, released guides restored, the patches of eco/, spares; stopped in its antenna round
     - not timed
     - not timed
     - not timed
     - full route with congestion
     - 149 after 16 iterations
     - as L39b and N20, with the change's cells
     - `Counter change, layout <counter-eco.rst>`_
   * - E5
     - node
     - the change on release 1.1's routed top with spares
     - not timed
     - not timed
     - not timed
     - full route with congestion
     - 0 after 10 iterations, then an antenna round, still routing
     - as L39b and N20, with the change's cells
     - `Counter change, layout <counter-eco.rst>`_
   * - E6
     - lane
     - the change derived by rectification (11 cells), spares, route of the touched nets; final stage, views and a full sign-off run
     - +0.059 (sign-off +0.059)
     - 0.000
     - +0.052 (sign-off +0.056)
     - full route with congestion
     - 0 after 4 iterations, no antenna round needed
     - as L39b, with the change's 11 cells less 5 removed
     - `Counter change, layout <counter-eco.rst>`_
   * - E7
     - node
     - the top's change derived by rectification (199 cells and 50 fanout buffers) on E6's lane views, spares, route, final stage
     - -4.925
     - -746.2
     - +0.048
     - full route with congestion
     - 0 after 4 iterations and two antenna rounds
     - as N20, with the change's cells
     - `Counter change, layout <counter-eco.rst>`_
   * - E8
     - lane
     - E6 with the change stage's median placement and its repair for the change alone; final stage, views and a full sign-off run
     - +0.058 (sign-off +0.058)
     - 0.000
     - +0.053 (sign-off +0.057)
     - full route with congestion
     - 0 after 4 iterations, no antenna round needed
     - as L39b, with the change's 11 cells less 5 removed
     - `Counter change, layout <counter-eco.rst>`_
   * - E9
     - node
     - E7 with the change stage's median placement and repair, on E8's lane views; final stage
     - -1.328
     - -22.5
     - +0.047
     - full route with congestion
     - 0 after 4 iterations and two antenna rounds
     - as N20, with the change's cells
     - `Counter change, layout <counter-eco.rst>`_
   * - E10
     - node
     - E9's routes with buffers on the new gates' long nets and those nets routed again; final stage
     - +0.116
     - 0.000
     - +0.047
     - full route with congestion
     - 0 after 5 iterations, no antenna round needed
     - as N20, with the change's cells and 41 repair buffers
     - `Counter change, layout <counter-eco.rst>`_
   * - E11
     - node
     - E10 with the repair's route leaving the spares' tie nets alone; final stage, sign-off stopped (one tie net still open)
     - +0.118
     - 0.000
     - +0.048
     - full route with congestion
     - 0, no antenna round needed
     - as N20, with the change's cells and 41 repair buffers
     - `Counter change, layout <counter-eco.rst>`_
   * - E12
     - node
     - E11 with the repair stage also routing again the net that the first route left open; final stage and a full sign-off run
     - +0.118 (sign-off +0.118)
     - 0.000
     - +0.048 (sign-off +0.042)
     - full route with congestion
     - 0 after 5 iterations, no antenna round needed
     - as N20, with the change's cells and 41 repair buffers
     - `Counter change, layout <counter-eco.rst>`_
   * - L40a
     - lane
     - the repaired RTL with the counter change, on L39b's flow; stopped at the global route
     - -0.847 on the global routes (-0.058 after the tree)
     - -3.702
     - +0.047
     - 330 tracks after the global route
     - not run
     - as L40b
     - `RTL repairs <rtl-repairs.rst>`_
   * - L40b
     - lane
     - L40a with Metal3 reduced by 0.35 for the global router; routing, two repair rounds, final views and GDS;
       SIGNOFF PASS (30 passed)
     - +0.028 extracted (-0.031 on the global routes, -0.703 after detailed routing, -0.049 after the first round)
     - 0.0
     - +0.059 in the sign-off run
     - 0 after the global route
     - 0 after detailed routing
     - 327,976 cell area in the sign-off run
     - `RTL repairs <rtl-repairs.rst>`_
   * - N21
     - node
     - N20's flow on the L40b views with the repaired RTL: routing, two repair rounds, final views and GDS; SIGNOFF
       FAIL (clocks and electrical, from a clock gate cloned by the tree builder)
     - +0.122 at the final stage, +0.122 in the sign-off run (-0.149 on the global routes, -0.856 after detailed
       routing)
     - 0.0
     - +0.050 at the final stage
     - 0 after the global route
     - 0 after the repair rounds
     - 806,230 cell area in the sign-off run
     - `RTL repairs <rtl-repairs.rst>`_
   * - N22
     - node
     - N21 with clone clusters and one root leg a side in the tree, and a stage that routes detoured trunk nets
       again; SIGNOFF PASS (31 passed), release run passed (32); own clock insertion check fails (5.209 ns)
     - +0.091 at the final stage and in the sign-off run (+0.037 on the global routes, -0.941 after detailed
       routing)
     - 0.0
     - +0.047 in the sign-off run
     - 0 after the global route
     - 0 after the repair rounds and the detour stage
     - 803,130 cell area in the sign-off run
     - `RTL repairs <rtl-repairs.rst>`_
   * - N23
     - node
     - N22's routed database with a stage that sizes up leaf drivers whose slew at register or clock-gate clock
       pins is over the slow-corner target on the extracted wires (eight drivers); SIGNOFF PASS (31 passed), release
       run passed (32); own clock insertion check passes (4.984 ns)
     - +0.097 at the final stage and in the sign-off run (N22's +0.037 on the global routes)
     - 0.0
     - +0.044 in the sign-off run
     - 0 after the global route (N22's)
     - 0 after the sizing stage
     - 803,307 cell area in the sign-off run
     - `RTL repairs <rtl-repairs.rst>`_
   * - L41
     - lane
     - L40b's flow with a diode beside each gate across a block edge (SRAM pins, gates that SRAMs or the lane's
       inputs drive) after the repairs on the global routes; routing, two repair rounds, final views and GDS;
       SIGNOFF PASS (31 passed); GDS antenna check passes
     - +0.055 extracted (+0.020 on the global routes, -1.187 after detailed routing, -0.132 after the first round)
     - 0.0
     - +0.059 in the sign-off run
     - 0 after the global route
     - 0 after detailed routing
     - 330,593 cell area in the sign-off run
     - `Antenna diodes <antenna-diodes.rst>`_
   * - N24
     - node
     - N23's flow on the L41 views with a diode beside each gate across a block edge after the repairs on the
       global routes; routing, two repair rounds, the detour and leaf sizing stages, final views and GDS; GDS
       antenna check passes (2 gates at 200.0); SIGNOFF FAIL (30 passed, clocks: one register clock pin at
       172.56 ps of slew at the typical corner); own manufacturability check fails (two trunk segments on Metal3)
     - +0.211 at the final stage and in the sign-off run (-0.528 on the global routes, -1.201 after detailed
       routing, -0.042 after the first round)
     - 0.0
     - +0.022 in the sign-off run
     - 0 after the global route
     - 0 after detailed routing and the first round
     - 797,840 cell area in the sign-off run
     - `Antenna diodes <antenna-diodes.rst>`_
   * - N25
     - node
     - N24's database from the detour stage on, with a buffer for a register clock pin that the leaf sizing
       stage cannot fix by sizing, diodes for the gates across a block edge that the later stages left without one,
       and trunk nets below Metal4 routed again; SIGNOFF PASS (31 passed); GDS antenna check and all own checks pass
     - +0.210 at the final stage and in the sign-off run
     - 0.0
     - +0.011 in the sign-off run
     - 0 after the global route (N24's)
     - 0 after the trunk stage
     - 798,028 cell area in the sign-off run
     - `Antenna diodes <antenna-diodes.rst>`_
