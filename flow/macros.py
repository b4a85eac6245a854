import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(os.environ["RESULT_DIR"], "2_1_floorplan.odb"))
block = design.getBlock()
db = block.getDb()
units = block.getDbUnitsPerMicron()


def dbu(microns):
    return int(round(microns * units))


def microns(value):
    return value / units


def instances_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", inst.getName())])


core = block.getCoreArea()
row = block.getRows()[0]
site_width = row.getSite().getWidth()
row_height = row.getSite().getHeight()
halo = dbu(float(os.environ["MACRO_HALO"]))
report_lines = []


def report(line):
    print(line)
    report_lines.append(line)


def on_grid(x, y):
    x = core.xMin() + (x - core.xMin()) // site_width * site_width
    y = core.yMin() + (y - core.yMin()) // row_height * row_height
    return x, y


def place(inst, x, y, orient):
    if (x - core.xMin()) % site_width or (y - core.yMin()) % row_height:
        raise SystemExit(f"error: {inst.getName()} at {microns(x)} {microns(y)} is off the placement grid")
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    inst.setHalo(halo, halo, halo, halo, False)
    box = inst.getBBox()
    report(f"macro {inst.getName()} {inst.getMaster().getName()} {orient} "
           f"{microns(box.xMin()):.2f} {microns(box.yMin()):.2f} {microns(box.xMax()):.2f} {microns(box.yMax()):.2f}")


# the top places its lane partitions and alignment banks, a lane its delay-line banks and slot map
if "LANE_MASTER" in os.environ:
    lanes = instances_of(os.environ["LANE_MASTER"])
    banks = instances_of(os.environ["ALIGN_MASTER"])
    if not lanes or len(banks) != 2:
        raise SystemExit(f"error: expected lane partitions and two alignment banks, "
                         f"found {len(lanes)} and {len(banks)}")

    # lane row under the north edge, port rows above it
    die = block.getDieArea()
    step = dbu(2.4)
    lane_width = lanes[0].getMaster().getWidth()
    lane_height = lanes[0].getMaster().getHeight()
    channel = dbu(float(os.environ["LANE_CHANNEL"]))
    if lane_width % step or channel % step:
        raise SystemExit("error: the lane width and the channel must be multiples of 2.4 um")
    row_width = len(lanes) * lane_width + (len(lanes) - 1) * channel
    lane_x = die.xMin() + (die.dx() - row_width) // 2 // step * step
    lane_top = core.yMax() - int(os.environ["PORT_ROWS"]) * row_height - halo
    lane_y = core.yMin() + (lane_top - lane_height - core.yMin()) // row_height * row_height
    if lane_x - halo < core.xMin():
        raise SystemExit("error: the lane row is wider than the core")
    for index, lane in enumerate(lanes):
        place(lane, lane_x + index * (lane_width + channel), lane_y, "R0")

    # alignment banks at the south centre, pins facing north
    gap = dbu(float(os.environ["TRUNK_GAP"]))
    bank_width = banks[0].getMaster().getWidth()
    centre = (core.xMin() + core.xMax()) // 2
    west_x = core.xMin() + (centre - gap // 2 - bank_width - core.xMin()) // site_width * site_width
    east_x = core.xMin() + -(-(centre + gap // 2 - core.xMin()) // site_width) * site_width
    place(banks[0], west_x, core.yMin(), "MX")
    place(banks[1], east_x, core.yMin(), "MX")

    # no rows under the macros and their halos
    design.evalTclString(f"cut_rows -halo_width_x {microns(halo)} -halo_width_y {microns(halo)}")

    # The channels and the margins beside the lanes lose their rows, so they stay plain and the grid meets no rails
    # there that its straps cannot reach.
    first, last = lanes[0].getBBox(), lanes[-1].getBBox()
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMax() > first.yMin() - halo and box.yMin() < first.yMax() + halo:
            odb.dbRow_destroy(row)
    report(f"lane_row_um {microns(first.yMin() - halo):.2f} {microns(first.yMax() + halo):.2f}")

    band = (first.yMin() - halo) - core.yMin()
    report(f"channel_um {microns(channel):.2f}")
    report(f"lane_row_x_um {microns(first.xMin()):.2f} {microns(last.xMax()):.2f}")
    report(f"port_rows_um {microns(core.yMax() - first.yMax() - halo):.2f}")
    report(f"band_um {microns(band):.2f}")
    report(f"trunk_gap_um {microns(banks[1].getBBox().xMin() - banks[0].getBBox().xMax()):.2f}")
else:
    banks = instances_of(os.environ["BANK_MASTER"])
    slot_maps = instances_of(os.environ["SLOT_MAP_MASTER"])
    if len(banks) != 2 or len(slot_maps) != 1:
        raise SystemExit(f"error: expected two delay-line banks and one slot map, "
                         f"found {len(banks)} and {len(slot_maps)}")

    # Band of every standard cell from the unit in front of its name, "lane" standing for the partition's own cells.
    # Synthesis keeps the unit boundaries until mapping is done, so every cell carries its unit.
    unit_bands = {}
    for field in os.environ["UNIT_BANDS"].split():
        band, unit = field.split(":")
        unit_bands[unit] = band
    labels = {}
    for inst in block.getInsts():
        unit = inst.getName().split(".")[0] if "." in inst.getName() else "lane"
        if not inst.getMaster().isBlock() and unit in unit_bands:
            labels[inst.getName()] = unit_bands[unit]

    # cell area of each band, flops counted in their scan form
    scan_area = {}
    for pair in os.environ["SCAN_SWAP"].split():
        plain, scan = pair.split(":")
        scan_area[plain] = db.findMaster(scan).getArea()
    area = {"north": 0, "shared": 0, "south": 0}
    unassigned = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        cell_area = scan_area.get(master.getName(), master.getArea())
        if inst.getName() in labels:
            area[labels[inst.getName()]] += cell_area
        else:
            unassigned += cell_area
    total = sum(area.values())
    for band in area:
        area[band] += unassigned * area[band] / total

    # a band whose logic needs more wiring per cell (the CRC trees of the north band) is sized for a lower density
    weights = {band: float(weight) for band, weight in
               (field.split(":") for field in os.environ["BAND_WEIGHTS"].split())}
    demand_area = {band: area[band] * weights.get(band, 1.0) for band in area}

    # Bands south to north: south band with the slot map at its east end, bank 1 mirrored, the shared band between the
    # pin edges, bank 0, north band. The corridor beside bank 0 joins the north band and the corridor beside bank 1 the
    # south band, since their cells leave Metal4 free for the crossings. Every band gets the same cell density.
    width = core.dx()
    bank_width = banks[0].getMaster().getWidth()
    bank_height = banks[0].getMaster().getHeight()
    slot_width = slot_maps[0].getMaster().getWidth()
    slot_height = slot_maps[0].getMaster().getHeight()
    slot_keepout = (slot_width + halo) * (slot_height + 2 * halo)
    corridor_width = core.dx() - bank_width - halo
    beside_bank = corridor_width * (bank_height + 2 * halo)
    free_height = core.dy() - 2 * bank_height - 4 * halo - slot_keepout / width
    if free_height <= 0:
        raise SystemExit("error: the core is lower than the macro stack")
    density = sum(demand_area.values()) / (free_height * width + 2 * beside_bank)
    south_band = halo + (demand_area["south"] / density + slot_keepout - beside_bank) / width
    shared_band = 2 * halo + demand_area["shared"] / density / width
    south_band = max(south_band, slot_height + 3 * halo)

    # The north band carries the ring buses to and from the corridor, so it keeps a least height for their horizontal
    # tracks, and the south and shared bands share what is left at one density.
    north_least = float(os.environ["NORTH_BAND_LEAST_UM"]) * units
    north_band = core.dy() - south_band - shared_band - 2 * bank_height - halo
    if north_band < north_least:
        density = (demand_area["south"] + demand_area["shared"]) / (
            (free_height - north_least) * width + beside_bank)
        south_band = halo + (demand_area["south"] / density + slot_keepout - beside_bank) / width
        shared_band = 2 * halo + demand_area["shared"] / density / width
        south_band = max(south_band, slot_height + 3 * halo)

    stack_x = core.xMax() - bank_width
    bank1_y = core.yMin() + int(south_band)
    bank0_y = bank1_y + bank_height + int(shared_band)
    place(banks[1], *on_grid(stack_x, bank1_y), "MX")
    place(banks[0], *on_grid(stack_x, bank0_y), "R0")

    # slot map at the east end of the south band, pins facing the band's logic below it
    slot_y = banks[1].getBBox().yMin() - 2 * halo - slot_height
    place(slot_maps[0], *on_grid(core.xMax() - slot_width, slot_y), "R0")

    # The shared band becomes a placement region for its units, so that the delay line stays between the banks. The
    # north and south bands and the corridor beside the banks are left open, because a region of more than one box is
    # placed as its bounding box. The region steers global placement only and is removed after it, because repair
    # buffers join no group.
    lower, upper = banks[1].getBBox(), banks[0].getBBox()
    corridor_edge = lower.xMin() - halo
    boxes = {
        "south": [(core.xMin(), core.yMin(), core.xMax(), lower.yMin() - halo),
                  (core.xMin(), lower.yMin() - halo, corridor_edge, lower.yMax() + halo)],
        "shared": [(core.xMin(), lower.yMax() + halo, core.xMax(), upper.yMin() - halo)],
        "north": [(core.xMin(), upper.yMax() + halo, core.xMax(), core.yMax()),
                  (core.xMin(), upper.yMin() - halo, corridor_edge, upper.yMax() + halo)],
    }
    for band, band_boxes in boxes.items():
        band_area = sum((x_high - x_low) * (y_high - y_low) for x_low, y_low, x_high, y_high in band_boxes)
        if band == "south":
            band_area -= slot_keepout
        height = band_boxes[0][3] - band_boxes[0][1]
        report(f"band_{band}_um {microns(height):.2f} cells_um2 {area[band] / units ** 2:.0f} "
               f"density {area[band] / band_area:.3f}")
    x_low, y_low, x_high, y_high = boxes["shared"][0]
    region = odb.dbRegion_create(block, "band_shared")
    odb.dbBox_create(region, x_low, y_low, x_high, y_high)
    group = odb.dbGroup_create(region, "band_shared")
    for inst in block.getInsts():
        if labels.get(inst.getName()) == "shared" and not inst.getMaster().isBlock():
            group.addInst(inst)

    corridor = lower.xMin() - core.xMin()
    report(f"corridor_um {microns(corridor):.2f}")
    report(f"unassigned_um2 {unassigned / units ** 2:.0f}")

    # no rows under the macros and their halos
    design.evalTclString(f"cut_rows -halo_width_x {microns(halo)} -halo_width_y {microns(halo)}")

with open(os.path.join(os.environ["REPORT_DIR"], "2_2_macros.rpt"), "w") as handle:
    handle.write("\n".join(report_lines) + "\n")

design.writeDb(os.path.join(os.environ["RESULT_DIR"], "2_2_macros.odb"))
