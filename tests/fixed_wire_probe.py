#!/usr/bin/env python3
"""Probe of the clean route's FIXED trunk wires, on any small routed block

Run inside OpenROAD:
  openroad -python -exit -threads 4 tests/fixed_wire_probe.py ROUTED.odb good|bad

Takes the five longest routed nets as a stand-in trunk, writes their wires as
FIXED with scripts/detail_route.py's set_wire_type (which fails on any op or
shape difference), runs the detailed router for five iterations, writes them
back as ROUTED and compares them with the first wires, op by op as the
route_clean stage does and shape by shape with patches as route_patch does. 'good' fixes all five and must report them unchanged; 'bad'
leaves the fifth ROUTED and strips its wire, so that the router routes it
anew, and the comparison must report it changed. Exit 0 when the comparison
gave the expected answer, 1 when it did not.
"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

# The stage's functions, without its main()
source = open(os.path.join(ROOT, "scripts", "detail_route.py")).read().rsplit("\nmain()", 1)[0]
exec(compile(source, "detail_route.py", "exec"))

import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

if len(sys.argv) != 3 or sys.argv[2] not in ("good", "bad"):
    print("usage: fixed_wire_probe.py ROUTED.odb good|bad")
    sys.exit(2)
mode = sys.argv[2]
tech = Tech()  # kept: the design holds it
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
nets = sorted((net for net in block.getNets() if net.getWire() is not None and not net.isSpecial()),
              key=lambda net: (-net.getWire().length(), net.getName()))[:5]
first = {net.getName(): wire_ops(net.getWire()) for net in nets}
first_shapes = {net.getName(): sorted(shapes_of(net.getWire())) for net in nets}
first_patches = {net.getName(): patch_count(net.getWire()) for net in nets}
fixed = nets if mode == "good" else nets[:4]
for net in fixed:
    set_wire_type(block, net, "FIXED")
if mode == "bad":
    odb.dbWire.destroy(nets[4].getWire())
clear_access_points(block)
design.evalTclString("detailed_route -output_drc fixed_wire_probe_drc.rpt -droute_end_iter 5 -verbose 0")
for net in fixed:
    set_wire_type(block, net, "ROUTED")
moved = [net.getName() for net in nets if net.getWire() is None or wire_ops(net.getWire()) != first[net.getName()]]
# The patch stage's reading: wires and vias shape for shape, patches not fewer
reshaped = [net.getName() for net in nets if net.getWire() is None
            or sorted(shapes_of(net.getWire())) != first_shapes[net.getName()]
            or patch_count(net.getWire()) < first_patches[net.getName()]]
print(f"[probe] {mode}: {len(nets)} nets, {len(fixed)} fixed, changed (clean stage's reading): {moved or 'none'}, "
      f"(patch stage's reading): {reshaped or 'none'}")
expected = [] if mode == "good" else [nets[4].getName()]
ok = moved == expected and reshaped == expected
print(f"[probe] {'PASS' if ok else 'FAIL'}: the comparisons {'found' if moved else 'found no'} change")
sys.exit(0 if ok else 1)
