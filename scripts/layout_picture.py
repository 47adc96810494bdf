#!/usr/bin/env python3
# Layout pictures from a DEF

import argparse
import re
import struct
import sys
import time
import zlib
from pathlib import Path

import numpy as np

START = time.monotonic()


def say(text):
    print(f"layout_picture: {text} ({time.monotonic() - START:.1f} s)", flush=True)


def fail(text):
    print(f"layout_picture: FAIL: {text}", flush=True)
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path)


def plain(name):
    return name.replace("\\", "")


# Cell library

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = "CORE"
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.spots = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        say(f"reading {path}")
        macro = pin = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = macros[words[1]] = Macro(words[1])
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro.pins[pin] = "INPUT"
                elif pin and words[0] == "DIRECTION":
                    macro.pins[pin] = words[1]
                elif pin and words[0] == "RECT" and pin not in macro.spots:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    macro.spots[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
    if not macros:
        fail("no macros in the LEFs")
    say(f"{len(macros)} macros")
    return macros


# Layout

class Layout:
    def __init__(self, path):
        self.path = path
        self.design = ""
        self.die = None
        self.names, self.masters, self.places, self.orients = [], [], [], []
        self.ports = {}
        self.nets = {}
        self.where = {}
        self.rows = []


STATEMENT_END = re.compile(r";\s*$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(handle, section):
    """Each statement of a DEF section, joined over its lines, until END."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        if not text and not stripped.startswith("-"):
            continue
        text.append(stripped)
        if STATEMENT_END.search(stripped):
            yield " ".join(text)
            text = []
    fail(f"no END {section}")


def net_statements(handle):
    """Each net of NETS with only its connections, skipping its routes."""
    head, inside = [], False
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return
        if stripped.startswith("- "):
            head, inside = [stripped], True
        elif inside:
            head.append(stripped)
        else:
            continue
        if "+" in stripped or stripped.endswith(";"):
            if inside:
                yield " ".join(head)
            inside = False
    fail("no END NETS")


def read_def(path, with_nets=False):
    say(f"reading {path}")
    layout = Layout(path)
    units = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW" and len(words) >= 13 and words[7] == "DO":
                x, y, count, step = float(words[4]), float(words[5]), int(words[8]), float(words[12])
                layout.rows.append((x, y, x + count * step))
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                for text in statements(handle, "COMPONENTS"):
                    parts = text.split()
                    placed = PLACEMENT.search(text)
                    if len(parts) < 3 or not placed:
                        continue
                    layout.names.append(plain(parts[1]))
                    layout.masters.append(parts[2])
                    layout.places.append((float(placed.group(1)), float(placed.group(2))))
                    layout.orients.append(placed.group(3))
                say(f"{len(layout.names)} placed components")
            elif words[0] == "PINS":
                for text in statements(handle, "PINS"):
                    placed = PLACEMENT.search(text)
                    if placed:
                        layout.ports[plain(text.split()[1])] = (float(placed.group(1)), float(placed.group(2)))
                say(f"{len(layout.ports)} ports")
            elif words[0] in ("SPECIALNETS", "NETS") and not with_nets and layout.names:
                break
            elif words[0] == "NETS" and with_nets:
                for text in net_statements(handle):
                    name = plain(text.split()[1])
                    head = text.split(" + ")[0]
                    layout.nets[name] = [(plain(a), plain(b)) for a, b in CONNECTION.findall(head)]
                say(f"{len(layout.nets)} nets")
                break
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                break
    if units is None or layout.die is None or not layout.names:
        fail(f"cannot read {path}: no units, die area or placed components")
    if with_nets and not layout.nets:
        fail(f"cannot read {path}: no nets")
    layout.die = tuple(value / units for value in layout.die)
    layout.places = np.array(layout.places).reshape(-1, 2) / units
    layout.ports = {name: (x / units, y / units) for name, (x, y) in layout.ports.items()}
    layout.where = {name: number for number, name in enumerate(layout.names)}
    layout.rows = [tuple(value / units for value in row) for row in layout.rows]
    return layout


def outlines(layout, macros):
    """Lower left and upper right corners of each component, in microns."""
    missing = sorted({master for master in layout.masters if master not in macros})
    if missing:
        fail(f"no LEF for {len(missing)} masters, first {missing[0]}")
    size = np.array([(macros[m].width, macros[m].height) for m in layout.masters]).reshape(-1, 2)
    turned = np.array([orient in ("E", "W", "FE", "FW") for orient in layout.orients])
    size[turned] = size[turned][:, ::-1]
    return np.hstack([layout.places, layout.places + size])


def logic_cells(layout, macros):
    return np.array([not macros[m].kind.startswith(("CORE SPACER", "CORE WELLTAP")) for m in layout.masters])


def pin_spot(layout, macros, name, pin):
    """A pin of a placed component, or its centre where the LEF draws no pin or the component is turned."""
    number = layout.where[name]
    macro = macros[layout.masters[number]]
    x, y = layout.places[number]
    orient = layout.orients[number]
    if pin not in macro.spots or orient not in ("N", "S", "FN", "FS"):
        return x + macro.width / 2, y + macro.height / 2
    dx, dy = macro.spots[pin]
    if orient in ("S", "FN"):
        dx = macro.width - dx
    if orient in ("S", "FS"):
        dy = macro.height - dy
    return x + dx, y + dy


# Font
# Each block lists its characters, six columns apart, over their glyphs of five by eight dots.

GLYPHS = """
A     B     C     D     E     F     G     H     I     J     K     L     M
.###. ####. .###. ####. ##### ##### .###. #...# .###. ..### #...# #.... #...#
#...# #...# #...# #...# #.... #.... #...# #...# ..#.. ...#. #..#. #.... ##.##
#...# #...# #.... #...# #.... #.... #.... #...# ..#.. ...#. #.#.. #.... #.#.#
##### ####. #.... #...# ####. ####. #.### ##### ..#.. ...#. ##... #.... #.#.#
#...# #...# #.... #...# #.... #.... #...# #...# ..#.. ...#. #.#.. #.... #...#
#...# #...# #...# #...# #.... #.... #...# #...# ..#.. #..#. #..#. #.... #...#
#...# ####. .###. ####. ##### #.... .#### #...# .###. .##.. #...# ##### #...#
..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... .....

N     O     P     Q     R     S     T     U     V     W     X     Y     Z
#...# .###. ####. .###. ####. .#### ##### #...# #...# #...# #...# #...# #####
#...# #...# #...# #...# #...# #.... ..#.. #...# #...# #...# #...# #...# ....#
##..# #...# #...# #...# #...# #.... ..#.. #...# #...# #...# .#.#. .#.#. ...#.
#.#.# #...# ####. #...# ####. .###. ..#.. #...# #...# #.#.# ..#.. ..#.. ..#..
#..## #...# #.... #.#.# #.#.. ....# ..#.. #...# #...# #.#.# .#.#. ..#.. .#...
#...# #...# #.... #..#. #..#. ....# ..#.. #...# .#.#. #.#.# #...# ..#.. #....
#...# .###. #.... .##.# #...# ####. ..#.. .###. ..#.. .#.#. #...# ..#.. #####
..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... .....

a     b     c     d     e     f     g     h     i     j     k     l     m
..... #.... ..... ....# ..... ..##. ..... #.... ..#.. ...#. #.... .##.. .....
..... #.... ..... ....# ..... .#... ..... #.... ..... ..... #.... ..#.. .....
.###. ####. .###. .#### .###. .#... .#### ####. .##.. ..##. #..#. ..#.. ##.#.
....# #...# #.... #...# #...# ###.. #...# #...# ..#.. ...#. #.#.. ..#.. #.#.#
.#### #...# #.... #...# ##### .#... #...# #...# ..#.. ...#. ##... ..#.. #.#.#
#...# #...# #.... #...# #.... .#... .#### #...# ..#.. ...#. #.#.. ..#.. #.#.#
.#### ####. .###. .#### .###. .#... ....# #...# .###. #..#. #..#. .###. #.#.#
..... ..... ..... ..... ..... ..... .###. ..... ..... .##.. ..... ..... .....

n     o     p     q     r     s     t     u     v     w     x     y     z
..... ..... ..... ..... ..... ..... .#... ..... ..... ..... ..... ..... .....
..... ..... ..... ..... ..... ..... .#... ..... ..... ..... ..... ..... .....
####. .###. ####. .#### #.##. .#### ###.. #...# #...# #...# #...# #...# #####
#...# #...# #...# #...# ##..# #.... .#... #...# #...# #...# .#.#. #...# ...#.
#...# #...# #...# #...# #.... .###. .#... #...# #...# #.#.# ..#.. #...# ..#..
#...# #...# ####. .#### #.... ....# .#..# #..## .#.#. #.#.# .#.#. .#### .#...
#...# .###. #.... ....# #.... ####. ..##. .##.# ..#.. .#.#. #...# ....# #####
..... ..... #.... ....# ..... ..... ..... ..... ..... ..... ..... .###. .....

0     1     2     3     4     5     6     7     8     9     .     ,     :
.###. ..#.. .###. ####. ...#. ##### ..##. ##### .###. .###. ..... ..... .....
#...# .##.. #...# ....# ..##. #.... .#... ....# #...# #...# ..... ..... .##..
#..## ..#.. ....# ....# .#.#. ####. #.... ...#. #...# #...# ..... ..... .##..
#.#.# ..#.. ...#. .###. #..#. ....# ####. ..#.. .###. .#### ..... ..... .....
##..# ..#.. ..#.. ....# ##### ....# #...# .#... #...# ....# ..... ..... .##..
#...# ..#.. .#... ....# ...#. #...# #...# .#... #...# ...#. .##.. .##.. .##..
.###. .###. ##### ####. ...#. .###. .###. .#... .###. .##.. .##.. ..#.. .....
..... ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... .#... .....

-     _     /     (     )     [     ]     %     +     =     *     >     <
..... ..... ....# ...#. .#... .###. .###. ##... ..... ..... ..... .#... ...#.
..... ..... ....# ..#.. ..#.. .#... ...#. ##..# ..#.. ..... #.#.# ..#.. ..#..
..... ..... ...#. .#... ...#. .#... ...#. ...#. ..#.. ##### .###. ...#. .#...
##### ..... ..#.. .#... ...#. .#... ...#. ..#.. ##### ..... ##### ....# #....
..... ..... .#... .#... ...#. .#... ...#. .#... ..#.. ##### .###. ...#. .#...
..... ..... #.... ..#.. ..#.. .#... ...#. #..## ..#.. ..... #.#.# ..#.. ..#..
..... ..... #.... ...#. .#... .###. .###. ...## ..... ..... ..... .#... ...#.
..... ##### ..... ..... ..... ..... ..... ..... ..... ..... ..... ..... .....

'     #     ?     $     ;     !     &     @     ^     |
..#.. .#.#. .###. ..#.. ..... ..#.. .##.. .###. ..#.. ..#..
..#.. .#.#. #...# .#### .##.. ..#.. #..#. #...# .#.#. ..#..
.#... ##### ....# #.#.. .##.. ..#.. #.#.. #.### #...# ..#..
..... .#.#. ...#. .###. ..... ..#.. .#... #.#.# ..... ..#..
..... ##### ..#.. ..#.# .##.. ..#.. #.#.# #.##. ..... ..#..
..... .#.#. ..... ####. .##.. ..... #..#. #.... ..... ..#..
..... .#.#. ..#.. ..#.. ..#.. ..#.. .##.# .###. ..... ..#..
..... ..... ..... ..... .#... ..... ..... ..... ..... .....
"""


def parse_glyphs(sheet):
    glyphs = {" ": np.zeros((8, 5), dtype=bool)}
    lines = [line for line in sheet.splitlines() if line.strip()]
    for block in range(0, len(lines), 9):
        characters = lines[block][::6]
        for column, character in enumerate(characters):
            rows = [line[6 * column:6 * column + 5] for line in lines[block + 1:block + 9]]
            glyphs[character] = np.array([[dot == "#" for dot in row] for row in rows])
    return glyphs


FONT = parse_glyphs(GLYPHS)
LINE = 11


def text(image, x, y, words, ink, size=1):
    """Write words with their top left corner at x, y."""
    height, width = image.shape[:2]
    for character in words:
        glyph = FONT.get(character, FONT["?"])
        if size > 1:
            glyph = np.repeat(np.repeat(glyph, size, axis=0), size, axis=1)
        rows, columns = np.nonzero(glyph)
        rows, columns = rows + y, columns + x
        keep = (rows >= 0) & (rows < height) & (columns >= 0) & (columns < width)
        image[rows[keep], columns[keep]] = ink
        x += 6 * size


def text_width(words, size=1):
    return 6 * size * len(words)


# Drawing

BACKGROUND = (14, 14, 18)
DIE_EDGE = (120, 120, 130)
INK = (225, 225, 225)
FAINT_INK = (150, 150, 158)
SPACE_INK = (30, 30, 36)


class Canvas:
    """A die drawn at a fixed scale, y up, inside a margin."""

    def __init__(self, die, scale, margin=10, window=None):
        self.window = window or die
        self.scale = scale
        self.margin = margin
        self.width = int(np.ceil((self.window[2] - self.window[0]) * scale)) + 2 * margin
        self.height = int(np.ceil((self.window[3] - self.window[1]) * scale)) + 2 * margin
        self.image = np.empty((self.height, self.width, 3), dtype=np.uint8)
        self.image[:] = BACKGROUND

    def pixel(self, x, y):
        px = self.margin + (np.asarray(x, dtype=float) - self.window[0]) * self.scale
        py = self.margin + (self.window[3] - np.asarray(y, dtype=float)) * self.scale
        return px, py

    def boxes(self, corners, ink, least=1, border=None):
        """Fill boxes given in microns, each at least least pixels on a side."""
        left, top = self.pixel(corners[:, 0], corners[:, 3])
        right, bottom = self.pixel(corners[:, 2], corners[:, 1])
        grow_x = np.maximum(0, least - (right - left)) / 2
        grow_y = np.maximum(0, least - (bottom - top)) / 2
        left, right = np.round(left - grow_x).astype(int), np.round(right + grow_x).astype(int)
        top, bottom = np.round(top - grow_y).astype(int), np.round(bottom + grow_y).astype(int)
        right, bottom = np.maximum(right, left + 1), np.maximum(bottom, top + 1)
        left, top = np.clip(left, 0, self.width), np.clip(top, 0, self.height)
        right, bottom = np.clip(right, 0, self.width), np.clip(bottom, 0, self.height)
        inks = np.broadcast_to(np.asarray(ink, dtype=np.uint8), (len(corners), 3))
        for x0, y0, x1, y1, colour in zip(left, top, right, bottom, inks):
            if border is not None:
                self.image[max(y0 - 1, 0):y1 + 1, max(x0 - 1, 0):x1 + 1] = border
            self.image[y0:y1, x0:x1] = colour

    def frame(self, box, ink, thickness=1):
        left, top = (int(round(value)) for value in self.pixel(box[0], box[3]))
        right, bottom = (int(round(value)) for value in self.pixel(box[2], box[1]))
        for step in range(thickness):
            x0, y0, x1, y1 = left - step, top - step, right + step, bottom + step
            self.image[max(y0, 0):y1 + 1, [x for x in (x0, x1) if 0 <= x < self.width]] = ink
            self.image[[y for y in (y0, y1) if 0 <= y < self.height], max(x0, 0):x1 + 1] = ink

    def line_hits(self, starts, ends, thickness=1):
        """Pixels under straight lines, as a count of lines over each pixel."""
        hits = np.zeros((self.height, self.width), dtype=np.int32)
        if len(starts) == 0:
            return hits
        x0, y0 = self.pixel(starts[:, 0], starts[:, 1])
        x1, y1 = self.pixel(ends[:, 0], ends[:, 1])
        steps = np.ceil(np.maximum(np.abs(x1 - x0), np.abs(y1 - y0))).astype(int) + 1
        owner = np.repeat(np.arange(len(steps)), steps)
        first = np.repeat(np.cumsum(steps) - steps, steps)
        part = (np.arange(steps.sum()) - first) / np.maximum(np.repeat(steps - 1, steps), 1)
        xs = np.round(x0[owner] + part * (x1 - x0)[owner]).astype(np.int64)
        ys = np.round(y0[owner] + part * (y1 - y0)[owner]).astype(np.int64)
        offsets = [(dx, dy) for dx in range(thickness) for dy in range(thickness)]
        keys = []
        for dx, dy in offsets:
            inside = (xs + dx >= 0) & (xs + dx < self.width) & (ys + dy >= 0) & (ys + dy < self.height)
            keys.append((owner[inside] * self.height + ys[inside] + dy) * self.width + xs[inside] + dx)
        # Count each line once at a pixel, however many of its steps land there
        keys = np.unique(np.concatenate(keys))
        np.add.at(hits.reshape(-1), keys % (self.height * self.width), 1)
        return hits

    def wash(self, hits, ink, strength):
        """Lay a colour over the hit pixels, stronger where more lines cross."""
        cover = 1.0 - (1.0 - strength) ** hits
        # Round the cover to eighths, which keeps most pictures within a palette of 256 colours
        cover = np.round(cover * 8) / 8
        mixed = self.image * (1 - cover[..., None]) + np.asarray(ink, dtype=float) * cover[..., None]
        self.image[:] = np.round(mixed).astype(np.uint8)

    def lines(self, starts, ends, ink, thickness=1):
        hits = self.line_hits(np.asarray(starts, dtype=float).reshape(-1, 2),
                              np.asarray(ends, dtype=float).reshape(-1, 2), thickness)
        self.image[hits > 0] = ink

    def marks(self, points, ink, size=3, border=None):
        points = np.asarray(points, dtype=float).reshape(-1, 2)
        half = size / 2 / self.scale
        corners = np.hstack([points - half, points + half])
        self.boxes(corners, ink, least=size, border=border)

    def label(self, x, y, words, ink, size=1):
        """Words on a dark patch, their top left corner at x, y and kept inside the picture."""
        px, py = (int(round(value)) for value in self.pixel(x, y))
        px = min(max(px, 2), self.width - text_width(words, size) - 2)
        py = min(max(py, 2), self.height - 9 * size)
        self.image[max(py - 2, 0):py + 9 * size + 1, max(px - 2, 0):px + text_width(words, size) + 1] = BACKGROUND
        text(self.image, px, py, words, ink, size)


def legend_marker(image, x, y, kind, ink):
    if kind == "box":
        image[y:y + 10, x:x + 14] = ink
    elif kind == "mark":
        image[y:y + 10, x + 2:x + 12] = (0, 0, 0)
        image[y + 1:y + 9, x + 3:x + 11] = ink
    elif kind == "dot":
        image[y + 3:y + 7, x + 5:x + 9] = ink
    elif kind == "line":
        image[y + 4:y + 6, x:x + 14] = ink
    elif kind == "port":
        image[y - 1:y + 11, x + 1:x + 13] = (255, 255, 255)
        image[y:y + 10, x + 2:x + 12] = ink


def legend(entries, width, column_width=230):
    """Rows of marker, title and detail, flowed into columns of a panel."""
    columns = max(1, width // column_width)
    rows = -(-len(entries) // columns)
    panel = np.empty((rows * 2 * LINE + 6, width, 3), dtype=np.uint8)
    panel[:] = BACKGROUND
    for number, (kind, ink, title, detail) in enumerate(entries):
        x = 10 + (number // rows) * column_width
        y = 4 + (number % rows) * 2 * LINE
        legend_marker(panel, x, y + 2, kind, ink)
        text(panel, x + 20, y, title, INK)
        if detail:
            text(panel, x + 20, y + LINE, detail, FAINT_INK)
    return panel


def compose(title, body, panel, notes, beside):
    """The map with its title above, its legend beside or under it, and notes at the foot."""
    if beside:
        height = max(body.shape[0], panel.shape[0])
        width = body.shape[1] + panel.shape[1]
    else:
        height = body.shape[0] + panel.shape[0]
        width = max(body.shape[1], panel.shape[1])
    head = 2 * 9 + 12
    foot = LINE * len(notes) + 8
    image = np.empty((head + height + foot, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    text(image, 10, 8, title, INK, size=2)
    image[head:head + body.shape[0], :body.shape[1]] = body
    if beside:
        image[head:head + panel.shape[0], body.shape[1]:] = panel
    else:
        image[head + body.shape[0]:head + height, :panel.shape[1]] = panel
    y = head + height + 4
    for note in notes:
        text(image, 10, y, note, FAINT_INK)
        y += LINE
    return image


def write_png(path, image):
    """An 8-bit PNG, indexed when the picture has no more than 256 colours."""
    height, width = image.shape[:2]
    packed = (image[..., 0].astype(np.uint32) << 16) | (image[..., 1].astype(np.uint32) << 8) | image[..., 2]
    colours, index = np.unique(packed.reshape(-1), return_inverse=True)
    chunks = []
    if len(colours) <= 256:
        palette = np.stack([colours >> 16, (colours >> 8) & 255, colours & 255], axis=1).astype(np.uint8)
        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        chunks.append((b"PLTE", palette.tobytes()))
        rows = index.reshape(height, width).astype(np.uint8)
    else:
        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        rows = image.reshape(height, width * 3)
    scan = np.zeros((height, rows.shape[1] + 1), dtype=np.uint8)
    scan[:, 1:] = rows
    chunks = [(b"IHDR", header)] + chunks + [(b"IDAT", zlib.compress(scan.tobytes(), 9)), (b"IEND", b"")]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    say(f"wrote {path}, {width} x {height} px, {Path(path).stat().st_size // 1024} kB")


def scale_for(die, width, row_height=None):
    """Pixels per micron for a map about width pixels wide, whole pixels per row where rows are given and
    come to a pixel or more."""
    scale = (width - 20) / (die[2] - die[0])
    if row_height and scale * row_height >= 1:
        scale = round(scale * row_height) / row_height
    return scale


def is_block(macros, master):
    return macros[master].kind.startswith("BLOCK")


def draw_blocks(canvas, layout, macros, corners, ink=(95, 95, 110)):
    """Outline each block, named in its upper left corner where the name fits in the picture."""
    for number, master in enumerate(layout.masters):
        if is_block(macros, master):
            canvas.frame(corners[number], ink)
            left, _ = canvas.pixel(corners[number][0], 0)
            name = layout.names[number]
            if 0 <= left and left + text_width(name) + 4 < canvas.width:
                canvas.label(corners[number][0] + 2 / canvas.scale, corners[number][3] - 2 / canvas.scale,
                             name, FAINT_INK)


def bands(die, count, overlap=0.04):
    """The die cut into count windows from west to east, each reaching a little into the next."""
    edges = np.linspace(die[0], die[2], count + 1)
    reach = overlap * (die[2] - die[0]) if count > 1 else 0.0
    return [(max(edges[number] - reach, die[0]), die[1], min(edges[number + 1] + reach, die[2]), die[3])
            for number in range(count)]


def stack(images):
    """Images one under the other."""
    width = max(image.shape[1] for image in images)
    body = np.empty((sum(image.shape[0] for image in images), width, 3), dtype=np.uint8)
    body[:] = BACKGROUND
    y = 0
    for image in images:
        body[y:y + image.shape[0], :image.shape[1]] = image
        y += image.shape[0]
    return body


def side_by_side(images):
    """Images in a row, from the left."""
    height = max(image.shape[0] for image in images)
    body = np.empty((height, sum(image.shape[1] for image in images), 3), dtype=np.uint8)
    body[:] = BACKGROUND
    x = 0
    for image in images:
        body[:image.shape[0], x:x + image.shape[1]] = image
        x += image.shape[1]
    return body


def source_note(layout):
    return f"from {layout.path}"


# Units

UNIT_INKS = [(0, 170, 160), (66, 120, 230), (70, 180, 75), (180, 190, 50), (245, 140, 20),
             (170, 110, 70), (150, 110, 215), (220, 60, 55), (240, 110, 160), (90, 200, 245),
             (130, 160, 120), (200, 160, 120), (100, 100, 200), (190, 90, 190)]
OTHER_INK = (95, 95, 102)
GATE_INK = (255, 0, 255)
BUFFER_INK = (255, 255, 255)
NORTH_INK = (255, 230, 0)
GENERATE = re.compile(r"^\w+\[\d+\]\.")


def unit_of(name):
    """The first level of an instance name, without a generate loop's prefix."""
    if "/" not in name:
        return None
    return GENERATE.sub("", name.split("/")[0])


def unit_titles(rtl):
    """Unit titles from the title line of each module that the level's RTL instantiates."""
    if rtl is None:
        return {}
    titles = {}
    for module, instance in re.findall(r"(?m)^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", need(rtl).read_text()):
        source = Path(rtl).parent / f"{module}.sv"
        if source.is_file():
            first = source.read_text().splitlines()[0]
            titles[instance] = first.lstrip("/ ").strip()
    return titles


def units_picture(args):
    macros = read_lefs(args.lef)
    layout = read_def(args.def_file)
    corners = outlines(layout, macros)
    logic = logic_cells(layout, macros)
    titles = unit_titles(args.rtl)

    # Group the cells by unit
    units = [unit_of(name) if keep else None for name, keep in zip(layout.names, logic)]
    counts = {}
    for unit, keep in zip(units, logic):
        if keep and unit:
            counts[unit] = counts.get(unit, 0) + 1
    least = max(1, int(args.least_share * logic.sum()))
    shown = sorted((unit for unit in counts if counts[unit] >= least), key=lambda unit: -counts[unit])
    inks = {unit: UNIT_INKS[number % len(UNIT_INKS)] for number, unit in enumerate(shown)}
    say(f"{logic.sum()} cells, units {', '.join(f'{unit} {counts[unit]}' for unit in shown)}")

    # Pick the clock cells and the north registers out
    gates = np.array([master.startswith("ICG") for master in layout.masters])
    buffers = np.array([name.startswith("clkbuf") for name in layout.names])
    north = np.array([name.startswith(args.north) for name in layout.names]) if args.north else np.zeros_like(gates)
    blocks = np.array([is_block(macros, master) for master in layout.masters])

    # Draw the cells, then the marked ones over them
    canvas = Canvas(layout.die, scale_for(layout.die, args.width, args.row_height))
    canvas.boxes(np.array([layout.die]), SPACE_INK)
    canvas.frame(layout.die, DIE_EDGE)
    plain_cells = logic & ~gates & ~buffers & ~north & ~blocks
    cell_inks = np.array([inks.get(unit, OTHER_INK) for unit in units], dtype=np.uint8)
    canvas.boxes(corners[plain_cells], cell_inks[plain_cells])
    draw_blocks(canvas, layout, macros, corners)
    canvas.boxes(corners[north], NORTH_INK, least=3, border=(0, 0, 0))
    canvas.boxes(corners[buffers], BUFFER_INK, least=3, border=(0, 0, 0))
    canvas.boxes(corners[gates], GATE_INK, least=6, border=(0, 0, 0))
    say(f"drew {plain_cells.sum()} cells, {north.sum()} north registers, {buffers.sum()} clock buffers, "
        f"{gates.sum()} clock gates")

    # Legend and notes
    total = logic.sum()
    entries = []
    for unit in shown:
        share = 100 * counts[unit] / total
        entries.append(("box", inks[unit], f"{unit}  {counts[unit]}, {share:.{0 if share >= 1 else 1}f}%",
                        titles.get(unit, "")))
    others = sum(1 for unit, keep in zip(units, plain_cells) if keep and unit not in inks)
    entries.append(("box", OTHER_INK, f"other  {others}", "top-level buffers, small units"))
    if north.any():
        entries.append(("box", NORTH_INK, f"{args.north}*  {north.sum()}", "north input registers"))
    entries.append(("mark", BUFFER_INK, f"clkbuf*  {buffers.sum()}", "clock buffers"))
    entries.append(("mark", GATE_INK, f"ICG*  {gates.sum()}", "clock gates"))
    beside = (layout.die[3] - layout.die[1]) > 0.8 * (layout.die[2] - layout.die[0])
    panel = legend(entries, 230 if beside else canvas.width)
    notes = [f"{total} placed cells, fillers and taps left out; clock cells drawn at least 3 or 6 px wide",
             source_note(layout)]
    image = compose(f"{layout.design} cells by unit", canvas.image, panel, notes, beside)
    write_png(args.out, image)


# Clock tree

CLOCK_INKS = [((0, 200, 255), (150, 235, 255)), ((255, 150, 20), (255, 215, 150)),
              ((120, 255, 120), (200, 255, 200))]
TREE_CELL = re.compile(r"^(BUF|ICG|INV|CKINV)")


def clock_input(master, pin):
    if master.startswith("ICG"):
        return pin == "CLK"
    return pin == "A"


def trace_clock(layout, macros, port):
    """The tree under a clock port: edges from each driver to its loads, through buffers and gates."""
    drives = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance != "PIN" and instance in layout.where:
                master = layout.masters[layout.where[instance]]
                if TREE_CELL.match(master) and macros[master].pins.get(pin) == "OUTPUT":
                    drives[instance] = net
    root = next((net for net, connections in layout.nets.items() if ("PIN", port) in connections), None)
    if root is None:
        fail(f"no net on the port {port}")
    edges, seen = [], set()
    waiting = [(root, port, 0)]
    while waiting:
        net, driver, depth = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets[net]:
            if instance in ("PIN", driver) or instance not in layout.where:
                continue
            master = layout.masters[layout.where[instance]]
            inner = bool(TREE_CELL.match(master)) and clock_input(master, pin) and instance in drives
            edges.append((driver, instance, pin, depth, inner))
            if inner:
                waiting.append((drives[instance], instance, depth + 1))
    return edges


def clock_picture(args):
    macros = read_lefs(args.lef)
    layout = read_def(args.def_file, with_nets=True)
    corners = outlines(layout, macros)
    centres = (corners[:, :2] + corners[:, 2:]) / 2

    def spot(name, pin=None):
        if name in layout.ports:
            return layout.ports[name]
        if pin and is_block(macros, layout.masters[layout.where[name]]):
            return pin_spot(layout, macros, name, pin)
        return tuple(centres[layout.where[name]])

    def is_gate(name):
        return layout.masters[layout.where[name]].startswith("ICG")

    # Trace each clock and place its nets
    trees, entries = [], []
    for number, port in enumerate(args.clock):
        if port not in layout.ports:
            fail(f"no port {port} in {layout.path}")
        ink, light = CLOCK_INKS[number % len(CLOCK_INKS)]
        edges = trace_clock(layout, macros, port)
        inner = [edge for edge in edges if edge[4]]
        leaves = [edge for edge in edges if not edge[4]]
        depth = max((edge[3] for edge in edges), default=0)
        levels = []
        for level in reversed(range(depth + 1)):
            step = [edge for edge in inner if edge[3] == level]
            share = min(1.0, level / max(depth - 1, 1))
            colour = np.round(np.array(light) * (1 - share) + np.array(ink) * share).astype(np.uint8)
            thickness = 3 if level == 0 else 2 if level < 3 else 1
            if step:
                levels.append(([spot(edge[0]) for edge in step], [spot(edge[1], edge[2]) for edge in step],
                               colour, thickness))
        buffers = [spot(edge[1]) for edge in inner if not is_gate(edge[1])]
        gates = [spot(edge[1]) for edge in inner if is_gate(edge[1])]
        pins = [spot(edge[1], edge[2]) for edge in leaves
                if is_block(macros, layout.masters[layout.where[edge[1]]])]
        trees.append({"port": port, "ink": ink, "light": light, "levels": levels, "buffers": buffers,
                      "gates": gates, "pins": pins,
                      "starts": np.array([spot(edge[0]) for edge in leaves]).reshape(-1, 2),
                      "ends": np.array([spot(edge[1], edge[2]) for edge in leaves]).reshape(-1, 2)})
        say(f"{port}: {len(buffers)} buffers, {len(gates)} gates, {len(leaves)} sinks, {depth + 1} levels")
        entries.append(("line", light, f"{port} trunk", "thick near the port"))
        entries.append(("line", ink, f"{port}  {len(buffers)} buffers, {len(gates)} gates",
                        f"{depth + 1} levels from the port"))
        entries.append(("dot", ink, f"{port} sinks  {len(leaves)}",
                        f"registers{f', {len(pins)} block clock pins' if pins else ''}"))
    entries.append(("mark", GATE_INK, "ICG*", "clock gates"))
    entries.append(("port", CLOCK_INKS[0][0], "port", "the clock's pin on the die edge"))

    # Draw each band of the die: leaf nets washed in, the tree over them, then the cells and ports
    canvases = []
    for window in bands(layout.die, args.bands):
        canvas = Canvas(layout.die, (args.width - 20) / (window[2] - window[0]), window=window)
        canvas.boxes(np.array([layout.die]), SPACE_INK)
        draw_blocks(canvas, layout, macros, corners)
        canvas.frame(layout.die, DIE_EDGE)
        for tree in trees:
            canvas.wash(canvas.line_hits(tree["starts"], tree["ends"]), tree["ink"], args.leaf_strength)
            canvas.marks(tree["ends"], tree["light"], size=1)
            for starts, ends, colour, thickness in tree["levels"]:
                canvas.lines(starts, ends, colour, thickness)
        for tree in trees:
            canvas.marks(tree["buffers"], tree["light"], size=4, border=(0, 0, 0))
            canvas.marks(tree["gates"], GATE_INK, size=6, border=(0, 0, 0))
            canvas.marks(tree["pins"], tree["ink"], size=5, border=(255, 255, 255))

        # Label the ports one above the other, since they often sit side by side
        for number, tree in enumerate(trees):
            x, y = layout.ports[tree["port"]]
            if not window[0] <= x <= window[2]:
                continue
            canvas.marks([(x, y)], tree["ink"], size=10, border=(255, 255, 255))
            shift = text_width(tree["port"], 2) / 2
            canvas.label(x - shift / canvas.scale, y + (30 + 20 * number) / canvas.scale, tree["port"],
                         tree["light"], size=2)
        canvases.append(canvas)

    body = stack([canvas.image for canvas in canvases])
    beside = (layout.die[3] - layout.die[1]) > 0.8 * (layout.die[2] - layout.die[0])
    panel = legend(entries, 230 if beside else body.shape[1], 230 if beside else body.shape[1] // 3)
    notes = ["straight lines from each clock driver to each load, the last buffer's faint"]
    if args.bands > 1:
        notes.append(f"the die cut into {args.bands} overlapping bands from west to east, drawn one under the other")
    notes.append(source_note(layout))
    image = compose(f"{layout.design} clock tree", body, panel, notes, beside)
    write_png(args.out, image)


# Timing path

PATH_INK = (255, 70, 70)
CELL_INK = (52, 52, 60)
START_INK = (40, 220, 90)
END_INK = (255, 40, 200)
LAUNCH_INK = (255, 190, 60)
CAPTURE_INK = (60, 200, 255)
ROW = re.compile(r"\s[\^v]\s+(\S+)\s+\(([^)]*)\)\s*$")


def read_report(path, first=False):
    """The first or the worst path of a report_checks text: its data path and clock paths."""
    text = need(path).read_text()
    paths = []
    for block in re.split(r"(?m)^Startpoint: ", text)[1:]:
        start = block.split()[0]
        end = re.search(r"(?m)^Endpoint: (\S+)", block)
        slack = re.search(r"(?m)^\s*(-?[\d.]+)\s+slack \((\w+)\)", block)
        if not end or not slack:
            continue
        launch, data, capture = [], [], []
        part = launch
        for line in block.splitlines():
            if "data arrival time" in line:
                part = capture
                continue
            if "data required time" in line:
                break
            row = ROW.search(line)
            if not row:
                continue
            name, cell = row.groups()
            instance, _, pin = name.rpartition("/")
            step = (name, None) if cell in ("in", "out") or not instance else (instance, pin)
            if part is launch and step[0] == start:
                part = data
            part.append(step)
        if not data:
            data, launch = launch, []
        group = re.search(r"(?m)^Path Group: (.+)$", block)
        corner = re.search(r"(?m)^Corner: (\S+)", block)
        paths.append({"start": start, "end": end.group(1), "slack": float(slack.group(1)),
                      "state": slack.group(2), "group": group.group(1).strip() if group else "",
                      "corner": corner.group(1) if corner else "",
                      "launch": launch, "data": data, "capture": capture})
    if not paths:
        fail(f"no path in {path}")
    chosen = paths[0] if first else min(paths, key=lambda item: item["slack"])
    if not chosen["data"]:
        fail(f"no data path under {chosen['start']} in {path}")
    say(f"{len(paths)} paths in {path}; {'first' if first else 'worst'} {chosen['start']} to {chosen['end']}, "
        f"slack {chosen['slack']:g} ps, group {chosen['group']}")
    return chosen


def path_names(steps, layout, macros):
    """One name for each cell or port of a path: an instance, a port, or a block's instance/pin."""
    names = []
    for instance, pin in steps:
        if pin is None:
            name = instance
        elif instance in layout.where and is_block(macros, layout.masters[layout.where[instance]]):
            name = f"{instance}/{pin}"
        else:
            name = instance
        if not names or names[-1] != name:
            names.append(name)
    return names


def locate(name, layout, macros, centres):
    if name in layout.where:
        return tuple(centres[layout.where[name]])
    if name in layout.ports:
        return layout.ports[name]
    instance, _, pin = name.rpartition("/")
    if instance in layout.where:
        return pin_spot(layout, macros, instance, pin)
    fail(f"{name} is no component or port of {layout.path}")


def fit_window(window, aspect, die):
    """Grow a window to a width to height ratio, then slide it back over the die where it can."""
    width, height = window[2] - window[0], window[3] - window[1]
    width, height = max(width, height * aspect), max(height, width / aspect)
    middle = ((window[0] + window[2]) / 2, (window[1] + window[3]) / 2)
    left = min(max(middle[0] - width / 2, die[0] - 1), die[2] + 1 - width)
    bottom = min(max(middle[1] - height / 2, die[1] - 1), die[3] + 1 - height)
    return (left, bottom, left + width, bottom + height)


def draw_path(canvas, points, clocks, ink):
    for steps, colour in clocks:
        if len(steps) > 1:
            canvas.lines(steps[:-1], steps[1:], colour)
            canvas.marks(steps, colour, size=3)
    canvas.lines(points[:-1], points[1:], ink, thickness=2)
    canvas.marks(points, ink, size=4, border=(0, 0, 0))
    canvas.marks(points[:1], START_INK, size=10, border=(255, 255, 255))
    canvas.marks(points[-1:], END_INK, size=10, border=(255, 255, 255))


def path_picture(args):
    macros = read_lefs(args.lef)
    layout = read_def(args.def_file)
    corners = outlines(layout, macros)
    logic = logic_cells(layout, macros)
    centres = (corners[:, :2] + corners[:, 2:]) / 2

    # Take the path from the report, or from a list of names
    report = None
    if args.report:
        report = read_report(args.report, args.first)
        names = path_names(report["data"], layout, macros)
        if args.list:
            Path(args.list).parent.mkdir(parents=True, exist_ok=True)
            Path(args.list).write_text("\n".join(names) + "\n")
            say(f"wrote {args.list}, {len(names)} names")
    else:
        names = [line.strip() for line in need(args.list).read_text().splitlines() if line.strip()]
    if len(names) < 2:
        fail("a path needs at least two names")
    points = np.array([locate(name, layout, macros, centres) for name in names])
    clocks = []
    if report:
        for part, ink in (("launch", LAUNCH_INK), ("capture", CAPTURE_INK)):
            steps = path_names(report[part], layout, macros)
            if len(steps) > 1:
                clocks.append((np.array([locate(name, layout, macros, centres) for name in steps]), ink, part,
                               steps[-1]))
    length = np.abs(np.diff(points, axis=0)).sum()
    say(f"{len(names)} steps, {length:.1f} um from point to point")

    # Draw the whole die, and the path's surroundings close up when the path is small beside the die
    blocks = np.array([is_block(macros, m) for m in layout.masters])
    tall = (layout.die[3] - layout.die[1]) > 0.8 * (layout.die[2] - layout.die[0])
    box = np.concatenate([points.min(axis=0), points.max(axis=0)])
    span = max(box[2] - box[0], box[3] - box[1], 1.0)
    close = span < 0.3 * (layout.die[2] - layout.die[0])
    whole = args.width * ((0.55 if close else 0.7) if tall else 1.0)
    views = [(layout.die, scale_for(layout.die, whole))]
    if close:
        pad = max(5.0, 0.5 * span)
        view = (max(box[0] - pad, layout.die[0] - 1), max(box[1] - pad, layout.die[1] - 1),
                min(box[2] + pad, layout.die[2] + 1), min(box[3] + pad, layout.die[3] + 1))
        room = (args.width - whole, (layout.die[3] - layout.die[1]) * views[0][1]) if tall else (args.width, 320)
        view = fit_window(view, (room[0] - 20) / (room[1] - 20), layout.die)
        views.append((view, min((room[0] - 20) / (view[2] - view[0]), (room[1] - 20) / (view[3] - view[1]))))
        say(f"close-up {view[2] - view[0]:.0f} x {view[3] - view[1]:.0f} um at {views[1][1]:.1f} px/um")
    panels = []
    for number, (view, scale) in enumerate(views):
        canvas = Canvas(layout.die, scale, window=view)
        canvas.boxes(np.array([layout.die]), SPACE_INK)
        canvas.boxes(corners[logic & ~blocks], CELL_INK)
        draw_blocks(canvas, layout, macros, corners)
        canvas.frame(layout.die, DIE_EDGE)
        draw_path(canvas, points, [(steps, ink) for steps, ink, _, _ in clocks], PATH_INK)
        if number == 0 and close:
            canvas.frame(views[1][0], (255, 255, 255))
        size = 2 if number else 1
        canvas.label(points[0][0], points[0][1] + 14 * size / canvas.scale, "start", START_INK, size)
        canvas.label(points[-1][0] + 8 / canvas.scale, points[-1][1] - 4 / canvas.scale, "end", END_INK, size)
        panels.append(canvas.image)
    body = side_by_side(panels) if tall else stack(panels)
    width = body.shape[1]

    entries = [("line", PATH_INK, "data path", f"{len(names)} cells and ports, {length:.0f} um point to point"),
               ("mark", START_INK, "start", names[0]), ("mark", END_INK, "end", names[-1])]
    for steps, ink, part, last in clocks:
        entries.append(("line", ink, f"{part} clock  {len(steps)} steps", f"to {last}"))
    notes = []
    if report:
        notes.append(f"{'first' if args.first else 'worst'} path of {args.report}")
        notes.append(f"slack {report['slack']:g} ps ({report['state']}), group {report['group']}, "
                     f"corner {report['corner']}")
    if close:
        notes.append(f"{'right' if tall else 'below'}, the white box drawn close up; cells in grey")
    notes.append(source_note(layout))
    panel = legend(entries, max(width, 480), column_width=max(width, 480) // 2)
    image = compose(f"{layout.design} setup path", body, panel, notes, beside=False)
    write_png(args.out, image)


# Spare cells

SPARE_INK = (0, 190, 255)
CLUSTER_INK = (25, 75, 100)
USED_INK = (255, 150, 20)
EDITED_INK = (255, 40, 200)
LINK_INK = (255, 215, 150)
BLOCK_INK = (95, 95, 110)
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def read_names(path, layout, what):
    """Instance names of a list, one a line, each of which must be a component of the layout."""
    names = [plain(line.strip()) for line in need(path).read_text().splitlines() if line.strip()]
    missing = [name for name in names if name not in layout.where]
    if missing:
        fail(f"{len(missing)} of the {what} in {path} not in {layout.path}: {', '.join(missing[:3])}")
    say(f"{len(names)} {what} in {path}")
    return names


def outside_rows(layout, corners, cells):
    """The cells that no row holds whole."""
    spans = {}
    for x0, y, x1 in layout.rows:
        spans.setdefault(round(y, 3), []).append((x0, x1))
    outside = []
    for number in cells:
        left, bottom, right, _ = corners[number]
        if not any(x0 - 1e-3 <= left and right <= x1 + 1e-3 for x0, x1 in spans.get(round(bottom, 3), [])):
            outside.append(number)
    return outside


def over_blocks(corners, cells, blocks):
    """The cells that overlap a block."""
    others = corners[blocks]
    return [number for number in cells
            if ((others[:, 0] < corners[number, 2]) & (others[:, 2] > corners[number, 0]) &
                (others[:, 1] < corners[number, 3]) & (others[:, 3] > corners[number, 1])).any()]


def wrap(words, width):
    """Comma-separated words cut into lines of at most width pixels."""
    lines = [""]
    for word in words:
        joined = f"{lines[-1]}, {word}" if lines[-1] else word
        if lines[-1] and text_width(joined) > width:
            lines[-1] += ","
            lines.append(word)
        else:
            lines[-1] = joined
    return lines


def spares_picture(args):
    macros = read_lefs(args.lef)
    layout = read_def(args.def_file, with_nets=args.used is not None)
    corners = outlines(layout, macros)
    logic = logic_cells(layout, macros)
    blocks = np.array([is_block(macros, master) for master in layout.masters])

    # Group the spare cells by cluster
    clusters, ties = {}, {}
    for number, name in enumerate(layout.names):
        found = SPARE.match(name)
        if found:
            clusters.setdefault(found.group(1), []).append(number)
            ties[found.group(1)] = ties.get(found.group(1), 0) + (found.group(2) == "tie")
    if not clusters:
        fail(f"no spare cells in {layout.path}")
    spare = np.zeros(len(layout.names), dtype=bool)
    for cells in clusters.values():
        spare[cells] = True
    boxes = np.array([np.concatenate([corners[cells, :2].min(axis=0), corners[cells, 2:].max(axis=0)])
                      for cells in clusters.values()])
    sizes = [len(cells) for cells in clusters.values()]
    say(f"{spare.sum()} spare cells in {len(clusters)} clusters of {min(sizes)} to {max(sizes)} cells")

    # Check the clusters' ties, spread and places
    untied = sorted(index for index, count in ties.items() if count != 1)
    if untied:
        say(f"{len(untied)} clusters without exactly one tie cell, first spare_{untied[0]}")
    spread = boxes[:, 2:] - boxes[:, :2]
    widest = int(np.argmax(spread.sum(axis=1)))
    say(f"widest cluster spare_{list(clusters)[widest]}, {spread[widest, 0]:.1f} x {spread[widest, 1]:.1f} um")
    spare_cells = np.flatnonzero(spare)
    outside = outside_rows(layout, corners, spare_cells) if layout.rows else []
    covered = over_blocks(corners, spare_cells, blocks) if blocks.any() else []
    say(f"{len(outside)} spare cells off the rows, {len(covered)} over a block"
        + (f", first {layout.names[(outside + covered)[0]]}" if outside or covered else ""))

    # Read the used spares and the edited registers
    used = read_names(args.used, layout, "used spares") if args.used else []
    strangers = [name for name in used if not SPARE.match(name)]
    if strangers:
        fail(f"{strangers[0]} in {args.used} is no spare cell")
    edited = read_names(args.edited, layout, "edited registers") if args.edited else []
    used_cells = np.array([layout.where[name] for name in used], dtype=int)
    edited_cells = np.array([layout.where[name] for name in edited], dtype=int)
    used_clusters = sorted({SPARE.match(name).group(1) for name in used})
    centres = (corners[:, :2] + corners[:, 2:]) / 2

    # Join each used spare to the edited registers and used spares on its nets
    marked = set(used) | set(edited)
    links = []
    for members in layout.nets.values():
        shared = sorted({instance for instance, _ in members if instance in marked})
        for name in shared:
            links += [(name, other) for other in shared if other > name and (name in used or other in used)]
    links = sorted(set(links))
    for name in edited:
        joined = [other for pair in links if name in pair for other in pair if other != name]
        say(f"{name}: joined to {', '.join(joined) if joined else 'no used spare'}")
    starts = np.array([centres[layout.where[a]] for a, _ in links]).reshape(-1, 2)
    ends = np.array([centres[layout.where[b]] for _, b in links]).reshape(-1, 2)

    # Draw a view of the layout, the clusters as boxes under their cells and numbered where used
    def view(window, scale):
        canvas = Canvas(layout.die, scale, window=window)
        canvas.boxes(np.array([layout.die]), SPACE_INK)
        canvas.boxes(corners[logic & ~blocks & ~spare], CELL_INK)

        # Frame only the blocks that reach into a close-up, because a frame wholly off the canvas wraps round
        if window == layout.die:
            draw_blocks(canvas, layout, macros, corners, BLOCK_INK)
        else:
            reach = blocks & (corners[:, 0] < window[2]) & (corners[:, 2] > window[0]) & \
                (corners[:, 1] < window[3]) & (corners[:, 3] > window[1])
            for number in np.flatnonzero(reach):
                canvas.frame(corners[number], BLOCK_INK)

        canvas.frame(layout.die, DIE_EDGE)
        canvas.boxes(boxes, CLUSTER_INK, least=4)
        canvas.boxes(corners[spare], SPARE_INK, least=2)
        canvas.lines(starts, ends, LINK_INK)
        canvas.boxes(corners[used_cells], USED_INK, least=4, border=(0, 0, 0))
        canvas.boxes(corners[edited_cells], EDITED_INK, least=6, border=(255, 255, 255))
        if scale >= 3:
            for index in used_clusters:
                box = boxes[list(clusters).index(index)]
                canvas.label(box[2] + 4 / scale, box[3] + 4 / scale, index, USED_INK)
        return canvas

    overview = view(layout.die, scale_for(layout.die, args.width, args.row_height))
    closeups = []
    for window in args.window or []:
        scale = (args.close_height - 20) / (window[3] - window[1])
        overview.frame(window, (255, 255, 255))
        canvas = view(tuple(window), scale)
        caption = f"x {window[0]:g} to {window[2]:g}"
        if window[1] > layout.die[1] or window[3] < layout.die[3]:
            caption += f", y {window[1]:g} to {window[3]:g}"
        canvas.label(window[0], window[3], caption + " um", INK)
        closeups.append(canvas.image)
        say(f"close-up {window[2] - window[0]:g} x {window[3] - window[1]:g} um at {scale:.1f} px/um")

    # Legend and notes
    entries = [("box", CELL_INK, f"cells  {(logic & ~blocks & ~spare).sum()}", "fillers and taps left out"),
               ("box", SPARE_INK, f"spare cells  {spare.sum()}", f"{len(clusters)} clusters, a tie cell in each"),
               ("box", CLUSTER_INK, "cluster", "box around a cluster's cells"),
               ("mark", USED_INK, f"used spares  {len(used)}",
                f"in cluster{'s' if len(used_clusters) > 1 else ''} {', '.join(used_clusters)}" if used else "")]
    if edited:
        entries.append(("mark", EDITED_INK, f"edited registers  {len(edited)}", "named below"))
    if links:
        entries.append(("line", LINK_INK, f"connections  {len(links)}", "shared nets, centre to centre"))
    tall = (layout.die[3] - layout.die[1]) > 0.8 * (layout.die[2] - layout.die[0])
    if closeups:
        row = side_by_side(closeups)
        panel = legend(entries, max(230, overview.width - row.shape[1]), column_width=230)
        body = stack([overview.image, side_by_side([row, panel])])
        panel = np.empty((0, body.shape[1], 3), dtype=np.uint8)
    else:
        body = overview.image
        panel = legend(entries, 230 if tall else body.shape[1])
    width = body.shape[1] + (panel.shape[1] if tall and not closeups else 0)
    notes = ["spare cells drawn at least 2 px wide, used spares 4 px and edited registers 6 px"]
    if closeups:
        notes.append("below the map, the white boxes drawn close up")
    if edited:
        notes += wrap([f"edited registers {edited[0]}"] + edited[1:], width - 20)
    if args.used:
        notes.append(f"used spares from {args.used}")
    notes.append(source_note(layout))
    image = compose(f"{layout.design} spare cells and metal edits", body, panel, notes, tall and not closeups)
    write_png(args.out, image)


# Power grid

GRID_INKS = {("M8", "VDD"): (110, 40, 40), ("M8", "VSS"): (35, 55, 115),
             ("M7", "VDD"): (235, 80, 70), ("M7", "VSS"): (80, 140, 245)}
ADDED_INKS = {"M8": (215, 150, 40), "M7": (255, 235, 90)}
SPECIAL_PATH = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")


def grid_wires(path, layers):
    """Straps of the supply nets on the given layers, as (net, layer) and a box in um."""
    say(f"reading {path}")
    units, net, inside, wires = None, None, False, set()
    with open(need(path)) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                found = SPECIAL_PATH.search(stripped)
                if found and found.group(1) in layers:
                    layer, width, x0, y0, x1, y1 = found.groups()
                    half = int(width) // 2
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    wires.add((net, layer, box))
    if units is None or not wires:
        fail(f"no units or no supply straps on {', '.join(layers)} in {path}")
    return {(net, layer, tuple(value / units for value in box)) for net, layer, box in wires}


def grid_picture(args):
    """The supply straps of M7 and M8 in a window, before and after a grid change, with the VDD that it added."""
    if not args.before or not args.window or len(args.window) != 1:
        fail("grid needs --before and one --window")
    window = args.window[0]
    layers = ("M8", "M7")
    before = grid_wires(args.before, layers)
    after = grid_wires(args.def_file, layers)
    scale = (args.width - 20) / (window[2] - window[0])
    panels = []
    for title, wires, mark in (("before", before, set()), ("after", after, {w for w in after - before if w[0] == "VDD"})):
        canvas = Canvas(window, scale, window=window)
        for layer in layers:
            for net in ("VSS", "VDD"):
                chosen = [box for name, kind, box in wires
                          if name == net and kind == layer and (name, kind, box) not in mark
                          and box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]]
                if chosen:
                    canvas.boxes(np.array(chosen), GRID_INKS[(layer, net)])
            added = [box for name, kind, box in mark if kind == layer
                     and box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]]
            if added:
                canvas.boxes(np.array(added), ADDED_INKS[layer])
        canvas.label(window[0] + 1 / scale, window[3] - 1 / scale, title, INK)
        panels.append(canvas.image)
    entries = [("box", GRID_INKS[("M8", "VDD")], "VDD M8", ""), ("box", GRID_INKS[("M8", "VSS")], "VSS M8", ""),
               ("box", GRID_INKS[("M7", "VDD")], "VDD M7", ""), ("box", GRID_INKS[("M7", "VSS")], "VSS M7", ""),
               ("box", ADDED_INKS["M8"], "VDD M8, new", "was VSS"), ("box", ADDED_INKS["M7"], "VDD M7, new", "")]
    notes = [f"window {window[0]:g}, {window[1]:g} to {window[2]:g}, {window[3]:g} um; M9 and the vias are not drawn",
             f"before: {args.before}", f"after: {args.def_file}"]
    image = compose(args.title or "Power grid, M7 and M8", stack(panels), legend(entries, args.width, 145), notes,
                    beside=False)
    write_png(args.out, image)


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF into a PNG.")
    parser.add_argument("mode", choices=("units", "clock", "path", "spares", "grid"))
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+", type=Path, help="cell and block LEFs")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--width", type=int, default=660, help="map width in pixels")
    parser.add_argument("--row-height", type=float, default=0.27,
                        help="cell row height in microns; units draws each row on whole pixels")
    parser.add_argument("--rtl", type=Path, help="units: the level's RTL, for the units' titles")
    parser.add_argument("--north", default="u_in/act_r0", help="units: name prefix of the north registers")
    parser.add_argument("--least-share", type=float, default=0.002,
                        help="units: smaller units are drawn as other")
    parser.add_argument("--clock", nargs="+", default=["clk", "ring_clk"], help="clock: the clock ports")
    parser.add_argument("--bands", type=int, default=1, help="clock: cut a wide die into this many bands")
    parser.add_argument("--leaf-strength", type=float, default=0.25, help="clock: cover of one leaf line")
    parser.add_argument("--report", type=Path, help="path: an OpenSTA report_checks text")
    parser.add_argument("--first", action="store_true", help="path: take the report's first path, not its worst")
    parser.add_argument("--list", type=Path, help="path: names of the path, one a line; written when --report is given")
    parser.add_argument("--used", type=Path, help="spares: names of the used spare cells, one a line")
    parser.add_argument("--edited", type=Path, help="spares: names of the edited registers, one a line")
    parser.add_argument("--window", nargs=4, type=float, action="append", metavar=("X0", "Y0", "X1", "Y1"),
                        help="spares: a box in um drawn close up under the map, may be given more than once; "
                        "grid: the one box drawn")
    parser.add_argument("--close-height", type=int, default=480, help="spares: close-up height in pixels")
    parser.add_argument("--before", type=Path, help="grid: the DEF before the grid change")
    parser.add_argument("--title", help="grid: the picture's title")
    args = parser.parse_args()

    for lef in args.lef:
        need(lef)
    need(args.def_file)
    if args.mode == "path" and not args.report and not args.list:
        fail("path needs --report or --list")
    for extra in (args.rtl, args.report, args.used, args.edited, args.before):
        if extra:
            need(extra)
    {"units": units_picture, "clock": clock_picture, "path": path_picture, "spares": spares_picture,
     "grid": grid_picture}[args.mode](args)


if __name__ == "__main__":
    main()
