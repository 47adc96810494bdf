#!/usr/bin/env python3
# Tile test case generator

import argparse
import random
import re
import sys
from pathlib import Path

import hvx_model as model

SLOTS = model.SLOTS
SEED = 0x48565831
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FILES = {"a": "tile_cases_a.hex", "b": "tile_cases_b.hex"}
RECORDS = {"a": 288, "b": 64}

EDGE_WORDS = {2: 0x7FFFFFFF, 3: 0x80000000, 4: 0xFFFFFFFF, 5: 0x00000001,
              6: 0x0000001F, 7: 0x00000020}
EDGES = [0x00000000, 0x00000001, 0x0000001F, 0x00000020, 0x7FFFFFFE, 0x7FFFFFFF,
         0x80000000, 0x80000001, 0xFFFFFFFE, 0xFFFFFFFF]

HV_DIGITS = model.HV_BITS // 4
ACT_DIGITS = SLOTS * model.ACT_BITS // 4
WIDTHS = [HV_DIGITS, ACT_DIGITS, HV_DIGITS, 4]
ALWAYS = model.PRED_ALWAYS


# Record building

class CaseSet:
    def __init__(self, name, rng, disabled_slot=None):
        self.name = name
        self.rng = rng
        self.enabled = [s for s in range(SLOTS) if s != disabled_slot]
        self.disabled_slot = disabled_slot
        self.tile = model.Tile(SLOTS)
        config = [rng.getrandbits(32) for _ in range(model.CFG_WORDS)]
        enables = sum(1 << s for s in self.enabled)
        config[0] = (config[0] & ~((1 << SLOTS) - 1)) | enables
        for word, value in EDGE_WORDS.items():
            config[word] = value
        self.tile.config = config
        self.records = []

    def add(self, label, vector, words):
        output, flags = self.tile.apply(vector, words)
        self.records.append((label, vector, model.pack_actions(words), output, flags))

    def vector(self, fixed=None):
        data = bytearray(self.rng.randbytes(model.BYTES))
        for index, value in (fixed or {}).items():
            data[index] = value
        return model.from_bytes(data)

    def slot(self, count):
        return self.enabled[count % len(self.enabled)]

    def random_action(self, wide=False):
        rng = self.rng
        operation = rng.randrange(32) if wide or rng.random() < 0.15 else rng.randrange(1, 26)
        dest = rng.randrange(128) if wide or rng.random() < 0.2 else rng.randrange(72)
        selects = lambda: tuple(rng.randrange(128) if rng.random() < 0.1 else rng.randrange(72)
                                for _ in range(4))
        choice = rng.random()
        if choice < 0.5:
            pred = ALWAYS | rng.getrandbits(5)
        else:
            pred = model.pred_true_when(rng.randrange(16), choice < 0.75)
        return model.encode_action(operation, selects(), selects(), dest=dest,
                                   mask=rng.getrandbits(4), pred=pred,
                                   immediate=rng.random() < 0.3)


def place(vector, positions, value):
    data = model.to_bytes(vector)
    for j, position in enumerate(positions):
        data[position] = (value >> (24 - 8 * j)) & 0xFF
    return model.from_bytes(data)


def opcode_records(cases):
    rng = cases.rng
    count = 0
    for immediate in (False, True):
        for code in range(32):
            edge = rng.random() < 0.5
            positions = rng.sample(range(model.HEADER_BYTES), 8)
            a_sel, b_sel = positions[:4], positions[4:]
            vector = cases.vector()
            if edge:
                vector = place(vector, a_sel, rng.choice(EDGES))
                vector = place(vector, b_sel, rng.choice(EDGES))
            if immediate:
                word = rng.choice(list(EDGE_WORDS)) if edge else rng.randrange(1, 32)
                b_sel = [rng.getrandbits(2) << 5 | word] + b_sel[1:]
            compare = code in model.COMPARE_OPS
            dest = rng.randrange(128) if compare else rng.randrange(65)
            words = [0] * SLOTS
            words[cases.slot(count)] = model.encode_action(
                code, a_sel, b_sel, dest=dest, mask=0xF, pred=ALWAYS, immediate=immediate)
            form = "immediate" if immediate else "register"
            name = model.OPCODE_NAMES.get(code, f"reserved {code}")
            cases.add(f"{name} {form}{' edge' if edge else ''}", vector, words)
            count += 1


CORNERS = {
    "ADDSU": [(0xFFFFFFF0, 0x00000020), (0x00000001, 0xFFFFFFFF), (0x7FFFFFFF, 0x80000000)],
    "SUBSU": [(0x00000001, 0x00000002), (0x00000000, 0xFFFFFFFF), (0x80000000, 0x80000000)],
    "ADDSS": [(0x7FFFFFFF, 0x00000001), (0x80000000, 0xFFFFFFFF), (0x7FFFFFFF, 0x80000000)],
    "SUBSS": [(0x80000000, 0x00000001), (0x7FFFFFFF, 0xFFFFFFFF), (0x00000000, 0x80000000)],
    "SHL": [(0x80000001, 0x00000020), (0x80000001, 0x0000001F)],
    "SHR": [(0x80000001, 0x00000020), (0x80000001, 0x0000001F)],
    "SAR": [(0x80000001, 0x00000020), (0x80000001, 0x0000001F)],
    "ROL": [(0x80000001, 0x00000020), (0x80000001, 0x0000001F)],
    "MINU": [(0x80000000, 0x00000001)], "MAXU": [(0x80000000, 0x00000001)],
    "MINS": [(0x80000000, 0x00000001)], "MAXS": [(0x80000000, 0x00000001)],
}
for name in ("EQ", "NE", "LTU", "LEU", "LTS", "LES"):
    CORNERS[name] = [(0x80000000, 0x80000000), (0xFFFFFFFF, 0x00000001),
                     (0x00000001, 0xFFFFFFFF)]


def corner_records(cases):
    rng = cases.rng
    immediates = {value: word for word, value in EDGE_WORDS.items()}
    count = 0
    for name, pairs in CORNERS.items():
        for a, b in pairs:
            for immediate in (False, True):
                if immediate and b not in immediates:
                    continue
                positions = rng.sample(range(model.HEADER_BYTES), 8)
                a_sel, b_sel = positions[:4], positions[4:]
                vector = place(place(cases.vector(), a_sel, a), b_sel, b)
                if immediate:
                    b_sel = [immediates[b]] + b_sel[1:]
                compare = model.OPCODES[name] in model.COMPARE_OPS
                words = [0] * SLOTS
                words[cases.slot(count)] = model.encode_action(
                    name, a_sel, b_sel, dest=rng.randrange(128 if compare else 65),
                    immediate=immediate)
                form = "immediate" if immediate else "register"
                cases.add(f"{name} {form} {a:08x} {b:08x}", vector, words)
                count += 1


def predicate_records(cases):
    rng = cases.rng
    for index in range(16):
        for value in (0, 1):
            pred_bits = rng.getrandbits(16) & ~(1 << index) | (value << index)
            vector = cases.vector({66: pred_bits >> 8, 67: pred_bits & 0xFF})
            preds = [model.pred_true_when(index), model.pred_true_when(index, True),
                     ALWAYS | rng.getrandbits(5),
                     model.pred_true_when((index + 5) % 16, rng.random() < 0.5),
                     model.pred_true_when((index + 9) % 16)]
            words = [model.encode_action("MOV", b_sel=tuple(rng.sample(range(64), 4)),
                                         dest=8 * slot, pred=preds[slot])
                     for slot in range(SLOTS)]
            cases.add(f"predicate p{index} = {value}", vector, words)


def select_records(cases):
    rng = cases.rng
    sets = [((71, 72, 127, 0), (127, 71, 72, 70)), ((72, 72, 72, 72), (71, 71, 71, 71)),
            ((127, 127, 71, 72), (72, 127, 127, 71)), ((71, 71, 71, 71), (127, 72, 100, 71))]
    for number, (a_sel, b_sel) in enumerate(sets):
        for operation in ("OR", "ADD"):
            words = [0] * SLOTS
            words[cases.slot(number)] = model.encode_action(operation, a_sel, b_sel,
                                                            dest=rng.randrange(60))
            cases.add(f"selects {operation} {a_sel} {b_sel}", cases.vector(), words)


def offset_records(cases):
    rng = cases.rng
    for number, dest in enumerate([64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 88, 100, 127]):
        for mask in (0xF, rng.randrange(1, 15)):
            words = [0] * SLOTS
            words[cases.slot(number)] = model.encode_action(
                "MOV", b_sel=tuple(rng.sample(range(64), 4)), dest=dest, mask=mask)
            cases.add(f"offset {dest} mask {mask:x}", cases.vector(), words)
    for dest in (72, 100, 127):
        words = [0] * SLOTS
        words[cases.slot(dest)] = model.encode_action("EQ", dest=dest, mask=0)
        cases.add(f"compare offset {dest}", cases.vector(), words)


def byte_collision_records(cases, count):
    rng = cases.rng
    for number in range(count):
        target = [10, 66, 67, 68, 71, rng.randrange(72)][number % 6]
        words = []
        for slot in range(SLOTS):
            j = rng.randrange(4) if target >= 3 else rng.randrange(target + 1)
            dest = target - j
            mask = (1 << j) | rng.getrandbits(4)
            pred = ALWAYS if number % 3 else model.pred_true_when(rng.randrange(16))
            words.append(model.encode_action(
                rng.choice(["MOV", "ADD", "XOR", "SUB", "OR"]),
                tuple(rng.sample(range(72), 4)), tuple(rng.sample(range(72), 4)),
                dest=dest, mask=mask, pred=pred))
        cases.add(f"byte collision on {target}", cases.vector(), words)


def pred_collision_records(cases, count):
    rng = cases.rng
    for number in range(count):
        bit = rng.randrange(16)
        byte = 67 - bit // 8
        words = []
        kinds = ["compare"] * SLOTS
        if number % 4 == 1:
            kinds[cases.enabled[-1]] = "byte"
        elif number % 4 == 2:
            kinds[cases.enabled[0]] = "byte"
        elif number % 4 == 3:
            kinds[rng.randrange(SLOTS)] = "byte"
        for kind in kinds:
            if kind == "compare":
                dest = bit + 16 * rng.randrange(8)
                words.append(model.encode_action(
                    rng.choice(list(model.COMPARE_OPS)), tuple(rng.sample(range(72), 4)),
                    tuple(rng.sample(range(72), 4)), dest=dest, mask=rng.getrandbits(4)))
            else:
                j = rng.randrange(4)
                words.append(model.encode_action(
                    rng.choice(["MOV", "XOR", "ANDN"]), tuple(rng.sample(range(72), 4)),
                    tuple(rng.sample(range(72), 4)), dest=byte - j,
                    mask=(1 << j) | rng.getrandbits(4)))
        cases.add(f"predicate collision on p{bit} {' '.join(kinds)}", cases.vector(), words)


def flag_byte_records(cases):
    rng = cases.rng
    for number, (dest, mask) in enumerate([(68, 1), (67, 2), (66, 4), (65, 8), (68, 0xF),
                                           (65, 0xF), (68, 1), (67, 2)]):
        start = [0xFC, 0x00, 0xFF, 0x03][number % 4]
        operation = ["MOV", "XOR", "AND", "OR"][number % 4]
        words = [0] * SLOTS
        words[cases.slot(number)] = model.encode_action(
            operation, tuple(rng.sample(range(72), 4)), tuple(rng.sample(range(72), 4)),
            dest=dest, mask=mask)
        cases.add(f"byte 68 {operation} from {dest} mask {mask:x}",
                  cases.vector({68: start}), words)


def immediate_word_records(cases):
    rng = cases.rng
    for number, word in enumerate([0, 1, 31] * 4):
        operation = ["MOV", "ADD", "XOR", "EQ"][number // 3]
        b_sel = (rng.getrandbits(2) << 5 | word, rng.randrange(128), rng.randrange(128),
                 rng.randrange(128))
        words = [0] * SLOTS
        words[cases.slot(number)] = model.encode_action(
            operation, tuple(rng.sample(range(72), 4)), b_sel, dest=rng.randrange(65),
            immediate=True)
        cases.add(f"immediate word {word} {operation}", cases.vector(), words)


def disabled_slot_records(cases, count):
    rng = cases.rng
    for number in range(count):
        words = [cases.random_action() for _ in range(SLOTS)]
        target = rng.randrange(64)
        words[cases.disabled_slot] = model.encode_action(
            "MOV", b_sel=tuple(rng.sample(range(72), 4)), dest=target, pred=ALWAYS)
        other = cases.enabled[number % len(cases.enabled)]
        words[other] = model.encode_action(
            "XOR", tuple(rng.sample(range(72), 4)), tuple(rng.sample(range(72), 4)),
            dest=target, pred=ALWAYS)
        cases.add(f"disabled slot {cases.disabled_slot} over slot {other}",
                  cases.vector(), words)


def random_records(cases, total):
    while len(cases.records) < total:
        wide = len(cases.records) % 4 == 0
        words = [cases.random_action(wide) for _ in range(SLOTS)]
        cases.add("random", cases.vector(), words)


def build(name):
    rng = random.Random(f"{SEED}-{name}")
    if name == "a":
        cases = CaseSet(name, rng)
        opcode_records(cases)
        corner_records(cases)
        predicate_records(cases)
        select_records(cases)
        offset_records(cases)
        byte_collision_records(cases, 12)
        pred_collision_records(cases, 12)
        flag_byte_records(cases)
        immediate_word_records(cases)
    else:
        cases = CaseSet(name, rng, disabled_slot=SLOTS - 1)
        disabled_slot_records(cases, 12)
        byte_collision_records(cases, 12)
        pred_collision_records(cases, 8)
        immediate_word_records(cases)
    random_records(cases, RECORDS[name])
    return cases


# Coverage

def corner_bins(operation, a, b, result):
    name = model.OPCODE_NAMES.get(operation)
    sa, sb = model.to_signed(a), model.to_signed(b)
    corners = []
    if name == "ADDSU" and a + b > 0xFFFFFFFF or name == "SUBSU" and a < b:
        corners.append(f"{name} saturates")
    if name in ("ADDSS", "SUBSS"):
        total = sa + sb if name == "ADDSS" else sa - sb
        if total > 0x7FFFFFFF:
            corners.append(f"{name} saturates high")
        if total < -0x80000000:
            corners.append(f"{name} saturates low")
    if name in ("SHL", "SHR", "SAR", "ROL") and b & 0x1F in (0, 31):
        corners.append(f"{name} by {b & 0x1F}")
    if operation in model.COMPARE_OPS:
        corners.append(f"{name} {'true' if result else 'false'}")
    if name in ("MINU", "MAXU", "MINS", "MAXS") and (a < b) != (sa < sb):
        corners.append(f"{name} signs differ")
    return corners


def coverage(config, records):
    tile = model.Tile(SLOTS)
    tile.config = list(config)
    enabled = [s for s in range(SLOTS) if config[0] >> s & 1]
    bins = {}

    def hit(name):
        bins[name] = bins.get(name, 0) + 1

    for vector, act_in, *_ in records:
        results = tile.evaluate(vector, act_in)
        byte_writers = {}
        bit_writers = {}
        for r in results:
            action = r.action
            if r.enabled and r.result is not None:
                if action.pred >> 5 & 1:
                    hit("predicate always")
                else:
                    kind = "invert" if action.pred >> 4 & 1 else "direct"
                    hit(f"predicate {kind} {'true' if r.predicate else 'false'}")
            if not r.enabled and r.predicate and action.operation in model.WRITE_OPS:
                hit("disabled slot with true predicate")
            if not r.acting:
                continue
            hit(f"op {action.operation} {'immediate' if action.immediate else 'register'}")
            for corner in corner_bins(action.operation, r.a, r.b, r.result):
                hit(corner)
            if action.immediate:
                hit(f"immediate word {action.b_sel[0] & 0x1F}")
            used = [action.a_sel] + ([] if action.immediate else [action.b_sel])
            for select in (71, 72, 127):
                if any(select in sels for sels in used) and r.result is not None:
                    hit(f"select {select}")
            if action.operation in model.WRITE_OPS and action.mask:
                hit(f"offset {action.dest}" if action.dest < 72 else "offset past 71")
            if action.operation in model.COMPARE_OPS and action.dest >= 72:
                hit("compare offset past 71")
            for byte, (bits, _) in r.writes.items():
                if byte == 68:
                    hit("byte 68 written")
                byte_writers.setdefault(byte, []).append(r.slot)
                for bit in range(8):
                    if bits >> bit & 1 and byte in (66, 67):
                        kind = "compare" if action.operation in model.COMPARE_OPS else "byte"
                        bit_writers.setdefault((byte, bit), []).append((r.slot, kind))
        for writers in byte_writers.values():
            if len(writers) >= 2:
                hit("byte collision")
            if len(writers) == len(enabled) >= 2:
                hit("byte collision of every enabled slot")
        for writers in bit_writers.values():
            kinds = {kind for _, kind in writers}
            if [kind for _, kind in writers].count("compare") >= 2:
                hit("predicate collision of compares")
            if kinds == {"compare", "byte"}:
                hit(f"predicate collision won by {max(writers)[1]}")
    return bins


def coverage_goals(name):
    if name == "b":
        goals = ["disabled slot with true predicate", "immediate word 0", "immediate word 1",
                 "immediate word 31"]
        # Skip collisions with SLOTS = 2, where set b has one enabled slot
        if SLOTS > 2:
            goals += ["byte collision", "byte collision of every enabled slot",
                      "predicate collision of compares", "predicate collision won by byte",
                      "predicate collision won by compare"]
        return goals
    goals = [f"op {code} {form}" for code in range(32) for form in ("register", "immediate")]
    goals += ["ADDSU saturates", "SUBSU saturates"]
    goals += [f"{name} saturates {side}" for name in ("ADDSS", "SUBSS") for side in ("high", "low")]
    goals += [f"{name} by {amount}" for name in ("SHL", "SHR", "SAR", "ROL") for amount in (0, 31)]
    goals += [f"{name} {value}" for name in ("EQ", "NE", "LTU", "LEU", "LTS", "LES")
              for value in ("true", "false")]
    goals += [f"{name} signs differ" for name in ("MINU", "MAXU", "MINS", "MAXS")]
    goals += ["predicate always"] + [f"predicate {kind} {value}"
                                     for kind in ("direct", "invert")
                                     for value in ("true", "false")]
    goals += [f"select {s}" for s in (71, 72, 127)]
    goals += [f"offset {d}" for d in (68, 69, 70, 71)] + ["offset past 71",
                                                         "compare offset past 71"]
    goals += ["byte collision of every enabled slot", "predicate collision of compares",
              "predicate collision won by byte", "predicate collision won by compare",
              "byte 68 written", "immediate word 0", "immediate word 1", "immediate word 31"]
    return goals


def missing_coverage(name, config, records):
    bins = coverage(config, records)
    return [goal for goal in coverage_goals(name) if not bins.get(goal)]


# File format

def render(cases):
    enables = cases.tile.config[0] & ((1 << SLOTS) - 1)
    lines = [
        f"// Generated by model/gen_cases.py with seed {SEED:#x} for SLOTS = {SLOTS}.",
        "// Do not edit. Change the generator and run it again.",
        f"// Configuration set {cases.name}, slot enables {enables:#x}.",
        "// Entry 0 is the record count, entries 1 to 32 are configuration words 0 to 31,",
        "// then each record is hv_in_data, act_in, expected hv_out_data, expected flag_out.",
        format(len(cases.records), "08x"),
    ]
    lines += [format(word, "08x") for word in cases.tile.config]
    for number, (label, vector, act_in, output, flags) in enumerate(cases.records):
        lines.append(f"// record {number}: {label}")
        for value, digits in zip((vector, act_in, output, flags), WIDTHS):
            lines.append(format(value, f"0{digits}x"))
    return "\n".join(lines) + "\n"


def read_cases(path):
    """Parse a case file strictly and return (config, records)."""
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("//"):
            continue
        # Take bare digits only, because int() also accepts 0x, signs and spaces
        if not re.fullmatch(r"[0-9a-fA-F]+", text):
            raise ValueError(f"{path}:{number}: not a hexadecimal entry: '{line}'")
        entries.append((int(text, 16), len(text)))
    if not entries:
        raise ValueError(f"{path}: no entries")
    count = entries[0][0]
    if len(entries) != 1 + model.CFG_WORDS + 4 * count:
        raise ValueError(f"{path}: {len(entries)} entries for {count} records")
    config = [value for value, _ in entries[1:1 + model.CFG_WORDS]]
    if any(value >> 32 for value in config):
        raise ValueError(f"{path}: configuration word wider than 32 bits")
    records = []
    body = entries[1 + model.CFG_WORDS:]
    for number in range(count):
        fields = body[4 * number:4 * number + 4]
        for (value, digits), width in zip(fields, WIDTHS):
            if digits != width or value >> (4 * width):
                raise ValueError(f"{path}: record {number} has an entry of {digits} digits, "
                                 f"expected {width}")
        records.append(tuple(value for value, _ in fields))
    return config, records


def check_file(name, path):
    problems = []
    try:
        config, records = read_cases(path)
    except (OSError, ValueError) as error:
        return [str(error)]
    tile = model.Tile(SLOTS)
    tile.config = config
    for number, (vector, act_in, expected, flags) in enumerate(records):
        output, out_flags = tile.apply(vector, act_in)
        if (output, out_flags) != (expected, flags):
            problems.append(f"{path}: record {number} does not match the model")
    problems += [f"{path}: no record covers '{goal}'"
                 for goal in missing_coverage(name, config, records)]
    if Path(path).read_text() != render(build(name)):
        problems.append(f"{path}: differs from what the generator writes")
    return problems


def write_all(out_dir=CASES_DIR):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    paths = []
    for name, file_name in FILES.items():
        cases = build(name)
        missing = missing_coverage(name, cases.tile.config,
                                   [record[1:] for record in cases.records])
        if missing:
            raise RuntimeError(f"set {name} misses coverage: {', '.join(missing)}")
        path = out_dir / file_name
        path.write_text(render(cases))
        print(f"wrote {path} with {len(cases.records)} records")
        paths.append(path)
    return paths


def check_all(out_dir=CASES_DIR):
    problems = []
    for name, file_name in FILES.items():
        path = Path(out_dir) / file_name
        found = check_file(name, path)
        print(f"checked {path}: {'ok' if not found else f'{len(found)} problems'}")
        problems += found
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write or check the tile case files.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="check the files in --out instead of writing them")
    args = parser.parse_args()
    if not args.check:
        write_all(args.out)
    problems = check_all(args.out)
    for problem in problems:
        print(problem, file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
