# Kit cells in their surroundings

import hashlib
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

gds_file, work_dir, threads = sys.argv[1], sys.argv[2], sys.argv[3]
kit_drc = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
start = time.time()


def step(message):
    print(f"drc-kit-cells: {message} ({time.time() - start:.0f} s)", flush=True)


def fail(message):
    print(f"drc-kit-cells: FAIL {message}", flush=True)
    sys.exit(1)


# Cells read as black boxes
# Sign-off's DRC reads the kit's pads, bond pads, pad-ring corners and
# fillers and SRAMs as black boxes and counts no marker inside them, so a
# shape that the flow draws into such a cell is never checked against the
# cell's own layout there.
kit_cell = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+|RM_IHPSG13_\w+)$")
pad_cell = re.compile(r"^sg13g2_IOPad\w+$")
margin = 10.0

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_file} has {len(tops)} top cells")
top = tops[0]
kit_instances = [instance.dup() for instance in top.each_inst() if kit_cell.match(instance.cell.name)]
if not kit_instances:
    fail(f"{gds_file} places no kit pad, bond pad or SRAM")
windows = [instance.bbox().enlarged(round(margin / layout.dbu)) for instance in kit_instances]

# Kit cells on the manufacturing grid
# The lone placements below keep each group's first cell on a whole micron,
# so a kit cell placed off the 5 nm grid would show as such only here.
grid = round(0.005 / layout.dbu)
off_grid = [instance.cell.name for instance in kit_instances
            if instance.cell_inst.trans.disp.x % grid or instance.cell_inst.trans.disp.y % grid]
if off_grid:
    fail(f"{len(off_grid)} kit cells placed off the 5 nm grid: {' '.join(off_grid[:5])}")
window_area = db.Region(windows).merged().area() * layout.dbu ** 2 / 1e6
step(f"read {gds_file}: {len(kit_instances)} kit cells, windows of {window_area:.2f} mm2 with a {margin:.0f} um margin")

# Cut the windows out
# Every shape and instance that touches a window is copied whole into a new
# top cell, so that no cut edge makes a marker of its own.
cut = layout.create_cell(top.name + "_kit_cells")
copied = set()
for window in windows:
    for instance in top.each_touching_inst(window):
        key = str(instance.cell_inst)
        if key not in copied:
            copied.add(key)
            cut.insert(instance.cell_inst)
shape_count = 0
for layer in layout.layer_indexes():
    seen = set()
    for window in windows:
        for shape in top.shapes(layer).each_touching(window):
            key = str(shape)
            if key not in seen:
                seen.add(key)
                cut.shapes(layer).insert(shape)
    shape_count += len(seen)
step(f"cut {len(copied)} instances and {shape_count} shapes of the top cell")

# Place the kit cells alone
# One instance of each kit cell, each pad with the bond pads on it, goes
# into a second top cell with 100 um between groups. The same decks on that
# cell show which markers belong to the kit's layout alone. It has no seal
# ring, so it must not share the cut's top cell (Seal.l).
dbu = layout.dbu
groups = {}
extents = []
for instance in kit_instances:
    name = instance.cell.name
    if name.startswith("bondpad_"):
        continue
    members = [instance]
    if pad_cell.match(name):
        members += [other for other in kit_instances
                    if other.cell.name.startswith("bondpad_") and other.bbox().touches(instance.bbox())]
    extent = db.Box()
    for member in members:
        extent += member.bbox()
    extents.append((name, extent.to_dtype(dbu), instance.dcplx_trans))
    groups.setdefault(name, (members, extent))
alone = layout.create_cell(top.name + "_kit_alone")
x = 0
step_size = round(1.0 / dbu)
spacing = round(100.0 / dbu)
placed = []
for name, (members, extent) in groups.items():
    origin = members[0].cell_inst.trans.disp
    shift = db.Trans(x - extent.left + (extent.left - origin.x) % step_size,
                     -extent.bottom + (extent.bottom - origin.y) % step_size)
    for member in members:
        alone.insert(member.cell_inst.transformed(shift))
    moved = db.DCplxTrans(shift.to_dtype(dbu))
    placed.append((name, extent.transformed(shift).to_dtype(dbu), moved * members[0].dcplx_trans,
                   [(member.cell.name, moved * member.dcplx_trans) for member in members]))
    x += (extent.width() + spacing + step_size) // step_size * step_size
step(f"placed {len(groups)} kit cells alone")

# Write each top cell to a file of its own
os.makedirs(work_dir, exist_ok=True)
files = {}
for cell in (cut, alone):
    files[cell.name] = os.path.join(work_dir, cell.name + ".gds")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(cell.cell_index())
    layout.write(files[cell.name], save)
step(f"wrote {' and '.join(files.values())}")


# Run the kit's decks
# The main deck and the extra rules run. Density alone is left out, since
# a cut of the die has no meaningful density. The runner merges the
# tables' reports into one, and every table that it started must have
# logged its end. The kit cells alone give the same markers for the same
# file, so their run is kept under the file's digest and taken again by a
# later check of a layout with the same kit cells.
def run_decks(cell, keep=False):
    gds = files[cell.name]
    with open(gds, "rb") as data:
        digest = hashlib.sha256(data.read()).hexdigest()[:16]
    run_dir = os.path.join(work_dir, cell.name)
    if keep:
        run_dir = os.path.join(os.path.dirname(os.path.abspath(work_dir)), "kit_alone", digest)
    log_file = os.path.join(run_dir + ".log")
    if keep and os.path.exists(run_dir + ".done"):
        step(f"{cell.name}: the run of {run_dir} holds the same file")
    else:
        subprocess.run(["rm", "-rf", run_dir, run_dir + ".done"], check=True)
        os.makedirs(os.path.dirname(run_dir), exist_ok=True)
        with open(log_file, "w") as log:
            result = subprocess.run(
                [sys.executable, os.path.join(kit_drc, "run_drc.py"), f"--path={gds}", f"--topcell={cell.name}",
                 f"--run_dir={run_dir}", f"--mp={threads}", f"--density_thr={threads}", "--no_density"],
                stdout=log, stderr=subprocess.STDOUT)
        step(f"{cell.name}: kit decks ended with exit code {result.returncode}")
    with open(log_file) as text:
        runner_log = text.read()
    prefix = f"{cell.name}_{cell.name}_"
    tables = {name[len(prefix):-4] for name in os.listdir(run_dir) if name.startswith(prefix) and name.endswith(".log")}
    if "sg13g2_maximal" not in tables:
        fail(f"the extra rules did not run on {cell.name}, see {log_file}")
    unfinished = [table for table in sorted(tables) if table != "sg13g2_maximal"
                  and f"tables '{table}' completed" not in runner_log]
    if "maximum ruleSet completed" not in runner_log:
        unfinished.append("sg13g2_maximal")
    if unfinished:
        fail(f"the tables {' '.join(unfinished)} did not finish on {cell.name}, see {log_file}")
    report = os.path.join(run_dir, prefix + "full.lyrdb")
    if not os.path.exists(report):
        fail(f"the kit decks wrote no merged report {report}")
    markers = []
    for _, item in ElementTree.iterparse(report):
        if item.tag != "item":
            continue
        value = item.find("values/value")
        if value is None:
            fail(f"a marker without a place in {report}")
        markers.append((item.findtext("category").strip("'"), item.findtext("cell"), marker_box(value.text)))
        item.clear()
    step(f"{cell.name}: {len(tables)} rule tables finished, {len(markers)} markers")
    if "ERROR" in runner_log and not markers:
        fail(f"the kit decks failed without a marker, see {log_file}")
    if keep:
        open(run_dir + ".done", "w").close()
    return markers


def marker_box(text):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[1])]
    if len(numbers) < 4:
        fail(f"a marker that cannot be read: {text[:80]}")
    xs, ys = numbers[0::2], numbers[1::2]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


# Markers of the kit cells alone
# Each marker is kept in the coordinates of the cell that holds it, and
# where that cell is a group's member also in those of the group's first
# cell, as is one in the top cell inside a group.
tolerance = 1.0
cell_own, group_own = {}, {}
for rule, cell, box in run_decks(alone, keep=True):
    if cell != alone.name:
        cell_own.setdefault((rule, cell), []).append(box)
    for name, extent, transform, members in placed:
        if cell == alone.name:
            boxes = [box] if box.inside(extent) else []
        else:
            boxes = [box.transformed(member_transform) for member_name, member_transform in members if member_name == cell]
        for placed_box in boxes:
            group_own.setdefault((rule, name), []).append(placed_box.transformed(transform.inverted()))


def same_place(box, boxes):
    return any(abs(box.left - other.left) <= tolerance and abs(box.bottom - other.bottom) <= tolerance
               and abs(box.right - other.right) <= tolerance and abs(box.top - other.top) <= tolerance
               for other in boxes)


# Markers around the kit cells
# A marker is the kit's own when the kit cells alone give one of the same
# rule at the same place, to within 1 um, in the same cell, or, in the top
# cell, inside a group at that place in the group's coordinates. The
# tolerance covers markers whose edges run on into an abutting kit cell.
counted, excused = {}, {}
for rule, cell, box in run_decks(cut):
    if cell != cut.name:
        own = same_place(box, cell_own.get((rule, cell), []))
    else:
        own = any(box.inside(extent.enlarged(tolerance, tolerance))
                  and same_place(box.transformed(transform.inverted()), group_own.get((rule, name), []))
                  for name, extent, transform in extents)
    (excused if own else counted).setdefault(rule, []).append(box)

# Report
for rule in sorted(excused):
    print(f"drc-kit-cells: note: {rule}: {len(excused[rule])} markers of the kit's own cells, "
          "which give the same where they stand alone", flush=True)
for rule in sorted(counted):
    places = "; ".join(f"({box.left:.3f}, {box.bottom:.3f})" for box in counted[rule][:3])
    print(f"drc-kit-cells: {rule}: {len(counted[rule])} markers, at {places} um", flush=True)
total = sum(len(boxes) for boxes in counted.values())
if total:
    fail(f"{total} markers of {len(counted)} rules around the kit cells")
step("PASS, no marker around the kit cells beyond their own")
