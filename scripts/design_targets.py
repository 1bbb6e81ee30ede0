#!/usr/bin/env python3
import argparse
import re
import sys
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
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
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
        top_components, top_scale = components, scale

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
        area_of(master, sizes, "the partitions' LEF")
        width, height = sizes[master]
        partitions.append((location[0], location[0] + width, location[1], location[1] + height, inst))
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

if misses:
    print(f"design_targets: FAILED with {len(misses)} misses")
    sys.exit(1)
print("design_targets: passed")
