#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SHARES = {"mre_top": 2.5, "mre_slice": 0.5, "mre_lookup": 0.5}
RAILS = ("VDD", "VSS")

misses = []


def stop(text):
    print(f"MISS: {text}")
    print("ir_sum: cannot run")
    sys.exit(1)


def rail_drops(level, path):
    """{rail: (pct, mV)} from the ir items of one level's report."""
    if not path.is_file():
        stop(f"{level} has no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        stop(f"{path} is not JSON: {error}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        stop(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    items = {item.get("name"): item for item in ir.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            stop(f"{path} has no item drop/{rail}")
        found = re.match(r"\s*([-+\d.eE]+) %.*?([-+\d.eE]+) mV", item.get("text", ""))
        if not found:
            stop(f"{path}: drop/{rail} gives no figure: '{item.get('text', '')}'")
        drops[rail] = (float(found.group(1)), float(found.group(2)))

    # The figure is the worse rail, so it must agree with the items read.
    figures = report.get("figures", {}) | ir.get("figures", {})
    figure = figures.get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        stop(f"{path} has no figure ir_drop_pct")
    worst = max(pct for pct, _ in drops.values())
    if abs(figure - worst) > 1e-3 * max(1.0, abs(worst)):
        stop(f"{path}: ir_drop_pct {figure:.4g} is not the worse rail's {worst:.4g}")
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs=3, metavar="LEVEL=REPORT")
args = parser.parse_args()

levels = {}
for entry in args.reports:
    level, _, path = entry.partition("=")
    if level not in SHARES:
        stop(f"unknown level {level}")
    levels[level] = rail_drops(level, Path(path))
if set(levels) != set(SHARES):
    stop(f"need a report for each of {', '.join(SHARES)}")

# SUM
# A cell in a partition sees its own level's drop on top of the top's, so
# each rail adds the top to the worse partition.
print(f"{'rail':<5} {'level':<11} {'drop %':>7} {'mV':>7} {'share %':>8}")
for rail in RAILS:
    for level, drops in levels.items():
        pct, mv = drops[rail]
        print(f"{rail:<5} {level:<11} {pct:>7.3f} {mv:>7.2f} {SHARES[level]:>8.1f}")
    partition = max(("mre_slice", "mre_lookup"), key=lambda level: levels[level][rail][0])
    total = levels["mre_top"][rail][0] + levels[partition][rail][0]
    total_mv = levels["mre_top"][rail][1] + levels[partition][rail][1]
    print(f"{rail:<5} {'sum':<11} {total:>7.3f} {total_mv:>7.2f} {LIMIT_PCT:>8.1f}  (top and {partition})")
    if total > LIMIT_PCT:
        misses.append(rail)
        print(f"MISS: {rail} drops {total:.3f}% over the levels, more than {LIMIT_PCT:g}%")

if misses:
    print(f"ir_sum: FAILED on {', '.join(misses)}")
    sys.exit(1)
print("ir_sum: passed")
