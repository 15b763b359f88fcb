#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from simulation import ROOT, CheckError, cell_models, macro_models, rtl_sources, simulate


def sources(level, netlists, work):
    fakerams, icg = macro_models()
    harness = HERE / f"{level}_reset_tb.sv"
    if not harness.is_file():
        raise CheckError(f"no reset harness for {level}")
    if not netlists:
        clock_gate = [icg] if icg else [path for path in cell_models(work) if path.name.startswith("asap7sc7p5t_SEQ")]
        return rtl_sources() + fakerams + clock_gate + [harness]
    for netlist in netlists:
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} is missing")
    if not re.search(rf"^\s*module\s+{level}\b", netlists[0].read_text(errors="replace"), re.M):
        raise CheckError(f"netlist {netlists[0]} does not define {level}")
    return cell_models(work) + fakerams + [ROOT / "rtl/upb_pkg.sv"] + netlists + [harness]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of one level.")
    parser.add_argument("level", choices=("upb_tile", "upb_top"))
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="netlist of the level, then those of its blocks; RTL when absent")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/reset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    source = "netlist" if args.netlist else "rtl"
    work = args.work.resolve() / f"{args.level}_{source}"
    variable = "CHECK_GATE_SIM" if args.netlist else "CHECK_SIM"
    try:
        files = sources(args.level, [path.resolve() for path in args.netlist], work)
        log = simulate(variable, files, f"{args.level}_reset_tb", work, args.timeout)
    except CheckError as error:
        print(f"RESET CHECK FAIL {args.level} {source}: {error}")
        return 1

    passed = f"RESET CHECK PASS {args.level}" in log and "RESET CHECK FAIL" not in log
    print(f"RESET CHECK {'PASS' if passed else 'FAIL'} {args.level} {source} (log {work / 'sim.log'})")
    if not passed:
        print("\n".join(line for line in log.splitlines() if "unknown" in line or "FAIL" in line)[:4000])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
