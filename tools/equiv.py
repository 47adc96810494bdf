# Equivalence of a level's netlist with its RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

TILE = "hvx_tile"
SCAN_OUTPUT = "scan_out"
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}


def say(text):
    print(f"equiv: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def liberty_files(platform):
    files = []
    for vt in ("L", "SL"):
        for name in (f"AO_{vt}VT_SS_nldm_211120.lib.gz", f"INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                     f"OA_{vt}VT_SS_nldm_211120.lib.gz", f"SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                     f"SEQ_{vt}VT_SS_nldm_220123.lib"):
            path = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{name}")
            if not os.path.isfile(path):
                fail(f"missing Liberty file {path}")
            files.append(path)
    return files


def write_reference(args, libs, inputs):
    with open(args.design) as handle:
        sources = json.load(handle)["files"]
    command = [args.synth_cmd, "ref", "--top", args.level, "--remove-port", SCAN_OUTPUT,
               "--findings", os.path.join(inputs, "findings.txt"), "-o", os.path.join(inputs, "ref.v")]
    if args.level != TILE:
        command += ["--blackbox", TILE]
    for lib in libs:
        command += ["--lib", lib]
    command += sources
    say(f"writing the reference of {args.level} from {len(sources)} RTL files")
    with open(os.path.join(args.work, "ref.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(os.path.join(inputs, "ref.v")):
        fail(f"the reference was not written (exit {status}), see {args.work}/ref.log")

    # Show the findings that bear on the check
    # An x from a full case stays free, so the netlist must agree whatever it holds.
    with open(os.path.join(inputs, "findings.txt")) as handle:
        findings = [line.split(None, 1) for line in handle if line.strip()]
    for kind, place in findings:
        if kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case", "init", "stop"):
            say(f"reference finding: {kind} {place.strip()}")
        if kind == "stop":
            fail("the reference was stopped")


def copy_netlist(args, inputs):
    with open(args.netlist) as handle:
        text = handle.read()

    # Take the scan outputs off the top module's ports and keep their net as a wire
    header = re.compile(r"module\s+" + re.escape(args.level) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        fail(f"no module {args.level} in {args.netlist}")
    ports = [port.strip() for port in match.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        fail(f"{args.level} in {args.netlist} has no port {SCAN_OUTPUT}")
    ports.remove(SCAN_OUTPUT)
    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    body, count = re.subn(r"^(\s*)output(\s+\[\d+:0\]\s+" + SCAN_OUTPUT + r"\s*;)", r"\1wire\2",
                          body, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {SCAN_OUTPUT} in {args.level}")
    text = (text[:match.start()] + f"module {args.level}(" + ", ".join(ports) + ");" + body
            + text[end:])
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(text)
    say(f"copied {args.netlist} without {SCAN_OUTPUT}")


def write_job(args, libs):
    quoted = ", ".join(f"'{lib}'" for lib in libs)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.level}'
verilog_design2_top: '{args.level}'
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {{scan_en: 0, test_mode: 0}}
control_rule: off
budget_wall_s: {args.budget}
threads: {args.threads}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    with open(os.path.join(args.work, "job.yaml"), "w") as handle:
        handle.write(job)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=[TILE, "bolson_hvx"])
    parser.add_argument("--design", required=True, help="design file with the RTL file list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--budget", type=int, default=3600, help="wall budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth-cmd", default="gatesyn")
    parser.add_argument("--equiv-cmd", default="eqcheck")
    args = parser.parse_args()

    # Work in the real folder, with the inputs one folder below
    # The checker refuses a path through a symbolic link and inputs in its working folder.
    if not os.path.isfile(args.netlist):
        fail(f"missing netlist {args.netlist}")
    args.netlist = os.path.abspath(args.netlist)
    args.design = os.path.abspath(args.design)
    args.work = os.path.realpath(args.out)
    if os.path.basename(args.work) != args.level:
        fail(f"the output folder must be named {args.level}, since it is emptied first")
    inputs = os.path.join(args.work, "in")
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(inputs)
    say(f"{args.level}: {args.netlist} against the RTL, in {args.work}")

    libs = liberty_files(args.platform)
    write_reference(args, libs, inputs)
    copy_netlist(args, inputs)
    write_job(args, libs)

    # Run the check
    say(f"running with {args.threads} threads and a budget of {args.budget} s")
    started = time.monotonic()
    with open(os.path.join(args.work, "eqcheck.out"), "w") as log:
        try:
            check = subprocess.Popen([args.equiv_cmd, "--config", "job.yaml"], cwd=args.work,
                                     stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"{args.equiv_cmd} could not start: {error}")
        while True:
            try:
                status = check.wait(timeout=60)
                break
            except subprocess.TimeoutExpired:
                elapsed = time.monotonic() - started
                if elapsed > args.budget + 300:
                    check.kill()
                    fail(f"no verdict after {elapsed:.0f} s")
                say(f"still running after {elapsed:.0f} s")
    elapsed = time.monotonic() - started

    # Report the verdict, passing on exit 0 alone
    verdict = ""
    with open(os.path.join(args.work, "eqcheck.out")) as handle:
        for line in handle:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    meaning = VERDICTS.get(status, f"exit {status}")
    with open(os.path.join(args.work, "result.txt"), "w") as handle:
        handle.write(f"level {args.level}\nnetlist {args.netlist}\nexit {status} ({meaning})\n"
                     f"seconds {elapsed:.0f}\nverdict {verdict}\n")
    say(f"verdict after {elapsed:.0f} s: {verdict or 'none printed'}")
    if status != 0:
        fail(f"{args.level} is {meaning} (exit {status}), see {args.work}/eqcheck.out")
    say(f"PASS: {args.level} netlist equals its RTL")


if __name__ == "__main__":
    main()
