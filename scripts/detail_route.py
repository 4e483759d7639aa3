#!/usr/bin/env python3
"""Detailed route, trunk first (flow stage detail_route)

The clock trunk is routed on its own before any other net (stage
trunk_route), on its M6/M7 guides with each guide given a twin on the other
trunk layer, so that a track change can stay on M6/M7. Nothing else is
routed yet. Even so, where two pins of one trunk net stand a micron or so
apart, the router joined them on M2 to M5 outside its guides (the fixed
sweep's build: a delay buffer and a leaf buffer 1.35 um apart in one column,
and a leaf buffer and a load cell 0.6 um apart). So for the trunk's route M2
to M5 are closed by temporary obstructions over the whole die, except a
window around each trunk pin for its via stack; the obstructions are removed
before the database is written, and the stage fails if any is left. The
trunk's shapes off M6/M7 outside the pins' via stacks, by the rule check's
own reading, must then be zero, or the stage fails.

Every other net routes in a session of its own (stage detail_route), with the
trunk held as special wiring (flow/trunk.tcl), which is released before the
database is written. Run in the session that routed the trunk, that route
stopped on DRT-0218 for the nets that had been hidden, so each route has a
session of its own.

While the trunk is held, the router keeps other nets off its shapes but does
not apply the corner-spacing and end-of-line rules against them: release
1.6's first build had 13 such breaks between trunk via stacks and other nets
on M3/M4, which the router counted as 0 and sign-off's routing check found.
So after the last held route (the ECO's), one more detailed route runs with
nothing held or hidden and the trunk's wires written as FIXED (stage
route_clean): the router takes a net whose wiring is FIXED as a fixed net,
keeps its shapes, checks the rules against them, and moves only the other
nets to mend what it finds. The stage fails if a trunk wire changes.

On release 1.6's second build that pass cleared 11 of the 13 breaks; 2
corner-spacing breaks on M3 stayed, each where a trunk via's M3 pad met
another net's wire. The router mends such a corner with a patch, a small
rectangle added to the net's own wire, and it writes nothing back to a fixed
net. So a last pass (stage route_patch) routes with the trunk as ordinary
routed nets: on that build it added one patch to each of the two trunk nets
and changed nothing else. The stage fails if a trunk wire or via changes, if
a trunk net loses a patch, or if the trunk has shapes off M6/M7.

Run inside OpenROAD: openroad -python -exit -threads N scripts/detail_route.py
trunk|signals|clean|patch, with FCS_BUILD, FCS_THREADS and FCS_ROUTE_ITERATIONS set.
The trunk route reads 5_1_grt.odb and writes 5_2_trunk.odb and
reports/route_trunk.txt; the signal route reads 5_2_trunk.odb and writes
5_2_route.odb; the clean route reads FCS_CLEAN_FROM (5_4_eco.odb by default)
and writes 5_5_clean.odb and reports/route_clean.txt; the patch pass reads
5_5_clean.odb and writes 5_6_patch.odb and reports/route_patch.txt.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
import rule_check  # noqa: E402
from session import ROOT, Session, fail, log  # noqa: E402

TRUNK_LAYERS = ("M6", "M7")
# Layers closed to the trunk's route outside its pins' windows, the window's
# margin around each pin (um), and the width of the wall (um) that splits the
# windows of two pins of one net where they overlap. At a margin of 0.25 um a
# window could lie under an M6 strap pair (0.672 um) and the route kept 12
# spacing and short violations on M5/M6 through 21 iterations; 0.9 um leaves
# room beside any strap pair and stays inside the rule check's stack reach.
CLOSED_LAYERS = ("M2", "M3", "M4", "M5")
PIN_WINDOW_UM = 0.9
WALL_UM = 0.1
# A wall keeps this far (um) from every trunk pin: in the fixed sweep's build a
# leaf buffer's input pin, of another trunk net, lay in the gap between its own
# output and a load cell, and a wall over it left an M2 short.
WALL_KEEP_UM = 0.06
assert PIN_WINDOW_UM < rule_check.STACK_REACH_UM


def twin_guides(net, layers):
    guides = list(net.getGuides())
    if not guides:
        fail(f"trunk net {net.getName()} has no routing guides")
    made = set()
    for guide in guides:
        box = guide.getBox()
        made.add((guide.getLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    added = 0
    for guide in guides:
        name = guide.getLayer().getName()
        if name not in TRUNK_LAYERS:
            continue
        other = TRUNK_LAYERS[1] if name == TRUNK_LAYERS[0] else TRUNK_LAYERS[0]
        box = guide.getBox()
        key = (other, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if key in made:
            continue
        made.add(key)
        odb.dbGuide.create(net, layers[other], layers[other], odb.Rect(*key[1:]), False)
        added += 1
    return added


def open_areas(area, windows):
    """Rectangles that cover area except the windows, in bands of y."""
    x_low, y_low, x_high, y_high = area
    edges = sorted({y_low, y_high} | {y for window in windows for y in (window[1], window[3])
                                      if y_low < y < y_high})
    rects = []
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((max(window[0], x_low), min(window[2], x_high)) for window in windows
                       if window[1] <= bottom and top <= window[3] and window[0] < x_high and window[2] > x_low)
        x = x_low
        for left, right in spans:
            if left > x:
                rects.append((x, bottom, left, top))
            x = max(x, right)
        if x < x_high:
            rects.append((x, bottom, x_high, top))
    return rects


def split_windows(boxes, margin, wall, keep, pins, name):
    """A window for each pin box, split by a wall wherever two of them overlap.

    The walls are obstructions of their own, so that no other net's window
    opens a path round them. A wall stands in the largest stretch of the gap
    between the two pins that stays keep (dbu) clear of every trunk pin (pins),
    since a wall over a third pin would cut that pin's via stack."""
    walls = []
    windows = [[box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin] for box in boxes]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if not rule_check.overlaps(windows[first], windows[second]):
                continue
            low, high = boxes[first], boxes[second]
            gap_x = max(high[0] - low[2], low[0] - high[2])
            gap_y = max(high[1] - low[3], low[1] - high[3])
            axis = 0 if gap_x >= gap_y else 1
            across = 1 - axis
            if low[axis] > high[axis]:
                low, high = high, low
                lower, upper = windows[second], windows[first]
            else:
                lower, upper = windows[first], windows[second]
            span = (min(lower[across], upper[across]), max(lower[across + 2], upper[across + 2]))

            # Find the widest stretch of the gap clear of every other trunk pin
            stretches = [(low[axis + 2] + keep, high[axis] - keep)]
            for pin in pins:
                if pin in (low, high) or pin[across + 2] < span[0] or pin[across] > span[1]:
                    continue
                cut = (pin[axis] - keep, pin[axis + 2] + keep)
                stretches = [piece for begin, end in stretches
                             for piece in ((begin, min(end, cut[0])), (max(begin, cut[1]), end)) if piece[1] > piece[0]]
            if not stretches:
                log(f"trunk: net {name} has two pins with no room for a wall between them")
                continue
            begin, end = max(stretches, key=lambda piece: piece[1] - piece[0])
            thickness = min(wall, end - begin)
            if thickness < wall // 2:
                log(f"trunk: net {name} has two pins with only {end - begin} dbu for a wall between them")
                continue
            wall_low = (begin + end - thickness) // 2
            wall_high = wall_low + thickness
            lower[axis + 2] = min(lower[axis + 2], wall_low)
            upper[axis] = max(upper[axis], wall_high)
            if axis == 0:
                walls.append((wall_low, span[0], wall_high, span[1]))
            else:
                walls.append((span[0], wall_low, span[1], wall_high))
    return [tuple(window) for window in windows], walls


def close_lower_layers(block, nets):
    """Obstruct M2 to M5 over the die except a window around each trunk pin.

    Where the windows of two pins of one net overlap, a wall between the
    pins splits them, so that no path joins the two pins below M6."""
    tech = block.getDataBase().getTech()
    margin = int(PIN_WINDOW_UM * block.getDbUnitsPerMicron())
    wall = int(WALL_UM * block.getDbUnitsPerMicron())
    keep = int(WALL_KEEP_UM * block.getDbUnitsPerMicron())
    pins = [box for net in nets for box in rule_check.pin_boxes(net)]
    windows = []
    walls = []
    for net in nets:
        own, split = split_windows(rule_check.pin_boxes(net), margin, wall, keep, pins, net.getName())
        windows.extend(own)
        walls.extend(split)
    die = block.getDieArea()
    rects = open_areas((die.xMin(), die.yMin(), die.xMax(), die.yMax()), windows) + walls
    made = []
    for name in CLOSED_LAYERS:
        layer = tech.findLayer(name)
        for rect in rects:
            obstruction = odb.dbObstruction.create(block, layer, *rect)
            obstruction.setEffectiveWidth(layer.getWidth())
            made.append(obstruction)
    log(f"trunk: {len(windows)} pin windows, {len(walls)} walls, {len(made)} obstructions on {'/'.join(CLOSED_LAYERS)}")
    return made


def obstruction_count(block):
    return sum(1 for _ in block.getObstructions())


def open_lower_layers(block, made, before):
    """Remove the trunk route's obstructions; fail unless the count is back to before."""
    for obstruction in made:
        odb.dbObstruction.destroy(obstruction)
    if obstruction_count(block) != before:
        fail(f"the trunk route's obstructions were not all removed: {obstruction_count(block)} "
             f"obstructions, {before} before the route")


def trunk_strays(block, nets):
    lines = []
    for net in nets:
        if net.getWire() is None:
            fail(f"trunk net {net.getName()} is not routed")
        _, strays = rule_check.stray_shapes(block, net)
        for kind, shape_layers, box, _ in strays:
            lines.append(f"net {net.getName()} {kind} on {'/'.join(sorted(shape_layers))} "
                         f"{rule_check.box_text(block, box)}")
    return lines


def shape_count(nets):
    return sum(sum(1 for _ in rule_check.wire_shapes(net.getWire())) for net in nets)


def violations(path):
    if not os.path.exists(path):
        fail(f"the router wrote no marker file {path}")
    with open(path) as markers:
        return sum(1 for line in markers if line.startswith("violation type"))


def open_session(input_db):
    session = Session()
    session.tcl(f"set input_db {input_db}")
    session.tcl("set ::clock_tree_built 1")
    for script in ("load.tcl", "route_settings.tcl", "clock_tools.tcl", "trunk.tcl"):
        session.run(f"source {ROOT}/flow/{script}")
    block = session.design.getBlock()
    try:
        trunk = rule_check.trace_trunk(block)
    except rule_check.CheckError as error:
        fail(f"cannot trace the trunk: {error}")
    session.tcl("set trunk {" + " ".join(net.getName() for net in trunk) + "}")
    return session, block, trunk


def route_trunk(build, reports, threads, iterations):
    session, block, trunk = open_session("5_1_grt.odb")
    tech = block.getDataBase().getTech()
    layers = {name: tech.findLayer(name) for name in TRUNK_LAYERS}

    # Twin the trunk guides on M6/M7
    added = sum(twin_guides(net, layers) for net in trunk)
    log(f"trunk: {len(trunk)} nets, {added} twin guides added on M6/M7")

    # Close M2 to M5 outside the trunk pins' windows
    before = obstruction_count(block)
    closed = close_lower_layers(block, trunk)

    # Route the trunk alone
    session.tcl("set keep [dict create]; foreach name $trunk { dict set keep $name 1 }")
    session.run(f"set_thread_count {threads}")
    hidden = session.run("llength [set hidden [hide_signal_nets [ord::get_db_block] $keep]]")
    log(f"trunk route: {hidden} other signal nets hidden from the router")
    drc = f"{reports}/route_trunk_drc.rpt"
    session.run(f"detailed_route -output_drc {drc} -droute_end_iter {iterations} -verbose 1")
    session.run("show_signal_nets $hidden")
    open_lower_layers(block, closed, before)

    # Judge the trunk by the rule check's reading
    trunk_violations = violations(drc)
    strays = trunk_strays(block, trunk)
    shapes = shape_count(trunk)
    summary = (f"trunk route: {trunk_violations} router violations, {shapes} shapes, "
               f"{len(strays)} shapes off M6/M7 outside the pins' via stacks")
    log(summary)
    with open(os.path.join(reports, "route_trunk.txt"), "w") as out:
        out.write("\n".join(["# generated by scripts/detail_route.py trunk", summary] + strays) + "\n")
    if strays or trunk_violations:
        fail("the trunk's own route left shapes off M6/M7 or router violations")
    session.write_db(f"{build}/5_2_trunk.odb")


def clear_access_points(block):
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint.destroy(point)


def route_signals(build, reports, threads, iterations):
    session, block, trunk = open_session("5_2_trunk.odb")
    shapes = shape_count(trunk)

    # Drop the trunk route's access points
    # They cover the trunk's pins alone, and the router, which takes stored
    # access points as its own, stopped on signal 11 in dbITerm::setAccessPoint
    # when it wrote them back.
    clear_access_points(block)

    # Route every other net around the held trunk
    session.run(f"set_thread_count {threads}")
    session.run("hold_trunk [ord::get_db_block] $trunk")
    session.run(f"detailed_route -output_drc {reports}/route_drc.rpt -droute_end_iter {iterations} -verbose 1")
    session.run("release_trunk [ord::get_db_block] $trunk")
    strays = trunk_strays(block, trunk)
    log(f"detailed route: {violations(reports + '/route_drc.rpt')} router violations; trunk "
        f"{shape_count(trunk)} shapes, {len(strays)} off M6/M7")
    if strays or shape_count(trunk) != shapes:
        fail("the trunk changed while it was held")
    session.write_db(f"{build}/5_2_route.odb")


def wire_ops(wire):
    """The wire's paths, points, vias and rectangles, in order, as tuples"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return ops
        if op == odb.dbWireDecoder.PATH:
            ops.append(("path", decoder.getLayer().getName(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.JUNCTION:
            ops.append(("junction", decoder.getJunctionValue(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.SHORT:
            ops.append(("short", decoder.getJunctionValue(), decoder.getLayer().getName(),
                        decoder.getWireType()))
        elif op == odb.dbWireDecoder.VWIRE:
            ops.append(("vwire", decoder.getJunctionValue(), decoder.getLayer().getName(),
                        decoder.getWireType()))
        elif op == odb.dbWireDecoder.POINT:
            ops.append(("point", decoder.getJunctionId(), *decoder.getPoint()))
        elif op == odb.dbWireDecoder.POINT_EXT:
            ops.append(("point_ext", decoder.getJunctionId(), *decoder.getPoint_ext()))
        elif op == odb.dbWireDecoder.VIA:
            ops.append(("via", decoder.getJunctionId(), decoder.getVia().getName()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append(("tech_via", decoder.getJunctionId(), decoder.getTechVia().getName()))
        elif op == odb.dbWireDecoder.RECT:
            # The Python binding cannot return getRect's four deltas; they are
            # the op's operand and the three that follow it
            at = decoder.getJunctionId()
            ops.append(("rect", *(wire.getData(at + i) for i in range(4))))
        elif op == odb.dbWireDecoder.ITERM:
            ops.append(("iterm", decoder.getITerm().getId()))
        elif op == odb.dbWireDecoder.BTERM:
            ops.append(("bterm", decoder.getBTerm().getId()))
        else:
            fail(f"wire of {wire.getNet().getName()}: op {op} is not re-encoded by this script")


def shapes_of(wire):
    return [(kind, tuple(sorted(layers)), box, tuple(boxes)) for kind, layers, box, boxes in rule_check.wire_shapes(wire)]


def set_wire_type(block, net, wire_type):
    """Write the net's wire again with every path of the given type

    The router reads a net whose first path is FIXED as a fixed net: it keeps
    its shapes, checks every rule against them, and never rips it up or writes
    it back. Only the path types change; the ops are compared before and after
    and the script fails on any other difference.
    """
    tech = block.getDataBase().getTech()
    wire = net.getWire()
    ops = wire_ops(wire)
    shapes = shapes_of(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    kind = wire_type
    for op in ops:
        name = op[0]
        if name == "path":
            encoder.newPath(tech.findLayer(op[1]), kind)
        elif name == "junction":
            encoder.newPath(op[1], kind)
        elif name == "short":
            encoder.newPathShort(op[1], tech.findLayer(op[2]), kind)
        elif name == "vwire":
            encoder.newPathVirtualWire(op[1], tech.findLayer(op[2]), kind)
        elif name == "point":
            encoder.addPoint(op[2], op[3])
        elif name == "point_ext":
            encoder.addPoint(op[2], op[3], op[4])
        elif name == "via":
            encoder.addVia(block.findVia(op[2]))
        elif name == "tech_via":
            encoder.addTechVia(tech.findVia(op[2]))
        elif name == "rect":
            encoder.addRect(*op[1:])
        elif name == "iterm":
            encoder.addITerm(odb.dbITerm.getITerm(block, op[1]))
        elif name == "bterm":
            encoder.addBTerm(odb.dbBTerm.getBTerm(block, op[1]))
    encoder.end()

    def same(op):
        return tuple(wire_type if value in ("ROUTED", "FIXED") else value for value in op)

    again = wire_ops(net.getWire())
    if again != [same(op) for op in ops] or shapes_of(net.getWire()) != shapes:
        fail(f"the wire of {net.getName()} changed when written again as {wire_type}")
    return len(ops)


def wire_lengths(block):
    lengths = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            lengths[net.getName()] = wire.getLength()
    return lengths


def route_clean(build, reports, threads, iterations, input_db):
    session, block, trunk = open_session(input_db)
    strays = trunk_strays(block, trunk)
    if strays:
        fail(f"the trunk of {input_db} has {len(strays)} shapes off M6/M7 before the clean route")
    shapes = shape_count(trunk)
    before = wire_lengths(block)
    trunk_ops = {net.getName(): wire_ops(net.getWire()) for net in trunk}

    # The held routes' access points leave the trunk's pins out
    clear_access_points(block)

    # Route with every net in view and the trunk's wires fixed
    for net in trunk:
        set_wire_type(block, net, "FIXED")
    session.run(f"set_thread_count {threads}")
    drc = f"{reports}/route_clean_drc.rpt"
    session.run(f"detailed_route -output_drc {drc} -droute_end_iter {iterations} -verbose 1")
    for net in trunk:
        set_wire_type(block, net, "ROUTED")
    moved = [net.getName() for net in trunk if wire_ops(net.getWire()) != trunk_ops[net.getName()]]

    after = wire_lengths(block)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    strays = trunk_strays(block, trunk)
    summary = [
        f"clean route: {violations(drc)} router violations at the end",
        f"nets whose wire length changed: {len(changed)}",
        f"trunk: {len(trunk)} nets, {shapes} shapes before, {shape_count(trunk)} after, {len(moved)} nets "
        f"changed, {len(strays)} shapes off M6/M7 outside the pins' via stacks",
    ]
    for line in summary:
        log(line)
    with open(os.path.join(reports, "route_clean.txt"), "w") as out:
        out.write("\n".join(["# generated by scripts/detail_route.py clean"] + summary
                            + [f"changed {name} {before.get(name)} -> {after.get(name)}" for name in changed]
                            + [f"trunk net changed: {name}" for name in moved] + strays) + "\n")
    if strays or moved:
        fail("the clean route changed the trunk's wires")
    session.write_db(f"{build}/5_5_clean.odb")


def patch_count(wire):
    return sum(1 for op in wire_ops(wire) if op[0] == "rect")


def route_patch(build, reports, threads, iterations):
    session, block, trunk = open_session("5_5_clean.odb")
    before = wire_lengths(block)
    trunk_shapes = {net.getName(): sorted(shapes_of(net.getWire())) for net in trunk}
    trunk_patches = {net.getName(): patch_count(net.getWire()) for net in trunk}
    clear_access_points(block)

    # Route with the trunk as ordinary routed nets
    session.run(f"set_thread_count {threads}")
    drc = f"{reports}/route_patch_drc.rpt"
    session.run(f"detailed_route -output_drc {drc} -droute_end_iter {iterations} -verbose 1")

    # The trunk may gain patches; its wires and vias stay
    moved = [net.getName() for net in trunk if sorted(shapes_of(net.getWire())) != trunk_shapes[net.getName()]
             or patch_count(net.getWire()) < trunk_patches[net.getName()]]
    patched = [f"{net.getName()} +{patch_count(net.getWire()) - trunk_patches[net.getName()]}" for net in trunk
               if patch_count(net.getWire()) > trunk_patches[net.getName()]]
    after = wire_lengths(block)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    strays = trunk_strays(block, trunk)
    summary = [
        f"patch route: {violations(drc)} router violations at the end",
        f"nets whose wire length changed: {len(changed)}",
        f"trunk: {len(trunk)} nets, {len(patched)} with patches added, {len(moved)} with wires or vias "
        f"changed or patches lost, {len(strays)} shapes off M6/M7 outside the pins' via stacks",
    ]
    for line in summary:
        log(line)
    with open(os.path.join(reports, "route_patch.txt"), "w") as out:
        out.write("\n".join(["# generated by scripts/detail_route.py patch"] + summary
                            + [f"changed {name} {before.get(name)} -> {after.get(name)}" for name in changed]
                            + [f"trunk net patched: {entry}" for entry in patched]
                            + [f"trunk net changed: {name}" for name in moved] + strays) + "\n")
    if strays or moved:
        fail("the patch route changed the trunk's wires or vias")
    session.write_db(f"{build}/5_6_patch.odb")


def main():
    build = os.environ.get("FCS_BUILD")
    threads = os.environ.get("FCS_THREADS")
    iterations = os.environ.get("FCS_ROUTE_ITERATIONS")
    if not build or not threads or not iterations:
        fail("FCS_BUILD, FCS_THREADS and FCS_ROUTE_ITERATIONS must be set")
    if len(sys.argv) != 2 or sys.argv[1] not in ("trunk", "signals", "clean", "patch"):
        fail("usage: detail_route.py trunk|signals|clean|patch")
    reports = os.path.join(build, "reports")
    os.makedirs(reports, exist_ok=True)
    if sys.argv[1] == "trunk":
        route_trunk(build, reports, threads, iterations)
    elif sys.argv[1] == "patch":
        route_patch(build, reports, threads, iterations)
    elif sys.argv[1] == "clean":
        route_clean(build, reports, threads, iterations, os.environ.get("FCS_CLEAN_FROM", "5_4_eco.odb"))
    else:
        route_signals(build, reports, threads, iterations)


main()
