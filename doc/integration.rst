Integration notes
=================

The add-drop node is handed to the chip as one hard block, ``node``, which contains its four lane partitions
``u_lane0`` to ``u_lane3``. The ring PCS abuts its north edge and the DFE sits across a channel from its south edge.
The block runs on ``clk_core`` at 117.5 MHz (8.51 ns) and on ``clk_reg`` at 50 MHz, asynchronous to each other, and
has one supply pair, ``VDD`` and ``VSS``. What is seen at the ports is given in the Interface specification.

The design is not signed off. The views are written from the routed databases of the latest runs, lane L31 and top
N10, and every figure below names the run that it comes from. The open items are listed with their figures in the
pending list of the sign-off configuration.

Outline
-------

The outline is fixed at RTL freeze. Coordinates are in um from the lower-left corner of the die, which is the origin
of the LEF macro and of the GDS top cell ``node``. Pin sides below assume the block placed in R0, north edge towards
the PCS.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - die
     - 4,360.8 x 1,455.3 um, 6.346 mm2
     - N6
   * - lane partitions, R0
     - 1,020.0 x 861.84 um each, ``u_laneL`` at x = 81.6 + 1,058.4 L, y = 567.0
     - N6
   * - top SRAMs (two 256x64), MX
     - x = 1,359.84 and 2,216.64, y = 3.78, pins facing north
     - N10
   * - lane SRAMs
     - two 512x64 and one 256x16 in each partition
     - L31

The block uses Metal1 to TopMetal1 for signals and TopMetal1 and TopMetal2 for its supply grid. The abstract closes
every layer up to TopMetal1 over the whole die, except for the pins and the reserved Metal4 tracks. Chip routing can
therefore cross the block on the reserved Metal4 tracks and on TopMetal2 between the block's supply straps.

Pin orders
----------

Pins on the north and south edges are on Metal4, each 0.2 um wide and 0.8 um deep and centred on a free Metal4 track,
never on a reserved one. Pins on the west and east edges are on Metal3, 0.2 um wide and 0.8 um deep on the Metal3
track grid. Buses run from bit 0 upwards in the direction of the edge.

The ring lanes lie on the north edge in ring order, each above its partition, with its input bus over the west half
and its output bus over the east half. The carrier ports lie on the south edge, carriers 0 to 3 west and 4 to 7 east
of the top SRAMs, with ``clk_core`` between the SRAMs at the centre of the edge. The resets, ``clk_reg``,
``frame_sync`` and the register port lie on the west edge, and the test pins on the east edge.

The tables are generated from the pin orders and the abstracts of runs N10 and L31 by ``make pin-tables``.
``make pin-tables-check`` holds them to the pin orders and runs in CI. Positions are checked against the abstract
when the tables are written.

.. include:: pins_node.rst

Lane partition
~~~~~~~~~~~~~~

The lane's views are handed off for hierarchical timing and LVS of the node. Its ring pins lie on its north edge,
under the node's ring pins of the same lane and in the same order, and all other pins on its south edge, facing the
top band. Its own port budgets are given in the Add-drop node plan, Partition boundary timing.

.. include:: pins_lane.rst

Reserved tracks
---------------

Every fifth Metal4 track of the die grid (pitch 0.48 um, offset 0), at x = 2.4 n um from the die origin, is kept free
of every shape that the block adds, over the whole die and inside the partitions. Chip routing can use these tracks
wherever the SRAMs leave Metal4 open, because the SRAMs block Metal1 to Metal4 over their footprints.

.. list-table::
   :header-rows: 1

   * - figure
     - node
     - lane
   * - reserved tracks open over the full height in the abstract
     - 416 (N10)
     - 97 (L31)
   * - reserved tracks open except where they cross an SRAM
     - 1,400 (N10)
     - 327 (L31)
   * - reserved tracks closed anywhere else
     - 0 (N10)
     - 0 (L31)
   * - block shapes on reserved tracks, manufacturability report
     - 0 (N9)
     - 0 (L31)

Power
-----

The supply pins are TopMetal2 straps that run east to west over the whole die, partitions included. Each net has 24
straps 10 um wide at a pitch of 60 um, their lower edges at y = 42.78 + 60 n um for ``VDD`` and y = 12.78 + 60 n um
for ``VSS``, from x = 4.8 to 4,356.0 um, and one strap 2.5 um wide along the north edge (run N10). TopMetal2 is the
top layer of the stack, so the chip grid joins the straps on TopMetal2, at their ends or by straps that continue
them. ``VDDARRAY!`` of the SRAMs is joined to ``VDD`` inside the block and has no pin.

Inside the block the top grid uses TopMetal1 straps over the top band and TopMetal2 alone over the partitions, joined
by vias to the partitions' TopMetal1 supply pins. Each partition has Metal1 rails, Metal5 straps and TopMetal1 straps.
Chip metal on TopMetal2 that runs beside a block strap for over 50 um keeps 5 um from it where either line is wider
than 5 um (the kit rule TM2.bR).

The static IR drop limit is 3% per rail. Because the drops of the levels add, it is shared out as below, each level
measured with its own supply pins held at the supply over their length. The drop of the chip grid up to the block's
pins belongs to the chip's budget.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - at 1.20 V
     - measured
   * - lane, from its TopMetal1 pins
     - 2.0%
     - 24 mV
     - 0.11% (1.33 mV) at 39.5 mW of workload power (L31)
   * - top grid, from the TopMetal2 pins to the partition pins and the top cells
     - 1.0%
     - 12 mV
     - within its share in the sign-off IR check, at 188.4 mW for the node (N9)

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``clk_core``
     - south edge, Metal4, x = 2,180.64
     - 8.51 ns
     - 40 ns
   * - ``clk_reg``
     - west edge, Metal3, y = 39.06
     - 20 ns, asynchronous to ``clk_core``
     - 40 ns

The insertion delay of ``clk_core`` from its pin to every flop and SRAM clock pin is at most 5.1 ns at the slow
corner with the 5% late derate, and the PCS and the DFE are balanced to that figure. ``clk_reg`` drives only the
register port and the last scan chain. The figures below are from flat timing across both levels at the slow corner.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` insertion
     - measured
     - run
   * - latest sink
     - 4.749 ns with derate, 4.523 ns without
     - N9
   * - registers behind the ring and carrier ports
     - 3.18 to 4.22 ns without derate
     - N9
   * - lane alone, mean from its clock pin
     - 1.994 ns
     - L31

The port registers are early against the window of 4.4 to 4.85 ns that the Add-drop node plan, Clock tree, sets for
them. This is an open item, and the port budgets below already count from the registers' actual arrival.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, so the chip times its side against the clock as
the block's registers receive it. The minimum external delay is 0 ns for every group. Each input is driven by an
``sg13g2_buf_4``, and each output drives the load given.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay in ``func``
     - input and output delay in ``shift``
     - output load
   * - ``ringL_*``
     - ``clk_core``
     - 3.0 ns
     - 3.0 ns
     - 10 fF
   * - ``carrierC_*``
     - ``clk_core``
     - 3.8 ns
     - 3.8 ns
     - 30 fF
   * - ``reg_*``
     - ``clk_reg``
     - 9.0 ns
     - 9.0 ns
     - 20 fF
   * - ``frame_sync``
     - ``clk_core``
     - 4.0 ns, input only
     - 4.0 ns, input only
     -
   * - ``scan_in``, ``scan_out``
     - ``clk_core``, ``clk_reg`` for the last chain
     - 25% of the period on ``scan_in`` (2.13 ns on ``clk_core``, 5.0 ns on ``clk_reg``), ``scan_out`` not timed
     - 10 ns
     - 20 fF
   * - ``rst_core_n``, ``rst_reg_n``
     - asynchronous
     - none at the pin
     - none at the pin
     -
   * - ``scan_en``, ``test_mode``
     - static
     - held at 0
     - held at 1
     -

The register port crossings and the reset recovery paths are bounded inside the block to one core period (8.51 ns).

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and each is synchronized inside the block in its own
clock domain. Each must be held low for at least 80 ns, as the Interface specification, Resets, gives with their
effects. They need no other timing from the chip. With ``test_mode`` at 1 the synchronizers are bypassed and the pins
reach the flops directly, so both resets must stay high while the chains shift.

Scan
----

The block has 28 scan chains (``NODE_SCAN_PORTS``), each with one ``scan_in`` and one ``scan_out`` pin. Shifting needs
``scan_en`` and ``test_mode`` at 1 and both clocks at 25 MHz. Clock gates pass the clock while ``scan_en`` is 1. The
chain order is stitched by placement and is read from the gate-level netlists.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - clock
     - length
     - run
   * - ``scan_in[4 L + i]``, ``scan_out[4 L + i]``, L = 0 to 3, i = 0 to 3
     - chain i of ``u_laneL``
     - ``clk_core``
     - 493 to 494 flops
     - L22
   * - ``scan_in[16 + j]``, ``scan_out[16 + j]``, j = 0 to 10
     - chain j of the top
     - ``clk_core``
     - up to 523 flops
     - N6
   * - ``scan_in[27]``, ``scan_out[27]``
     - chain 11 of the top
     - ``clk_reg``
     - up to 523 flops
     - N6

A chain holds at most 600 flops, so a load takes at most 600 shift cycles (24 us). The scan shift simulation passed
through all 28 chains, 13,728 scan flops in all, on the routed top of run N8, and again on N9.

Hand-off views
--------------

``make handoff`` writes the views of both levels into one folder (``HANDOFF_DIR``, by default ``build/handoff``). It
reads the routed databases and the files that the flow wrote beside them, and it never rebuilds a layout stage, so
``make lane`` and ``make node`` must have run first. It stops with a message when a database or view is missing, when
the lane's views are older than the routed lane, or when the routed top is older than the lane abstract that it used.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - routed database and GDS
     - ``lane.odb``, ``lane.gds``, ``node.odb``, ``node.gds``
     - copied from the flow, the node's GDS with the lane cells under the cell name ``lane``
   * - LEF abstract
     - ``lane.lef``, ``node.lef``
     - pins, supply straps, and obstructions that leave the reserved Metal4 tracks open
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models with the block's own clock insertion, written from the ``func`` constraints without their
       input drivers and from the extracted parasitics of the corner, one corner to a session
   * - gate-level netlist
     - ``LEVEL.v``, ``LEVEL_physical.v``
     - without fill, decap, tap and antenna cells for timing and simulation, and with every cell and its supply pins
       for LVS, the node's netlists referring to the module ``lane``
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - copied from the flow
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL.sdc``, ``sdc.tcl``
     - the two modes and the file that both source, which sources ``sdc.tcl`` of the installed sign-off command by
       its installed path (the folder holds a copy)
   * - sign-off configuration
     - ``LEVEL.toml``, ``LEVEL.limits.toml``
     - copied
   * - pin orders
     - ``lane.pins``, ``node.pins``
     - copied
   * - manufacturability report
     - ``lane_manufacturability.rpt``, ``node_manufacturability.rpt``
     - trunk wire length by layer and shapes on the reserved tracks, the node read together with its partitions
   * - manifest
     - ``MANIFEST``
     - every file with its level, corner or mode and the stage that wrote it, and the verdicts of the reports

The slow corner is 1.08 V and 125 C, the typical corner 1.20 V and 25 C, and the fast corner 1.32 V with the cells at
-40 C and the SRAMs at -55 C, the nearest view that the kit ships. The extraction rules of the kit are nominal, so the
slow and fast SPEF take resistance and capacitance 11% above and below the typical SPEF.

The target writes every view even when a manufacturability report fails, says so in the manifest and exits with an
error. It was run on the databases of L31 and N10, and both reports failed on clock trunk wire below Metal4 outside
pin stubs, with 78 segments in the lane (L31) and 364 at the top (N10). Neither level has a shape on a reserved track.
The views of that run are therefore not clean under the manufacturability rules.
