import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("floorplan", help="a database that still has the corridor's M4 and M6 obstructions")
parser.add_argument("routed", help="the routed database")
parser.add_argument("--min-free", type=int, default=550, help="M4 and M6 tracks clear over the whole band")
args = parser.parse_args()

LAYERS = ("M4", "M6")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"FAIL  cannot read {path}")
    return db.getChip().getBlock()


# BAND FROM THE FLOORPLAN
floorplan = load(args.floorplan)
dbu = floorplan.getDbUnitsPerMicron()
band = {}
for obstruction in floorplan.getObstructions():
    box = obstruction.getBBox()
    name = box.getTechLayer().getName()
    if name in LAYERS:
        band[name] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
if set(band) != set(LAYERS):
    sys.exit(f"FAIL  {args.floorplan} has corridor obstructions on {' '.join(sorted(band)) or 'no layer'}, not M4 and M6")

# WIRES AND VIA LANDINGS IN THE BAND
routed = load(args.routed)
if routed.getDbUnitsPerMicron() != dbu:
    sys.exit("FAIL  the two databases have different units")
shapes = {name: [] for name in LAYERS}
routed_nets = 0
for net in routed.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    routed_nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            # A via counts on its bottom and top layers with its whole outline.
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                names = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                names = {shape.getTechLayer().getName()}
            for name in names & set(LAYERS):
                left, bottom, right, top = band[name]
                if shape.xMax() > left and shape.xMin() < right and shape.yMax() > bottom and shape.yMin() < top:
                    shapes[name].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), net.getName()))
if routed_nets == 0:
    sys.exit(f"FAIL  {args.routed} has no routed signal net")

# TRACKS CLEAR OVER THE BAND
free_total = 0
for name in LAYERS:
    left, bottom, right, top = band[name]
    grid = routed.findTrackGrid(routed.getDataBase().getTech().findLayer(name))
    if grid is None:
        sys.exit(f"FAIL  no track grid on {name}")
    # Tracks under a supply strap were never held, as in the floorplan's count.
    layer = routed.getDataBase().getTech().findLayer(name)
    clearance = layer.getSpacing() + layer.getWidth() // 2
    straps = [(wire.yMin() - clearance, wire.yMax() + clearance)
              for net in routed.getNets() if net.isSpecial() for swire in net.getSWires() for wire in swire.getWires()
              if wire.getTechLayer() is not None and wire.getTechLayer().getName() == name
              and wire.xMin() < right and wire.xMax() > left]
    tracks = [y for y in grid.getGridY() if bottom <= y <= top and not any(low < y < high for low, high in straps)]
    used = set()
    for x0, y0, x1, y1, _ in shapes[name]:
        for y in tracks:
            if y0 <= y <= y1:
                used.add(y)
    length = sum(x1 - x0 for x0, y0, x1, y1, _ in shapes[name]) / dbu
    nets = len({entry[4] for entry in shapes[name]})
    free = len(tracks) - len(used)
    free_total += free
    print(f"{name}: {len(tracks)} tracks in the band, {free} clear, {len(used)} used by {nets} nets "
          f"({length:.1f} um of wire and landings)")

verdict = "pass" if free_total >= args.min_free else "FAIL"
print(f"{verdict}  ECO corridor: {free_total} M4 and M6 tracks clear over the whole band, at least {args.min_free} wanted")
sys.exit(0 if free_total >= args.min_free else 1)
