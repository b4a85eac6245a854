# finlay-adn: fiber-ring add-drop node

This repository holds the add-drop node of the DAS remote-unit chip, in IHP SG13G2 at 117.5 MHz (8.51 ns). The node
sits on a dual counter-rotating fiber ring with two lanes each way. On each lane it drops IQ samples to eight downlink
carrier ports, inserts gain-scaled samples from eight uplink carrier ports, checks and regenerates the frame CRC, and
delays the lane so that the ring round trip meets its target. It is built as a lane partition (`lane`), placed four
times, and a top level (`node`) with the crossbars, the uplink alignment buffer, the equalization controller and the
configuration registers. It uses 14 SRAMs: per lane one 256x16 slot map and two 512x64 delay-line banks, and two
256x64 alignment-buffer banks in the top.

![node after routing and the repair rounds, run N20, with the power grid hidden](runs/images/node_route_N20_small.png)

![lane of release 1.1 after routing, run L39b, drawn from the release rebuild R3](runs/images/lane_route_L39b_small.png)

The power grid of run N18, the top of release 1.0, is drawn alone in runs/images/node_grid_N18.png.

Release 1.1 is commit 168fdc7. One `make signoff` at that commit, from an empty build folder in a fresh clone with
nothing else running, built both levels in 4 hours 34 minutes and repeated the lane of run L39b and the top of run N20
bit for bit in their databases (release rebuild R3, in runs, Release rebuild). The commits after 168fdc7 change records
and documents only.

- Signed off: SIGNOFF PASS at the lane (31 passed: setup +0.066 ns, hold +0.057 ns, port skew 0.119 ns, IR drop
  0.207%) and at the top, built on the lane's views (32 passed: setup +0.106 ns, hold +0.043 ns, port skew 0.282 ns,
  clock-pin slew 129.16 ps at the typical corner, IR drop 0.382%, DRC and LVS with the lanes as black boxes), with the
  locked limits compared and both record checks passing. `signoff run --release` then gave SIGNOFF PASS at both
  levels on the same build, with the same figures.
- The project's own checks pass at both levels, 13 of 13, so `make signoff` ended with 15 passed and 0 failed after
  5 hours 41 minutes. The node's clock insertion check, flat through both levels with extracted parasitics, puts every
  ring and carrier port register at 4.528 to 4.736 ns, inside the plan's window of 4.4 to 4.85 ns, and the latest sink
  at 4.973 ns with derate, under the 5.1 ns cap.
- The hand-off views (`make handoff`) were written from that build, and both manufacturability reports pass.

What the release runs leave out is listed in runs, Release rebuild. At a release the sign-off command skips the kit's
extra DRC rules on a block of over 10,000 cells. The lane's plain run in R3 ran them and passed, but the top's
configuration leaves them out in every run, because their first deck ran out of memory on the top, so the top has not
been checked against them. No run checks the kit's density rules, because no metal fill is drawn. The lane's own
testbench does not count at a release, so one mutant of the slot map survives there. A formal proof shows that it
changes nothing at the node (tests/formal).

Release 1.2, the counter change, is in progress and not signed off. It makes a read of a counter clear it in the
cycle in which the value is taken, with the events of that cycle starting the new count (the Interface
specification, Register port; design review row R12), and it puts spare cells at both levels for the next change in
metal only. It is made as an ECO on release 1.1's routed databases: the RTL and bench changes are patches in eco/,
applied to a copy, and the stages in flow/change.mk derive the gate-level change, place it beside the logic that it
joins with no released cell moved, add the spares and route the touched nets, each level with its own sign-off
configuration (signoff/lane_eco.toml, signoff/node_eco.toml) and frozen table. The bench run `polling` fails on
release 1.1's RTL and passes on the changed RTL (runs, Counter change). The change is derived by rectification: the
lane's is 11 cells (its five clear decodes and six AND-OR gates at the low counter bits) and the top's 199 and 52
fanout buffers, each proved equal to the resynthesized RTL's netlist by ABC; the top's also takes 41 buffers on the
long nets of its new gates from a repair stage on the routes. In the working build the changed lane (run E8) routes
clean and passes sign-off (SIGNOFF PASS, lane_eco, setup +0.058 ns). The changed top (run E12), after a repair
stage on its routes that also routes again one spare tie net that the first route left open, passes sign-off
(SIGNOFF PASS, node_eco, setup +0.118 ns, hold +0.042 ns), and every own check passes on the changed views (runs,
Counter change, layout). These are runs of the working build, not a release: release 1.2 still needs one
clean `make signoff` from an empty build folder in a fresh clone, started first in a session because it takes about
7.5 to 8 hours by estimate (runs, Counter change, layout, Run time), then the release runs and the hand-off.

Release 1.0 was commit 3474dff (lane L37, top N18, release rebuild R2). Its ring and carrier port registers arrived at
3.350 to 4.010 ns, outside the plan's window, and its figures stay in the run records.

## Targets and results

Figures come from the runs named (runs/runs.rst), at the commit that records them. The figures of L39b and N20 are
also those of the release rebuild R3, which repeated both runs. Timing is at the slow corner
(1.08 V, 125 C) with 5% derate and 250 ps setup uncertainty. Figures after the clock tree rest on propagated clocks and
estimated parasitics unless they say extracted; at the top they rest on the lane's timing view and are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, lane | 8.51 ns | -0.134 ns on the global routes, -0.602 ns extracted before the first repair round, -0.192 ns before the second and +0.066 ns after it; in the sign-off run setup +0.066 ns and hold +0.057 ns | L39b |
| core clock, top, lanes timed through their Liberty view | as above | WNS +0.154 ns after the tree and +0.242 ns on the global routes, -0.560 ns extracted before the first repair round, +0.046 ns before the second and +0.106 ns after it; in the sign-off run setup +0.106 ns and hold +0.043 ns | N20 |
| ring throughput | 30,000 Mb/s in all, 7,520 Mb/s on the slowest lane | 30,082 and 7,520 Mb/s | bench run workload |
| lane-in to lane-out latency at D = 0 | 10 cycles or fewer | 8 cycles | bench run delay |
| cells per lane at synthesis | about 17,000, GAIN_WIDTH 8 to 16 | 17,548 with GAIN_WIDTH 12 | L17 |
| top's own cells at synthesis | about 14,000 | 37,272 (about 28,700 without buffers and ties) | N2 |
| SRAM macros | 14 | 14 | L39b, N20 |
| partition starting utilization | 52% | 51.7% at the floorplan | L22 |
| outline | 3:1 rectangle, partitions in a row along the north edge | 4,360.8 x 1,455.3 um (2.997:1 on the row grid), lanes 1,020.0 x 861.84 um | N6 |
| plain channels between partitions | 40 um at most | 38.4 um | N6 |
| scan chains | 600 flops at most | lane 4 chains of 493 to 494; top 12 chains of up to 523, and the lanes' 16 | L22, N6 |
| setup and hold uncertainty | 250 ps and 50 ps, hold also at the fast corner | in the SDC of both levels; hold repaired at both corners after the tree | L22, N6 |
| global routing | no overflow before detailed routing | lane 238 tracks over capacity in 196 tiles after the global route, at the corridor mouths, and none in a repeat of that route with Metal3 reduced by 0.35 (runs, Lane congestion); top none | L39b, L39c, N20 |
| detailed routing | no violation | lane 3 after detailed routing, top none; none in the sign-off runs' router check on the final databases | L39b, N20, R3 |
| clock insertion delay | 5.1 ns at most; ring and carrier port registers at 4.4 to 4.85 ns (the plan, Clock tree) | 4.973 ns with derate (4.736 ns without) at the latest sink, flat through the L39b lanes with extracted parasitics; ring and carrier port registers at 4.528 to 4.736 ns without derate, inside the window | N20 |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.207% on VDD (2.48 mV) at 39.6 mW of workload power; top 0.382% on VDD (4.58 mV) at 191.5 mW | R3 |
| manufacturability report | trunks on Metal4 and above, no shape on reserved Metal4 tracks | lane: passes, no shape on reserved tracks, every trunk on Metal4 (6,477 um) and Metal5 (12,734 um) with only pin stubs below; node: passes, no shape on reserved tracks, every top trunk on Metal4 (32,494 um), Metal5 (68,659 um) and TopMetal1 (723 um) with only pin stubs below, the lanes clean | R3 |

The top came out at about twice its planned size, so the node is about 107,500 cells at synthesis rather than the
planned 82,000 (the plan, Plan estimates).

## Status

Done: the specification (doc/), the reference model, the RTL of both levels (frozen), the testbenches (fourteen runs
pass at the lane and fifteen at the node, with a long run of the equalizer's return timeout outside the sign-off set,
and a lane bench on the lane's own pins that checks the configuration handshake timing; mutants 30 of 30 over all
modules and 20 of 20 in control logic at the lane, 29 of 30 by the node's bench alone, whose survivor is proved to
change nothing at the node; 30 of 30 and 17 of 20 at the node, whose three survivors are proved equivalent; coverage
99.2% of lines and 99.1% of branches at the node, 99.7% and 99.6% at the lane), the constraints of both modes at both
levels, the flow of both levels from synthesis to GDS with the clock trunks routed first, a reset tree at each level,
two repair rounds after detailed routing with the trunks held, the clock tree built to the plan's port-register
window at both levels, the lane (L39b) and the top (N20) signed off and released as release 1.1, the hand-off views
(`make handoff`), and the project's own sign-off scripts, each seen to fail on a planted bad input.

The hand-off views of release 1.1 were written from the release rebuild R3 (`make handoff`), with both
manufacturability reports passing.

Open: nothing in signoff/pending for release 1.1. The installed command reads one list, so bench misses would go
there too. The counter change of release 1.2 is open: no clean `make signoff` has been run on its stages, so neither level has
had `signoff run --release` and no hand-off views of it exist. Its spare cells are counted apart from the design's
cells: 612 in each lane (2,448 in the four) and 2,803 at the top, in runs E8 and E12 (the plan, Spare cells); 30 of
each lane's 64 spare flops find no site beside their group. The top's DRC has still not been run with the kit's extra rules.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS from it counts
as signed off. It also uses OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with pytest and NumPy, ABC (`yosys-abc`), GNU patch, the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`, read in place.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off function checks and coverage of both levels, the changed levels' bench runs, the lane flow through placement, the early sign-off runs of both levels and the floorplan check; the last line gives the totals |
| `make lane` | the lane to GDS (synthesis, floorplan, power grid, placement, clock tree, global and detailed routing, the repair stage after routing, final views), in build/lane |
| `make lane-abstract` | the lane's LEF and one Liberty view per corner, each written in a session of its own from the routed lane; `LANE_SOURCE=4_place` or `5_cts` writes them from an earlier lane stage |
| `make node` | the top to GDS, in build/node, after the lane and its views |
| `make signoff` | release 1.1's flow to GDS at both levels, then the counter change on it, then the release-base comparison, the sign-off command on the changed levels and the project's own checks on their views; the last line gives the totals |
| `make eco-sources` | the RTL, benches, model and tests with the patches of eco/ applied, in build/eco/src |
| `make lane-eco`, `make lane-eco-views`, `make node-eco` | the counter change on the released lane, the changed lane's views, and the change on the released top, in build/lane_eco and build/node_eco |
| `make release-base` | compares the released databases, netlists and lane views in build/ with those of the release rebuild R3 |
| `make eco-frozen-tables` | rewrites the frozen tables of the changed levels from the cells that the change removes |
| `make handoff-eco` | the hand-off views of the changed levels |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, routed databases), a manifest and the manufacturability reports, in build/handoff; it fails while a manufacturability report fails |
| `make checks` | the project's own layout checks: manufacturability report, TopMetal2 spacing, clock insertion, flat timing |
| `make scan-shift-lane`, `make scan-shift-node`, `make four-state` | the scan shift simulation through every chain, and the four-state reset simulation |
| `python3 model/make_cases.py` | rewrites the model case in tests/cases/model |

Each flow stage writes a database under build/ and is redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; node_pkg.sv holds GAIN_WIDTH and the scan chain counts (release 1.1) |
| eco/ | the counter change's patches to the RTL, benches and model |
| designs/ | the lane's design description, and those of the changed levels |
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
