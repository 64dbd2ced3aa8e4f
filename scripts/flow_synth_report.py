#!/usr/bin/env python3
"""Summarize the synthesized netlist: cell counts and areas, standard cells apart from macros."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("stat", help="JSON from yosys stat -json")
parser.add_argument("--macro-lefs", nargs="+", required=True, help="LEF files of the macros")
parser.add_argument("--output", required=True, help="area summary, one 'name value' a line")
args = parser.parse_args()

with open(args.stat) as handle:
    modules = json.load(handle)["modules"]
if len(modules) != 1:
    sys.exit(f"expected one flat module, found {len(modules)}")
module = next(iter(modules.values()))
counts = module["num_cells_by_type"]

# Macro sizes from their LEF views
macro_sizes = {}
for path in args.macro_lefs:
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        macro_sizes[name] = float(width) * float(height)
macros = list(macro_sizes)

macro_count = sum(counts.get(name, 0) for name in macros)
macro_area = sum(counts.get(name, 0) * macro_sizes[name] for name in macros)
cell_count = module["num_cells"] - macro_count
cell_area = module["area"] - macro_area
flop_count = sum(n for name, n in counts.items() if re.match(r"(DFF|SDF|ASYNC_DFF)", name))

flavours = {"L": 0, "R": 0, "SL": 0}
for name, n in counts.items():
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if match:
        flavours[match.group(1)] += n
if sum(flavours.values()) != cell_count:
    sys.exit("some standard cells have no threshold flavour in their name")

summary = {
    "std_cells": cell_count,
    "std_cell_area_um2": round(cell_area, 3),
    "flops": flop_count,
    "macros": macro_count,
    "macro_area_um2": round(macro_area, 3),
    "lvt_cells": flavours["L"],
    "rvt_cells": flavours["R"],
    "slvt_cells": flavours["SL"],
}
with open(args.output, "w") as handle:
    for key, value in summary.items():
        handle.write(f"{key} {value}\n")

print(f"synthesis: {cell_count} standard cells ({flop_count} flops), {cell_area:.1f} um2")
print(f"synthesis: {macro_count} macros, {macro_area:.1f} um2")
print(f"synthesis: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}"
      f" ({100.0 * flavours['SL'] / max(cell_count, 1):.1f}% SLVT)")
