# NETS THAT LOSE THEIR WIRES BEFORE AN ECO'S ROUTE
# Writes the first FREE_NETS of eco_route.tcl: net names, one a line, for
# the ECO's route to route afresh in its first try.
#   BEFORE_DB: the routed database that the ECO started from
#   IN_DB:     the ECO's database (eco.tcl's output)
#   OUT_LIST:  the list to write
#
# Two kinds of net kept their wires through eco.tcl and are freed here:
# - nets whose kept wires, on any layer, lie over a cell that the ECO added,
#   moved or resized: the router would find them shorted to that cell and
#   rip them up;
# - nets that reach a scan flop's scan-enable pin (SE). The top's ECO route
#   of run r13 stopped twice on DRT-1231 (a pin without an access point) at
#   such pins, on scan-enable tree nets that the round had not touched and
#   whose wires it had kept; each try took about half an hour to reach the
#   stop, and once the first net was routed afresh its pin was found. These
#   nets reach every scan flop of the level, so they pass through every
#   region that the route works in.
# Run by openroad -python.
import os
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def fill(master):
    return master.startswith("FILLER") or master.startswith("DECAP")


before_block = load(os.environ["BEFORE_DB"])
before = {}
for inst in before_block.getInsts():
    before[inst.getName()] = (inst.getMaster().getName(), inst.getLocation())

block = load(os.environ["IN_DB"])
changed = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if fill(master):
        continue
    name = inst.getName()
    if name not in before or before[name] != (master, inst.getLocation()):
        box = inst.getBBox()
        changed.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not changed:
    sys.exit("eco_free: the ECO's database has no added, moved or resized cell")

# A grid of 2 um buckets over the changed cells' boxes.
step = 2 * block.getDbUnitsPerMicron()
buckets = {}
for box in changed:
    for gx in range(box[0] // step, box[2] // step + 1):
        for gy in range(box[1] // step, box[3] // step + 1):
            buckets.setdefault((gx, gy), []).append(box)


def shapes(wire):
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            yield path_shape.shape


def over_changed(wire):
    for shape in shapes(wire):
        x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
        for gx in range(x0 // step, x1 // step + 1):
            for gy in range(y0 // step, y1 // step + 1):
                for box in buckets.get((gx, gy), ()):
                    if x1 > box[0] and x0 < box[2] and y1 > box[1] and y0 < box[3]:
                        return True
    return False


crossing = set()
scan_enable = set()
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if over_changed(wire):
        crossing.add(net.getName())
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SE" and iterm.getInst().getMaster().getName().startswith("SDF"):
            scan_enable.add(net.getName())
            break

names = sorted(crossing | scan_enable)
with open(os.environ["OUT_LIST"], "w") as handle:
    for name in names:
        handle.write(name + "\n")
print(f"eco_free: {len(changed)} added, moved or resized cells; {len(crossing)} nets with kept wires over them, "
      f"{len(scan_enable)} nets with kept wires to scan-enable pins; {len(names)} nets listed")
