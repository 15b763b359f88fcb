#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "reset"))
from chains import Tracer
from netlist import NetlistError, read_netlists
from simulation import ROOT, CheckError, cell_models, macro_models, simulate

LEVEL_CLOCKS = {"upb_tile": {"core_clk"}, "upb_top": {"core_clk", "cfg_clk"}}


def trace(level, netlists):
    """Chains of the level as the netlist wires them, or a list of faults."""
    modules = read_netlists(netlists)
    if level not in modules:
        raise CheckError(f"{netlists[0]} does not define {level}")
    chains, orphans = Tracer(modules).trace(level)
    chains.sort(key=lambda chain: chain.index)
    faults = []
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, such as {', '.join(orphans[:4])}")
    for chain in chains:
        clocks = ", ".join(sorted(chain.clocks))
        print(f"SCAN CHAIN {chain.index}: {len(chain.flops)} flops, {chain.inversions} inversions, clock {clocks}")
        if not chain.flops:
            faults.append(f"chain {chain.index} holds no flop")
        if len(chain.clocks) != 1 or not chain.clocks <= LEVEL_CLOCKS[level]:
            faults.append(f"chain {chain.index} is clocked by {clocks}")
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of one stitched level.")
    parser.add_argument("level", choices=("upb_tile", "upb_top"))
    parser.add_argument("--netlist", type=Path, action="append", required=True,
                        help="stitched netlist of the level, then those of its blocks")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    work = args.work.resolve() / args.level
    try:
        netlists = [path.resolve() for path in args.netlist]
        for path in netlists:
            if not path.is_file():
                raise CheckError(f"netlist {path} is missing")
        chains, faults = trace(args.level, netlists)
        if faults:
            raise CheckError("; ".join(faults))
        plusargs = [f"+length_{chain.index}={len(chain.flops)} +invert_{chain.index}={chain.inversions % 2}"
                    for chain in chains]
        fakerams, _ = macro_models()
        files = cell_models(work) + fakerams + netlists + [HERE / "upb_scan_shifter.sv",
                                                            HERE / f"{args.level}_scan_tb.sv"]
        log = simulate("CHECK_GATE_SIM", files, f"{args.level}_scan_tb", work, args.timeout, plusargs)
    except (CheckError, NetlistError) as error:
        print(f"SCAN CHECK FAIL {args.level}: {error}")
        return 1

    for line in log.splitlines():
        if line.startswith("SCAN CHAIN"):
            print(line)
    passed = f"SCAN CHECK PASS {args.level}" in log and "SCAN CHECK FAIL" not in log
    print(f"SCAN CHECK {'PASS' if passed else 'FAIL'} {args.level} (log {work / 'sim.log'})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
