# Wires of a metal-only change: shapes from the database, and routes from DEF into the wire encoder
import sys

import odb


def wire_paths(wire):
    """Each shape of a wire, with the non-default rule of its path (None for the default rule and tapers)."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield path.rule, item


def wire_shapes(wire):
    """Shapes of a wire: (via, x, y) for a via at its place, else (layer, box)."""
    for _, item in wire_paths(wire):
        shape = item.shape
        if shape.isVia():
            yield shape.getTechVia() or shape.getVia(), item.point.x(), item.point.y()
        else:
            yield shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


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
