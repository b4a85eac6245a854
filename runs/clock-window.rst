Clock window
============

The plan builds the ring and carrier port registers to 4.4 to 4.85 ns without derate, because the PCS and DFE
neighbours are balanced to the 5.1 ns cap (design review R10). With every sink held under the cap (4.857 ns without
derate), the latest sink of the node may then lie at most 0.457 ns after the earliest port register. N18 has 0.805 ns
there (latest sink 4.155 ns, port registers from 3.350 ns). The first two attempts put delay stages ahead of the port
registers alone (L32 in the lane, N11 at the top); sign-off's port skew and clock-slew rules failed on them (Lane
routing, L32 and L33; Node routing, N10 and N11). This record holds the third attempt, L38 and N19.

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
