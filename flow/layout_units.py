# Cells of a placed database by unit, with macros, M7 bands and pins, for the
# layout picture: openroad -python, from the project root
import collections
import json
import os
import re
import sys

import odb

UNITS = [
    ("framing", "u_stream.u_framing."),
    ("CRC32c", "u_stream.u_crc."),
    ("connection state", "u_stream.u_conn_state."),
    ("region cache", "u_lookup.u_region_cache."),
    ("protection", "u_lookup.u_protect."),
    ("page-list cache", "u_lookup.u_pagelist_cache."),
    ("miss handling", "u_lookup.u_miss."),
    ("placement", "u_lookup.u_placement."),
    ("registers", "u_regs."),
]
MACROS = [
    (r"u_stream\.u_conn_state\.g_bank\\?\[(\d+)\\?\]", "connection bank {}"),
    (r"u_lookup\.u_region_cache\.g_way\\?\[(\d+)\\?\]", "region way {}"),
    (r"u_lookup\.u_pagelist_cache\.g_way\\?\[(\d+)\\?\]\.u_data", "page-list data {}"),
    (r"u_lookup\.u_pagelist_cache\.g_way\\?\[(\d+)\\?\]\.u_tag", "page-list tag {}"),
]
PORT_GROUPS = ["rx_", "pay_", "plc_", "ctx_", "axil_", "err_", "scan_"]
BIN_UM = 1.0
# Nets wider than this (resets, enables, scan enable) say little about where
# a cell belongs, so the unit search does not cross them.
MAX_NET_PINS = 24


def fail(message):
    print(f"FAIL layout_units: {message}")
    sys.exit(1)


source = os.environ.get("PICTURE_INPUT", "")
target = os.environ.get("PICTURE_DATA", "")
if not os.path.isfile(source) or not target:
    fail(f"no database '{source}' or no output path")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Macros by instance name
macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    label = None
    for pattern, text in MACROS:
        match = re.match(pattern, name)
        if match:
            label = text.format(match.group(1))
    if label is None:
        fail(f"macro {name} has no short name")
    box = inst.getBBox()
    macros.append({"name": label, "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()]})
if len(macros) != 12:
    fail(f"expected 12 macros, found {len(macros)}")

# Standard cells. A flop or clock gate keeps its register's name, and so its
# unit. Synthesized logic and buffers have no unit in their names, and take
# the unit of the nearest named cells along the signal nets.
cells = []
unit_of = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    index = len(cells)
    cells.append(inst)
    name = inst.getName()
    for unit, (_, prefix) in enumerate(UNITS):
        if name.startswith(prefix):
            unit_of[index] = unit
            break
named = len(unit_of)

index_of = {inst.getId(): index for index, inst in enumerate(cells)}
neighbours = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    iterms = net.getITerms()
    if len(iterms) > MAX_NET_PINS:
        continue
    if any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in iterms):
        continue
    members = [index_of[iterm.getInst().getId()] for iterm in iterms if iterm.getInst().getId() in index_of]
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

frontier = list(unit_of)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for index in frontier:
        for other in neighbours[index]:
            if other not in unit_of:
                votes[other][unit_of[index]] += 1
    reached = {other: count.most_common(1)[0][0] for other, count in votes.items()}
    unit_of.update(reached)
    frontier = list(reached)

# Cell area by unit in square bins, each bin given to the unit with most area
columns = int(die.dx() / dbu / BIN_UM) + 1
rows = int(die.dy() / dbu / BIN_UM) + 1
bin_area = collections.defaultdict(collections.Counter)
counts = collections.Counter()
for index, inst in enumerate(cells):
    unit = unit_of.get(index, len(UNITS))
    counts[unit] += 1
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    bin_area[(int(x / BIN_UM), int(y / BIN_UM))][unit] += box.getDX() * box.getDY() / dbu / dbu
bins = [[] for _ in range(len(UNITS) + 1)]
for (column, row), areas in bin_area.items():
    unit = areas.most_common(1)[0][0]
    bins[unit].append([column, row])

# M7 bands, from the floorplan's obstructions
bands = []
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == "M7":
        bands.append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])

if not bands:
    fail("no M7 obstructions for the NIC bands")

# Pins by interface
pins = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = next((prefix for prefix in PORT_GROUPS if bterm.getName().startswith(prefix)), "clocks and resets")
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        pins[group].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])

missing = [prefix for prefix in PORT_GROUPS if not pins[prefix]]
if missing:
    fail(f"no pins of {', '.join(missing)}")

units = [name for name, _ in UNITS] + ["clock tree and other"]
for unit, name in enumerate(units):
    print(f"{name}: {counts[unit]} cells")
print(f"{len(cells)} cells, {named} named by unit, {len(cells) - sum(counts[u] for u in range(len(UNITS)))} left without a unit")
data = {
    "dbu": dbu,
    "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
    "bin_um": BIN_UM,
    "units": units,
    "bins": bins,
    "macros": macros,
    "bands": bands,
    "pins": pins,
}
with open(target, "w") as handle:
    json.dump(data, handle)
print(f"wrote {target}")
