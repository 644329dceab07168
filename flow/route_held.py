"""Route a stage's changed nets with every other net held, from the stage's DEF.

A routed stage that changed some nets writes its database as DEF (STAGE_edit.def), with those nets unrouted,
and their names (STAGE.nets). This session reads the DEF, copies the wires of every other routed net into
special wires and sets those nets special, so that the router keeps them as they are, routes the changed nets,
gives each held net its own wire back, fills the rows, joins every cell to the supplies and writes the
database (OUTPUT.odb). The router reads markers on unchanged wires when it is run again on a routed database,
and rips them up (runs/fourteenth-pass.rst); held, they are obstacles only. From the database rather than the
DEF, the router stopped on writing its result back (DRT-0300).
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

# Route the changed nets
design.evalTclString("set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer")
design.evalTclString("global_route -verbose")
start = time.time()
design.evalTclString(f"detailed_route -output_drc {build}/{stage}_held.drc -droute_end_iter $route_end_iteration "
                     "-or_seed 1 -verbose 1")
markers = int(design.evalTclString("detailed_route_num_drvs"))
print(f"route_held: {markers} markers after detailed routing, in {time.time() - start:.1f} s", flush=True)
if markers:
    raise SystemExit(f"route_held: the route of the changed nets left {markers} markers")
unrouted = [name for name in changed if block.findNet(name).getWire() is None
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
