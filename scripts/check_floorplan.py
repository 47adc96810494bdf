# hvx_tile floorplan and scan check

import argparse
import os
import re
import sys
from collections import defaultdict

import odb

UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 2.0
HEIGHT = 118.0
HEIGHT_TOLERANCE = 1.0
TAP_LIMIT = 30.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SUPPLY_PIN_LAYER = "M6"
STRAP_FREE_LAYERS = ["M3", "M4"]
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"] * 2
WEST = ("hv_in_valid", "hv_in_data")
EAST = ("hv_out_valid", "hv_out_data")
NORTH = ("act_in", "flag_out")

failures = []


def verdict(ok, text):
    print(("ok   " if ok else "FAIL ") + text, flush=True)
    if not ok:
        failures.append(text)


def load(path):
    if not os.path.isfile(path):
        verdict(False, f"{path} is missing")
        os._exit(1)
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    db = odb.dbDatabase.create()
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef"):
        odb.read_lef(db, os.path.join(lef, name))
    chip = odb.read_def(db.getTech(), path)
    if chip is None:
        verdict(False, f"{path} could not be read")
        os._exit(1)
    return chip.getBlock()


def is_tap(inst):
    return inst.getMaster().getType() == "CORE_WELLTAP"


def is_buffer(master):
    return re.match(r"(BUF|HB|CKBUF)", master.getName()) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master.getName()) is not None


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def index_of(port):
    found = re.search(r"\[(\d+)\]$", port)
    return int(found.group(1)) if found else -1


parser = argparse.ArgumentParser(
    description="Checks the placed tile against its floorplan and scan targets. Run it with "
    "OpenROAD's Python: openroad -python scripts/check_floorplan.py --floorplan F --placed P")
parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
parser.add_argument("--placed", required=True, help="DEF of the placed tile")
args = parser.parse_args()

# Floorplan utilization of the scan netlist, taps left out
print(f"floorplan: {args.floorplan}", flush=True)
block = load(args.floorplan)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu**2
cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                for i in block.getInsts() if not is_tap(i)) / dbu**2
utilization = 100 * cell_area / core_area
verdict(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
        f"floorplan utilization {utilization:.1f}% ({cell_area:.0f} of {core_area:.0f} um2, "
        f"target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f})")

# Outline
print(f"placed: {args.placed}", flush=True)
block = load(args.placed)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
height = die.dy() / dbu
verdict(abs(height - HEIGHT) <= HEIGHT_TOLERANCE,
        f"tile {die.dx() / dbu:.3f} x {height:.3f} um (height {HEIGHT:.0f} +- {HEIGHT_TOLERANCE:.0f})")
cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                for i in block.getInsts()) / dbu**2
print(f"     placed utilization {100 * cell_area * dbu**2 / (core.dx() * core.dy()):.1f}% "
      f"with taps, repair buffers and ties", flush=True)

# Pins: side, layer, order
tech = block.getTech()


def expected_side(port):
    base = base_name(port)
    if base in WEST:
        return "west"
    if base in EAST:
        return "east"
    if base in NORTH:
        return "north"
    return "south"


pins = {}
wrong_side = []
wrong_layer = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        wrong_side.append(f"{bterm.getName()} unplaced")
        continue
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    gaps = {"west": x - die.xMin(), "east": die.xMax() - x,
            "south": y - die.yMin(), "north": die.yMax() - y}
    side = min(gaps, key=gaps.get)
    layer = box.getTechLayer()
    pins[bterm.getName()] = (side, x / dbu, y / dbu, layer.getName())
    if side != expected_side(bterm.getName()):
        wrong_side.append(f"{bterm.getName()} on {side}, wants {expected_side(bterm.getName())}")
    direction = "HORIZONTAL" if side in ("west", "east") else "VERTICAL"
    if layer.getName() not in ROUTING_LAYERS or layer.getDirection() != direction:
        wrong_layer.append(f"{bterm.getName()} on {layer.getName()}")
verdict(not wrong_side, f"{len(pins)} signal pins on their sides"
        + (f": {len(wrong_side)} not, such as {wrong_side[0]}" if wrong_side else ""))
verdict(not wrong_layer, "signal pins on M1..M6 across their edge"
        + (f": {len(wrong_layer)} not, such as {wrong_layer[0]}" if wrong_layer else ""))


def bits(base):
    return sorted((p for p in pins if base_name(p) == base and index_of(p) >= 0), key=index_of)


lanes_in = bits("hv_in_data")
lanes_out = bits("hv_out_data")
straight = all(abs(pins[a][2] - pins[b][2]) < 0.001 for a, b in zip(lanes_in, lanes_out))
verdict(len(lanes_in) == len(lanes_out) == 576 and straight,
        "hv_in_data[i] and hv_out_data[i] at the same y")
rising = all(pins[a][2] < pins[b][2] for a, b in zip(lanes_in, lanes_in[1:]))
verdict(rising and pins[lanes_in[0]][2] < pins[lanes_in[-1]][2],
        f"byte 0 at the south end (y {pins[lanes_in[0]][2]:.2f}), "
        f"byte 71 at the north end (y {pins[lanes_in[-1]][2]:.2f})")
actions = bits("act_in")
flags = bits("flag_out")
in_order = all(pins[a][1] < pins[b][1] for a, b in zip(actions, actions[1:]))
verdict(in_order and max(pins[a][1] for a in actions) < min(pins[f][1] for f in flags),
        "act_in slot by slot from the west, flag_out at the east end of the north edge")
middle = (die.xMin() + die.xMax()) / 2 / dbu
width = die.dx() / dbu
clocks_middle = all(abs(pins[c][1] - middle) <= 0.05 * width for c in ("clk", "ring_clk"))
verdict(clocks_middle, f"clk at {pins['clk'][1]:.1f} and ring_clk at {pins['ring_clk'][1]:.1f} "
        f"um, middle {middle:.1f}")
west_half = [p for p in pins if p.startswith(("ring_in_", "scan_in"))]
east_half = [p for p in pins if p.startswith(("ring_out_", "scan_out"))]
verdict(all(pins[p][1] < middle for p in west_half) and all(pins[p][1] > middle for p in east_half),
        "ring_in and scan_in in the west half, ring_out and scan_out in the east half")

# Layers of all shapes
used = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                used.update((via.getBottomLayer().getName(), via.getTopLayer().getName()))
            else:
                used.add(box.getTechLayer().getName())
    if net.getWire():
        shapes = odb.dbWireShapeItr()
        shapes.begin(net.getWire())
        shape = odb.dbShape()
        while shapes.next(shape):
            if shape.isVia():
                via = shape.getVia() or shape.getTechVia()
                used.update((via.getBottomLayer().getName(), via.getTopLayer().getName()))
            else:
                used.add(shape.getTechLayer().getName())
for obstruction in block.getObstructions():
    used.add(obstruction.getBBox().getTechLayer().getName())
extra = sorted(used - set(ROUTING_LAYERS))
verdict(not extra, f"metal in use: {' '.join(sorted(used))}" + (f", beyond M1..M6: {extra}" if extra else ""))

# Supply pins on M6, no straps on M3 and M4
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    layers = set()
    straps = 0
    if net:
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in STRAP_FREE_LAYERS:
                    if max(box.getDX(), box.getDY()) > dbu:
                        straps += 1
    verdict(layers == {SUPPLY_PIN_LAYER}, f"{name} pins on {' '.join(sorted(layers)) or 'nothing'}")
    verdict(straps == 0, f"{name} straps on M3 and M4: {straps}")


# Scan chains
def driver_port(net, through):
    """Port behind a net, through buffers, inverters and the inputs named in through."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        pin = next((inst.findITerm(name) for prefix, name in through if master.startswith(prefix)), None)
        if pin is None:
            repeater = is_buffer(inst.getMaster()) or is_inverter(inst.getMaster())
            pin = inst.findITerm("A") if repeater else None
        net = pin.getNet() if pin else None
    return None


def scan_sinks(net):
    """SI pins and output ports that a net reaches through buffers and inverters,
    with the number of inversions on the way."""
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inversions = todo.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        found.extend(("port", b.getName(), inversions) for b in net.getBTerms()
                     if b.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst, inversions))
            elif is_buffer(master) or is_inverter(master):
                out = next((i for i in inst.getITerms() if i.isOutputSignal()), None)
                if out and out.getNet():
                    todo.append((out.getNet(), inversions + is_inverter(master)))
    return found


# Spare flops stand outside the chains, with every input on a tie-low cell
def tied_low(inst, pin):
    net = inst.findITerm(pin).getNet()
    drivers = [i for i in net.getITerms() if i.isOutputSignal()] if net else []
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIELO")


scan_flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDF")]
spares = [i for i in scan_flops if i.getName().startswith("spare_")]
flops = [i for i in scan_flops if not i.getName().startswith("spare_")]
if spares:
    loose = [i.getName() for i in spares if not all(tied_low(i, pin) for pin in ("D", "SI", "SE", "CLK"))]
    verdict(not loose, f"{len(spares)} spare flops outside the chains, D, SI, SE and clock tied low"
            + (f" but {', '.join(loose[:5])}" if loose else ""))
chained = defaultdict(int)
lengths = []
for chain, clock in enumerate(CHAIN_CLOCKS):
    start = block.findBTerm(f"scan_in[{chain}]")
    order = []
    problem = None
    net = start.getNet() if start else None
    while net is not None:
        sinks = [s for s in scan_sinks(net) if s[0] == "port" and s[1] == f"scan_out[{chain}]"
                 or s[0] == "flop"]
        if len(sinks) != 1:
            problem = f"{len(sinks)} scan loads behind {net.getName()}"
            break
        kind, item, inversions = sinks[0]
        if inversions % 2:
            problem = f"an odd number of inverters behind {net.getName()}"
            break
        if kind == "port":
            break
        if chained[item.getName()] or len(order) > len(flops):
            problem = f"{item.getName()} met twice"
            break
        chained[item.getName()] += 1
        order.append(item)
        net = item.findITerm("QN").getNet()
    else:
        problem = problem or "chain ends in an open"
    clocks = {driver_port(f.findITerm("CLK").getNet(), [("ICG", "CLK")]) for f in order
              if f.findITerm("CLK").getNet()}
    xs = [(f.getBBox().xMin() + f.getBBox().xMax()) / 2 / dbu for f in order]
    tenths = [sum(xs[k * len(xs) // 10:(k + 1) * len(xs) // 10]) /
              max(1, len(xs[k * len(xs) // 10:(k + 1) * len(xs) // 10])) for k in range(10)]
    eastward = all(a <= b for a, b in zip(tenths, tenths[1:]))
    lengths.append(len(order))
    verdict(problem is None and clocks == {clock} and eastward,
            f"chain {chain}: {len(order)} flops on {' '.join(sorted(c or '?' for c in clocks)) or 'no clock'}, "
            f"x {tenths[0]:.1f} to {tenths[-1]:.1f} um" + (f", {problem}" if problem else "")
            + ("" if eastward else ", not west to east"))
verdict(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops in a chain")
for clock in sorted(set(CHAIN_CLOCKS)):
    group = [n for n, c in zip(lengths, CHAIN_CLOCKS) if c == clock]
    verdict(max(group) - min(group) <= 1, f"{clock} chains from {min(group)} to {max(group)} flops")
enables = [f for f in flops if driver_port(f.findITerm("SE").getNet(), []) != "scan_en"]
verdict(not enables, f"SE of every scan flop on scan_en ({len(enables)} not)")

# Taps: every cell within reach of a tap in its own row
taps = defaultdict(list)
cells = []
for inst in block.getInsts():
    box = inst.getBBox()
    entry = ((box.xMin() + box.xMax()) / 2 / dbu, box.yMin())
    (taps[box.yMin()] if is_tap(inst) else cells).append(entry)
for row in taps.values():
    row.sort()
worst = 0.0
beyond = 0
for x, row in cells:
    distance = min((abs(x - t) for t, _ in taps.get(row, [])), default=float("inf"))
    worst = max(worst, distance)
    beyond += distance > TAP_LIMIT
verdict(beyond == 0, f"farthest cell {worst:.1f} um from a tap in its row "
        f"(limit {TAP_LIMIT:.0f}), {beyond} beyond")

# OpenROAD's Python takes SystemExit as a failure, so leave through os._exit
print(f"{len(failures)} misses" if failures else "all targets met", flush=True)
sys.stdout.flush()
os._exit(1 if failures else 0)
