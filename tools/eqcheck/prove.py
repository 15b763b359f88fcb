#!/usr/bin/env python3
"""Proves a netlist of one level equal to the RTL with eqcheck."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# eqcheck's exit codes
OUTCOMES = {
    0: "equivalent",
    1: "different",
    2: "undecided",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "could not run",
}


def fail(work, level, outcome, message):
    (work / "result.txt").write_text(f"{level} {outcome}\n")
    print(f"EQUIVALENCE FAIL {level}: {outcome}: {message}")
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def run(command, log, work, level, what):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "".join(Path(log).read_text(errors="replace").splitlines(True)[-10:])
        print(tail, end="")
        fail(work, level, "not run", f"{what} exited {result.returncode} (see {log})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True, help="stage folder of the synthesis run")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--lib", action="append", type=Path, default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--box-lib", action="append", type=Path, default=[], help="timing view of a black box")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock limit in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    # The checker refuses paths through symbolic links, and inputs in its working folder.
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "result.txt").unlink(missing_ok=True)
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir()
    level = args.level

    # INPUTS
    for path in [args.netlist, *args.lib, *args.box_lib, *args.sources]:
        if not path.is_file():
            fail(work, level, "not run", f"missing input {path}")
    ladder = args.stages / "ladder.txt"
    if not (args.stages / "hints.lec").is_file() or not ladder.is_file():
        fail(work, level, "not run", f"no synthesis stages in {args.stages}; synthesize {level} again")
    stage_tops = {line.split("\t")[3] for line in ladder.read_text().splitlines() if line.startswith("stage\t")}
    if stage_tops != {level}:
        fail(work, level, "not run", f"the stages in {args.stages} are of {' '.join(sorted(stage_tops))}")
    shutil.copytree(args.stages, inputs / "stages")
    libs = [str(lib.resolve()) for lib in args.lib]
    box_libs = [str(lib.resolve()) for lib in args.box_lib]
    sources = [str(source.resolve()) for source in args.sources]

    # REFERENCE
    # The RTL ties the scan outputs low, and the chains are stitched after placement.
    command = ["gatesyn", "ref", "--top", level, "--ignore-assertions", "--remove-port", args.scan_out,
               "--findings", "in/ref.findings", "-o", "in/ref.v"]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    run(command + sources, work / "ref.log", work, level, "the reference")

    # NETLIST
    run([sys.executable, str(HERE / "drop_ports.py"), str(args.netlist.resolve()), "in/net.v",
         "--top", level, "--port", args.scan_out], work / "net.log", work, level, "the netlist copy")

    # JOB
    # A black box is read from its timing view, as in synthesis, because the stages name it
    # without a module. Crossings between the clocks are left to the sign-off crossing check.
    job = [
        "input_paths:",
        "  - ['in/ref.v']",
        "  - ['in/net.v']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: {quoted(libs + box_libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"constants: {{{args.scan_enable}: 0}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(args.clock) > 1:
        job.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    report = work / "report.json"
    report.unlink(missing_ok=True)

    # PROOF
    with open(work / "run.log", "w") as output:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=output,
                              stderr=subprocess.STDOUT).returncode
    verdict = [line for line in (work / "run.log").read_text(errors="replace").splitlines() if "Verdict:" in line]
    for line in verdict:
        print(line.split("[eqcheck] ", 1)[-1])
    outcome = OUTCOMES.get(code, f"exit {code}")
    if code != 0:
        fail(work, level, outcome, f"see {work / 'run.log'}")
    if not report.is_file():
        fail(work, level, "not run", f"exit 0 but no report at {report}")
    summary = json.loads(report.read_text())
    if summary.get("verdict") != "EQUIVALENT" or summary.get("exit_code") != 0:
        fail(work, level, "undecided", f"exit 0 but the report says {summary.get('verdict')}")
    print(f"hints: {summary.get('hints', '')[:300]}")
    seconds = summary.get("resources", {}).get("wall_s", 0.0)
    counted = summary.get("counted", {})
    (work / "result.txt").write_text(f"{level} equivalent\n")
    print(f"EQUIVALENCE PASS {level}: {args.netlist} in {seconds:.0f} s, "
          f"{counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} box pins")


if __name__ == "__main__":
    main()
