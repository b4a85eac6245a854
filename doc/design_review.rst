Design review
=============

The plan of the node was reviewed against the requirements by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the partition edge and the corners, the clock and power plans, and the
hazards of the design itself. Each row below is a case that fails under the plan as first written. The Add-drop node
plan carries each fix, and the Interface specification carries those that are seen at the ports and registers. The last
column names the test or run that shows the case is closed.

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
       update and holds
   * - R2
     - A timestamp cleared by ``frame_sync`` gives a modular R near 15.6 million for a header in flight across the
       pulse, so D' clamps to 0 and the lane jumps by up to 1,023 words at each pulse. A header that never returns
       matches 65,536 frames later.
     - high
     - Free-running 24-bit timestamp, modular difference, headers older than 2^20 cycles dropped and counted.
     - bench runs ``equalizer`` and ``workload`` (no update from headers that never return), and the run
       ``timeout`` outside the bench set (``make sim-equalizer-timeout``): on an open loop two timed headers each
       time out 2^20 cycles after leaving and are counted in ``EQ_TIMEOUTS``, and measuring goes on to an update
       once the loop is closed again
   * - R3
     - Output markers taken from the position counter leave 5 words off for two frames when, at D = 600, an upstream
       step of 5 words arrives, so downstream nodes treat samples as headers. An unlocked lane also dropped its output
       valid.
     - high
     - Event queue of eight entries with the write address of each header and valid change, so marker and valid follow
       the data.
     - bench runs ``tracking`` and ``delay``: upstream frames of 261 and 251 words at D = 600 and a one-cycle valid glitch, checked at the
       tracker of the next lane
   * - R4
     - Odd delays cannot be served. At D = 1 the words 2k+1 and 2k+2 come from two pairs, but the two-word buffer holds
       only one read.
     - high
     - Hold register behind the DOUT capture flops, selected in the odd phase.
     - bench run ``delay``: D = 0, 1, 2, 3, 511, 512, 1,022 and 1,023 and odd steps of D at frame boundaries
   * - R5
     - The uplink latency is not fixed. Writes run until the pulse, so start depth 32 can start with 128 samples queued,
       and a lane unlocked for 600 cycles leaves its carrier 75 samples late for good.
     - high
     - Arming empties the buffer, writes start at ``frame_sync`` and reads at the start depth. Underrun, overrun and
       loss of lock of a requesting lane re-arm the carrier and are counted.
     - bench run ``uplink``: arming at several phases to ``frame_sync`` and the unlock of an inserting lane, with a fixed
       uplink latency checked
   * - R6
     - The regenerated CRC hides upstream errors. A bit error in word 37 of frame N leaves with a good CRC in header
       N+1.
     - medium
     - Outgoing CRC XOR the received syndrome.
     - bench runs ``tracking`` (a bit error in word 37, counted downstream) and ``model`` (a frame received with a
       bit error keeps its syndrome)
   * - R7
     - The SRAM array supply floats. ``VDDARRAY!`` stripes run from 45.5 um to the far edge of each macro, and straps
       along the pin edge never reach them. At the top, TopMetal1 runs parallel to them.
     - high
     - Metal5 straps over the whole macro height, ``VDDARRAY!`` joined to ``VDD``, TopMetal2 with stacked vias over
       the top SRAMs.
     - sign-off grid and LVS at both levels, and the placement-stage floorplan check in CI, which fails on an
       unconnected macro supply pin
   * - R8
     - The top band is too small. With 950 um partitions in a 1,233 um die, the strip above the top SRAMs holds about
       248,000 um2, and heads, crossbars, collectors and boundary registers fill about 95% of it.
     - high
     - Wider partitions and a die of about 4,015 by 1,338 um, counted again at the first synthesis before the outline is
       frozen.
     - top global placement, run N1
   * - R9
     - The lane corridor is too narrow. At 75.5 um with halos it has 133 free Metal4 tracks over 80 um, against at
       least 132 nets and clock, reset and scan beside each bank.
     - medium
     - Corridor sized from the net count, about 150 um, Metal4 below 70% of its free tracks, repeaters and pipeline
       registers only.
     - lane global-route estimate, runs L3 and L5 (about 250 nets pass bank 0; still open)
   * - R10
     - The insertion budget has no OCV margin. 2.8 + 2.3 ns equals the 5.1 ns cap, and a port register built to 5.1 ns
       reads 5.36 ns with the 5% late derate.
     - medium
     - Tree built to 4.85 ns without derate, 2.6 ns in a partition and 2.2 ns on the top, port registers at 4.4 to
       4.85 ns. Not met yet: the port registers also must lie within 0.5 ns of the mean arrival for sign-off, which
       needs the whole tree built later with less spread (the plan, Clock tree); three attempts are recorded (L32,
       N11, and L38 with N19).
     - insertion-delay script on flat timing at the slow corner with OCV, to each flop and SRAM clock pin, which fails
       on a port register outside the window (N10: 3.16 to 4.10 ns)
   * - R11
     - The reserved tracks do not line up. A 920 um step is 383.3 Metal4 pitches, so lanes sit 0.4 to 2.0 um off the
       grid, the platform sets a 0.42 um Metal4 pitch, and full Via4 arrays land on the reserved track inside each
       2.81 um SRAM stripe.
     - medium
     - Metal4 grid set at both levels (0.48 um, offset 0), widths and steps in multiples of 2.4 um, via arrays clipped.
     - manufacturability report on each routed database, with the top read together with its partitions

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
     - bench run ``delay``: decreases of 256 words and more (900 to 100, 1,023 to 0) with a valid change in the skipped
       span
   * - S2
     - Carriers 0 and 1 use words 1, 9, ... 249 and 6, 14, ... 254 of a lane. An upstream cut of 4 words discards one
       request of each, and they stay one sample apart for good with no underrun, overrun or loss of lock to re-arm
       them.
     - high
     - A re-alignment re-arms the carriers that the lane requested, and a carrier enters running only at a word-0
       insert request once its fill reaches the start depth (Carrier ports).
     - bench run ``uplink``: a re-alignment on a lane that inserts two carriers, with their alignment checked after the
       re-arm
   * - S3
     - At power-up the slot map holds random data, and the lane acts on it as soon as it locks, about 4.4 us after
       reset. Drop and replace wipe about 127 of 510 positions a frame under a good outgoing CRC, and a full load of
       the map can take 0.56 ms per lane.
     - high
     - Per-lane ``ENABLE`` bit, cleared by reset. While it is 0, words pass with no drop and no insert request (Ring
       lanes, Tracking).
     - bench run ``collisions``: ring traffic before the slot map is loaded, which must pass unchanged, also on the gate-level
       runs that start the SRAMs from random contents
   * - S4
     - Two nodes on one lane loop with equalization enabled and the same target each see the delay of the other in R.
       Both correct a 100-cycle error, overshoot by 100 and swing at each round trip, and with three nodes the error
       doubles until the delays clamp.
     - high
     - ``EQ_ENABLE`` cleared by reset, and one equalizing node per lane loop while the others hold their D (Ring lanes,
       Tracking, and Register port, Top registers).
     - register reset check of ``EQ_ENABLE``, and bench run ``equalizer``: a looped lane on which another node holds its D,
       changed only by register, while this node equalizes
   * - S5
     - An upstream step from D = 0 to 1,023 gives a 1,279-word frame with no markers at 256, 512, 768 and 1,024. The
       outcome is not defined, and if missing markers do not count, the lane treats filler as samples and never
       unlocks when markers stop for good.
     - high
     - After word 255, words pass unchanged until the next marker, and lock is lost at position 1,280 without one (Ring
       lanes, Tracking).
     - bench run ``tracking``: a 1,279-word frame, which keeps lock with one slip, and a marker gap of 1,280 words, which
       loses it
   * - S6
     - The CRC does not cover the frame number. A returned header 0x0100 with bit 2 flipped reads as 0x0104, gives
       R = 976 instead of 2,000 and moves the lane delay by up to 1,023 words, with a second jump back at the next
       measurement.
     - medium
     - A returned header N is accepted only if the next header follows 256 words later with frame number N+1
       (Equalizer).
     - bench run ``equalizer``: a returned header with a corrupted frame number, counted in ``EQ_REJECTS`` with D unchanged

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
     - runs L16, L17 and L21 (legal, 660 overflowing tiles in the estimate)
   * - F2
     - The corridor was sized from the crossings beside bank 0 only. Beside bank 1 the estimate, with the CRC insert
       in the south band, is about 225 nets, 84% of the free Metal4 tracks if it scales as bank 0 did.
     - medium
     - Crossings counted at placement: 171 beside bank 0 (north to bank band and north to south) and 136 beside
       bank 1 (north to south and bank band to south), both below the 250 that the corridor carries at 70%.
     - run L18, corridor report
   * - F3
     - The insertion budget of 4.85 ns was not derived again for the wider die, whose trunk to the outer lanes is 11%
       longer. Scaled by length it reads about 5.35 ns with derate.
     - high
     - The built tree is measured instead of scaled. At the clock tree stage the top reached its registers and the
       lanes' registers at about 3.1 ns, and the latest sink at 3.64 ns with derate, but flat across the routed levels
       the latest top sink reads 5.319 ns with derate. Open, listed.
     - clock insertion check on the routed databases (runs L22, N6)
   * - F4
     - The die ends are 81.6 and 84.0 um, so the die centre and the partition clock pins are 2.4 um off the
       symmetric tree that the plan gives.
     - medium
     - Open: the 2.4 um lie within one Metal4 track step and move each trunk branch by as much. Listed with the
       clock figures.
     - clock insertion check
   * - F5
     - The top SRAMs were placed about the old die centre, so the ``clk_core`` pin at the new centre would sit under the
       east SRAM.
     - medium
     - The SRAM pair is placed about the new centre (x = 1,359.8 to 3,001.1 um), with a 72.3 um gap for the trunk.
     - node floorplan
   * - F6
     - The top band was given as lying under a 38.4 um channel and a 10 um halo, which does not add up with the lanes
       at y = 567.0 um.
     - medium
     - The band ends at the 10 um halo under the partitions (Floorplan).
     - document fix
   * - F7
     - The lane ring budget counts 31 um to the die edge, now 26.5 um.
     - low
     - Figure corrected; the 0.3 ns allowance stands.
     - document fix
   * - F8
     - The claim that 12 bits is nearest to the 17,000-cell estimate does not follow from two flow syntheses.
     - low
     - Worded as the planned width, within 3% of the estimate.
     - document fix
   * - F9
     - The padding row and the band weight sentence do not describe the figures that they give.
     - low
     - Both reworded.
     - document fix
