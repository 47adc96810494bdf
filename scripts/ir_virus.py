#!/usr/bin/env python3
# IR drop maps at the virus power

import argparse
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")

# Specification, IR drop split: 3% at 1.25 times the virus power
TOTAL_PCT = 3.0
LOAD_MARGIN = 1.25

# Hot spot: a 10 um square where the map, the worst pin of each 1 um square, averages
# more than 80% of the level's share, over a square at least half covered by pins
BIN_UM = 1.0
WINDOW_UM = 10
HOT_SHARE = 0.8
MIN_COVER = 0.5

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LEAF = re.compile(r"^clkbuf_leaf|_leaf_")
CROSSBAR = re.compile(r"^(.*?)\.u_xbar/")


def say(text):
    print(f"ir_virus: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path)


def plain(name):
    return name.replace("\\", "")


def read_toml(path):
    try:
        with open(need(path), "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {path}: {error}")


# Configuration of a level

def level_settings(level, config_path=None):
    config = read_toml(config_path or Path("signoff") / f"{level}.toml")
    limits = read_toml(Path("signoff") / f"{level}.limits.toml")
    try:
        layout = config["files"]["def"]
        share = float(limits["limits"]["ir_drop_pct"])
    except (KeyError, ValueError) as error:
        fail(f"no [files] def or [limits] ir_drop_pct for {level}: {error}")
    return Path(layout), share


# Layout

def read_def(path):
    say(f"reading {path}")
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    units, die, parts, inside = None, None, [], False
    with open(need(path)) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    parts.append((plain(name), cell, int(x), int(y), orient))
    if units is None or die is None or not parts:
        fail(f"no units, die area or placed components in {path}")
    die = [value / units for value in die]
    parts = [(name, cell, x / units, y / units, orient) for name, cell, x, y, orient in parts]
    return die, parts


def crossbar_columns(parts):
    """Extent of each crossbar, from the 5th to the 95th percentile of its cells."""
    groups = {}
    for name, _, x, y, _ in parts:
        match = CROSSBAR.match(name)
        if match:
            groups.setdefault(match.group(1), []).append((x, y))
    columns = {}
    for owner, points in sorted(groups.items()):
        xs = np.sort([p[0] for p in points])
        ys = np.sort([p[1] for p in points])
        low, high = int(0.05 * len(xs)), int(0.95 * len(xs)) - 1
        columns[f"{owner}.u_xbar"] = (xs[low], ys[low], xs[high], ys[high], len(points))
    return columns


# Sign-off results

def signoff_figures(folder):
    report = json.loads(need(folder / "report.json").read_text())
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks:
            fail(f"{folder}/report.json has no {check} check")
    return report


def item_text(report, check, name):
    for item in report["checks"][check].get("items", []):
        if item["name"] == name:
            return item["text"]
    return ""


def supply_volts(folder):
    text = need(folder / "ir" / "VDD.log").read_text()
    match = re.search(r"^Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", text, re.M)
    if not match:
        fail(f"no supply voltage in {folder}/ir/VDD.log")
    return float(match.group(1))


def read_voltages(path, rail, supply):
    say(f"reading {path}")
    names, xs, ys, volts = [], [], [], []
    with open(need(path)) as handle:
        header = handle.readline().strip().split(",")
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            fail(f"unexpected columns in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            names.append(plain(fields[0]))
            xs.append(float(fields[3]))
            ys.append(float(fields[4]))
            volts.append(float(fields[5]))
    if not volts:
        fail(f"no points in {path}")
    volts = np.array(volts)
    drops = supply - volts if rail == "VDD" else volts
    return names, np.array(xs), np.array(ys), drops


def instance_power(folder):
    cells, watts = {}, {}
    with open(need(folder / "power" / "instances.tsv")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"unexpected columns in {folder}/power/instances.tsv: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name = plain(fields[0]).replace("/", ".")
            cells[name] = fields[1]
            watts[name] = float(fields[-1])
    return cells, watts


def activity_summary(folder, cells):
    """Toggles a clk cycle on flop outputs and on data inputs, from the workload's activity."""
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    rates, high = {}, {}
    with open(need(folder / "activity" / "activity.tcl")) as handle:
        for line in handle:
            match = entry.match(line)
            if match:
                pin = plain(match.group(1)).replace("/", ".")
                rates[pin] = float(match.group(2))
                high[pin] = float(match.group(3))
    if "clk" not in rates or rates["clk"] <= 0:
        fail(f"no clk activity in {folder}/activity/activity.tcl")
    cycle_rate = rates["clk"] / 2
    flop_outputs, inputs = [], []
    for pin, rate in rates.items():
        owner, _, terminal = pin.rpartition(".")
        if owner and terminal in ("Q", "QN") and FLOP.match(cells.get(owner, "")):
            flop_outputs.append(rate / cycle_rate)
        elif not owner and re.match(r"^(hv_in|act_in)", pin):
            inputs.append(rate / cycle_rate)
    if not flop_outputs:
        fail(f"no flop output in the activity of {folder}")
    return {"clk_ghz": cycle_rate / 1e9, "flop_outputs": len(flop_outputs),
            "flop_toggles": float(np.mean(flop_outputs)),
            "input_toggles": float(np.mean(inputs)) if inputs else None, "valid_share": high.get("hv_in_valid")}


# Maps and hot spots

def bin_map(die, xs, ys, drops):
    columns = int(np.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(np.ceil((die[3] - die[1]) / BIN_UM))
    i = np.clip(((xs - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    j = np.clip(((ys - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), np.nan)
    order = np.argsort(drops)
    worst[j[order], i[order]] = drops[order]
    return worst


def fill_tiles(worst, die, places, tile_drops):
    """Cover each tile's outline at the top's drop at its instance, the only figure the top has inside it."""
    width = places.tile_die[2] - places.tile_die[0]
    height = places.tile_die[3] - places.tile_die[1]
    centres_x = die[0] + (np.arange(worst.shape[1]) + 0.5) * BIN_UM
    centres_y = die[1] + (np.arange(worst.shape[0]) + 0.5) * BIN_UM
    for name, x, y, _ in places.tiles:
        columns = np.nonzero((centres_x > x) & (centres_x < x + width))[0]
        rows = np.nonzero((centres_y > y) & (centres_y < y + height))[0]
        worst[rows[0]:rows[-1] + 1, columns[0]:columns[-1] + 1] = tile_drops[name] / 1e3


def beside_tiles(places, xs, ys, drops, reach=10.0):
    """Worst drop of the top's own cells within reach of each tile's north and south edges."""
    width = places.tile_die[2] - places.tile_die[0]
    height = places.tile_die[3] - places.tile_die[1]
    beside = {}
    for name, x, y, _ in places.tiles:
        south = (ys >= y - reach) & (ys < y)
        north = (ys > y + height) & (ys <= y + height + reach)
        near = (xs >= x) & (xs <= x + width) & (south | north)
        beside[name] = 1e3 * float(drops[near].max()) if near.any() else float("nan")
    return beside


def window_sums(grid, size):
    padded = np.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
    padded[1:, 1:] = np.cumsum(np.cumsum(grid, axis=0), axis=1)
    return (padded[size:, size:] - padded[:-size, size:] - padded[size:, :-size]
            + padded[:-size, :-size])


def hot_spots(worst, threshold):
    size = int(round(WINDOW_UM / BIN_UM))
    covered = ~np.isnan(worst)
    sums = window_sums(np.where(covered, worst, 0.0), size)
    cover = window_sums(covered.astype(float), size)
    mean = np.where(cover >= MIN_COVER * size * size, sums / np.maximum(cover, 1), 0.0)
    hottest = np.unravel_index(np.argmax(mean), mean.shape)

    # Join overlapping hot squares into one spot
    hot = np.zeros(worst.shape, dtype=bool)
    for j, i in zip(*np.nonzero(mean > threshold)):
        hot[j:j + size, i:i + size] = True
    label = np.zeros(worst.shape, dtype=int)
    spots = []
    for start in zip(*np.nonzero(hot)):
        if label[start]:
            continue
        spots.append([])
        label[start] = len(spots)
        stack = [start]
        while stack:
            j, i = stack.pop()
            spots[-1].append((j, i))
            for nj, ni in ((j + 1, i), (j - 1, i), (j, i + 1), (j, i - 1)):
                if 0 <= nj < hot.shape[0] and 0 <= ni < hot.shape[1] and hot[nj, ni] and not label[nj, ni]:
                    label[nj, ni] = len(spots)
                    stack.append((nj, ni))
    boxes = []
    for cells in spots:
        js = [c[0] for c in cells]
        is_ = [c[1] for c in cells]
        boxes.append((min(is_), min(js), max(is_) + 1, max(js) + 1, len(cells)))
    return mean, hottest, size, boxes


# Places in the layout

class Places:
    def __init__(self, level, die, parts, tile_die=None):
        self.level = level
        self.die = die
        self.leaf = [(name, x, y) for name, cell, x, y, _ in parts if LEAF.search(name)]
        self.logic = [(name, x, y) for name, cell, x, y, _ in parts if not PHYSICAL.match(cell)]
        self.tiles = [(name, x, y, orient) for name, cell, x, y, orient in parts if cell == "hvx_tile"]
        self.tile_die = tile_die
        self.columns = crossbar_columns(parts) if level == "hvx_tile" else {}
        self.leaf_xy = np.array([(x, y) for _, x, y in self.leaf]) if self.leaf else np.zeros((0, 2))
        self.logic_xy = np.array([(x, y) for _, x, y in self.logic])
        self.crossbar = np.array([bool(CROSSBAR.match(name)) for name, _, _ in self.logic])

    def inside(self, xy, box):
        return ((xy[:, 0] >= box[0]) & (xy[:, 0] < box[2]) & (xy[:, 1] >= box[1]) & (xy[:, 1] < box[3]))

    def nearest_leaf(self, x, y):
        if not len(self.leaf_xy):
            return None, None
        distance = np.hypot(self.leaf_xy[:, 0] - x, self.leaf_xy[:, 1] - y)
        k = int(np.argmin(distance))
        return self.leaf[k][0], float(distance[k])

    def leaf_density(self):
        area = (self.die[2] - self.die[0]) * (self.die[3] - self.die[1])
        return 100.0 * len(self.leaf) / area

    def in_columns(self, x, y):
        return [name for name, (x0, y0, x1, y1, _) in self.columns.items() if x0 <= x <= x1 and y0 <= y <= y1]

    def where(self, x, y, instance=None):
        """Where a point lies: crossbar columns in the tile, the part of the die at the top."""
        if instance in {name for name, _, _, _ in self.tiles}:
            return "the tile's node in the top's analysis, its current drawn at the middle of its M6 pins"
        if self.level == "hvx_tile":
            columns = self.in_columns(x, y)
            return "in the crossbar of " + ", ".join(c.split(".")[0] for c in columns) if columns \
                else "outside the crossbar columns"
        tile_width = self.tile_die[2] - self.tile_die[0]
        tile_height = self.tile_die[3] - self.tile_die[1]
        tiles = sorted(self.tiles, key=lambda t: t[1])
        for name, tx, ty, orient in tiles:
            if tx <= x <= tx + tile_width and ty <= y <= ty + tile_height:
                local = self.tile_local(x - tx, y - ty, orient, tile_width, tile_height)
                return f"over {name} at {local[0]:.1f}, {local[1]:.1f} in the tile, which the top sees as one node"
        bottom, top = tiles[0][2], tiles[0][2] + tile_height
        if y < bottom:
            return "in the south strip"
        if y > top:
            return "in the north margin"
        if x < tiles[0][1]:
            return "in the west bay"
        if x > tiles[-1][1] + tile_width:
            return "in the east bay"
        for left, right in zip(tiles, tiles[1:]):
            if left[1] + tile_width < x < right[1]:
                return f"in the channel between {left[0]} and {right[0]}"
        return "among the tiles"

    @staticmethod
    def tile_local(dx, dy, orient, width, height):
        if orient in ("N", "R0"):
            return dx, dy
        if orient in ("FS", "MX"):
            return dx, height - dy
        if orient in ("FN", "MY"):
            return width - dx, dy
        if orient in ("S", "R180"):
            return width - dx, height - dy
        fail(f"tile orientation {orient} is not handled")

    def square(self, box, power, tile_watts=0.0):
        """Cells, crossbar cells, leaf clock buffers and power in a box; a tile counts whole if its middle is in it."""
        leaf = int(self.inside(self.leaf_xy, box).sum()) if len(self.leaf_xy) else 0
        members = self.inside(self.logic_xy, box)
        logic = int(members.sum())
        crossbar = int((members & self.crossbar).sum())
        area = (box[2] - box[0]) * (box[3] - box[1])
        watts = sum(power.get(self.logic[k][0].replace("/", "."), 0.0) for k in np.nonzero(members)[0])
        tiles = []
        if self.tiles:
            width = self.tile_die[2] - self.tile_die[0]
            height = self.tile_die[3] - self.tile_die[1]
            tiles = [name for name, x, y, _ in self.tiles
                     if box[0] <= x + width / 2 <= box[2] and box[1] <= y + height / 2 <= box[3]]
            watts += tile_watts * len(tiles)
        return {"leaf_buffers": leaf, "leaf_per_100um2": 100.0 * leaf / area, "cells": logic,
                "crossbar_cells": crossbar, "tiles": tiles, "power_mw": 1e3 * watts,
                "w_per_mm2": watts / (area * 1e-6)}


# Picture

FONT = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E1111111F1111", "B": "1E11111E11111E",
    "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C",
    "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111",
    "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04",
    "W": "1111111515150A", "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    ".": "00000000000C0C", ",": "00000000000C04", "%": "18190204081303", "-": "0000001F000000",
    "_": "0000000000001F", ":": "000C0C000C0C00", ";": "000C0C000C0408", "'": "04040800000000",
    "/": "00010204081000", "(": "02040808080402", ")": "08040202020408", "+": "0004041F040400",
    "=": "00001F001F0000", " ": "00000000000000",
}

# Colours from low to high drop
SCALE = [(48, 18, 59), (65, 69, 171), (70, 117, 237), (57, 162, 252), (27, 207, 212),
         (36, 236, 166), (97, 252, 108), (164, 252, 59), (209, 232, 52), (243, 198, 58),
         (254, 155, 45), (243, 99, 21), (217, 56, 6), (177, 25, 1), (122, 4, 3)]
EMPTY = (64, 64, 64)
OVER = (255, 0, 255)
TEXT = (235, 235, 235)
BACK = (24, 24, 24)


def colour(values, full):
    anchors = np.array(SCALE, dtype=float)
    position = np.clip(np.nan_to_num(values, nan=0.0) / full, 0, 1) * (len(SCALE) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(SCALE) - 1)
    part = (position - low)[..., None]
    rgb = anchors[low] * (1 - part) + anchors[high] * part
    rgb[np.isnan(values)] = EMPTY
    rgb[np.nan_to_num(values, nan=0.0) > full] = OVER
    return rgb.astype(np.uint8)


def text(image, x, y, words, size=2, ink=TEXT):
    for character in words.upper():
        rows = FONT.get(character, FONT[" "])
        for row in range(7):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = ink
        x += 6 * size
    return x


def outline(image, x0, y0, x1, y1, ink, width=1):
    height, length = image.shape[:2]
    x0, x1 = max(0, x0), min(length - 1, x1)
    y0, y1 = max(0, y0), min(height - 1, y1)
    image[y0:y0 + width, x0:x1 + 1] = ink
    image[y1 - width + 1:y1 + 1, x0:x1 + 1] = ink
    image[y0:y1 + 1, x0:x0 + width] = ink
    image[y0:y1 + 1, x1 - width + 1:x1 + 1] = ink


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(path, level, rail, worst, places, full_mv, figures, boxes, hottest, size, pixels, caption):
    body = np.repeat(np.repeat(colour(worst * 1e3, full_mv), pixels, axis=0), pixels, axis=1)
    body = body[::-1].copy()
    height = worst.shape[0] * pixels

    def to_pixel(x, y):
        return (int((x - places.die[0]) / BIN_UM * pixels), int(height - 1 - (y - places.die[1]) / BIN_UM * pixels))

    # Hatch and outline the tiles at the top, whose inside the top sees as one node
    if places.tiles:
        width = places.tile_die[2] - places.tile_die[0]
        tall = places.tile_die[3] - places.tile_die[1]
        for _, x, y, _ in places.tiles:
            left, bottom = to_pixel(x, y)
            right, top = to_pixel(x + width, y + tall)
            rows, columns = np.mgrid[top:bottom + 1, left:right + 1]
            hatch = (rows + columns) % 8 == 0
            body[rows[hatch], columns[hatch]] = EMPTY
            outline(body, left, top, right, bottom, (0, 0, 0))
        for name, x, y, _ in places.tiles:
            left, bottom = to_pixel(x, y)
            label = f"{figures['tiles'][name]:.2f} mV"
            text(body, left + 8, bottom - 24, name)
            text(body, left + 8, bottom - 44, label)

    # Mark leaf clock buffers, hot spots, the hottest square and the worst pin
    for _, x, y in places.leaf:
        px, py = to_pixel(x, y)
        body[max(0, py - 1):py + 2, max(0, px - 1):px + 2] = (0, 0, 0)
    for i0, j0, i1, j1, _ in boxes:
        left, bottom = to_pixel(places.die[0] + i0 * BIN_UM, places.die[1] + j0 * BIN_UM)
        right, top = to_pixel(places.die[0] + i1 * BIN_UM, places.die[1] + j1 * BIN_UM)
        outline(body, left, top, right, bottom, (255, 255, 255), 2)
    j, i = hottest
    left, bottom = to_pixel(places.die[0] + i * BIN_UM, places.die[1] + j * BIN_UM)
    right, top = to_pixel(places.die[0] + (i + size) * BIN_UM, places.die[1] + (j + size) * BIN_UM)
    outline(body, left, top, right, bottom, (255, 255, 255), 1)
    px, py = to_pixel(figures["x"], figures["y"])
    for offset in range(-6, 7):
        for dx, dy in ((offset, 0), (0, offset)):
            if 0 <= py + dy < height and 0 <= px + dx < body.shape[1]:
                body[py + dy, px + dx] = (255, 255, 255)

    # Frame the map with its title, scale and legend
    lines = [f"{level} {rail} static drop at {figures['power_mw']:.1f} mW, {figures['supply']:.2f} V",
             f"worst {figures['drop_mv']:.2f} mV, {figures['drop_pct']:.2f}% at {figures['x']:.1f}, {figures['y']:.1f}",
             f"share {figures['share_pct']:g}% = {full_mv:.2f} mV, full scale; hot spots {len(boxes)} "
             f"over {HOT_SHARE * full_mv:.2f} mV (upper tick)",
             "dots leaf clock buffers, cross worst pin" + (", in a tile the top's drop at it" if places.tiles else ""),
             "thin box hottest 10 um square, thick box hot spot",
             caption]
    width = max(body.shape[1] + 20, 12 * max(len(line) for line in lines) + 20)
    bar = 16
    image = np.full((body.shape[0] + 40 + bar + 30 + 18 * len(lines), width, 3), BACK, dtype=np.uint8)
    image[10:10 + body.shape[0], 10:10 + body.shape[1]] = body
    y = 20 + body.shape[0]
    span = np.linspace(0, full_mv * 1.05, body.shape[1])
    image[y:y + bar, 10:10 + body.shape[1]] = colour(np.tile(span, (bar, 1)), full_mv)

    # Tick the scale at its ends, its middle and the hot spot threshold
    for fraction in (0.0, 0.5, HOT_SHARE, 1.0):
        px = 10 + int(fraction / 1.05 * (body.shape[1] - 1))
        image[y - 4:y, px] = TEXT if fraction != HOT_SHARE else (255, 255, 255)
        image[y + bar:y + bar + 4, px] = TEXT
        if fraction != HOT_SHARE:
            label = f"{fraction * full_mv:.1f} mV"
            text(image, max(2, min(px - 6 * len(label), width - 12 * len(label) - 2)), y + bar + 6, label)
    y += bar + 30
    for line in lines:
        text(image, 10, y, line)
        y += 18
    write_png(path, image)


# One level

def analyse_level(level, folder, out, caption, tile=None, config=None):
    layout, share = level_settings(level, config)
    report = signoff_figures(folder)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{folder}/report.json has no power_mw: the power item did not run")
    supply = supply_volts(folder)
    die, parts = read_def(layout)
    places = Places(level, die, parts, tile["die"] if tile else None)
    cells, power = instance_power(folder)
    activity = activity_summary(folder, cells)
    own_mw = 1e3 * sum(watts for name, watts in power.items() if cells[name] != "hvx_tile")
    tiles_mw = figures["power_mw"] - own_mw if places.tiles else 0.0
    tile_watts = tiles_mw / 1e3 / len(places.tiles) if places.tiles else 0.0

    # Refuse a top whose tiles draw nothing, which sign-off gives when it finds no tile run
    if places.tiles and tile_watts * 1e3 < 0.01 * own_mw:
        fail(f"{folder}: the tiles draw {tiles_mw:.2f} mW against {own_mw:.2f} mW of the top's own cells; "
             "run the top with the tile's power")
    result = {"level": level, "layout": str(layout), "share_pct": share, "supply": supply,
              "power_mw": figures["power_mw"], "tiles_mw": tiles_mw, "tiles": len(places.tiles),
              "power_text": item_text(report, "power", "total"), "workload_ns": figures.get("workload_ns"),
              "notes": report["checks"]["power"].get("notes", []) + report["checks"]["ir"].get("notes", []),
              "ir_status": report["checks"]["ir"]["status"], "activity": activity, "rails": {},
              "die": die, "columns": places.columns, "leaf_buffers": len(places.leaf),
              "leaf_per_100um2": places.leaf_density()}
    say(f"{level}: {figures['power_mw']:.2f} mW, supply {supply:.2f} V, share {share:g}%, "
        f"{len(places.leaf)} leaf clock buffers")

    full_mv = share / 100 * supply * 1e3
    for rail in RAILS:
        names, xs, ys, drops = read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail, supply)
        k = int(np.argmax(drops))
        tile_names = {name for name, _, _, _ in places.tiles}
        tile_drops = {names[n]: 1e3 * drops[n] for n in range(len(names)) if names[n] in tile_names}
        if len(tile_drops) != len(tile_names):
            fail(f"{folder}/ir/{rail}.voltage.csv holds {len(tile_drops)} of the {len(tile_names)} tiles")

        # Map the drop, find hot spots and say where the worst pin sits
        worst = bin_map(die, xs, ys, drops)
        if places.tiles:
            fill_tiles(worst, die, places, tile_drops)
        mean, hottest, size, boxes = hot_spots(worst, HOT_SHARE * full_mv / 1e3)
        leaf_name, leaf_distance = places.nearest_leaf(xs[k], ys[k])
        j, i = hottest
        square = (die[0] + i * BIN_UM, die[1] + j * BIN_UM, die[0] + (i + size) * BIN_UM, die[1] + (j + size) * BIN_UM)
        rail_figures = {
            "tiles": tile_drops, "beside_tiles": beside_tiles(places, xs, ys, drops) if places.tiles else {},
            "drop_mv": 1e3 * drops[k], "drop_pct": 100 * drops[k] / supply, "x": xs[k], "y": ys[k],
            "instance": names[k], "where": places.where(xs[k], ys[k], names[k]), "nearest_leaf": leaf_name,
            "leaf_distance_um": leaf_distance, "power_mw": figures["power_mw"], "supply": supply,
            "share_pct": share, "pins": len(drops), "hottest_box": square,
            "hottest_mv": 1e3 * mean[hottest],
            "hottest_where": places.where((square[0] + square[2]) / 2, (square[1] + square[3]) / 2),
            "hottest_square": places.square(square, power, tile_watts), "spots": []}
        for i0, j0, i1, j1, area in boxes:
            box = (die[0] + i0 * BIN_UM, die[1] + j0 * BIN_UM, die[0] + i1 * BIN_UM, die[1] + j1 * BIN_UM)
            members = (xs >= box[0]) & (xs < box[2]) & (ys >= box[1]) & (ys < box[3])
            peak = int(np.nonzero(members)[0][np.argmax(drops[members])])
            spot = {"box": box, "area_um2": area * BIN_UM * BIN_UM, "peak_mv": 1e3 * drops[peak],
                    "peak_x": xs[peak], "peak_y": ys[peak], "peak_instance": names[peak],
                    "where": places.where(xs[peak], ys[peak], names[peak]),
                    **places.square(box, power, tile_watts)}
            rail_figures["spots"].append(spot)
        result["rails"][rail] = rail_figures
        say(f"{level} {rail}: worst {rail_figures['drop_mv']:.2f} mV ({rail_figures['drop_pct']:.3f}%) at "
            f"{xs[k]:.2f}, {ys[k]:.2f}, {names[k]}; {len(boxes)} hot spots over {HOT_SHARE * full_mv:.2f} mV")
        png = out / f"ir_{level}_{rail}.png"
        picture(png, level, rail, worst, places, full_mv, rail_figures, boxes, hottest, size,
                4 if level == "hvx_tile" else 2, caption)
        say(f"wrote {png}")
    return result


# Report

def contents(square):
    tiles = f"{', '.join(square['tiles'])} and " if square["tiles"] else ""
    return (f"{tiles}{square['cells']} cells, {square['crossbar_cells']} of a crossbar, "
            f"{square['leaf_buffers']} leaf clock buffers, {square['power_mw']:.2f} mW, "
            f"{square['w_per_mm2']:.1f} W/mm2")


def write_report(path, results):
    tile, top = results["hvx_tile"], results["bolson_hvx"]
    supply = tile["supply"]
    lines = ["IR drop at the virus power", ""]
    lines.append(f"Layouts: {tile['layout']}, {top['layout']}. Corner TT, {supply:.2f} V. "
                 f"Percentages are of VDD at TT, for both rails.")
    lines.append(f"Static drop grows with the current, so {LOAD_MARGIN:g} times the virus power drops "
                 f"{LOAD_MARGIN:g} times as much.")
    lines.append("")

    lines.append("Virus power")
    for result in (tile, top):
        activity = result["activity"]
        lines.append(f"  {result['level']}: {result['power_mw']:.2f} mW, sign-off's power item: {result['power_text']}")
        if result["tiles"]:
            own = result["power_mw"] - result["tiles_mw"]
            lines.append(f"    {own:.2f} mW of the top's own cells and {result['tiles']} tiles of "
                         f"{result['tiles_mw'] / result['tiles']:.2f} mW (estimate: each tile at its own run's power)")
        inputs = f", data inputs {activity['input_toggles']:.2f}" if activity["input_toggles"] is not None else ""
        if activity["valid_share"] is not None:
            inputs += f"; hv_in_valid high {activity['valid_share']:.0%} of the time"
        lines.append(f"    activity in sign-off's power window (workload {result['workload_ns']:.1f} ns, "
                     f"clk {activity['clk_ghz']:.3f} GHz): "
                     f"{activity['flop_outputs']} flop outputs toggle {activity['flop_toggles']:.2f} a cycle "
                     f"on average{inputs}")
        lines.append(f"    sign-off's ir item: {result['ir_status']}, limit {result['share_pct']:g}%")
        for note in result["notes"]:
            lines.append(f"    note: {note}")
    lines.append("")

    lines.append("Worst static drop")
    lines.append(f"  {'level':<11}{'rail':<6}{'mV':>7}{'%':>8}{'share %':>9}{'x1.25 %':>9}{'x um':>9}{'y um':>8}"
                 "  instance, place")
    for result in (tile, top):
        for rail in RAILS:
            figures = result["rails"][rail]
            lines.append(f"  {result['level']:<11}{rail:<6}{figures['drop_mv']:7.2f}{figures['drop_pct']:8.3f}"
                         f"{result['share_pct']:9.2f}{LOAD_MARGIN * figures['drop_pct']:9.3f}"
                         f"{figures['x']:9.2f}{figures['y']:8.2f}"
                         f"  {figures['instance']}, {figures['where']}")
            leaf = figures["nearest_leaf"]
            if leaf:
                lines.append(f"  {'':<17}nearest leaf clock buffer {leaf}, {figures['leaf_distance_um']:.1f} um")
    lines.append("")

    lines.append(f"Both levels against {TOTAL_PCT:g}% at {LOAD_MARGIN:g} times the virus power")
    lines.append(f"  {'rail':<6}{'sum of':<20}{'tile %':>8}{'top %':>8}{'sum %':>8}{'x1.25 %':>9}"
                 f"{'limit %':>9}{'margin %':>10}")
    for rail in RAILS:
        tile_pct = tile["rails"][rail]["drop_pct"]
        at_tiles = top["rails"][rail]["tiles"]
        name = max(at_tiles, key=at_tiles.get)
        for label, top_pct in (("worst points", top["rails"][rail]["drop_pct"]),
                               (f"at {name}", 100 * at_tiles[name] / 1e3 / supply)):
            total = tile_pct + top_pct
            lines.append(f"  {rail:<6}{label:<20}{tile_pct:8.3f}{top_pct:8.3f}{total:8.3f}{LOAD_MARGIN * total:9.3f}"
                         f"{TOTAL_PCT:9.2f}{TOTAL_PCT - LOAD_MARGIN * total:10.3f}")
    lines.append("  Worst points: each level's worst pin, wherever it lies. At a tile: the top's drop at the tile "
                 "instance that drops most, with the tile's own worst pin.")
    lines.append("")

    lines.append("Top's drop at each tile instance, mV")
    lines.append(f"  {'rail':<6}" + "".join(f"{name:>9}" for name in top["rails"]["VDD"]["tiles"]))
    for rail in RAILS:
        lines.append(f"  {rail:<6}" + "".join(f"{value:9.2f}" for value in top["rails"][rail]["tiles"].values()))
    lines.append("Worst of the top's own cells within 10 um of each tile's north or south edge, mV")
    for rail in RAILS:
        lines.append(f"  {rail:<6}" + "".join(f"{value:9.2f}" for value in top["rails"][rail]["beside_tiles"].values()))
    lines.append("")

    lines.append(f"Hot spots: a {WINDOW_UM} um square where the map (the worst supply pin of each {BIN_UM:g} um "
                 "square) "
                 f"averages more than {HOT_SHARE:.0%} of the level's share, counting squares at least "
                 f"{MIN_COVER:.0%} covered by pins")
    for result in (tile, top):
        threshold = HOT_SHARE * result["share_pct"] / 100 * supply * 1e3
        lines.append(f"  {result['level']}: threshold {threshold:.2f} mV; {result['leaf_buffers']} leaf clock buffers, "
                     f"{result['leaf_per_100um2']:.3f} per 100 um2 of die")
        for rail in RAILS:
            figures = result["rails"][rail]
            box = figures["hottest_box"]
            square = figures["hottest_square"]
            lines.append(f"    {rail}: {len(figures['spots'])} hot spots; hottest square "
                         f"{figures['hottest_mv']:.2f} mV "
                         f"({figures['hottest_mv'] / threshold * HOT_SHARE:.0%} of the share) at "
                         f"{box[0]:.0f}, {box[1]:.0f} to {box[2]:.0f}, {box[3]:.0f}, {figures['hottest_where']}")
            lines.append(f"      {contents(square)}")
            for spot in figures["spots"]:
                box = spot["box"]
                lines.append(f"      hot spot {box[0]:.0f}, {box[1]:.0f} to {box[2]:.0f}, {box[3]:.0f} "
                             f"({spot['area_um2']:.0f} um2): peak {spot['peak_mv']:.2f} mV at {spot['peak_x']:.1f}, "
                             f"{spot['peak_y']:.1f}, {spot['peak_instance']}, {spot['where']}")
                lines.append(f"        {contents(spot)}")
    lines.append("")

    lines.append("Crossbar columns of the tile (5th to 95th percentile of their cells)")
    for name, (x0, y0, x1, y1, count) in tile["columns"].items():
        lines.append(f"  {name}: {count} cells, x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f}")
    lines.append("")

    lines.append("Estimates")
    lines.append("  The top draws each tile's current at its own run's power, from the tile bench's workload, "
                 "not from the top's virus activity inside the tiles.")
    lines.append("  The top's analysis draws each tile's current at the middle of the tile's M6 pins, not where "
                 "the tile's cells draw it; the top's cells beside the tiles show the grid there.")
    lines.append("  The sum adds each level's worst point, which need not lie in one place: an upper bound.")
    lines.append(f"  The {LOAD_MARGIN:g} times figures scale the static solution; glitch power is left out of both.")
    path.write_text("\n".join(lines) + "\n")


# Top's configuration

def top_config(args):
    """A top configuration that gives each tile the power of the tile run beside it."""
    report = json.loads(need(args.tile / "report.json").read_text())
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        fail(f"{args.tile}/report.json has no power_mw")
    args.config.parent.mkdir(parents=True, exist_ok=True)
    args.config.write_text(f'include = "signoff/bolson_hvx.toml"\nname = "bolson_hvx"\n\n'
                           f"[power]\nmacro_mw.hvx_tile = {power:.4f}\n")
    say(f"wrote {args.config}: each hvx_tile at {power:.2f} mW from {args.tile}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    config = commands.add_parser("top-config")
    config.add_argument("--tile", required=True, type=Path, help="the tile's sign-off folder")
    config.add_argument("--config", required=True, type=Path)
    report = commands.add_parser("report")
    report.add_argument("--tile", required=True, type=Path, help="the tile's sign-off folder")
    report.add_argument("--top", required=True, type=Path, help="the top's sign-off folder")
    report.add_argument("--out", required=True, type=Path)
    report.add_argument("--caption", default="", help="the layouts' state, printed under each map")
    report.add_argument("--tile-config", type=Path, help="the tile's configuration, for its layout")
    report.add_argument("--top-config", type=Path, help="the top's configuration, for its layout")
    report.add_argument("--fail-on-hot-spots", action="store_true",
                        help="end with FAIL, and exit 1, where either level has a hot spot on either rail")
    args = parser.parse_args()

    if args.command == "top-config":
        top_config(args)
        return
    for folder in (args.tile, args.top):
        for name in ("report.json", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv"):
            need(folder / name)
    args.out.mkdir(parents=True, exist_ok=True)
    tile = analyse_level("hvx_tile", args.tile, args.out, args.caption, config=args.tile_config)
    top = analyse_level("bolson_hvx", args.top, args.out, args.caption, tile, args.top_config)
    results = {"hvx_tile": tile, "bolson_hvx": top}
    write_report(args.out / "ir_virus.rpt", results)
    (args.out / "ir_virus.json").write_text(json.dumps(results, indent=1, default=float) + "\n")
    say(f"wrote {args.out / 'ir_virus.rpt'}")
    if args.fail_on_hot_spots:
        judge_hot_spots(results)


def judge_hot_spots(results):
    """The specification's rule: no level may have a hot spot at the virus power, on either rail."""
    found = 0
    for level, result in results.items():
        threshold = HOT_SHARE * result["share_pct"] / 100 * result["supply"] * 1e3
        for rail in RAILS:
            figures = result["rails"][rail]
            spots = figures["spots"]
            found += len(spots)
            peaks = "".join(f"; {spot['peak_instance']} {spot['peak_mv']:.2f} mV" for spot in spots)
            say(f"{level} {rail}: {len(spots)} hot spots over {threshold:.2f} mV, hottest square "
                f"{figures['hottest_mv']:.2f} mV{peaks}")
    if found:
        fail(f"{found} hot spots at the virus power")
    say("PASS: no hot spot on either rail of either level at the virus power")


if __name__ == "__main__":
    main()
