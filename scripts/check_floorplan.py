"""Usage: openroad -python -exit scripts/check_floorplan.py DATABASE [--expect-side PORT=SIDE]"""

import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# Targets from the specification's floorplan and pad ring
UTILIZATION = 54.0
TOLERANCE = 2.0
HALO_UM = 20.0
TOP_SIGNAL_LAYER = "Metal5"
SIDES = {
    "west": ["rx_clk", "rx_valid", "rx_sof"] + [f"rx_data[{i}]" for i in range(16)],
    "east": ["tx_clk", "tx_valid", "tx_sof"] + [f"tx_data[{i}]" for i in range(16)],
    "north": ["spi_sclk", "spi_csn", "spi_mosi", "spi_miso", "sts_irq", "sts_ready"],
    "south": ["clk", "rst_n", "test_mode", "trst_n", "tck", "tms", "tdi", "tdo"],
}
SUPPLY_PADS = {"sg13g2_IOPadVdd": 6, "sg13g2_IOPadVss": 6, "sg13g2_IOPadIOVdd": 4, "sg13g2_IOPadIOVss": 4}
ORIENTATIONS = {
    "u_coef_bank_0": "R0", "u_coef_bank_1": "R0", "u_coef_bank_2": "MX", "u_coef_bank_3": "MX",
    "u_coef_bank_4": "R0", "u_coef_bank_5": "R0", "u_coef_bank_6": "MX", "u_coef_bank_7": "MX",
    "u_hyst_state_0": "R0", "u_hyst_state_1": "R0", "u_hyst_weights": "MX", "u_creep_memory": "MX",
    "u_rx_buffer": None, "u_out_buffer": None,
}

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--utilization", type=float, default=UTILIZATION, help="target in percent")
parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="allowed deviation in points")
parser.add_argument("--expect-side", action="append", default=[], metavar="PORT=SIDE",
                    help="override the side expected for one port")
arguments = parser.parse_args()
for item in arguments.expect_side:
    port, side = item.split("=")
    for ports in SIDES.values():
        if port in ports:
            ports.remove(port)
    SIDES[side].append(port)

misses = []


def figure(label, value, good):
    print(f"{label:<44} {value:<24} {'ok' if good else 'MISS'}")
    if not good:
        misses.append(label)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width > 0 and height > 0


database = odb.dbDatabase.create()
database = odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
halo = round(HALO_UM * dbu)


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


core_box = box(core)

# Macros, halos and orientation
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
figure("macros", len(macros), len(macros) == 14)
keep_outs = []
for inst in macros:
    name = inst.getName()
    wrapper = name.split(".")[-2]
    outline = box(inst.getBBox())
    keep_out = (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)
    keep_outs.append((name, keep_out))
    stored = inst.getHalo()
    stored_um = min(stored.xMin(), stored.yMin(), stored.xMax(), stored.yMax()) / dbu if stored else 0.0
    figure(f"halo {wrapper} (um)", f"{stored_um:.1f}", stored_um >= HALO_UM)
    expected = ORIENTATIONS.get(wrapper)
    orient = inst.getOrient()
    good = orient in ("R0", "MX") and (expected is None or orient == expected)
    figure(f"orientation {wrapper}", f"{orient} (plan {expected or 'R0 or MX'})", good)
    inside = outline[0] >= core_box[0] and outline[1] >= core_box[1] and outline[2] <= core_box[2] and outline[3] <= core_box[3]
    figure(f"inside the core {wrapper}", "yes" if inside else "no", inside)

rows_in_halo = sum(1 for row in block.getRows() for _, keep_out in keep_outs if overlap(box(row.getBBox()), keep_out))
figure("rows inside macro keep-outs", rows_in_halo, rows_in_halo == 0)
row_origins = {row.getOrigin()[1] for row in block.getRows()}
legalized = True
cells_in_halo = 0
cell_area = 0.0
repair_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore() or master.getType() == "CORE_SPACER":
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cell_area += area
    if odb.dbBoolProperty.find(inst, "placement_repair"):
        repair_area += area
    if inst.isPlaced():
        outline = box(inst.getBBox())
        legalized = legalized and outline[1] in row_origins
        cells_in_halo += sum(1 for _, keep_out in keep_outs if overlap(outline, keep_out))
# Global placement still lets cells overlap the keep-outs, so this is held
# only once the cells sit on rows.
if legalized:
    figure("standard cells inside macro keep-outs", cells_in_halo, cells_in_halo == 0)
else:
    print(f"{'standard cells inside keep-outs (not legal yet)':<44} {cells_in_halo}")

# Utilization over the core left free by macros and their halos
blocked = 0.0
for _, keep_out in keep_outs:
    clipped = (max(keep_out[0], core_box[0]), max(keep_out[1], core_box[1]),
               min(keep_out[2], core_box[2]), min(keep_out[3], core_box[3]))
    blocked += max(0, clipped[2] - clipped[0]) * max(0, clipped[3] - clipped[1]) / dbu / dbu
free = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1]) / dbu / dbu - blocked
starting = 100 * (cell_area - repair_area) / free
core_width = (core_box[2] - core_box[0]) / dbu
core_height = (core_box[3] - core_box[1]) / dbu
figure("die (um)", f"{die.dx() / dbu:.0f} x {die.dy() / dbu:.0f}", die.dx() == die.dy())
figure("core (um)", f"{core_width:.2f} x {core_height:.2f}", abs(core_width - core_height) < 4.0)
figure("starting utilization (%)", f"{starting:.1f} (target {arguments.utilization:g} +- {arguments.tolerance:g})",
       abs(starting - arguments.utilization) <= arguments.tolerance)
print(f"{'utilization with placement repair (%)':<44} {100 * cell_area / free:.1f}")
print(f"utilization_pct {starting:.1f} % {'ok' if abs(starting - arguments.utilization) <= arguments.tolerance else 'MISS'}")

# Pads and their sides
def side_of(inst):
    outline = box(inst.getBBox())
    distances = {
        "west": outline[0] - die.xMin(), "east": die.xMax() - outline[2],
        "south": outline[1] - die.yMin(), "north": die.yMax() - outline[3],
    }
    return min(distances, key=distances.get)


pad_of = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    pads = [iterm.getInst() for iterm in net.getITerms() if iterm.getInst().isPad()] if net else []
    if pads:
        pad_of[bterm.getName()] = pads[0]
wrong = []
for side, ports in SIDES.items():
    for port in ports:
        pad = pad_of.get(port)
        if pad is None or side_of(pad) != side:
            wrong.append(f"{port}:{side_of(pad) if pad else 'no pad'}")
figure("signal pads on their plan side", f"{52 - len(wrong)} of 52", not wrong)
for item in wrong:
    print(f"    {item}")
south = sorted((inst for inst in block.getInsts() if inst.isPad() and side_of(inst) == "south"
                and inst.getMaster().getName().startswith("sg13g2_IOPad")),
               key=lambda inst: inst.getBBox().xMin())
first = south[0].getName() if south else "none"
figure("first pad east of the SW corner", first, pad_of.get("clk") is not None and first == pad_of["clk"].getName())
for master, count in SUPPLY_PADS.items():
    placed = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    sides = {side_of(inst) for inst in placed}
    figure(f"{master} pads and sides", f"{len(placed)} on {len(sides)} sides", len(placed) == count and len(sides) == 4)
corners = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_Corner")
figure("corner cells", corners, corners == 4)

# Routing layers, in the database and in the flow's settings
technology = database.getTech()
top = technology.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
level = block.getMaxRoutingLayer()
figure("top signal layer in the database", technology.findRoutingLayer(level).getName() if level > 0 else "unset",
       0 < level <= top)
settings = (ROOT / "flow" / "timing_setup.tcl").read_text()
layers = re.findall(r"-(?:signal|clock) Metal(\d)-Metal(\d)", settings)
figure("top signal layer in flow/timing_setup.tcl", ", ".join(f"Metal{high}" for _, high in layers) or "none",
       bool(layers) and all(int(high) <= 5 for _, high in layers))

floorplan = (ROOT / "flow" / "floorplan.tcl").read_text()
setting = re.search(r"^set utilization ([\d.]+)", floorplan, re.M)
figure("utilization setting in flow/floorplan.tcl", setting.group(1) if setting else "none",
       bool(setting) and abs(100 * float(setting.group(1)) - UTILIZATION) < 0.01)
setting = re.search(r"^set halo ([\d.]+)", floorplan, re.M)
figure("halo setting in flow/floorplan.tcl (um)", setting.group(1) if setting else "none",
       bool(setting) and float(setting.group(1)) >= HALO_UM)

print(f"floorplan check: {len(misses)} misses")
sys.exit(1 if misses else 0)
