"""Routed length against pin box for every signal net of a routed database.

Run as: openroad -python -exit scripts/net_detours.py DB [MARGIN_UM]

Prints the number of signal nets whose routed length exceeds the half
perimeter of their pins' box by more than MARGIN_UM (40 um by default), how
many of them cross each pair of bank columns of the slice, and the longest
detours. A net without wires, or a database that cannot be read, is an error.
"""
import sys

import odb
from openroad import Tech

if len(sys.argv) < 2:
    sys.exit("usage: net_detours.py DB [MARGIN_UM]")
margin = float(sys.argv[2]) if len(sys.argv) > 2 else 40.0
tech = Tech()
db = tech.getDB()
odb.read_db(db, sys.argv[1])
if db.getChip() is None:
    sys.exit(f"DETOURS FAIL: no design in {sys.argv[1]}")
block = db.getChip().getBlock()

# the inner bank columns of the slice, from its macros' placement
banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
if not banks:
    sys.exit("DETOURS FAIL: no banks in the database")
edges = sorted({(box.xMin() / 1000, box.xMax() / 1000) for box in banks})
columns = []
for low, high in edges:
    if columns and low <= columns[-1][1] + 0.01:
        columns[-1][1] = max(columns[-1][1], high)
    else:
        columns.append([low, high])

crossing = {tuple(c): [0, 0] for c in columns}
detours = []
nets = 0
unrouted = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    points = []
    for iterm in net.getITerms():
        ok, x, y = iterm.getAvgXY()
        if ok:
            points.append((x / 1000, y / 1000))
    for bterm in net.getBTerms():
        ok, x, y = bterm.getFirstPinLocation()
        if ok:
            points.append((x / 1000, y / 1000))
    if len(points) < 2:
        continue
    wire = net.getWire()
    if wire is None:
        unrouted.append(net.getName())
        continue
    nets += 1
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    box = max(xs) - min(xs) + max(ys) - min(ys)
    length = wire.getLength() / 1000
    long = length > box + margin
    if long:
        detours.append((length - box, length, box, net.getName()))
    for column in columns:
        if min(xs) < column[0] and max(xs) > column[1]:
            crossing[tuple(column)][0] += 1
            if long:
                crossing[tuple(column)][1] += 1
if unrouted:
    sys.exit(f"DETOURS FAIL: {len(unrouted)} signal nets without wires, first {unrouted[0]}")
print(f"{nets} routed signal nets, {len(detours)} route more than {margin:.0f} um beyond their pin box")
for (low, high), (count, long) in crossing.items():
    print(f"bank columns x = {low:.1f} to {high:.1f} um: {count} nets cross, {long} of them with a detour")
for extra, length, box, name in sorted(detours, reverse=True)[:10]:
    print(f"  {name}: {length:.1f} um routed for a pin box of {box:.1f} um")
