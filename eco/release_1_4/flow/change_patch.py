# Patches at the corner spacing markers of a metal-only change
# The router keeps no corner spacing from held wires, so a new wire can end one track beside a held wire's end, a few
# nm short of it along the track. Such an end is drawn on past the held end by OVERLAP, so the two ends run side by
# side at the layer's spacing and no corners face each other. Other markers are left to the check that follows.
import os
import sys

import odb
from openroad import Design, Tech

OVERLAP = 9

db_dir = os.environ["DB_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/setup.tcl")
design.evalTclString(f"read_db {db_dir}/change_routed.odb")
block = design.getBlock()
sys.path.insert(0, "flow")
from change_wires import def_routes, encode_route, wire_shapes  # noqa: E402

with open(os.environ["CHANGE_MARKERS"]) as handle:
    markers = [line.split() for line in handle if line.strip()]


def layer_boxes(net, layer):
    for shape in wire_shapes(net.getWire()):
        if len(shape) == 3:
            via, x, y = shape
            for box in via.getBoxes():
                if box.getTechLayer() == layer:
                    yield box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y
        elif shape[0] == layer:
            yield shape[1:]


# Patch for each marker
# A marker box spans the gap between the two corners, one track gap across and less than the spacing along the
# track. The changed net's shape on the far side of the box tells which track and which end are its own.
patches = {}
skipped = []
for kind, layer_name, *values, first, second in markers:
    layer = block.getDb().getTech().findLayer(layer_name)
    x_min, y_min, x_max, y_max = (int(value) for value in values)
    name = first if first.startswith("changed:") else second
    net = block.findNet(name.split(":", 1)[1])
    horizontal = layer.getDirection() == "HORIZONTAL"
    if not horizontal:
        x_min, y_min, x_max, y_max = y_min, x_min, y_max, x_max
    gap = layer.getSpacing()
    width = layer.getWidth()
    if kind != "Corner_Spacing" or y_max - y_min != gap or x_max - x_min >= gap:
        skipped.append(" ".join([kind, layer_name] + values))
        continue
    boxes = []
    for box in layer_boxes(net, layer):
        if not horizontal:
            box = (box[1], box[0], box[3], box[2])
        if x_min - 4 * gap <= box[2] and box[0] <= x_max + 4 * gap:
            boxes.append(box)
    above = any(box[1] == y_max for box in boxes)
    below = any(box[3] == y_min for box in boxes)
    track = (y_max, y_max + width) if above else (y_min - width, y_min)
    own = [box for box in boxes if (box[1], box[3]) == track]
    right = any(box[0] >= x_max for box in own)
    left = any(box[2] <= x_min for box in own)
    if above == below or right == left:
        skipped.append(" ".join([kind, layer_name] + values))
        continue
    reach = (x_min - OVERLAP, x_max + 1) if right else (x_min - 1, x_max + OVERLAP)
    box = (reach[0], track[0], reach[1], track[1])
    if not horizontal:
        box = (box[1], box[0], box[3], box[2])
    patches.setdefault(net.getName(), []).append((layer_name, box))

# Wires drawn again with their patches
# The routes come from the routing session's DEF, as in the copy into this database.
routes = def_routes(os.path.join(db_dir, "change_routed.def"), set(patches))
with open(os.path.join(db_dir, "change_patches.tsv"), "w") as record:
    record.write("net\tlayer\tx_min\ty_min\tx_max\ty_max\n")
    for name, items in sorted(patches.items()):
        tokens = routes[name]
        tokens = tokens[:min([index for index, token in enumerate(tokens) if token in (";", "+")] + [len(tokens)])]
        for layer_name, (x_min, y_min, x_max, y_max) in items:
            x = (x_min + x_max) // 2
            y = (y_min + y_max) // 2
            tokens += ["NEW", layer_name, "(", str(x), str(y), ")",
                       "RECT", "(", str(x_min - x), str(y_min - y), str(x_max - x), str(y_max - y), ")"]
            record.write(f"{name}\t{layer_name}\t{x_min}\t{y_min}\t{x_max}\t{y_max}\n")
        net = block.findNet(name)
        odb.dbWire.destroy(net.getWire())
        encode_route(tokens, net)
        print(f"change_patch: {name.replace(chr(92), '')} gets {len(items)} patch(es)")
for text in skipped:
    print(f"change_patch: no patch for {text}")
odb.write_db(block.getDb(), os.path.join(db_dir, "change_routed.odb"))
print(f"change_patch: {sum(len(items) for items in patches.values())} patches on {len(patches)} nets")
