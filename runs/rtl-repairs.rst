RTL repairs
===========

Five defects of release 1.1's RTL, each shown with legal input against a rule of the Interface specification, are
repaired in the RTL, which also takes the counter change (design review rows R12 to R17). The repairs add registers
(the register port's withdrawn flag, four delay stages of each lane's header at the top) and take the asynchronous
clear off 568 registers at SRAM inputs, so the repaired RTL is laid out as a full implementation of both levels and
not as an ECO. The counter ECO's stages (flow/change.mk, eco/) are kept outside the build and CI, and run at commit
28c412a on release 1.1.

Bench cases
-----------

Each case was run on the RTL before its repair (commit 81376d5 with only the case added) and after it. The four
bench cases sit inside existing runs, so each level keeps twelve runs, which took 25.2 s of simulation together at
the node after the repairs.

.. list-table::
   :header-rows: 1

   * - defect
     - case (bench run)
     - before the repair
     - after
   * - a withdrawn register access is acknowledged, and its acknowledge answers the next access
     - requests withdrawn after 1 to 8 cycles, followed by a read or a write, on top, lane and slot map registers
       (``registers``)
     - ``BENCH FAIL: 33 errors in test registers``; the first: ``a read of ID, then a write: the request after one
       withdrawn after 1 cycles reads 41444e01, expected 00000000``
     - ``BENCH PASS``
   * - a write raised while ``rst_reg_n`` is asserted is done
     - a write cut by ``rst_reg_n`` 2 to 10 ns after its edge and a second write raised during the reset, over 8
       phases of ``clk_core`` and 8 reset delays (``collisions``)
     - ``writes cut by rst_reg_n: 21 not done, 20 done, 23 wrong``, then ``BENCH FAIL: 23 errors in test
       collisions``
     - ``21 not done, 43 done, 0 wrong``, ``BENCH PASS``
   * - a lane's re-arm set goes stale while its ``ENABLE`` is 0
     - lane 0 requests carrier 0, ``ENABLE`` is cleared, and a slip comes three frames later; with a slip right
       after the last request, and the frame boundary at words 8 and 9, as controls (``realign``)
     - ``REARMS 0 after a re-alignment of lane 0 three frames after its ENABLE was cleared (040) reads 00000001,
       expected 00000000``
     - ``BENCH PASS``
   * - the carrier read head runs empty under 4 requests within 32 words
     - 20 requests a frame on carrier 0 in bursts of four, the same shared between lanes 0 and 1 on carrier 1, copies
       on carriers 2 to 7, start depth 32, 10 frames (``realign``)
     - an underrun and a re-arm on every carrier in the first running frame; ``BENCH FAIL: 1986 errors in test
       realign``
     - ``BENCH PASS``

The model follows the new re-arm sets and the restored request limit, and its tests pass (53 passed); 6 of its new
cases fail on the model before the change.

The SRAM inputs are checked by ``make checks-macro-inputs`` (scripts/macro_inputs.py), which walks every SRAM input
of the elaborated RTL back to its registers. A zero-delay bench cannot show the hazard, since it lies in the macro's
setup and hold window.

.. code-block:: text

   before, lane:  macro inputs: FAIL (10 registers with an asynchronous set or reset)
   before, node:  macro inputs: FAIL (48 registers with an asynchronous set or reset)
   after, lane:   macro inputs: PASS (658 pins of 3 macros, 476 tied, 10 registers of 174 bits)
   after, node:   macro inputs: PASS (3196 pins of 14 macros, 2316 tied, 48 registers of 844 bits)
   planted clear in the alignment buffer's enables: macro inputs: FAIL (4 registers with an asynchronous set or reset)

The first repair of the slot map, delay line and alignment buffer left the delay line's CRC stage (``line_data`` in
crc_insert.sv), which drives bank 1's data pins, and the check found it.

Lane layout
-----------

The lane's flow is that of L39b. Run L40a used it unchanged and was stopped at the global route, which left 330
tracks over capacity (Metal3 140, Metal5 137) with setup at -0.847 ns on an insert-gain product path. Run L40b
reduces Metal3 by 0.35 in place of 0.5, as the plan had set for the next full implementation after L39c, and its
global route leaves no overflow. Placement and the clock tree are the same in both runs.

.. list-table::
   :header-rows: 1

   * - stage
     - L40a
     - L40b
   * - synthesis
     - 17,568 cells
     - 17,568 cells
   * - placement, setup (estimate)
     - -0.156 ns
     - -0.156 ns
   * - clock tree, setup and hold
     - -0.058 ns, +0.048 ns
     - -0.058 ns, +0.048 ns
   * - global route: overflow, setup
     - 330 tracks, -0.847 ns
     - 0, -0.031 ns
   * - detailed route
     - not run
     - no violation
   * - extracted, before the first repair round
     - not run
     - -0.703 ns (TNS -11.4 ns)
   * - after the first and second round
     - not run
     - -0.049 ns, then +0.028 ns with hold +0.049 ns; no router or antenna violation
   * - time to GDS
     - stopped
     - 62 minutes

The sign-off run of L40b:

.. code-block:: text

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: setup_slack_ns=0.027626 hold_slack_ns=0.058812 synth_cells=17565 cell_area_um2=3.2798e+05
            wire_length_um=1.3653e+06 power_mw=39.371

The record check was not applicable because the run wrote the new figures (``--record``). That run started before
the last bench edits of the top's carrier cases, so the sign-off command was run again on L40b's views at commit
daa6f75, with the benches as committed:

.. code-block:: text

   SIGNOFF PASS lane: 31 passed; not applicable: frozen, rebuilt, levels
   bench 15 of 15, gatesim 24 of 24, coverage 99.7% of lines and 99.6% of branches, mutants 96.7% of all and
   100% of control by the lane's own bench, faults 5 of 5 (cleared_macro_input among them), record 18 of 18

The lane's own checks pass on L40b's views: macro inputs, manufacturability, TopMetal2 spacing, clock insertion and the scan shift.

.. figure:: images/lane_route_L40b.png

   The lane of run L40b after routing and the repair rounds, with the power grid hidden.

Weaknesses and what was not checked
-----------------------------------

- The registers at the SRAM inputs no longer clear asynchronously, so an assertion of ``rst_core_n`` can no longer
  change a macro input inside its window. The hazard moves to the inputs of those registers: if the assertion falls
  inside an enable register's setup window, address and data registers whose inputs come from reset registers can
  capture a mix. Their inputs change only after a clear-to-output delay and logic, so an old access or none is what
  the timing gives, but the constraints bound the assertion only by a maximum delay and do not guarantee that order.
- Synthesis maps the registers without a reset to ``sg13g2_dfrbp_1`` with ``RESET_B`` tied high, which adds 106 loads
  to a tie net in each lane and 144 at the top.
- The lane's configuration port still acknowledges a slot map access that its master withdrew. The top's
  configuration registers hold ``cfg_req`` until ``cfg_ack``, so this cannot happen in the node, and the Interface
  specification, Lane partition ports, states the rule for the lane's pins.
- The bench and the model re-arm a carrier in the event word's own cycle, one cycle earlier than the RTL. No case
  requests a carrier on another lane exactly 8 cycles after the event word, where they would differ.
- With the new read rule the head reads at nearly every slot of its round (about 2,550 single-sample landings per
  carrier in the workload run), which adds SRAM read power to the top's figure.
- The read head's argument holds while the buffer holds a word at each read slot, which a fill of 7 or more
  guarantees. Below that the bypass serves the head, and only the bench covers it.
- The carrier case at the limit reads ``UNDERRUNS``, ``REARMS``, ``CARRIER_STATUS`` and ``INSERT_CONFLICTS`` at its
  end, and not the lanes' counters, because its maps are too dense to stop the lanes without cutting requests.

Top layout
----------

Run N21 is the top's flow of N20 on L40b's views, with the repaired RTL. It routed with no overflow at the global route
(setup -0.149 ns there) and no router violation after detailed routing, and its final stage reports setup +0.122 ns
and hold +0.050 ns (-0.856 ns extracted before the first repair round). The sign-off run fails:

.. code-block:: text

   FAIL  electrical   fanout: clone_1_u_drop_crossbar.gen_port[2].u_sample_gate.u_cell/GCLK 18 (at most 8), clk_root/X 9
   FAIL  clocks       slew/func/typ_1p20V_25C: 306.93 ps (at most 150), carrier2_dl_sample[11]$_DFF_PN0_/CLK; 18 of 5851 pins over
   SIGNOFF FAIL node (not signed off): 29 passed; failed: clocks, electrical
   figures: setup_slack_ns=0.12204 synth_cells=38073 power_mw=192.6

The own clock insertion check fails for the same cause (latest sink 5.969 ns against 5.1 ns, ring and carrier port
registers 4.556 to 5.681 ns against the window of 4.4 to 4.85 ns). The other own checks pass on N21 and L40b: macro
inputs, manufacturability, TopMetal2 spacing, flat timing in both modes at both corners, and the scan shift.
The tree builder cloned the drop crossbar's sample clock gate of port 2 (the clone is in N21's tree stage database,
and no repair log names it), and since the clone's gated clock net was not among the tree's roots, the clone drives
18 flops directly with no tree below it. The clock root drove 9 nets: three taps and a leg for each of six port
groups. The top's tree script now puts every clone's flops in clusters of 8 behind buffers and gives the port groups
one leg a side; no top run has been made with it yet. The figures were written to the record with ``--record`` and are those of a failing run.

Run N22 is N21's flow with the top's clock tree script as changed after N21 (clones clustered, one leg a side from
the root) and a new stage on the routed database that routes detoured clock trunk nets again (the plan, Clock tree).
The placement is N21's, since neither its inputs nor the lane views changed (the lane views were written again and
came out byte for byte equal).

.. list-table::
   :header-rows: 1

   * - stage
     - N22
   * - clock tree
     - four clones made by the tree builder (a configuration-register enable gate with 2 registers, the drop
       crossbar's port-2 sample gate with 18, two equalizer capture gates with 24 each), their registers in clusters
       of 8; no clock net over 8 loads; the root drives 6 nets; setup +0.175 ns, hold +0.037 ns; port groups at
       4.754 to 4.852 ns, latest sink 4.875 ns with derate, worst clock slew 0.197 ns, all on estimated parasitics
   * - global route
     - no overflow; setup +0.037 ns, hold -0.290 ns after the hold repair (N21: -0.149 ns and -0.423 ns)
   * - detailed route
     - 1 violation left (a Metal5 spacing against VSS), routed again in the first repair round
   * - repair rounds
     - -0.941 ns extracted before the first, -0.426 ns (one endpoint) before the second, no router violation after
       either
   * - detoured trunk nets
     - one: the lane branch's net between the east pair's first and second buffers, 3,690 um of wire over the north
       edge of the die for pins 368 um apart, as the global route had guided it; routed again in 394.5 um on Metal4
       and Metal5 with no violation. Before this stage the east lanes' clock pins arrived at 3.745 and 3.732 ns
       against 2.824 and 2.854 ns in the west, and the own clock insertion check read 5.874 ns at the latest sink.
   * - final stage
     - setup +0.091 ns, hold +0.047 ns

N22's sign-off run passed (31 passed, figures recorded), and so did ``signoff run --release`` at the top (32 passed).
The own clock insertion check failed on it: the latest sink came to 5.209 ns with derate against the 5.1 ns cap (4.961
ns without derate), at the registers behind five clock gates on one leaf net of the tree builder,
``clknet_leaf_13_clk_top_tap_net``. That net joins the gates 1.5 mm apart with 3,288 um of wire behind an
``sg13g2_buf_8``, because the global route took its western branch south over an alignment SRAM, and the gates'
clock pins saw 0.715 ns of slew at the slow corner. The tree stage sizes leaf drivers by the slew at register clock
pins only, so a leaf that drives clock gates alone was never looked at. A trial that routed the net again inside its
pins' span, as the detour stage does, left two Metal5 shorts after three router iterations, and the router's next
iteration grew past 29 GB; it was stopped.

Run N23 is N22's routed database with one more stage after the detour stage, which applies the tree stage's slew rule
on the extracted wires to register and clock-gate clock pins alike (the plan, Clock slew). Its first run routed the
parents of the sized leaves again from the global route's guides, and 13 of their segments came out on Metal2 and
Metal3, which the own manufacturability check failed; the stage now guides a trunk net that it routes again as the
detour stage does, and the figures below are those of that second run.

.. list-table::
   :header-rows: 1

   * - stage
     - N23
   * - leaf sizing
     - eight leaf drivers from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, all on leaves of clock gates, at 0.171 to 0.715
       ns of slew before; one ``sg13g2_buf_16`` leaf over the target was left (0.242 ns, the tap of the middle port
       group's clock gates); 23 cells changed or moved (up to 36.06 um), 53 nets routed again, among them six trunk
       nets, each with no segment below Metal4; no router violation, no antenna round
   * - final stage
     - setup +0.097 ns, hold +0.042 ns
   * - own clock insertion check
     - PASS: latest sink 4.984 ns with derate (4.747 ns without), ring and carrier port registers 4.505 to 4.744 ns
       without derate, lane pins 2.823 to 2.897 ns
   * - sign-off
     - SIGNOFF PASS (31 passed, figures recorded): setup +0.097 ns, hold +0.044 ns, port skew 0.225 ns at the slow
       corner, clock-pin slew 89.06 ps at the typical corner, IR drop 0.339% on ``VDD`` (4.07 mV) at 192.2 mW;
       ``signoff run --release`` passed (32 passed, record compared)

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 750 s
   PASS  drc          3 of 3 items passed, 1408 s
   SIGNOFF PASS node: 31 passed; not applicable: frozen, rebuilt, record

The own checks pass on N23 and L40b: macro inputs, manufacturability, TopMetal2 spacing and clock insertion at both
levels, flat timing in both modes at both corners (N23 with the L40b lanes), and the scan shift through every chain
at both levels (the top's 28 chains, 13,759 scan flops, longest 525). Each was run on its own. The leaf that the stage
left over the slew target, the tap net of the middle port group's clock gates at 0.242 ns at the slow corner, is
already driven by an ``sg13g2_buf_16``; it reaches clock gates only, and sign-off's clock-pin slew at the typical
corner passes with 89.06 ps. ``make handoff`` wrote every view from L40b and N23 and its manufacturability reports
passed, and ``make pin-tables`` on its abstracts wrote the pin tables unchanged.

.. figure:: images/node_route_N23_small.png

   The top of run N23 after routing, the repair rounds, the detour stage and the leaf sizing stage, with the power
   grid hidden.
