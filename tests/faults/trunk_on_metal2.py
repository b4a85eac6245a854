# deliberate test bug: the lane's clock root net gets a 20 um Metal2 wire beside its pin, off the trunk layers
import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else "build/lane/6_final.odb"
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
bterm = block.findBTerm("clk_core")
if bterm is None or bterm.getNet() is None or bterm.getNet().getWire() is None:
    raise SystemExit(f"error: clk_core of {path} has no routed net")
net = bterm.getNet()
box = bterm.getBBox()
x = (box.xMin() + box.xMax()) // 2


# the first place up from the pin whose wire stays more than 5 um from every cell on the net, so that the
# manufacturability check cannot take it for a pin stub
def clear(y):
    for iterm in net.getITerms():
        cell = iterm.getInst().getBBox()
        if (cell.xMin() - 5 * units < x < cell.xMax() + 5 * units
                and cell.yMin() - 5 * units < y + 20 * units and y < cell.yMax() + 5 * units):
            return False
    return True


y = next((box.yMax() + step * units for step in range(5, 400, 5) if clear(box.yMax() + step * units)), None)
if y is None:
    raise SystemExit("error: no place for the wire within 400 um of the pin")

scratch = odb.dbNet_create(block, "clk_core_metal2_fault")
wire = odb.dbWire_create(scratch)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(database.getTech().findLayer("Metal2"), "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + 20 * units)
encoder.end()
net.getWire().append(wire)
odb.dbNet_destroy(scratch)
print(f"Metal2 wire added to {net.getName()} at x = {x / units:.2f} um, y = {y / units:.2f} um")
odb.write_db(database, path)
