Interface specification
=======================

The node ``node`` is seen through its ring lanes, its carrier ports, its register port, the frame sync input and its test
pins. This document gives every port and register, the timing of each transfer, the outcome wherever two requests meet
on one address or resource, and what each reset does. All figures are in cycles of ``clk_core`` unless stated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 117.5 MHz (8.51 ns)
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``ringL_in_data``
     - in
     - 64
     - clk_core
     - lane L word from the ring PCS, L = 0 to 3
   * - ``ringL_in_valid``
     - in
     - 1
     - clk_core
     - word valid, high in every cycle while the link is up
   * - ``ringL_in_marker``
     - in
     - 1
     - clk_core
     - high on the frame header word
   * - ``ringL_out_data``
     - out
     - 64
     - clk_core
     - lane L word to the ring PCS
   * - ``ringL_out_valid``
     - out
     - 1
     - clk_core
     - word valid
   * - ``ringL_out_marker``
     - out
     - 1
     - clk_core
     - high on the frame header word
   * - ``carrierC_dl_sample``
     - out
     - 32
     - clk_core
     - downlink sample of carrier C, C = 0 to 7, I in 31:16 and Q in 15:0
   * - ``carrierC_dl_valid``
     - out
     - 1
     - clk_core
     - high for one cycle with each downlink sample
   * - ``carrierC_ul_sample``
     - in
     - 32
     - clk_core
     - uplink sample of carrier C
   * - ``carrierC_ul_valid``
     - in
     - 1
     - clk_core
     - high for one cycle with each uplink sample
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - register request, four-phase
   * - ``reg_write``
     - in
     - 1
     - clk_reg
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - register acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``frame_sync``
     - in
     - 1
     - clk_core
     - one-cycle pulse that starts armed uplink carriers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - ``NODE_SCAN_PORTS``
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``NODE_SCAN_PORTS``
     -
     - scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` are held at 0 and ``scan_in`` is ignored.

Ring lanes
----------

Lanes 0 and 1 run eastbound and lanes 2 and 3 westbound. A word carries two sample positions, position 0 in bits 31:0
and position 1 in bits 63:32. A sample has I in its upper 16 bits and Q in its lower 16 bits, both two's complement.
A frame is 256 words. Word 0, flagged by the marker, is the header. Its bits 63:32 hold the CRC of the words between
the previous header and this one, bits 31:16 the frame number, and bits 15:0 are reserved and passed unchanged. Words
1 to 255 carry samples, 510 positions per frame. Position ``2w + p`` is word w, position p.

The CRC is CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value and final XOR 0xFFFFFFFF) over the
words taken as bytes, bits 7:0 of a word first. It equals ``zlib.crc32`` of each word written as eight little-endian
bytes.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Each lane takes and emits one word per cycle. A word on ``ringL_in_*`` in cycle t leaves on ``ringL_out_*`` in cycle
t + 8 + D, where D is the lane's delay in force (0 to 1,023). The ring pins connect to the lane partition through
port buffers only.

Tracking
~~~~~~~~

The tracker counts the word position from each marker. It is in one of two states.

* Unlocked. Lock is declared at a marker that ends the second frame in a row of exactly 256 words, that is at the
  third marker with 256 words before each of the last two.
* Locked. A marker at any position other than 256 (word 0 of the next frame) re-aligns the position to 0 at once and
  counts a slip. Four misplaced markers in a row lose lock. After word 255 the position keeps counting, and words pass
  unchanged with no drop and no insert request until the next marker. If no marker has arrived when the position
  reaches 1,280, lock is lost, but a marker at position 1,280 still re-aligns. A low ``ringL_in_valid`` loses lock at
  once. Each loss of lock is counted.

While a lane is unlocked, or its ``ENABLE`` bit is 0, every word passes unchanged, nothing is dropped and no insert
request is made. After lock is gained and after each re-alignment, the header and the 8 words after it pass unchanged,
because their slot map entries were not looked up, and word 9 is the first acted on. After ``ENABLE`` is set, the first
8 words pass unchanged for the same reason. Requests already made for words that then pass unchanged are discarded, and
each is counted in ``LOST_INSERTS`` whatever the carrier answered. A re-alignment or a loss of lock discards the
requests for the word on which it acts and for the 5 words after it, and the next 3 words make none. Clearing ``ENABLE``
discards the requests for the 5 words after the last word acted on. When the marker is late, the requests for positions
257 to 264, made from the entries of words 1 to 8, are discarded. A word with valid low does not count as a position,
and an unlocked lane starts its lock count again after one. The header CRC is regenerated in every state, which returns
the received CRC wherever nothing was changed. Only valid words enter a CRC, and the marker that gains lock is not
checked.

Only one node on a lane loop may have equalization enabled at a time. The others hold their programmed delay.

Slot map and actions
~~~~~~~~~~~~~~~~~~~~

The slot map of a lane has one 16-bit entry for each word 0 to 255. Bits 7:0 apply to position 0 and bits 15:8 to
position 1, each as action in bits 2:0, carrier in bits 5:3 and two reserved bits. The entry of word 0 is ignored.

.. list-table::
   :header-rows: 1

   * - code
     - action
     - position leaves with
     - downlink
     - insert request
   * - 0
     - pass
     - the received sample
     - no
     - no
   * - 1
     - drop
     - zero
     - the received sample
     - no
   * - 2
     - drop and pass
     - the received sample
     - the received sample
     - no
   * - 3
     - replace
     - the scaled uplink sample
     - no
     - yes
   * - 4
     - sum
     - received plus scaled uplink, I and Q each saturated to 16 bits
     - no
     - yes
   * - 5 to 7
     - pass
     - the received sample
     - no
     - no

Uplink scaling. The sample taken from the carrier's alignment buffer is multiplied, I and Q separately, by the lane's
signed coefficient for that carrier (``GAIN_WIDTH`` bits, 12 in this build, 1.0 = 2^(GAIN_WIDTH-2)). The product is
rounded by adding 2^(GAIN_WIDTH-3) and shifting right arithmetically by GAIN_WIDTH-2, then saturated to -32,768 and
32,767.

Outgoing CRC. The header of each outgoing frame carries the CRC of the words since the previous header, as they enter
the delay line, XOR the received frame's syndrome (the received CRC XOR the CRC computed over the received words). A
lane that changes nothing therefore passes the CRC unchanged, an error upstream still fails downstream, and the frame
across any delay change fails its CRC once downstream. A CRC error is counted at each header received while locked whose
CRC does not match.

Delay line
~~~~~~~~~~

A new delay is requested by a write to ``DELAY`` or by the equalizer, and takes effect at a frame boundary on the
line's output.

* An increase of k takes effect at the next header that leaves. k zero filler words (valid high, marker low, data
  zero) leave ahead of it, so the frame before it is k words longer. An increase that reaches the line less than
  6 cycles before a header is due to leave takes effect only at the following header.
* A decrease of k, with k = 256 f + m and m below 256, takes effect at the first header that enters the line at least
  2 cycles after the request reaches it. The read jumps k words forward onto that header, so it leaves m words early
  and the f headers before it are skipped. The frame before the boundary is m words shorter. At a large delay this
  boundary can come up to four frames after the next header that leaves, because the line can only jump onto a header
  that it has kept aside as it entered.
* A request while a decrease waits for its landing header replaces it. A request equal to the delay in force cancels a
  pending change, and no change is reported.
* An increase requested while the filler of an earlier increase is leaving takes effect, and shows in ``DELAY`` and
  ``STATUS``, once that filler has left. A decrease requested then can land within that filler, which ends at the
  landing header.
* While no header has entered the line for 1,280 cycles, and after reset until the first header enters the line, the
  stream counts as unframed. A change then takes effect at once (filler starts with the current valid state, or the
  read jumps from the next word).

Output valid and marker are stored with the data, so they follow it exactly through re-alignments upstream and through
delay changes. An event queue of 8 entries holds the write address of every header and of every change of the input
valid. When it is full, an overflow is counted, and output valid is held low from the overflow until the last word whose
event was lost leaves, which leaves with its own valid state. Words skipped by a decrease take their valid events with
them, and the output continues with the valid state of the last skipped event.

Carrier ports
-------------

Downlink. Each dropped sample leaves on its carrier's port with a one-cycle ``carrierC_dl_valid``. Where several
positions drop to one carrier in one cycle, the lowest position wins (lane 0 position 0 first, then lane 0 position
1, lane 1 position 0, and so on), the others are lost and one conflict is counted for each. A port whose samples come
less than 8 cycles apart still emits every sample and counts a rate violation for each such sample.

Uplink. A carrier delivers at most one sample every 8 cycles. Samples are taken only while the carrier is armed.
Each carrier's buffer holds 128 samples. Samples enter through a three-sample write collector that moves a pair into
the buffer in each 8-cycle round, so a carrier that delivers faster loses a sample, counted as an overrun, only when
its collector is full.

Carrier states:

.. list-table::
   :header-rows: 1

   * - state
     - code
     - uplink sample
     - insert request answered with
   * - idle
     - 0
     - discarded
     - zero
   * - waiting
     - 1
     - discarded
     - zero
   * - filling
     - 2
     - stored
     - zero
   * - running
     - 3
     - stored
     - the oldest stored sample

A write to ``CARRIER_CONFIG`` with bit 31 set arms the carrier: its buffer is emptied and it enters waiting. The first
``frame_sync`` pulse after the write's cycle moves it to filling. It enters running at the first insert request for
word 0 from a locked lane (the look-ahead at the header) once the fill has reached the start depth. In running, a
request that finds the carrier's read head empty answers zero and counts an underrun, and a full buffer drops the
arriving sample and counts an overrun. The head holds 4 samples. In each 8-cycle round it reads a word of 2 samples
from the buffer once it holds 3 or fewer, and where only one sample has room when the word arrives, the other follows
at the next read. The requests of all lanes for one carrier together must number at most 4 within any 32 consecutive
cycles of ``clk_core``, each counted in the cycle in which its word arrives on ``ringL_in_*``. Under that limit the
head never runs empty while the buffer holds samples. Beyond it the answers are not specified, except that a request
that finds the head empty is an underrun. An overrun while filling is counted and re-arms too, so a start depth must
leave room for the samples that arrive before the next word-0 request.

Either event re-arms the carrier, and so does a loss of lock or a re-alignment on a lane that requested the carrier in
its current or previous frame. A lane's frame starts at each header that the lane receives while locked, whether it is
enabled or not, and it holds the requests for its words 9 to 255 and for words 1 to 8 of the next frame, which the
look-ahead makes within it. Requests already on their way to the top at the event belong to its set, and the set is
cleared at each re-alignment as well as at each loss of lock. With the event word on ``ringL_in_*`` in cycle n, a
request for a word that arrives on any lane in cycle n + 8 or later is answered with zero, and a ``frame_sync`` pulse
or an uplink sample in cycle n + 4 or later meets the re-armed carrier. A carrier that a pulse in cycle n + 1 or n + 2
moves from waiting to filling is re-armed. One that a pulse in cycle n + 3 moves to filling stays filling. Otherwise
only a carrier in filling or running is re-armed, and an idle or waiting carrier is left as it is. Each re-arm is
counted. An uplink sample in the cycle of the starting ``frame_sync`` pulse is discarded. Requests in the cycle of the
word-0 request that starts a carrier are answered with zero and count no underrun. The latency from uplink port to
ring is fixed by the start depth and by the phase of the lane frames against ``frame_sync``.

Where several positions request one carrier in one cycle, the lowest position gets the sample and the others get
zero, and one insert conflict is counted for each.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` held. The node raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid after a read. The
master then lowers ``reg_req``, and the node lowers ``reg_ack``. ``reg_rdata`` is 0 after a write. An access to the
top's registers completes within 12 cycles of ``clk_reg``, and one to a lane's registers other than the slot map
(``GAIN``, ``ENABLE``, ``DELAY``, ``STATUS`` and the counters) within 10. A slot map access waits for its entry's
look-ahead, up to one frame (256 cycles of ``clk_core``), or up to 1,280 cycles when the lane re-aligns meanwhile,
because each re-alignment restarts the look-ahead. It then completes within 30 cycles of ``clk_reg``. An address that
no register uses reads 0, ignores writes and clears no counter.

Counters are 16 bits and stop at 65,535. A read returns a counter's value and clears the counter. Both happen in one
cycle of ``clk_core`` between the request and the acknowledge, and the events of that cycle are the first of the new
count, so software polls a counter with one read and loses no event. A write also clears a counter, and the events
of the write's cycle are likewise the first of the new count.

A request withdrawn by lowering ``reg_req`` before ``reg_ack`` rises gets no ``reg_ack``, except one that the node had
already raised at the ``clk_reg`` edge at which ``reg_req`` fell. Once the core has taken a request, it completes the
access even when the request is withdrawn or ``rst_reg_n`` is asserted, and only the acknowledge is dropped. The next
request waits until the core has completed the withdrawn access, up to the time of a slot map access. A read that is
cut short in either way can therefore still clear the counter, and its value is then lost.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - ro
     - 0x41444E01
     - block identifier
   * - 0x001
     - ``TIME``
     - ro
     - 0
     - 23:0 free-running timestamp, 1 after the third rising edge of ``clk_core`` after ``rst_core_n`` rises, counting
       every edge from there
   * - 0x002
     - ``EQ_TARGET``
     - rw
     - 0
     - 19:0 whole-loop target T in cycles
   * - 0x003
     - ``EQ_ENABLE``
     - rw
     - 0
     - 3:0 equalization enable for each lane
   * - 0x004
     - ``DROP_CONFLICTS``
     - counter
     - 0
     - positions lost in the drop crossbar
   * - 0x005
     - ``INSERT_CONFLICTS``
     - counter
     - 0
     - requests answered with zero because another position won
   * - 0x010 + L
     - ``EQ_ROUND_TRIP``
     - ro
     - 0
     - 19:0 last measured loop R of lane L, bit 31 set once one is measured
   * - 0x014 + L
     - ``EQ_RESULT``
     - ro
     - 0
     - 9:0 last computed delay D' of lane L
   * - 0x018 + L
     - ``EQ_TIMEOUTS``
     - counter
     - 0
     - headers of lane L not back within 2^20 cycles
   * - 0x01C + L
     - ``EQ_REJECTS``
     - counter
     - 0
     - returned headers of lane L rejected by the next-header check
   * - 0x020 + C
     - ``CARRIER_CONFIG``
     - rw
     - 1
     - 7:0 start depth of carrier C, stored clamped (0 reads back 1, above 128 reads back 128), bit 31 arm (reads 0)
   * - 0x028 + C
     - ``CARRIER_STATUS``
     - ro
     - 0
     - 1:0 state, 15:8 fill in samples. The fill counts a sample once it is stored and a request once it reaches the
       top, so it can differ from a count at the pins by a few cycles.
   * - 0x030 + C
     - ``UNDERRUNS``
     - counter
     - 0
     - carrier C
   * - 0x038 + C
     - ``OVERRUNS``
     - counter
     - 0
     - carrier C
   * - 0x040 + C
     - ``REARMS``
     - counter
     - 0
     - carrier C
   * - 0x048 + C
     - ``RATE_VIOLATIONS``
     - counter
     - 0
     - downlink port C

Lane registers
~~~~~~~~~~~~~~

Lane L occupies 0x800 + 0x200 L to 0x9FF + 0x200 L. Offsets:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000 + w
     - ``SLOT``
     - rw
     - not reset
     - 15:0 slot map entry of word w, w = 0 to 255
   * - 0x100 + C
     - ``GAIN``
     - rw
     - 2^(GAIN_WIDTH-2)
     - GAIN_WIDTH-1:0 coefficient for carrier C, read sign-extended
   * - 0x110
     - ``ENABLE``
     - rw
     - 0
     - 0 enables drops and inserts
   * - 0x111
     - ``DELAY``
     - rw
     - 0
     - 9:0 requested delay on write, delay in force on read
   * - 0x112
     - ``STATUS``
     - ro
     - 0
     - 0 locked, 1 delay change pending
   * - 0x120
     - ``CRC_ERRORS``
     - counter
     - 0
     -
   * - 0x121
     - ``SLIPS``
     - counter
     - 0
     -
   * - 0x122
     - ``LOCK_LOSSES``
     - counter
     - 0
     -
   * - 0x123
     - ``LOST_INSERTS``
     - counter
     - 0
     - insert requests discarded because their word passed unchanged
   * - 0x124
     - ``QUEUE_OVERFLOWS``
     - counter
     - 0
     - event queue full

Equalizer
---------

A 24-bit timestamp counts every cycle from reset and wraps. For each lane with its ``EQ_ENABLE`` bit set, the
equalizer takes the first header that leaves on ``ringL_out_*`` after the lane's last delay change took effect,
with frame number N, at time t_out. It waits for a header with frame number N on ``ringL_in_*``, at time t_in, and
accepts it only if the next header arrives 256 cycles later with frame number N+1. R = t_in - t_out modulo 2^24,
measured between the ports. The new delay is D' = T - R - 8, clamped to 0 and 1,023. If D' differs from the delay in
force it is sent to the lane, which applies it at its next output frame boundary, and the next measurement starts
after that. When D' equals the delay in force, the next measurement takes the first header that leaves 4 or more
cycles after header N+1 is on ``ringL_in_*``. A header not back within 2^20 cycles, or rejected, is counted, and a new
measurement starts with the next header that leaves, not with the header at which the fault was found.

The timed header must itself be followed on ``ringL_out_*`` by frame number N+1 256 cycles later, or the measurement is
rejected. Without this, a header that arrived with a corrupted number leaves with it, and the real header N, returning
first, would give a wrong R. Both next-header checks count cycles, so a gap in valid between the two headers rejects the
measurement. Measurements run only while the lane's ``EQ_ENABLE`` bit is set, and a write that leaves the bit set does
not restart its measurement. A delay change that takes effect, from any source, restarts the measurement and counts no
rejection, even when a next-header check fails in that cycle. After an increase, the header that ends its filler is the
first one timed. After a decrease, it is the header after the one on which the decrease lands. If a sent D' has not
taken effect after three more headers have left, counting from the first that leaves 4 or more cycles after header
N+1 is on ``ringL_in_*``, measuring resumes, so a request cancelled in the lane cannot stall the
equalizer.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - slot map access against the look-ahead
     - The access waits for the cycle whose look-ahead address equals its address, or for a cycle with no lookup. A
       write is stored then and forwarded as that look-ahead's result, so the word looked up in that cycle already
       uses the new entry. A read returns the entry as stored.
   * - two positions dropping to one carrier in a cycle
     - the lowest position wins, each other is lost and counted as a drop conflict
   * - two positions requesting one carrier in a cycle
     - the lowest position gets the sample, each other gets zero and counts an insert conflict
   * - ``DELAY`` write and equalizer update for one lane
     - both set the lane's pending delay, and the later one wins. In the same cycle the register write wins. The
       pending value at the next output frame boundary takes effect.
   * - counter read and counted event in one cycle
     - the read returns the count without the event, and the counter restarts from the event (up to 2 for
       ``LOST_INSERTS``, up to 7 for ``DROP_CONFLICTS`` and ``INSERT_CONFLICTS``)
   * - counter write and counted event in one cycle
     - the counter is cleared and restarts from the event
   * - counter read cut short by a fall of ``reg_req`` or by ``rst_reg_n``
     - the counter can be cleared, and its value is then lost
   * - arming write and ``frame_sync`` in one cycle
     - the pulse does not start the carrier, the next one does
   * - arming write and a request for its carrier in one cycle
     - the request is answered as before the write
   * - underrun of a request whose word is on ``ringL_in_*`` in cycle t and a ``frame_sync`` pulse in cycle t - 4, or
       overrun of a sample on ``ulC_*`` in cycle s and a pulse in cycle s
     - the carrier is re-armed, and that pulse does not move it to filling, the next one does. A later pulse moves
       the re-armed carrier to filling.
   * - register access during ``rst_reg_n``
     - ``reg_req`` is ignored and ``reg_ack`` stays low
   * - register access during ``rst_core_n``
     - ``reg_ack`` rises for no access that the core has not completed. An access completed before the reset keeps its
       ``reg_ack`` until ``reg_req`` falls, and that ``reg_ack`` can still rise in the first 3 cycles of ``clk_reg`` of
       the reset. Such an access is not served again. A request not yet completed is served once after the release.

Resets
------

Both resets are asynchronous, active low, and synchronized in their own domain. Each must be held low for at least
80 ns (4 cycles of ``clk_reg``, 10 of ``clk_core``), which covers two synchronizer stages and the return handshake in
the slower clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - while asserted
     - after release
   * - ``rst_core_n``
     - every core register, the lanes, the equalizer, the crossbars and the alignment buffer state. SRAM contents are
       kept, except that an SRAM access in the cycle of the assertion can store a wrong entry, so software writes
       the slot map again after this reset. The slot map is not used until ``ENABLE`` is set.
     - lanes emit valid low and marker low, carrier ports emit no valid and take no samples, and register accesses
       behave as Collisions states
     - lanes unlocked, every carrier idle, registers at their reset values. The first access after release is served
       normally.
   * - ``rst_reg_n``
     - the ``clk_reg`` side of the register port
     - ``reg_req`` is ignored, ``reg_ack`` low, the core keeps running
     - a request raised in the first cycle after release is served normally

Each lane takes its first word from ``ringL_in_*`` at the fifth rising edge of ``clk_core`` after ``rst_core_n``
rises, and that word is the first to leave with valid high, 8 cycles later (D is 0 after reset). Words at the first
four edges are dropped. A release less than 1 ns ahead of an edge may be taken at the next edge instead.

The registers that drive the SRAM inputs have no asynchronous reset, so an assertion of ``rst_core_n`` never changes
an SRAM input inside its setup and hold window. Their enables are cleared at the first edge of ``clk_core`` with the
reset asserted, and their address and data registers are not reset.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

With ``test_mode`` high, each reset pin bypasses its synchronizers and drives the asynchronous reset of every register
that has one in its domain directly, and the SRAM enables clear at the next clock edge, so that a tester controls the reset as it controls the scan chains. A change of ``rst_core_n``
or ``rst_reg_n`` must then reach every register of its domain, past the recovery time, within 8.51 ns of the pin. This
is the bound that applies to every asynchronous input of the node, and it lets the tester release the reset on one
shift clock edge and capture on the next at the core clock period as well as at the 25 MHz shift clock. A reset pin
is not held or toggled while the chains shift. For ``rst_core_n``, 4.0 ns of the bound is allotted to the top, from
the pin to each lane's ``lane_rst_n`` and to the top's own registers, and 4.5 ns to each lane, from ``lane_rst_n`` to
its registers.

Lane partition ports
--------------------

The lane partition ``lane`` is placed four times as ``u_lane0`` to ``u_lane3``. Every signal between the top and a lane
is registered on both sides of the partition edge, except the ring ports, clock, reset and test pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``lane_rst_n``
     - in
     - 1
     - reset from the top, asserted asynchronously, released on ``clk_core``; resynchronized in the lane
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_in_marker``
     - in
     - 64, 1, 1
     - from the node's ring input pins
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_marker``
     - out
     - 64, 1, 1
     - to the node's ring output pins
   * - ``drop_valid``
     - out
     - 2
     - one bit for each position
   * - ``drop_carrier``
     - out
     - 6
     - 2:0 position 0, 5:3 position 1
   * - ``drop_sample``
     - out
     - 64
     - the dropped samples, as the word's positions
   * - ``insert_request``
     - out
     - 2
     - one bit for each position
   * - ``insert_carrier``
     - out
     - 6
     - 2:0 position 0, 5:3 position 1
   * - ``insert_frame_start``
     - out
     - 1
     - high in the request cycle of word 0 while locked and enabled
   * - ``insert_sample``
     - in
     - 64
     - the answer to the requests on the pins 2 cycles earlier, zero where none was made
   * - ``header_out``
     - out
     - 1
     - high in the cycle in which a header is on ``ring_out_*``
   * - ``header_out_frame``
     - out
     - 16
     - its frame number
   * - ``header_in``
     - out
     - 1
     - high 2 cycles after a marker word is on ``ring_in_*``
   * - ``header_in_frame``
     - out
     - 16
     - its frame number
   * - ``locked``
     - out
     - 1
     - tracker locked
   * - ``realigned``
     - out
     - 1
     - one-cycle pulse at each re-alignment
   * - ``delay_applied``
     - out
     - 1
     - one-cycle pulse when a new delay takes effect at the line's output
   * - ``delay_in_force``
     - out
     - 10
     - the delay in force
   * - ``eq_delay_valid``, ``eq_delay``
     - in
     - 1, 10
     - delay request from the equalizer
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 9, 32
     - configuration request, four-phase, address and data held with ``cfg_req``
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - configuration acknowledge, held until ``cfg_req`` falls, read data valid while it is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``LANE_SCAN_CHAINS``
     - scan chains

Timing at the lane pins. Every lane output comes from a register. A request that is on ``insert_request`` and
``insert_carrier`` in cycle t is registered by the top at the end of cycle t, the carrier heads are selected in cycle
t + 1 and the answer is registered at its end, so it is on ``insert_sample`` in cycle t + 2. ``header_out`` is high in
the same cycle as the header on ``ring_out_*``. ``header_in`` is high 2 cycles after the header word is on
``ring_in_*``. The equalizer removes these offsets, so R is measured between the node's ports.

On the configuration bus, if ``cfg_req`` is high in cycle t - 1 and low in cycle t, ``cfg_ack`` is still high in cycle
t + 1 and low in cycle t + 2. This holds for a master that lowers ``cfg_req`` in any cycle after the one in which it
sees ``cfg_ack``, the next one included. The master must hold ``cfg_req`` until ``cfg_ack`` rises, because a slot map
access that it withdraws is still acknowledged when the slot map completes it. The top's configuration registers
never withdraw a request.
