Release rebuild
===============

The release is to come from one ``make signoff`` in a clean checkout with an empty build folder. The rebuild runs in a
checkout of its own beside the working one, with its build folder under /var/cache, so that it shares nothing with the
working build.

First attempt
-------------

Started at commit 8a9e734 and restarted twice as the second trunk route changed (commits 34ff09a and bac1806, each
from an empty build folder again). The third start, at bac1806, was stopped in the top's global route.

The lane came out bit for bit as L37: the clock tree database ``5_cts.odb``, the detailed route
``6_2_detail_route.odb`` and the final database ``6_final.odb`` have the same SHA-256 sums as L37's. The synthesis
netlist, the floorplan report, the grid report and the scan stitching report equal L34's, whose placement L37 reused.
So the lane repeats from an empty build folder at the pinned thread counts, and the change to the scan stitching
script since L34 leaves the lane alone. The GDS and the SPEF files differ in their sums; the third attempt below
found why.

The top did not repeat N16. Its synthesis netlist equals N16's, but its placement stage found 332 slew and 125
capacitance violations in its repair where N16's found 333 and 133, and the scan chains and the placement differ from
there on. The lane's views explain it: the rebuilt ``lane_slow.lib`` gave a clock-to-output of 0.54 ns at the slow
corner where L37's gives 2.30 ns, and an area of 640,300 um2 where L37's gives 814,084 um2. They had been written from
the placed lane, without its clock tree or parasitics. The node's makefile chose the lane stage for the views from
the files on disk when make started, and in an empty build folder that is the placed lane; the routed lane built
later in the same make did not change the choice.

Fix (commit 70bcbf7): the views are written from the routed lane unless ``LANE_SOURCE`` names an earlier stage on
make's command line, and ``node-final`` brings them up to date in a make of its own before the top's stages run in
another, because the top's stamps read the views when make starts. CI's early top run names the placed lane. A dry
run of ``make signoff`` in an empty build folder now writes every view from ``6_final.odb`` with the lane's
extracted parasitics.

Second attempt
--------------

Started at commit 70bcbf7 in an empty build folder, at a lower scheduling priority than the working runs beside it,
and stopped in the lane's global route a quarter of an hour later, to leave the cores to N18 (Node routing, N18), since
a whole rebuild could not end within the session: it takes about 1.5 hours for the lane, about 2.5 hours for the top
with its trunk passes, and about 1.3 hours for the sign-off steps. The release waits for a rebuild that runs to its
end.

Third attempt
-------------

Started at commit 765703d in a fresh clone with an empty build folder, with ``make signoff`` run once, beside N18's
sign-off run and the clock window's third attempt (Clock window).

The lane took 75 minutes to its GDS and came out as L37 again. The databases (``5_cts.odb``,
``6_2_detail_route.odb``, ``6_final.odb``), the DEF, the netlist, the LEF and the Liberty views have L37's SHA-256
sums. The three SPEF files differ from L37's only in their ``*DATE`` line, and KLayout's ``LayoutDiff`` finds the GDS
equal to L37's; the GDS files differ only in the time stamps that each cell record carries. The top's synthesis
netlist, floorplan, grid, placement and clock tree databases have the sums of N16's, which N18 reused.

The lane's GDS was written 72 minutes after the start and the top's 134 minutes later. From the first repair round
on, the top's databases, DEF and netlist have N18's sums as well, its SPEF files differ from N18's only in the date
line, and its GDS equals N18's as a layout. So one ``make signoff`` from an empty build folder builds the signed-off
L37 and N18.

While the top was routed, the checkout was moved forward to commit 3474dff, which differs from 765703d only in run
records, the README, runs/signoff.csv and the pending list: N18 had been signed off and recorded in the meantime, and
765703d still recorded N17's figures, against which the sign-off command's record check would have failed. No flow,
design, constraint or sign-off configuration file differs between the two commits. The sign-off steps then ran at
3474dff.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, lane
     - SIGNOFF PASS, 30 passed; lock, frozen, rebuilt and levels not applicable (the checkout has no locked limits
       beside it, so the lock is not compared); record passes, 18 of 18 figures equal to L37's
   * - sign-off, node
     - SIGNOFF PASS, 31 passed; lock, frozen and rebuilt not applicable; record passes, 18 of 18 figures equal to
       N18's: setup +0.0693 ns, hold +0.0437 ns, IR drop 0.236%
   * - hand-off views (``make handoff``, run beside the sign-off steps)
     - every view written, both manufacturability reports pass; the LEF, Liberty and netlist files have the sums of
       the views written from L37 and N18 in the working build
   * - scan shift simulations, four-state reset simulation
     - pass at both levels
   * - manufacturability reports, TopMetal2 spacing
     - pass at both levels (the lane has no TopMetal2, as its layer plan gives)
   * - flat timing, both modes at the slow and fast corners
     - pass
   * - clock insertion, lane
     - passes
   * - clock insertion, node
     - fails on the plan's port-register window: ring and carrier port registers at 3.350 to 4.010 ns without
       derate, latest sink 4.363 ns with derate, as in N18 (the open row, Clock window)

The whole ``make signoff`` took 4 hours 32 minutes and ended with ``14 passed, 1 failed``, the failure being the
node's clock insertion check above. Nothing else is open, but with that row open ``signoff run --release`` was not
run. This rebuild is run R2, and its figures are those of L37 and N18.

Fourth attempt
--------------

Started at commit 168fdc7 (the flow of bb01263, with records and documents after it) at 21:42 in a fresh clone with
an empty build folder under /var/cache and the locked limits beside the checkout, so that the sign-off command compares
the lock. ``make signoff`` was run once, with nothing else running on the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - written at
     - against the working build
   * - lane synthesis netlist, floorplan, grid, placement, clock tree
     - 21:43 to 21:47
     - same SHA-256 sums as L39b
   * - lane global route, trunk passes, detailed route, final database, DEF, netlist
     - up to 22:53
     - same sums as L39b
   * - lane GDS
     - 22:53
     - equal to L39b's as a layout (KLayout ``LayoutDiff``)
   * - lane SPEF, three corners
     - 22:53
     - differ from L39b's only in the ``*DATE`` line
   * - lane LEF and Liberty views, three corners
     - 22:54
     - same sums as the views of L39b
   * - top synthesis netlist, floorplan, grid, placement
     - 22:55 to 23:04
     - same sums as N20
   * - top clock tree stage
     - 23:37
     - same sum as N20
   * - top global route, trunk passes (ten alternate passes), detailed route
     - 23:45, 00:16, 01:32
     - same sums as N20
   * - top repair rounds, final database, DEF, netlist
     - 02:03, 02:14, 02:17
     - same sums as N20
   * - top GDS and SPEF
     - 02:17
     - GDS equal to N20's as a layout; SPEF differs only in the date line

So the lane took 70 minutes to its GDS and the top 3 hours 24 minutes after it, of which the detailed route took
74 minutes by the router's count, 49 minutes of them in its guide-tile iteration on one thread. The build of both
levels from an empty folder took 4 hours 34 minutes and repeated L39b and N20 bit for bit in every database.

The sign-off steps then ran in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, lane (02:17 to 02:35)
     - ``SIGNOFF PASS lane: 31 passed; not applicable: frozen, rebuilt, levels``; the lock is compared and passes;
       record passes, 18 of 18 figures equal to L39b's: setup +0.066 ns, hold +0.057 ns, port skew 0.119 ns,
       clock-pin slew 55.2 ps, IR drop 0.207%
   * - sign-off, node (02:35 to 03:09)
     - ``SIGNOFF PASS node: 32 passed; not applicable: frozen, rebuilt``; lock, levels and record pass, the record
       with 18 of 18 figures equal to N20's; every one of the 93 figures in the report equals N20's except the
       RTL simulation's run time: setup +0.106 ns, hold +0.043 ns, port skew 0.282 ns, clock-pin slew 129.16 ps at
       the typical corner, IR drop 0.382%
   * - scan shift simulations, four-state reset simulation
     - pass at both levels; the lane's four chains hold its 1,975 scan flops, the longest 494
   * - manufacturability reports, TopMetal2 spacing
     - pass at both levels (the lane has no TopMetal2, as its layer plan gives)
   * - clock insertion, lane
     - passes: its 380 port registers at 1.921 to 2.110 ns with derate, latest sink 2.110 ns
   * - clock insertion, node
     - passes on the plan's window: ring and carrier port registers 4.528 to 4.736 ns without derate (window 4.4 to
       4.85 ns), latest sink 4.973 ns with derate (cap 5.1 ns), lane pins 2.715 to 2.769 ns, as in N20
   * - flat timing, ``func`` and ``shift`` at the slow and fast corners
     - passes, all four

The whole ``make signoff`` took 5 hours 41 minutes (21:42 to 03:24) and ended with ``15 passed, 0 failed`` and exit
status 0. This rebuild is run R3, and its figures are those of L39b and N20.

The release runs followed in the same clone at 168fdc7 and on the same build folder, with the locked limits beside
it. ``signoff run --release`` ran at both levels side by side (lane on 7 cores, node on 8), each
with a report folder of its own, so that the plain reports of R3 stayed in place, and ``make handoff`` ran beside the
node's run.

.. code-block:: text

   SIGNOFF PASS lane: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS node: 32 passed; not applicable: frozen, rebuilt
   manufacturability lane: PASS
   manufacturability node: PASS
   handoff: every view is written to build/handoff, and the manufacturability report passes

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/lane.toml --release`` (03:45 to 04:01)
     - SIGNOFF PASS, 31 passed, nothing open; the figures line equals that of the plain run. Of the 86 report figures
       two differ: the RTL simulation's run time, and the mutant score, 96.7% against 100%, because the lane's own
       bench does not count at a release and the slot map's ``slot_busy`` stuck at 0 survives there, as the formal
       proof in tests/formal gives
   * - ``signoff run signoff/node.toml --release`` (03:45 to 04:17)
     - SIGNOFF PASS, 32 passed, nothing open; all 93 report figures equal those of the plain run except the RTL
       simulation's run time; mutant survivors the three that the formal proofs cover
   * - ``make handoff`` (04:00 to 04:06)
     - every view written; both manufacturability reports pass, with no shape on a reserved Metal4 track; the
       manifest names commit 168fdc7; the pin tables written from its abstracts equal those in doc/

At a release the sign-off command leaves the kit's extra DRC rules out on a block of over 10,000 cells (``note: the
kit's extra rules were not run: this is a release of over 10,000 cells``). The lane's plain run in R3 ran them and
passed. The node's configuration leaves them out in every run, plain or release, because their first deck ran over
five hours on the top and ran out of memory (Closure, fourth pass, Node DRC, run N10), so the top has not been checked
against the extra rules. Neither run checks the kit's density rules (``note: density was not checked``), since no metal
fill is drawn at either level. The release runs' DRC of the node took the lanes as black boxes on the plain lane
report of R3.

Release 1.1 is therefore commit 168fdc7, and the views in the hand-off folder of R3 are its hand-off.
