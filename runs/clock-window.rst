Clock window
============

The plan builds the ring and carrier port registers to 4.4 to 4.85 ns without derate, because the PCS and DFE
neighbours are balanced to the 5.1 ns cap (design review R10). With every sink held under the cap (4.857 ns without
derate), the latest sink of the node may then lie at most 0.457 ns after the earliest port register. N18 has 0.805 ns
there (latest sink 4.155 ns, port registers from 3.350 ns). The first two attempts put delay stages ahead of the port
registers alone (L32 in the lane, N11 at the top); sign-off's port skew and clock-slew rules failed on them (Lane
routing, L32 and L33; Node routing, N10 and N11). This record holds the third attempt, L38 and N19, and the fourth,
L39 to L39b and N20, which put the tree in the flow.

Where the spread comes from
---------------------------

The flat clock report of N18, read register by register, gives two causes.

- Inside the lane, the ring port registers sit in the north band, and the north band's tree reached its registers
  0.31 ns before the shared and south bands (1.49 against 1.80 ns mean at L37's tree stage). Each band's tree is built
  apart below its own tap, and the north band's is the smallest. In the routed L37 the port registers lay 0.396 ns
  before the lane's latest sink.
- At the top, the tree builder's branch to the four lane clock pins put its branch points inside the lanes. The
  placer moved them into the channel between lanes 1 and 2 (x = 2,170 um) and to the strip above the lanes
  (y = 1,440 um), so the branch ran from the tap under the lanes 0.9 mm north and back to pins on the lanes' south
  edge. The tree stage balanced the lane pins to 2.014 to 2.042 ns on its estimate; routed, they came out at 1.704 to
  2.082 ns.

Changes
-------

The changes are in runs/clock-window-attempt3.patch, written by ``git diff`` and not part of the flow.

- Lane: after the tree is built, a band whose mean arrival is more than 0.06 ns before the latest band's gets
  ``sg13g2_buf_4`` stages ahead of its tap, one stage measured first and the rest placed at once. The north band took
  two stages and came to 1.777 ns against 1.792 and 1.796 ns.
- Top: the lane branch is built by hand as the plan's H-tree describes it, with two equal legs along the row under
  the lanes, a buffer midway between each pair of lane pins and ``sg13g2_buf_16`` repeaters at most 400 um apart. The
  top registers on ring and carrier port paths, with the clock gates that drive them, get a tap of their own. The
  whole tree is built late: the lane pins are set so that the lane's latest sink arrives at 5.0 ns with derate, the
  top's registers and port registers follow the lane registers unless their own latest sink would pass 5.0 ns, and the
  delay that all branches need stands ahead of the root, where it is common to every register.

L38 took L37's placement through the changed tree, routing and the repair rounds. N19 took N18's placement through
the changed tree on L38's routed views and was started through routing beside the release rebuild.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - L37
     - L38
   * - port registers at the tree stage, placement estimate, without derate
     - 1.146 to 1.475 ns, latest sink 1.483 ns
     - 1.409 to 1.469 ns, latest sink 1.477 ns
   * - setup, hold after the tree (ns)
     - +0.099, +0.045
     - +0.099, +0.047
   * - setup on the global routes (ns)
     - +0.058
     - -0.899
   * - trunk route
     - every trunk net clean in the first route
     - ``clk_north_tap_net`` shorted against bank 1's supply pins on Metal4 in every pass; fifteen passes were run
       and the rest stopped, since the passes repeat such a failure exactly
   * - detailed route: violations after 8 iterations
     - 9
     - 57, none after the repair rounds
   * - setup before the first and second repair rounds, extracted (ns)
     - -0.540, +0.007
     - -1.015, -0.174
   * - final, flow's timing (ns)
     - +0.036, hold +0.054
     - -0.176, hold +0.050
   * - routed port registers, without derate
     - 1.569 to 1.955 ns, latest sink 1.965 ns
     - 1.653 to 1.893 ns, latest sink 1.893 ns
   * - manufacturability report
     - passes
     - passes

The balanced bands cut the lane's share of the spread from 0.396 to 0.240 ns, routed. The lane's setup did not close:
on the global routes the worst path ran from the north band (``u_frame_tracker.word_valid``) to the south band
(``u_slot_map.sram_address_q[1]``), which the early north band had favoured, and after the repair rounds the worst
path runs from the shared to the south band (``u_frame_tracker.word_marker`` to ``u_add_drop.drop_sample[31]``,
-0.176 ns), with the south leaf 0.30 ns ahead of the shared one.

.. list-table::
   :header-rows: 1

   * - figure at the top's tree stage
     - N18 (N16's tree)
     - N19
   * - lane clock pins, with derate, the tree stage's estimate
     - 2.014 to 2.042 ns (routed: 1.704 to 2.082 ns without derate)
     - 3.069 to 3.071 ns
   * - latest sink with derate, the tree stage's estimate
     - 4.265 ns
     - 5.020 ns
   * - delay stages
     - 27 (top 9, banks 18)
     - 36 (13 shared ahead of the root, lanes 1, top 3, port tap 8, banks 11)
   * - setup, hold after the tree (ns)
     - +0.167, +0.048
     - +0.433, +0.038
   * - flat check on the top's placement estimate with the routed lanes: latest sink less earliest port register
     - 0.875 ns (placement estimate of both levels, against 0.805 ns routed)
     - 0.448 ns (ports 4.050 to 4.475 ns, latest sink 4.498 ns, without derate)

At the tree stage the spread fits the 0.457 ns that the window and the cap leave, by 9 ps. The absolute figures of
the flat check on the placement estimate run low: on N18 they were 0.56 to 0.63 ns under the routed ones.

N19 was then routed beside the release rebuild, with the trunk passes of the flow (six passes, the last of which
found nothing left) and both repair rounds: no router violation, setup -0.984 ns extracted before the first round and
+0.135 ns in the flow at the end, hold +0.050 ns. Its manufacturability report passes at the top with the L38 lanes.
The project's clock insertion check on the final views, flat through the L38 lanes with the extracted parasitics of
both levels:

.. list-table::
   :header-rows: 1

   * - figure, without derate unless given
     - N18
     - N19
   * - lane clock pins
     - 1.704 to 2.082 ns
     - 2.981 to 3.025 ns
   * - ring and carrier port registers
     - 3.350 to 4.010 ns
     - 4.484 to 4.887 ns
   * - latest sink
     - 4.155 ns, 4.363 ns with derate
     - 4.887 ns, 5.131 ns with derate (``carrier0_dl_valid``, a port register on the top's port tap)
   * - latest sink less earliest port register
     - 0.805 ns
     - 0.403 ns
   * - port registers from the mean arrival of all sinks, with derate
     - 0.449 ns
     - 0.235 ns

The spread holds after routing: 0.403 ns against the 0.457 ns allowed, with the lane pins within 44 ps of each other.
The whole tree landed 31 to 37 ps too late, over the cap and past the window's upper edge by those amounts, because
the port tap ended 0.046 ns past its target at the tree stage and its latest register sets the top's latest sink. A
latest target about 0.07 ns lower would centre the port registers in the window with the cap met.

.. image:: images/node_route_N19.png

What was left open
------------------

- The lane's setup (-0.176 ns) was not repaired, nor the trunk passes' failure on ``clk_north_tap_net``, which the
  full route then laid on the trunk layers; L38 was not signed off, and N19, built on it, was not signed off either.
- No part of the attempt is in the flow. The release rebuild ran the flow of N18.
- The margins are small. The spread leaves 54 ps against the window and the cap together, so the latest target has
  to land within about 25 ps of its aim after routing; the top's own tree spans 0.64 ns on its placement estimate,
  and a tighter one would leave more.

Fourth attempt
--------------

The third attempt's changes went into the flow with three fixes, one for each of its misses. The runs were read path
by path before each change.

Lane setup
~~~~~~~~~~

L38's worst paths on the global routes ran from the north band to the south band, and the first of them shows the
cause.

.. code-block:: text

   clk_north_tap/X (sg13g2_buf_16)            1.023
   clkbuf_leaf_5_clk_north_tap_net/X          2.043
   u_frame_tracker.word_valid$_DFF_PN0_/Q     2.737
   u_frame_tracker.cell_604/Y (sg13g2_nor3_1) 5.652   0.113 pF, slew 2.187 ns
   u_slot_map.cell_57/Y (sg13g2_a21oi_1)     10.182   0.139 pF, slew 1.788 ns
   slack (VIOLATED)                          -0.899

Two weak gates drive long wires through the corridor, which is a detour that the placement estimate of the tree stage
does not see, and the north band's clock ran late because its tap's net was routed over bank 0 (below). After
detailed routing, L38 started the repair rounds at -1.015 ns (TNS -15.1 ns) against L37's -0.540 ns (TNS -3.0 ns), and
the rounds ended at -0.176 ns on a shared-to-south path whose data path had grown 0.39 ns against L37's. In L37's
routed lane no path launched in the north band had less than 0.6 ns of slack, so the band's arrival was not what
limited setup. The classification is therefore a detour of the north tap's net, with a clock arrival that followed from
it, and not logic depth.

Trunk route of the north tap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk routes close Metal4 and Metal5 over the macros, and they route each trunk net inside its global route's
guides. The global route of ``clk_north_tap_net``, from the tap in the corridor (112.8, 797.6 um) to the first buffer
of the north band's tree (552.0, 759.8 um), runs as a staircase down over bank 0 to get past the busy rows above it.
How far it dips depends on the rest of the global route: 8 to 30 um into the bank in L39b, whose trunk route was
clean, and 37 to 52 um in L39a and L38, whose trunk routes could not leave the guide.

.. code-block:: text

   L38, every pass:  Short  inst:u_delay_line.u_bank0.u_macro net:clk_north_tap_net  (288.31, 688.7) Metal4
   L39a, guide:      Metal5 72.0 691.2 194.4 698.4 / Metal5 187.2 684.0 374.4 691.2 / ...

A trunk net that the previous route left in a violation is now routed again inside the box of its pins, on every layer
up to the top clock layer, when that box clears every macro, and its own guides come back if it fails again. In L39a
the first trunk route left the net in a violation, the first pass (still on the old code) repeated it, and the second
pass routed it clean inside the box (y = 758.8 to 802.4 um, above the bank).

The delay stages ahead of the north tap had stood stacked on the tap in L38. L39 put them in a row west of the hub,
where each drove the 330 um climb and came to 0.2 ns, so two stages overshot to 0.41 ns. L39a and L39b put them in a
row west of the tap.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - L37
     - L38
     - L39a
     - L39b
   * - north band's stages, place
     - none
     - 2, stacked on the tap
     - 3, west of the tap
     - 2, west of the tap
   * - band means at the tree stage, north, shared, south (ns)
     - 1.491, 1.799, 1.801
     - 1.773, 1.799, 1.801
     - 1.941, 1.794, 1.797
     - 1.799, 1.794, 1.797
   * - setup on the global routes (ns)
     - +0.058
     - -0.899
     - -0.763
     - -0.134
   * - first trunk route
     - clean
     - ``clk_north_tap_net`` in a violation, 15 passes
     - ``clk_north_tap_net`` in a violation, clean in the second pass
     - clean
   * - setup after detailed routing, before the repair rounds (ns)
     - -0.540
     - -1.015
     - stopped
     - -0.602
   * - final setup, hold (ns)
     - +0.036, +0.054
     - -0.176, +0.050
     - stopped
     - +0.066, +0.053
   * - ring port registers, routed, with derate (ns)
     - 1.648 to 2.047
     - 1.736 to 1.963
     - stopped
     - 1.978 to 2.110
   * - latest sink less earliest port register, routed, with derate (ns)
     - 0.415
     - 0.252
     - stopped
     - 0.132

L39a built the north band 0.10 ns past the latest band, which the stages' rounding made 0.147 ns, to allow for the
0.10 ns that routing had moved the band early in L38. Its global routes came to -0.763 ns on north-to-south paths, and
it was stopped in detailed routing to give the cores to L39b. L39b builds the band to the latest band's mean. Routed,
its north band came to a mean of 2.026 ns with derate against 2.009 and 1.941 ns for the shared and south bands, and
its latest sink is a ring port register (``u_frame_tracker.word_valid``, 2.110 ns). The worst routed paths of L39b by
band are shared to shared (+0.066 ns), south to north (+0.091 ns), south to shared (+0.173 ns), shared to north
(+0.195 ns) and north to south (+0.205 ns).

Top
~~~

N19's flat check showed where its spread came from. The ring port registers of each lane spanned 0.216 ns, and the
top's 528 port register clock pins spanned 0.403 ns (4.484 to 4.887 ns), because one tap fed registers 2.2 mm apart
along the south edge and the drop crossbar's clock gates, whose registers lagged the others by up to 0.27 ns.

.. code-block:: text

   ring and carrier port registers: 1056, 4.484 to 4.887 ns without derate
     in u_lane0, no derate               4.626    4.842    4.682             132
     at the top, no derate               4.484    4.887    4.606             528

The top's port registers now form five groups by side (west, middle, east, 400 um either side of the centre), with the
clock gates apart from the registers. Each group has a tap at its centre on a leg from the root with repeaters at most
400 um apart, and a delay chain of its own. The stage that drives each tap is sized to land nearest the target, which
removes the 0.046 ns that rounding had left on N19's port tap, and each branch is corrected once more after every
chain is in, since a chain loads the root less than the tap it replaced. A tree-stage trial on N19's placement and the
L38 views (target 4.88 ns) gave, on the flat check with the placement estimate:

.. code-block:: text

   ring and carrier port registers: 1056, 4.424 to 4.644 ns without derate
     in u_lane0, no derate               4.427    4.644    4.483             132
     at the top, no derate               4.424    4.536    4.477             528
   u_lane0 clock pin, no derate          2.817 (u_lane1 2.816, u_lane2 2.816, u_lane3 2.815)

The spread at the tree stage came to 0.220 ns against N19's 0.448 ns there, so the latest target was set at 4.93 ns,
where the window and the cap leave about 50 ps at each bound for a spread of 0.30 ns and the drift that N19 measured.
The design review's clock tree rows C1 to C4 list the faults that an independent reading of the new section found,
with their fixes.

N20's first tree (N20a), on the L39b views, then showed that the port groups had been built to the wrong figure. They
were built to the mean arrival of the lane's registers, as the top's own registers are, and L39b's ring port
registers lie at the lane's late end rather than around its mean:

.. code-block:: text

   N20a, flat check at the tree stage, placement estimate, no derate
   ring and carrier port registers: 1056, 4.451 to 4.783 ns
     in u_lane0                          4.656    4.782    4.699             132
     at the top                          4.451    4.578    4.506             528
   all sinks, 5% late derate, latest     5.022

The spread was 0.332 ns and the latest sink 5.022 ns with derate on the estimate, which the drift after routing would
have carried over the cap. N20a was stopped on its global routes. Each port group is now built so that its latest
register meets the latest target, as the lanes' latest sinks (their ring port registers) do, and the target came down
to 4.85 ns to centre the smaller spread in the window.

N20 at the tree stage, from the flat check on the placement estimate with the routed L39b lanes:

.. code-block:: text

   all sinks, 5% late derate             3.779    4.901    4.659  5.1 cap  13659
   u_lane0 clock pin, no derate          2.816 (u_lane1 2.816, u_lane2 2.817, u_lane3 2.816)
   u_lane0 tree below its pin            1.065    1.967    1.846
   ring and carrier port registers: 1056, 4.529 to 4.668 ns without derate, plan window 4.4 to 4.85 ns
     in u_lane0, no derate               4.529    4.655    4.571             132
     at the top, no derate               4.545    4.668    4.600             528

.. list-table::
   :header-rows: 1

   * - figure at the top's tree stage
     - N19
     - N20a
     - N20
   * - latest target, with derate (ns)
     - 5.0
     - 4.93
     - 4.85
   * - latest sink with derate, the tree stage's own estimate (ns)
     - 5.020
     - 4.935
     - 4.859
   * - lane clock pins, the tree stage's own estimate (ns)
     - 3.069 to 3.071
     - 2.886 to 2.887
     - 2.753 to 2.754
   * - delay stages
     - 36
     - 98
     - 101
   * - ring and carrier port registers on the flat check, placement estimate, no derate (ns)
     - 4.050 to 4.475
     - 4.451 to 4.783
     - 4.529 to 4.668
   * - latest sink less earliest port register, same check (ns)
     - 0.448
     - 0.332
     - 0.139
   * - setup, hold after the tree (ns)
     - +0.433, +0.038
     - +0.204, +0.034
     - +0.154, +0.023
   * - worst clock-pin slew at the slow corner, the tree stage's estimate
     - not recorded
     - 202 ps after 2 drivers sized up (240 ps before)
     - 202 ps after 2 drivers sized up (240 ps before)

The spread now lies well inside the 0.457 ns that the window and the cap leave, and every window register is inside
the window on the estimate, with 129 ps to its lower edge and 182 ps to its upper one, and the latest sink 199 ps
under the cap. The drift that routing adds (N19: +0.06 to +0.11 ns with derate) takes part of that from the upper
edge and the cap. The worst slew is on the alignment SRAMs' clock pins, which the estimate puts high (N18: 241 ps on
the estimate, 175 ps routed).

N20's global routes gave +0.242 ns of setup and +0.046 ns of hold with no overflow. Its trunk routes took ten passes:
``u_align_buffer.gen_carrier[5].u_carrier.gen_head[1].entry_clk``, left in a violation by the first trunk route, was
routed clean inside the box of its pins in the first pass, and ``clk_ports_middle_registers_delay13_net``, whose
pins' box reaches over an alignment SRAM, failed on Metal3 spacing to the edge of its pin opening in alternate passes
and went to the full route. The middle port group's chain of 20 stages spread over 100 um when it was legalized.

N20 routed
~~~~~~~~~~

Detailed routing left no violation, and the repair rounds started from -0.560 ns (TNS -4.5 ns) against N18's
-0.756 ns. After the first round the extracted figures were +0.046 ns of setup and +0.031 ns of hold, and the final
views give +0.106 ns and +0.047 ns in the flow. The project's clock insertion check on the final views, flat through
the L39b lanes with the extracted parasitics of both levels, passes:

.. code-block:: text

   all sinks, 5% late derate             3.796    4.973    4.721  5.1 cap  13659
   u_lane0 clock pin, no derate          2.715 (u_lane1 2.718, u_lane2 2.769, u_lane3 2.748)
   ring and carrier port registers: 1056, 4.528 to 4.736 ns without derate, plan window 4.4 to 4.85 ns
     in u_lane0, no derate               4.556    4.682    4.598             132
     in u_lane2, no derate               4.610    4.736    4.653             132
     at the top, no derate               4.528    4.639    4.566             528
   clock insertion node: PASS

.. list-table::
   :header-rows: 1

   * - figure, without derate unless given
     - N18
     - N19
     - N20
   * - lane clock pins
     - 1.704 to 2.082 ns
     - 2.981 to 3.025 ns
     - 2.715 to 2.769 ns
   * - ring and carrier port registers
     - 3.350 to 4.010 ns
     - 4.484 to 4.887 ns
     - 4.528 to 4.736 ns
   * - latest sink
     - 4.155 ns, 4.363 ns with derate
     - 4.887 ns, 5.131 ns with derate
     - 4.736 ns, 4.973 ns with derate (``u_lane2``, a ring port register)
   * - latest sink less earliest port register
     - 0.805 ns
     - 0.403 ns
     - 0.208 ns
   * - margin to the window's lower edge, its upper edge and the cap
     - -1.050, +0.840, +0.737 ns
     - +0.084, -0.037, -0.031 ns
     - +0.128, +0.114, +0.127 ns

N20 gives SIGNOFF PASS at the top, built on the L39b views (31 passed: setup +0.106 ns, hold +0.043 ns at the fast
corner, port skew 0.282 ns against 0.5 ns, clock-pin slew 129.16 ps at the typical corner against N18's 147.79 ps,
IR drop 0.382%). The project's own checks pass at both levels, 13 of 13 (scan shift at both levels, four-state reset,
manufacturability, TopMetal2 spacing and clock insertion at both levels, flat timing in both modes at both corners),
each run on its own rather than through `make signoff`.

The latest sink moved +0.114 ns with derate from the tree stage's own estimate (4.859 ns) to the routed views, 4 ps
past the +0.06 to +0.11 ns that the plan took from N19, and the lane pins came out 56 ps apart against 2 ps on the
estimate. The margins are 114 to 128 ps on every bound.

After the clean rebuild
~~~~~~~~~~~~~~~~~~~~~~~

- The release rebuild R3 at commit 168fdc7 built L39b and N20 again bit for bit from an empty build folder, and
  ``signoff run --release`` gives SIGNOFF PASS at both levels on it (Release rebuild, fourth attempt). So the ``make
  -t`` on L39b's stamps, after changes to comments in the lane's clock tree script and to the trunk passes' box
  guides, hid no change of result.
- The clock insertion report still prints the first plan's split as its targets for the lane pins (2.2 ns) and the
  tree below them (2.6 ns). These two columns are not judged, and the report passes on the window and the cap, but
  they no longer match the plan, which now builds about 2.8 ns in the common chain and top trunk and about 1.97 ns in
  the partition. They are left as they are in release 1.1.
