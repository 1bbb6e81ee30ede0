#!/usr/bin/env python3
import argparse
import re
import sys
from itertools import groupby
from pathlib import Path

HOLD_SHARE_LIMIT = 10.0
SLVT_SHARE_LIMIT = 32.0
UTILIZATION = {"mre_slice": 54.0, "mre_lookup": 52.0}
UTILIZATION_MARGIN = 1.0
CHANNEL_LIMIT = 12.0
COPIES = {"mre_top": 1, "mre_slice": 4, "mre_lookup": 1}

# Cells without function: taps, fill and decap.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# repair_timing names each hold buffer hold<N>, under its module's path.
HOLD = re.compile(r"(^|/)hold\d+$")
SCAN_TWIN = re.compile(r"^DFFHQNx\d_ASAP7_75t_(\w+)$")

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS: {text}")


def stop(text):
    print(f"MISS: {text}")
    print("design_targets: cannot run")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        stop(f"{path} has no UNITS")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        stop(f"{path} has no COMPONENTS")
    components = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            stop(f"{path}: unparsed component '{entry.strip()[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        components.append((words[1], words[2], location))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        stop(f"{path} has no ROW")
    return scale, components, rows


def core_area(rows, scale, site_height):
    x_min = min(int(row[1]) for row in rows) / scale
    y_min = min(int(row[2]) for row in rows) / scale
    x_max = max((int(row[1]) + int(row[3]) * int(row[5])) for row in rows) / scale
    y_max = max(int(row[2]) for row in rows) / scale + site_height
    return (x_max - x_min) * (y_max - y_min)


def area_of(master, sizes, path):
    if master not in sizes:
        stop(f"{path}: no LEF size for {master}")
    width, height = sizes[master]
    return width * height


def footprint(master, location, sizes, scale, path):
    area_of(master, sizes, path)
    width, height = sizes[master]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + round(width * scale), location[1] + round(height * scale))


def widest_plain_area(core, blocks):
    """The core is cut at every edge of a partition or logic cell into a grid whose cells are each wholly
    occupied or wholly plain, and the largest empty rectangles of that grid are found row by row from a
    height histogram. The width of a plain area is the narrow side of its rectangle, and the widest one
    is returned as (width, area, (x0, y0, x1, y1)) in database units."""
    x_min, y_min, x_max, y_max = core
    inside = []
    for x0, y0, x1, y1 in blocks:
        x0, y0, x1, y1 = max(x0, x_min), max(y0, y_min), min(x1, x_max), min(y1, y_max)
        if x0 < x1 and y0 < y1:
            inside.append((x0, y0, x1, y1))
    xs = sorted({x_min, x_max} | {block[0] for block in inside} | {block[2] for block in inside})
    ys = sorted({y_min, y_max} | {block[1] for block in inside} | {block[3] for block in inside})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: i for i, y in enumerate(ys)}

    # OCCUPIED GRID CELLS
    plain = [bytearray(b"\x01") * (len(xs) - 1) for _ in range(len(ys) - 1)]
    for x0, y0, x1, y1 in inside:
        first, last = column[x0], column[x1]
        taken = bytes(last - first)
        for r in range(row[y0], row[y1]):
            plain[r][first:last] = taken

    # LARGEST RECTANGLES ABOVE EACH ROW
    best = (0, 0, None)
    heights = [0] * (len(xs) - 1)
    for r in range(len(ys) - 1):
        step = ys[r + 1] - ys[r]
        heights = [height + step if free else 0 for height, free in zip(heights, plain[r])]
        stack = []
        start = 0
        for height, run in groupby(heights + [0]):
            left = start
            while stack and stack[-1][1] > height:
                left, top = stack.pop()
                width = xs[start] - xs[left]
                if (min(width, top), width * top) > best[:2]:
                    best = (min(width, top), width * top, (xs[left], ys[r + 1] - top, xs[start], ys[r + 1]))
            if height and (not stack or stack[-1][1] < height):
                stack.append((left, height))
            start += sum(1 for _ in run)
    return best


def synthesis_area(netlist, sizes):
    """Cell area of the synthesised netlist, each flop at the size of its scan twin."""
    area = 0.0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", Path(netlist).read_text(), re.M):
        twin = SCAN_TWIN.match(master)
        area += area_of(f"SDFHx1_ASAP7_75t_{twin.group(1)}" if twin else master, sizes, netlist)
    return area


parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "DEF", "SYNTH"), required=True)
args = parser.parse_args()

sizes = read_sizes(args.lef)
site_height = 0.270
totals = {"cells": 0, "slvt": 0, "area": 0.0, "hold": 0.0}
top_components = None
top_scale = None
top_rows = None

print(f"{'level':<11} {'cells':>7} {'SLVT %':>7} {'cell um2':>9} {'hold':>5} {'hold um2':>9} {'hold %':>7}  database")
for name, def_path, synth in args.level:
    for path in (def_path, synth):
        if not Path(path).is_file():
            stop(f"{name} has no {path}")
    scale, components, rows = read_def(def_path)
    cells = [(inst, master) for inst, master, _ in components if master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in "R L SL SRAM".split()))]
    logic = [(inst, master) for inst, master in cells if not PHYSICAL.match(master)]
    macros = [master for _, master, _ in components if not master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in "R L SL SRAM".split()))]
    if not logic:
        stop(f"{def_path} holds no logic cell")
    area = sum(area_of(master, sizes, def_path) for _, master in logic)
    hold = [(inst, master) for inst, master in logic if HOLD.search(inst)]
    hold_area = sum(area_of(master, sizes, def_path) for _, master in hold)
    slvt = sum(1 for _, master in logic if master.endswith("_SL"))
    slvt_share = 100.0 * slvt / len(logic)
    hold_share = 100.0 * hold_area / area
    print(f"{name:<11} {len(logic):>7} {slvt_share:>7.1f} {area:>9.1f} {len(hold):>5} {hold_area:>9.1f} {hold_share:>7.2f}  {def_path}")
    if hold_share >= HOLD_SHARE_LIMIT:
        miss(f"{name}: hold buffers are {hold_share:.2f}% of cell area, not under {HOLD_SHARE_LIMIT:g}%")
    if slvt_share > SLVT_SHARE_LIMIT:
        miss(f"{name}: SLVT cells are {slvt_share:.1f}% of cells, over {SLVT_SHARE_LIMIT:g}%")
    copies = COPIES[name]
    totals["cells"] += copies * len(logic)
    totals["slvt"] += copies * slvt
    totals["area"] += copies * area
    totals["hold"] += copies * hold_area

    if name in UTILIZATION:
        core = core_area(rows, scale, site_height)
        macro_area = sum(area_of(master, sizes, def_path) for master in macros)
        taps = sum(area_of(master, sizes, def_path) for _, master in cells if PHYSICAL.match(master))
        outline = 100.0 * (synthesis_area(synth, sizes) + macro_area) / core
        placed = 100.0 * (area + macro_area) / core
        print(f"{'':<11} utilization {outline:.1f}% from synthesis (target {UTILIZATION[name]:g}%), "
              f"{placed:.1f}% in the database, {100.0 * (area + taps + macro_area) / core:.1f}% with taps, core {core:.1f} um2")
        if abs(outline - UTILIZATION[name]) > UTILIZATION_MARGIN:
            miss(f"{name}: the outline holds the synthesised cells and macros at {outline:.1f}%, "
                 f"not {UTILIZATION[name]:g}% within {UTILIZATION_MARGIN:g} point")
    if name == "mre_top":
        top_components, top_scale, top_rows = components, scale, rows

print(f"{'whole':<11} {totals['cells']:>7} {100.0 * totals['slvt'] / totals['cells']:>7.1f} {totals['area']:>9.1f} "
      f"{'':>5} {totals['hold']:>9.1f} {100.0 * totals['hold'] / totals['area']:>7.2f}  (four slices counted)")

# CHANNELS
# A plain channel is the gap between neighbouring partitions in the top.
if top_components is None:
    stop("no mre_top level was given")
partitions = []
for inst, master, location in top_components:
    if master in ("mre_slice", "mre_lookup"):
        if location is None:
            stop(f"partition {inst} is not placed in the top")
        outline = footprint(master, location, sizes, top_scale, "the partitions' LEF")
        west, south, east, north = (value / top_scale for value in outline)
        partitions.append((west, east, south, north, inst))
if len(partitions) != 5:
    stop(f"the top places {len(partitions)} partitions, expected 5")
partitions.sort()
print("\nchannel                 width um")
for west, east in zip(partitions, partitions[1:]):
    if west[3] <= east[2] or east[3] <= west[2]:
        stop(f"{west[4]} and {east[4]} do not face each other across a channel")
    width = east[0] - west[1]
    print(f"{west[4] + ' - ' + east[4]:<23} {width:8.3f}")
    if width > CHANNEL_LIMIT:
        miss(f"the channel between {west[4]} and {east[4]} is {width:.3f} um, over {CHANNEL_LIMIT:g} um")
    if width < 0:
        miss(f"{west[4]} and {east[4]} overlap")

# PLAIN TOP AREAS
# Every region of the top's core without a partition or a logic cell, also
# beside the partitions, such as a band between a partition and the core edge.
blocks = []
for inst, master, location in top_components:
    if PHYSICAL.match(master):
        continue
    if location is None:
        stop(f"{inst} is not placed in the top")
    blocks.append(footprint(master, location, sizes, top_scale, "the top's DEF"))
row_height = round(site_height * top_scale)
core = (min(int(row[1]) for row in top_rows), min(int(row[2]) for row in top_rows),
        max(int(row[1]) + int(row[3]) * int(row[5]) for row in top_rows), max(int(row[2]) for row in top_rows) + row_height)
narrow, _, rectangle = widest_plain_area(core, blocks)
if rectangle is None:
    stop("the top's core has no plain area at all, not even a channel")
x0, y0, x1, y1 = (value / top_scale for value in rectangle)
print("\nA plain top area is a region of the top's core that holds neither a partition nor a logic cell (taps, fill and decap do not count).")
print("The core is cut at every edge of a partition or logic cell into a grid, and the width of a plain area is the narrow side "
      "of its empty grid rectangle, exact to the database unit.")
print(f"widest plain area       {narrow / top_scale:8.3f}  x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f} um ({x1 - x0:.3f} x {y1 - y0:.3f} um)")
if narrow / top_scale > CHANNEL_LIMIT:
    miss(f"the widest plain top area is {narrow / top_scale:.3f} um wide, over {CHANNEL_LIMIT:g} um, "
         f"at x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f} um")

if misses:
    print(f"design_targets: FAILED with {len(misses)} misses")
    sys.exit(1)
print("design_targets: passed")
