# Routing of the nets that a metal-only change touched, with every other net held as release 1.3 routed it
# The detailed router also moves neighbours and clock trunks of a routed block, and neither FIXED wires nor
# dont_touch stop it. So a scratch session reads the edited block from DEF, turns every other net's wires into special
# wires, which the routers take as fixed shapes, and routes the changed nets alone. Their new wires are then copied
# into the edited database, which keeps everything else of release 1.3's database.
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow")
from change_wires import def_routes, encode_route, wire_paths, wire_shapes  # noqa: E402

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

# Held nets
# Each wire shape becomes a special box on its layer, and each via a special via at the same place. The wire itself is
# detached and kept, so that it can be put back exactly. The routers keep only the layer's own spacing from special
# wires, so a wire under a non-default rule (the clock nets) also gets its boxes grown by the rule's extra spacing.
# Taper paths carry no rule and are held as drawn.
def rule_margins(wire):
    for rule, item in wire_paths(wire):
        if rule is None:
            continue
        shape = item.shape
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            boxes = [(box.getTechLayer(), box.xMin() + item.point.x(), box.yMin() + item.point.y(),
                      box.xMax() + item.point.x(), box.yMax() + item.point.y()) for box in via.getBoxes()]
        else:
            boxes = [(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
        for layer, x_min, y_min, x_max, y_max in boxes:
            if layer is None or layer.getType() != "ROUTING":
                continue
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None:
                continue
            extra = layer_rule.getSpacing() - layer.getSpacing()
            if extra > 0:
                yield layer, x_min - extra, y_min - extra, x_max + extra, y_max + extra


held = {}
grown = 0


def hold():
    global grown
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched or net.getWire() is None:
            continue
        wire = net.getWire()
        special = odb.dbSWire.create(net, "ROUTED")
        for shape in wire_shapes(wire):
            odb.dbSBox.create(special, *shape, "NONE")
        for box in rule_margins(wire):
            odb.dbSBox.create(special, *box, "NONE")
            grown += 1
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

# Copy of each new wire into the edited database, through the routing session's DEF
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
print(f"change_route: {len(held)} nets held ({grown} boxes grown by their rule's spacing), {len(touched)} to route")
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
