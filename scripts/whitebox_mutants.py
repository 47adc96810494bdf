#!/usr/bin/env python3
# Clock gate mutants against the white-box checks

import argparse
import copy
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

FIELDS = ("name", "survivor", "file", "line", "mutated")
MISMATCH = re.compile(r"^BENCH FAIL \S.* field .* expected .* actual ")
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def say(text):
    print(f"whitebox_mutants: {text}", flush=True)


def line_count(count):
    return f"{count} line{'' if count == 1 else 's'}"


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_mutations(path):
    if not os.path.isfile(path):
        stop(f"missing mutation list {path}")
    mutations = []
    block = {}
    with open(path) as handle:
        lines = handle.read().splitlines() + [""]
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if text.startswith("#"):
            continue
        if not text:
            if block:
                mutations.append(block)
            block = {}
            continue
        key, _, value = text.partition(" ")
        if key not in FIELDS or not value.strip():
            stop(f"{path}:{number}: expected one of {', '.join(FIELDS)} and a value")
        if key in block:
            stop(f"{path}:{number}: {key} given twice in one mutation")
        block[key] = value.strip()

    # Check every block
    names = set()
    for mutation in mutations:
        missing = [field for field in FIELDS if field not in mutation]
        if missing:
            stop(f"mutation {mutation.get('name', '?')} lacks {', '.join(missing)}")
        if mutation["line"] == mutation["mutated"]:
            stop(f"mutation {mutation['name']} leaves its line as it is")
        if mutation["name"] in names or mutation["name"] == "control":
            stop(f"mutation name {mutation['name']} used twice or reserved")
        names.add(mutation["name"])
    if not mutations:
        stop(f"no mutations in {path}")
    return mutations


def read_design(path):
    if not os.path.isfile(path):
        stop(f"missing design file {path}")
    with open(path) as handle:
        return json.load(handle)


def source_lists(design):
    bench = design.get("bench", {})
    return [design.get("files", []), design.get("inc", []), bench.get("files", []), bench.get("inc", [])]


def count_instances(path, line):
    with open(path) as handle:
        return sum(1 for text in handle.read().splitlines() if text.strip() == line)


def apply_mutation(path, mutation):
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    changed = 0
    for index, text in enumerate(lines):
        if text.strip() == mutation["line"]:
            indent = text[: len(text) - len(text.lstrip())]
            ending = text[len(text.rstrip("\r\n")):]
            lines[index] = indent + mutation["mutated"] + ending
            changed += 1
    with open(path, "w") as handle:
        handle.writelines(lines)
    return changed


def prepare(folder, sources, root, designs):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    copy_root = os.path.join(folder, "src")

    # Copy the listed sources under one root
    for source in sources:
        target = os.path.join(copy_root, os.path.relpath(source, root))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    # Point design files at the copy
    written = []
    for path, design in designs:
        moved = copy.deepcopy(design)
        for entries in source_lists(moved):
            entries[:] = [os.path.join(copy_root, os.path.relpath(os.path.join(REPO, entry), root)) for entry in entries]
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as handle:
            json.dump(moved, handle, indent=2)
            handle.write("\n")
        written.append(target)
    return copy_root, written


def run_whitebox(folder, tile_design, top_design, timeout):
    whitebox_out = os.path.join(folder, "whitebox")
    command = [os.environ.get("MAKE", "make"), "--no-print-directory", "whitebox",
               f"WHITEBOX_TILE_DESIGN={tile_design}", f"WHITEBOX_TOP_DESIGN={top_design}",
               f"WHITEBOX_OUT={whitebox_out}"]
    make_log = os.path.join(folder, "make.log")
    start = time.time()

    # Run in a group of its own, so a time-out ends every simulator it started
    with open(make_log, "w") as log:
        process = subprocess.Popen(command, cwd=REPO, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.time() - start
    with open(make_log) as handle:
        output = handle.read().splitlines()
    return status, seconds, whitebox_out, output


def judge(status, whitebox_out, output):
    if status is None:
        return "timed out", None
    logs = []
    if os.path.isdir(whitebox_out):
        logs = [os.path.join(whitebox_out, name) for name in os.listdir(whitebox_out) if name.endswith(".log")]
    if status == 0:
        return ("passed", None) if logs else ("did not run", "no simulation logs")

    # Read the log of the run that stopped whitebox, which is the newest
    if logs:
        log = max(logs, key=os.path.getmtime)
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
        mismatch = next((text for text in lines if MISMATCH.match(text)), None)
        if mismatch:
            return "caught", mismatch
        other = next((text for text in lines if text.startswith("BENCH FAIL")), None)
        if other:
            return "failed without a mismatch", other
        error = next((text for text in lines if re.search(r"\b(error|fatal)\b", text, re.IGNORECASE)), None)
        if error:
            return "did not run", error
    last = next((text for text in reversed(output) if text.strip()), "no output")
    return "did not run", last


def main():
    parser = argparse.ArgumentParser(description="Run the white-box clock gate checks on mutated copies of the RTL.")
    parser.add_argument("--tile-design", required=True)
    parser.add_argument("--top-design", required=True)
    parser.add_argument("--mutations", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cpus", type=int, default=4, help="CPUs that the simulations may use")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each whitebox run")
    args = parser.parse_args()

    mutations = read_mutations(args.mutations)
    designs = [(path, read_design(path)) for path in (args.tile_design, args.top_design)]

    # Collect the listed sources
    sources = []
    rtl = []
    for path, design in designs:
        lists = source_lists(design)
        if not lists[0] or not lists[2]:
            stop(f"{path} lists no RTL or no bench files")
        for entries in lists:
            for entry in entries:
                entry = os.path.normpath(os.path.join(REPO, entry))
                if not os.path.exists(entry):
                    stop(f"{path} lists {entry}, which is missing")
                if entry not in sources:
                    sources.append(entry)
        rtl += [os.path.normpath(os.path.join(REPO, entry)) for entry in lists[0]]
    root = os.path.commonpath(sources)
    if os.path.isfile(root):
        root = os.path.dirname(root)
    say(f"{len(sources)} sources under {os.path.relpath(root, REPO)}, {len(mutations)} mutations from {args.mutations}")

    # Check that every mutation applies before any simulation
    for mutation in mutations:
        source = os.path.normpath(os.path.join(root, mutation["file"]))
        if source not in rtl:
            stop(f"mutation {mutation['name']}: {mutation['file']} is not RTL that the design files list")
        mutation["instances"] = count_instances(source, mutation["line"])
        if mutation["instances"] == 0:
            stop(f"mutation {mutation['name']}: line '{mutation['line']}' not found in {mutation['file']}")
        say(f"mutation {mutation['name']} ({mutation['survivor']}) applies to "
            f"{line_count(mutation['instances'])} of {mutation['file']}")

    # Pin the simulations to a few CPUs
    # The simulator starts a thread for every CPU that it may use, and the machine is shared.
    allowed = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, allowed[: max(1, args.cpus)])
    say(f"simulating on CPUs {','.join(str(cpu) for cpu in sorted(os.sched_getaffinity(0)))}")

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    results = []

    # Run the unmutated copy first
    folder = os.path.join(out, "control")
    _, (tile_design, top_design) = prepare(folder, sources, root, designs)
    say("control: whitebox on the unmutated copy")
    status, seconds, whitebox_out, output = run_whitebox(folder, tile_design, top_design, args.timeout)
    verdict, detail = judge(status, whitebox_out, output)
    verdict = "failed with a mismatch" if verdict == "caught" else verdict
    say(f"control: {verdict} in {seconds:.0f} s{': ' + detail if detail else ''}")
    results.append(("control", "", 0, verdict, detail or ""))
    if verdict != "passed":
        for text in output[-20:]:
            print(f"  {text}", flush=True)
        write_summary(out, results)
        stop("the unmutated copy does not pass, so no mutant can be judged")

    # Run each mutant on its own copy
    for mutation in mutations:
        name = mutation["name"]
        folder = os.path.join(out, name)
        copy_root, (tile_design, top_design) = prepare(folder, sources, root, designs)
        changed = apply_mutation(os.path.join(copy_root, mutation["file"]), mutation)
        if changed != mutation["instances"]:
            stop(f"mutation {name}: changed {changed} lines of the copy, expected {mutation['instances']}")
        say(f"{name}: whitebox with '{mutation['mutated']}' on {line_count(changed)} of {mutation['file']}")
        status, seconds, whitebox_out, output = run_whitebox(folder, tile_design, top_design, args.timeout)
        verdict, detail = judge(status, whitebox_out, output)
        verdict = "survived" if verdict == "passed" else verdict
        say(f"{name}: {verdict} in {seconds:.0f} s{': ' + detail if detail else ''}")
        if verdict not in ("caught", "survived"):
            for text in output[-20:]:
                print(f"  {text}", flush=True)
        results.append((name, mutation["survivor"], changed, verdict, detail or ""))

    write_summary(out, results)
    missed = [result for result in results[1:] if result[3] != "caught"]
    caught = len(results) - 1 - len(missed)
    say(f"{caught} of {len(mutations)} mutants caught, control passed")
    if missed:
        stop(f"not caught: {', '.join(f'{result[0]} ({result[3]})' for result in missed)}")
    say("PASS")


def write_summary(out, results):
    path = os.path.join(out, "summary.tsv")
    with open(path, "w") as handle:
        handle.write("mutation\tsurvivor\tlines\tverdict\tfirst mismatch\n")
        for result in results:
            handle.write("\t".join(str(field) for field in result) + "\n")
    say(f"summary in {path}")


if __name__ == "__main__":
    main()
