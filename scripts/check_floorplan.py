import argparse
import math
import re
import sys

from openroad import Design, Tech

# floorplan and scan targets of the lane partition
# starting utilization of 52%, less 3 points where whole rows and 2.4 um steps round the outline up, and more 6 points
# for the port buffers and electrical repair that placement adds and 2 for the repeaters at the corridor's doors and
# the repair's electrical margin (the plan, Plan estimates: 58.0% after placement in run L31)
UTILIZATION = 0.52
UTILIZATION_RANGE = (0.49, 0.60)
HALO_UM = 10.0
ORIENTATIONS = ("R0", "MX")
CHAIN_TARGET = 550
CHAIN_MAX = 600
TOP_SIGNAL_LAYER = "Metal5"
TOP_SUPPLY_LAYER = "TopMetal1"
CLOCK_PIN_SPAN = 0.02

parser = argparse.ArgumentParser()
parser.add_argument("--db", default="build/lane/4_place.odb")
parser.add_argument("--settings", default="flow/lane.mk")
parser.add_argument("--package", default="rtl/node_pkg.sv")
arguments = parser.parse_args()

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"error: cannot read {path}: {error.strerror}")


# flow settings and the package
settings = dict(re.findall(r"\b([A-Z][A-Z0-9_]*)=(\"[^\"]*\"|[^\s\\]+)", read_text(arguments.settings)))
settings = {name: value.strip('"') for name, value in settings.items()}
package = re.search(r"LANE_SCAN_CHAINS\s*=\s*(\d+)", read_text(arguments.package))
if package is None:
    raise SystemExit(f"error: {arguments.package} declares no LANE_SCAN_CHAINS")
declared_chains = int(package.group(1))


def setting(name):
    if name not in settings:
        report(f"settings:{name}", False, f"{arguments.settings} does not set it")
        return None
    try:
        return float(settings[name])
    except ValueError:
        report(f"settings:{name}", False, f"{settings[name]} is not a number")
        return None


value = setting("UTILIZATION")
if value is not None:
    report("settings:UTILIZATION", abs(value - UTILIZATION) < 1e-6, f"{value} against {UTILIZATION}")
value = setting("MACRO_HALO")
if value is not None:
    report("settings:MACRO_HALO", value >= HALO_UM, f"{value} um against at least {HALO_UM} um")
value = setting("SCAN_CHAIN_LENGTH")
if value is not None:
    report("settings:SCAN_CHAIN_LENGTH", value == CHAIN_TARGET, f"{value:.0f} flops against {CHAIN_TARGET}")
value = setting("SCAN_CHAIN_MAX")
if value is not None:
    report("settings:SCAN_CHAIN_MAX", value <= CHAIN_MAX, f"{value:.0f} flops against at most {CHAIN_MAX}")

# placed database
tech = Tech()
design = Design(tech)
try:
    design.readDb(arguments.db)
except Exception as error:
    raise SystemExit(f"error: cannot read {arguments.db}: {error}")
block = design.getBlock()
if block is None or not block.getRows():
    raise SystemExit(f"error: {arguments.db} holds no placed block")
layers = block.getDb().getTech()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
site = block.getRows()[0].getSite()

instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]
if not macros or not cells:
    raise SystemExit(f"error: {arguments.db} has {len(macros)} macros and {len(cells)} cells")
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
report("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", first {unplaced[0]}" if unplaced else ""))


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / units ** 2


def level(name):
    layer = layers.findLayer(name)
    if layer is None:
        raise SystemExit(f"error: the technology has no layer {name}")
    return layer.getRoutingLevel()


# utilization, standard cells with their scan flops over the core less the macros
physical = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST")
cell_area = sum(area(inst) for inst in cells if inst.getMaster().getType() not in physical)
free_area = core.dx() * core.dy() / units ** 2 - sum(area(inst) for inst in macros)
utilization = cell_area / free_area
lowest, highest = UTILIZATION_RANGE
report("utilization", lowest <= utilization <= highest,
       f"{100 * utilization:.2f}% against {100 * lowest:.0f}% to {100 * highest:.0f}%")

# macro keep-outs, orientation and grid
halo = int(round(HALO_UM * units))
for macro in macros:
    name = macro.getName()
    box = macro.getBBox()
    keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    inside = [inst.getName() for inst in instances if inst is not macro and
              inst.getBBox().xMin() < keep_out[2] and inst.getBBox().xMax() > keep_out[0] and
              inst.getBBox().yMin() < keep_out[3] and inst.getBBox().yMax() > keep_out[1]]
    report(f"keep_out:{name}", not inside,
           f"{len(inside)} instances within {HALO_UM:.0f} um" + (f", first {inside[0]}" if inside else ""))

    margins = macro.getHalo()
    sides = [] if margins is None else [margins.xMin(), margins.yMin(), margins.xMax(), margins.yMax()]
    report(f"halo:{name}", bool(sides) and min(sides) >= halo,
           "no halo" if not sides else f"halo {min(sides) / units:.1f} um against {HALO_UM:.0f} um")

    orient = macro.getOrient()
    report(f"orientation:{name}", orient in ORIENTATIONS, f"{orient} against {' or '.join(ORIENTATIONS)}")

    x_offset = (box.xMin() - core.xMin()) % site.getWidth()
    y_offset = (box.yMin() - core.yMin()) % site.getHeight()
    within = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and \
        box.yMax() <= core.yMax()
    report(f"grid:{name}", x_offset == 0 and y_offset == 0 and within,
           f"{x_offset / units:.3f} um off the site grid, {y_offset / units:.3f} um off the rows"
           + ("" if within else ", outside the core"))

# pins, ring lane north with its input bus west and output bus east, clock at the centre of the south edge,
# everything else south towards the top
centre = (die.xMin() + die.xMax()) / 2
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not pins:
        wrong.append(f"{name} unplaced")
        continue
    for box in pins:
        middle = (box.xMin() + box.xMax()) / 2
        edges = [edge for edge, touches in (("north", box.yMax() >= die.yMax()), ("south", box.yMin() <= die.yMin()),
                                            ("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()))
                 if touches]
        if name.startswith("ring_in_"):
            planned = "north" in edges and middle < centre
        elif name.startswith("ring_out_"):
            planned = "north" in edges and middle > centre
        elif name == "clk_core":
            planned = "south" in edges and abs(middle - centre) <= CLOCK_PIN_SPAN * die.dx()
        else:
            planned = "south" in edges
        if not planned:
            wrong.append(f"{name} at {'/'.join(edges) or 'no edge'} x {middle / units:.1f} um")
        if box.getTechLayer().getRoutingLevel() > level(TOP_SIGNAL_LAYER):
            wrong.append(f"{name} on {box.getTechLayer().getName()}")
report("pins", not wrong, f"{len(wrong)} pins off their planned side or layer" + (f", first {wrong[0]}" if wrong else ""))

# routing layers that the flow stored in the database
bottom_level = block.getMinRoutingLayer()
top_level = block.getMaxRoutingLayer()
report("signal_layers", 1 <= bottom_level <= top_level <= level(TOP_SIGNAL_LAYER),
       f"levels {bottom_level} to {top_level} against Metal1 to {TOP_SIGNAL_LAYER}")
high_supply = set()
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > level(TOP_SUPPLY_LAYER):
                high_supply.add(layer.getName())
report("supply_layers", not high_supply,
       f"supply shapes above {TOP_SUPPLY_LAYER}: {', '.join(sorted(high_supply)) or 'none'}")

# scan, every flop a scan flop and the chains traced from scan_out back to scan_in


def is_flop(inst):
    return inst.findITerm("CLK") is not None and inst.findITerm("Q") is not None and inst.findITerm("GCLK") is None


def is_repeater(inst):
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms() if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL"]
    outputs = [mterm for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not is_flop(inst)


def source(net):
    # the flop or port that drives a net, through buffers and inverters
    while net is not None:
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"][0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if is_flop(inst):
            return inst
        if not is_repeater(inst):
            return None
        net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
    return None


scan_flops = [inst for inst in cells if is_flop(inst) and inst.findITerm("SCD") is not None]
plain_flops = [inst.getName() for inst in cells if is_flop(inst) and inst.findITerm("SCD") is None]
report("full_scan", bool(scan_flops) and not plain_flops,
       f"{len(scan_flops)} scan flops, {len(plain_flops)} plain" + (f", first {plain_flops[0]}" if plain_flops else ""))


def bit(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1)) if re.search(r"\[(\d+)\]$", name) else 0


scan_outputs = sorted([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")],
                      key=lambda bterm: bit(bterm.getName()))
on_chain = set()
lengths = []
broken = []
for scan_out in scan_outputs:
    length = 0
    node = source(scan_out.getNet())
    while node is not None and not hasattr(node, "getBPins") and node.getName() not in on_chain:
        on_chain.add(node.getName())
        length += 1
        node = source(node.findITerm("SCD").getNet())
    expected = f"scan_in[{bit(scan_out.getName())}]"
    reached = node.getName() if node is not None else "nothing"
    if reached != expected:
        broken.append(f"{scan_out.getName()} leads back to {reached}, not {expected}")
    lengths.append(length)
off_chain = len(scan_flops) - len(on_chain & {inst.getName() for inst in scan_flops})
report("chains_traced", not broken and off_chain == 0,
       f"{len(lengths)} chains of {lengths}, {off_chain} scan flops on none" + (f", {broken[0]}" if broken else ""))
needed = math.ceil(len(scan_flops) / CHAIN_TARGET)
report("chain_count", len(scan_outputs) == needed == declared_chains,
       f"{len(scan_outputs)} scan ports and LANE_SCAN_CHAINS = {declared_chains} against "
       f"ceil({len(scan_flops)} / {CHAIN_TARGET}) = {needed}")
report("chain_length", bool(lengths) and max(lengths) <= CHAIN_MAX,
       f"longest {max(lengths, default=0)} flops against at most {CHAIN_MAX}")

failed = results.count(False)
print(f"floorplan: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
