# Floorplan and scan checks on a stage database, run by openroad -python
import argparse
import glob
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Hold a stage database to the floorplan and scan plan.")
parser.add_argument("database", help="stage database (.odb)")
parser.add_argument("--area", required=True, help="synthesis area summary")
parser.add_argument("--flow", default="flow", help="directory of the flow scripts")
parser.add_argument("--before-scan", action="store_true", help="accept scan chains that are not stitched yet")
args = parser.parse_args()

db = odb.read_db(odb.dbDatabase.create(), args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
misses = []


def microns(value):
    return value / dbu


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def inside(box, outer):
    return (box.xMin() >= outer.xMin() and box.yMin() >= outer.yMin()
            and box.xMax() <= outer.xMax() and box.yMax() <= outer.yMax())


# Outline
aspect = core.dx() / core.dy()
if abs(aspect / 4.0 - 1.0) > 0.02:
    misses.append(f"core aspect {aspect:.3f}:1, planned 4:1 within 2%")

# Starting utilization
# We take the cell area from the synthesis summary that sized the core, because the database has already lost
# synthesis buffers and gained scan flops and taps, so its cells no longer add up to the synthesized area.
synthesis = {}
with open(args.area) as handle:
    for line in handle:
        key, value = line.split()
        synthesis[key] = float(value)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in macros)
if abs(macro_area - synthesis["macro_area_um2"]) > 1.0:
    misses.append(f"macro area {macro_area:.1f} um2 in the database, "
                  f"{synthesis['macro_area_um2']:.1f} um2 in synthesis")
core_area = microns(core.dx()) * microns(core.dy())
utilization = (synthesis["std_cell_area_um2"] + synthesis["macro_area_um2"]) / core_area
if abs(utilization - 0.5) > 0.02:
    misses.append(f"starting utilization {100 * utilization:.1f}%, planned 50% within 2 points")

# Macros by slice
banks = {}
reorders = {}
for inst in macros:
    name = inst.getName()
    slice_number = re.search(r"gen_slice\\?\[(\d+)", name)
    half = re.search(r"u_sram_(lower|upper)", name)
    if inst.getMaster().getName() == "fakeram_256x64" and slice_number and half:
        banks[(int(slice_number.group(1)), half.group(1))] = inst
    elif inst.getMaster().getName() == "fakeregfile_64x64" and slice_number:
        reorders[int(slice_number.group(1))] = inst
    else:
        misses.append(f"macro {name} ({inst.getMaster().getName()}) is not in the plan")
    if not inside(inst.getBBox(), core):
        misses.append(f"macro {name} lies outside the core")
    if inst.getHalo() is not None:
        misses.append(f"macro {name} has a placement halo")
if sorted(banks) != [(p, half) for p in range(8) for half in ("lower", "upper")] or sorted(reorders) != list(range(8)):
    misses.append(f"expected 16 bank SRAMs and 8 reorder SRAMs in slices 0 to 7, "
                  f"found {len(banks)} and {len(reorders)}")
    banks = {}
    reorders = {}


# Side of the macro that its signal pins are on, by their mean x against the macro's centre
def pin_side(inst):
    centres = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in inst.getITerms()
               if iterm.getSigType() in ("SIGNAL", "CLOCK")]
    box = inst.getBBox()
    return "east" if sum(centres) / len(centres) > (box.xMin() + box.xMax()) / 2 else "west"


slice_pitch = core.dx() / 8
plan = {"lower": ("MY", "east"), "upper": ("R0", "west"), "reorder": ("R0", "west")}
placed = [(p, half, inst) for (p, half), inst in sorted(banks.items())]
placed += [(p, "reorder", inst) for p, inst in sorted(reorders.items())]
for p, kind, inst in placed:
    orient, side = plan[kind]
    if inst.getOrient() != orient or pin_side(inst) != side:
        misses.append(f"slice {p} {kind} SRAM is {inst.getOrient()} with pins {pin_side(inst)}, "
                      f"planned {orient} with pins {side}")

# Bank SRAM row
# Both SRAMs of a slice stand at its ends, so neighbouring slices meet back to back and the channels share evenly
# what the sixteen SRAMs leave of the core's width.
if banks:
    bank_y = {inst.getBBox().yMin() for inst in banks.values()}
    bank_box = banks[(0, "lower")].getBBox()
    north_band = microns(core.yMax() - bank_box.yMax())
    south_band = microns(bank_box.yMin() - core.yMin())
    if len(bank_y) != 1:
        misses.append("bank SRAMs do not stand in one row")
    elif abs(north_band - south_band) > 2.0:
        misses.append(f"bank row off the middle of the core: north band {north_band:.2f} um, "
                      f"south band {south_band:.2f} um")
    planned_channel = (core.dx() - 16 * banks[(0, "lower")].getMaster().getWidth()) / 8
    for p in range(8):
        lower = banks[(p, "lower")].getBBox()
        upper = banks[(p, "upper")].getBBox()
        west = core.xMin() if p == 0 else banks[(p - 1, "upper")].getBBox().xMax()
        if lower.xMin() != west:
            neighbour = "core's west side" if p == 0 else f"slice {p - 1} upper SRAM"
            misses.append(f"slice {p} lower SRAM stands {microns(lower.xMin() - west):.3f} um from the {neighbour}")
        if p == 7 and upper.xMax() != core.xMax():
            gap = microns(core.xMax() - upper.xMax())
            misses.append(f"slice 7 upper SRAM stands {gap:.3f} um from the core's east side")
        channel = upper.xMin() - lower.xMax()
        if abs(channel - planned_channel) > 2:
            misses.append(f"bank {p} channel {microns(channel):.3f} um, planned {microns(planned_channel):.3f} um")
    for p, inst in sorted(reorders.items()):
        box = inst.getBBox()
        slice_west = core.xMin() + p * slice_pitch
        if box.yMax() > bank_box.yMin() or box.xMin() < slice_west or box.xMax() > slice_west + slice_pitch:
            misses.append(f"slice {p} reorder SRAM is not in its slice's south band")
    for blockage in block.getBlockages():
        if blockage.getBBox().yMin() < bank_box.yMax() and bank_box.yMin() < blockage.getBBox().yMax():
            misses.append("a placement blockage lies in the bank SRAM row")

# Rows clear of macros
rows = [row.getBBox() for row in block.getRows()]
for inst in macros:
    count = sum(overlap(row, inst.getBBox()) for row in rows)
    if count:
        misses.append(f"standard-cell rows overlap macro {inst.getName()} ({count})")

# Pin sides and port order
edges = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = bterm.getBBox()
    if bterm.getFirstPinPlacementStatus() == "NONE":
        edges[bterm.getName()] = ("unplaced", 0)
    elif box.yMax() == die.yMax():
        edges[bterm.getName()] = ("north", box.xCenter())
    elif box.yMin() == die.yMin():
        edges[bterm.getName()] = ("south", box.xCenter())
    elif box.xMin() == die.xMin():
        edges[bterm.getName()] = ("west", box.yCenter())
    elif box.xMax() == die.xMax():
        edges[bterm.getName()] = ("east", box.yCenter())
    else:
        edges[bterm.getName()] = ("inside", 0)

bits_per_port = {"lookup_index": 12, "resp_mac": 48, "resp_egress": 8}
groups = {}
for name, (edge, along) in sorted(edges.items()):
    bus, bit = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name).groups()
    if bus.startswith("lookup_") or bus == "clk":
        wanted = "north"
    elif bus.startswith("resp_"):
        wanted = "south"
    elif bus.startswith("cfg_") or bus in ("rst_n", "scan_en", "scan_in"):
        wanted = "west"
    elif bus == "scan_out":
        wanted = "east"
    else:
        misses.append(f"port {name} has no side in the plan")
        continue
    if edge != wanted:
        misses.append(f"port {name} is on the {edge} edge, planned {wanted}")
    if bus.startswith(("lookup_", "resp_")) and bit is not None:
        port = int(bit) // bits_per_port.get(bus, 1)
        groups.setdefault((bus[:bus.index("_")], port), []).append(along)
for side in ("lookup", "resp"):
    for port in range(7):
        west = groups.get((side, port), [0])
        east = groups.get((side, port + 1), [0])
        if max(west) >= min(east):
            misses.append(f"{side} pins of port {port} are not all west of port {port + 1}")
if edges.get("clk", ("", 0))[0] == "north":
    clock_x = edges["clk"][1]
    if not max(groups.get(("lookup", 3), [0])) < clock_x < min(groups.get(("lookup", 4), [0])):
        misses.append("clk is not between the lookup pins of port 3 and port 4")

# Scan flops and chains
# Chains may pass through port buffers, repair buffers and hold cells, so we follow them through single-input cells.
repeaters = re.compile(r"^(BUF|HB|INV|CKINV)")


def loads_through_repeaters(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if repeaters.match(master):
                pending.append(iterm.getInst().findITerm("Y").getNet())
            else:
                found.append(iterm)
    return found


def driver_through_repeaters(net):
    for hop in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not repeaters.match(inst.getMaster().getName()):
            return inst
        net = inst.findITerm("A").getNet()
    return None


flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", inst.getMaster().getName())]
scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")}
reset_loads = loads_through_repeaters(block.findBTerm("rst_n").getNet())
flop_names = {inst.getName() for inst in flops}
first_stages = {load.getInst().getName() for load in reset_loads if isinstance(load, odb.dbITerm)
                and load.getMTerm().getName() == "D" and load.getInst().getName() in flop_names}
if len(first_stages) != 1:
    misses.append(f"expected one reset synchronizer flop on rst_n, found {len(first_stages)}")
for inst in flops:
    if inst.getName() not in scan_flops and inst.getName() not in first_stages:
        misses.append(f"flop {inst.getName()} ({inst.getMaster().getName()}) is not a scan flop")
    elif inst.getName() in first_stages and inst.getName() in scan_flops:
        misses.append(f"reset synchronizer first stage {inst.getName()} is a scan flop")

stitched = any(inst.findITerm("SI").getNet() is not None for inst in flops if inst.getName() in scan_flops)
lengths = []
if not stitched and not args.before_scan:
    misses.append("chains not stitched")
elif stitched:
    chained = set()
    for k in range(8):
        net = block.findBTerm(f"scan_in[{k}]").getNet()
        length = 0
        while True:
            targets = [load for load in loads_through_repeaters(net)
                       if isinstance(load, odb.dbBTerm) and load.getName().startswith("scan_out")
                       or isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI"]
            if len(targets) != 1:
                problem = "breaks" if not targets else "forks"
                misses.append(f"chain {k} {problem} after {length} flops")
                break
            if isinstance(targets[0], odb.dbBTerm):
                if targets[0].getName() != f"scan_out[{k}]":
                    misses.append(f"chain {k} ends on {targets[0].getName()}")
                break
            inst = targets[0].getInst()
            if inst.getName() in chained:
                misses.append(f"chain {k} passes {inst.getName()} a second time")
                break
            chained.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        last = driver_through_repeaters(block.findBTerm(f"scan_out[{k}]").getNet())
        if last is not None and last.getName() in first_stages:
            misses.append(f"chain {k} ends on the reset synchronizer's first stage")
    if chained != scan_flops:
        misses.append(f"{len(scan_flops - chained)} scan flops are on no chain")

# Routing layers in the flow settings
layer_level = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers()}
settings = []
for path in sorted(glob.glob(f"{args.flow}/*.tcl")):
    with open(path) as handle:
        for line in handle:
            if line.strip().startswith("set_routing_layers"):
                settings += re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", line)
if not any(kind == "signal" for kind, bottom, top in settings):
    misses.append(f"no signal routing layers set in {args.flow}")
for kind, bottom, top in settings:
    if layer_level[bottom] < 1 or layer_level[top] > 7 or kind == "signal" and top != "M7":
        misses.append(f"{kind} routing on {bottom} to {top}, planned M1 to M7 with signals up to M7")

# Routed signal wires
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    levels = {guide.getLayer().getRoutingLevel() for guide in net.getGuides()}
    if net.getWire() is not None:
        decoder.begin(net.getWire())
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                levels.add(decoder.getLayer().getRoutingLevel())
            opcode = decoder.next()
    if levels and max(levels) > 7:
        misses.append(f"net {net.getName()} is routed above M7")

# Supply straps
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    layers = set()
    for swire in net.getSWires() if net else []:
        layers |= {wire.getTechLayer().getName() for wire in swire.getWires() if not wire.isVia()}
    for layer in ("M8", "M9"):
        if layer not in layers:
            misses.append(f"{name} has no straps on {layer}")

for line in misses:
    print(f"check_floorplan: MISS {line}")
if misses:
    sys.exit(1)
print(f"check_floorplan: core {microns(core.dx()):.3f} x {microns(core.dy()):.3f} um, aspect {aspect:.3f}:1, "
      f"starting utilization {100 * utilization:.1f}%")
if banks:
    print(f"check_floorplan: bands north {north_band:.2f}, south {south_band:.2f} um, "
          f"channels {microns(planned_channel):.3f} um")
print(f"check_floorplan: {len(scan_flops)} scan flops, chains {', '.join(map(str, lengths)) or 'not stitched'}")
print(f"check_floorplan: {args.database} passes")
