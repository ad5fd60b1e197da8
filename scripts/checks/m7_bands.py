# Reserved M7 bands of a routed database: openroad -python, from the project root
import os
import subprocess
import sys

import odb


def fail(message):
    print(f"FAIL m7_bands: {message}")
    sys.exit(1)


path = os.environ.get("CHECK_INPUT", "")
if not os.path.isfile(path):
    fail(f"no database {path}")

# Band count and share from the flow settings, laid out as the floorplan does
settings = subprocess.run(["tclsh"], input='source flow/settings.tcl\nputs "$nic_band_count $nic_band_share"\n',
                          capture_output=True, text=True)
try:
    count, share = int(settings.stdout.split()[0]), float(settings.stdout.split()[1])
except (IndexError, ValueError):
    fail(f"no band settings in flow/settings.tcl: {settings.stderr.strip()}")

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
m7 = db.getTech().findLayer("M7")
die = block.getDieArea()
band_pitch = die.dx() / count
band_width = band_pitch * share
bands = [(die.xMin() + band * band_pitch + (band_pitch - band_width) / 2,
          die.xMin() + band * band_pitch + (band_pitch + band_width) / 2) for band in range(count)]

shapes = 0
hits = []


def check(kind, owner, layer, x0, x1):
    global shapes
    if layer is None or layer.getName() != m7.getName():
        return
    shapes += 1
    for band_x0, band_x1 in bands:
        if x1 > band_x0 and x0 < band_x1:
            hits.append(f"{kind} of {owner} at x {x0 / dbu:.3f} to {x1 / dbu:.3f}")


def check_via(kind, owner, via, x, y):
    for box in via.getBoxes():
        check(kind, owner, box.getTechLayer(), box.xMin() + x, box.xMax() + x)


# Special wires, signal and clock wires, and their vias
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                check_via("special via", net.getName(), box.getTechVia() or box.getBlockVia(), x, y)
            else:
                check("special wire", net.getName(), box.getTechLayer(), box.xMin(), box.xMax())

    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    path_record = odb.dbWirePath()
    shape_record = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path_record):
        while paths.getNextShape(shape_record):
            shape = shape_record.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                check_via("via", net.getName(), shape.getTechVia() or shape.getVia(), x, y)
            else:
                check("wire", net.getName(), shape.getTechLayer(), shape.xMin(), shape.xMax())

# Block pins
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            check("pin", bterm.getName(), box.getTechLayer(), box.xMin(), box.xMax())

# Band width against the M7 tracks over the die
grid = block.findTrackGrid(m7)
if grid is None:
    fail("no M7 track grid")
tracks = [x for x in grid.getGridX() if die.xMin() <= x <= die.xMax()]
if len(tracks) < 2:
    fail("no M7 tracks over the die")
track_pitch = tracks[1] - tracks[0]
reserved = count * band_width / track_pitch
inside = sum(1 for x in tracks for band_x0, band_x1 in bands if band_x0 <= x <= band_x1)
summary = (f"{count} bands of {band_width / dbu:.3f} um, {reserved:.1f} tracks of {len(tracks)} "
           f"(a third is {len(tracks) / 3:.1f}, {inside} track lines inside), "
           f"{shapes} M7 shapes checked, in {path}")

if abs(reserved - len(tracks) / 3) > 1:
    fail(f"bands hold {reserved:.1f} tracks, not a third of {len(tracks)}; {summary}")
if hits:
    fail(f"{len(hits)} M7 shapes in a band, first {'; '.join(hits[:4])}; {summary}")
print(f"PASS m7_bands: no M7 wire, via or pin in a band; {summary}")
