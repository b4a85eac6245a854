Design review
=============

The plan of the node was reviewed against the requirements by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the partition edge and the corners, the clock and power plans, and the
hazards of the design itself. Each row below is a case that fails under the plan as first written. The Add-drop node
plan carries each fix, and the Interface specification carries those that are seen at the ports and registers. The last
column names the test or run that shows the case is closed.

Release 1.1 is the lane of run L39b and the top of run N20, which the release rebuild R3 repeated from an empty build
folder. It closes every row up to R11, R10 included (the plan, Clock tree, and the Clock window run record). Row R12
was found after release 1.1 and is fixed by the counter change, which is not yet signed off. The bench runs
named below, except ``timeout`` in row R2, belong to the sign-off bench of both levels, so each of them passes in the
SIGNOFF PASS runs of release 1.0 (L37, N18 and the release rebuild R2) and of release 1.1 (L39b, N20 and R3, in
Release rebuild, fourth attempt). The ``timeout`` run is outside sign-off, and no run record gives its result.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The law D' = D + T - R never settles, because R, taken from output to input, leaves out the delay of this node.
       With T = 2,000 and 1,600 cycles outside, D walks to the clamp at 1,023 with a slip downstream at each step, and
       an update every frame also acts on stale figures.
     - high
     - Absolute law D' = T - R - 8, measured only on headers that left after the last change, one update per round
       trip.
     - bench run ``equalizer``: looped lanes with their own outside delays, where D reaches T - R - 8 at the first
       update and holds. It passes in the release rebuild R2 at both levels.
   * - R2
     - A timestamp cleared by ``frame_sync`` gives a modular R near 15.6 million for a header in flight across the
       pulse, so D' clamps to 0 and the lane jumps by up to 1,023 words at each pulse. A header that never returns
       matches 65,536 frames later.
     - high
     - Free-running 24-bit timestamp, modular difference, headers older than 2^20 cycles dropped and counted.
     - bench runs ``equalizer`` and ``workload`` (no update from headers that never return), and the run
       ``timeout`` outside the bench set (``make sim-equalizer-timeout``): on an open loop two timed headers each
       time out 2^20 cycles after leaving and are counted in ``EQ_TIMEOUTS``, and measuring goes on to an update
       once the loop is closed again. The bench runs pass in the release rebuild R2 at both levels. The ``timeout``
       run is not part of sign-off, and no run record gives its result.
   * - R3
     - Output markers taken from the position counter leave 5 words off for two frames when, at D = 600, an upstream
       step of 5 words arrives, so downstream nodes treat samples as headers. An unlocked lane also dropped its output
       valid.
     - high
     - Event queue of eight entries with the write address of each header and valid change, so marker and valid follow
       the data.
     - bench runs ``tracking`` and ``delay``: upstream frames of 261 and 251 words at D = 600 and a one-cycle valid
       glitch, checked at the tracker of the next lane. Both pass in the release rebuild R2 at both levels.
   * - R4
     - Odd delays cannot be served. At D = 1 the words 2k+1 and 2k+2 come from two pairs, but the two-word buffer holds
       only one read.
     - high
     - Hold register behind the DOUT capture flops, selected in the odd phase.
     - bench run ``delay``: D = 0, 1, 2, 3, 511, 512, 1,022 and 1,023 and odd steps of D at frame boundaries. It
       passes in the release rebuild R2 at both levels.
   * - R5
     - The uplink latency is not fixed. Writes run until the pulse, so start depth 32 can start with 128 samples queued,
       and a lane unlocked for 600 cycles leaves its carrier 75 samples late for good.
     - high
     - Arming empties the buffer, writes start at ``frame_sync`` and reads at the start depth. Underrun, overrun and
       loss of lock or re-alignment of a requesting lane re-arm the carrier and are counted.
     - bench run ``uplink``: arming at several phases to ``frame_sync`` and the unlock of an inserting lane, with a
       fixed uplink latency checked. It passes in the release rebuild R2 at both levels.
   * - R6
     - The regenerated CRC hides upstream errors. A bit error in word 37 of frame N leaves with a good CRC in header
       N+1.
     - medium
     - Outgoing CRC XOR the received syndrome.
     - bench runs ``tracking`` (a bit error in word 37, counted downstream) and ``model`` (a frame received with a
       bit error keeps its syndrome). Both pass in the release rebuild R2 at both levels.
   * - R7
     - The SRAM array supply floats. ``VDDARRAY!`` stripes run from 45.5 um to the far edge of each macro, and straps
       along the pin edge never reach them. At the top, TopMetal1 runs parallel to them.
     - high
     - Metal5 straps over the whole macro height, ``VDDARRAY!`` joined to ``VDD``, TopMetal2 with stacked vias over
       the top SRAMs.
     - sign-off grid and LVS at both levels, and the placement-stage floorplan check in CI, which fails on an
       unconnected macro supply pin. Closed in L37 and N18, whose sign-off runs pass the grid, IR drop and LVS checks
       with 0.207% of IR drop on ``VDD`` in the lane and 0.236% at the top (Lane routing, L36 and L37, and Node
       routing, N18). Both levels give SIGNOFF PASS again in the release rebuild R2.
   * - R8
     - The top band is too small. With 950 um partitions in a 1,233 um die, the strip above the top SRAMs holds about
       248,000 um2, and heads, crossbars, collectors and boundary registers fill about 95% of it.
     - high
     - Wider partitions and a die of about 4,015 by 1,338 um, counted again at the first synthesis before the outline is
       frozen.
     - top global placement, run N1, whose 349.1 um band overflowed 296,367 tiles in the estimate. Closed in N6 on
       the frozen die of 4,360.8 x 1,455.3 um, where the band under the lanes is 553.2 um high, the top's cells fill
       25.9% of the core less macros after placement and the estimate has no overflow (Node placement, N3 to N6).
       N18 routes the band with no router violation (Node routing, N18).
   * - R9
     - The lane corridor is too narrow. At 75.5 um with halos it has 133 free Metal4 tracks over 80 um, against at
       least 132 nets and clock, reset and scan beside each bank.
     - medium
     - Corridor sized from the net count, with Metal4 below 70% of its free tracks. The planned 150 um became
       225.6 um for the 250 nets measured beside bank 0 (the plan, Partition). The corridor also takes cells beside
       the banks, and every net that passes a bank gets a repeater at the door of each band that it joins.
     - lane global-route estimate, runs L3 and L5, which found about 250 nets beside bank 0. Closed at routing. In
       L31 no signal wire crosses the banks (Lane routing, L29 to L31), and L37 has 9 router violations after
       detailed routing and none after each repair round (Lane routing, L36 and L37). More nets pass than the
       corridor was sized for, 288 across a line through bank 0 and 315 through bank 1 (Lane routing, L25), and the
       global route of L37 ends with 260 overflowing tiles, as in L34 (Runs).
   * - R10
     - The insertion budget has no OCV margin. 2.8 + 2.3 ns equals the 5.1 ns cap, and a port register built to 5.1 ns
       reads 5.36 ns with the 5% late derate.
     - medium
     - The whole tree is built late, with its latest sink at 4.85 ns with derate at the tree stage, and the port
       registers at 4.4 to 4.85 ns within 0.5 ns of the mean arrival (the plan, Clock tree). Four attempts are
       recorded (L32, N11, L38 with N19, and L39b with N20), and the fourth is in the flow.
     - insertion-delay script on flat timing at the slow corner with OCV, to each flop and SRAM clock pin, which fails
       on a port register outside the window. In N18 and in the release rebuild R2 (release 1.0) the ring and
       carrier port registers arrive at 3.350 to 4.010 ns without derate, with the latest sink at 4.363 ns with
       derate (Node routing, N18, and Release rebuild, third attempt). Closed on the working builds L39b and N20,
       where the check passes with the port registers at 4.528 to 4.736 ns (row C1), and in the release rebuild R3
       (release 1.1), which repeats them at commit 168fdc7 (Release rebuild, fourth attempt).
   * - R11
     - The reserved tracks do not line up. A 920 um step is 383.3 Metal4 pitches, so lanes sit 0.4 to 2.0 um off the
       grid, the platform sets a 0.42 um Metal4 pitch, and full Via4 arrays land on the reserved track inside each
       2.81 um SRAM stripe.
     - medium
     - Metal4 grid set at both levels (0.48 um, offset 0), widths and steps in multiples of 2.4 um, via arrays clipped.
     - manufacturability report on each routed database, with the top read together with its partitions. Closed in
       L37 and N18, where the report passes with no shape on a reserved Metal4 track and the L37 lanes clean inside
       the top (Lane routing, L36 and L37, and Node routing, N18). Both reports pass again in the release rebuild R2.
   * - R12
     - Software polls a counter by reading it and clearing it with a write, and loses every event from the cycle in
       which the read takes its value to the write's cycle. With the testbench's register master that is 26 cycles of
       ``clk_core`` at the top and 31 to 34 in a lane, so a poll of ``DROP_CONFLICTS`` under collisions in every
       cycle loses up to 182 counts, and a lane that re-aligns while its ``LOST_INSERTS`` is polled loses the
       requests that the re-alignment discards. Release 1.1 has this fault.
     - medium
     - A read clears the counter in the cycle in which it takes the value, and the events of a clearing cycle,
       of a read or a write, start the new count (Interface specification, Register port and Collisions). Made as
       an ECO on release 1.1, in the counters and their clear decode at both levels.
     - bench run ``polling``, which counts every event across reads of all 62 counters, some timed onto cycles with
       events: it fails on release 1.1's RTL, with 35 counters off, and passes on the changed RTL, where a copy of
       the change that drops the events of a clearing cycle fails it on the five counters of lane 0 and on four top
       counters (Counter change). The model tests of the new rule pass. The mutant checks of both levels pass with
       ``polling`` among the bench runs, with release 1.1's three survivors at the node and none in the lane.
   * - R13
     - A register read is withdrawn one cycle after ``reg_req`` rises, and a write to ``EQ_TARGET`` follows at once.
       The port keeps the withdrawn request, answers it with the read's data (0x41444E01), and the master takes that
       as the write's acknowledge, so the write is lost. Release 1.1 has this fault.
     - high
     - The port marks a request withdrawn when ``reg_req`` is seen low before the answer. The core completes that
       access, its answer raises no ``reg_ack``, and the next request is taken only after it (Interface
       specification, Register port).
     - bench run ``registers`` (withdrawn requests of reads and writes, top, lane and slot map registers): it fails
       on the RTL before the repair with 33 errors and passes after it (RTL repairs)
   * - R14
     - A write is taken, ``rst_reg_n`` is asserted 2 to 10 ns later, and the master raises a second write during the
       reset. The held write fields load the second write during the reset while the first request is still crossing,
       so the core performs it: ``EQ_TARGET`` reads 0x22222 in 23 of 64 phases. In gates the capture can also meet
       the fields as they change. Release 1.1 has this fault.
     - high
     - The held fields load only while the synchronized ``rst_reg_n`` is high (Interface specification, Collisions).
     - bench run ``collisions``, 64 phases of ``clk_core`` and reset delay: 23 wrong before the repair, none after
       (RTL repairs)
   * - R15
     - Lane 0 requests carrier 0 and then has its ``ENABLE`` cleared. Three frames later, still locked, it slips once,
       and carrier 0 is re-armed and answers zero until the next ``frame_sync``, although lane 0 requested nothing in
       its current or previous frame. The lane's re-arm sets moved on only at its frame starts, which ``ENABLE``
       gates, so they kept the carriers of the last enabled frames for good. Release 1.1 has this fault.
     - medium
     - The sets move on at each header that the lane receives while locked, enabled or not, delayed to the request
       of that header's own look-ahead (Interface specification, Carrier ports).
     - bench run ``realign`` (a disabled lane's slip, a slip just after the last request, and the frame boundary at
       words 8 and 9): it fails on the RTL before the repair and passes after it (RTL repairs)
   * - R16
     - ``rst_core_n`` falls in the cycle of a slot map write. The registers at the slot map SRAM's inputs are cleared
       asynchronously, so the macro can see its enables high while address and data are partly cleared, and it
       writes a partly zeroed entry into another word. The delay-line and alignment-buffer SRAMs have the same
       pattern, which does no harm there because their pointers empty them at reset. Release 1.1 has this fault.
     - medium
     - No register that drives an SRAM input has an asynchronous clear. Address and data registers have no reset,
       and the enables are cleared on the clock edge (Interface specification, Resets).
     - own check ``checks-macro-inputs``, which walks every SRAM input back to its registers: it fails on the RTL
       before the repair (10 registers in the lane, 48 at the node) and passes after it, and it fails on a planted
       asynchronous clear (sign-off fault ``cleared_macro_input``). A zero-delay bench cannot show the hazard.
   * - R17
     - Carrier 0 is requested at words 1, 30 to 33, 66, 95 to 98 and so on, 4 times within any 32 words, with about 32
       samples in its buffer. The read head refilled a word only when it held 2 or fewer, so one request left it at 3
       with no read, and four requests in a row emptied it: an underrun and a re-arm. The specification had narrowed
       the limit to 3 requests within 12 words instead. Release 1.1 has this fault.
     - medium
     - The head reads while it holds 3 or fewer and keeps a word's upper half back when only one sample fits, so
       any 4 requests of one carrier within 32 cycles, counted over all lanes, are served while the buffer holds
       samples (the plan, Alignment buffer, with the worst case; Interface specification, Carrier ports)
     - bench run ``realign`` (the pattern above on carrier 0, the same shared between lanes 0 and 1 on carrier 1,
       and copies on carriers 2 to 7, each at zero margin): it fails on the RTL before the repair with an underrun on
       every carrier and passes after it (RTL repairs)

Second review
-------------

A second round raised six cases, and each is held for the plan. The Interface specification settles each of them, in
the section named in the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A lane at D = 900 whose loop grows by 800 cycles gets D' = 100, and the frame before the boundary would have to
       be 800 words shorter. The read pointer jumps over three headers whose queue entries stay at the head, so later
       valid changes reach the output 1,024 words late with stale data marked valid.
     - high
     - A decrease of k = 256 f + m skips f whole frames and shortens the frame by m. Skipped queue entries are
       discarded and the last skipped valid state applies (Ring lanes, Delay line).
     - bench run ``delay``: decreases of 256 words and more (900 to 100, 1,023 to 0) with a valid change in the
       skipped span. It passes in the release rebuild R2 at both levels.
   * - S2
     - Carriers 0 and 1 use words 1, 9, ... 249 and 6, 14, ... 254 of a lane. An upstream cut of 4 words discards one
       request of each, and they stay one sample apart for good with no underrun, overrun or loss of lock to re-arm
       them.
     - high
     - A re-alignment re-arms the carriers that the lane requested, and a carrier enters running only at a word-0
       insert request once its fill reaches the start depth (Carrier ports).
     - bench run ``uplink``: a re-alignment on a lane that inserts two carriers, with their alignment checked after the
       re-arm. It passes in the release rebuild R2 at both levels.
   * - S3
     - At power-up the slot map holds random data, and the lane acts on it as soon as it locks, about 4.4 us after
       reset. Drop and replace wipe about 127 of 510 positions a frame under a good outgoing CRC, and a full load of
       the map can take 0.56 ms per lane.
     - high
     - Per-lane ``ENABLE`` bit, cleared by reset. While it is 0, words pass with no drop and no insert request (Ring
       lanes, Tracking).
     - bench run ``collisions``: ring traffic before the slot map is loaded, which must pass unchanged, also on the
       gate-level runs that start the SRAMs from random contents. The run and its gate-level runs pass in the release
       rebuild R2 at both levels.
   * - S4
     - Two nodes on one lane loop with equalization enabled and the same target each see the delay of the other in R.
       Both correct a 100-cycle error, overshoot by 100 and swing at each round trip, and with three nodes the error
       doubles until the delays clamp.
     - high
     - ``EQ_ENABLE`` cleared by reset, and one equalizing node per lane loop while the others hold their D (Ring lanes,
       Tracking, and Register port, Top registers).
     - register reset check of ``EQ_ENABLE``, and bench run ``equalizer``: a looped lane on which another node holds
       its D, changed only by register, while this node equalizes. Both are in the ``equalizer`` run, which passes in
       the release rebuild R2 at both levels.
   * - S5
     - An upstream step from D = 0 to 1,023 gives a 1,279-word frame with no markers at 256, 512, 768 and 1,024. The
       outcome is not defined, and if missing markers do not count, the lane treats filler as samples and never
       unlocks when markers stop for good.
     - high
     - After word 255, words pass unchanged until the next marker, and lock is lost at position 1,280 without one (Ring
       lanes, Tracking).
     - bench run ``tracking``: a 1,279-word frame, which keeps lock with one slip, and a marker gap of 1,280 words,
       which loses it. It passes in the release rebuild R2 at both levels.
   * - S6
     - The CRC does not cover the frame number. A returned header 0x0100 with bit 2 flipped reads as 0x0104, gives
       R = 976 instead of 2,000 and moves the lane delay by up to 1,023 words, with a second jump back at the next
       measurement.
     - medium
     - A returned header N is accepted only if the next header follows 256 cycles later with frame number N+1
       (Equalizer).
     - bench run ``equalizer``: a returned header with a corrupted frame number, counted in ``EQ_REJECTS`` with D
       unchanged. It passes in the release rebuild R2 at both levels.

RTL freeze review
-----------------

The outline fixed at RTL freeze (a wider lane with logic in its corridor, a 110 um north band, ``GAIN_WIDTH`` of 12
and the die that follows at 3:1) was reviewed in the same way against the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The south band holds 74.5% cell area before padding and repair, about 79% after repair and up to 89% with
       padding, while it carries the multipliers, the action stage and the CRC insert.
     - high
     - None to the outline: moving the banks up 30 um would take the north band back to 82 um, where the crossings
       overflowed 2,812 tiles against 1,591 at 112 um. The band legalizes with routability-driven placement, and its
       routing is judged at detailed routing.
     - runs L16, L17 and L21 (legal, 660 overflowing tiles in the estimate on L18's placement, which L21 took to
       routing). Closed at detailed routing in L37, with 9 router violations after eight iterations and none after
       each repair round (Lane routing, L36 and L37).
   * - F2
     - The corridor was sized from the crossings beside bank 0 only. Beside bank 1 the estimate, with the CRC insert
       in the south band, is about 225 nets, 84% of the free Metal4 tracks if it scales as bank 0 did.
     - medium
     - Crossings counted at placement: 171 beside bank 0 (north to bank band and north to south) and 136 beside
       bank 1 (north to south and bank band to south), both below the 250 that the corridor carries at 70%.
     - run L18, corridor report (Lane placement, L18 and L19). Closed at routing in L37, as row R9 gives.
   * - F3
     - The insertion budget of 4.85 ns was not derived again for the wider die, whose trunk to the outer lanes is 11%
       longer. Scaled by length it reads about 5.35 ns with derate.
     - high
     - The built tree is measured instead of scaled. At the clock tree stage the top reached its registers and the
       lanes' registers at about 3.1 ns, and the latest sink at 3.64 ns with derate, but flat across the routed levels
       the latest top sink read 5.319 ns with derate. That sink lay behind a clone of a clock gate joined to a leaf
       net 2.1 mm away, and a clone now joins the nearest leaf net of its own tree (Node routing, N6 after routing).
     - clock insertion check on the routed databases (runs L22, N6). Closed in N18 and the release rebuild R2, where
       the latest sink reads 4.363 ns with derate (4.155 ns without), flat through the L37 lanes (Node routing, N18,
       and Clock window). The same check fails there only on the port-register window of row R10.
   * - F4
     - The die ends are 81.6 and 84.0 um, so the die centre and the partition clock pins are 2.4 um off the
       symmetric tree that the plan gives.
     - medium
     - None. The 2.4 um lie within one Metal4 track step and move each trunk branch by as much (the plan, Clock
       tree).
     - clock insertion check. Closed without a fix in N18, whose sign-off clock check passes with the port registers
       within 0.228 ns of their mean arrival (Node routing, N18). No run measures the 2.4 um apart. The lane branch
       of N19, built by hand as the plan's H-tree, puts the four lane clock pins within 44 ps of each other after
       routing (Clock window).
   * - F5
     - The top SRAMs were placed about the old die centre, so the ``clk_core`` pin at the new centre would sit under the
       east SRAM.
     - medium
     - The SRAM pair is placed about the new centre (x = 1,359.8 to 3,001.1 um), with a 72.3 um gap for the trunk.
     - node floorplan. Closed in N18, with the SRAMs at x = 1,359.84 and 2,216.64 um and the ``clk_core`` pin at
       x = 2,180.64 um between them (Integration notes, Outline and Pin orders). N18's top trunk passes the
       manufacturability report (Node routing, N18).
   * - F6
     - The top band was given as lying under a 38.4 um channel and a 10 um halo, which does not add up with the lanes
       at y = 567.0 um.
     - medium
     - The band ends at the 10 um halo under the partitions (Floorplan).
     - document fix in the plan, Floorplan, where the top band runs from y = 3.78 to 557.0 um, up to the 10 um halo
       under the lanes at y = 567.0 um
   * - F7
     - The lane ring budget counts 31 um to the die edge, now 26.5 um.
     - low
     - Figure corrected, and the 0.3 ns allowance stands.
     - document fix in the plan, Partition boundary timing, which counts the 26.5 um
   * - F8
     - The claim that 12 bits is nearest to the 17,000-cell estimate does not follow from two flow syntheses.
     - low
     - Worded as the planned width. The flow's synthesis gives 17,548 cells at 12 bits (run L17), 3.2% above the
       estimate.
     - document fix in the plan, Plan estimates
   * - F9
     - The padding row and the band weight sentence do not describe the figures that they give.
     - low
     - Both reworded.
     - document fix in the plan, Partition and Plan estimates

Clock tree review
-----------------

The Clock tree section of the plan was rewritten for the late tree (common chain ahead of the root, hand-built lane
branch, port groups, band balancing in the lane) and reviewed once more against the requirements by working the
insertion figure with OCV at both corners, hold at the fast corner, clock slew at the typical corner, the port budgets
at the mean arrival and the scan shift clock through it. Four cases failed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - A latest target of 4.88 ns with derate at the tree stage, with +0.06 to +0.11 ns of drift after routing and a
       spread of 0.30 ns, puts the earliest port register at 4.405 to 4.452 ns, 5 ps over the window's lower edge,
       and the 0.30 ns spread had no routed figure behind it (N19 routed 0.403 ns, the lane alone 0.240 ns).
     - high
     - The spread is measured by the flat clock insertion check on the top's tree stage before routing, and the
       target set at the centre of what the window and the cap leave for it. The first tree of N20 measured 0.332 ns,
       because its port groups followed the lane registers' mean while the lanes' ring registers are their latest
       sinks. With the port groups built to the latest target, N20's tree stage gives 0.139 ns, and the target of
       4.85 ns leaves about 140 ps to each bound.
     - clock insertion check, flat at N20's tree stage on the placement estimate (ring and carrier port registers at
       4.529 to 4.668 ns without derate) and on N20's routed views with extracted parasitics, where it passes with
       the port registers at 4.528 to 4.736 ns and the latest sink at 4.973 ns with derate (Clock window)
   * - C2
     - The common chain carries no skew between registers, but a path from an input port is timed against a register
       at the mean arrival with no common-path credit, so about a tenth of the mean arrival (0.46 ns at the slow
       corner for a mean of 4.6 ns, 0.195 ns of hold at the fast corner) goes to the derate on every input path.
     - medium
     - The plan limits the claim to register-to-register paths and states the cost. The constraints of both levels
       count the port budgets from the built tree's mean arrival, so the flow repairs input paths against the same
       figure, and sign-off times them.
     - N20: SIGNOFF PASS at the top with setup +0.106 ns and hold +0.043 ns at every corner in both modes, input
       paths included (Clock window)
   * - C3
     - The SRAM input hold table takes the Liberty hold at its smallest clock slew. At 107 to 192 ps the address hold
       is 0.89 to 0.97 ns, and the top's alignment SRAMs sit on a branch that diverges for 4 to 5 ns from their
       launching flops, about 0.25 ns of OCV rather than 0.10 ns.
     - low
     - The plan gives the hold delay that the address and data inputs need (up to 0.12 and about 0.33 ns), which
       hold repair adds at both corners in the clock tree stage and after routing.
     - N20 and L39b: SIGNOFF PASS, hold +0.043 ns at the top and +0.057 ns in the lane (Clock window)
   * - C4
     - Band balancing alone repeats L38, which ended at -0.176 ns of setup, and the section bounds no leaf skew on
       paths that cross bands.
     - medium
     - L38's failure was traced to the north tap's net, whose global route dipped into bank 0 where the trunk routes
       close Metal5, so that the trunk passes failed and the full route laid it late. The delay stages now stand in a
       row west of the tap, and a trunk net left in a violation is routed again inside the box of its pins.
     - L39b: SIGNOFF PASS at the lane (setup +0.066 ns, hold +0.057 ns), every trunk net clean in the first trunk
       route (Clock window)
