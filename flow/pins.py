import bisect
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ["RESULT_DIR"], "2_2_macros.odb"))
block = design.getBlock()
db_tech = block.getDb().getTech()
die = block.getDieArea()
units = block.getDbUnitsPerMicron()
reserved_pitch = int(round(2.4 * units))
pin_length = int(round(0.8 * units))
edge_margin = 5 * units

# edge: preferred direction of its layers, and whether spans run along x
edges = {"north": ("VERTICAL", True), "south": ("VERTICAL", True), "west": ("HORIZONTAL", False),
         "east": ("HORIZONTAL", False)}


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


# groups keep the order of the file, lines with the same edge, layer and span join one group
groups = {}
with open(os.environ["PIN_ORDER"]) as handle:
    for line in handle:
        fields = line.split("#")[0].split()
        if not fields:
            continue
        # the span's reference is the die where the line names none
        if re.fullmatch(r"[\d.]+", fields[2]):
            fields.insert(2, "die")
        edge, layer, reference, start, end = fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])
        if edge not in edges:
            raise SystemExit(f"error: {edge} is not an edge")
        names = [pin for field in fields[5:] for pin in expand(field)]
        groups.setdefault((edge, layer, reference, start, end), []).extend(names)


def legal_positions(layer, along_x):
    grid = block.findTrackGrid(layer)
    if along_x:
        positions = sorted(set(grid.getGridX()))
        low, high = die.xMin(), die.xMax()
    else:
        positions = sorted(set(grid.getGridY()))
        low, high = die.yMin(), die.yMax()
    if layer.getName() == "Metal4":
        positions = [x for x in positions if (x - die.xMin()) % reserved_pitch != 0]
    return [p for p in positions if low + edge_margin <= p <= high - edge_margin]


def extent(reference, along_x):
    if reference == "die":
        box = die
    else:
        inst = block.findInst(reference)
        if inst is None:
            raise SystemExit(f"error: the pin order names {reference}, which is not an instance")
        box = inst.getBBox()
    return (box.xMin(), box.xMax()) if along_x else (box.yMin(), box.yMax())


def pin_box(edge, position, half_width):
    if edge == "north":
        return position - half_width, die.yMax() - pin_length, position + half_width, die.yMax()
    if edge == "south":
        return position - half_width, die.yMin(), position + half_width, die.yMin() + pin_length
    if edge == "west":
        return die.xMin(), position - half_width, die.xMin() + pin_length, position + half_width
    return die.xMax() - pin_length, position - half_width, die.xMax(), position + half_width


# a track takes one pin on each edge, or one on the whole block
scope = os.environ["PIN_TRACK_SCOPE"]
if scope not in ("edge", "block"):
    raise SystemExit(f"error: PIN_TRACK_SCOPE is {scope}, not edge or block")
used = set()
placed = []
for (edge, layer_name, reference, start, end), names in groups.items():
    owner = edge if scope == "edge" else "block"
    direction, along_x = edges[edge]
    layer = db_tech.findLayer(layer_name)
    if layer is None or layer.getDirection() != direction:
        raise SystemExit(f"error: {layer_name} is not a {direction.lower()} routing layer for the {edge} edge")
    positions = [p for p in legal_positions(layer, along_x) if (owner, layer_name, p) not in used]
    low, high = extent(reference, along_x)
    left = low + start * (high - low)
    span = (end - start) * (high - low)
    half_width = layer.getWidth() // 2
    previous = -1
    for index, name in enumerate(names):
        bterm = block.findBTerm(name)
        if bterm is None:
            raise SystemExit(f"error: the pin order names {name}, which is not a port of {block.getName()}")
        if bterm.getBPins():
            raise SystemExit(f"error: {name} appears twice in the pin order")
        target = left + span / 2 if len(names) == 1 else left + span * (index + 0.5) / len(names)
        choice = max(bisect.bisect_left(positions, target), previous + 1)
        if choice - 1 > previous and (choice == len(positions) or
                                      target - positions[choice - 1] < positions[choice] - target):
            choice -= 1
        if choice >= len(positions):
            raise SystemExit(f"error: no free {layer_name} track left for {name}")
        previous = choice
        position = positions[choice]
        used.add((owner, layer_name, position))
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, *pin_box(edge, position, half_width))
        bpin.setPlacementStatus("FIRM")
        placed.append((name, edge, layer_name, position / units))

missing = [bterm.getName() for bterm in block.getBTerms()
           if not bterm.getBPins() and bterm.getSigType() not in ("POWER", "GROUND")]
if missing:
    raise SystemExit(f"error: the pin order leaves out {len(missing)} ports, first {missing[:8]}")

with open(os.path.join(os.environ["REPORT_DIR"], "2_3_pins.rpt"), "w") as report:
    for name, edge, layer_name, position in placed:
        report.write(f"{name} {edge} {layer_name} {position:.2f}\n")
print(f"placed {len(placed)} pins")

design.writeDb(os.path.join(os.environ["RESULT_DIR"], "2_3_pins.odb"))
