#!/usr/bin/env python3
"""fcs views read back"""

import argparse
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_PS = 5.0
SHOW = 5
# The kit gives the SRAMs as abstracts only, so their cells stay empty
LAYOUT_FREE = {"fakeram_256x64", "fakeram7_128x64"}


class ReadbackError(Exception):
    pass


def log(message):
    print(f"[fcs] {message}", flush=True)


def netlist_ports(path):
    """Port bits of the netlist's module, by name, with their direction"""
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction.upper()
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction.upper()
            elif ports and line.strip():
                break
    if not ports:
        raise ReadbackError(f"no port declarations in {path}")
    return ports


def pin_order(path):
    rows = {}
    with open(path) as pins:
        for number, line in enumerate(pins, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ReadbackError(f"{path}:{number}: expected six fields, found {len(fields)}")
            edge, name, direction, layer, x, y = fields
            if name in rows:
                raise ReadbackError(f"{path}:{number}: {name} listed twice")
            rows[name] = (edge, direction, layer, float(x), float(y))
    if not rows:
        raise ReadbackError(f"no pins in {path}")
    return rows


def compare_sets(label, first, second, first_name, second_name, problems):
    for name in sorted(set(first) - set(second)):
        problems.append(f"{label}: {name} is in {first_name} but not in {second_name}")
    for name in sorted(set(second) - set(first)):
        problems.append(f"{label}: {name} is in {second_name} but not in {first_name}")


# Abstract, pin order and netlist

def track_grid(layer_name):
    """Offset and pitch across a layer's tracks, from the platform's track script"""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/openRoad/make_tracks.tcl")
    with open(path) as tracks:
        for line in tracks:
            fields = line.split()
            if fields[:2] == ["make_tracks", layer_name]:
                options = dict(zip(fields[2::2], fields[3::2]))
                return float(options["-x_offset"]), float(options["-x_pitch"])
    raise ReadbackError(f"no {layer_name} tracks in {path}")


def gaps(intervals, low, high):
    """Stretches of low..high that no interval covers"""
    found = []
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            found.append((reach, min(start, high)))
        reach = max(reach, end)
        if reach >= high:
            break
    if reach < high:
        found.append((reach, high))
    return [gap for gap in found if gap[1] > gap[0]]


def check_lef(views):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    from session import Session
    session = Session()
    problems = []

    # Read the kit's technology and the abstract
    tech_lef = session.setting("tech_lef")
    if not os.path.isfile(tech_lef):
        raise ReadbackError(f"no technology LEF from flow/libs.tcl: {tech_lef}")
    log(f"reading {tech_lef}")
    session.tech.readLef(tech_lef)
    log(f"reading {views}/fcs.lef")
    session.tech.readLef(f"{views}/fcs.lef")
    master = session.db.findMaster("fcs")
    if master is None:
        raise ReadbackError("fcs.lef gives no macro fcs")
    tech = session.db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    width, height = master.getWidth(), master.getHeight()
    log(f"macro fcs: class {master.getType()}, {width / dbu:.3f} x {height / dbu:.3f} um")
    if master.getType() != "BLOCK":
        problems.append(f"fcs is of class {master.getType()}, not BLOCK")

    # Signal pins against the pin order and the netlist
    pins = {}
    supplies = {}
    for mterm in master.getMTerms():
        boxes = [(box.getTechLayer().getName(), box) for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies[mterm.getName()] = (mterm.getSigType(), boxes)
        else:
            pins[mterm.getName()] = (mterm.getIoType(), boxes)
    order = pin_order(f"{views}/fcs.pins")
    ports = netlist_ports(f"{views}/fcs.v")
    log(f"{len(pins)} signal pins in fcs.lef, {len(order)} in fcs.pins, {len(ports)} port bits in fcs.v")
    compare_sets("pins", pins, order, "fcs.lef", "fcs.pins", problems)
    compare_sets("ports", pins, ports, "fcs.lef", "fcs.v", problems)

    edge_layers = {}
    for edge in session.tcl("dict keys $pin_layers").split():
        edge_layers[edge] = session.tcl(f"dict get $pin_layers {edge}").split()
    edge_of = {}
    for edge in edge_layers:
        for prefix in session.words(f"{edge}_pins"):
            edge_of[prefix] = edge
    for name in sorted(set(pins) & set(order)):
        direction, boxes = pins[name]
        edge, listed_direction, layer, x, y = order[name]
        if len(boxes) != 1:
            problems.append(f"{name}: {len(boxes)} shapes in fcs.lef, expected one")
            continue
        lef_layer, box = boxes[0]
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        if direction != listed_direction or (name in ports and ports[name] != direction):
            problems.append(f"{name}: {direction} in fcs.lef, {listed_direction} in fcs.pins, "
                            f"{ports.get(name, 'absent')} in fcs.v")
        if lef_layer != layer or abs(centre[0] - x) > 0.0015 or abs(centre[1] - y) > 0.0015:
            problems.append(f"{name}: {lef_layer} at ({centre[0]:.3f}, {centre[1]:.3f}) in fcs.lef, "
                            f"{layer} at ({x:.3f}, {y:.3f}) in fcs.pins")
        planned = edge_of.get(re.sub(r"\[\d+\]$", "", name))
        touches = {"west": box.xMin() == 0, "east": box.xMax() == width, "north": box.yMax() == height,
                   "south": box.yMin() == 0}
        if planned is None or edge != planned:
            problems.append(f"{name}: listed on the {edge} edge, planned for {planned}")
        elif not touches.get(planned, False):
            problems.append(f"{name}: does not reach the {planned} edge of the abstract")
        elif lef_layer not in edge_layers[planned]:
            problems.append(f"{name}: on {lef_layer}, the {planned} edge uses {' and '.join(edge_layers[planned])}")
    per_edge = {}
    for edge, _, layer, _, _ in order.values():
        per_edge.setdefault(edge, {}).setdefault(layer, 0)
        per_edge[edge][layer] += 1
    for edge, layers in sorted(per_edge.items()):
        log(f"{edge} edge: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))

    # Supply pins on the two layers above the reserved one
    reserved_name = session.setting("reserved_layer")
    reserved_level = tech.findLayer(reserved_name).getRoutingLevel()
    supply_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"
                     and reserved_level < layer.getRoutingLevel() <= reserved_level + 2]
    for kind in ("POWER", "GROUND"):
        named = [name for name, (sig_type, _) in supplies.items() if sig_type == kind]
        if not named:
            problems.append(f"no {kind} pin")
        for name in named:
            boxes = supplies[name][1]
            counts = {layer: sum(1 for box_layer, _ in boxes if box_layer == layer) for layer in supply_layers}
            log(f"supply pin {name} ({kind}): " + ", ".join(f"{count} shapes on {layer}" for layer, count in counts.items()))
            for layer, count in counts.items():
                if count == 0:
                    problems.append(f"supply pin {name} has no shape on {layer}")

    # Obstructions cover every signal layer, less the pins' access and the reserved channels
    obstructions = {}
    loose = 0
    for box in master.getObstructions():
        layer = box.getTechLayer()
        obstructions.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if layer.getType() == "ROUTING" and box.getDesignRuleWidth() != layer.getWidth():
            loose += 1
    if loose:
        problems.append(f"{loose} obstructions without DESIGNRULEWIDTH of their layer's minimum width")
    signal_layers = [layer for layer in tech.getLayers()
                     if layer.getType() == "ROUTING" and layer.getRoutingLevel() <= reserved_level]
    offset, pitch = track_grid(reserved_name)
    period = int(session.number("reserved_period"))
    reserved_layer = tech.findLayer(reserved_name)
    half_gap = reserved_layer.getWidth() // 2 + reserved_layer.getSpacing()
    channels = []
    centre = round(offset * dbu)
    while centre <= width:
        channels.append(centre)
        centre += round(pitch * period * dbu)
    rows = list(range(dbu // 16, height, dbu // 8))
    for layer in signal_layers:
        name = layer.getName()
        boxes = obstructions.get(name, [])
        if not boxes:
            problems.append(f"no obstruction on {name}")
            continue
        reach = 2 * layer.getPitch()
        access = [(b.xMin() - reach, b.yMin() - reach, b.xMax() + reach, b.yMax() + reach)
                  for _, shapes in pins.values() for box_layer, b in shapes if box_layer == name]
        covered_pins = [pin for pin, (_, shapes) in pins.items() for box_layer, b in shapes
                        if box_layer == name and any(o[0] < b.xMax() and b.xMin() < o[2] and o[1] < b.yMax()
                                                     and b.yMin() < o[3] for o in boxes)]
        for pin in covered_pins:
            problems.append(f"pin {pin} lies under the {name} obstruction")
        # An opening is allowed in a reserved channel and within two pitches of a pin
        allowed = [(c - half_gap, c + half_gap) for c in channels] if name == reserved_name else []
        holes = 0
        for y in rows:
            spans = [(box[0], box[2]) for box in boxes if box[1] <= y < box[3]]
            spans += allowed + [(a[0], a[2]) for a in access if a[1] <= y <= a[3]]
            for low, high in gaps(spans, 0, width):
                holes += 1
                if holes <= SHOW:
                    problems.append(f"{name}: nothing obstructs x {low / dbu:.3f} to {high / dbu:.3f} um "
                                    f"at y {y / dbu:.3f} um")
        log(f"{name}: {len(boxes)} obstruction rectangles, {holes} unexplained openings in {len(rows)} rows")
        if holes > SHOW:
            problems.append(f"{name}: {holes - SHOW} more openings")

    # Reserved tracks open from the south edge to the north edge
    open_tracks = []
    blocked = []
    for c in channels:
        inside = [box for box in obstructions.get(reserved_name, []) if box[0] < c + half_gap and box[2] > c - half_gap]
        if inside:
            blocked.append((c, inside))
        else:
            open_tracks.append(c)
    log(f"reserved {reserved_name} tracks: {len(channels)} at x = {offset:.3f} + k * {pitch * period:.3f} um, "
        f"{len(open_tracks)} open from edge to edge, {len(blocked)} blocked")
    for c, inside in blocked[:SHOW]:
        log(f"  track at x {c / dbu:.3f} um blocked by {len(inside)} shapes, first at y "
            f"{min(box[1] for box in inside) / dbu:.3f} um")
    return problems


# Layout

def check_gds(views):
    try:
        import klayout.db as kdb
    except ImportError:
        raise ReadbackError("no klayout module in this Python; run it with $PYTHON_EXE")
    with open(f"{views}/fcs.lef") as lef:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
    if size is None:
        raise ReadbackError("fcs.lef gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Layer numbers of the kit's drawing layers
    lyp = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
    drawing = {}
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        name, source = entry.findtext("name", ""), entry.findtext("source", "")
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+) drawing$", name)
        if match:
            drawing[match.group(3)] = (int(match.group(1)), int(match.group(2)))
    wanted = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]
    missing = [name for name in wanted if name not in drawing]
    if missing:
        raise ReadbackError(f"{lyp} names no drawing layer for {' '.join(missing)}")

    problems = []
    layout = kdb.Layout()
    log(f"reading {views}/fcs.gds")
    layout.read(f"{views}/fcs.gds")
    tops = [cell.name for cell in layout.top_cells()]
    log(f"top cells: {' '.join(tops)}; {layout.cells()} cells, database unit {layout.dbu} um")
    if tops != ["fcs"]:
        problems.append(f"top cells are {tops}, expected fcs alone")
        return problems
    top = layout.top_cell()
    box = top.dbbox()
    log(f"outline of fcs: ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    if abs(box.left) > 0.0005 or abs(box.bottom) > 0.0005 or abs(box.right - width) > 0.0005 \
            or abs(box.top - height) > 0.0005:
        problems.append(f"outline {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
                        f"fcs.lef gives {width:.3f} x {height:.3f} from the origin")

    present = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    log(f"{len(present)} layers: " + " ".join(f"{layer}/{datatype}" for layer, datatype in present))
    names = {number: name for name, number in drawing.items()}
    for name in wanted:
        index = layout.find_layer(*drawing[name])
        if index is None or top.begin_shapes_rec(index).at_end():
            problems.append(f"no shape on {name} ({drawing[name][0]}/{drawing[name][1]})")
    log("drawing layers with shapes: " + " ".join(names[number] for number in present if number in names))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    log(f"{len(empty)} empty cells: {' '.join(empty)}")
    for name in empty:
        if name not in LAYOUT_FREE:
            problems.append(f"cell {name} is empty")
    return problems


# Timing views against the flat layout

def read_slacks(path):
    table = {}
    with open(path) as tsv:
        for line in tsv:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReadbackError(f"{path}: expected six columns in: {line.strip()}")
            table[fields[0]] = [fields[1]] + [None if value == "none" else float(value) for value in fields[2:]]
    if not table:
        raise ReadbackError(f"no ports in {path}")
    return table


def check_timing(folder, corner):
    model = read_slacks(f"{folder}/model_{corner}.tsv")
    flat = read_slacks(f"{folder}/flat_{corner}.tsv")
    problems = []
    compare_sets("ports", model, flat, "the Liberty view", "the flat layout", problems)
    columns = ["setup", "hold", "setup without derates", "hold without derates"]
    # The views carry the SDC's derates in their input checks, so without
    # derates they must not be optimistic but may be pessimistic.
    one_sided = set(columns[2:])
    found = {}
    for name in sorted(set(model) & set(flat)):
        direction = flat[name][0]
        for index, column in enumerate(columns, 1):
            view, layout = model[name][index], flat[name][index]
            if view is None and layout is None:
                continue
            if view is None or layout is None:
                problems.append(f"{name} {column}: {'no check' if view is None else f'{view:.1f} ps'} in the view, "
                                f"{'no check' if layout is None else f'{layout:.1f} ps'} flat")
                continue
            found.setdefault((column, direction), []).append((view - layout, name, view, layout))
    for (column, direction), entries in sorted(found.items()):
        entries.sort()
        low, high = entries[0], entries[-1]
        log(f"{corner} {direction} {column}: {len(entries)} ports, view - flat from {low[0]:+.1f} ps at {low[1]} "
            f"to {high[0]:+.1f} ps at {high[1]}")
        for difference, name, view, layout in entries:
            if difference > TOLERANCE_PS or (difference < -TOLERANCE_PS and column not in one_sided):
                problems.append(f"{name} {column}: slack {view:.1f} ps with the view, {layout:.1f} ps flat "
                                f"({difference:+.1f} ps)")
    for label, selected in (("with the SDC's derates", columns[:2]), ("without derates", columns[2:])):
        entries = [(difference, name, column) for (column, _), values in found.items() if column in selected
                   for difference, name, _, _ in values]
        if entries:
            difference, name, column = max(entries)
            log(f"{corner} most optimistic {label}: {difference:+.1f} ps at {name} ({column})")
            difference, name, column = min(entries)
            log(f"{corner} most pessimistic {label}: {difference:+.1f} ps at {name} ({column})")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back")
    parser.add_argument("what", choices=["lef", "gds", "timing"])
    parser.add_argument("folder", help="the views folder, or for timing the read-back folder")
    parser.add_argument("corner", nargs="?", help="corner, for timing")
    args = parser.parse_args()
    label = f"readback {args.what}" + (f" {args.corner}" if args.corner else "")
    try:
        if args.what == "lef":
            problems = check_lef(args.folder)
        elif args.what == "gds":
            problems = check_gds(args.folder)
        else:
            if not args.corner:
                raise ReadbackError("timing needs a corner")
            problems = check_timing(args.folder, args.corner)
    except (ReadbackError, OSError, ValueError) as error:
        log(f"{label} FAIL: cannot run, {error}")
        return 2
    for problem in problems[:40]:
        log(f"  {problem}")
    if len(problems) > 40:
        log(f"  ... and {len(problems) - 40} more")
    log(f"{label} {'PASS' if not problems else 'FAIL'}: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
