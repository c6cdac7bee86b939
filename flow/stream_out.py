# Final GDS: DEF with the kit's cell layouts, seal ring and metal fill
import os
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db

started = time.time()


def fail(message):
    print(f"stream_out: ERROR {message}", flush=True)
    sys.exit(1)


def log(message):
    print(f"stream_out: {time.time() - started:6.1f} s  {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def um(value):
    return round(value * 1000)


def_file = globals().get("def_file", "build/bobbinet/10_final.def")
gds_file = globals().get("gds_file", "build/bobbinet/10_final.gds")
top_name = "bobbinet"

for variable in ("PDK_ROOT", "FLOW_HOME"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2"))
sram_dir = os.environ.get("SRAM_DIR", os.path.join(kit, "libs.ref", "sg13g2_sram"))

# Masters, die and vias from the DEF text
text = open(need(def_file)).read()
if not re.search(rf"^DESIGN {top_name} ;", text, re.M):
    fail(f"{def_file} is not the design {top_name}")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die_corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()
die = db.Box(*(round(int(value) * 1000 / units) for value in die_corners))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
srams = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))
row_lines = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
wiring = text[text.find("\nSPECIALNETS"):]
used_vias = set(re.findall(r"\) ([A-Za-z]\w*)", wiring)) - {"NEW", "MASK", "RECT", "VIRTUAL", "SHAPE"}
del text, components, wiring

# LEF views, as the flow read them
lef_files = [need(os.path.join(platform, "lef", name))
             for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lef_files += [need(os.path.join(sram_dir, "lef", f"{name}.lef")) for name in srams]

# Rows, for the Activ keep-out
sites = {}
for path in lef_files:
    for name, width, height in re.findall(r"^SITE\s+(\S+)\s.*?SIZE\s+(\S+)\s+BY\s+(\S+)", open(path).read(), re.M | re.S):
        sites.setdefault(name, (um(float(width)), um(float(height))))
rows = []
for site, x, y, orientation, count_x, count_y, step_x, step_y in row_lines:
    if site not in sites:
        fail(f"row site {site} is in no LEF")
    width, height = sites[site]
    scale = 1000 / units
    span_x = (int(count_x) - 1) * int(step_x) * scale + width
    span_y = (int(count_y) - 1) * int(step_y) * scale + height
    rows.append(db.Box(0, 0, round(span_x), round(span_y)).moved(round(int(x) * scale), round(int(y) * scale)))

# The reader is set up here and not from the platform's .lyt, whose LEF paths
# count from the DEF's folder: read from anywhere else, the vias go missing
# with only a warning.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = need(os.path.join(platform, "sg13g2.map"))
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 0
lefdef.via_cellname_prefix = "VIA_"
lefdef.produce_via_geometry = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_pins = True
lefdef.produce_labels = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} after reading {def_file}")
missing_vias = sorted(name for name in used_vias if not layout.has_cell("VIA_" + name))
if missing_vias:
    fail(f"the DEF uses vias that the reader did not build: {' '.join(missing_vias[:10])}")
log(f"read {def_file}: {len(masters)} masters, {len(used_vias)} via kinds")

# Cell layouts
# Each master is emptied and marked a ghost cell, so that the GDS fills it.
# Later libraries skip cells already read: the SRAMs share subcells by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

gds_files = [need(os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")),
             need(os.path.join(kit, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds")),
             need(os.path.join(platform, "gds", "bondpad_70x70.gds"))]
gds_files += [need(os.path.join(sram_dir, "gds", f"{name}.gds")) for name in srams]
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, library_options)

empty = sorted(cell.name for cell in map(layout.cell, top.each_child_cell())
               if not cell.name.startswith("VIA_") and (cell.is_ghost_cell() or cell.is_empty()))
if empty:
    fail(f"{len(empty)} cells have no GDS: {' '.join(empty[:20])}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
log(f"merged {len(gds_files)} GDS files")

# Seal ring
# The kit's generator needs its PCell library, which only a klayout started
# with the sg13g2 technology and the kit's KLAYOUT_PATH has.
with tempfile.TemporaryDirectory() as scratch:
    ring_file = os.path.join(scratch, "sealring.gds")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech", "klayout"))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r",
               need(os.path.join(kit, "libs.tech", "klayout", "tech", "scripts", "sealring.py")),
               "-rd", f"width={die.width() / 1000}", "-rd", f"height={die.height() / 1000}",
               "-rd", f"offset_x={die.left / 1000}", "-rd", f"offset_y={die.bottom / 1000}",
               "-rd", f"output={ring_file}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(ring_file):
        fail(f"sealring.py failed: {result.stdout[-500:]} {result.stderr[-500:]}")
    ring_layout = db.Layout()
    ring_layout.read(ring_file)
ring_source = ring_layout.cell("sealring_top")
ring = layout.create_cell("sealring")
ring.copy_tree(ring_source)
top.insert(db.CellInstArray(ring.cell_index(), db.Trans()))

# Fill stays inside the ring's inner edge
edge_seal = db.Region(ring.begin_shapes_rec(layout.layer(39, 0)))
inner = edge_seal.holes().merged()
if inner.is_empty():
    fail("the seal ring has no inner edge")
log(f"seal ring {die.width() / 1000:.1f} x {die.height() / 1000:.1f} um, inner edge at {(inner.bbox().left - die.left) / 1000:.1f} um")

# Keep-out for Activ and GatPoly
# Every instance's full GDS extent counts, since wells and diffusion may reach
# past the LEF outline. The rows count too: filler cells close their gaps
# after routing.
front_keepout = db.Region()
bondpads = db.Region()
macro_boxes = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or instance.cell_index == ring.cell_index():
        continue
    box = instance.bbox()
    if name == "bondpad_70x70":
        bondpads.insert(box)
    front_keepout.insert(box)
    if name in srams:
        macro_boxes.setdefault(name, []).append(box)
front_keepout.insert(rows)

# Activ fill keeps the 11.2 um that Pad.d1R recommends from the bond pads, and
# 6 um from the seal ring, whose own Activ wants 4.9 (Seal.b).
front_region = inner.sized(-um(6.0)) - front_keepout.sized(um(1.2)) - bondpads.sized(um(11.2))

# Fill patterns
# Each pattern: layer, shapes in the fill cell, step in x and y, spacing to
# drawn shapes on the layer. Shapes stay at or below the rules' maximum width
# (5 um, and 10 um on the top metals). Metal3 to Metal5 get a sparser pattern
# because the pads and the SRAMs already bring them near 35%, and the limit is
# 60%. The top metals keep 3.05 um and not the rule's 3.0, as the kit's own
# filler does: 3.0 exactly gave stray markers there.
patterns = {
    "Metal1": (8, [(0, 0, 3.0, 3.0)], 4.2, 4.2, 0.5),
    "Metal2": (10, [(0, 0, 3.0, 3.0)], 4.2, 4.2, 0.5),
    "Metal3": (30, [(0, 0, 2.6, 2.6)], 4.2, 4.2, 0.5),
    "Metal4": (50, [(0, 0, 2.6, 2.6)], 4.2, 4.2, 0.5),
    "Metal5": (67, [(0, 0, 2.6, 2.6)], 4.2, 4.2, 0.5),
    "TopMetal1": (126, [(0, 0, 5.0, 10.0)], 8.05, 13.05, 3.05),
    "TopMetal2": (134, [(0, 0, 5.0, 10.0)], 8.05, 13.05, 3.05),
}
small_metal = ([(0, 0, 1.2, 1.2)], 2.0, 2.0)


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for number, left, bottom, right, top_edge in shapes:
        cell.shapes(layout.layer(number, 22)).insert(db.Box(um(left), um(bottom), um(right), um(top_edge)))
    return cell


def place(cell, region, step_x, step_y, remaining=None, margin=0):
    footprint = cell.bbox()
    origin = db.Point(die.left - footprint.left, die.bottom - footprint.bottom)
    before = top.child_instances()
    top.fill_region(region, cell.cell_index(), footprint, db.Vector(um(step_x), 0), db.Vector(0, um(step_y)), origin,
                    remaining, db.Vector(margin, margin), None)
    return top.child_instances() - before


# Activ and GatPoly fill
# A GatPoly square covers each Activ square with 0.3 um to spare (GFil.j asks
# for 0.18). Strips across the Activ, as in the kit's filler, left GatPoly at
# 13% of the die against its 15% minimum.
front_cell = fill_cell("fill_Activ_GatPoly", [(1, 0, 0, 4.4, 4.4), (5, -0.3, -0.3, 4.7, 4.7)])
count = place(front_cell, front_region, 5.8, 5.8)
log(f"Activ and GatPoly fill: {count} cells in {front_region.area() / 1e6:.0f} um2")

# Metal fill in tiles
# Existing shapes come flat from each tile and its margin, with the SRAMs left
# out: an SRAM is a keep-out as a whole on every layer that it draws on.
tile_size = um(400.0)
pattern_cells = {}
for layer_name, (number, shapes, step_x, step_y, spacing) in patterns.items():
    pattern_cells[layer_name] = (fill_cell(f"fill_{layer_name}", [(number, *shape) for shape in shapes]),
                                 fill_cell(f"fill_{layer_name}_small", [(number, *shape) for shape in small_metal[0]])
                                 if number not in (126, 134) else None)
sram_cells = [layout.cell(name).cell_index() for name in srams]
blockers = [layout.layer(26, 0), layout.layer(160, 0)]

for layer_name, (number, shapes, step_x, step_y, spacing) in patterns.items():
    layer_started = time.time()
    drawn = [layout.layer(number, 0), layout.layer(number, 2), layout.layer(number, 23), layout.layer(number, 24)]
    macro_keepout = db.Region()
    for name, boxes in macro_boxes.items():
        if not layout.cell(name).bbox(layout.layer(number, 0)).empty():
            macro_keepout.insert(boxes)
    big, small = pattern_cells[layer_name]
    placed = 0
    for x in range(die.left, die.right, tile_size):
        for y in range(die.bottom, die.top, tile_size):
            tile = db.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top))
            region = inner.sized(-um(2.0)) & db.Region(tile.enlarged(-um(0.4), -um(0.4)))
            if region.is_empty():
                continue
            window = tile.enlarged(um(6.0), um(6.0))
            existing = db.Region()
            for layer in drawn + blockers:
                shapes_in_tile = top.begin_shapes_rec_touching(layer, window)
                shapes_in_tile.unselect_cells(sram_cells)
                existing.insert(shapes_in_tile)
            keepout = existing.sized(um(spacing)) + macro_keepout.sized(um(max(spacing, 1.0)))
            region -= keepout
            if small is None:
                placed += place(big, region, step_x, step_y)
            else:
                remaining = db.Region()
                placed += place(big, region, step_x, step_y, remaining, um(0.8))
                placed += place(small, remaining, *small_metal[1:])
    log(f"{layer_name} fill: {placed} cells in {time.time() - layer_started:.0f} s")

# Write
os.makedirs(os.path.dirname(os.path.abspath(gds_file)), exist_ok=True)
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
# No write time in the headers, so that the same database gives the same file
save.gds2_write_timestamps = False
top.write(gds_file, save)
log(f"wrote {gds_file}")
