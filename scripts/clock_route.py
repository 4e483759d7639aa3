#!/usr/bin/env python3
"""Clock repair on the routed layout (flow stage clock_route)

Two faults of the routed clock are mended here, before the layout is
extracted for the timing ECOs, so that those time the final clock wires.

Clock-pin slew at TT. The clock_slew stage lists the clock pins over its
target with their drivers. On release-1.2's layout every listed pin hangs on
one leaf buffer (BUFx12f, the largest tree buffer) whose ten registers lie up
to 75 um away, on a net routed mostly on M3 to M5: the slew comes from the
wire's resistance, not from the drive. A first version of this stage moved
the buffer to the centre of its sinks' box; the global router then laid the
net on M2/M3 and the worst pin went from 62.2 to 75.5 ps. Now the buffer
stays, and its net's guides on M2 to M5 that carry the route move to M6/M7,
the layers of least resistance, as the global route stage does for the trunk
(trunk_guides_up in flow/clock_tools.tcl, followed here net by net), with
each pin's via-stack gcell given a guide on every layer from M2 to M7. A
clock gate that drives listed pins takes the next drive strength instead. A
driver on the trunk, or whose listed pins are all clock gates' inputs, stays
and is named in the log.

Trunk layers. Where a trunk net's guides give one trunk layer alone, the
detailed router leaves them: it changes M6 track through a short M5 piece,
or passes an M6 obstacle on a short M4 piece (read on route8's layout;
release-1.2 kept 29 such shapes). Every trunk net with shapes off M6/M7
outside its pins' via stacks, by the rule check's own reading of the layout,
loses its wires, and each of its guides on M6 or M7 gets a twin on the other
trunk layer, so that a track change or a detour can stay on M6/M7. A second
attempt widens the trunk-layer guides around what is still off the layers.

The detailed router then routes what was stripped, with every other wire in
place. A layout with neither fault passes through unchanged.

Run inside OpenROAD: openroad -python -exit -threads N scripts/clock_route.py
with FCS_BUILD and FCS_THREADS set. Reads 5_2_route.odb and
reports/clock_slew_tt.txt; writes 5_2_clock.odb and reports/clock_route.txt.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
import rule_check  # noqa: E402
from session import ROOT, Session, fail, log  # noqa: E402

ATTEMPTS = 2
TRUNK_LAYERS = ("M6", "M7")
# Half-width (um) of the trunk-layer guides that the second attempt lays
# over each shape still off the trunk layers
WIDEN_UM = 2.0
# Reach (um) from a pin within which a leaf net's guide counts as part of the
# pin's via stack (the global route stage's trunk_guide_reach)
LIFT_REACH_UM = 2.0
GATE_SIZES = ["ICGx1", "ICGx2", "ICGx3", "ICGx4", "ICGx5"]

# The cell ECO's answer to DRT-1231: the router can stop on a pin of a net
# that was not stripped, when a moved cell beside it takes the pin's access
# points; that net's wires are stripped as well and the route runs again.
ROUTE_PROC = r"""
proc fcs_detailed_route {drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return $attempt
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "$message (no instance for $pin_name)"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "$message (no net on $pin_name)"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "\[fcs\] DRT-1231 on $pin_name: wires of [$net getName] stripped, route attempt [expr {$attempt + 1}]"
  }
}
"""


# The global route stage's trunk_guides_up (flow/clock_tools.tcl), for one
# net: each guide on M2 to M5 that carries the route (longer than one gcell,
# or farther than the reach from every pin) moves to M6 or M7 by its
# direction, and each pin's via-stack gcell gets a guide on every layer from
# M2 to M7. Returns the number of guides moved.
GUIDES_UP_PROC = r"""
proc fcs_guides_up {net_name reach_um} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $net_name]
  set reach [expr {int(round($reach_um * [$block getDbUnitsPerMicron]))}]
  set top [dict create]
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    dict set top [$layer getDirection] $layer
  }
  set levels {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    lappend levels [$tech findLayer $name]
  }
  set pins [net_pin_boxes $net]
  set entries {}
  set stacks {}
  set moved 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[trunk_guide_is_route $guide $pins $reach]} {
      set up [dict get $top [$layer getDirection]]
      lappend entries [list $up $rect $up]
      incr moved
    } else {
      lappend entries [list $layer $rect [$guide getViaLayer]]
      if {[$layer getRoutingLevel] < 6 && [$layer getRoutingLevel] >= 1} {
        lappend stacks $rect
      }
    }
  }
  if {$moved == 0} {
    return 0
  }
  foreach rect [lsort -unique $stacks] {
    for {set index 0} {$index < [llength $levels]} {incr index} {
      set layer [lindex $levels $index]
      set via [lindex $levels [expr {min($index + 1, [llength $levels] - 1)}]]
      lappend entries [list $layer $rect $via]
    }
  }
  $net clearGuides
  set made [dict create]
  foreach entry $entries {
    lassign $entry layer rect via
    set key "[$layer getName] $rect"
    if {[dict exists $made $key]} {
      continue
    }
    dict set made $key 1
    set box [odb::Rect]
    $box init {*}$rect
    odb::dbGuide_create $net $layer $via $box 0
  }
  return $moved
}
"""


def signal_net(inst, output):
    for iterm in inst.getITerms():
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()) and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def read_slew_report(path):
    """Listed pins by driver: {driver: [(slew, pin, kind)]}."""
    drivers = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"([0-9.]+) (\S+) (register|gate) (\S+) (\S+)", line.strip())
            if not match:
                fail(f"unread line in {path}: {line.strip()}")
            slew, pin, kind, driver, _ = match.groups()
            drivers.setdefault(driver, []).append((float(slew), pin, kind))
    return drivers


def plan_clock_changes(block, drivers, trunk):
    """The resizes and guide lifts for the listed drivers: [(inst, kind, value, text)]."""
    db = block.getDataBase()
    changes = []
    for name, pins in sorted(drivers.items()):
        inst = block.findInst(name)
        if inst is None:
            fail(f"clock driver {name} of {pins[0][1]} is not in the layout")
        master = inst.getMaster().getName()
        first = f"{len(pins)} pins, worst {pins[0][0]:.1f} ps at {pins[0][1]}"
        if all(kind == "gate" for _, _, kind in pins):
            log(f"clock slew at TT: {name} ({master}) drives only clock gates over the target, left as it is ({first})")
            continue
        if master.startswith("ICG"):
            stem, _, suffix = master.partition("_")
            if stem not in GATE_SIZES or stem == GATE_SIZES[-1]:
                log(f"clock slew at TT: no larger clock gate for {name} ({master}), {first} stay over the target")
                continue
            bigger = db.findMaster(f"{GATE_SIZES[GATE_SIZES.index(stem) + 1]}_{suffix}")
            if bigger is None:
                fail(f"no master {GATE_SIZES[GATE_SIZES.index(stem) + 1]}_{suffix}")
            changes.append((inst, "resize", bigger, f"{name} {master} to {bigger.getName()} for {first}"))
            continue
        source, sink_net = signal_net(inst, False), signal_net(inst, True)
        if source is None or sink_net is None:
            fail(f"clock driver {name} has no input or output net")
        if source.getName() in trunk or sink_net.getName() in trunk:
            log(f"clock slew at TT: {name} ({master}) is on the trunk, left as it is ({first})")
            continue
        changes.append((inst, "lift", sink_net, f"{name} ({master}): net {sink_net.getName()} to M6/M7 guides for {first}"))
    return changes


def apply_clock_changes(session, block, changes, reports):
    """Resize clock gates (legalised with every other cell locked, their nets
    routed anew globally), then lift the listed leaf nets' guides; every
    changed net loses its wires. Returns the stripped nets' names."""
    stripped = set()
    resizes = [change for change in changes if change[1] == "resize"]
    if resizes:
        session.tcl("global_route -start_incremental")
        for inst, _, master, text in resizes:
            inst.swapMaster(master)
            log(f"clock slew at TT: {text}")
        locked = []
        for inst in block.getInsts():
            if inst.getPlacementStatus() == "PLACED":
                inst.setPlacementStatus("LOCKED")
                locked.append(inst)
        for inst, _, _, _ in resizes:
            inst.setPlacementStatus("PLACED")
        session.tcl("detailed_placement")
        session.tcl("check_placement")
        for inst in locked:
            inst.setPlacementStatus("PLACED")
        for inst, _, _, _ in resizes:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial():
                    continue
                if net.getWire() is not None:
                    odb.dbWire.destroy(net.getWire())
                stripped.add(net.getName())
        session.tcl(f"global_route -end_incremental -congestion_report_file {reports}/clock_route_congestion.rpt")
    for _, kind, net, text in changes:
        if kind != "lift":
            continue
        moved = int(session.tcl(f"fcs_guides_up {{{net.getName()}}} {LIFT_REACH_UM}"))
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        stripped.add(net.getName())
        log(f"clock slew at TT: {text}: {moved} guides moved up")
    return stripped


def trunk_offenders(block):
    """Trunk nets with off-layer shapes outside the pins' via stacks."""
    found = {}
    for net in rule_check.trace_trunk(block):
        if net.getWire() is None:
            fail(f"trunk net {net.getName()} is not routed")
        _, strays = rule_check.stray_shapes(block, net)
        if strays:
            found[net.getName()] = (net, strays)
    return found


def add_guide(net, layer, box, made):
    key = (layer.getName(), box)
    if key in made:
        return 0
    made.add(key)
    odb.dbGuide.create(net, layer, layer, odb.Rect(*box), False)
    return 1


def twin_guides(net, layers):
    """Give every guide of the net on one trunk layer a twin on the other."""
    guides = list(net.getGuides())
    if not guides:
        fail(f"trunk net {net.getName()} has no routing guides in the layout")
    made = set()
    for guide in guides:
        box = guide.getBox()
        made.add((guide.getLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    added = 0
    for guide in guides:
        name = guide.getLayer().getName()
        if name not in layers:
            continue
        other = layers[TRUNK_LAYERS[1] if name == TRUNK_LAYERS[0] else TRUNK_LAYERS[0]]
        box = guide.getBox()
        added += add_guide(net, other, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), made)
    return added, made


def widen_guides(block, net, strays, layers, made):
    """Lay M6 and M7 guides over each off-layer shape, widened by WIDEN_UM."""
    reach = int(WIDEN_UM * block.getDbUnitsPerMicron())
    added = 0
    for _, _, box, _ in strays:
        wide = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
        for layer in layers.values():
            added += add_guide(net, layer, wide, made)
    return added


def describe(block, found):
    lines = []
    for name, (_, strays) in sorted(found.items()):
        for kind, shape_layers, box, _ in strays:
            lines.append(f"net {name} {kind} on {'/'.join(sorted(shape_layers))} {rule_check.box_text(block, box)}")
    return lines


def route(session, drc, lines, label):
    attempts = session.tcl(f"fcs_detailed_route {drc}")
    violations = "no marker file from"
    if os.path.exists(drc):
        with open(drc) as markers:
            violations = sum(1 for line in markers if line.startswith("violation type"))
    log(f"{label}: the router left {violations} violations ({attempts} router run(s))")
    lines.append(f"router violations after {label}: {violations}")


def main():
    build = os.environ.get("FCS_BUILD")
    threads = os.environ.get("FCS_THREADS")
    if not build or not threads:
        fail("FCS_BUILD and FCS_THREADS must be set")
    reports = os.path.join(build, "reports")
    os.makedirs(reports, exist_ok=True)
    session = Session()
    # The cell ECO's session: libraries, constraints, layers and the padding
    session.tcl("set input_db 5_2_route.odb")
    session.tcl("set ::clock_tree_built 1")
    session.tcl(f"source {ROOT}/flow/load.tcl")
    session.tcl(f"source {ROOT}/flow/route_settings.tcl")
    session.tcl(f"source {ROOT}/flow/clock_tools.tcl")
    session.tcl(ROUTE_PROC)
    session.tcl(GUIDES_UP_PROC)
    block = session.design.getBlock()
    tech = block.getDataBase().getTech()
    layers = {name: tech.findLayer(name) for name in TRUNK_LAYERS}
    lines = ["# generated by scripts/clock_route.py: clock drivers resized or leaf nets lifted for TT slew, "
             "and trunk shapes off M6/M7 before and after each attempt"]

    try:
        trunk = {net.getName() for net in rule_check.trace_trunk(block)}
        found = trunk_offenders(block)
    except rule_check.CheckError as error:
        fail(f"cannot trace the trunk: {error}")

    drivers = read_slew_report(os.path.join(reports, "clock_slew_tt.txt"))
    changes = plan_clock_changes(block, drivers, trunk)
    lines.append(f"clock drivers listed for TT slew: {len(drivers)}, changed: {len(changes)}")
    lines.extend(text for _, _, _, text in changes)

    count = sum(len(strays) for _, strays in found.values())
    log(f"trunk: {count} shapes off M6/M7 on {len(found)} trunk nets before")
    lines.append(f"trunk before: {count} shapes on {len(found)} nets")
    lines.extend(describe(block, found))

    if not changes and not found:
        log("no clock driver to mend and the trunk stays on M6/M7: the layout passes through unchanged")
    if changes:
        stripped = apply_clock_changes(session, block, changes, reports)
        log(f"clock slew at TT: {len(changes)} drivers changed, {len(stripped)} nets stripped")

    guides = {}
    session.tcl(f"set_thread_count {threads}")
    for attempt in range(1, ATTEMPTS + 1):
        if not found and (attempt > 1 or not changes):
            break
        added = 0
        for name, (net, strays) in sorted(found.items()):
            if name not in guides:
                twins, made = twin_guides(net, layers)
                guides[name] = made
                added += twins
            else:
                added += widen_guides(block, net, strays, layers, guides[name])
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
        log(f"route attempt {attempt}: {len(found)} trunk nets stripped, {added} guides added on M6/M7")
        route(session, f"{reports}/clock_route_drc_{attempt}.rpt", lines, f"attempt {attempt}")
        found = trunk_offenders(block)
        count = sum(len(strays) for _, strays in found.values())
        log(f"route attempt {attempt}: {count} trunk shapes off M6/M7 on {len(found)} nets after")
        lines.append(f"trunk after attempt {attempt}: {count} shapes on {len(found)} nets")
        lines.extend(describe(block, found))

    with open(os.path.join(reports, "clock_route.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    session.tcl(f"write_db {build}/5_2_clock.odb")
    log(f"wrote 5_2_clock.odb: {len(changes)} clock drivers changed, {count} trunk shapes off M6/M7")


main()
