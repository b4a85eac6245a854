import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from node_chains import clock_root, free_scan_ports, is_repeater

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ["RESULT_DIR"], "4_1_global_place.odb"))
block = design.getBlock()
units = block.getDbUnitsPerMicron()

flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]

# scan ports that no partition takes, each scan_in with the scan_out of the same bit
scan_inputs = free_scan_ports(block)
scan_outputs = [name.replace("scan_in", "scan_out") for name in scan_inputs]
if not flops or not scan_inputs:
    raise SystemExit("error: no scan flops, or no scan ports free of the partitions")
unpaired = [name for name in scan_outputs if block.findBTerm(name) is None]
if unpaired:
    raise SystemExit(f"error: scan_in and scan_out do not pair up, no port {unpaired[0]}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# A flop whose output feeds only the data input of one other flop (a synchronizer's first stage, or a shift register
# stage) is followed by that flop in its chain, so the chain adds no load between the two and never ends between them.
successor = {}
for inst in flops:
    net = inst.findITerm("Q").getNet()
    if net is None or net.getBTerms():
        continue
    loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
    if len(loads) == 1 and loads[0].getMTerm().getName() == "D" and loads[0].getInst().findITerm("SCD") is not None:
        successor[inst.getName()] = loads[0].getInst()
predecessor = {inst.getName(): name for name, inst in successor.items()}

# flops by the clock port that reaches them
domains = {clock: [] for clock in os.environ["SCAN_CLOCKS"].split()}
for inst in flops:
    clock = clock_root(inst.findITerm("CLK"))
    if clock not in domains:
        raise SystemExit(f"error: {inst.getName()} is clocked from {clock}, which SCAN_CLOCKS does not list")
    domains[clock].append(inst)

# Every clock but the first takes its chains from the last scan ports, because the top's SDC times the last chain on
# clk_reg. The first clock takes the ports that are left.
clocks = list(domains)
ports = {}
remaining = list(zip(scan_inputs, scan_outputs))
for clock in reversed(clocks[1:]):
    count = math.ceil(len(domains[clock]) / int(os.environ["SCAN_CHAIN_LENGTH"]))
    ports[clock] = remaining[len(remaining) - count:]
    remaining = remaining[:len(remaining) - count]
ports[clocks[0]] = remaining
if any(domains[clock] and not ports[clock] for clock in clocks):
    raise SystemExit(f"error: {len(scan_inputs)} scan ports are too few for one chain on each clock")

strip = int(float(os.environ["SCAN_STRIP_UM"]) * units)


def serpentine(unit):
    x, y = centre(unit[0])
    band = y // strip
    return band, x if band % 2 == 0 else -x


def chains_of(members, count):
    names = {inst.getName() for inst in members}
    flop_units = []
    seen = set()
    for inst in members:
        if predecessor.get(inst.getName()) in names:
            continue
        unit = [inst]
        seen.add(inst.getName())
        while unit[-1].getName() in successor and successor[unit[-1].getName()].getName() in names and \
                successor[unit[-1].getName()].getName() not in seen:
            unit.append(successor[unit[-1].getName()])
            seen.add(unit[-1].getName())
        flop_units.append(unit)
    for inst in members:
        if inst.getName() not in seen:
            flop_units.append([inst])
            seen.add(inst.getName())

    # serpentine order over strips of the core, then cut into equal chains at unit boundaries
    flop_units.sort(key=serpentine)
    target = len(members) / count
    chains = [[]]
    stitched = 0
    for unit in flop_units:
        if stitched + len(unit) / 2 > target * len(chains) and len(chains) < count:
            chains.append([])
        chains[-1].extend(unit)
        stitched += len(unit)
    return chains


def output_net(inst):
    q = inst.findITerm("Q")
    if q.getNet() is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}")
        q.connect(net)
    return q.getNet()


# At the top the ports were buffered before the chains existed, so a free scan port has no buffer of its own, and six
# of them met a flop or its logic directly (run N12). There a port buffer goes in beside the port.
port_buffer = os.environ.get("SCAN_PORT_BUFFER", "")


def add_port_buffer(bterm, input_net, output_net):
    master = block.getDataBase().findMaster(port_buffer)
    buffer = odb.dbInst_create(block, master, f"scan_port_{bterm.getName().replace('[', '_').replace(']', '')}")
    box = bterm.getBBox()
    buffer.setLocation(min(max(box.xMin(), block.getCoreArea().xMin()), block.getCoreArea().xMax() - master.getWidth()),
                       min(max(box.yMin(), block.getCoreArea().yMin()), block.getCoreArea().yMax() - master.getHeight()))
    buffer.setPlacementStatus("PLACED")
    [pin for pin in buffer.getITerms() if pin.isInputSignal()][0].connect(input_net)
    [pin for pin in buffer.getITerms() if pin.isOutputSignal()][0].connect(output_net)
    return buffer


def input_net(name):
    bterm = block.findBTerm(name)
    if bterm.getNet() is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    net = bterm.getNet()
    loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
    if len(loads) == 1 and is_repeater(loads[0].getInst()):
        buffer = loads[0].getInst()
        output = [pin for pin in buffer.getITerms() if pin.isOutputSignal()][0]
        if output.getNet() is None:
            output.connect(odb.dbNet_create(block, f"{buffer.getName()}_out"))
        net = output.getNet()
    elif not loads and port_buffer:
        chain_net = odb.dbNet_create(block, f"{name.replace('[', '_').replace(']', '')}_buffered")
        add_port_buffer(bterm, net, chain_net)
        net = chain_net
    return net


def drive_output(name, net):
    # the tie cell behind the port, through its port buffer if it has one, gives way to the chain's last flop
    bterm = block.findBTerm(name)
    sink = None
    port_net = bterm.getNet()
    while port_net is not None:
        drivers = [pin for pin in port_net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            break
        inst = drivers[0].getInst()
        if is_repeater(inst):
            sink = [pin for pin in inst.getITerms() if pin.isInputSignal()][0]
            port_net = sink.getNet()
            continue
        if inst.getMaster().getName() not in ("sg13g2_tielo", "sg13g2_tiehi"):
            raise SystemExit(f"error: {name} is driven by {inst.getName()}, not by a tie cell")
        odb.dbInst_destroy(inst)
        break
    if sink is None and port_buffer:
        old = bterm.getNet()
        bterm.disconnect()
        port_net = odb.dbNet_create(block, f"{name.replace('[', '_').replace(']', '')}_buffered")
        bterm.connect(port_net)
        add_port_buffer(bterm, net, port_net)
    elif sink is None:
        old = bterm.getNet()
        bterm.disconnect()
        bterm.connect(net)
    else:
        old = sink.getNet()
        sink.disconnect()
        sink.connect(net)
    if old is not None and not old.getITerms() and not old.getBTerms():
        odb.dbNet_destroy(old)


longest = 0
report = []
for clock in clocks:
    if not domains[clock]:
        continue
    chains = chains_of(domains[clock], len(ports[clock]))
    for chain, (scan_in, scan_out) in zip(chains, ports[clock]):
        chain[0].findITerm("SCD").connect(input_net(scan_in))
        for previous, inst in zip(chain, chain[1:]):
            inst.findITerm("SCD").connect(output_net(previous))
        drive_output(scan_out, output_net(chain[-1]))
        length = 0
        for previous, inst in zip(chain, chain[1:]):
            (x1, y1), (x2, y2) = centre(previous), centre(inst)
            length += abs(x1 - x2) + abs(y1 - y2)
        longest = max(longest, len(chain))
        report.append(f"chain {scan_in} {clock} flops {len(chain)} wire_um {length / units:.0f} "
                      f"first {chain[0].getName()} last {chain[-1].getName()}")
report.append(f"pairs_kept_together {len(successor)}")
report.append(f"longest_chain {longest}")

with open(os.path.join(os.environ["REPORT_DIR"], "4_2_stitch.rpt"), "w") as handle:
    handle.write("\n".join(report) + "\n")

if longest > int(os.environ["SCAN_CHAIN_MAX"]):
    raise SystemExit(f"error: a chain of {longest} flops is longer than {os.environ['SCAN_CHAIN_MAX']}")

design.writeDb(os.path.join(os.environ["RESULT_DIR"], "4_2_stitch.odb"))
