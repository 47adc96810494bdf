# bolson_hvx floorplan and scan check

import argparse
import os
import re
import sys

import odb

ASPECT_RANGE = (5.5, 6.5)
TILES = 8
CHANNEL_MAX = 12.0
NORTH_MARGIN_RANGE = (3.5, 6.0)
SOUTH_STRIP_RANGE = (9.0, 13.0)
BAY_RANGE = (20.0, 28.0)
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LANE_TOLERANCE = 0.5
TOP_CHAINS = {10: "clk", 11: "clk", 12: "ring_clk"}
TILE_CHAINS = 10
SIDES = [
    (r"hv_in_", "west"),
    (r"hv_out_", "east"),
    (r"(act_t|flag_t)\d", "north"),
    (r"(ring_|clk$|rst_n$|scan_|test_mode$)", "south"),
]

failures = []


def verdict(ok, text):
    print(("ok   " if ok else "FAIL ") + text, flush=True)
    if not ok:
        failures.append(text)


def stop(text):
    verdict(False, text)
    print(f"check_top_floorplan: {len(failures)} misses")
    sys.stdout.flush()
    os._exit(1)


def microns(value):
    return value / dbu


def side_of(box):
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distances, key=distances.get)


def pin_box(bterm):
    boxes = []
    layers = set()
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            boxes.append(shape)
            layers.add(shape.getTechLayer().getName())
    if not boxes:
        return None, layers
    return boxes[0], layers


def iterm_center_y(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        return None
    box = iterm.getBBox()
    return (box.yMin() + box.yMax()) / 2


def iterm_center_x(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        return None
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2


parser = argparse.ArgumentParser(
    description="Checks the placed top against its floorplan and scan targets. Run it with "
    "OpenROAD's Python: openroad -python scripts/check_top_floorplan.py --tile-lef L --placed P")
parser.add_argument("--tile-lef", required=True, help="abstract LEF of hvx_tile")
parser.add_argument("--placed", required=True, help="DEF of the placed top")
parser.add_argument("--config", default="flow/bolson_hvx.cfg.tcl", help="the top's flow settings")
args = parser.parse_args()

# Read the kit, the tile view and the placed top
for path in (args.tile_lef, args.placed, args.config):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
db = odb.dbDatabase.create()
for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"):
    odb.read_lef(db, os.path.join(lef_folder, name))
odb.read_lef(db, args.tile_lef)
chip = odb.read_def(db.getTech(), args.placed)
if chip is None:
    stop(f"{args.placed} could not be read")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"placed: {args.placed}", flush=True)

# Check the outline
width = microns(die.dx())
height = microns(die.dy())
aspect = width / height
verdict(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
        f"die {width:.2f} x {height:.2f} um, aspect {aspect:.2f} (about 6 to 1)")

# Find the tiles and check the row
tiles = []
for index in range(TILES):
    inst = block.findInst(f"u_tile{index}")
    if inst is None:
        verdict(False, f"u_tile{index} is missing")
        continue
    tiles.append(inst)
    verdict(inst.isPlaced() and inst.getMaster().getName() == "hvx_tile",
            f"u_tile{index} is a placed hvx_tile")
if len(tiles) != TILES:
    stop("not all tiles are there")
orientations = {inst.getOrient() for inst in tiles}
verdict(len(orientations) == 1, f"tiles share one orientation ({', '.join(sorted(orientations))})")
rows = {inst.getBBox().yMin() for inst in tiles}
verdict(len(rows) == 1, "tiles stand in one row")
boxes = [inst.getBBox() for inst in tiles]
order_ok = all(boxes[i].xMax() <= boxes[i + 1].xMin() for i in range(TILES - 1))
verdict(order_ok, "tiles are ordered west to east without overlap")
channels = [microns(boxes[i + 1].xMin() - boxes[i].xMax()) for i in range(TILES - 1)]
verdict(max(channels) <= CHANNEL_MAX and min(channels) > 0,
        f"channels {min(channels):.2f} to {max(channels):.2f} um (at most {CHANNEL_MAX})")

# Check the margins, bays and strip around the row
north = microns(die.yMax() - boxes[0].yMax())
south = microns(boxes[0].yMin() - die.yMin())
west = microns(boxes[0].xMin() - die.xMin())
east = microns(die.xMax() - boxes[-1].xMax())
verdict(NORTH_MARGIN_RANGE[0] <= north <= NORTH_MARGIN_RANGE[1], f"north margin {north:.2f} um")
verdict(SOUTH_STRIP_RANGE[0] <= south <= SOUTH_STRIP_RANGE[1], f"south strip {south:.2f} um")
verdict(BAY_RANGE[0] <= west <= BAY_RANGE[1], f"west bay {west:.2f} um")
verdict(BAY_RANGE[0] <= east <= BAY_RANGE[1], f"east bay {east:.2f} um")

# Check every port's side and layer
wrong_side = []
wrong_layer = []
unplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    box, layers = pin_box(bterm)
    if box is None:
        unplaced.append(name)
        continue
    if not layers <= set(SIGNAL_LAYERS):
        wrong_layer.append(f"{name} on {','.join(sorted(layers))}")
    expected = None
    for pattern, side in SIDES:
        if re.match(pattern, name):
            expected = side
            break
    if expected is None or side_of(box) != expected:
        wrong_side.append(f"{name} on {side_of(box)}, expected {expected}")
verdict(not unplaced, f"every port has a pin ({len(unplaced)} without: {unplaced[:4]})")
verdict(not wrong_side, f"every port on its side ({len(wrong_side)} off: {wrong_side[:4]})")
verdict(not wrong_layer, f"every signal pin within M1 to M7 ({len(wrong_layer)} off: {wrong_layer[:4]})")

# Check that the vector pins stand level with the tile lanes
for port, inst, term in (("hv_in_data", tiles[0], "hv_in_data"),
                         ("hv_out_data", tiles[-1], "hv_out_data")):
    worst = 0.0
    missing = 0
    for bit in range(576):
        bterm = block.findBTerm(f"{port}[{bit}]")
        tile_y = iterm_center_y(inst, f"{term}[{bit}]")
        if bterm is None or tile_y is None:
            missing += 1
            continue
        box, _ = pin_box(bterm)
        if box is None:
            missing += 1
            continue
        worst = max(worst, microns(abs((box.yMin() + box.yMax()) / 2 - tile_y)))
    verdict(missing == 0 and worst <= LANE_TOLERANCE,
            f"{port} level with {inst.getName()}'s lanes (worst {worst:.2f} um, {missing} missing)")

# Check that each tile's action and flag pins stand above it
for index, inst in enumerate(tiles):
    box = inst.getBBox()
    outside = 0
    for bterm in block.getBTerms():
        if not re.match(rf"(act_t|flag_t){index}\[", bterm.getName()):
            continue
        pin, _ = pin_box(bterm)
        if pin is None or not (box.xMin() <= (pin.xMin() + pin.xMax()) / 2 <= box.xMax()):
            outside += 1
    verdict(outside == 0, f"act_t{index} and flag_t{index} pins above u_tile{index} ({outside} outside)")

# Check the routing layer settings
settings = open(args.config).read()
found = re.search(r"set\s+signal_layers\s+(\S+)", settings)
verdict(found is not None and found.group(1).endswith("M7"),
        f"signal routing layers in the settings: {found.group(1) if found else 'not set'} (top M7)")


# Trace a chain from its scan input port through SI pins to a port
# Each step prefers a tile's scan input, then a flop's SI pin, then the output
# port, and only then a buffer, since a flop's output also feeds logic.
def direct_step(net, seen):
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getName().startswith("u_tile") and pin.startswith("scan_in"):
            index = re.search(r"\[(\d+)\]", pin).group(1)
            return inst, inst.findITerm(f"scan_out[{index}]").getNet(), None
        if pin == "SI" and inst.getName() not in seen:
            return inst, inst.findITerm("QN").getNet(), None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return None, None, bterm.getName()
    return None, None, None


def next_on_chain(net, seen):
    # Search through buffers and inverters breadth first, since hold and
    # repair buffers stand on scan links and a flop's output also feeds logic
    frontier = [net]
    visited = {net.getName()}
    for depth in range(8):
        following = []
        for current in frontier:
            found = direct_step(current, seen)
            if found != (None, None, None):
                return found
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and re.match(r"(BUF|HB|INV)", inst.getMaster().getName()):
                    out = inst.findITerm("Y").getNet()
                    if out is not None and out.getName() not in visited:
                        visited.add(out.getName())
                        following.append(out)
        frontier = following
    return None, None, None


def trace(start):
    net = block.findBTerm(start).getNet()
    flops = []
    clocks = set()
    seen = set()
    while net is not None:
        inst, net, port = next_on_chain(net, seen)
        if port is not None:
            return flops, clocks, port
        if inst is None:
            break
        seen.add(inst.getName())
        if inst.getName().startswith("u_tile") or inst.findITerm("SI") is not None:
            flops.append(inst.getName())
            clock = inst.findITerm("CLK") or inst.findITerm("clk")
            if clock is not None and clock.getNet() is not None:
                clocks.add(clock.getNet().getName())
    return flops, clocks, None


if block.findBTerm("scan_in[0]") is None:
    stop("no scan ports")
for chain in range(TILE_CHAINS):
    stages, _, end = trace(f"scan_in[{chain}]")
    verdict(end == f"scan_out[{chain}]" and stages == [f"u_tile{k}" for k in range(TILES)],
            f"chain {chain} runs through u_tile0 to u_tile7 to {end}")
for chain, domain in TOP_CHAINS.items():
    flops, clocks, end = trace(f"scan_in[{chain}]")
    synchronizer_first = [name for name in flops[-1:] if re.search(r"(meta|stages\\?\[0\\?\])", name)]
    verdict(end == f"scan_out[{chain}]" and len(flops) > 0,
            f"chain {chain} ({domain}): {len(flops)} flops to {end}")
    verdict(not synchronizer_first, f"chain {chain} does not end on a synchronizer's first stage")

print(f"check_top_floorplan: {len(failures)} misses")
sys.stdout.flush()
os._exit(1 if failures else 0)
