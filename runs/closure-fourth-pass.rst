Closure, fourth pass
====================

This pass works through the open classes of the third sign-off pass at their causes: the wire estimate that placement
and global-route repair work on, the port budgets and hold in the flow, the reset distribution in shift mode, the clock
trunk wires below Metal4, the port-register clock window, the lane's TopMetal1 straps, antennas and slew after the
repair stage, and the node's DRC.

Wire estimate against extraction
--------------------------------

L31 went from -0.387 ns of setup on the global routes to -1.654 ns extracted after detailed routing. The routed
signal wires of L31 and of N10 were fitted, net by net, against the sign-off extraction with the kit's rules
(scripts/rc_correlation.py: least squares of each net's extracted capacitance and resistance on its routed length per
layer and its cuts per via layer, 18,690 nets in the lane and 36,241 at the top).

.. list-table::
   :header-rows: 1

   * - layer
     - routed in L31 (um)
     - platform C (fF/um)
     - fitted C, L31 / N10 (fF/um)
     - platform R (ohm/um)
     - fitted R (ohm/um)
   * - Metal2
     - 305,575
     - 0.169
     - 0.157 / 0.126
     - 2.54
     - 0.44
   * - Metal3
     - 418,461
     - 0.183
     - 0.180 / 0.165
     - 1.54
     - 0.44
   * - Metal4
     - 252,155
     - 0.166
     - 0.156 / 0.162
     - 0.63
     - 0.44
   * - Metal5
     - 456,113
     - 0.086
     - 0.200 / 0.196
     - 0.68
     - 0.44
   * - TopMetal1 (N10)
     - 17,180 at the top
     - none
     - 0.163
     - none
     - 0.009
   * - Via1 to Via4
     - 156,398 cuts
     - 2 ohm
     - 20 ohm
     - 
     - 

The cause is the platform's layer table. It gives Metal5, the lane's most used layer, less than half of its
extracted capacitance, so the repairs before detailed routing saw the nets over the banks and through the corridor
far lighter than they route, and it gives the vias a tenth of their resistance. Over all nets the estimate on the
routed wires came to 209.3 pF against 255.1 pF extracted in the lane (ratio 1.22). The flow now sets the fitted values
(the flow's RC settings), for placement, the clock tree (its clock wire estimate is Metal5's), global routing and the
abstract. The fit is on the nominal extraction (the typical corner's file). Sign-off writes its slow corner with the
capacitance 12% up and its fast corner 12% down (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEF headers), which the
fit first missed, since it read the values without the unit; the fitted table is therefore 12% light at the slow
corner, and scaling it is left for the next placement.

The flow's own extraction had scaled both R and C by 1.11 and 0.89. For L32 it was changed to the nominal values at
every corner, on the wrong reading above, and L32's repair stage then saw -0.040 ns where sign-off read -0.522 ns on
the same path (``u_delay_line.info_read[4]`` to ``sram_address[2]``, 96 against 107 fF on its last net). The
extraction now scales the capacitance alone, by 1.12 and 0.88, as sign-off does.

The worst L31 path is the gain multiply itself: from ``u_insert_gain.coefficient_q[15]`` through two fanout buffers, a
Booth select (``sg13g2_o21ai_1``, 0.85 ns into 62 fF) and three more fanout buffers, then about twenty NAND levels of
partial products and carry to ``low_product_q[89]`` (7.7 ns of logic and wire at the slow corner). Synthesis already
maps it with Booth encoding and a Kogge-Stone carry chain. ABC's delay target makes no difference here: the lane
netlist came out identical with targets of 8,510, 5,000, 4,000 and 3,000 ps, since ABC's own estimate with the
Liberty wire-load model (16.4 ns on the largest unit) is far above every target.

Port budgets and hold in the flow
---------------------------------

Sign-off read the lane's hold at +0.2 ps (shift mode, fast corner, ``insert_sample[2]`` into
``u_insert_gain.component_sample[50]``) where the flow read +0.048 ns. The flow already leaves ``scan_en`` and
``test_mode`` free, so shift paths were repaired. The difference was the port budgets' reference: the SDC measures the
mean clock arrival at the registers as it is read, and the flow read it before any parasitics were loaded, on the bare
tree. OpenSTA on the routed L31 with the flow's order gave +0.05 ns in both modes and with both extractions; sign-off,
which measures the mean on the extracted wires, put the launch reference 0.05 ns earlier. The repair stage now loads the
extracted parasitics before the constraints, the final stage reads the constraints again after extraction, and the
global-route stages read them again once the routes are estimated.

Node DRC, run N10
-----------------

The node's DRC had never been judged: on N6 the first deck of the kit's extra rules ran for 5.4 hours beside other
runs and was killed for want of memory. On N10 (the top rebuilt on the L31 lane views) ``signoff run --only drc`` ran
with the extra rules left out, as a release of over 10,000 cells leaves them out (``extra_rules = false`` in the
node's configuration). It ran alone, apart from light single-threaded work and short OpenROAD tests of at most four
threads beside it, which took under 2 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - N10
   * - wall time
     - 1 h 13 min 41 s
   * - largest KLayout process
     - 10.6 GB resident (``/usr/bin/time``)
   * - all KLayout processes together, peak
     - 17.4 GB (sampled every 20 s)
   * - machine memory in use, peak
     - 20.4 GB of 47 GB
   * - result
     - 3 of 5 items passed (the GDS holds every shape and cell of the database); rule/TM1.b and
       rule/metal1_pin_Offgrid fail

::

    fail rule/TM1.b: 18816 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (4137.91, 1394.84) in node ...
    fail rule/metal1_pin_Offgrid: 9216 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on
         a drawing grid of 5 nm)' at (4219.64, 1144.92) in node ...

Both rules fail inside the lanes only, with exactly a quarter of the markers in each. TM1.b lies along the lanes'
TopMetal1 supply straps. They are 1.64 um wide, narrower than a TopVia2 cut with its enclosure (1.9 um), so the top
joined them with columns of single-cut vias whose TopMetal1 pads reach 0.13 um past both edges of the strap, and the
pads along a strap leave notches narrower than 1.64 um between them. The lane's straps are now 2.0 um wide, which
takes the cut and its enclosure, so that pdngen places ordinary via arrays inside them; at 2.2 um and wider, pdngen
found no via stack from the rails to the strap between the reserved-track blockages.

metal1_pin_Offgrid lies inside the lanes' SRAMs: at lane heights of 105, 369 and 578 um, inside the 256x16 slot map
and the two 512x64 banks. The kit's own GDS of these macros holds Metal1 pin shapes off the 5 nm grid (795 in the
512x64, 257 in the 256x16, 667 in the top's 256x64, read with KLayout). The sign-off command takes the kit's macros as
black boxes and did so for the top's two 256x64 macros, but checked the same macros as drawn layout inside the lane's
GDS. This row is open with a reason starting 'tool:', and the lane's own sign-off DRC, which takes its macros as black
boxes, stands in for it.

Where each class stands
-----------------------

.. list-table::
   :header-rows: 1

   * - class
     - before (L31, N9, N10)
     - after (L33, N11)
     - what was done, and what limits it
   * - lane setup
     - -0.428 ns in sign-off, the flow at -0.411 ns
     - -0.057 ns on 2 endpoints, the flow and sign-off agreeing
     - fitted wire estimate; extraction scaled as sign-off scales it; the rest is logic depth on the
       ``u_crc_insert.line_valid`` to ``entry_skipped`` path; the fitted table is still 12% light at the slow corner
   * - hold, shift-mode port budgets
     - +0.2 ps in sign-off, +0.048 ns in the flow
     - met in both L33 and N11 sign-off runs (lane +0.042 ns in the flow, node +0.022 ns)
     - port budgets measured on the routed or extracted tree in every stage
   * - slew and capacitance
     - lane 6 pins, top 4 slew and 9 capacitance (N9)
     - lane 4 slew pins and one SRAM data pin at typical; top 6 slew and 2 capacitance
     - electrical margin in the repair stage; the long crossbar nets at the top still end over the limit
   * - antennas
     - lane 5 nets, top 15
     - none at either level
     - antenna rounds on the final routes, diodes legalized under the padding rule, congested guides written again
   * - clock trunks below Metal4
     - lane 78 segments, top 343
     - lane 2 (40 um of Metal3), top 79
     - trunks routed first and alone with Metal1 to Metal3 closed outside their pins and Metal4 over the macros,
       then fixed; a trunk net that this route leaves in a violation goes to the full route with the rest
   * - port-register clock window
     - 3.18 to 4.22 ns
     - 4.411 to 4.855 ns with delay stages (N11), which failed sign-off's port-skew and clock-slew rules; taken out
     - needs the whole tree built later with less spread (the plan, Clock tree); the check fails outside 4.4 to
       4.85 ns
   * - flat shift-mode reset
     - -2.353 ns
     - +1.557 ns
     - the bound written into the interface specification (8.51 ns, 4.0 top and 4.5 lane); a reset tree in bands
   * - lane TopMetal1 straps
     - 1.64 um, single-cut columns at the top
     - 2.0 um; node DRC and IR pass in N11's run (IR 0.217% at the top)
     - the top's grid lands ordinary arrays; the lane was a black box in N11's DRC, so the straps themselves were
       judged in the lane's own DRC only
   * - node DRC
     - never judged
     - judged alone on N10 (1 h 14 min, 10.6 GB); passes in N11's whole run
     - the lane is a black box once its own run passes DRC and LVS on the same GDS
   * - node LVS, levels, faults
     - LVS error, levels and three faults open
     - LVS passes; levels open until the lane passes its own run; one fault entry cannot show
     - follows the lane
   * - legalization moves in the repair stage
     - 119.5 um
     - 47.0 um at most (a tie cell), 31.1 um in L32
     - the clock tree's cells locked during the repair stage's legalization
