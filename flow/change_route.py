# Routing of the nets that a metal-only change touched, with every other net held as release 1.3 routed it
# The detailed router also moves neighbours and clock trunks of a routed block, and neither FIXED wires nor
# dont_touch stop it. So a scratch session reads the edited block from DEF, turns every other net's wires into special
# wires, which the routers take as fixed shapes, and routes the changed nets alone. Their new wires are then copied
# into the edited database, which keeps everything else of release 1.3's database.
import os
import sys

import odb
from openroad import Design, Tech

db_dir = os.environ["DB_DIR"]
report_dir = os.path.join(os.environ["WORK_DIR"], "reports")
os.makedirs(report_dir, exist_ok=True)
with open(os.path.join(db_dir, "change_nets.txt")) as handle:
    touched = set(handle.read().split())

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/setup.tcl")
design.evalTclString("read_kit_lefs")
design.evalTclString(f"read_def {db_dir}/change_edit.def")
block = design.getBlock()

def wire_shapes(wire):
    """Shapes of a wire: (via, x, y) for a via at its place, else (layer, box)."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                yield shape.getTechVia() or shape.getVia(), item.point.x(), item.point.y()
            else:
                yield shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


# Held nets
# Each wire shape becomes a special box on its layer, and each via a special via at the same place. The wire itself is
# detached and kept, so that it can be put back exactly.
held = {}


def hold():
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched or net.getWire() is None:
            continue
        wire = net.getWire()
        special = odb.dbSWire.create(net, "ROUTED")
        for shape in wire_shapes(wire):
            odb.dbSBox.create(special, *shape, "NONE")
        wire.detach()
        net.setSpecial()
        held[net.getName()] = wire


def release():
    for name, wire in held.items():
        net = block.findNet(name)
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
    held.clear()


missing = sorted(name for name in touched if block.findNet(name) is None)
if missing:
    sys.exit(f"change_route: nets {', '.join(missing)} are not in the edited block")

# Copy of each new wire into the edited database
# The wires go through the scratch session's DEF, because the database's wire decoder gives no patch rectangles to
# Python. Each routing statement becomes a path of the wire encoder, as the DEF reader builds it.
def def_routes(path, names):
    routes = {}
    with open(path) as handle:
        text = handle.read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in nets.split("\n    - ")[1:]:
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] in names and "ROUTED" in tokens:
            routes[tokens[0]] = tokens[tokens.index("ROUTED"):]
    return routes


def encode_route(tokens, net):
    target_block = net.getBlock()
    target_tech = target_block.getDb().getTech()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = y = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW"):
            encoder.newPath(target_tech.findLayer(tokens[position + 1]), "ROUTED")
            position += 2
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            position = close + 1
        elif token == "RECT":
            encoder.addRect(*(int(value) for value in tokens[position + 2:position + 6]))
            position += 7
        elif token in (";", "+"):
            break
        else:
            via = target_tech.findVia(token)
            if via is not None:
                encoder.addTechVia(via)
            elif target_block.findVia(token) is not None:
                encoder.addVia(target_block.findVia(token))
            else:
                sys.exit(f"change_route: {net.getName()} uses {token}, which the edited database does not have")
            position += 1
    encoder.end()
    return wire


def shape_names(wire):
    return sorted((shape[0].getName(),) + tuple(shape[1:]) for shape in wire_shapes(wire))


def copy_routes():
    design.evalTclString(f"write_def {db_dir}/change_routed.def")
    edited = odb.dbDatabase.create()
    odb.read_db(edited, os.path.join(db_dir, "change_edit.odb"))
    target = edited.getChip().getBlock()
    routes = def_routes(os.path.join(db_dir, "change_routed.def"), touched)
    for name in sorted(touched):
        source = block.findNet(name).getWire()
        net = target.findNet(name)
        if source is None or name not in routes:
            sys.exit(f"change_route: {name} was not routed")
        if net.getWire() is not None:
            sys.exit(f"change_route: {name} still has a wire in the edited database")
        if net.getNonDefaultRule() is not None:
            sys.exit(f"change_route: {name} has a non-default rule, which the copy does not carry")
        wire = encode_route(routes[name], net)
        if shape_names(wire) != shape_names(source) or wire.getLength() != source.getLength():
            sys.exit(f"change_route: the copy of {name} differs from its route")
        print(f"change_route: {name.replace(chr(92), '')} {source.getLength() / 1000:.1f} um")
    odb.write_db(edited, os.path.join(db_dir, "change_routed.odb"))
    odb.dbDatabase.destroy(edited)


# Global and detailed routing, with the route stage's layers and adjustment
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
hold()
print(f"change_route: {len(held)} nets held, {len(touched)} to route")
design.evalTclString(f"global_route -resistance_aware -congestion_report_file {report_dir}/change.congestion.rpt")
design.evalTclString(f"detailed_route -output_drc {report_dir}/change.drc.rpt -droute_end_iter 64 -verbose 1")
violations = int(design.evalTclString("detailed_route_num_drvs"))
print(f"change_route: {violations} violations after detailed routing")
unrouted = sorted(name for name in touched if block.findNet(name).getWire() is None)
if unrouted:
    sys.exit(f"change_route: the router left {', '.join(unrouted)} without a wire")
if violations:
    sys.exit(f"change_route: the changed nets leave {violations} routing violations, see {report_dir}/change.drc.rpt")
release()
copy_routes()

# Boxes around the changed nets for the check
with open(os.environ["CHANGE_BOXES"], "w") as handle:
    for name in sorted(touched):
        points = [shape[1:] for shape in wire_shapes(block.findNet(name).getWire())]
        xs = [value for point in points for value in point[0::2]]
        ys = [value for point in points for value in point[1::2]]
        handle.write(f"{min(xs) - 2000} {min(ys) - 2000} {max(xs) + 2000} {max(ys) + 2000}\n")
