"""Antenna ratios on a GDS, with the metal and gates inside the hardened blocks, by the kit's antenna deck with its
diode rule made strict.

The kit's deck counts a net's diode (any source or drain area, a driver's included) at every metal layer once the
whole net holds one, even where only a higher metal joins it. The copy that this script writes at run time, outside
the repository, counts a diode at a layer only where the metal up to that layer joins it to the gate, so a layer's
area adds to the gate's cumulative ratio wherever no diode is joined yet. Ant.b (cumulative metal, 200) is then the
rule for every gate, and Ant.e, the rule with a diode, reports nothing. The sign-off command's antenna check reads the
technology LEF and each block's LEF only, so this check stands in for the GDS.

A gate passes up to a ratio of 220 against the limit of 200 (the allowance that came with the deck's copy); a gate
above it, and any item of another rule, fails. A missing file, a crash, an unread report or an item without its
ratio fails.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDS = 220.0
SHOWN = 40
RATIO_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--out", required=True, help="folder for the run-time deck, its log and its report")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
    sys.exit(f"error: {arguments.gds} is missing or empty")
kit = os.environ.get("PDK_ROOT")
if not kit:
    sys.exit("error: PDK_ROOT is not set")
decks = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
source = os.path.join(decks, "antenna.drc")
if not os.path.isfile(source):
    sys.exit(f"error: the kit's antenna deck {source} is missing")
os.makedirs(arguments.out, exist_ok=True)

# the strict copy: no net-wide diode flag, a diode counted at a layer where it is joined, the kit's own rule values
with open(source) as handle:
    deck = handle.read()
edits = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
for old, new in edits:
    if deck.count(old) != 1:
        sys.exit(f"error: the kit's antenna deck holds '{old}' {deck.count(old)} times, not once; the strict copy "
                 "cannot be written")
    deck = deck.replace(old, new)
deck, found = re.subn(r"(?m)^( *)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{decks}'", deck)
if found != 1:
    sys.exit(f"error: the kit's antenna deck sets script_dir {found} times, not once")
strict = os.path.join(arguments.out, "antenna_strict.drc")
with open(strict, "w") as handle:
    handle.write(deck)

report = os.path.abspath(os.path.join(arguments.out, f"{arguments.top}_antenna.lyrdb"))
log = os.path.abspath(os.path.join(arguments.out, f"{arguments.top}_antenna.log"))
for stale in (report, log):
    if os.path.exists(stale):
        os.remove(stale)
command = ["klayout", "-b", "-r", strict, "-rd", f"input={os.path.abspath(arguments.gds)}",
           "-rd", f"topcell={arguments.top}", "-rd", f"report={report}", "-rd", f"log={log}",
           "-rd", f"threads={arguments.threads}"]
print("running: " + " ".join(command), flush=True)
run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(os.path.join(arguments.out, f"{arguments.top}_klayout.out"), "w") as handle:
    handle.write(run.stdout)
if run.returncode != 0:
    print(run.stdout[-4000:])
    sys.exit(f"error: klayout ended with {run.returncode}")
if not os.path.isfile(report):
    sys.exit(f"error: klayout wrote no report {report}")

try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    sys.exit(f"error: cannot read {report}: {error}")
categories = {}
listing = root.find("categories")
if listing is None:
    sys.exit(f"error: {report} has no category list")
for category in listing.iter("category"):
    name = (category.findtext("name") or "").strip("'")
    if name:
        categories[name] = 0
items = root.find("items")
if items is None or not categories:
    sys.exit(f"error: {report} has no item list or no category")

# each gate's worst ratio, and the first layer over the limit
gates = {}
others = []
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip("'")
    if category not in categories:
        sys.exit(f"error: {report} has an item of unknown category '{category}'")
    categories[category] += 1
    texts = [value.text or "" for value in item.iter("value")]
    shape = next((text for text in texts if text.startswith(("polygon:", "box:", "edge-pair:", "edge:"))), None)
    if shape is None:
        sys.exit(f"error: an {category} item in {report} carries no shape: {texts[:3]}")
    numbers = {}
    for text in texts:
        match = re.fullmatch(r"\[#(\w+)\] float: ([-+0-9.eE]+|nan|inf)", text.strip())
        if match:
            numbers[match.group(1)] = float(match.group(2))
    corner = re.search(r"\(([-0-9.]+),([-0-9.]+)", shape)
    place = (float(corner.group(1)), float(corner.group(2))) if corner else None
    if category.startswith("Ant.b_"):
        layer = category.split("_", 1)[1]
        key = RATIO_KEYS.get(layer)
        if key is None or key not in numbers:
            sys.exit(f"error: an {category} item in {report} carries no {key}: {texts[:3]}")
        gate = gates.setdefault(shape, {"place": place, "worst": 0.0, "layer": None, "first": layer})
        if numbers[key] > gate["worst"]:
            gate["worst"], gate["layer"] = numbers[key], layer
    else:
        others.append((category, place))

failing = sorted((gate for gate in gates.values() if gate["worst"] > STANDS), key=lambda gate: -gate["worst"])
standing = sorted((gate for gate in gates.values() if gate["worst"] <= STANDS), key=lambda gate: -gate["worst"])


def shown(gate):
    x, y = gate["place"] if gate["place"] else (float("nan"), float("nan"))
    return (f"  {gate['worst']:.1f} on {gate['layer']} (over {LIMIT:.0f} from {gate['first']} on), gate at "
            f"({x:.3f}, {y:.3f}) um")


print(f"antenna ratios of {arguments.top} from {arguments.gds}, each diode counted from the layer that joins it")
for name, count in sorted(categories.items()):
    if count:
        print(f"  {name}: {count} items")
print(f"gates over {LIMIT:.0f}: {len(gates)}")
print(f"gates over {LIMIT:.0f} up to {STANDS:.0f}, which may stand: {len(standing)}")
for gate in standing[:SHOWN]:
    print(shown(gate))
print(f"gates over {STANDS:.0f}: {len(failing)}")
for gate in failing[:SHOWN]:
    print(shown(gate))
print(f"items of other antenna rules: {len(others)}")
for category, place in others[:SHOWN]:
    print(f"  {category} at {place}")
if gates:
    print(f"worst ratio {max(gate['worst'] for gate in gates.values()):.1f} against {LIMIT:.0f}")
else:
    print(f"no gate over the ratio of {LIMIT:.0f} (the deck reports only those)")
if failing or others:
    print(f"antenna {arguments.top}: FAIL")
    sys.exit(1)
print(f"antenna {arguments.top}: PASS")
