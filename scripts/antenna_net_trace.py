#!/usr/bin/env python3
"""Traces the antenna net of the gate at a point, as the kit's antenna deck joins
it, through GatPoly, Cont and Metal1 up to Metal(N) (datatype 0 only, which
the deck reads; fill on datatype 22 is not read), inside a square window. Lists
the gate area, each layer's area and ratio, and which cell each traced shape
comes from (instance path, two levels). Writes net_TAG.gds in the working folder.

usage: antenna_net_trace.py GDS X Y HALF_WINDOW TOP_METAL TAG   (um; TOP_METAL 1 to 5)
"""

import sys
from collections import defaultdict
import klayout.db as db

gds, px, py, half, top_metal, tag = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), int(sys.argv[5]), sys.argv[6]
ly = db.Layout(); ly.read(gds)
top = ly.top_cells()[0]
um = lambda v: int(round(v / ly.dbu))
win = db.Box(um(px-half), um(py-half), um(px+half), um(py+half))
LD = dict(activ=(1,0), poly=(5,0), cont=(6,0), m1=(8,0), v1=(19,0), m2=(10,0), v2=(29,0), m3=(30,0), v3=(49,0), m4=(50,0), v4=(66,0), m5=(67,0))

def reg(l, d=0):
    i = ly.find_layer(l, d)
    if i is None: return db.Region()
    r = db.Region(db.RecursiveShapeIterator(ly, top, i, win, False)); r.merge(); return r

L = {n: reg(*ld) for n, ld in LD.items()}
gate = L['poly'] & L['activ']
diode = L['activ'] - L['poly']
stack = ['poly', 'cont', 'm1', 'v1', 'm2', 'v2', 'm3', 'v3', 'm4', 'v4', 'm5'][:1 + 2*top_metal]
pt = db.Region(db.Box(um(px)-5, um(py)-5, um(px)+5, um(py)+5))
net = {n: db.Region() for n in stack}
net['poly'] = L['poly'].interacting(pt)
net['diode'] = db.Region()
changed = True
while changed:
    changed = False
    for a, b in list(zip(stack, stack[1:])) + list(zip(stack[1:], stack)):
        new = L[b].interacting(net[a]) - net[b]
        if not new.is_empty():
            net[b] = (net[b] + L[b].interacting(net[a])).merged(); changed = True
    d = diode.interacting(net['cont'])
    if d.area() != net['diode'].area():
        net['diode'] = d; changed = True
        net['cont'] = (net['cont'] + L['cont'].interacting(d)).merged()
g = gate & net['poly']
if g.is_empty():
    sys.exit(f"antenna_net_trace: no gate on the poly at ({px}, {py}) in {gds}")
ga = g.area() * ly.dbu**2
print(f"{tag}: {gds} window {win.to_dtype(ly.dbu)}")
print(f"  gates {g.count()}, gate area {ga:.4f} um2, diffusion (S/D) on net {net['diode'].area()*ly.dbu**2:.3f} um2")
for p in g.each(): print("   gate", p.to_dtype(ly.dbu).bbox())
for n in stack[2:]:
    a = net[n].area() * ly.dbu**2
    print(f"  {n}: {net[n].count()} polygons, area {a:.3f} um2, ratio {a/ga if ga else 0:.2f}, bbox {net[n].bbox().to_dtype(ly.dbu)}")
# origin of the traced shapes, by instance path
for n in stack:
    i = ly.find_layer(*LD[n]); tally = defaultdict(float)
    it = db.RecursiveShapeIterator(ly, top, i, net[n].bbox() & win, False)
    while not it.at_end():
        s = it.shape()
        if s.is_box() or s.is_polygon() or s.is_path():
            p = db.Region(s.polygon.transformed(it.trans()))
            ov = (p & net[n]).area()
            if ov:
                path = '/'.join(ly.cell(e.cell_inst().cell_index).name for e in it.path()[:2]) or top.name
                tally[path] += ov * ly.dbu**2
        it.next()
    print(f"  {n} by origin: " + ", ".join(f"{k} {v:.3f}" for k, v in sorted(tally.items(), key=lambda x: -x[1])))
out = db.Layout(); out.dbu = ly.dbu; c = out.create_cell(tag)
for n in stack: c.shapes(out.layer(*LD[n])).insert(net[n])
c.shapes(out.layer(1, 0)).insert(net['diode']); c.shapes(out.layer(200, 0)).insert(g)
out.write(f"net_{tag}.gds")
