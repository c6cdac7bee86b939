"""Usage: openroad -python -exit scripts/hold_buffer_area.py DATABASE [--limit PCT]"""

import argparse
import sys
from pathlib import Path

import odb

# repair_timing -hold names every buffer and delay cell it adds hold<N>
HOLD_PREFIX = "hold"
LIMIT_PCT = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share of the cell area in percent")
arguments = parser.parse_args()


def fail(message):
    print(f"hold buffer check: FAIL {message}")
    sys.exit(1)


if not Path(arguments.database).is_file():
    fail(f"no database {arguments.database}")
database = odb.dbDatabase.create()
database = odb.read_db(database, arguments.database)
if database is None or database.getChip() is None:
    fail(f"cannot read {arguments.database}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Standard-cell area
# Fill and decap cells are CORE SPACER in the IHP LEF and stay out of the sum.
cell_area = 0.0
hold_area = 0.0
hold_cells = 0
hold_masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or master.getType() == "CORE_SPACER":
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cell_area += area
    if inst.getName().startswith(HOLD_PREFIX):
        hold_area += area
        hold_cells += 1
        hold_masters[master.getName()] = hold_masters.get(master.getName(), 0) + 1
if cell_area == 0.0:
    fail("no standard cells in the database")

share = 100 * hold_area / cell_area
print(f"cell_area_um2 {cell_area:.1f} um2")
print(f"hold_buffers {hold_cells} cells")
print(f"hold_buffer_area_um2 {hold_area:.1f} um2")
for name, count in sorted(hold_masters.items()):
    print(f"hold_cells_{name} {count} cells")
verdict = "ok" if share <= arguments.limit else "MISS"
print(f"hold_buffer_area_pct {share:.2f} % {verdict}")
sys.exit(0 if verdict == "ok" else 1)
