import json
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_START"])
block = design.getBlock()
db = block.getDb()
design.evalTclString(f"source {os.environ['FLOW_DIR']}/common.tcl")
change = json.load(open(os.environ["ECO_CHANGE"]))
report = open(os.environ["ECO_REPORT"], "w")
prefix = os.environ.get("ECO_PREFIX", "eco_")

design.evalTclString("remove_fillers")
placed_before = {inst.getName(): (inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())
                 for inst in block.getInsts()}
touched = set()


def find_net(kind, name):
    if kind == "new":
        net = block.findNet(name)
    else:
        net = block.findNet(name)
        if net is None:
            bterm = block.findBTerm(name)
            net = bterm.getNet() if bterm is not None else None
    if net is None:
        raise SystemExit(f"error: no net {name}")
    return net


# new nets and cells
for name in change["nets"]:
    if block.findNet(name) is not None:
        raise SystemExit(f"error: {name} already exists")
    odb.dbNet_create(block, name)
new_insts = []
deferred = []
equivalents = change.get("equivalents", {})
for name, cell in sorted(change["cells"].items()):
    master = db.findMaster(cell["master"])
    if master is None:
        raise SystemExit(f"error: no master {cell['master']}")
    inst = odb.dbInst_create(block, master, name)
    new_insts.append(inst)
    for pin, (kind, net_name) in cell["pins"].items():
        if kind == "old" and net_name in equivalents:
            deferred.append((inst, pin, net_name))
            continue
        net = find_net(kind, net_name)
        inst.findITerm(pin).connect(net)
        touched.add(net.getName())

# endpoints move to their new cones
for move in change["moves"]:
    if move["kind"] != "cell":
        raise SystemExit(f"error: the change moves the output port {move['name']}, which this stage does not do")
    inst = block.findInst(move["name"])
    iterm = inst.findITerm(move["pin"])
    old_net = iterm.getNet()
    if old_net is not None:
        touched.add(old_net.getName())
        iterm.disconnect()
    net = find_net(*move["net"])
    iterm.connect(net)
    touched.add(net.getName())

# A new cell starts where its wire length is least with the other pins held: at the median of the ends of the spans
# of the nets that it joins (other new cells at their current targets), so that a cell on one wide net and two
# local ones sits beside the local pins. The legalizer then puts it in free sites nearby.
def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def place_targets():
    position.clear()
    nets_of = {}
    for inst in new_insts:
        nets_of[inst.getName()] = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None
                                   and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
    for _ in range(20):
        for inst in new_insts:
            name = inst.getName()
            ends_x, ends_y, fixed = [], [], 0
            for net in nets_of[name]:
                xs, ys = [], []
                for other in net.getITerms():
                    other_name = other.getInst().getName()
                    if other_name == name:
                        continue
                    if other_name in change["cells"]:
                        if other_name in position:
                            xs.append(position[other_name][0])
                            ys.append(position[other_name][1])
                        continue
                    found, x, y = other.getAvgXY()
                    if found:
                        xs.append(x)
                        ys.append(y)
                        fixed += 1
                for bterm in net.getBTerms():
                    box = bterm.getBBox()
                    xs.append((box.xMin() + box.xMax()) // 2)
                    ys.append((box.yMin() + box.yMax()) // 2)
                    fixed += 1
                if xs:
                    ends_x += [min(xs), max(xs)]
                    ends_y += [min(ys), max(ys)]
            if ends_x:
                position[name] = (median(ends_x), median(ends_y), fixed)


position = {}
place_targets()

# A load on a buffered signal takes the copy whose pins lie nearest to it, so that no new branch crosses a bank.
for inst, pin, net_name in deferred:
    x, y, _ = position.get(inst.getName(), (0, 0, 0))
    best = None
    for candidate in equivalents[net_name]:
        net = block.findNet(candidate)
        if net is None:
            continue
        for iterm in net.getITerms():
            found, pin_x, pin_y = iterm.getAvgXY()
            if found and (best is None or abs(pin_x - x) + abs(pin_y - y) < best[0]):
                best = (abs(pin_x - x) + abs(pin_y - y), net)
    if best is None:
        raise SystemExit(f"error: no placed copy of {net_name}")
    inst.findITerm(pin).connect(best[1])
    touched.add(best[1].getName())
print(f"loads on buffered signals: {len(deferred)}")
place_targets()

# The resynthesized logic has nets of any fanout, which the released flow's repair would have buffered. A touched
# net over the Liberty limit gets a buffer for each group of its loads, placed among them.
limit = int(os.environ.get("ECO_FANOUT", "8"))
buffer_master = db.findMaster(os.environ.get("ECO_FANOUT_BUFFER", "sg13g2_buf_2"))
split = 0


def pin_point(iterm):
    inst = iterm.getInst()
    if inst.getName() in position:
        return position[inst.getName()][0], position[inst.getName()][1]
    found, x, y = iterm.getAvgXY()
    return x, y


for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(sinks) + len(net.getBTerms()) <= limit:
        continue
    sinks.sort(key=lambda iterm: pin_point(iterm))
    groups = [sinks[start:start + limit] for start in range(0, len(sinks), limit)]
    if len(groups) + len(net.getBTerms()) > limit:
        raise SystemExit(f"error: {name} has {len(sinks)} loads, more than one level of buffers serves")
    for group in groups:
        buffer_name = f"{prefix}fanout_{split}"
        buffer_net = odb.dbNet_create(block, f"{prefix}fanout_net_{split}")
        buffer = odb.dbInst_create(block, buffer_master, buffer_name)
        split += 1
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(buffer_net)
        points = [pin_point(iterm) for iterm in group]
        for iterm in group:
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            iterm.disconnect()
            inst.findITerm(pin).connect(buffer_net)
        position[buffer_name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points), 1)
        new_insts.append(buffer)
        change["cells"][buffer_name] = {"master": buffer_master.getName()}
        touched.add(buffer_net.getName())

# Released cells left driving nothing go, with the antenna diodes on their nets. Registers, macros, clock cells and
# cells that drive a port stay.
def loads_of(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and "antenna" not in iterm.getInst().getMaster().getName()]


removed_at = {}
work = sorted(touched)
while work:
    net = block.findNet(work.pop())
    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or loads_of(net) or net.getBTerms():
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        continue
    inst = drivers[0].getInst()
    master = inst.getMaster()
    if inst.getName() in change["cells"] or master.isBlock() or design.isSequential(master) or \
            master.getName().startswith(("sg13g2_lgcp", "sg13g2_slgcp")):
        continue
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    if any(loads_of(output) or output.getBTerms() or output.getSigType() == "CLOCK" for output in outputs):
        continue
    diodes = [iterm.getInst() for output in outputs for iterm in output.getITerms()
              if "antenna" in iterm.getInst().getMaster().getName()]
    for diode in diodes:
        removed_at[diode.getName()] = diode.getLocation()
        odb.dbInst_destroy(diode)
    inputs = [iterm.getNet() for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
    removed_at[inst.getName()] = inst.getLocation()
    odb.dbInst_destroy(inst)
    for other in inputs:
        touched.add(other.getName())
        work.append(other.getName())
emptied = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
        emptied.append(name)
        odb.dbNet_destroy(net)
touched -= set(emptied)

core = block.getCoreArea()
for inst in new_insts:
    x, y, _ = position.get(inst.getName(), ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2, 0))
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    inst.setLocation(int(x - width / 2), int(y - height / 2))
    inst.setPlacementStatus("PLACED")

# only the new cells are legalized, under the padding rule, with every released cell held
held = []
for inst in block.getInsts():
    if inst.getName() in change["cells"]:
        continue
    if inst.getPlacementStatus() in ("PLACED",):
        inst.setPlacementStatus("LOCKED")
        held.append(inst)
design.evalTclString("pad_masters")
design.evalTclString("detailed_placement")

# Timing repair for the change alone: every released cell and every net that the change does not touch is marked
# don't-touch, so that the resizer only sizes new cells and buffers touched nets, on placement parasitics. Its
# buffers take the change's prefix and are legalized with the released cells held.
repaired = []
if os.environ.get("ECO_REPAIR", "1") == "1":
    design.evalTclString("read_slow_corner")
    design.evalTclString("read_constraints")
    if int(design.evalTclString("llength [get_libs *]")) == 0:
        raise SystemExit("error: no Liberty library read for the change's timing repair")
    design.evalTclString(f"set_dont_use {{{os.environ['PLACE_DONT_USE']}}}")
    marks = {}
    for inst in block.getInsts():
        marks[("inst", inst.getName())] = inst.isDoNotTouch()
        if inst.getName() not in change["cells"]:
            inst.setDoNotTouch(True)
    for net in block.getNets():
        marks[("net", net.getName())] = net.isDoNotTouch()
        if net.getName() not in touched:
            net.setDoNotTouch(True)
    design.evalTclString("estimate_parasitics -placement")
    design.evalTclString(f"repair_design -slew_margin {os.environ['SLEW_MARGIN']} -cap_margin {os.environ['CAP_MARGIN']}")
    design.evalTclString("repair_timing -setup -verbose")
    for inst in block.getInsts():
        inst.setDoNotTouch(marks.get(("inst", inst.getName()), False))
    for net in block.getNets():
        net.setDoNotTouch(marks.get(("net", net.getName()), False))
    for inst in list(block.getInsts()):
        name = inst.getName()
        if name in placed_before or name in change["cells"]:
            continue
        new_name = f"{prefix}repair_{len(repaired)}"
        inst.rename(new_name)
        repaired.append(new_name)
        new_insts.append(inst)
        change["cells"][new_name] = {"master": inst.getMaster().getName()}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
                touched.add(iterm.getNet().getName())
    resized = [inst.getName() for inst in new_insts if inst.getName() in change["cells"]
               and change["cells"][inst.getName()]["master"] != inst.getMaster().getName()]
    print(f"repair: {len(repaired)} buffers added, {len(resized)} new cells resized")
    design.evalTclString("detailed_placement")
for inst in held:
    inst.setPlacementStatus("PLACED")
design.evalTclString("check_placement -verbose")

moved = []
for inst in block.getInsts():
    name = inst.getName()
    if name in placed_before:
        location, orient, status = placed_before[name]
        if inst.getLocation() != location or inst.getOrient() != orient:
            moved.append(name)
if moved:
    raise SystemExit(f"error: {len(moved)} released cells moved, such as {moved[:5]}")

# the padding rule, read back: one free site beside each new scan flop and each new cell of four or more inputs
site_width = block.getRows()[0].getSite().getWidth()
rows = {}
for inst in block.getInsts():
    if inst.getMaster().isCore() and not inst.getMaster().isFiller():
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))
for row in rows.values():
    row.sort()


def padded(master):
    inputs = sum(1 for mterm in master.getMTerms() if mterm.getIoType() == "INPUT" and mterm.getSigType() in ("SIGNAL", "CLOCK"))
    return inputs >= int(os.environ["PAD_MIN_INPUTS"]) or master.findMTerm("SCD") is not None


crowded = []
padded_count = 0
for inst in new_insts:
    if not padded(inst.getMaster()):
        continue
    padded_count += 1
    box = inst.getBBox()
    for x_low, x_high, name in rows[box.yMin()]:
        if name != inst.getName() and x_low < box.xMax() + site_width and x_high > box.xMin() - site_width:
            crowded.append(inst.getName())
            break
if crowded:
    raise SystemExit(f"error: {len(crowded)} padded new cells have a neighbour within one site, such as {crowded[:5]}")

dbu = block.getDbUnitsPerMicron()
far = 0.0
for inst in new_insts:
    target = position.get(inst.getName())
    if target is None:
        continue
    x, y = inst.getLocation()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    far = max(far, (abs(x + width / 2 - target[0]) + abs(y + height / 2 - target[1])) / dbu)

print(f"cells_added {len(new_insts)}", file=report)
print(f"cells_removed {len(removed_at)}", file=report)
print(f"endpoints_moved {len(change['moves'])}", file=report)
print(f"fanout_buffers {split}", file=report)
print(f"repair_buffers {len(repaired)}", file=report)
print(f"nets_touched {len(touched)}", file=report)
print(f"nets_emptied {len(emptied)}", file=report)
print(f"released_cells_moved {len(moved)}", file=report)
print(f"padded_new_cells {padded_count}, with a neighbour within one site: {len(crowded)}", file=report)
print(f"largest_legalization_um {far:.1f}", file=report)
report.close()
open(os.environ["ECO_TOUCHED"], "w").write("".join(f"{name}\n" for name in sorted(touched)))
open(os.environ["ECO_REMOVED"], "w").write("".join(f"{name}\n" for name in sorted(removed_at)))
design.writeDb(os.environ["ECO_OUTPUT"])
print(open(os.environ["ECO_REPORT"]).read())
