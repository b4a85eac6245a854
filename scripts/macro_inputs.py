#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# flip-flop and latch cells after proc, with the ports that set or clear them without the clock
ASYNC_PORTS = {
    "$adff": ["ARST"],
    "$adffe": ["ARST"],
    "$aldff": ["ALOAD"],
    "$aldffe": ["ALOAD"],
    "$dffsr": ["SET", "CLR"],
    "$dffsre": ["SET", "CLR"],
    "$adlatch": ["ARST"],
    "$dlatchsr": ["SET", "CLR"],
    "$sr": ["SET", "CLR"],
}
PLAIN_REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json", help="design.json or designs/NAME.json")
parser.add_argument("--substitute", action="append", default=[], help="RTL=COPY, a file to use in place of one listed")
parser.add_argument("--out", help="folder for the Yosys script, log and netlist (default: a temporary one)")
parser.add_argument("--timeout", type=int, default=600, help="seconds for the Yosys run")
arguments = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def stop(message):
    print(f"error: {message}")
    print("macro inputs: FAIL")
    sys.exit(1)


def read(path, what):
    if not os.path.isfile(path):
        stop(f"{what} {path} does not exist")
    with open(path) as handle:
        return handle.read()


# sources, with substitutes
design_path = os.path.join(root, arguments.design)
try:
    design = json.loads(read(design_path, "design file"))
except json.JSONDecodeError as error:
    stop(f"{arguments.design} is not JSON: {error}")
top = design["top"]
sources = [os.path.join(root, path) for path in design["files"]]
for entry in arguments.substitute:
    original, _, copy = entry.partition("=")
    original = os.path.join(root, original)
    if original not in sources or not copy:
        stop(f"--substitute {entry} names no listed file")
    sources[sources.index(original)] = os.path.abspath(copy)
includes = [f"-I{os.path.join(root, path)}" for path in design.get("inc") or []]
defines = [f"-D{name}" for name in design.get("defines") or []]

# SRAM masters named in the wrappers, with their views and clock pins from the kit
masters = sorted({master for path in sources for master in re.findall(r"\b(RM_IHPSG13_\w+)\s", read(path, "RTL"))})
if not masters:
    stop(f"no RM_IHPSG13_* macro is instantiated in the RTL of {top}")
if "PDK_ROOT" not in os.environ:
    stop("PDK_ROOT is not set")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
stdcell_liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
read(stdcell_liberty, "Liberty view")
macro_liberty = {master: os.path.join(kit, "sg13g2_sram", "lib", f"{master}_typ_1p20V_25C.lib") for master in masters}
clock_pins = {}
for master, path in macro_liberty.items():
    pins = re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)", read(path, "Liberty view"))
    clock_pins[master] = {name for name, body in pins if re.search(r"\bclock\s*:\s*\"?true\"?", body)}
    if not clock_pins[master]:
        stop(f"{path} marks no clock pin")

# elaboration
out_dir = os.path.abspath(arguments.out) if arguments.out else tempfile.mkdtemp(prefix="macro_inputs_")
os.makedirs(out_dir, exist_ok=True)
netlist_path = os.path.join(out_dir, f"{top}.json")
script = [f"read_liberty -lib {stdcell_liberty}"]
script += [f"read_liberty -lib {path}" for path in macro_liberty.values()]
script += [f"read_slang --top {top} --ignore-assertions {' '.join(includes + defines + sources)}",
           f"hierarchy -check -top {top}",
           "proc",
           "flatten",
           "opt_clean",
           f"write_json {netlist_path}"]
script_path = os.path.join(out_dir, f"{top}.ys")
log_path = os.path.join(out_dir, f"{top}.log")
with open(script_path, "w") as handle:
    handle.write("\n".join(script) + "\n")
try:
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", script_path], stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout)
except FileNotFoundError:
    stop("yosys is not installed")
except subprocess.TimeoutExpired:
    stop(f"yosys ran past {arguments.timeout} s, see {log_path}")
if result.returncode != 0:
    print("\n".join(read(log_path, "log").splitlines()[-20:]))
    stop(f"yosys cannot read the RTL of {top}, see {log_path}")
netlist = json.loads(read(netlist_path, "netlist"))
if top not in netlist["modules"]:
    stop(f"the netlist has no module {top}")
module = netlist["modules"][top]

# drivers of every bit
bit_names = {}
for name, net in module["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and (bit not in bit_names or bit_names[bit][0].startswith("$")):
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            bit_names[bit] = (name, label)

drivers = {}
for name, port in module["ports"].items():
    if port["direction"] in ("input", "inout"):
        for bit in port["bits"]:
            drivers[bit] = ("port", name, None)
for name, cell in module["cells"].items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for index, bit in enumerate(cell["connections"][port]):
                if isinstance(bit, int):
                    drivers[bit] = ("cell", name, index)


def register_of(cell_name, index):
    cell = module["cells"][cell_name]
    name = cell_name.removeprefix("$driver$")
    if name.startswith("$"):
        name = bit_names.get(cell["connections"]["Q"][index], (name,))[0]
    source = re.match(r"([^|:]+:\d+)", cell.get("attributes", {}).get("src", ""))
    if source:
        name = f"{name} ({source.group(1)})"
    label = f"{name}[{index}]"
    async_nets = []
    for port in ASYNC_PORTS.get(cell["type"], []):
        bits = cell["connections"][port]
        bit = bits[index] if len(bits) > 1 else bits[0]
        if isinstance(bit, int):
            async_nets.append(bit_names.get(bit, ("?", "?"))[1])
    return name, label, tuple(async_nets)


# combinational fan-in of one bit, back to registers, block inputs and constants
cone_cache = {}


def cone(start):
    sources = set()
    seen = set()
    stack = [start]
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int):
            sources.add(("constant", bit, None, ()))
            continue
        if bit in seen:
            continue
        seen.add(bit)
        if bit in cone_cache:
            sources |= cone_cache[bit]
            continue
        if bit not in drivers:
            sources.add(("undriven", bit_names.get(bit, ("?", "?"))[1], None, ()))
            continue
        kind, name, index = drivers[bit]
        if kind == "port":
            sources.add(("input", name, None, ()))
            continue
        cell = module["cells"][name]
        if cell["type"] in PLAIN_REGISTERS or cell["type"] in ASYNC_PORTS:
            register, label, async_nets = register_of(name, index)
            sources.add(("register", register, label, async_nets))
        elif cell["type"] in MEMORIES or not cell["type"].startswith("$"):
            sources.add(("opaque", name, cell["type"], ()))
        else:
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][port])
    cone_cache[start] = frozenset(sources)
    return cone_cache[start]


# every input pin of every macro instance
macros = {name: cell for name, cell in module["cells"].items() if cell["type"] in masters}
if not macros:
    stop(f"{top} elaborates to no instance of {', '.join(masters)}")
pin_count = 0
tied = 0
clocked = 0
inputs = {}
registers = set()
offending = {}
problems = []
for instance, cell in sorted(macros.items()):
    directions = cell.get("port_directions", {})
    if not directions:
        stop(f"{instance} ({cell['type']}) has no pin directions")
    for pin, direction in sorted(directions.items()):
        if direction != "input":
            continue
        for index, bit in enumerate(cell["connections"][pin]):
            pin_name = pin if len(cell["connections"][pin]) == 1 else f"{pin}[{index}]"
            pin_count += 1
            if pin in clock_pins[cell["type"]] and isinstance(bit, int):
                clocked += 1
                continue
            found = cone(bit)
            kinds = {source[0] for source in found}
            if kinds <= {"constant"}:
                tied += 1
            for kind, name, detail, async_nets in found:
                if kind == "register":
                    registers.add(detail)
                    if async_nets:
                        offending.setdefault((name, async_nets), set()).add(f"{instance}.{pin_name}")
                elif kind == "input":
                    inputs.setdefault(name, set()).add(f"{instance}.{pin_name}")
                elif kind == "undriven":
                    problems.append(f"{instance}.{pin_name} reaches undriven net {name}")
                elif kind == "opaque":
                    problems.append(f"{instance}.{pin_name} reaches {name} ({detail}), which this check cannot "
                                    "see through")


def pin_list(pins):
    grouped = {}
    for pin in pins:
        instance, _, name = pin.rpartition(".")
        bits = grouped.setdefault(instance, {})
        bits[name.split("[")[0]] = bits.get(name.split("[")[0], 0) + 1
    parts = []
    for instance, bits in sorted(grouped.items()):
        names = [base + (f" ({count} bits)" if count > 1 else "") for base, count in sorted(bits.items())]
        parts.append(f"{instance} {', '.join(names)}")
    return "; ".join(parts)


counts = [f"{sum(cell['type'] == master for cell in macros.values())} {master}" for master in masters]
print(f"{top}: {len(macros)} macros ({', '.join(counts)})")
register_names = {label.rpartition("[")[0] for label in registers}
print(f"{pin_count} macro input pins: {clocked} clock, {tied} tied to a constant, "
      f"{pin_count - clocked - tied} driven from {len(register_names)} registers ({len(registers)} bits)")
for name, pins in sorted(inputs.items()):
    print(f"note: block input {name} reaches {pin_list(pins)} without a register between")
for problem in problems:
    print(f"error: {problem}")
for (register, async_nets), pins in sorted(offending.items()):
    print(f"error: register {register}, set or cleared asynchronously by {', '.join(async_nets)}, drives "
          f"{pin_list(pins)}")
if offending or problems:
    print(f"macro inputs: FAIL ({len(offending)} registers with an asynchronous set or reset)")
    sys.exit(1)
if not arguments.out:
    shutil.rmtree(out_dir)
print(f"macro inputs: PASS ({pin_count} pins of {len(macros)} macros, {tied} tied, "
      f"{len(register_names)} registers of {len(registers)} bits)")
