import argparse
import re
import sys

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="per-layer wire resistance and capacitance of an extracted SPEF against "
                                             "the estimate's layer values, fitted over the routed signal nets")
parser.add_argument("--db", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--rc", required=True, help="Tcl file of set_layer_rc lines, as the flow sources it")
parser.add_argument("--nets", default="", help="file of net names to list one by one")
arguments = parser.parse_args()

# estimate values per layer, per um
layer_rc = {}
via_resistance = {}
for line in open(arguments.rc):
    match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
    if match:
        layer_rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        continue
    match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
    if match:
        via_resistance[match.group(1)] = float(match.group(2))
if not layer_rc:
    sys.exit(f"error: no set_layer_rc line in {arguments.rc}")
layers = sorted(layer_rc, key=lambda name: int(re.sub(r"\D", "", name) or 0))

tech = Tech()
design = Design(tech)
design.readDb(arguments.db)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# routed length per layer and cuts per via layer of every signal net
lengths = {}
cuts = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    per_layer = dict.fromkeys(layers, 0.0)
    per_cut = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                for cut in via.getBoxes():
                    if cut.getTechLayer().getType() == "CUT":
                        name = cut.getTechLayer().getName()
                        per_cut[name] = per_cut.get(name, 0) + 1
                continue
            name = box.getTechLayer().getName()
            if name in per_layer:
                per_layer[name] += max(box.getDX(), box.getDY()) / units
    lengths[net.getName()] = per_layer
    cuts[net.getName()] = per_cut

# extracted totals per net: wire capacitance (ground and coupling) and the sum of resistors
name_map = {}
extracted = {}
with open(arguments.spef) as handle:
    net = None
    section = None
    for line in handle:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            match = re.match(r"(\*\d+)\s+(\S+)", line)
            if match:
                name_map[match.group(1)] = match.group(2).replace("\\", "")
                continue
            if line.strip():
                section = None
        if line.startswith("*D_NET"):
            fields = line.split()
            net = name_map.get(fields[1], fields[1]).replace("\\", "")
            extracted[net] = [float(fields[2]) * 1000.0, 0.0]
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = "other"
        elif line.startswith("*END"):
            net = None
            section = None
        elif section == "res" and net is not None:
            fields = line.split()
            if len(fields) >= 4:
                extracted[net][1] += float(fields[3])

names = [name for name in lengths if name.replace("\\", "") in extracted and sum(lengths[name].values()) > 5.0]
if len(names) < 100:
    sys.exit(f"error: only {len(names)} routed nets matched the SPEF")
matrix = numpy.array([[lengths[name][layer] for layer in layers] for name in names])
capacitance = numpy.array([extracted[name.replace("\\", "")][0] for name in names])
resistance = numpy.array([extracted[name.replace("\\", "")][1] for name in names])
cut_layers = sorted({cut for name in names for cut in cuts[name]})
cut_matrix = numpy.array([[cuts[name].get(cut, 0) for cut in cut_layers] for name in names])

# least-squares fit of capacitance on per-layer length, and of resistance on length and cuts
used = [index for index, layer in enumerate(layers) if matrix[:, index].sum() > 1000.0]
fit_c, *_ = numpy.linalg.lstsq(matrix[:, used], capacitance, rcond=None)
joint = numpy.hstack([matrix[:, used], cut_matrix])
fit_r, *_ = numpy.linalg.lstsq(joint, resistance, rcond=None)

estimate_c = matrix @ numpy.array([layer_rc[layer][1] * 1000.0 for layer in layers])
estimate_r = matrix @ numpy.array([layer_rc[layer][0] * 1000.0 for layer in layers])
estimate_r += cut_matrix @ numpy.array([via_resistance.get(cut, 0.0) * 1000.0 for cut in cut_layers])

print(f"routed signal nets compared: {len(names)}")
print(f"total wire capacitance: estimate {estimate_c.sum() / 1000:.1f} pF, extracted {capacitance.sum() / 1000:.1f} pF, "
      f"ratio {capacitance.sum() / estimate_c.sum():.3f}")
print(f"total resistance: estimate {estimate_r.sum() / 1000:.1f} kohm, extracted {resistance.sum() / 1000:.1f} kohm, "
      f"ratio {resistance.sum() / estimate_r.sum():.3f}")
print()
print(f"{'layer':10} {'length_um':>11} {'c_est_fF/um':>12} {'c_fit_fF/um':>12} {'r_est_ohm/um':>13} {'r_fit_ohm/um':>13}")
for position, index in enumerate(used):
    layer = layers[index]
    print(f"{layer:10} {matrix[:, index].sum():11.0f} {layer_rc[layer][1] * 1000:12.4f} {fit_c[position]:12.4f} "
          f"{layer_rc[layer][0] * 1000:13.4f} {fit_r[position]:13.4f}")
for position, cut in enumerate(cut_layers):
    print(f"{cut:10} {cut_matrix[:, position].sum():11.0f} cuts, r_est {via_resistance.get(cut, 0.0) * 1000:.1f} ohm, "
          f"r_fit {fit_r[len(used) + position]:.1f} ohm")

if arguments.nets:
    print()
    print(f"{'net':50} {'length_um':>10} {'c_est_fF':>9} {'c_spef_fF':>10} {'r_est':>8} {'r_spef':>8}")
    index_of = {name.replace("\\", ""): index for index, name in enumerate(names)}
    for line in open(arguments.nets):
        name = line.strip().replace("\\", "")
        if name not in index_of:
            print(f"{name:50} not routed or not in the SPEF")
            continue
        index = index_of[name]
        print(f"{name:50} {matrix[index].sum():10.1f} {estimate_c[index]:9.2f} {capacitance[index]:10.2f} "
              f"{estimate_r[index]:8.1f} {resistance[index]:8.1f}")
