# Static IR drop of a level's grid at the virus power

import argparse
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
NUMBER = r"([-+0-9.eE]+)"


def say(text):
    print(f"ir_report: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def tile_summary(path):
    """Power and worst drop of each rail from the tile's own summary."""
    text = read(path)
    power = re.search(rf"^power {NUMBER} mW over", text, re.M)
    if not power:
        fail(f"no power line in {path}")
    drops = {}
    for rail in RAILS:
        match = re.search(rf"^{rail} worst drop {NUMBER} mV, {NUMBER}% of {NUMBER} V$", text, re.M)
        if not match:
            fail(f"no worst drop of {rail} in {path}")
        drops[rail] = (float(match.group(1)), float(match.group(3)))
    return float(power.group(1)), drops


def grid_reports(folder):
    """Power and worst drop of each rail from the grid analysis report of each rail."""
    power = None
    supply = None
    worst = {}
    for rail in RAILS:
        path = folder / f"{rail}.rpt"
        text = read(path)
        fields = {}
        for name in ("Total power", "Supply voltage", "Worstcase IR drop"):
            match = re.search(rf"^{name}\s*:\s*{NUMBER}\s*(W|V)\s*$", text, re.M)
            if not match:
                fail(f"no '{name}' in {path}")
            fields[name] = float(match.group(1))
        worst[rail] = fields["Worstcase IR drop"] * 1e3
        power = fields["Total power"] * 1e3
        # The ground rail reports a supply of 0 V, so every rail's share counts from VDD's
        if rail == "VDD":
            supply = fields["Supply voltage"]
    if not supply:
        fail(f"no supply voltage of VDD in {folder}")
    return power, {rail: (worst[rail], supply) for rail in RAILS}


def locked_limit(level):
    path = Path("signoff") / f"{level}.limits.toml"
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct under [limits] in {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("hvx_tile", "bolson_hvx"))
    parser.add_argument("--reports", required=True, type=Path, help="the level's ir folder of the flow")
    parser.add_argument("--limit", type=float, help="largest drop in percent, in place of the level's locked one")
    args = parser.parse_args()

    limit = args.limit if args.limit is not None else locked_limit(args.level)
    if not args.reports.is_dir():
        fail(f"no IR reports in {args.reports}")

    # Read the level's report
    # The tile's flow writes one summary, the top's the analysis of each rail.
    if args.level == "hvx_tile":
        power, drops = tile_summary(args.reports / "ir.rpt")
    else:
        power, drops = grid_reports(args.reports)
    say(f"{args.level}: {args.reports}, {power:.1f} mW drawn in the analysis")

    # Compare each rail with the level's share
    misses = []
    for rail, (drop_mv, supply) in drops.items():
        percent = 100.0 * drop_mv / (1e3 * supply)
        say(f"{args.level} {rail}: worst drop {drop_mv:.2f} mV, {percent:.2f}% of {supply:.2f} V, "
            f"limit {limit:g}%, margin {limit - percent:+.2f}%")
        if percent > limit:
            misses.append(f"{rail} {percent:.2f}%")
    if misses:
        fail(f"{args.level} drops {', '.join(misses)}, over its {limit:g}%")
    say(f"PASS: {args.level} within {limit:g}% on {' and '.join(RAILS)}")


if __name__ == "__main__":
    main()
