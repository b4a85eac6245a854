# deliberate test bug: the first register block that clears on the clock (the SRAM enables) gets its asynchronous
# clear back, in a copy of the RTL file named first, written under build/sim/faults or to the file named second
# (sign-off plants it so in its own copy of the project)
import os
import re
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "rtl/slot_map.sv"
copy = sys.argv[2] if len(sys.argv) > 2 else os.path.join("build/sim/faults", os.path.basename(source))

with open(source) as handle:
    text = handle.read()
text, count = re.subn(r"always_ff @\(posedge (\w+)\) begin(\n\s*)if \(!(\w+)\) begin",
                      r"always_ff @(posedge \1 or negedge \3) begin\2if (!\3) begin", text, count=1)
if count != 1:
    raise SystemExit(f"error: {source} has no register block that clears on the clock")
os.makedirs(os.path.dirname(copy) or ".", exist_ok=True)
with open(copy, "w") as handle:
    handle.write(text)
print(f"wrote {copy}")
