# Chip GDS

import os
import re
import subprocess
import time

import klayout.db as db

def_file = globals().get("def_file", "build/flow/final.def")
gds_file = globals().get("gds_file", "build/flow/final.gds")
work_dir = globals().get("work_dir", "build/gds")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
start = time.time()
os.makedirs(work_dir, exist_ok=True)


def step(message):
    print(f"gds: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    raise RuntimeError(f"gds: {message}")


# Read the DEF's masters
with open(def_file) as text:
    design = text.read()
top_name = re.search(r"^DESIGN (\S+) ;", design, re.M)[1]
components = design[design.index("\nCOMPONENTS "):design.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))

# Find the kit views
# Cells, pads and bond pads come from the flow platform. Each macro's LEF
# and layout come from the platform where it has them, else from the kit's
# SRAM folder, as in the layout flow.
lef_files = [os.path.join(platform, "lef", name) for name in (
    "sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
layout_files = [os.path.join(platform, "gds", name) for name in (
    "sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
for master in sorted(name for name in masters if name.startswith("RM_IHPSG13_")):
    folder = platform if os.path.exists(os.path.join(platform, "lef", master + ".lef")) else sram
    lef_files.append(os.path.join(folder, "lef", master + ".lef"))
    layout_files.append(os.path.join(folder, "gds", master + ".gds"))
for path in lef_files + layout_files:
    if not os.path.exists(path):
        fail(f"no file {path}")

# Check that every master has a layout
# The kit's SRAM layouts hold a few empty cells of their own, which are no
# fault of the merge.
drawn_cells, shipped_empty = set(), set()
for path in layout_files:
    library = db.Layout()
    library.read(path)
    drawn_cells |= {cell.name for cell in library.each_cell()}
    shipped_empty |= {cell.name for cell in library.each_cell() if cell.bbox().empty()}
undrawn = sorted(masters - drawn_cells)
if undrawn:
    fail(f"{len(undrawn)} masters have no layout: {' '.join(undrawn[:10])}")

# Stream the DEF with the cells' layouts
# The LEF files are given with their full paths, because the platform's
# technology file looks for them beside the DEF, and a LEF that is not
# found there costs the vias with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_layout_files = layout_files
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF holds no cell {top_name}")

# Check the placements
expected = int(re.search(r"^COMPONENTS (\d+) ;", design, re.M)[1])
placed = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell.name in masters)
if placed != expected:
    fail(f"{placed} cells placed for the DEF's {expected} components")
step(f"streamed {def_file}: {placed} cells of {len(masters)} masters")

# Draw the seal ring
# The kit's generator draws the ring and its EdgeSeal boundary over the
# whole die given to it.
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M)[1])
corners = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", design, re.M).groups()
die = db.DBox(*(int(value) / units for value in corners))
seal_file = os.path.join(work_dir, "sealring.gds")
if os.path.exists(seal_file):
    os.remove(seal_file)
with open(os.path.join(work_dir, "sealring.log"), "w") as log:
    subprocess.run(
        ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit_klayout, "tech", "scripts", "sealring.py"),
         "-rd", f"width={die.width():.3f}", "-rd", f"height={die.height():.3f}", "-rd", f"output={seal_file}"],
        env=dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_klayout), stdout=log, stderr=subprocess.STDOUT)
seal_layout = db.Layout()
if os.path.exists(seal_file):
    seal_layout.read(seal_file)
ring = seal_layout.cell("sealring")
if ring is None or ring.dbbox() != die.moved(-die.left, -die.bottom):
    fail(f"the kit's generator drew no seal ring of the die's size, see {work_dir}/sealring.log")
seal = layout.create_cell("sealring")
seal.copy_tree(ring)
placement = db.DTrans(die.left, die.bottom)
top.insert(db.DCellInstArray(seal.cell_index(), placement))
inside_seal = db.Region(seal.begin_shapes_rec(layout.layer(39, 0))).merged().holes()
inside_seal.transform(placement.to_itype(layout.dbu))
step(f"seal ring of {die.width():.1f} x {die.height():.1f} um")

# Fill
# Each layer gets its patterns, the largest first and the next in what is
# left, each piece of free area at the offset that fits the most copies.
# Bars along the routing direction then fit between the routed wires.
# Copies keep their pattern's spacing from each other and the layer's
# distance from its drawn shapes, seal ring included, both with a margin
# over the kit's rules (MFil.b, MFil.c, TM1Fil.b, TM1Fil.c, GFil.c, GFil.d
# and AFil.i).
#
# Activ and GatPoly fill are one pattern, a GatPoly square over each Activ
# square with the 0.18 um end cap of GFil.j, so that both reach their
# density in the little room outside the cells.
#
# The large metal squares stand closest on Metal2 and farthest apart on
# Metal5. The pad ring draws almost no Metal2 but Metal3 to TopMetal1 over
# 80% of its area, and Metal5 is also filled over the macros, so one
# pattern for all would leave Metal2 near its 35% floor and take Metal5
# towards its 60% limit.
front_end = (1, 5, 6, 7, 14, 28, 31, 44, 46)
activ_large = [((1, 22), (0.2, 0.2, 4.6, 4.6)), ((5, 22), (0.0, 0.0, 4.8, 4.8))]
activ_small = [((1, 22), (0.2, 0.2, 1.4, 1.4)), ((5, 22), (0.0, 0.0, 1.6, 1.6))]


def box(number, width, height):
    return [((number, 22), (0.0, 0.0, width, height))]


fill_patterns = {
    # layer: (GDS layers kept apart from, distance, [(boxes on GDS layers, spacing)]), all in um
    "Activ": (front_end, 1.5, [(activ_large, 0.9), (activ_small, 0.9)]),
    "Metal1": ((8,), 0.5, [(box(8, 4.0, 4.0), 0.8), (box(8, 3.0, 1.0), 0.6), (box(8, 1.0, 1.0), 0.6)]),
    "Metal2": ((10,), 0.5, [(box(10, 4.0, 4.0), 0.6), (box(10, 1.0, 3.0), 0.6), (box(10, 1.0, 1.0), 0.6)]),
    "Metal3": ((30,), 0.5, [(box(30, 4.0, 4.0), 1.2), (box(30, 3.0, 1.0), 0.6), (box(30, 1.0, 1.0), 0.6)]),
    "Metal4": ((50,), 0.5, [(box(50, 4.0, 4.0), 1.6), (box(50, 1.0, 3.0), 0.6), (box(50, 1.0, 1.0), 0.6)]),
    "Metal5": ((67,), 0.5, [(box(67, 4.0, 4.0), 2.0), (box(67, 3.0, 1.0), 0.6), (box(67, 1.0, 1.0), 0.6)]),
    "TopMetal1": ((126,), 3.1, [(box(126, 10.0, 10.0), 3.1), (box(126, 5.0, 5.0), 3.1)]),
    "TopMetal2": ((134,), 3.1, [(box(134, 10.0, 10.0), 3.1), (box(134, 5.0, 5.0), 3.1)]),
}

# Sort the placed cells by their LEF class
classes = {}
for path in lef_files:
    with open(path) as text:
        for words in (line.split() for line in text):
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro not in classes:
                classes[macro] = words[1]
outlines, cells = [], db.Region()
for instance in top.each_inst():
    kind = classes.get(instance.cell.name)
    if kind in ("BLOCK", "PAD", "COVER"):
        outlines.append((instance.bbox(), instance.cell, kind))
    elif kind == "CORE":
        cells.insert(instance.bbox())


def drawn(numbers, skipped):
    shapes = db.Region()
    for number in numbers:
        iterator = top.begin_shapes_rec(layout.layer(number, 0))
        iterator.unselect_cells([cell.cell_index() for cell in layout.each_cell() if classes.get(cell.name) in skipped])
        shapes.insert(iterator)
    return shapes


# Fill each layer
# Pads and bond pads keep all fill out, macros only that of the layers they
# draw, and cells that of Activ and GatPoly. The kit's SRAMs draw nothing
# above Metal4, and without Metal5 fill over them the 800 um windows around
# them stay under 25% of Metal5. The keep-out grows by the distance less
# half the closest spacing, since every footprint carries half its spacing.
# The offsets follow the free area's corners, which lie on the
# manufacturing grid, and every copy is checked to lie on it too.
with open(lef_files[0]) as text:
    grid = round(float(re.search(r"MANUFACTURINGGRID (\S+) ;", text.read())[1]) / layout.dbu)
die_area = die.area()
for name, (numbers, distance, patterns) in fill_patterns.items():
    if name == "Activ":
        keep_out = cells + drawn(numbers, ("BLOCK", "PAD", "COVER", "CORE"))
    else:
        keep_out = drawn(numbers, ("BLOCK", "PAD", "COVER"))
    for outline, cell, kind in outlines:
        if kind != "BLOCK" or any(not cell.bbox(layout.layer(number, 0)).empty() for number in numbers):
            keep_out.insert(outline)
    closest = min(spacing for _, spacing in patterns) / 2
    area = inside_seal - keep_out.sized(round((distance - closest) / layout.dbu))
    covered = 0.0
    for index, (boxes, spacing) in enumerate(patterns):
        pattern = layout.create_cell(f"fill_{name}_{index}")
        for layer, corners in boxes:
            pattern.shapes(layout.layer(*layer)).insert(db.DBox(*corners))
        footprint = pattern.dbbox().enlarged(spacing / 2, spacing / 2)
        left = db.Region()
        top.fill_region(area, pattern.cell_index(), footprint.to_itype(layout.dbu), None, left)
        places = [place.disp for parent in pattern.each_parent_inst() for place in parent.inst().each_trans()]
        if any(place.x % grid or place.y % grid for place in places):
            fail(f"{name} fill lies off the {grid * layout.dbu} um grid")
        covered += len(places) * db.DBox(*boxes[0][1]).area()
        area = left
    step(f"{name} fill covers {100 * covered / die_area:.1f}% of the die")

# Check the chip pins
# Sign-off's LVS finds each pin by its label on the metal's label layer
# (datatype 25), which must lie on that metal's drawn shape (datatype 0).
pins = design[design.index("\nPINS "):design.index("\nEND PINS")]
expected = len(re.findall(r"\+ LAYER ", pins))
labels, stray = 0, []
for number in (8, 10, 30, 50, 67, 126, 134):
    metal = db.Region(top.shapes(layout.layer(number, 0)))
    for text in db.Texts(top.shapes(layout.layer(number, 25))).each():
        labels += 1
        if metal.interacting(db.Region(db.Box(text.position(), text.position()).enlarged(1))).is_empty():
            stray.append(text.string)
if labels != expected or stray:
    fail(f"{labels} pin labels for {expected} pin shapes, {len(stray)} off their metal: {' '.join(stray[:10])}")
step(f"{labels} pin labels on their metal")

# Write and read back
# The GDS takes its name only once it has read back whole, so that make
# never finds a broken one up to date. It carries no time stamps, so that
# two builds of one layout give the same file, byte for byte.
part_file = gds_file + ".part"
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(part_file, save)
check = db.Layout()
check.read(part_file)
tops = [cell.name for cell in check.top_cells()]
if tops != [top_name]:
    fail(f"{part_file} has the top cells {' '.join(tops)}")
empty = [check.cell(index).name for index in check.top_cell().called_cells()
         if check.cell(index).is_ghost_cell()
         or check.cell(index).bbox().empty() and re.sub(r"\$\d+$", "", check.cell(index).name) not in shipped_empty]
if empty:
    fail(f"{part_file} places {len(empty)} empty cells: {' '.join(sorted(empty)[:10])}")
os.replace(part_file, gds_file)
step(f"wrote {gds_file}: one top cell {top_name}, {check.cells()} cells, none missing or empty")
