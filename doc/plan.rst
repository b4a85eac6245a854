Add-drop node plan
==================

The node joins the remote unit to a dual counter-rotating fiber ring. Four lanes pass through it, lanes 0 and 1
eastbound and lanes 2 and 3 westbound. On each lane the node drops samples to eight downlink carrier ports, inserts
gain-scaled samples from eight uplink carrier ports, checks and regenerates the frame CRC, and delays the lane so that
the ring round trip meets a programmed target.

The block is built in IHP SG13G2 with the kit standard cells and single-port SRAMs, on a core clock of 117.5 MHz
(8.51 ns) closed at the slow corner (1.08 V, 125 C). It has two levels. The partition ``lane`` is hardened once and
placed four times as ``u_lane0`` to ``u_lane3``. The top level ``node`` holds the crossbars, the uplink alignment
buffer, the equalization controller and the configuration registers. Ports, registers, collision outcomes and resets
are given in the Interface specification and are not repeated here.

Framing and throughput
----------------------

A lane word is 64 bits and carries two sample positions. A frame is 256 words, and the marker flags word 0, the header.
The header carries no samples, because the CRC of the previous frame and the frame number travel in band. Words 1 to
255 therefore give 510 sample positions per frame. The word and sample layout and the CRC definition are in the
Interface specification, Ring lanes. The CRC covers the words between two headers but not the header itself, so the
frame number is unprotected, which the equalizer allows for.

Valid is high in each cycle while the ring link is up, and a low valid is a link fault. Each lane therefore moves one
word per cycle in both directions.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - lane rate
     - 64 bits x 117.5 MHz
     - 7.52 Gb/s
   * - ring rate
     - 4 lanes x 7.52 Gb/s
     - 30.08 Gb/s
   * - frame period
     - 256 x 8.51 ns
     - 2.18 us (459.0 kHz)
   * - sample payload of a lane
     - 510 x 32 bits per frame
     - 7.49 Gb/s
   * - carrier port peak
     - one 32-bit sample every 8 cycles
     - 14.7 Msample/s, 470 Mb/s
   * - samples of one carrier per frame
     - 256 / 8
     - 32 at most
   * - lane latency at D = 0
     - 8 cycles
     - 68.1 ns
   * - lane latency at D = 1,023
     - 1,031 cycles
     - 8.77 us

The workload run prints ``FIGURE ring_mbps N`` for all four lanes and ``FIGURE lane_min_mbps N`` for the slowest lane,
in Mb/s at the period of the run. At 8.51 ns one word per cycle gives 7,520.6 Mb/s per lane against a goal of 7,520,
which is less than one lost word in 13,000. The run must therefore measure whole frames with the link up and no
valid gap.

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``frame_tracker``
     - input register, marker tracking, word position, CRC check of each frame against the next header
   * - ``slot_map``
     - 256x16 SRAM with one entry per word and 8 bits per position (action 3, local carrier 3, reserved 2),
       look-ahead read and configuration access
   * - ``insert_gain``
     - insert requests to the top, gain multiply, rounding and saturation, scaled samples for the action stage
   * - ``add_drop``
     - action stage: pass, drop, drop and pass, replace, sum
   * - ``crc_insert``
     - CRC of the outgoing frame, written into the next header
   * - ``delay_line``
     - two 512x64 banks, write and read pointers, event queue, output select
   * - ``lane_regs``
     - lane registers on the configuration bus from the top

Tracking
~~~~~~~~

The tracker counts the word position from each marker. Lock is declared at the third marker with 256 words before
each of the last two. While locked, a marker at a position other than 256 re-aligns the position to 0 at once and
counts a slip, and four misplaced markers in a row lose lock. A low input valid loses lock at once.

A frame may be longer than 256 words, because a delay increase upstream inserts up to 1,023 filler words ahead of a
header. After word 255 the position keeps counting and the words pass unchanged, with no drop and no insert request,
until the next marker re-aligns the position. The longest legal frame is 256 + 1,023 = 1,279 words, so lock is lost
when the position reaches 1,280 without a marker (``LOCK_TIMEOUT_WORDS``). A step from D = 0 to D = 1,023 upstream
thus costs one slip and keeps lock, and a ring whose markers stop while valid stays high unlocks within 1,280 words.

Slot map and enable
~~~~~~~~~~~~~~~~~~~

The slot map SRAM is not reset and powers up with random contents. The register port serves no new request while the
core is in reset, so the map can be loaded only afterwards. Each lane therefore has an ``ENABLE`` bit, cleared by
reset. While it is 0, or while the lane is unlocked, all words pass unchanged, nothing is dropped and no insert
request is made. Software loads the 256 entries and then sets ``ENABLE``. Each entry waits up to one frame for its
look-ahead cycle, so a full load can take 256 x 256 cycles (0.56 ms) per lane while the lane keeps its alignment.

The map is read K = 8 words ahead of the action stage (``LOOKAHEAD``), from the position counter plus 8. The entry
drives the insert request to the top and then moves through a K-stage shift register beside the word, so it reaches the
action stage together with the word and its scaled uplink sample. K is the round trip through the top, counted below
in cycles relative to cycle a, in which word w is in the input register and enters the action stage.

.. list-table::
   :header-rows: 1

   * - cycle
     - lane
     - top
   * - a-8
     - slot map address register holds the look-ahead position of word w
     -
   * - a-7
     - SRAM read, entry captured at the end of the cycle
     -
   * - a-6
     - entry decoded into an insert request, registered
     -
   * - a-5
     - ``insert_request`` and ``insert_carrier`` on the lane pins
     - request registered
   * - a-4
     -
     - carrier heads selected, answer registered
   * - a-3
     - ``insert_sample`` on the lane pins, registered
     -
   * - a-2
     - multiply of I and Q by the coefficient, registered
     -
   * - a-1
     - rounding and saturation, registered
     -
   * - a
     - action stage with the word, its entry and its scaled sample
     -

The look-ahead assumes that the next 8 words follow the current marker. After lock is gained, after each re-alignment
and after ``ENABLE`` is set, the next 8 words therefore pass unchanged, because their entries were not looked up. On a
re-alignment the requests in flight are discarded, and each is counted in ``LOST_INSERTS``.

The SRAM has one port and the look-ahead reads it in each cycle. A configuration access waits for the cycle whose
look-ahead address equals the address of the access, or for a cycle without a lookup, as the Interface specification,
Collisions, states. A write then takes effect within one frame (256 cycles of ``clk_core``), or within 1,280 cycles
when the lane re-aligns meanwhile, because each re-alignment restarts the look-ahead.

Gain, actions and CRC
~~~~~~~~~~~~~~~~~~~~~

Each returned uplink sample is multiplied, I and Q separately, by the coefficient of the lane for that carrier, then
rounded and saturated. A lane has four multipliers (I and Q of two positions) of 16 by ``GAIN_WIDTH`` bits in two
pipeline stages. Because they run inside the look-ahead, they are off the latency path of the lane. ``GAIN_WIDTH`` is
a package parameter (12 in this build, 8 to 16 accepted) and is never overridden at instantiation. It is the figure
that moves the cell count most.

The action stage applies the code of each position (pass, drop, drop and pass, replace, sum) as the Interface
specification, Slot map and actions, defines. Header entries are ignored. The CRC check accumulates the CRC of the
received words of each frame and compares it with the CRC in the next header, counting a mismatch while locked. The
outgoing header carries the CRC of the words as they enter the delay line XOR the received syndrome, so an error
upstream still fails at the next node and a lane that changes nothing passes the CRC unchanged. The frame across any
change of D fails its CRC once downstream. Both CRC units update 64 bits per cycle.

Delay line
~~~~~~~~~~

The line holds 1,024 words in two 512x64 banks used as one 128-bit memory of 512 pairs on a common address. Word 2k of
a pair goes to bank 0 and word 2k+1 to bank 1. Writes and reads alternate, so each bank has exactly one access per
cycle at any delay. The pair is written straight from the pair collector (word 2k) and from the line input register
(word 2k+1). In the other phase a pair is read, its data is captured by flops at the DOUT pins, and the capture flops
are copied into a hold register one word later. The output takes its word from the capture flops or the hold register,
selected by the lowest bit of D. The hold register is what makes odd delays work, because at odd D the two words that
leave in one read period come from two pairs.

The table follows pair k at D = 0, from cycle c in which word 2k is in the line input register.

.. list-table::
   :header-rows: 1

   * - cycle
     - bank pins
     - registers
   * - c
     -
     - word 2k in the line input register
   * - c+1
     - write of pair k
     - word 2k in the collector, word 2k+1 in the line input register
   * - c+2
     - read address of pair k
     -
   * - c+3
     - read data settles at DOUT
     - captured at the end of the cycle
   * - c+4
     -
     - word 2k selected from the capture flops
   * - c+5
     -
     - word 2k in the output register, word 2k+1 selected from the capture flops

A delay D moves the read of pair k to a later read cycle by D words, rounded to the read phase, and selects the hold
register for the second word when D is odd. At D = 1,023 the last read of a pair is sampled one cycle before that pair
is overwritten, which is why D stops at 1,023 in a 1,024-word line.

The read pointer counts like the write pointer and is loaded with the write pointer minus D only when the delay
changes. That 10-bit subtract and the word select are registered a cycle ahead, so the SRAM address pins are driven
straight from registers and the address path has most of a cycle to spare (see Clock tree).

The line stores data only. An event queue of eight entries holds the write address of each header and of each change
of the input valid, with the new valid state. Output marker and output valid are raised or dropped when the read
address reaches the stored address, so they follow the data through re-alignments upstream and through changes of D.
At D = 1,023 the line holds at most five headers, which leaves three entries for a link fault (two valid changes) and
one more. A full queue counts an overflow and holds output valid low until the last word whose event was lost leaves. After reset the queue
is empty and output valid is low, so the random contents of the banks never leave as valid words.

A new D, from a write to ``DELAY`` or from the equalizer, takes effect at a frame boundary on the line output, as the
Interface specification, Delay line, states.

* An increase of k takes effect at the next header that leaves. The read pointer holds while the line sends k zero
  filler words (valid high, marker low), so the frame before the header is k words longer.
* A decrease of k, with k = 256 f + m and m below 256, lands on the first header that enters the line at least 2 cycles
  after the request. That header and the word after it are kept in side registers as they enter, because in about half
  of the cases the word before the jump and the two after it lie in three different pairs, and only two read slots are
  free. The read jumps k words forward onto the kept header, so the frame before the boundary loses m words and f whole
  frames are skipped. At a large D the boundary can come up to four frames after the next header that leaves.
* On a stream with no header for 1,280 cycles, a change takes effect at once. A decrease then moves the read pointer
  right after the current word, in the cycle parity that lets one read slot serve both words, and bank 1 has its own
  address register for odd steps.

On a decrease, the queue entries whose addresses lie in the skipped span are discarded in the cycle of the jump. All
eight entries are compared in parallel by their distance from the old read address, which is unambiguous because it
is below 1,024. The output valid takes the state of the last skipped valid event, and the landing header raises the
marker from its entry. Without this, a skipped header entry would stay at the head of the queue until the address
wrapped, and later events would leave 1,024 words late. Downstream trackers re-align on the moved marker without
losing lock, and the frame across the boundary fails its CRC once.

Latency
~~~~~~~

A word on the ring input pins in cycle t leaves on the ring output pins in cycle t + 8 + D. The equalization law
assumes this figure, and the requirement allows up to 10 cycles at D = 0, so the budget leaves 2 cycles unused.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - placement
   * - input register
     - 1
     - north band, under the lane pins
   * - action stage
     - 1
     - south band, reached through the corridor
   * - CRC insert, line input register
     - 1
     - south band, beside the action stage
   * - delay line at D = 0 (collect, write, read, capture and select)
     - 4
     - bank band, the line input reached through the corridor
   * - output register
     - 1
     - north band, reached through the corridor
   * - total at D = 0
     - 8
     -

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``drop_crossbar``
     - 8 lane positions to 8 downlink ports
   * - ``insert_crossbar``
     - heads of 8 carriers to 8 lane positions
   * - ``align_buffer``
     - two 256x64 SRAMs, write collectors, read heads, access schedule, carrier states
   * - ``equalizer``
     - timestamps, round-trip measurement, delay updates
   * - ``register_port``
     - ``clk_reg`` side of the request and acknowledge port, and its crossing
   * - ``config_regs``
     - core-side registers and the configuration bus to the lanes

Crossbars
~~~~~~~~~

The drop crossbar registers at most one sample per downlink port per cycle, choosing by position order where several
positions drop to one carrier. The crossbar register drives the port through its buffer. A dropped sample therefore
leaves on its carrier port a fixed number of cycles after its word is on the ring input pins (lane input register,
action stage, lane drop register, top boundary register, crossbar register). The downlink latency is not part of the
port contract, so a receiver takes each sample by its valid. A port that receives two samples within 8 cycles still emits both and counts a
rate violation.

The insert crossbar serves the head of each carrier to at most one request per cycle, in the same position order, and
answers a further request in that cycle with zero. Its timing at the lane pins is the one in the Interface
specification, Lane partition ports.

Alignment buffer
~~~~~~~~~~~~~~~~

Each carrier owns 128 samples of buffer, stored two to a 64-bit word, which is 64 words per carrier. Bank 0 holds
carriers 0 to 3 and bank 1 carriers 4 to 7, so each bank is 4 x 64 = 256 words, one 256x64 SRAM. Carrier c uses words
64 (c mod 4) to 64 (c mod 4) + 63 of its bank, with 6-bit pair pointers.

A fixed schedule of 8 cycles, counted from reset, gives each carrier one write slot and one read slot per bank per
round. A bank thus makes one access per cycle, as a single-port macro allows.

.. list-table::
   :header-rows: 1

   * - cycle of round
     - bank 0
     - bank 1
   * - 0
     - write carrier 0
     - write carrier 4
   * - 1
     - read carrier 0
     - read carrier 4
   * - 2
     - write carrier 1
     - write carrier 5
   * - 3
     - read carrier 1
     - read carrier 5
   * - 4
     - write carrier 2
     - write carrier 6
   * - 5
     - read carrier 2
     - read carrier 6
   * - 6
     - write carrier 3
     - write carrier 7
   * - 7
     - read carrier 3
     - read carrier 7

A slot moves two samples per 8 cycles, twice the peak carrier rate, so a carrier at one sample every 8 cycles does not
wait. Each carrier has a write collector of three samples, because a completed pair waits at most one round for its
slot and at most one more sample can arrive meanwhile. Each carrier also has a read head of four samples, which reads a
word in each round while it holds 3 or fewer and keeps the word's upper half back for the next read when only one
sample fits. A full head then meets 4 requests within 12 cycles before the next word lands, so any 4 requests of one
carrier within 32 cycles, over all lanes, find a sample while the buffer holds one. The head loads from the SRAM in filling and in running. A sample
needs up to about 26 cycles from the port to the head (pairing 8, write slot 8, read slot 8, read 2), a little over
three sample periods at the peak rate. Start depths below 4 are therefore legal but can underrun at the peak rate. The
fill counts the samples in the collector, the SRAM and the head, and is at most 128.

A configuration write arms a carrier. Arming empties its buffer, writes start at the next ``frame_sync`` pulse, and
the carrier enters running at the first insert request for word 0 from a locked lane (``insert_frame_start``) once the
fill has reached the programmed start depth. The start depth and the phase of the lane frames against ``frame_sync``
thus fix the uplink latency. In running, an empty head answers zero and counts an underrun, and a full buffer drops
the arriving sample and counts an overrun.

A carrier is re-armed, and the re-arm counted, on an underrun, an overrun, or a loss of lock or a re-alignment of a
lane that requested it in its current or previous frame. A re-alignment discards the requests in flight, which can leave two
carriers of one lane a sample apart for good with no underrun or overrun to show it. Re-arming starts both again at a
lane frame start. For this the top keeps, for each lane, the set of carriers that the lane requested since the start of
the previous frame, where a frame starts at each header that the lane receives while locked, enabled or not. The
header is delayed 4 cycles to the arrival of the request that its own look-ahead makes. The set is cleared when lock
is lost and at each re-alignment.

Equalizer
~~~~~~~~~

A free-running 24-bit timestamp counts from reset and wraps every 2^24 cycles (142.8 ms), and times are compared
modulo 2^24. For each lane with its ``EQ_ENABLE`` bit set, the equalizer measures R, the loop outside the node from
the lane output pins back to the lane input pins, and computes D' = T - R - 8, clamped to 0 to 1,023. T is the
programmed whole-loop target and 8 is the lane latency at D = 0. The law is absolute, because R does not contain the
delay of this node. Unless D' is clamped, the whole loop R + 8 + D' equals T after the first update and stays
there while R holds.

A measurement takes the first header that leaves on the lane output after the last change of D took effect, with frame
number N at time t_out. It waits for a header with frame number N on the lane input at time t_in, and accepts it only if
the next header arrives 256 cycles later with frame number N+1. R is t_in - t_out modulo 2^24, with the fixed offsets of
``header_in`` and ``header_out`` removed so that R is measured between the node pins. The frame number has no CRC, and
a single bit error in it would otherwise give a false R and a delay step of up to 1,023 words. With the check, such a
header is rejected and counted (``EQ_REJECTS``) and a new measurement starts. A header not back within 2^20 cycles
(8.9 ms) is dropped and counted (``EQ_TIMEOUTS``) in the same way, so a lost header cannot match a later frame of the
same number.

If D' differs from the delay in force, it is sent on ``eq_delay`` and the lane applies it at its next output frame
boundary. The next measurement starts with the first header after ``delay_applied``, so there is at most one update
per round trip and no measurement spans a change.

``EQ_ENABLE`` is cleared by reset, and only one node on a lane loop may have it set. The R of each node contains the
delays of the others, so two equalizing nodes on one loop would each correct the whole error and the loop would swing
by that error at each round trip, with a CRC failure and a re-alignment downstream each time. The other nodes hold
their programmed D.

Register port and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port is a four-phase handshake on ``clk_reg``. The request level crosses into the core through a
two-flop synchronizer, and the held write, address and data are sampled by the core once the synchronized request is
seen. The core raises an acknowledge level, which crosses back through a two-flop synchronizer on ``clk_reg``. The
``clk_reg`` side registers the read data when the synchronized acknowledge rises, so ``reg_ack`` and ``reg_rdata`` leave
from ``clk_reg`` registers. Addresses 0x800 and above select a lane by bits 10:9 and pass bits 8:0 to it on the
configuration bus, a four-phase handshake on ``clk_core`` with the address and data held.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - use
   * - ``clk_core``
     - ``clk_core``, south edge centre
     - 8.51 ns
     - lanes and the core logic of the top
   * - ``clk_reg``
     - ``clk_reg``, west edge
     - 20 ns
     - clock side of the register port, asynchronous to ``clk_core``

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_reg``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 8.51 ns
     - 20 ns
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1

Setup uncertainty is 250 ps and hold uncertainty 50 ps in both modes. Setup and hold are checked at the slow and fast
corners with 5% OCV, early and late. The fast corner uses the cells at 1.32 V and -40 C and the SRAMs at 1.32 V and
-55 C, the nearest view that the kit ships. Power and IR drop are taken at the typical corner (1.20 V, 25 C).

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and each is synchronized in its domain by a
``reset_sync`` wrapper. ``test_mode`` bypasses the reset synchronizers, so the reset pins control every flop with an
asynchronous reset during test. The registers at the SRAM inputs have none, and their enables clear on the clock
edge. The top sends each lane a separate reset on ``lane_rst_n``, asserted asynchronously and released on ``clk_core``,
and the lane synchronizes it again at its edge. What each reset clears, what the ports do while it is asserted and its
minimum length are given in the Interface specification, Resets.

Each reset net behind a synchronizer's test mux is built as a balanced buffer tree of fanout 8: its loads are split
by position into groups, each group gets a buffer at its centre, and the buffers are grouped again up to one root
beside the mux. In a partition the loads are first split into the three bands between the delay-line banks, so that
only the root's nets cross a bank. The tree must carry a release on the reset pin to every register within the
shift-mode bound of the Interface specification, Resets in test mode: 4.5 ns in a partition and 4.0 ns across the
top, 8.51 ns in all. The lane's tree of L32 reaches its registers at 3.99 ns (0.28 ns of slack after recovery).

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``reg_req``
     - pin, ``clk_reg``
     - ``clk_core``
     - two-flop synchronizer
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - pins, held with the request
     - ``clk_core``
     - qualified by the synchronized request
   * - acknowledge level
     - ``clk_core``
     - ``clk_reg``
     - two-flop synchronizer
   * - read data
     - ``clk_core``, held with the acknowledge
     - ``clk_reg``
     - qualified by the synchronized acknowledge
   * - ``rst_core_n``, ``rst_reg_n``
     - pins
     - the domain of the reset
     - reset synchronizer
   * - ``lane_rst_n``
     - top
     - lane
     - reset synchronizer

The qualified data paths are bounded at 8.51 ns, one core period. The request synchronizer takes at least two core
cycles (17 ns) before the data is sampled, and the acknowledge synchronizer two ``clk_reg`` cycles (40 ns), so the
bound leaves at least one full period of settling.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan uses the kit scan flop ``sg13g2_sdfrbp_1``. Chains hold at most 600 flops, each chain stays in one clock
domain, and chains are stitched by placement. No chain ends on the first stage of a synchronizer. The chain count of a
domain at each level is ceil(flops / 550), which leaves 50 flops of room per chain for later changes without a new
chain. The counts are fixed after the first synthesis and declared as scan ports in the RTL (``LANE_SCAN_CHAINS`` and
``NODE_SCAN_CHAINS`` in the package). The top carries all chains, those of the four lanes included, to block
ports. A chain of 600 flops loads in 600 shift cycles, 24 us at 25 MHz.

Register banks that are loaded rarely (configuration, coefficients, equalizer timestamps, alignment buffer write
collectors) are clock gated through the ``clock_gate`` wrapper on ``sg13g2_slgcp_1``. Its test enable is ``scan_en``,
so all flops shift in ``shift`` mode.

Floorplan
---------

The die is a 3:1 rectangle. The four lane partitions sit in a row along the north edge, lane 0 westmost, with plain
channels between them and a band for the top logic along the south edge. Partition utilization starts at 52%, taken as
standard-cell area, scan flops included, over core area less the macros. The padding rule adds about six points of
placement density on top of that.

Partition width, placement step and channel width are multiples of 2.4 um (five Metal4 pitches), so that the reserved
tracks of each partition fall on those of the die. The y origins lie on the 3.78 um row grid, which is also a multiple
of the 0.42 um pitch of the horizontal layers. The outline is fixed at RTL freeze from the measured cell areas of both
levels. The figures below are those of RTL freeze, derived from the measured cell area of the lane (run L17) and the
partition outline that it sets.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - lane standard-cell area
     - 276,398 um2
     - 1,975 scan flops and 15,573 other cells at synthesis, flops counted in their scan form
   * - lane core less macros
     - 531,535 um2
     - 276,398 um2 at 52%
   * - lane macros
     - 328,332 um2
     - two 512x64 (784.48 x 191.34 um) and one 256x16 (236.8 x 118.78 um)
   * - partition width
     - 1,020.0 um
     - 4.8 um margins, the 225.6 um corridor and the 784.48 um bank, on the 2.4 um step (425 x 2.4 um)
   * - partition height
     - 861.84 um
     - 859,867 um2 of core over the 1,010.4 um core width, 226 rows of 3.78 um and one row of margin at each end
   * - channel
     - 38.4 um
     - 16 x 2.4 um, within the 40 um limit
   * - partition step
     - 1,058.4 um
     - 441 x 2.4 um
   * - die
     - 4,360.8 x 1,455.3 um, 6.346 mm2
     - four partitions, three channels and about 82 um at each end for the port buffers and the ends of the
       top band, height one third of the width rounded up to the row grid
   * - lane L origin
     - x = 81.6 + 1,058.4 L, y = 567.0 um
     - on the 2.4 um step and the row grid, the partitions against the north edge with the ring port rows above them
   * - top band
     - y = 3.78 to 557.0 um
     - from the core's south edge to the 10 um halo under the partitions, 553.2 um high

The top band is what the 3:1 outline leaves under the partitions. The top's 615,584 um2 of cells (run N2) fill about
a quarter of it, so the band is routed at low density, which its long buses to the crossbars need.

Partition
~~~~~~~~~

Each 512x64 bank is 784.48 um wide, nearly the width of the partition, and blocks Metal1 to Metal4, so no signal
crosses it vertically. All signal pins of these macros lie on the bottom edge. The two 512x64 banks are stacked with
their pin edges facing a common band, bank 0 in R0 above and bank 1 in MX below, and the delay-line logic sits in that
band at the centre of the pin rows (address and clock pins at x = 376 to 408 um of the macro). The stack is placed
against the east edge, inside a core margin of 4.8 um, which leaves the corridor on the west side. The corridor lies
under the west half of the lane pins, where the input bus enters, so the lane word runs straight down it to the action
stage.

.. list-table::
   :header-rows: 1

   * - band, north to south
     - height
     - contents
   * - north band
     - 112.4 um, and the corridor beside bank 0
     - input, tracking, CRC check and output registers under the lane pins
   * - bank 0, R0, pins facing south
     - 191.34 um and 10 um halos
     -
   * - bank band
     - 121.3 um, across the corridor
     - pair collector, address registers, capture and hold registers, event queue
   * - bank 1, MX, pins facing north
     - 191.34 um and 10 um halos
     -
   * - south band
     - 197.9 um, and the corridor beside bank 1
     - slot map SRAM in R0 at its north-east corner with pins facing south, gain, action stage, CRC insert and line
       input register, lane registers and the boundary registers of the top-facing pins on the south edge

The north band keeps at least 110 um, because it brings the ring buses and the tracking control west to the corridor
on its horizontal layers. The bank band and the south band share the rest, sized so that the bank band's cell area
counts 1.12 times, which leaves it room for the padding of its many flops. At the frozen outline this puts the cell
area, without padding or repair, at 74.5% of the south band with the corridor beside bank 1, 66.8% of the bank band
and 23.3% of the north band with the corridor beside bank 0 (run L17). The south band is the densest; it legalizes
with routability-driven placement (run L18).

The corridor runs from the west edge of the partition to the banks (x = 230.4 um). Beside the banks, vertical
signals can use only this corridor, on Metal2 and Metal4, and its width is set so that Metal4 alone carries them
below 70% of its free tracks. The corridor also takes cells: those of the north band beside bank 0 and those of the
south band beside bank 1. Standard cells use Metal1 and Metal2 for their pins and leave Metal4 to the crossings, and
without them 52% over the whole partition would put the bands near 72%.

.. list-table::
   :header-rows: 1

   * - item
     - beside bank 0
     - beside bank 1
   * - lane word south to the action stage
     - 66
     - 66
   * - delay-line output north to the output register
     - 66
     -
   * - words as sent north to the bank band
     -
     - 66
   * - tracking and look-ahead control
     - 12
     - 12
   * - ``header_out`` and its frame number to the top pins
     -
     - 17
   * - delay request and delay in force
     -
     - 22
   * - clock, reset, scan
     - 10
     - 10
   * - nets, plan estimate
     - 154
     - 193
   * - nets, measured at placement (run L6)
     - about 250
     -

The first synthesis put about 250 nets beside bank 0, against 150 for which the corridor was first sized. The
corridor is therefore sized for 250 nets: at 70% of the free tracks, with one Metal4 track in five reserved, that is
250 / (0.7 x 0.8 / 0.48) = 214 um, plus the 10 um halo, 225.6 um on the 2.4 um step.

Every net whose driver and load lie on opposite sides of a bank gets a repeater at the "door" of each band that it
joins, in the corridor: the north band's just above bank 0, the south band's just below bank 1, and the shared band's
at the edge that faces the other band, so that the corridor's upright tracks beside the shared band carry only the
nets that pass from the north band to the south band. The placement stage splits the crossings of the netlist, and
the same split runs again after each repair that adds or moves cells (runs L29 to L31). The global router keeps more
Metal2 tracks in the corridor (a reduction of 0.45 there against 0.65 elsewhere).

Corridor mouths
~~~~~~~~~~~~~~~

Every net that leaves a band through the corridor, and every net between a band and its own cells in the corridor,
crosses the west end of that band on the horizontal layers. At the north band and the bank band these horizontal
tracks, and not the corridor's upright ones, limit the lane's global route, which must leave no overflow ahead of
detailed routing. In run L39b all of the overflow but one tile lay within 160 um east of the corridor, in those two
bands and along the inside of the bank edges beside them (Lane congestion).

.. list-table::
   :header-rows: 1

   * - at x = 288 um, run L39b
     - north band
     - bank band
     - south band
   * - rows of 7.2 um tiles, halos included
     - 18
     - 20
     - 30
   * - nets across
     - 357
     - 414
     - 402
   * - of them with a pin in the corridor
     - 233
     - 261
     - 244
   * - share of the horizontal tracks, Metal3 reduced by 0.5 (8 tracks a tile, 22 with Metal5)
     - 90%
     - 94%
     - 61%
   * - share of the horizontal tracks, Metal3 reduced by 0.35 (11 tracks a tile, 25 with Metal5)
     - 79%
     - 83%
     - 54%

The lane reduces Metal3 by 0.35 over the whole lane for the global router. Release 1.1 reduced it by 0.5, and the
detailed router of L39b then routed both mouths with the Metal3 tracks that the reduction held back. With 0.35 the
global route of L39b's placement leaves no overflow (run L39c, a global route only), and so does that of the repaired
RTL (run L40b), where 0.5 left 330 tracks over capacity (run L40a). The reduction is set for the layer, because a
region adjustment of Metal3 made the router's Metal3 resource overflow its counter.

The floorplan stays as it is. The outline is frozen, and the south band, the only band with spare horizontal tracks
at the mouth, is also the densest in cells, so it cannot give height to the other two.

Top band
~~~~~~~~

The two 256x64 SRAMs sit at the centre of the south edge in MX with their pins facing north, bank 0 west and bank 1
east of a gap of 72.3 um that carries the clock trunk up from the ``clk_core`` pin. They span x = 1,359.8 to
3,001.1 um and y = 3.78 to 122.6 um. The read heads, write collectors, crossbars and the boundary registers of the
lanes sit in the band above and beside them, which the top's cells fill to about a quarter. The register port and configuration registers sit at the west end of the band and the
equalizer between them and the crossbars. The carrier pins lie on the south edge clear of the SRAMs, carriers 0 to 3
west and 4 to 7 east of them.

A lane output pin is driven by the lane's own port buffer, which the top's resizer neither sizes nor buffers behind.
Every lane output that feeds top logic therefore drives one buffer of the top, placed at the pin, and the top's
repair works on the net behind it (runs N8 and N9: 644 buffers; the worst slew behind a lane output fell from 4.96 ns
in N7 to within the limit).

Macros use R0 and MX only, on the placement grid, with a halo of at least 10 um. SRAM BIST inputs are tied inactive
and ``A_DLY`` is tied to 1 in the SRAM wrappers.

Pins
~~~~

The ring lanes lie on the north edge in ring order, east lanes first: lanes 0, 1, 2 and 3 from west to east, each
above its partition, input bus over the west half and output bus over the east half. The carrier ports lie on the
south edge, the register port, frame sync, ``clk_reg`` and the resets on the west edge, ``clk_core`` at the centre of
the south edge, and the test pins on the east edge. The ring pins reach the partitions through port buffers only.
Each top port has a buffer, and each signal between the top and a lane is registered on both sides of the
partition edge. The pin orders of both levels are in the Integration notes, Pin orders.

Power
-----

Partitions use Metal1 rails, Metal5 straps and TopMetal1 straps, with their supply pins on TopMetal1. Each SRAM has
``VDD!`` stripes on Metal4 from its pin edge to 38.8 um and ``VDDARRAY!`` stripes from 45.5 um to its far edge, both
2.81 um wide. Metal5 straps run over the whole macro height so that both sets are crossed, and ``VDDARRAY!`` is joined
to ``VDD`` by global connection. The top uses TopMetal1 and TopMetal2 in its band and TopMetal2 alone over the
partitions, joined to their TopMetal1 pins by vias. Over the two top SRAMs, TopMetal2 straps cross both sets of
stripes with stacked vias down to Metal4. Wide TopMetal2 lines keep the 5 um spacing of the kit rule TM2.bR where one
is wider than 5 um and they run side by side for over 50 um, in straps and rings too.

The static IR drop limit of 3% per rail is split between the levels, because the drops add. A partition may drop
2.0% (24 mV at 1.20 V) from its TopMetal1 pins, and the top grid 1.0% (12 mV) from the block pins to the partition
pins and the top cells.

Clock tree
----------

``clk_core`` enters at the centre of the south edge. The ring and carrier port registers face the PCS and the DFE,
which are balanced to 5.1 ns, so the plan sets them at 4.4 to 4.85 ns without derate. The whole tree is therefore built
late, as close to the cap as its margins allow, rather than as early as it can be.

Insertion delay is at most 5.1 ns at the slow corner with the 5% late derate, from the block pin to every flop and SRAM
clock pin, which is 4.857 ns without derate. The figure is measured in flat timing across both levels. Sign-off adds
two bounds of its own. Every register on a port path must lie within 0.5 ns of the mean clock arrival at every corner,
and the clock-pin slew must stay under 150 ps at the typical corner.

Top
~~~

A chain of ``sg13g2_buf_4`` stages stands between the ``clk_core`` pin and the root buffer. Every sink shares it, so
between two registers its delay carries no skew under the derate, and the branches below the root take only what
differs between them. A path from an input port is timed against a register at the mean arrival, and the analysis
gives no common-path credit between that register and the capturing one, so about a tenth of the mean arrival goes
to the derate there (0.46 ns at the slow corner at a mean of 4.6 ns). The constraints of both levels count the port
budgets from the built tree's mean arrival in the same way, so the flow repairs those paths against the same figure.
The root (``sg13g2_buf_16``) feeds these taps.

.. list-table::
   :header-rows: 1

   * - tap
     - sinks
     - branch
   * - lanes
     - the four partition clock pins, at the centre of each south edge (x = 591.84, 1,650.24, 2,708.64 and
       3,767.04 um)
     - built by hand as an H-tree: two equal legs along the row 24 um under the lanes to a buffer midway between each
       pair of pins, and from it two equal legs to the pins, with ``sg13g2_buf_16`` repeaters at most 400 um apart
   * - banks
     - the alignment SRAM clock pins
     - tree builder, tapped 0.7 ns ahead of the flops
   * - top
     - the top's registers and clock gates that are on no ring or carrier port path
     - tree builder
   * - six port groups
     - the top's registers on ring and carrier port paths and the clock gates that drive them, split by side (west,
       middle, east, at 400 um either side of the centre) with gates apart from registers
     - a tap at the centre of each group on its side's leg from the root (one leg a side, so that the root drives six
       nets, within the fanout limit of 8), with repeaters at most 400 um apart, and the tree builder below it

A clock gate that the tree builder clones, in any group, takes its clock from the leaf net of the original's tree
nearest to it where the builder leaves its clock input open, and where its gated clock is not a root of the builder's
tree, its registers go in clusters of 8, each behind a ``sg13g2_buf_8``, so that no clone drives more than 8 loads.

The partition clock pins lie 1,588.56 and 530.16 um west and 528.24 and 1,586.64 um east of the die centre, so the lane
branch is symmetric to within 2.4 um (design review F4). The trunk runs on Metal4, Metal5 and TopMetal1.

Each tap has a delay chain of its own ahead of it. One stage is measured and the rest go in at once, with up to three
corrections, and the chain is legalized before each measure. The stage that drives the tap is then sized among
``sg13g2_buf_16``, ``sg13g2_buf_8``, ``sg13g2_buf_4`` and ``sg13g2_buf_2`` to land nearest its target, because a
stage is about 0.13 ns. Once every chain is in, each branch is corrected once more, since a chain loads the root less
than the tap that it replaced.

The tree's balance holds only while each trunk net's wire follows its pins. After the two repair rounds, a stage on the
routed database looks for a top trunk net whose wire is longer than twice the half perimeter of its pins plus 100 um,
takes its wire away and routes it again, with every other net held, inside its pins' span grown by 30 um on Metal4 to
TopMetal1 and at its pins on Metal1 to Metal3.

Partition
~~~~~~~~~

Inside a partition the trunk runs on Metal4 and Metal5 only. A buffer at the clock pin feeds a corner buffer at the
foot of the corridor, which runs north to a hub buffer in the corridor at the shared band. The hub feeds one tap per
band, each in the corridor at its band's height, and each band has a tree of its own. The north band holds 129 of the
132 ring port registers and its tree is the shallowest, so it reached its registers 0.31 ns before the other bands
(run N18). Its tap gets ``sg13g2_buf_4`` stages ahead of it, in a row west of the tap, up to the mean arrival of the
latest band. The partition is closed with the slew that the top trunk delivers to its clock pin.

Targets
~~~~~~~

The top's tree stage sets the lane pins so that the lane's latest sink meets ``CLOCK_LATEST_TARGET``, with derate, on
its placement estimate. The top's own registers are built to the lane registers' mean arrival, unless their own
latest sink would pass the target, and each port group so that its latest register meets the target. The figures below derive the target from the window, the cap and the
drift that routing adds to the tree stage's estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - drift of the latest sink from the tree stage to the routed database, with derate
     - +0.06 to +0.11 ns
     - run N19, lane pins and port registers (5.020 ns at the tree stage, 5.131 ns routed, of which 0.046 ns was
       the port tap's rounding, now removed by sizing the last stage)
   * - ``CLOCK_LATEST_TARGET``, latest sink with derate at the tree stage
     - 4.85 ns
     - the settings of the top's clock tree stage
   * - latest sink after routing, with derate
     - 4.91 to 4.96 ns
     - target plus drift, 140 ps or more under the 5.1 ns cap
   * - latest sink after routing, without derate
     - 4.68 to 4.72 ns
     - 130 ps or more under the window's upper edge
   * - spread of the port registers, latest sink less earliest port register
     - 0.14 ns, at most 0.27 ns
     - 0.139 ns on the flat check at N20's tree stage, with the lane ring registers 0.126 ns apart in each lane and
       the top's port registers 0.123 ns apart
   * - earliest port register after routing, without derate
     - 4.54 to 4.58 ns
     - 140 ps or more over the window's lower edge
   * - port registers from the mean arrival of all sinks
     - about 0.25 ns
     - within the 0.5 ns that sign-off allows

The target sits at the centre of what the window and the cap allow for the measured spread, with about 140 ps to
each bound at the worst drift, and a spread of up to 0.27 ns still meets the lower edge. The tree stage lands within
about 0.05 ns of its targets (N20 left the lane pins 0.049 ns early). The spread is measured by the flat clock
insertion check on the top's tree stage before routing. The port groups are built so that their latest register meets
the target, because the lane's ring port registers are its latest sinks (run L39b). Built to the lane registers' mean
arrival instead, as the top's own registers are, they came out 0.2 ns ahead of the lanes' port registers (N20's first
tree, Clock window).

.. list-table::
   :header-rows: 1

   * - segment, N20's tree stage, flat check on the placement estimate
     - built
     - with 5% late derate
   * - common chain and top trunk, ``clk_core`` pin to each partition clock pin
     - 2.816 ns
     - 2.957 ns
   * - partition tree, clock pin to its latest sink (a ring port register)
     - 1.967 ns
     - 2.065 ns
   * - total, latest sink
     - 4.668 ns
     - 4.901 ns

The partition's share is the tree that the lane needs with its bands balanced, 1.97 ns rather than the 2.6 ns first
planned, and the top's share takes the rest, most of it in the common chain of ten stages ahead of the root. Routed,
N20's lane pins came to 2.715 to 2.769 ns, its ring and carrier port registers to 4.528 to 4.736 ns and its latest
sink to 4.973 ns with derate, which leaves 114 to 128 ps to every bound. Release 1.1 is commit 168fdc7, whose
clean rebuild (run R3) repeated N20 bit for bit, with the same figures.

Clock slew
~~~~~~~~~~

Leaf clusters hold at most 8 sinks within 60 um, driven by ``sg13g2_buf_8`` or ``sg13g2_buf_16``. At the top, a leaf
whose clock-pin slew passes 170 ps at the slow corner on the tree stage's estimate gets a stronger driver. Routed, the
slow corner's slew ran 1.26 times the typical corner's on N18's worst register pin (186 against 148 ps, a leaf of five
registers on a long wire) and 1.45 to 1.8 times on the kit's buffers and short leaves, so 170 ps at the slow corner
stands for at most about 135 ps at the typical corner, under the 150 ps that sign-off measures there. The estimate runs
high on the alignment SRAMs' clock pins, whose slew it puts at 202 ps at the slow corner on N20's tree against 175 ps
that N18 routed from an estimate of 241 ps. Sign-off's figure at the typical corner is the one that counts, and N20's
worst clock pin comes to 129.16 ps there, against N18's 147.79 ps.

The tree stage applies the 170 ps rule to register clock pins only, so a leaf of the tree builder that drives clock
gates alone is not looked at there. After the detour stage, a last stage on the routed database applies the rule on the
extracted wires to register and clock-gate clock pins both: each leaf driver over 170 ps at the slow corner goes one
size up (``sg13g2_buf_8`` to ``sg13g2_buf_16``), is legalized with the cells within 10 um of it free, and the nets of
every cell that moved are routed again. In N23 it sized eight leaf drivers, all of them on leaves of clock gates. The
worst was a leaf that joins five clock gates 1.5 mm apart with 3,288 um of wire, at 0.715 ns of slew at the gates,
which had put the latest sink at 5.209 ns with derate in N22; N23's latest sink is at 4.984 ns with derate, 116 ps
under the cap rather than the 140 ps that the table under Targets allows for, because N22's tree stage left its
latest sink at 4.875 ns, 25 ps over the target, and routing added 109 ps. A register clock pin over 170 ps whose
driver is already an ``sg13g2_buf_16`` gets an ``sg13g2_buf_4`` of its own beside it instead. In N24 the register
port's first synchronizer stage hung 600 um from such a driver on a net of leaf drivers, at 172.56 ps of slew at the
typical corner.

SRAM clock pins
~~~~~~~~~~~~~~~

SRAM clock pins are tapped about 0.7 ns ahead of the flop leaves. The early tap serves both sides of the macro. A 512x64 read takes about 6.5 ns at the slow corner (6.42 to 6.73 ns over
slew and load in the kit Liberty), and its inputs need about 0.85 ns of hold (1.05 ns for the data inputs). Read data is
captured by flops placed at the DOUT pins with no logic between.

.. list-table::
   :header-rows: 1

   * - 512x64 read, slow corner
     - ns
   * - clock period
     - 8.51
   * - SRAM clock ahead of the capture flops
     - +0.70
   * - clock to DOUT
     - -6.50
   * - 5% late derate on the read
     - -0.33
   * - OCV on the divergent clock branches, about 1 ns at 5%
     - -0.10
   * - DOUT pin to capture flop
     - -0.05
   * - capture flop setup
     - -0.30
   * - setup uncertainty
     - -0.25
   * - margin
     - 1.68

.. list-table::
   :header-rows: 1

   * - 512x64 input hold, slow corner
     - address
     - data
   * - hold requirement
     - 0.85
     - 1.05
   * - SRAM clock ahead of the launching flops
     - -0.70
     - -0.70
   * - hold uncertainty and OCV on the divergent branches
     - +0.15
     - +0.15
   * - left for clock to output and wire
     - 0.30
     - 0.50

The launching flop gives about 0.3 ns of clock to output at the slow corner, so the data inputs need about 0.2 ns of
hold delay. The hold figures above are the Liberty's at its smallest clock slew. At the tree's clock-pin slews of 107
to 192 ps the address hold of the 512x64 and 256x64 macros rises to 0.89 to 0.97 ns, so the address inputs need up to
0.12 ns of hold delay too. The alignment SRAMs at the top hang on the bank tap, whose chain diverges from the top
registers' for 4 to 5 ns, which is about 0.25 ns of OCV rather than 0.10 ns, so their data inputs need about 0.33 ns.
Hold repair in the clock tree stage and after routing adds these delays at both corners, and the address inputs have
setup times below zero, so the address path from its register has more than 7 ns to spare even with the early tap. The
256x16 and 256x64 macros read in about 5.0 and 5.2 ns at the slow corner and use the same tap.

Partition boundary timing
-------------------------

The node port budgets are given in the Integration notes, Port budgets. The lane partition is closed alone with the
budgets below, counted from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - lane pins
     - input delay
     - output delay
     - reason
   * - ``ring_in_*``, ``ring_out_*``
     - 3.3 ns
     - 3.3 ns
     - the node budget of 3.0 ns and 0.3 ns for the top port buffer and the 26.5 um to the die edge
   * - other pins on the south edge
     - 4.0 ns
     - 4.0 ns
     - register to register across the channel, split evenly
   * - ``lane_rst_n``
     - asynchronous
     -
     - resynchronized in the lane, bounded at 8.51 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 16 ns
     - 16 ns
     - 40% of the 40 ns shift period each way
   * - ``scan_en``, ``test_mode``
     - static
     -
     - held by case analysis in each mode

Manufacturability rules
-----------------------

The yield rules are applied by script on top of the kit, and they only tighten it.

* Clock trunk nets, from the block clock pin to the last buffer ahead of each leaf cluster, are routed on Metal4 and
  Metal5, and also on TopMetal1 at the top.
* Every scan flop and every cell with four or more inputs gets one placement site of padding on each side.
* Both levels set the Metal4 track grid explicitly (pitch 0.48 um, offset 0). Every fifth track of the die grid, at x
  = 2.4 n um from the die origin, is blocked for the whole block, partitions included.
* Via arrays onto SRAM supply stripes, each of which contains a reserved track, are clipped to the free part of the
  stripe.

The reserved-track rule covers every shape that the block adds (wires, vias, pins and grid). SRAM interiors are kit
layout and are reported separately, because chip routing cannot pass over the Metal1 to Metal4 of an SRAM anyway. A
script on each routed database reports trunk wire length by layer and any shape on a reserved track, and fails when
a trunk has wire below Metal4 other than pin stubs and vias, or when any shape sits on a reserved track. The top is
read together with its partitions.

Antenna diodes
--------------

The router's antenna check and the sign-off command's read a hardened block through its LEF, so the metal and gates
inside a lane or an SRAM are not in their ratios, and a diode or driver protects a gate only from the metal layer
that joins it on up. A diode beside a lane's pin on the top side is not enough: the top router may join it by a
higher layer than the one that reaches the pin, so the lane's own gates and wire, and the top's wire below that
layer, count against a gate with no diode. Both levels therefore put an ``sg13g2_antennanp`` of its own beside each
gate across a block edge, once the repairs on the global routes are done, and legalize and route it with the rest:

* beside each input pin of a lane (one row above a north pin, four rows below a south pin) and of an SRAM (just
  outside its halo, at the nearest edge), the clock pins included;
* beside each standard-cell input driven by an output pin of a lane or an SRAM;
* beside each standard-cell input driven by an input port of the level, so that a wire of the level above that
  ends on the pin meets a diode at the gate that it reaches. Inside the lane this protects the lane's gates whatever
  the top's route does.

An SRAM input driven by a tie cell has no diode of its own: ``repair_tie_fanout`` puts the tie cell beside the pin,
and its drain is a diode joined by the same short wire. The final stage of each level lists every such gate whose
net has no diode within 40 um of the place where its diode was put, such as a gate that a later repair added.

At the top, the two repair rounds, the detour stage and the leaf sizing stage come after the diodes: a repeater that
splits a lane output net is a new gate across the edge, a hold buffer on an input port's net is a new gate driven by
that port, and a lane input behind a new repeater sits on a net with no diode. A stage after the leaf sizing stage
(``flow/node_diodes.tcl``) gives each gate across an edge whose net has no diode within 40 um of the diode's place a
diode there, legalizes the new diodes with the cells within 10 um of them free and every other cell held, clock
cells included, and routes the nets of the diodes and of every cell that moved again. The rows along the port edges
are over 90% full for 80 um in from the edge, where the repair rounds put the hold buffers of the input ports, so a
diode for such a buffer may still end more than 40 um from it, and the final stage's list names it.

A stage that routes trunk nets again on the routed database can leave one below the clock layers. The last stage
before the final one (``flow/node_low_trunks.tcl``) routes each trunk net with wire below Metal4, beyond a pin stub
of 2 um, again. Its guides reach below the clock layers only at the net's pins, and the layer of each low segment is
closed for 1.5 um either side of it, wherever no other net's wire lies, because the router leaves its guides for a
short jog. It runs up to three passes, a session each.

The project's antenna check runs the kit's antenna deck on each level's GDS, the lanes and SRAMs included, with the
diode counted at a layer only where the metal up to that layer joins it to the gate. It fails on a ratio over 220
against the limit of 200.

Counter change
--------------

The counters at both levels clear on a read (the Interface specification, Register port): a read clears the
counter in the cycle in which it takes the value, and the events of a clearing cycle start the new count. The change
is part of the RTL, and make builds both levels with it through the full flow, which places no spare cells. It was
first made as an ECO on release 1.1's routed databases, with spare cells for a later change in metal only, and that
ECO is described below. The ECO applied the change to a copy of release 1.1's RTL and benches as patches, and it had a
sign-off configuration at each level with the same limits and a frozen table whose start is release 1.1's database.
Its stages (flow/change.mk, the flow/eco_* and flow/spares.py scripts, the patches in eco/ and the configurations
signoff/*_eco*.toml) are kept outside the build and CI, and they run at commit 28c412a.

The stages are scripts on the released database, the lane's first and then the top's on the changed lane's views.

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - resynthesis
     - the changed RTL through release 1.1's synthesis script and settings. This netlist is the one that ``equiv``
       compares with the final netlist.
   * - derivation
     - registers, clock gates, macros and ports are matched by name in the released netlist and the new one, and
       each register input, macro input and output port is compared by random simulation (1,024 words of 64
       patterns) and then by ABC's functional reduction. Three steps then make the inputs that differ equal, each
       proved by ABC. First, rectification: a released net whose loads, given a new function, put a group of
       changed inputs right and leave the rest of its fan-out as it was (the counters' clear decodes), found by
       holding the net at 0 and at 1 in simulation; its new function comes from a released net, its complement or
       a small cone of the new netlist, and its loads move to it. Second, an input whose change only adds ones (the
       events of a clearing cycle at bits 0 to 2) takes one ``sg13g2_a21o_1`` in front of it. Third, any input
       still left has its cone copied from the new netlist down to nets that the released one already has. The
       whole result is proved equal to the new netlist at every register input and output port.
   * - change
     - the new cells go into the released database with every released cell held, each where its wire length is
       least with the other pins fixed (the median of the ends of its nets' spans), then legalized into free sites.
       A touched net over the Liberty fanout limit of 8 gets a ``sg13g2_buf_2`` for each group of 8 loads.
       Released cells left driving nothing are removed. Then timing repair for the change alone: every released
       cell and every untouched net is marked don't-touch, and the resizer's electrical and setup repair on
       placement parasitics may only size new cells and buffer touched nets. The padding rule is read back on
       every new cell.
   * - spares
     - the spare groups below, again with every other cell held
   * - route
     - the touched nets and the spares' tie nets lose their wires and take guides from a full global route, every
       other net keeps its wire and gets its released guides back, and the detailed route keeps those wires. The clock trunk nets are held as special nets. In the lane, the global
       route reduces Metal3 by 0.35 instead of 0.5, because the released setting leaves the corridor mouths over
       capacity (Corridor mouths). Up to 30 iterations, then antenna rounds, then the fill goes back.
   * - repair on the routes (top)
     - each new gate whose net spans more than 100 um gets a ``sg13g2_buf_4`` at its output, and each new
       ``sg13g2_buf_2`` on such a net becomes a ``sg13g2_buf_4``; they are legalized with every other cell held, and
       only the nets that this changes are routed again as in the route stage, with every net that the extraction
       of the first route leaves without parasitics or with partial ones (an open). The resizer cannot judge the change
       here: on placement estimates with the tree's latencies it reads paths that the change does not touch as
       failing, and on ideal clocks it misses the skew that binds the counters' clock-gate enables (runs E9).
   * - final
     - release 1.1's final stage and stream-out, then the lane's abstract and one timing view per corner
       in a session of its own

The change repairs timing only on its own cells and nets. Its timing is taken from the final stage's extracted
report, and a violation there stops the release. With rectification the lane's change is 11 cells (5 clear decodes and 6
AND-OR gates) in place of the 229 that copied cones took, and it routes clean in 4 iterations (run E6); the top's is
199 cells and 50 fanout buffers in place of 2,362 (run E7). Runs, Counter change, layout, has the runs.

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed at both levels in the counter ECO's stages, so that the next change can be made
in the metal layers alone. The full flow places none. Every group holds the same mix, 22 cells in 193 sites (92.6 um of row) with their
padding.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - use
   * - ``sg13g2_inv_1``
     - 2
     - inversion, or a pair as a short buffer
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - with the inverters, any two-input function and its complement
   * - ``sg13g2_a21oi_1``
     - 1
     - a term added to an existing condition
   * - ``sg13g2_a22oi_1``
     - 1
     - a select between two sources with decoded selects
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a bypass
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - a data repeater (the flow places no ``sg13g2_buf_1``), and the clock tree's leaf driver, which with the clock
       gate can drive a new gated leaf
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold delay, the cell of the hold repair
   * - ``sg13g2_sdfrbp_1``
     - 2
     - the design's scan flop, two so that a fix can add a pair of register bits
   * - ``sg13g2_slgcp_1``
     - 1
     - the design's clock gate, which the placement settings keep from the resizer only
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5 and 1
     - every input tied low and the flops' ``RESET_B`` high, at most 8 pins on a tie cell, sign-off's fanout limit
       on IHP

Outputs are left open, and the clock pins of the flops and the clock gate are tied low, so no spare is on a clock net
or a scan chain. The timer lists the spare flops as unclocked registers, and they start and end no path. Instance
names begin with ``spare_`` and the group number, and a tie net takes its tie cell's name with ``_net``. The spares
are marked don't-touch, so that later repair rounds neither size nor remove them. A change that uses a spare clears
the mark first, since the database refuses to connect a marked cell.

The rows open to spares fall into rectangles between the macros. Each gets round(width / pitch) by round(height /
pitch) groups at the centres of equal parts, at least one line when it is longer than the pitch and none when it is
shorter both ways.

.. list-table::
   :header-rows: 1

   * - rectangle of open rows
     - size
     - groups
   * - lane, south band under the slot map
     - 1,010.4 x 56.7 um
     - 9 x 1
   * - lane, south band beside the slot map
     - 763.2 x 139.9 um
     - 7 x 1
   * - lane, bank band east of the corridor
     - 794.4 x 117.2 um
     - 7 x 1
   * - lane, north band
     - 1,010.4 x 109.6 um
     - 9 x 1
   * - top, rows west and east of the alignment banks
     - 1,345.0 and 1,344.5 x 132.3 um
     - 9 x 1 each
   * - top, trunk gap between the alignment banks
     - 51.8 x 132.3 um
     - none
   * - top, band above the alignment banks
     - 4,351.2 x 419.6 um
     - 29 x 3
   * - top, port rows over the partitions
     - 4,351.2 x 11.3 um
     - 29 x 1

In the lane, one line of groups per band (two in the south band's 196.6 um) leaves each line 98 to 117 um of rows to
serve across the band. The same spacing along the rows keeps the reach equal both ways, so the lane's pitch is 110 um,
the north band's 109.6 um rounded. The lane's rows are 67.3% full once the fill is out (327,129 um2 of cells on
486,061 um2 of rows), so a group serves about 110 x 110 x 0.673 = 8,140 um2 of cells, some 500 cells. The top's rows
are 35.4% full (791,280 um2 on 2,237,690 um2), and the same cell area per group gives its pitch, sqrt(8,140 / 0.354)
= 152 um. The trunk gap holds the clock trunk's delay chains and is left to its neighbours' groups.

Each spare takes the free sites nearest its group's grid point within one pitch, by master, widest first and one cell
for every group in turn, so that the few runs of free sites that take a scan flop go to the nearest groups. No
existing cell moves. They are locked while the spares are legalized, and the stage fails if any of them changed
place, orientation or status. A spare keeps the padding rule against its neighbours (the legalizer counts two free
sites between two padded cells) and stays out of these areas:

* Macros with their halos, placement blockages and regions.
* The lane corridor beside the banks and across the bank band (x below 220.4 um, y = 201.7 to 745.7 um), whose
  upright tracks carry the bank crossings.
* The corridor rows at the north and south doors, where later repairs add door repeaters.
* The area within 2 um of every clock trunk shape below Metal4, where the trunk comes down to its buffers.

Each spare pin needs a Metal2 track over it that no routed wire or grid shape crosses, so that its tie net and later
connections reach it without rerouting another net. A spare under a Metal4 or Metal5 trunk is allowed, because its
pins are reached on Metal2 and Metal3. The tie nets are routed in the ECO route stage.

The spare stage's figures on release 1.1's routed databases, with the fill removed, are given below (the figures of the change's own runs are in runs, Counter change). Distances are
Manhattan, from any point of the rows to the centre of the nearest group, straight across the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - pitch
     - 110 um
     - 152 um
   * - groups
     - 32
     - 134
   * - spare cells
     - 612, 2,448 in the four partitions
     - 2,803
   * - spare cell area
     - 8,196 um2, 2.5% of the cell area
     - 35,214 um2, 4.5% of the cell area
   * - scan flops placed
     - 34 of 64
     - 264 of 268
   * - largest distance to a group, all rows
     - 342.7 um, in the corridor beside bank 1 (x = 4.8, y = 408.2 um)
     - 233.2 um, in the trunk gap (x = 2,154.7, y = 3.8 um)
   * - largest distance to a group, rows open to spares
     - 161.8 um, at the core's south-west corner
     - 233.2 um
   * - largest distance to a spare scan flop, rows open to spares
     - 373.6 um
     - 246.2 um
   * - run time, one thread
     - 17 s
     - 40 s

A scan flop needs a run of 40 free sites with its padding. In the lane's south and bank bands such runs lie almost only
at the east ends and in the south band's top row, and no cell may move to make more. Thirty of the lane's 64 flops
therefore found no site within reach, and a change in the west of those bands that needs a register takes a spare up to
374 um away. At the top, two groups in the port rows lack four flops, a clock gate and a ``sg13g2_buf_8``, where the
port buffers fill the rows. The legalizer moved no spare, the placement check with padding passed at both levels, and
pin access found an access point on every spare pin (1,164 in the lane, 5,599 at the top). The ECO route stage, tried on
the lane with its spares alone, routed all 162 tie nets (7,561 um) with no violation and no antenna violation, and
changed the wires of 23 released nets where it cleared room for them. The top's tie nets were not routed in a trial.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - names
   * - levels
     - ``lane``, ``node``
   * - lane instances
     - ``u_lane0`` to ``u_lane3``
   * - clocks, also the SDC clock names
     - ``clk_core``, ``clk_reg``
   * - modes
     - ``func``, ``shift``
   * - ports
     - prefixes as in the Interface specification, Ports
   * - workload figures
     - ``FIGURE ring_mbps N``, ``FIGURE lane_min_mbps N``

Plan estimates
--------------

The RTL is frozen at the figures below, and the outline with it; a later change to either is made as an ECO on the
routed databases. The table sets the plan estimates against the synthesis and floorplan at RTL freeze. ``GAIN_WIDTH`` moves the
lane's size most. A plain synthesis gave 14,166 cells at 12 bits and 16,365 at 16, but the flow's synthesis, with
Booth multipliers, Kogge-Stone adders and the units kept apart until mapping, gave 19,290 at 16 bits (run L6) and
17,548 at 12 (run L17). ``GAIN_WIDTH`` is therefore the planned 12 bits, which lands 3.2% above the planned
17,000 cells.

The top's own logic came out at about twice its estimate, most of it in the alignment buffer (about 13,700 cells for the
collectors, read heads, schedule and carrier state). The planned size of the node is therefore corrected from about
82,000 cells to about 107,500 at synthesis (four lanes of 17,548 and a top of 37,272), and the top's 5,828 flops need
12 scan chains, which the package declares.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - basis
     - at RTL freeze
   * - lane cells
     - 17,000
     - requirements
     - 17,548 at synthesis (run L17), ``GAIN_WIDTH`` 12
   * - top cells, partitions excluded
     - 14,000
     - requirements
     - 37,272, about 28,700 without buffers and ties (run N2)
   * - lane flops
     - 1,750
     - count of registers by unit
     - 1,975 (run L17)
   * - top flops
     - 5,300
     - count of registers by unit, about 2,000 of them in the alignment buffer and 700 in counters
     - 5,828, 5,745 on ``clk_core`` and 83 on ``clk_reg`` (run N2)
   * - lane chains
     - 4
     - ceil(1,750 / 550)
     - 4 (run L17)
   * - top chains
     - 11
     - ceil(5,250 / 550) on ``clk_core`` and 1 on ``clk_reg``
     - 11 on ``clk_core`` and 1 on ``clk_reg``, declared as 12 (run N2)
   * - lane standard-cell area
     - 265,000 um2
     - see Floorplan
     - 276,398 um2 at the floorplan (run L17)
   * - top standard-cell area
     - 450,000 um2
     - 5,300 scan flops and 8,700 other cells
     - 615,584 um2 at the floorplan (run N2)
   * - padding density
     - +6 points
     - padding rule
     - not measured apart; utilization 51.7% at the floorplan and 55.1% after repair (run L17), 58.0% after
       placement with the door repeaters and a 20% electrical margin (run L31); the floorplan check allows 49% to
       60% after placement (it allowed up to 58% before run L31)
   * - corridor nets beside bank 0 and bank 1
     - 154 and 193
     - see Partition
     - about 250 beside bank 0 (run L6), 224 crossings given repeaters (run L18)
   * - partition outline
     - 960 x 869.4 um
     - see Floorplan
     - 1,020.0 x 861.84 um, corridor 225.6 um (run L17)
   * - die outline
     - 4,017.6 x 1,339.2 um
     - see Floorplan
     - 4,360.8 x 1,455.3 um, band under the lanes 553.2 um (run N6)
   * - slew at the partition clock pin
     - from the first top tree
     - closes the partition tree
     -
