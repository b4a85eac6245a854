import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ["RESULT_DIR"], "4_2_stitch.odb"))
block = design.getBlock()
db = block.getDb()
units = block.getDbUnitsPerMicron()
halo = int(round(float(os.environ["MACRO_HALO"]) * units))
buffer_master = db.findMaster(os.environ["CORRIDOR_BUFFER"])

# The banks block Metal1 to Metal4 across the whole stack, so the north band, the shared band between the banks and
# the south band meet only in the corridor west of the stack.
banks = sorted([inst for inst in block.getInsts() if inst.getMaster().getName() == os.environ["BANK_MASTER"]],
               key=lambda inst: inst.getBBox().yMin())
if len(banks) != 2:
    raise SystemExit("error: expected two delay-line banks")
lower, upper = banks[0].getBBox(), banks[1].getBBox()
corridor_edge = min(lower.xMin(), upper.xMin()) - halo
core = block.getCoreArea()


def region(x, y):
    if y >= upper.yMax():
        return "north"
    if y <= lower.yMin():
        return "south"
    if lower.yMax() <= y <= upper.yMin():
        return "shared"
    return "corridor" if x < corridor_edge else None


def iterm_region(iterm):
    inst = iterm.getInst()
    if inst.getMaster().getName() == os.environ["BANK_MASTER"]:
        return "shared"
    box = inst.getBBox()
    return region((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def bterm_region(bterm):
    box = bterm.getBBox()
    return region((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Where a band meets the corridor. A net that crosses a bank gets one repeater where it leaves its band and one where
# it enters the target band, both in the corridor, so that no segment of it spans a bank. The global router's maze
# search stays near a net's bounding box and otherwise routes such a net straight over the bank. Output ports are
# left to the port buffers, because a port keeps the name of its net in the netlist, and a repeater between the two
# gives that name two drivers.
doors = {
    "north": upper.yMax() + halo + 2 * units,
    "shared": (lower.yMax() + upper.yMin()) // 2,
    "south": lower.yMin() - halo - 6 * units,
}
# The shared band's door lies at the edge that faces the other band, so that a net between the north band and the
# shared band leaves the corridor's upright tracks through the shared band to the nets that pass it from band to band
# (run L30: the corridor overflowed there, and the global router spilled its upright wires onto the banks).
shared_doors = {
    "north": upper.yMin() - halo - 6 * units,
    "south": lower.yMax() + halo + 2 * units,
}


def door(band, other):
    if band == "shared":
        return shared_doors.get(other, doors["shared"])
    return doors[band]


crossings = []
for net in list(block.getNets()):
    if net.getSigType() not in ("SIGNAL", "RESET", "SCAN", "TIEOFF") or net.isSpecial():
        continue
    iterms = list(net.getITerms())
    if any(iterm.getMTerm().getName() in ("CLK", "A_CLK") for iterm in iterms):
        continue
    drivers = [iterm for iterm in iterms if iterm.isOutputSignal()]
    input_ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(input_ports) != 1:
        continue
    source = iterm_region(drivers[0]) if drivers else bterm_region(input_ports[0])
    if source is None:
        continue
    loads = {}
    for iterm in iterms:
        if iterm.isInputSignal():
            loads.setdefault(iterm_region(iterm), []).append(iterm)
    for target, pins in loads.items():
        if target in doors and target != source and (source in doors or target == "shared"):
            crossings.append((net, source, target, pins))

# Repeaters in columns across the corridor, so that the crossings spread over its tracks. A cell in the corridor
# beside a bank that drives the bank band, such as a line input register beside bank 0, gets only the repeater where
# its net enters the bank band.
corridor_width = corridor_edge - core.xMin()
columns = max(1, corridor_width // (4 * buffer_master.getWidth()))
count = 0
for index, (net, source, target, pins) in enumerate(crossings):
    x = core.xMin() + (index % columns) * corridor_width // columns
    for pin in pins:
        pin.disconnect()
    driven = net
    for band, other in ((source, target), (target, source)):
        if band not in doors:
            continue
        buffer = odb.dbInst_create(block, buffer_master, f"corridor_{count}")
        output = odb.dbNet_create(block, f"corridor_{count}_net")
        buffer.findITerm("A").connect(driven)
        buffer.findITerm("X").connect(output)
        buffer.setLocation(x, door(band, other))
        buffer.setPlacementStatus("PLACED")
        driven = output
        count += 1
    for pin in pins:
        pin.connect(driven)

with open(os.path.join(os.environ["REPORT_DIR"], "4_3_corridor.rpt"), "w") as report:
    for pair in sorted({tuple(sorted((source, target))) for _, source, target, _ in crossings}):
        number = sum(1 for _, source, target, _ in crossings if tuple(sorted((source, target))) == pair)
        report.write(f"{'_'.join(pair)} {number}\n")
    report.write(f"corridor_buffers {count}\n")

design.writeDb(os.path.join(os.environ["RESULT_DIR"], "4_3_corridor.odb"))
