# SLVT share of a level's cells

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
# Taps, fill and decap carry no logic, so they are counted apart and left out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def say(text):
    print(f"vt_share: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    fail(f"cannot read this component of {path}: {line.strip()}")
                masters.append(words[2])
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def verilog_masters(path):
    # Take every statement that opens with a master name, an instance name and a bracket
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}
    with open(path) as handle:
        text = handle.read()
    masters = [match.group(1) for match in map(instance.match, text.splitlines())
               if match and match.group(1) not in keywords]

    # Refuse a netlist with hierarchy, whose modules would each count once
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    nested = sorted(modules.intersection(masters))
    if nested:
        fail(f"{path} instantiates its own modules ({', '.join(nested[:3])}): give a flat netlist or the DEF")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or Verilog netlist of one level")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = def_masters(args.layout) if args.layout.endswith(".def") else verilog_masters(args.layout)
    except OSError as error:
        fail(str(error))
    say(f"{len(masters)} instances in {args.layout}")

    # Count the cells of each flavour
    counts = Counter()
    physical = 0
    others = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"no cells of the kit in {args.layout}")
    for flavour in FLAVOURS.values():
        say(f"{flavour:5s} {counts[flavour]:8d}  {100.0 * counts[flavour] / total:5.1f}%")
    say(f"{physical} taps, fill and decap cells left out")
    for master, count in sorted(others.items()):
        say(f"{count} instances of {master} left out, not a cell of the kit")

    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        fail(f"SLVT share {share:.1f}% of {total} cells is over the limit of {args.limit:g}%")
    say(f"PASS: SLVT share {share:.1f}% of {total} cells, limit {args.limit:g}%")


if __name__ == "__main__":
    main()
