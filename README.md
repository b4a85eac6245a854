# finlay-adn: fiber-ring add-drop node

This repository holds the add-drop node of the DAS remote-unit chip, in IHP SG13G2 at 117.5 MHz (8.51 ns). The node
sits on a dual counter-rotating fiber ring with two lanes each way. On each lane it drops IQ samples to eight downlink
carrier ports, inserts gain-scaled samples from eight uplink carrier ports, checks and regenerates the frame CRC, and
delays the lane so that the ring round trip meets its target. It is built as a lane partition (`lane`), placed four
times, and a top level (`node`) with the crossbars, the uplink alignment buffer, the equalization controller and the
configuration registers. It uses 14 SRAMs: per lane one 256x16 slot map and two 512x64 delay-line banks, and two
256x64 alignment-buffer banks in the top.

![lane after routing and the repair stage, run L31](runs/images/lane_route.png)

The design is not signed off. The RTL is frozen, and so is the outline. Both levels have been taken to GDS with no
router violation. The lane of run L31 routes every crossing through the corridor beside the SRAM banks, and its
whole sign-off run passes routing, DRC and LVS; it gives SIGNOFF FAIL with 22 checks passed, on setup (-0.428 ns), six
slew pins, five antenna nets and two fault entries (runs/signoff-third-pass.rst). The top of run N9, on L31's views,
passed 23 checks in a recorded run that left DRC out; it still held the earlier lane's Metal4 obstructions, which the
flow now refreshes (N10, rebuilt from its floorplan, passes the macro check and has had no other sign-off run). The node's last whole run (N6) left its DRC unjudged. signoff/pending lists every known miss with
its figure.

## Targets and results

Figures come from the runs named (runs/runs.rst), at the commit that records them. Timing is at the slow corner
(1.08 V, 125 C) with 5% derate and 250 ps setup uncertainty. Figures after the clock tree rest on propagated clocks and
estimated parasitics unless they say extracted; at the top they rest on the lane's timing view and are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, lane | 8.51 ns | WNS -0.117 ns placed, +0.091 ns after the tree, -0.387 ns on the global routes, -1.654 ns extracted after detailed routing, -0.411 ns (TNS -1.70 ns) after the repair stage; in the sign-off run setup -0.428 ns (13 endpoints) and hold +0.0002 ns | L31 |
| core clock, top | as above, lanes timed through their Liberty view | WNS +0.530 ns placed, +0.290 ns on the global routes, -0.026 ns extracted after the repair stage (hold +0.046 ns); in the sign-off run setup -0.033 ns (1 endpoint) and hold +0.031 ns | N8, N9 |
| ring throughput | 30,000 Mb/s in all, 7,520 Mb/s on the slowest lane | 30,082 and 7,520 Mb/s | bench run workload |
| lane-in to lane-out latency at D = 0 | 10 cycles or fewer | 8 cycles | bench run delay |
| cells per lane at synthesis | about 17,000, GAIN_WIDTH 8 to 16 | 17,548 with GAIN_WIDTH 12 | L17 |
| top's own cells at synthesis | about 14,000 | 37,272 (about 28,700 without buffers and ties) | N2 |
| SRAM macros | 14 | 14 | L31, N9 |
| partition starting utilization | 52% | 51.7% at the floorplan | L22 |
| outline | 3:1 rectangle, partitions in a row along the north edge | 4,360.8 x 1,455.3 um (2.997:1 on the row grid), lanes 1,020.0 x 861.84 um | N6 |
| plain channels between partitions | 40 um at most | 38.4 um | N6 |
| scan chains | 600 flops at most | lane 4 chains of 493 to 494; top 12 chains of up to 523, and the lanes' 16 | L22, N6 |
| setup and hold uncertainty | 250 ps and 50 ps, hold also at the fast corner | in the SDC of both levels; hold repaired at both corners after the tree | L22, N6 |
| global routing | no overflow before detailed routing | lane 189 tiles at the end of the stage, 3 nets with upright overflow over the banks; top none | L31, N9 |
| detailed routing | no violation | lane 9 after 8 iterations and none after the repair stage; top 9 after 4 iterations and none after the repair stage | L31, N9 |
| clock insertion delay | 5.1 ns at most | 4.749 ns with derate (4.523 ns without) at the latest sink, flat through the L31 lanes; port registers 3.18 to 4.22 ns without derate against the plan's 4.4 to 4.85 ns | N9 |
| static IR drop | 3% per rail (2.0% lane, 1.0% top) | lane 0.11% (1.33 mV) at 39.5 mW of workload power | L31 |
| manufacturability report | trunks on Metal4 and above, no shape on reserved Metal4 tracks | lane: no shape on reserved tracks, 78 clock trunk segments below Metal4 (550 um); node with its lanes: no shape on reserved tracks, 343 trunk segments below Metal4 at the top | L31, N9 |

The top came out at about twice its planned size, so the node is about 107,500 cells at synthesis rather than the
planned 82,000 (the plan, Plan estimates).

## Status

Done: the specification (doc/), the reference model, the RTL of both levels (frozen), the testbench (eleven runs pass
on the RTL; mutants 29 of 30 over all modules and 15 of 20 in control logic at the node, 27 and 17 at the lane;
coverage 98.9% of lines and 98.7% of branches at the node, 99.0% and 98.7% at the lane), the constraints of both modes
at both levels, the flow of both levels through clock tree, global and detailed routing, a repair stage after detailed
routing (timing on extracted parasitics, antennas, fill), extraction and GDS, and the project's own sign-off scripts,
each seen to fail on a planted bad input. Open: the lane's setup after extraction (-0.43 ns) and its last slew and
antenna misses, clock trunk wires below Metal4 at both levels, the plan's port-register clock window, flat shift-mode
timing on the reset path into the lanes, a top rebuilt from its floorplan on the L31 lane, and the node's whole
sign-off run with its DRC on a lane that passes its own. The list of open items is signoff/pending; the installed
command reads one list, so bench misses go there too.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS from it counts
as signed off. It also uses OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`, read in place.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off function checks and coverage of both levels, the lane flow through placement, the early sign-off runs of both levels and the floorplan check; the last line gives the totals |
| `make lane` | the lane to GDS (synthesis, floorplan, power grid, placement, clock tree, global and detailed routing, the repair stage after routing, final views), in build/lane |
| `make lane-abstract` | the lane's LEF and one Liberty view per corner, each written in a session of its own |
| `make node` | the top to GDS, in build/node; run the lane first |
| `make signoff` | both levels to GDS, then the sign-off command at both levels and the project's own checks; the last line gives the totals |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC, routed databases), a manifest and the manufacturability reports, in build/handoff; it fails while a manufacturability report fails |
| `make checks` | the project's own layout checks: manufacturability report, TopMetal2 spacing, clock insertion, flat timing |
| `make scan-shift-lane`, `make scan-shift-node`, `make four-state` | the scan shift simulation through every chain, and the four-state reset simulation |
| `python3 model/make_cases.py` | rewrites the model case in tests/cases/model |

Each flow stage writes a database under build/ and is redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; node_pkg.sv holds GAIN_WIDTH and the scan chain counts |
| tb/ | the self-checking testbench of the node |
| model/ | the Python reference model and its tests |
| tests/cases/ | test inputs written by the project (the model case) |
| tests/faults/ | deliberate faults for the sign-off fault check |
| tests/scan/, tests/four_state/ | the benches of the scan shift and four-state simulations |
| scripts/ | the project's own checks |
| flow/ | the flow stages of both levels, pin orders, constraints by mode |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the run table, run records and layout pictures |
