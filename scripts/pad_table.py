"""Usage: openroad -python -exit scripts/pad_table.py DATABASE OUTPUT"""

import os
import sys

import odb

SUPPLIES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SIGNALS = ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA")
SIDES = ("west", "east", "north", "south")


def fail(message):
    print(f"pad table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: openroad -python -exit scripts/pad_table.py DATABASE OUTPUT")
if not os.path.isfile(sys.argv[1]):
    fail(f"no database {sys.argv[1]}")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Pads with their bond pads
rows = {side: [] for side in SIDES}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master not in SUPPLIES and master not in SIGNALS:
        continue

    bond = block.findInst(f"IO_BOND_{inst.getName()}")
    if bond is None:
        fail(f"{inst.getName()} has no bond pad")
    box = bond.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / microns
    y = (box.yMin() + box.yMax()) / 2 / microns

    if master in SUPPLIES:
        name = SUPPLIES[master]
    else:
        ports = [bterm.getName()
                 for iterm in inst.getITerms() if iterm.getMTerm().getName() == "pad" and iterm.getNet()
                 for bterm in iterm.getNet().getBTerms()]
        if len(ports) != 1:
            fail(f"{inst.getName()} reaches {len(ports)} ports")
        name = f"``{ports[0]}``"

    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    side = min(gaps, key=gaps.get)
    along = y if side in ("west", "east") else x
    rows[side].append((along, name, master, x, y))

if sum(len(pads) for pads in rows.values()) != 72:
    fail(f"found {sum(len(pads) for pads in rows.values())} pads, the ring has 72")

# Tables
# West and east count from the south, north and south from the west.
lines = []
for side in SIDES:
    lines += [f".. list-table:: {side.capitalize()} side", "   :header-rows: 1", "   :widths: 8 26 30 18 18", ""]
    lines += ["   * - Pad", "     - Signal or supply", "     - Cell", "     - x (um)", "     - y (um)"]
    for order, (_, name, master, x, y) in enumerate(sorted(rows[side]), start=1):
        lines += [f"   * - {order}", f"     - {name}", f"     - ``{master}``", f"     - {x:,.2f}", f"     - {y:,.2f}"]
    lines.append("")

with open(sys.argv[2], "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"pad table: {sys.argv[2]}")
