#!/usr/bin/env python3
# IR drop per rail of both signed-off levels

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
LEVELS = ("hvx_tile", "bolson_hvx")

# Specification, IR drop split: 3% at 1.25 times the virus power
TOTAL_PCT = 3.0
LOAD_MARGIN = 1.25

NUMBER = r"([-+0-9.eE]+)"


def say(text):
    print(f"ir_rails: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def locked_share(level):
    path = Path("signoff") / f"{level}.limits.toml"
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct under [limits] in {path}: {error}")


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            fail(f"{path} has no {check} check; did sign-off run it?")
    return report


def item(report, check, name, path):
    for entry in report["checks"][check].get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    fail(f"{path} has no {check} item {name}")


def level_figures(level, folder):
    """Worst drop of each rail, supply and power, as the level's sign-off run measured them."""
    if not folder.is_dir():
        fail(f"no sign-off folder {folder}")
    path = folder / "report.json"
    report = read_report(folder)
    if report.get("top") != level:
        fail(f"{path} is a run of {report.get('top')}, not of {level}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail(f"{path} has no power_mw")

    # Sign-off gives each rail's drop in percent of VDD, ground included
    rails = {}
    for rail in RAILS:
        text = item(report, "ir", f"drop/{rail}", path)
        match = re.match(rf"^{NUMBER} % \(at most {NUMBER}\), {NUMBER} mV at (.+)$", text)
        if not match:
            fail(f"unparsed ir item drop/{rail} in {path}: {text!r}")
        rails[rail] = {"pct": float(match.group(1)), "mv": float(match.group(3)), "where": match.group(4)}

    log = folder / "ir" / "VDD.log"
    supply = re.search(rf"^Supply voltage\s*:\s*{NUMBER}\s*V\s*$", read_text(log), re.M)
    if not supply:
        fail(f"no supply voltage in {log}")
    notes = report["checks"]["power"].get("notes", [])
    return {"level": level, "folder": folder, "power_mw": float(power), "supply": float(supply.group(1)),
            "rails": rails, "notes": notes}


def tile_power_in_top(top):
    """The power that the top's run gave each tile, from its power notes."""
    for note in top["notes"]:
        match = re.match(rf"^each hvx_tile counts with the {NUMBER} mW of its own run$", note)
        if match:
            return float(match.group(1))
    fail(f"{top['folder']}/report.json gives no tile power in its power notes: {top['notes']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, type=Path, help="the tile's sign-off folder")
    parser.add_argument("--top", required=True, type=Path, help="the top's sign-off folder")
    args = parser.parse_args()

    # Read both runs
    levels = {"hvx_tile": level_figures("hvx_tile", args.tile), "bolson_hvx": level_figures("bolson_hvx", args.top)}
    tile, top = levels["hvx_tile"], levels["bolson_hvx"]
    for figures in levels.values():
        say(f"{figures['level']}: {figures['folder']}, {figures['power_mw']:.1f} mW at the virus load, "
            f"supply {figures['supply']:.2f} V")

    # Check that the top drew its tiles at the tile run's power
    drawn = tile_power_in_top(top)
    if abs(drawn - tile["power_mw"]) > 0.01:
        fail(f"the top's run draws each tile at {drawn:.2f} mW, the tile's run measured {tile['power_mw']:.2f} mW; "
             "sign the top off again with this tile run")
    say(f"the top draws each tile at {drawn:.2f} mW, as the tile's run measured")

    # Print each rail against its level's share
    # Sign-off judges each level's rails itself; only their sum is judged here.
    misses = []
    for level, figures in levels.items():
        share = locked_share(level)
        for rail in RAILS:
            drop = figures["rails"][rail]
            say(f"{level} {rail}: {drop['mv']:.2f} mV, {drop['pct']:.3f}% at {drop['where']}, "
                f"share {share:g}%, margin {share - drop['pct']:+.3f}%")

    # Add both levels at the margin load
    for rail in RAILS:
        total = tile["rails"][rail]["pct"] + top["rails"][rail]["pct"]
        scaled = LOAD_MARGIN * total
        say(f"both levels {rail}: {total:.3f}%, {scaled:.3f}% at {LOAD_MARGIN:g} times the virus power, "
            f"limit {TOTAL_PCT:g}%, margin {TOTAL_PCT - scaled:+.3f}%")
        if scaled > TOTAL_PCT:
            misses.append(f"both levels {rail} {scaled:.3f}% over {TOTAL_PCT:g}%")

    if misses:
        fail("; ".join(misses))
    say(f"PASS: both levels within {TOTAL_PCT:g}% "
        f"at {LOAD_MARGIN:g} times the virus power")


if __name__ == "__main__":
    main()
