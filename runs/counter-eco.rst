Counter change, layout
======================

The counter change (Counter change, and the plan, Counter change) is made as an ECO on release 1.1's routed
databases. The flow ahead of it is release 1.1's, unchanged, and the stages start only once the released databases,
netlists and lane views match those of the release rebuild R3 (``make release-base``, and the same comparison at the
head of each derivation). Runs E1 to E4 took the lane through a change derived as copied cones, and none of them
closed: the lane's detailed route left violations at the corridor mouth beside bank 1. E5 took the top the same way.
From E6 on the change is derived by rectification (below): the lane's change is 11 cells, routes clean and passes
sign-off (E6, E8), and the top's, on E8's lane views, passes sign-off after a repair stage on its routes (E12). These
are runs of the working build; release 1.2 still needs one clean ``make signoff`` in a fresh clone.

Derivation
----------

Every run derives the change from the same resynthesized RTL. At the lane 80 register inputs differ, the next-state
inputs of the five counters and nothing else; at the top 714 differ, the 672 counter bits and the enables of the 42
counter clock gates. Simulation alone missed 28 of the lane's 80 (a read at one address out of 512 is rare in random
values), and ABC's functional reduction found them.

.. code-block:: text

   lane   endpoints: 4851, 52 differ in simulation
          endpoints equal in simulation: 4799, 4771 proved, 28 not
          changed endpoints: 80
          attempt 3: 205 cells, 91 nets reused, 0 refused
   top    endpoints: 13827, 385 differ in simulation
          endpoints equal in simulation: 13442, 13113 proved, 329 not
          changed endpoints: 714
          attempt 4: 2115 cells, 1375 nets reused, 0 refused

At the top four timestamp registers came out of resynthesis under another flop kind in their names
(``$_DFF_PN0_`` for ``$_DFFE_PN0P_``), and the derivation takes them by their signal name. In E1, on the lane,
sign-off's ``equiv`` passed on the changed netlist against the resynthesized RTL, and ``frozen`` passed with the 177
removed cells listed.

Rectification (from E6)
~~~~~~~~~~~~~~~~~~~~~~~

Copying each changed register input's cone (E1 to E5) copies the counters' adders and saturation logic with the
clear, because resynthesis restructures them and few of their nets stand in the released netlist. The derivation now
looks first for released nets whose loads, given a new function, put a group of changed inputs right and leave the
rest of their fan-out as it was. For each candidate net, simulation holds the net at 0 and at 1; a changed input that
one of the two values puts right at every pattern votes for that value, and where the votes split the majority
wins. The votes give the new function's care set, and a released net, its complement or a small cone of the changed
netlist that matches it on that set becomes the new source of the candidate's loads. Each round is proved by ABC at
every input that it claims. A changed input whose new value only adds ones to its present one, the events of a
clearing cycle at bits 0 to 2, then takes one ``sg13g2_a21o_1`` (present value, or the new clear and the event), the
pair proposed by simulation and each one proved by ABC. What is still left is copied as before. The whole result is
proved equal to the changed netlist at every register input and output port.

A clear decode is 1 for one address in 512 (lane) or 4,096 (top), so 256 words of random patterns gave too few
clearing patterns to tell the decode of one counter from another; with 1,024 words every clear showed. Where
simulation still proposes a wrong event net for an AND-OR gate, ABC refuses it and the next pair is tried; nets that
stand near the input in the changed netlist are tried first.

.. code-block:: text

   lane (E6, build/lane_eco/2_change.rpt)
   rectification round 1: 79 endpoints differ, 158 nets tried, 15 could serve, 5 taken, 0 refused by ABC, 5 cells
   changed endpoints put right by the rectified nets without being counted: 1
   u_lane_regs.counter_value\[16\]$_DFF_PN0_/D: _15932_ | eco_net_4 & lost_inserts\[0\]: proved
   (and 5 more AND-OR gates, all proved)
   changed endpoints left to copied cones: 0
   endpoints of the changed released netlist proved equal to the changed netlist: 4851 of 4851
   cells added: 11 (sg13g2_a21o_1 6, sg13g2_nor2_1 5), cells removed: 5, pins moved: 16

   top (E7, build/node_eco/2_change.rpt)
   rectification round 1: 673 endpoints differ, 1500 nets tried, 49 could serve, 39 taken, 0 refused by ABC, 77 cells
   rectification round 2: 100 endpoints differ, 781 nets tried, 20 could serve, 13 taken, 0 refused by ABC, 13 cells
   changed endpoints put right by the rectified nets without being counted: 37
   changed endpoints left to copied cones: 8
   endpoints of the changed released netlist proved equal to the changed netlist: 13827 of 13827
   cells added: 199, cells removed: 97, pins moved: 284

The derivation took 1 minute for the lane and 16 minutes for the top, single-threaded.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - E1, lane
     - the change with incremental global routing of the touched nets, first as derived, then with a
       ``sg13g2_buf_2`` for each 8 loads of a touched net (22 buffers), since the first pass left fanouts of up to 17
     - The incremental global route gave no guides on a database read from disk (zero demand on every layer in a
       test), so the new nets were never routed and the router reported no violation. Sign-off on the second pass, against a draft of the RTL
       with the patch's logic, found them as 253 opens (routing, lvs, parasitics); equiv, rtl, frozen, structure, slack, electrical, drc and
       ir passed, with setup +0.066 ns and hold +0.053 ns on a netlist with those nets open.
   * - E2, lane
     - a full global route for guides; 8 router iterations
     - 3,452 violations in the first iteration, 182 after the eighth, 307 after an antenna round. 272 shorts and 35
       spacing faults against VDD, VSS and bank 1's Metal4, at x = 300 to 336 um, y = 217 to 308 um.
   * - E3, lane
     - the corridor beside the banks closed to new cells; Metal3 reduced by 0.35 for the change's global route
       (Lane congestion); 30 iterations
     - 43 shorts left, on Metal4 and Metal5 at x = 250 to 400 um, y = 200 to 300 um. The new cells went up to
       151.8 um from their pins, setup -5.685 ns (TNS -74.9 ns) and slew up to 3.97 ns on counter inputs. 1,059 nets
       were routed again against 556 touched. The spares' tied flops and clock gates failed ``frozen`` clock_tree
       (63 added), so the table now lists ``spare_*``.
   * - E4, lane
     - the corridor open again; the released guides of every untouched net restored after the global route; the
       patches in eco/ in place of a draft with the same logic; spares
     - 229 cells added (24 fanout buffers), 177 removed, none moved, largest legalization 85.4 um; 612 spares in 32
       groups. 3,315 violations in the first iteration, 149 from the eighth to the sixteenth, 198 in the antenna
       round, where the run was stopped.
   * - E5, top
     - as E4, on the top with the lane's views of release 1.1 (the lane's abstract of E1 to E4 equals the released
       one)
     - 2,362 cells added (247 fanout buffers), 2,596 removed, none moved, largest legalization 45.5 um; 2,803 spares
       in 134 groups. 15,899 violations in the first iteration, 3,601 after the third and none after the tenth;
       its antenna round was still running when this record was written, so its timing was not read.
   * - E6, lane
     - the change derived by rectification (11 cells); spares; route as E4
     - 11 cells added, 5 removed, 16 pins moved, no fanout buffer, none moved, largest legalization 41.4 um; 612
       spares in 32 groups (30 of the 64 spare flops found no site). 192 nets routed again; 507 violations in the
       first iteration, 136 after the third optimization pass and none after the fourth iteration; no antenna
       violation. Final stage setup +0.059 ns, hold +0.052 ns. Sign-off: SIGNOFF PASS (lane_eco, with ``frozen``,
       ``equiv`` and ``rtl`` passing), setup +0.059 ns and hold +0.056 ns; the lane's own checks pass on its views.
   * - E7, top
     - the top's change derived by rectification (199 cells) on E6's lane views; spares; route as E5
     - 249 cells added (50 fanout buffers), 97 removed, 284 pins moved, none moved, largest legalization 49.1 um;
       1,251 nets routed again; 32 violations after the third optimization pass and none after the fourth
       iteration; two antenna rounds, then none. Final stage setup -4.925 ns (TNS -746.2 ns), hold +0.048 ns, slew
       up to 3.08 ns on new cells. The worst path runs from ``u_config_regs.lane_access`` through the new read-clear
       decode (``eco_17``, a ``sg13g2_nor4_1`` driving 0.119 pF with 3.08 ns of slew, then ``eco_33``, a
       ``sg13g2_nor2_1`` driving 0.176 pF) to the AND-OR gate before a counter's bit 0: each new cell stood at the
       mean of all pins on its nets, so a gate on the wide clear and event nets sat far from the flop that it
       feeds, and the unsized cells drove the long wires.
   * - E8, lane
     - E6 with the change stage's new placement (median of the nets' span ends) and its repair for the change alone
     - 11 cells added, 5 removed, no repair buffer or resize needed, largest legalization 39.3 um; route clean after
       the fourth iteration, no antenna violation. Final stage setup +0.058 ns, hold +0.053 ns. Sign-off: SIGNOFF
       PASS (lane_eco, with ``frozen``, ``equiv`` and ``rtl`` passing), setup +0.058 ns, hold +0.057 ns; its figures
       are those in runs/signoff.csv.
   * - E9, top
     - E7 with the change stage's median placement and its repair for the change alone, on E8's lane views
     - 252 cells added (52 fanout buffers, 1 repair buffer, 1 cell resized), 97 removed, largest legalization
       13.6 um (E7: 49.1 um); 1,255 nets routed again, none in violation after the fourth iteration and two antenna
       rounds. Final stage setup -1.328 ns (TNS -22.5 ns), hold +0.047 ns. The worst path now ends at the enable of
       a counter's clock gate, whose clock comes 1.15 ns before that of the address register that starts it; on it
       the new ``eco_38`` (``sg13g2_nand2_1``) and ``eco_78`` (``sg13g2_nor2_2``) drive 0.099 and 0.116 pF across the
       register block, about 1 ns each. The change stage's repair had seen +0.199 ns, because it ran on ideal clocks;
       with the tree's latencies on placement estimates it reads -2.76 ns at paths that the change does not touch,
       so it cannot judge the change there.
   * - E10, top
     - E9's routed database with the repair on the routes (flow/eco_repair.tcl): a ``sg13g2_buf_4`` at the output of
       each new gate whose net spans more than 100 um, and ``sg13g2_buf_4`` for each new ``sg13g2_buf_2`` on such a
       net; only the nets that this changes routed again
     - 41 buffers added and 13 made stronger, 102 nets to route, largest legalization 25.2 um, no other cell moved;
       901 nets routed again, none in violation after the fifth iteration, no antenna violation. Final stage setup
       +0.116 ns, hold +0.047 ns, no slew or capacitance violation; two nets over the fanout limit of 8 only by
       their antenna diodes (``net16287``: 6 loads and 8 diodes; ``eco_fanout_net_44``: 8 and 4), which sign-off
       counts as capacitance and not as fanout.
       Sign-off (no release): every check but two passes, ``frozen``, ``equiv``, ``rtl``, ``lvs``, ``drc`` and
       ``slack`` among them; ``parasitics`` fails on one spare tie net, ``spare_41_tielow_3_net``, which the
       second route left with a wire but partial parasitics, and ``faults`` fails because the flat timing check
       fails on that net without a fault. The own clock-insertion and flat timing checks fail on the same net (8
       loads without parasitics); scan shift, manufacturability and TopMetal2 spacing pass.
   * - E11, top
     - E10 with the repair's route leaving the spares' tie nets alone (they were routed in the pass that added
       the spares); the repair itself repeats E10's
     - 102 nets routed again, none in violation, no antenna violation; final stage setup +0.118 ns, hold
       +0.048 ns. The own clock-insertion check still found ``spare_41_tielow_3_net`` without parasitics, so the
       open came from the first route (E9), and the sign-off run was stopped.
   * - E12, top
     - E11 with the repair stage also extracting the routed database and routing again every net whose driver
       the extraction leaves without parasitics, or with partial ones
     - the extraction finds exactly ``spare_41_tielow_3_net``; 103 nets to route, routed clean after the fifth iteration with
       no antenna violation. Final stage setup +0.118 ns, hold +0.048 ns. Sign-off: SIGNOFF PASS (node_eco, 32
       passed, with ``frozen``, ``equiv``, ``rtl``, ``parasitics``, ``lvs`` and ``drc`` passing), setup +0.118 ns
       and hold +0.042 ns, its figures recorded in runs/signoff.csv. The top's own checks pass on E12's and E8's
       views: clock insertion (ring and carrier port registers 4.528 to 4.739 ns without derate, inside the plan's
       4.4 to 4.85 ns; 4.976 ns with derate at most, against 5.1 ns), flat timing in both modes at both corners,
       scan shift through every chain, manufacturability and TopMetal2 spacing.

Cause of E1 to E4, and what E6 changed
---------------------------------------

The lane's counters sit in the corridor beside bank 1 (the counter flops at x = 7 to 83 um, y = 214 to 259 um), where
the corridor's upright tracks carry the bank crossings. The new cells are placed beside them, and their nets, with the
released nets that the router moves out of their way, leave the corridor at its mouth beside bank 1, the area that
was over capacity in L39b's global route (Lane congestion). Closing the corridor to new cells (E3) took the cells
too far from the counters for timing.

.. figure:: images/lane_change_E4.png

   The lane of E4 after the change and the spares, before its route, with the 229 new cells and 612 spares marked
   in white (842 instances with the ties). The new cells crowd the west end of the south band and the corridor
   beside bank 1; the spare groups keep out of the corridor.

The change is also larger than it needs to be. The derivation copies each changed register input's cone down to
nets that the released netlist already has, and resynthesis restructures the counters' adders, so 91 of the cone's
nets are reused and 229 cells are copied for a change that, at bits 2 to 15, only replaces the clear decode.

E6 derives the change by rectification. Its 11 cells replace the five clear decodes where they stood and put an
AND-OR gate before six low counter bits, so the corridor mouth carries 192 rerouted nets in place of E3's
1,059, and the route is clean after four iterations.

.. figure:: images/lane_change_E8.png

   The lane of E8 after its route, with the 11 new cells and the 612 spares marked in white (624 instances; the
   tie cells are not marked). Grid hidden, cells by unit, macros outlined, clock trunks drawn.

.. figure:: images/node_change_E10.png

   The top of E10 after its routes, with the change's 301 cells and the 2,803 spares marked in white (3,104
   instances). The change sits in the register block and the spare groups cover the
   standard-cell rows below the lanes.

Next
----

* One ``make signoff`` from an empty build folder in a fresh clone, started first in a session (Run time), then
  ``signoff run --release`` at both levels and ``make handoff-eco``.
* Put new cells first into the sites of the cells that the change removes; E6's largest legalization was 41.4 um for
  one of 11 cells, which timing allowed.
* Spare flops: 30 of the lane's 64 find no site beside their group (plan, Spare cells).

Working build
-------------

E8 to E11 ran in the working build, on release 1.1's databases of R3 (``make release-base`` passes there). Its dates
do not follow content, since the checkout is laid anew: make was given ``-o`` for the released lane views and top
stages, whose stamps were rewritten by later edits of flow files that do not change them, and for the changed
levels' first route (3_route) once flow/eco_route.tcl had gained its switch for the repair's pass, which the first
pass does not set. A clean ``make signoff`` in a fresh clone has not been run on these stages.

Run time
--------

The ECO stages, measured in the working build (8 router threads, 4 elsewhere, with other runs beside them):

.. list-table::
   :header-rows: 1

   * - stage
     - lane (E6, E8)
     - top (E7, E9)
   * - resynthesis
     - not measured (its log keeps no time)
     - not measured
   * - derivation
     - 1 minute
     - 16 minutes
   * - change, with its repair
     - 15 s
     - 30 s
   * - spares
     - 20 s
     - 40 s
   * - route of the touched nets, antenna rounds and fill
     - 7 to 9 minutes
     - 60 minutes (E7: four router iterations, two antenna rounds)
   * - final stage and stream-out
     - 1 minute
     - 5 minutes
   * - the lane's LEF and three timing views
     - 1.5 minutes
     - none
   * - sign-off run
     - 19 minutes
     - about 30 minutes

With release rebuild R3's 5 h 41 min ahead of them, the measured stages (about 1 h 45 min with both sign-off runs, the lane's
beside the top's route) and the own checks bring one clean ``make signoff`` to about 7 h 30 min to 8 h, an estimate that no run has measured. It cannot end within
six hours, so it is to be started first in a session, with nothing else running. The time goes to R3's flow (the
top's detailed route and repair rounds most of all) and, in the change, to the top's route and its antenna rounds.

Checks of the change's stages
-----------------------------

Each of these was seen to fail once on a bad input.


* The padding read-back in the change stage failed with ``3 padded new cells have a neighbour within one site`` when
  the stage was run with its padding left out.
* The release-base comparison failed on the GDS files of the working build against R3's, which carry their writing
  date; the GDS files were taken out of the comparison, and the databases, netlists and lane views pass.
* The route stage stops when a touched net has no guide or no wire after routing, the fault that E1 left to sign-off.
* The derivation's proof of the whole change: with E6's change and one AND-OR gate's event input moved from
  ``lost_inserts[0]`` to ``lost_inserts[1]``, ABC proved 4,623 of the 4,624 register inputs and left
  ``u_lane_regs.counter_value[16]`` unproved, which stops the stage. As derived, all 4,624 were proved.

Not run
-------

No clean ``make signoff`` of release 1.2 in a fresh clone, so no ``signoff run --release`` of the changed levels and no
``make handoff-eco``. The top's DRC with the kit's extra rules was not run, because the machine was not free for it.
