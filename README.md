# finlay-adn: fiber-ring add-drop node

This repository holds the add-drop node of the DAS remote-unit chip, in IHP SG13G2 at 117.5 MHz (8.51 ns). The node
sits on a dual counter-rotating fiber ring with two lanes each way. On each lane it drops IQ samples to eight downlink
carrier ports, inserts gain-scaled samples from eight uplink carrier ports, checks and regenerates the frame CRC, and
delays the lane so that the ring round trip meets its target. It is built as a lane partition (`lane`), placed four
times, and a top level (`node`) with the crossbars, the uplink alignment buffer, the equalization controller and the
configuration registers. It uses 14 SRAMs: per lane one 256x16 slot map and two 512x64 delay-line banks, and two
256x64 alignment-buffer banks in the top.

![node of the repaired RTL with the antenna diodes after routing and the stages on the routed database, run N25, with the power grid hidden](runs/images/node_route_N25_small.png)

![lane of the repaired RTL with the antenna diodes after routing, run L41](runs/images/lane_route_L41_small.png)

The power grid of run N18, the top of release 1.0, is drawn alone in runs/images/node_grid_N18.png.

Release 1.1 is commit 168fdc7, the lane of run L39b and the top of run N20. One `make signoff` at that commit, from an
empty build folder in a fresh clone with nothing else running, built both levels in 4 hours 34 minutes and repeated
L39b and N20 bit for bit (release rebuild R3, in runs, Release rebuild). It gave SIGNOFF PASS at the lane (setup
+0.066 ns, hold +0.057 ns, IR drop 0.207%) and at the top (setup +0.106 ns, hold +0.043 ns, port skew 0.282 ns, IR
drop 0.382%, DRC and LVS with the lanes as black boxes), the own checks passed, 13 of 13, and `signoff run
--release` passed at both levels. The hand-off views (`make handoff`) were written from that build. At a release the
sign-off command skips the kit's extra DRC rules on a block of over 10,000 cells, and the top's configuration leaves
them out in every run, because their first deck ran out of memory on the top. No run checks the kit's density rules,
because no metal fill is drawn.

Release 1.1 has five defects, each shown with legal input (design review rows R13 to R17): a withdrawn register
access is acknowledged and its acknowledge answers the next access, a write raised during `rst_reg_n` is done, a
lane's re-arm set goes stale while its `ENABLE` is 0, the registers at the SRAM inputs are cleared asynchronously by
`rst_core_n`, and the carrier read head runs empty under a request pattern within the specification's limit. The RTL
after release 1.1 repairs them and also clears a counter on a read (row R12). Each repair has a bench case that fails
before it and passes after it, and the macro-input check fails before the repair (runs, RTL repairs). This RTL is laid
out as a full implementation of both levels:

- The lane, run L40b, gets SIGNOFF PASS (31 passed: setup +0.028 ns, hold +0.059 ns, port skew 0.110 ns, IR drop
  0.187%), with the locked limits compared and its figures recorded, and its own checks pass.
- The top, run N23 on L40b's views, gets SIGNOFF PASS (31 passed, setup +0.097 ns, hold +0.044 ns, port skew
  0.225 ns, IR drop 0.339%; figures recorded), and `signoff run --release` passes at both levels (lane 31 passed
  in run L40b, top 32 passed). N23 is run N22's routed database with one more stage, which gives a stronger driver
  to each leaf of the clock tree whose slew at its register or clock-gate clock pins is over the slow-corner target on
  the extracted wires (runs, RTL repairs).
- The project's own checks pass on N23 and L40b, 15 of 15: macro inputs, manufacturability and TopMetal2 spacing at
  both levels, clock insertion at both levels (N23's latest sink at 4.984 ns with derate against the 5.1 ns cap, the
  ring and carrier port registers at 4.505 to 4.744 ns, inside the plan window), flat timing in both modes at both
  corners, the scan shift through every chain at both levels, and the four-state reset simulation. Each was run on
  its own; `make signoff` as one command was not run on these builds. `make handoff` writes every hand-off view from
  them and its manufacturability reports pass, and the pin tables written from its abstracts equal release 1.1's. The two GDS antenna
  checks added since were not run on N23 or L40b.
- The repaired RTL is not yet a release: the integration notes still describe release 1.1, and no rebuild from an
  empty build folder has been made of L40b and N23. Release 1.1 stays the release.

Antennas: a rebuild of commit c3b6f77 (the flow of L40b and N23), measured outside this repository on the top's GDS
with each diode counted only from the metal layer that joins it to the gate, had 14 inputs of `u_lane3` over the
antenna ratio of 200, the worst at 1526 on Metal5. The sign-off command's antenna check reads the LEF views only and
does not see them, so N23 stands with these antenna misses. The flow now puts a diode beside each gate across a block
edge (the plan, Antenna diodes), and the project's GDS antenna check runs the kit's deck, made strict in that way, on
each level's GDS (runs, Antenna diodes):

- Lane run L41, the first with the diodes, gets SIGNOFF PASS (31 passed: setup +0.055 ns, hold +0.059 ns, port skew
  0.090 ns, IR drop 0.189%; figures recorded), passes the GDS antenna check with no gate over the ratio, and passes
  its other own checks.
- The top with the diodes, run N24 on L41's views, passes the GDS antenna check but fails sign-off on one register
  clock pin (172.56 ps of slew at the typical corner, against 150 ps), and its manufacturability check on two
  trunk segments on Metal3. Its final stage also listed 36 gates across a block edge with no diode within 40 um,
  most of them repeaters and hold buffers that the repair rounds added after the diodes went in.
- Run N25 continues N24 from the detour stage with three more stages in the flow: the leaf sizing stage gives such
  a register clock pin a buffer of its own, a stage gives a diode to each gate across an edge that the later stages
  left without one, and a stage routes again each trunk net left below Metal4. N25 gets SIGNOFF PASS (31 passed:
  setup +0.210 ns, hold +0.011 ns, port skew 0.266 ns, IR drop 0.383%; figures recorded). Its GDS antenna check
  passes with 2 gates at a ratio of 200.0, within the 220 that may stand, and none above (c3b6f77's rebuild: 14
  nets, worst 1526). All 17 own checks pass on L41 and N25. Still, 25 hold buffers on the top's input port nets
  have their diode 40.5 to 98.5 um away, because the rows along the port edges are over 90% full.

The counter change was first made as an ECO on release 1.1's routed databases, with spare cells (runs, Counter
change). Its stages (flow/change.mk, the flow/eco_* and flow/spares.py scripts, the patches in eco/ and
signoff/*_eco*.toml) are outside the build and CI now, and they run at commit 28c412a.

Release 1.0 was commit 3474dff (lane L37, top N18, release rebuild R2). Its ring and carrier port registers arrived at
3.350 to 4.010 ns, outside the plan's window, and its figures stay in the run records.

## Targets and results

Figures come from the runs named (runs/runs.rst), at the commit that records them. The lane's figures are those of
L41 and the top's those of N25 (on N24's placement, tree and routes), both on the repaired RTL with the antenna
diodes. Timing is at the slow corner
(1.08 V, 125 C) with 5% derate and 250 ps setup uncertainty. Figures after the clock tree rest on propagated clocks and
estimated parasitics unless they say extracted; at the top they rest on the lane's timing view and are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, lane | 8.51 ns | +0.020 ns on the global routes, -1.187 ns extracted before the first repair round, -0.132 ns before the second and +0.055 ns after it; in the sign-off run setup +0.055 ns and hold +0.059 ns | L41 |
| core clock, top, lanes timed through their Liberty view | as above | WNS +0.214 ns after the tree and -0.528 ns on the global routes, -1.201 ns extracted before the first repair round, -0.042 ns before the second, +0.190 ns after the detour stage (N24) and +0.210 ns at the final stage; in the sign-off run setup +0.210 ns and hold +0.011 ns | N24, N25 |
| ring throughput | 30,000 Mb/s in all, 7,520 Mb/s on the slowest lane | 30,082 and 7,520 Mb/s | bench run workload |
| lane-in to lane-out latency at D = 0 | 10 cycles or fewer | 8 cycles | bench run delay |
| cells per lane at synthesis | about 17,000, GAIN_WIDTH 8 to 16 | 17,565 with GAIN_WIDTH 12 | L40b, L41 |
| top's own cells at synthesis | about 14,000 | 37,272 (about 28,700 without buffers and ties) | N2 |
| SRAM macros | 14 | 14 | L41, N25 |
| partition starting utilization | 52% | 51.7% at the floorplan | L22 |
| outline | 3:1 rectangle, partitions in a row along the north edge | 4,360.8 x 1,455.3 um (2.997:1 on the row grid), lanes 1,020.0 x 861.84 um | N6 |
| plain channels between partitions | 40 um at most | 38.4 um | N6 |
| scan chains | 600 flops at most | lane 4 chains of 493 to 494; top 12 chains of up to 523, and the lanes' 16 | L22, N6 |
| setup and hold uncertainty | 250 ps and 50 ps, hold also at the fast corner | in the SDC of both levels; hold repaired at both corners after the tree | L22, N6 |
| global routing | no overflow before detailed routing | lane none after the global route with Metal3 reduced by 0.35 (330 tracks with 0.5 in L40a); top none | L41, N24 |
| detailed routing | no violation | lane none after detailed routing; top none after the repair rounds and each stage after them; none in the sign-off runs' router check on the final databases | L41, N25 |
| clock insertion delay | 5.1 ns at most; ring and carrier port registers at 4.4 to 4.85 ns (the plan, Clock tree) | 4.967 ns with derate (4.731 ns without) at the latest sink, flat through the L41 lanes with extracted parasitics; ring and carrier port registers at 4.492 to 4.731 ns without derate, inside the window | N25 |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.189% on VDD (2.27 mV) at 39.4 mW of workload power; top 0.383% on VDD (4.60 mV) at 191.4 mW | L41, N25 |
| manufacturability report | trunks on Metal4 and above, no shape on reserved Metal4 tracks | lane (L41): passes, no shape on reserved tracks, every trunk on Metal4 (5,894 um) and Metal5 (12,808 um) with only pin stubs below; node (N25): passes, no shape on reserved tracks, every top trunk on Metal4 (28,156 um), Metal5 (66,482 um) and TopMetal1 (343 um) with only pin stubs below, the lanes clean | L41, N25 |

The top came out at about twice its planned size, so the node is about 107,500 cells at synthesis rather than the
planned 82,000 (the plan, Plan estimates).

## Status

Done: the specification (doc/), the reference model, the RTL of both levels with the repairs after release 1.1, the
testbenches (fifteen items at the lane and sixteen at the node, twelve runs at each level, with a long run of the
equalizer's return timeout outside the sign-off set, and a lane bench on the lane's own pins that checks the
configuration handshake timing; mutants 30 of 30 over all modules and 18 of 20 in control logic at the node, whose two
survivors (102 and 109) are covered by formal proofs in tests/formal, and 96.7% of all and 100% of control by the lane's
own bench; coverage 99.2% of lines and 99.1% of branches at the node, 99.7% and 99.6% at the lane), the constraints of
both modes at both levels, the flow of both levels from synthesis to GDS with the clock trunks routed first, a reset
tree at each level, two repair rounds after detailed routing with the trunks held, the clock tree built to the plan's
port-register window at both levels, release 1.1 (L39b and N20) with its hand-off views, both levels of the repaired
RTL (L40b and N23) signed off, the same with a diode beside each gate across a block edge (L41 and N25) signed off, and the project's own sign-off scripts, each seen to fail on a planted bad input.

Open: signoff/pending is empty. The repaired RTL is not yet a release (above), and L41 and N25, the build with the antenna diodes, were not made by one `make` from an empty build folder (N25 reran the top from its leaf sizing stage on N24's database); N23 and release 1.1 stand without the diodes (above, and the integration notes, Antennas). The top's DRC has still not been run with the kit's extra rules. An SRAM access in the cycle of an assertion of
`rst_core_n` can store a wrong entry, because the constraints bound the assertion only by a maximum delay and do not
order it against the SRAM input registers; the Interface specification, Resets, states this limit and asks software
to write the slot map again after that reset.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS from it counts
as signed off. It also uses OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with pytest and NumPy, ABC (`yosys-abc`), GNU patch, the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`, read in place.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off function checks of both levels (mutants at the node), the macro-input check, coverage, the lane flow through placement, the early sign-off runs of both levels, the floorplan check and the pin tables; the last line gives the totals |
| `make lane` | the lane to GDS (synthesis, floorplan, power grid, placement, clock tree, global and detailed routing, the repair stage after routing, final views), in build/lane |
| `make lane-abstract` | the lane's LEF and one Liberty view per corner, each written in a session of its own from the routed lane; `LANE_SOURCE=4_place` or `5_cts` writes them from an earlier lane stage |
| `make node` | the top to GDS, in build/node, after the lane and its views |
| `make signoff` | both levels to GDS, then the sign-off command at both levels and the project's own checks; the last line gives the totals |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, routed databases), a manifest and the manufacturability reports, in build/handoff; it fails while a manufacturability report fails |
| `make checks` | the project's own checks: registers at SRAM inputs, manufacturability report, TopMetal2 spacing, antenna ratios on the GDS, clock insertion, flat timing |
| `make scan-shift-lane`, `make scan-shift-node`, `make four-state` | the scan shift simulation through every chain, and the four-state reset simulation |
| `python3 model/make_cases.py` | rewrites the model case in tests/cases/model |

Each flow stage writes a database under build/ and is redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; node_pkg.sv holds GAIN_WIDTH and the scan chain counts |
| eco/ | the counter ECO's patches on release 1.1, which run at commit 28c412a and are outside the build |
| designs/ | the lane's design description, and those of the counter ECO's levels (outside the build) |
| tb/ | the self-checking testbenches of the node and of the lane on its own pins |
| model/ | the Python reference model and its tests |
| tests/cases/ | test inputs written by the project (the model case) |
| tests/faults/ | deliberate faults for the sign-off fault check |
| tests/scan/, tests/four_state/ | the benches of the scan shift and four-state simulations |
| scripts/ | the project's own checks |
| flow/ | the flow stages of both levels, pin orders, constraints by mode |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the run table, run records and layout pictures |
