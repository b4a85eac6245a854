import argparse
import math
import os
import sys

import odb

STUB_GROWTH_UM = 2.0
RESERVED_EVERY = 5
METAL4_PITCH_UM = 0.48
METAL4_OFFSET_UM = 0.0
TRUNK_FLOOR = 4
SHOWN = 20
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP")

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("--partition", action="append", default=[], metavar="MASTER=DB")
parser.add_argument("--clock-pin", default="clk_core")
parser.add_argument("--trunk-layers", default="Metal4 Metal5")
parser.add_argument("--partition-trunk-layers", default="Metal4 Metal5")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit(f"error: {path} is missing or empty")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        raise SystemExit(f"error: cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"error: {path} holds no block")
    return chip.getBlock()


def layer(block, name):
    found = block.getDb().getTech().findLayer(name)
    if found is None:
        raise SystemExit(f"error: the technology of {block.getName()} has no layer {name}")
    return found


def orient_point(orient, x, y):
    return {
        "R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
        "MY": (-x, y), "MX": (x, -y), "MXR90": (y, x), "MYR90": (-y, -x),
    }[orient]


def place(rect, orient, origin):
    x1, y1 = orient_point(orient, rect[0], rect[1])
    x2, y2 = orient_point(orient, rect[2], rect[3])
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def inst_place(inst, rect):
    return place(rect, str(inst.getOrient()), tuple(inst.getOrigin()))


def via_boxes(via, x, y):
    return [(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer().getType() == "ROUTING"]


# routed shapes of a net as (layer, rect, is_via), each via split into its metal boxes
def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                point = shape.point
                for metal, rect in via_boxes(via, point.x(), point.y()):
                    shapes.append((metal, rect, True))
            else:
                shapes.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), False))
    return shapes


def master_shapes(master, metal):
    rects = []
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() == metal:
                    rects.append((f"pin {mterm.getName()}", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for box in master.getObstructions():
        if box.getTechLayer() == metal:
            rects.append(("obstruction", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return rects


# Metal4 shapes that the block adds, and the kit macros' own shapes apart, both as (owner, rect)
def metal4_shapes(block, partitions):
    metal4 = layer(block, "Metal4")
    added = []
    kit = []
    for net in block.getNets():
        for metal, rect, is_via in wire_shapes(net):
            if metal == metal4:
                added.append((f"{'via' if is_via else 'wire'} {net.getName()}", rect))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    added.extend((f"grid via {net.getName()} {via.getName()}", rect)
                                 for metal, rect in via_boxes(via, x, y) if metal == metal4)
                elif box.getTechLayer() == metal4:
                    added.append((f"grid {net.getName()}", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == metal4:
                    added.append((f"pin {bterm.getName()}", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for fill in block.getFills():
        if fill.getTechLayer() == metal4:
            rect = fill.getRect()
            added.append(("fill", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))

    by_master = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.getName() in partitions:
            inner_added, inner_kit = partitions[master.getName()]["shapes"]
            added.extend((f"{name}/{owner}", inst_place(inst, rect)) for owner, rect in inner_added)
            kit.extend((f"{name}/{owner}", inst_place(inst, rect)) for owner, rect in inner_kit)
            continue
        if master.getName() not in by_master:
            by_master[master.getName()] = master_shapes(master, metal4)
        placed = [(f"{name} {owner}", inst_place(inst, rect)) for owner, rect in by_master[master.getName()]]
        (kit if master.isBlock() else added).extend(placed)
    return added, kit


def on_reserved(rects, half_width, pitch, die):
    offenders = []
    for owner, (x1, y1, x2, y2) in rects:
        low = max(math.floor((x1 - die[0] - half_width) / pitch) + 1, 0)
        high = min(math.ceil((x2 - die[0] + half_width) / pitch) - 1, (die[2] - die[0]) // pitch)
        if low <= high:
            offenders.append((owner, (x1, y1, x2, y2), die[0] + low * pitch))
    return offenders


def classify(master):
    if master.isBlock():
        return "sink"
    inputs = [m for m in master.getMTerms() if m.getIoType() == "INPUT" and m.getSigType() not in ("POWER", "GROUND")]
    outputs = [m for m in master.getMTerms() if m.getIoType() == "OUTPUT"]
    if master.findMTerm("GCLK") is not None:
        return "gate"
    if len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    return "sink"


# A net is a trunk net when its loads are buffers and inverters only, or when it reaches a partition's clock pin.
# Any other net of the tree is a leaf net, and the tree is followed through buffers and clock gates. An antenna diode
# on a net is no load here: it would make a trunk net with a diode a leaf net, whose wire is not judged.
def clock_nets(block, clock_pin, partitions):
    bterm = block.findBTerm(clock_pin)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"error: {block.getName()} has no connected pin {clock_pin}")
    kinds = {}
    trunk, leaf, partition_pins = [], [], []
    pending = [bterm.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = [iterm for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        reaches_partition = False
        only_buffers = bool(loads)
        for iterm in loads:
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName() in partitions:
                reaches_partition = True
                partition_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                continue
            kind = kinds.setdefault(master.getName(), classify(master))
            if kind == "buffer":
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                if output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                only_buffers = False
                if kind == "gate":
                    output = inst.findITerm("GCLK")
                    if output.getNet() is not None:
                        pending.append(output.getNet())
        (trunk if reaches_partition or only_buffers else leaf).append(net)
    return trunk, leaf, partition_pins


# Wire below the trunk layers is a pin stub when it lies within the outline of a cell or block pin on the net,
# grown by STUB_GROWTH_UM on every side. Vias are never counted.
def trunk_report(block, clock_pin, allowed_names, partitions):
    units = block.getDbUnitsPerMicron()
    allowed = {layer(block, name) for name in allowed_names}
    growth = int(round(STUB_GROWTH_UM * units))
    trunk, leaf, partition_pins = clock_nets(block, clock_pin, partitions)
    lengths, stubs, offenders, unrouted = {}, {}, [], []
    for net in trunk:
        shapes = wire_shapes(net)
        if not shapes:
            unrouted.append(net.getName())
            continue
        outlines = [iterm.getInst().getBBox() for iterm in net.getITerms()]
        outlines += [bterm.getBBox() for bterm in net.getBTerms()]
        outlines = [(box.xMin() - growth, box.yMin() - growth, box.xMax() + growth, box.yMax() + growth)
                    for box in outlines]
        for metal, (x1, y1, x2, y2), is_via in shapes:
            if is_via:
                continue
            length = abs((x2 - x1) - (y2 - y1)) / units
            name = metal.getName()
            if metal in allowed:
                lengths[name] = lengths.get(name, 0.0) + length
                continue
            stub = metal.getRoutingLevel() < TRUNK_FLOOR and any(
                o[0] <= x1 and o[1] <= y1 and x2 <= o[2] and y2 <= o[3] for o in outlines)
            if stub:
                stubs[name] = stubs.get(name, 0.0) + length
            else:
                offenders.append((net.getName(), name, (x1, y1, x2, y2), length))
    return {"trunk": trunk, "leaf": leaf, "partition_pins": partition_pins, "lengths": lengths, "stubs": stubs,
            "offenders": offenders, "unrouted": unrouted}


def routed(block):
    return sum(1 for net in block.getNets() if net.getWire() is not None and not net.isSpecial())


def utilization(block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units ** 2
        if master.isBlock():
            macros += area
        elif master.getType() not in PHYSICAL_TYPES and not master.isFiller():
            cells += area
    free = core.dx() * core.dy() / units ** 2 - macros
    return cells, free


def micron_rect(rect, units):
    return " ".join(f"{value / units:.3f}" for value in rect)


def print_trunk(title, result, allowed_names, units):
    print(f"{title}")
    print(f"  trunk nets {len(result['trunk'])}, leaf nets {len(result['leaf'])}, allowed {' '.join(allowed_names)}")
    print(f"  a pin stub lies below Metal4 within {STUB_GROWTH_UM} um of the outline of a cell or pin on its net")
    names = sorted(set(result["lengths"]) | set(result["stubs"]) |
                   {offender[1] for offender in result["offenders"]})
    print(f"  {'layer':<10} {'length_um':>12} {'stub_um':>10} {'offending_um':>13}")
    for name in names:
        offending = sum(offender[3] for offender in result["offenders"] if offender[1] == name)
        print(f"  {name:<10} {result['lengths'].get(name, 0.0):>12.1f} {result['stubs'].get(name, 0.0):>10.1f} "
              f"{offending:>13.1f}")
    if result["partition_pins"]:
        print(f"  partition clock pins reached: {' '.join(sorted(result['partition_pins']))}")
    for net, name, rect, length in result["offenders"][:SHOWN]:
        print(f"  offender {net} {name} {length:.2f} um at {micron_rect(rect, units)}")


# databases
block = read_block(arguments.db)
units = block.getDbUnitsPerMicron()
level = block.getName()
print(f"manufacturability report of {level} from {arguments.db}")

partitions = {}
for entry in arguments.partition:
    master_name, _, path = entry.partition("=")
    if not path:
        raise SystemExit(f"error: --partition takes MASTER=DB, not {entry}")
    partitions[master_name] = {"block": read_block(path), "path": path}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() and not master.getName().startswith("RM_IHPSG13") and master.getName() not in partitions:
        raise SystemExit(f"error: {inst.getName()} is a {master.getName()}, and no --partition gives its database")
for master_name, partition in partitions.items():
    inner = partition["block"]
    users = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    if not users:
        raise SystemExit(f"error: {level} has no instance of {master_name}")
    master = users[0].getMaster()
    die = inner.getDieArea()
    if (die.dx(), die.dy()) != (master.getWidth(), master.getHeight()) or inner.getDbUnitsPerMicron() != units:
        raise SystemExit(f"error: {partition['path']} is {die.dx() / units:.2f} by {die.dy() / units:.2f} um, "
                         f"and its master in {level} {master.getWidth() / units:.2f} by "
                         f"{master.getHeight() / units:.2f} um")

# reserved Metal4 tracks
metal4 = layer(block, "Metal4")
pitch = int(round(RESERVED_EVERY * METAL4_PITCH_UM * units))
for checked in [block] + [partition["block"] for partition in partitions.values()]:
    grid = checked.findTrackGrid(layer(checked, "Metal4"))
    patterns = [] if grid is None else [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
    expected = [int(round(METAL4_OFFSET_UM * units)), int(round(METAL4_PITCH_UM * units))]
    misplaced = [pattern for pattern in patterns
                 if (pattern[0] - expected[0]) % expected[1] or pattern[2] != expected[1]]
    if not patterns or misplaced:
        raise SystemExit(f"error: the Metal4 tracks of {checked.getName()} are {patterns}, "
                         f"not offset {METAL4_OFFSET_UM} and pitch {METAL4_PITCH_UM} um")

for master_name, partition in partitions.items():
    partition["shapes"] = metal4_shapes(partition["block"], {})
added, kit = metal4_shapes(block, partitions)
die = block.getDieArea()
die_rect = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
half_width = metal4.getWidth() // 2
offenders = on_reserved(added, half_width, pitch, die_rect)
kit_offenders = on_reserved(kit, half_width, pitch, die_rect)
tracks = (die_rect[2] - die_rect[0]) // pitch + 1

print()
print(f"reserved Metal4 tracks, x = {pitch / units:.2f} n um, wire {2 * half_width / units:.2f} um wide, "
      f"{tracks} tracks")
print(f"  Metal4 shapes that the block adds: {len(added)}")
print(f"  on reserved tracks: {len(offenders)}")
for owner, rect, x in offenders[:SHOWN]:
    print(f"  offender {owner} at {micron_rect(rect, units)} on x = {x / units:.2f}")
print(f"  SRAM interiors on reserved tracks: {len(kit_offenders)} of {len(kit)} kit shapes (kit layout, not judged)")
if not added:
    fail(f"{level}: no Metal4 shape found, so the reserved tracks were not measured")
if offenders:
    fail(f"{level}: {len(offenders)} shapes on reserved Metal4 tracks")

# clock trunks
print()
if routed(block) == 0:
    fail(f"{level}: {arguments.db} has no signal routing, so trunk wire was not measured")
else:
    trunk_layers = arguments.trunk_layers.split()
    result = trunk_report(block, arguments.clock_pin, trunk_layers, partitions)
    print_trunk(f"clock trunk of {level} from {arguments.clock_pin}", result, trunk_layers, units)
    checks = [(level, result)]
    for master_name, partition in partitions.items():
        copies = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == master_name)
        missing = [inst for inst in copies if not any(pin.startswith(inst + "/") for pin in result["partition_pins"])]
        if missing:
            fail(f"{level}: the trunk from {arguments.clock_pin} does not reach {' '.join(missing)}")
        inner = partition["block"]
        if routed(inner) == 0:
            fail(f"{master_name}: {partition['path']} has no signal routing, so its trunk wire was not measured")
            continue
        inner_layers = arguments.partition_trunk_layers.split()
        inner_result = trunk_report(inner, arguments.clock_pin, inner_layers, {})
        print()
        print_trunk(f"clock trunk of {master_name} from {arguments.clock_pin}, in {' '.join(copies)}", inner_result,
                    inner_layers, units)
        checks.append((master_name, inner_result))
    for name, checked in checks:
        if not checked["trunk"]:
            fail(f"{name}: no trunk net, {arguments.clock_pin} drives its leaves directly")
        if checked["unrouted"]:
            fail(f"{name}: {len(checked['unrouted'])} trunk nets have no wire, first {checked['unrouted'][0]}")
        if checked["offenders"]:
            fail(f"{name}: {len(checked['offenders'])} trunk segments off the trunk layers")

# utilization
print()
for name, checked in [(level, block)] + [(master_name, p["block"]) for master_name, p in partitions.items()]:
    cells, free = utilization(checked)
    print(f"utilization of {name}: {cells:.0f} um2 of cells over {free:.0f} um2 of core less macros, "
          f"{100 * cells / free:.1f}%")

print()
if failures:
    print(f"manufacturability {level}: FAIL, {len(failures)} findings")
    sys.exit(1)
print(f"manufacturability {level}: PASS")
