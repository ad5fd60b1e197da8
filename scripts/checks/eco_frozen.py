# Macro placement and power grid of the ECO database against the base: openroad -python, from the project root
import os
import sys
from collections import Counter

import odb


def fail(message):
    print(f"FAIL eco_frozen: {message}")
    sys.exit(1)


start_path = os.environ.get("CHECK_START", "")
final_path = os.environ.get("CHECK_INPUT", "")
for path in (start_path, final_path):
    if not os.path.isfile(path):
        fail(f"no database {path}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no design in {path}")
    return db, chip.getBlock()


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return found


# Every shape of the supply nets: straps, rails and vias of the grid, and the
# supply pins
def grid(block):
    shapes = Counter()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        name = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() or box.getBlockVia()
                    shapes[(name, "via", via.getName(), x, y)] += 1
                else:
                    shapes[(name, "wire", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    shapes[(name, "pin", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


start_db, start_block = load(start_path)
final_db, final_block = load(final_path)
dbu = start_block.getDbUnitsPerMicron()


def where(entry):
    master, x, y, orient, status = entry
    return f"{master} at ({x / dbu:.3f}, {y / dbu:.3f}) {orient} {status}"


def shape_text(shape):
    net, kind, layer, *coordinates = shape
    return f"{net} {kind} {layer} at {', '.join(f'{value / dbu:.3f}' for value in coordinates)}"


problems = []
start_macros = macros(start_block)
final_macros = macros(final_block)
if not start_macros:
    fail(f"no macro in {start_path}")
for name, entry in sorted(start_macros.items()):
    if name not in final_macros:
        problems.append(f"macro {name} missing")
    elif final_macros[name] != entry:
        problems.append(f"macro {name} {where(entry)}, now {where(final_macros[name])}")
for name in sorted(set(final_macros) - set(start_macros)):
    problems.append(f"macro {name} added")

start_grid = grid(start_block)
final_grid = grid(final_block)
if not start_grid:
    fail(f"no supply shape in {start_path}")
missing = start_grid - final_grid
added = final_grid - start_grid
if missing or added:
    first = [f"missing {shape_text(shape)}" for shape in sorted(missing)[:3]]
    first += [f"added {shape_text(shape)}" for shape in sorted(added)[:3]]
    problems.append(f"grid: {sum(missing.values())} shapes missing, {sum(added.values())} added ({'; '.join(first)})")

summary = (f"{len(start_macros)} macros and {sum(start_grid.values())} supply shapes of {start_path} "
           f"against {final_path}")
if problems:
    fail(f"{len(problems)} differences, {'; '.join(problems[:6])}; {summary}")
print(f"PASS eco_frozen: macros and grid unchanged; {summary}")
