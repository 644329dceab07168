"""Route a stage's changed nets with every other net held, from the stage's DEF.

A routed stage that changed some nets writes its database as DEF (STAGE_edit.def), with those nets unrouted,
and their names (STAGE.nets). This session reads the DEF, copies the wires of every other routed net into
special wires and sets those nets special, so that the router keeps them as they are, routes the changed nets,
gives each held net its own wire back, fills the rows, joins every cell to the supplies and writes the
database (OUTPUT.odb). The router reads markers on unchanged wires when it is run again on a routed database,
and rips them up (runs/fourteenth-pass.rst); held, they are obstacles only. From the database rather than the
DEF, the router stopped on writing its result back (DRT-0300). The router reports no marker where a route's
corner lies too near a held wire's, so the session stops where one does.
"""

import os
import time

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
stage = os.environ["STAGE"]
output = os.environ["OUTPUT"]
project_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# A phase that changed nothing wrote its database itself
if not os.path.exists(f"{build}/{stage}_edit.def"):
    print(f"route_held: {stage} changed no net, nothing to route", flush=True)
    raise SystemExit(0)

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {project_dir}/flow/open.tcl")
design.evalTclString(f"source {project_dir}/flow/route_settings.tcl")
design.evalTclString(f"source {project_dir}/flow/fill_cells.tcl")
design.evalTclString("read_abstracts")
design.evalTclString(f"read_def {build}/{stage}_edit.def")
block = design.getBlock()

with open(f"{build}/{stage}.nets") as handle:
    changed = set(handle.read().split())
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    raise SystemExit(f"route_held: {len(missing)} changed nets not in the DEF, such as {missing[0]}")

# Hold every other routed net: its shapes and vias as special wires, its own wire detached
start = time.time()
held = []
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                                  "NONE")
    wire.detach()
    net.setSpecial()
    held.append((net, wire, swire))
print(f"route_held: {len(held)} nets held, {len(changed)} to route, in {time.time() - start:.1f} s", flush=True)


def route(round_number):
    """Route in detail the nets that are not held, on their global routes, and stop on any marker."""
    start = time.time()
    design.evalTclString(f"detailed_route -output_drc {build}/{stage}_held.drc -droute_end_iter $route_end_iteration "
                         "-or_seed 1 -verbose 1")
    markers = int(design.evalTclString("detailed_route_num_drvs"))
    print(f"route_held: round {round_number}, {markers} markers after detailed routing, in {time.time() - start:.1f} s",
          flush=True)
    if markers:
        raise SystemExit(f"route_held: the route of the changed nets left {markers} markers")


def wire_boxes(wire):
    """Each shape of a wire as (layer names, x1, y1, x2, y2); a via's outline counts on both of its metals."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            else:
                layers = (shape.getTechLayer().getName(),)
            boxes.append((layers, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


def corner_conflicts(limit):
    """Held nets with a shape whose corner lies within limit of a routed net's shape on one metal, diagonally.

    The router reported no marker where, in the first filter so routed, sign-off's deck found two M3
    corner-to-corner spacings under 20 nm between a rerouted clock leaf net and a held net.
    """
    grid = 2000
    index = {}
    for name in routed_names:
        net = block.findNet(name)
        if net.getWire() is None:
            continue
        for layers, x1, y1, x2, y2 in wire_boxes(net.getWire()):
            for layer in layers:
                for gx in range((x1 - limit) // grid, (x2 + limit) // grid + 1):
                    for gy in range((y1 - limit) // grid, (y2 + limit) // grid + 1):
                        index.setdefault((layer, gx, gy), []).append((name, x1, y1, x2, y2))
    found = {}
    for net, wire, swire in held:
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() if box.getTechVia() is not None else box.getBlockVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            else:
                layers = (box.getTechLayer().getName(),)
            x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            for layer in layers:
                for gx in range(x1 // grid, x2 // grid + 1):
                    for gy in range(y1 // grid, y2 // grid + 1):
                        for name, a1, b1, a2, b2 in index.get((layer, gx, gy), ()):
                            dx = max(a1, x1) - min(a2, x2)
                            dy = max(b1, y1) - min(b2, y2)
                            if dx > 0 and dy > 0 and dx * dx + dy * dy < limit * limit:
                                found.setdefault(net.getName(), set()).add(name)
    return found


# Route the changed nets, and stop where a route lies corner to corner with a held wire
# Releasing such held nets and routing them again in this session is not done yet: a second global route left
# them without guides, and taking a pin of a released net off inside an incremental global route crashed the
# global router (GlobalRouter::addDirtyNet).
design.evalTclString("set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer")
routed_names = set(changed)
corner_limit = int(round(0.025 * block.getDbUnitsPerMicron()))
design.evalTclString("global_route -verbose")
route(1)
conflicts = corner_conflicts(corner_limit)
if conflicts:
    near = set()
    for names in conflicts.values():
        near |= names
    raise SystemExit(f"route_held: {len(conflicts)} held nets within {corner_limit} units of a corner of {len(near)} "
                     "routed nets")
unrouted = [name for name in routed_names if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    raise SystemExit(f"route_held: {len(unrouted)} changed nets have no wire, such as {unrouted[0]}")

# Give the held nets their own wires back
for net, wire, swire in held:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)

# Fill the rows and join every cell to the supplies, with the power grid stage's connections, which a DEF
# does not carry
design.evalTclString("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
design.evalTclString("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
design.evalTclString("fill_rows")
design.evalTclString("check_placement -verbose")
design.evalTclString(f"write_db {build}/{output}.odb")
print(f"route_held: wrote {build}/{output}.odb", flush=True)
