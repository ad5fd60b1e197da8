#!/usr/bin/env python3
# Size of each unit after synthesis, against the flow's flat netlist
import argparse
import gzip
import json
import re
import subprocess
import sys

UNITS = [
    ("tpe_framing", "u_stream.u_framing"),
    ("tpe_crc32c", "u_stream.u_crc"),
    ("tpe_conn_state", "u_stream.u_conn_state"),
    ("tpe_region_cache", "u_lookup.u_region_cache"),
    ("tpe_protect", "u_lookup.u_protect"),
    ("tpe_pagelist_cache", "u_lookup.u_pagelist_cache"),
    ("tpe_miss", "u_lookup.u_miss"),
    ("tpe_placement", "u_lookup.u_placement"),
    ("tpe_regs", "u_regs"),
]
GROUPS = [("tpe", ""), ("tpe_stream", "u_stream"), ("tpe_lookup", "u_lookup")]


def fail(message):
    print(f"FAIL unit_size: {message}")
    sys.exit(1)


def liberty_areas(paths):
    areas = {}
    cell = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    area = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = area.match(line)
                if match and name is not None and name not in areas:
                    areas[name] = float(match.group(1))
                    name = None
    return areas


# Cell counts of a cell-type table: standard cells, flops, clock gates,
# standard-cell area, macros and macro area
def tally(types, areas, where, submodules=()):
    figures = {"cells": 0, "flops": 0, "gates": 0, "area": 0.0, "macros": 0, "macro_area": 0.0}
    for kind, count in types.items():
        if kind in submodules:
            continue
        if kind not in areas:
            fail(f"{where}: no Liberty area for cell {kind}")
        if kind.startswith("fakeram"):
            figures["macros"] += count
            figures["macro_area"] += count * areas[kind]
            continue
        figures["cells"] += count
        figures["area"] += count * areas[kind]
        if kind.startswith("DFF"):
            figures["flops"] += count
        elif kind.startswith("ICG"):
            figures["gates"] += count
    return figures


def add(total, figures):
    for key, value in figures.items():
        total[key] = total.get(key, 0) + value


parser = argparse.ArgumentParser()
parser.add_argument("--stat", required=True, help="stat -json of the synthesis with the units kept")
parser.add_argument("--netlist", required=True, help="flat netlist of the flow's synthesis")
parser.add_argument("--tolerance", type=float, default=0.05)
args = parser.parse_args()

libraries = subprocess.run(["tclsh"], input="source flow/common.tcl\nputs [liberty_files SS]\n",
                           capture_output=True, text=True)
if libraries.returncode != 0 or not libraries.stdout.split():
    fail(f"no Liberty list from flow/common.tcl: {libraries.stderr.strip()}")
areas = liberty_areas(libraries.stdout.split())

# Units kept as modules. The frontend names each module type$instance.
try:
    with open(args.stat) as handle:
        text = handle.read()
    modules = json.loads(text[text.index("{"):])["modules"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read {args.stat}: {error}")

by_instance = {}
submodules = {name.lstrip("\\") for name in modules}
for name, module in modules.items():
    kind, _, instance = name.lstrip("\\").partition("$")
    path = instance.partition(".")[2] if "." in instance else ""
    by_instance[(kind, path)] = module

unknown = sorted(set(by_instance) - set(UNITS + GROUPS))
if unknown:
    fail(f"modules kept but not reported: {unknown}")

rows = []
kept = {}
for kind, path in UNITS + GROUPS:
    module = by_instance.get((kind, path))
    if module is None:
        fail(f"no module {kind} at {path or 'top'} in {args.stat}")
    rows.append((kind, tally(module["num_cells_by_type"], areas, kind, submodules)))
groups = {}
for kind, figures in rows[len(UNITS):]:
    add(groups, figures)
rows = rows[:len(UNITS)] + [("top and groups", groups)]
for kind, figures in rows:
    add(kept, figures)

# Flat netlist of the flow
flat_types = {}
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
try:
    with open(args.netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                flat_types[match.group(1)] = flat_types.get(match.group(1), 0) + 1
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")
if not flat_types:
    fail(f"no cell instances in {args.netlist}")
flat = tally(flat_types, areas, args.netlist)

# Table
header = ("Module", "Cells", "Flops", "Clock gates", "Area (um2)", "Macros")
lines = []
for kind, figures in rows + [("sum of modules", kept), ("flat netlist", flat)]:
    lines.append((kind, f"{figures['cells']:,}", f"{figures['flops']:,}", f"{figures['gates']:,}",
                  f"{figures['area']:,.0f}", f"{figures['macros']}"))
widths = [max(len(str(line[column])) for line in lines + [header]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
print(rule)
for line in lines:
    print(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
print(rule)

cell_share = kept["cells"] / flat["cells"] - 1
area_share = kept["area"] / flat["area"] - 1
print(f"macro area {kept['macro_area']:,.0f} um2 kept, {flat['macro_area']:,.0f} um2 flat")
summary = (f"modules sum to {kept['cells'] + kept['macros']:,} cells and {kept['area']:,.0f} um2 of standard cells, "
           f"the flat netlist has {flat['cells'] + flat['macros']:,} and {flat['area']:,.0f} um2 "
           f"({cell_share:+.1%} cells, {area_share:+.1%} area)")
if kept["macros"] != flat["macros"] or abs(cell_share) > args.tolerance or abs(area_share) > args.tolerance:
    fail(f"{summary}, beyond {args.tolerance:.0%} or macros differ")
print(f"PASS unit_size: {summary}")
