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

Trunk layers. The detailed route stage routes the trunk on M6/M7 before any
other net, and every later route holds it as special wiring (flow/trunk.tcl).
This stage holds it too while it routes, and fails if the trunk has shapes
off M6/M7 outside the pins' via stacks, by the rule check's own reading,
before or after its route. A driver on the trunk is left as it is.

The detailed router then routes what was stripped, with every other wire in
place. A layout without slew misses passes through unchanged.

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

# Reach (um) from a pin within which a leaf net's guide counts as part of the
# pin's via stack (the global route stage's trunk_guide_reach)
LIFT_REACH_UM = 2.0
GATE_SIZES = ["ICGx1", "ICGx2", "ICGx3", "ICGx4", "ICGx5"]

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
        nets = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None}
        if nets & trunk:
            log(f"clock slew at TT: {name} ({master}) is on the trunk, left as it is ({first})")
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


def trunk_strays(block, trunk):
    lines = []
    for net in trunk:
        if net.getWire() is None:
            fail(f"trunk net {net.getName()} is not routed")
        _, strays = rule_check.stray_shapes(block, net)
        for kind, shape_layers, box, _ in strays:
            lines.append(f"net {net.getName()} {kind} on {'/'.join(sorted(shape_layers))} "
                         f"{rule_check.box_text(block, box)}")
    return lines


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
    session.run(f"source {ROOT}/flow/load.tcl")
    session.run(f"source {ROOT}/flow/route_settings.tcl")
    session.run(f"source {ROOT}/flow/clock_tools.tcl")
    session.run(f"source {ROOT}/flow/trunk.tcl")
    session.tcl(GUIDES_UP_PROC)
    block = session.design.getBlock()
    lines = ["# generated by scripts/clock_route.py: clock drivers resized or leaf nets lifted for TT slew, "
             "and the trunk's shapes off M6/M7 before and after the route"]

    try:
        trunk = rule_check.trace_trunk(block)
    except rule_check.CheckError as error:
        fail(f"cannot trace the trunk: {error}")
    trunk_names = {net.getName() for net in trunk}
    strays = trunk_strays(block, trunk)
    log(f"trunk: {len(strays)} shapes off M6/M7 on {len(trunk)} trunk nets before")
    lines.append(f"trunk before: {len(strays)} shapes off M6/M7")
    lines.extend(strays)
    if strays:
        fail("the detailed route left trunk shapes off M6/M7")

    drivers = read_slew_report(os.path.join(reports, "clock_slew_tt.txt"))
    changes = plan_clock_changes(block, drivers, trunk_names)
    lines.append(f"clock drivers listed for TT slew: {len(drivers)}, changed: {len(changes)}")
    lines.extend(text for _, _, _, text in changes)

    if not changes:
        log("no clock driver to mend: the layout passes through unchanged")
    else:
        stripped = apply_clock_changes(session, block, changes, reports)
        log(f"clock slew at TT: {len(changes)} drivers changed, {len(stripped)} nets stripped")

        # Route what was stripped, with the trunk held
        session.tcl(f"set_thread_count {threads}")
        session.tcl("set trunk {" + " ".join(sorted(trunk_names)) + "}")
        drc = f"{reports}/clock_route_drc.rpt"
        attempts = session.run(f"detailed_route_held [ord::get_db_block] $trunk {drc}")
        if not os.path.exists(drc):
            fail(f"the router wrote no marker file {drc}")
        with open(drc) as markers:
            violations = sum(1 for line in markers if line.startswith("violation type"))
        log(f"route: the router left {violations} violations ({attempts} router run(s))")
        lines.append(f"router violations: {violations}")
        strays = trunk_strays(block, trunk)
        log(f"trunk: {len(strays)} shapes off M6/M7 after the route")
        lines.append(f"trunk after: {len(strays)} shapes off M6/M7")
        lines.extend(strays)
        if strays:
            fail("the trunk left M6/M7 while it was held")

    with open(os.path.join(reports, "clock_route.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    session.tcl(f"write_db {build}/5_2_clock.odb")
    log(f"wrote 5_2_clock.odb: {len(changes)} clock drivers changed, trunk on M6/M7")


main()
