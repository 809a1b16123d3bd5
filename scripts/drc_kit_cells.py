# Kit cells in their surroundings

import concurrent.futures
import fcntl
import hashlib
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

gds_file, work_dir, threads = sys.argv[1], sys.argv[2], int(sys.argv[3])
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
sram_cell = re.compile(r"^RM_IHPSG13_\w+$")
orientations = {"r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135"}
margin = 10.0
context = 20.0
tolerance = 1.0

layout = db.Layout()
layout.read(gds_file)
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_file} has {len(tops)} top cells")
top = tops[0]
kit_instances = [instance.dup() for instance in top.each_inst() if kit_cell.match(instance.cell.name)]
if not kit_instances:
    fail(f"{gds_file} places no kit pad, bond pad or SRAM")
odd = [instance.cell.name for instance in kit_instances
       if instance.cell_inst.is_complex() or instance.is_regular_array()]
if odd:
    fail(f"{len(odd)} kit cells placed with a magnification, an odd angle or as an array: {' '.join(odd[:5])}")
kit_indexes = sorted({cell.cell_index() for cell in layout.each_cell() if kit_cell.match(cell.name)})

# Kit cells on the manufacturing grid
# The lone placements below keep each group's first cell on a whole micron,
# so a kit cell placed off the 5 nm grid would show as such only here.
grid = round(0.005 / dbu)
off_grid = [instance.cell.name for instance in kit_instances
            if instance.cell_inst.trans.disp.x % grid or instance.cell_inst.trans.disp.y % grid]
if off_grid:
    fail(f"{len(off_grid)} kit cells placed off the 5 nm grid: {' '.join(off_grid[:5])}")


def orientation(transform):
    return str(transform).split()[0]


# Group the kit cells
# A group is a kit cell with the bond pads that touch it. Groups of one
# master, one orientation and the same bond pads at the same places are
# alike, and the kit cells alone hold one of each.
groups = []
for instance in kit_instances:
    name = instance.cell.name
    if name.startswith("bondpad_"):
        continue
    members = [instance]
    if pad_cell.match(name):
        members += [other for other in kit_instances
                    if other.cell.name.startswith("bondpad_") and other.bbox().touches(instance.bbox())]
    anchor = instance.cell_inst.trans
    extent = db.Box()
    for member in members:
        extent += member.bbox()
    relative = tuple(sorted((member.cell.name, str(anchor.inverted() * member.cell_inst.trans)) for member in members))
    groups.append({"key": (name, orientation(anchor), relative), "members": members,
                   "extent": extent, "anchor": anchor})
loose = [instance.cell.name for instance in kit_instances if instance.cell.name.startswith("bondpad_")
         and not any(instance in group["members"] for group in groups)]
if loose:
    fail(f"{len(loose)} bond pads touch no kit pad: {' '.join(loose[:5])}")
kinds = {}
for group in groups:
    kinds.setdefault(group["key"], group)
step(f"read {gds_file}: {len(kit_instances)} kit cells in {len(groups)} groups of {len(kinds)} kinds")


# Parts of the check
# The decks run on parts side by side: each SRAM master with its
# instances, and the pad ring by side.
box = top.bbox()


def part_of(group):
    name = group["key"][0]
    if sram_cell.match(name):
        return name
    middle = group["extent"].center()
    distances = {"west": middle.x - box.left, "east": box.right - middle.x,
                 "south": middle.y - box.bottom, "north": box.top - middle.y}
    return "ring_" + min(distances, key=distances.get)


# Cut the windows out
# A window reaches 10 um beyond a kit cell, and only markers that touch a
# window count. Each part's top cell holds every instance and shape of the
# top cell within 20 um more of its windows, whole, and every polygon that
# touches a window is completed on its layer from the rest of the die,
# outside the kit cells. A wire, implant or tie that runs out of a window so
# keeps its whole area, and whatever a rule reads beside a window within
# 20 um is there. What the cut or a completed polygon lacks further off,
# such as the contacts along a row's tie, can give markers there, outside
# the windows.
cut_parts = {}
for group in groups:
    cut_parts.setdefault(part_of(group), []).append(group)
cut_cells, windows, part_regions = {}, [], {}
for part, members in sorted(cut_parts.items()):
    cell = layout.create_cell(f"{top.name}_kit_cells_{part}")
    part_windows = [member.bbox().enlarged(round(margin / dbu)) for group in members for member in group["members"]]
    windows += [window.to_dtype(dbu) for window in part_windows]
    part_regions[part] = db.Region(part_windows)
    reach = [window.enlarged(round(context / dbu)) for window in part_windows]
    copied = set()
    for area in reach:
        for instance in top.each_touching_inst(area):
            key = str(instance.cell_inst)
            if key not in copied:
                copied.add(key)
                cell.insert(instance.cell_inst)
    for layer in layout.layer_indexes():
        seen = set()
        for area in reach:
            for shape in top.shapes(layer).each_touching(area):
                key = str(shape)
                if key not in seen:
                    seen.add(key)
                    cell.shapes(layer).insert(shape)
    cut_cells[part] = cell
step(f"cut {len(cut_cells)} parts: {' '.join(sorted(cut_cells))}")


def flat_region(cell, layer):
    shapes = db.RecursiveShapeIterator(layout, cell, layer)
    shapes.unselect_cells(kit_indexes)
    return db.Region(shapes)


completed = 0
for layer in layout.layer_indexes():
    whole = None
    for part, cell in cut_cells.items():
        taken = flat_region(cell, layer)
        seed = taken.interacting(part_regions[part])
        if seed.is_empty():
            continue
        if whole is None:
            whole = flat_region(top, layer).merged()
        rest = whole.interacting(seed) - taken
        completed += rest.count()
        cell.shapes(layer).insert(rest)
step(f"completed the cut polygons with {completed} pieces from the rest of the die")

# Place the kit cells alone
# One group of each kind goes into a second set of top cells, in the
# orientation that the layout gives it, with 100 um between groups and its
# first cell on the same place within a micron as in the layout, so that
# the grid and every rule that depends on direction see it as there. They
# hold no seal ring, so they must not share the cut's top cells (Seal.l).
step_size = round(1.0 / dbu)
spacing = round(100.0 / dbu)
alone_parts = {}
for key, group in kinds.items():
    alone_parts.setdefault(key[0] if sram_cell.match(key[0]) else "ring", []).append(group)
alone_cells, placed = {}, []
for part, members in sorted(alone_parts.items()):
    cell = layout.create_cell(f"{top.name}_kit_alone_{part}")
    x = 0
    for group in members:
        extent, anchor = group["extent"], group["anchor"]
        shift = db.Trans(x - extent.left + (extent.left - anchor.disp.x) % step_size,
                         -extent.bottom + (extent.bottom - anchor.disp.y) % step_size)
        for member in group["members"]:
            cell.insert(member.cell_inst.transformed(shift))
        placed.append({"key": group["key"], "part": part, "extent": extent.transformed(shift),
                       "anchor": shift * anchor})
        x += (extent.width() + spacing + step_size) // step_size * step_size
    alone_cells[part] = cell
step(f"placed {len(kinds)} kinds of kit cell alone in {len(alone_cells)} parts")

# Write each part to a file of its own
os.makedirs(work_dir, exist_ok=True)
files = {}
for cell in list(cut_cells.values()) + list(alone_cells.values()):
    files[cell.name] = os.path.join(work_dir, cell.name + ".gds")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(cell.cell_index())
    layout.write(files[cell.name], save)
step(f"wrote {len(files)} files to {work_dir}")


# Run the kit's decks
# The main deck and the extra rules run on each part, one process a part.
# Density alone is left out, since a cut of the die has no meaningful
# density. Every table that the runner started must have logged its end.
# The kit cells alone give the same markers for the same file, so their run
# is kept under the file's digest and taken again by a later check of a
# layout with the same kit cells.
def run_decks(cell, keep):
    gds = files[cell.name]
    if not keep:
        run_dir = os.path.join(work_dir, cell.name)
        run_kit_drc(cell, gds, run_dir)
        return read_markers(cell, run_dir, run_dir + ".log")
    with open(gds, "rb") as data:
        digest = hashlib.sha256(data.read()).hexdigest()[:16]
    run_dir = os.path.join(os.path.dirname(os.path.abspath(work_dir)), "kit_alone", f"{cell.name}_{digest}")
    os.makedirs(os.path.dirname(run_dir), exist_ok=True)
    # Hold the kept run while it is made, since checks of other products
    # may ask for the same file at the same time.
    with open(run_dir + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if os.path.exists(run_dir + ".done"):
            step(f"{cell.name}: the run of {run_dir} holds the same file")
        else:
            run_kit_drc(cell, gds, run_dir)
        markers = read_markers(cell, run_dir, run_dir + ".log")
        open(run_dir + ".done", "w").close()
    return markers


def run_kit_drc(cell, gds, run_dir):
    subprocess.run(["rm", "-rf", run_dir, run_dir + ".done"], check=True)
    os.makedirs(os.path.dirname(run_dir), exist_ok=True)
    with open(run_dir + ".log", "w") as log:
        result = subprocess.run(
            [sys.executable, os.path.join(kit_drc, "run_drc.py"), f"--path={gds}", f"--topcell={cell.name}",
             f"--run_dir={run_dir}", "--mp=1", "--density_thr=1", "--no_density"],
            stdout=log, stderr=subprocess.STDOUT)
    step(f"{cell.name}: kit decks ended with exit code {result.returncode}")


def read_markers(cell, run_dir, log_file):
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
    if "ERROR" in runner_log and not markers:
        fail(f"the kit decks failed without a marker, see {log_file}")
    step(f"{cell.name}: {len(tables)} rule tables finished, {len(markers)} markers")
    return markers


def marker_box(text):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[1])]
    if len(numbers) < 4:
        fail(f"a marker that cannot be read: {text[:80]}")
    xs, ys = numbers[0::2], numbers[1::2]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


# The SRAMs' bit cells take the longest, so their parts start first.
jobs = [(cell, False) for cell in cut_cells.values()] + [(cell, True) for cell in alone_cells.values()]
jobs.sort(key=lambda job: -sum(instance.bbox().area() for instance in job[0].each_inst()
                               if sram_cell.match(instance.cell.name)))
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
    runs = dict(zip([cell.name for cell, _ in jobs], pool.map(lambda job: run_decks(*job), jobs)))


# Markers in the top cell's coordinates
# The decks report a marker in the cell that holds it, under a variant name
# (cell:r90) where its orientation matters. Each marker is carried to every
# place of that cell, of that orientation, in the part's top cell.
def top_markers(cell, markers):
    holders = {holder.partition(":")[0] for _, holder, _ in markers if holder != cell.name}
    unknown = [name for name in holders if not layout.has_cell(name)]
    if unknown:
        fail(f"markers in {' '.join(sorted(unknown)[:3])}, which {cell.name} does not hold")
    places = {}
    if holders:
        instances = cell.begin_instances_rec()
        instances.targets = [layout.cell(name).cell_index() for name in holders]
        for instance in instances.each():
            places.setdefault(instance.inst_cell().name, []).append(instance.dtrans() * instance.inst_dtrans())
    boxes = []
    for rule, holder, marker in markers:
        if holder == cell.name:
            boxes.append((rule, marker))
            continue
        name, _, variant = holder.partition(":")
        if name not in places:
            fail(f"a {rule} marker in {holder}, which {cell.name} does not place")
        for transform in places[name]:
            if variant in orientations and orientation(transform) != variant:
                continue
            boxes.append((rule, marker.transformed(transform)))
    return boxes


# Markers of the kit cells alone
# Each is kept in the coordinates of the first cell of the group that holds
# it, for the group's kind.
own = {}
for part, cell in alone_cells.items():
    for rule, marker in top_markers(cell, runs[cell.name]):
        for group in placed:
            if group["part"] != part:
                continue
            if marker.inside(group["extent"].to_dtype(dbu).enlarged(tolerance, tolerance)):
                local = marker.transformed(db.DCplxTrans(group["anchor"].inverted().to_dtype(dbu)))
                own.setdefault((rule, group["key"]), []).append(local)


def same_place(marker, boxes):
    return any(marker.inside(other.enlarged(tolerance, tolerance))
               or (abs(marker.left - other.left) <= tolerance and abs(marker.bottom - other.bottom) <= tolerance
                   and abs(marker.right - other.right) <= tolerance and abs(marker.top - other.top) <= tolerance)
               for other in boxes)


# Markers around the kit cells
# A marker is the kit's own when it lies in a group, to within 1 um, and
# the group's kind gives one of the same rule alone that holds it or stands
# at the same place, to within 1 um. The tolerance covers markers whose
# edges run on into an abutting kit cell, such as the bond pad's space to
# the guard ring that runs on from a pad into the I/O filler beside it. A
# marker that two parts share is taken once.
found = set()
for cell in cut_cells.values():
    for rule, marker in top_markers(cell, runs[cell.name]):
        found.add((rule, round(marker.left, 3), round(marker.bottom, 3), round(marker.right, 3), round(marker.top, 3)))
counted, excused, outside = {}, {}, {}
for rule, left, bottom, right, top_edge in sorted(found):
    marker = db.DBox(left, bottom, right, top_edge)
    if not any(marker.touches(window) for window in windows):
        outside.setdefault(rule, []).append(marker)
        continue
    mine = any(marker.inside(group["extent"].to_dtype(dbu).enlarged(tolerance, tolerance))
               and same_place(marker.transformed(db.DCplxTrans(group["anchor"].inverted().to_dtype(dbu))),
                              own.get((rule, group["key"]), []))
               for group in groups)
    (excused if mine else counted).setdefault(rule, []).append(marker)

# Report
for rule in sorted(outside):
    print(f"drc-kit-cells: note: {rule}: {len(outside[rule])} markers outside the windows, not counted", flush=True)
for rule in sorted(excused):
    print(f"drc-kit-cells: note: {rule}: {len(excused[rule])} markers of the kit's own cells, "
          "which give the same where they stand alone", flush=True)
for rule in sorted(counted):
    places = "; ".join(f"({marker.left:.3f}, {marker.bottom:.3f})" for marker in counted[rule][:3])
    print(f"drc-kit-cells: {rule}: {len(counted[rule])} markers, at {places} um", flush=True)
total = sum(len(markers) for markers in counted.values())
if total:
    fail(f"{total} markers of {len(counted)} rules around the kit cells")
step("PASS, no marker around the kit cells beyond their own")
