#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_targets  # noqa: E402

LEVELS = ("upb_tile", "upb_top")
LEAKAGE_CUT_PCT = 30.0
TOP_HOLD_LIMIT_PCT = 1.5
# The specification's assumed SRAM power, which sign-off adds to each macro's own (3 mW a 256x64
# and 5 mW a 256x128 macro, ten and four of them).
ASSUMED_SRAM_MW = 10 * 3.0 + 4 * 5.0
LEAKAGE_LINE = re.compile(r"^LEAKAGE (SL|L|R) cells (\d+) uw ([0-9.]+)$")
TOTAL_LINE = re.compile(r"^LEAKAGE total uw ([0-9.]+)$")
VIOLATIONS = re.compile(r"Number of violations = (\d+)")


class ReportError(Exception):
    pass


def read_leakage(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    cells, total = {}, None
    for line in path.read_text().splitlines():
        match = LEAKAGE_LINE.match(line)
        if match:
            cells[match.group(1)] = (int(match.group(2)), float(match.group(3)))
        match = TOTAL_LINE.match(line)
        if match:
            total = float(match.group(1))
    if total is None or set(cells) != {"SL", "L", "R"}:
        raise ReportError(f"{path} has no complete leakage report")
    return cells, total


def read_record(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    figures = {}
    with path.open(newline="") as handle:
        for row in csv.DictReader(handle):
            figures[row["name"], row["figure"]] = float(row["value"])
    return figures


def read_report(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    report = json.loads(path.read_text())
    return report["figures"], report["verdict"]


def read_swaps(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            values[words[0]] = float(words[1])
    if "setup_after_ps" not in values:
        raise ReportError(f"{path} is no swap report")
    return values


def hold_share(path):
    design = check_targets.Design(path)
    macros = check_targets.load_lefs([])
    total = hold = 0.0
    count = 0
    for name, (master, *_) in design.cells.items():
        if check_targets.PHYSICAL_ONLY.match(master) or not check_targets.THRESHOLD.search(master):
            continue
        area = check_targets.area(macros, master)
        total += area
        if name.startswith("hold") or check_targets.DELAY_CELL.match(master):
            hold += area
            count += 1
    return count, hold, 100.0 * hold / total


def remaining_reasons(selection, removed):
    """Why each buffer left in the last round stayed: the sessions that kept it."""
    attempts = sorted(selection.glob("attempt*"), key=lambda path: int(path.name[len("attempt"):]))
    if not attempts:
        raise ReportError(f"no selection attempts in {selection}")
    selection = attempts[-1]
    rounds = sorted(selection.glob("round*_*.csv"))
    if not rounds:
        raise ReportError(f"no selection rounds in {selection}")
    last = max(int(re.match(r"round(\d+)_", path.name).group(1)) for path in rounds)
    reasons = Counter()
    kept_by = {}
    for path in selection.glob(f"round{last}_*.csv"):
        session = path.stem.split("_", 1)[1]
        with path.open(newline="") as handle:
            for row in csv.DictReader(handle):
                if row["buffer"] in removed:
                    raise ReportError(f"{path} lists removed buffer {row['buffer']}")
                if row["action"] != "removed":
                    kept_by.setdefault(row["buffer"], []).append(f"{session} {row['action']}")
    for name, sessions in kept_by.items():
        reasons[sessions[0]] += 1
    return f"{len(attempts)} attempts, the last in {last} rounds", reasons, len(kept_by)


def figure(name, value, limit, passed, note=""):
    print(f"FIGURE {name} {value:.2f} % (limit {limit}) {'PASS' if passed else 'FAIL'}{' ' + note if note else ''}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--leakage", type=Path, required=True)
    parser.add_argument("--record", type=Path, required=True)
    parser.add_argument("--tile-report", type=Path, required=True)
    parser.add_argument("--top-report", type=Path, required=True)
    parser.add_argument("--tile-swaps", type=Path, required=True)
    parser.add_argument("--top-swaps", type=Path, required=True)
    parser.add_argument("--removed", type=Path, required=True)
    parser.add_argument("--resized", type=Path, required=True)
    parser.add_argument("--selection", type=Path, required=True)
    parser.add_argument("--classes", type=Path, required=True)
    parser.add_argument("--tile-def", type=Path, required=True)
    parser.add_argument("--tile-eco-def", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--top-eco-def", type=Path, required=True)
    parser.add_argument("--route-log", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--removed-out", type=Path, help="each removed hold buffer with its class, as CSV")
    args = parser.parse_args()

    try:
        record = read_record(args.record)
        reports = {"upb_tile": read_report(args.tile_report), "upb_top": read_report(args.top_report)}
        swaps = {"upb_tile": read_swaps(args.tile_swaps), "upb_top": read_swaps(args.top_swaps)}
        leakage = {(level, variant, corner): read_leakage(args.leakage / f"{level}_{variant}_{corner}.log")
                   for level in LEVELS for variant in ("base", "eco") for corner in ("slow", "typical")}
        defs = {("upb_tile", "base"): args.tile_def, ("upb_tile", "eco"): args.tile_eco_def,
                ("upb_top", "base"): args.top_def, ("upb_top", "eco"): args.top_eco_def}
        shares = {}
        for key, path in defs.items():
            if not path.is_file():
                raise ReportError(f"missing {path}")
            shares[key] = hold_share(path)
        if not args.removed.is_file() or not args.classes.is_file() or not args.route_log.is_file():
            raise ReportError("missing removal list, hold classes or the ECO's routing log")
        removed = [line.strip() for line in args.removed.read_text().splitlines() if line.strip()]
        if not args.resized.is_file():
            raise ReportError(f"missing {args.resized}")
        resized = [line.strip() for line in args.resized.read_text().splitlines() if line.strip()]
        with args.classes.open(newline="") as handle:
            classes = {row["buffer"]: (row["class"], float(row["area_um2"])) for row in csv.DictReader(handle)}
        unknown = [name for name in removed if name not in classes]
        if unknown:
            raise ReportError(f"removed buffers without a class: {unknown[:5]}")
        rounds, reasons, kept = remaining_reasons(args.selection, set(removed))
        counts = VIOLATIONS.findall(args.route_log.read_text())
        if not counts:
            raise ReportError(f"{args.route_log} reports no detailed routing")
        violations = int(counts[-1])
    except (ReportError, check_targets.CheckError, OSError, KeyError, ValueError) as error:
        print(f"ECO REPORT ERROR {error}", file=sys.stderr)
        return 1

    lines = []
    passed = True
    for level in LEVELS:
        figures, verdict = reports[level]
        before_ss = leakage[level, "base", "slow"]
        after_ss = leakage[level, "eco", "slow"]
        before_tt = leakage[level, "base", "typical"]
        after_tt = leakage[level, "eco", "typical"]
        cut = 100.0 * (1.0 - after_ss[1] / before_ss[1])
        passed &= figure(f"{level}.leakage_ss_cut_pct", cut, LEAKAGE_CUT_PCT, cut >= LEAKAGE_CUT_PCT,
                         f"({before_ss[1]:.1f} to {after_ss[1]:.1f} uW at SS)")
        count_before, area_before, share_before = shares[level, "base"]
        count_after, area_after, share_after = shares[level, "eco"]
        if level == "upb_top":
            passed &= figure(f"{level}.hold_buffer_area_pct", share_after, TOP_HOLD_LIMIT_PCT,
                             share_after <= TOP_HOLD_LIMIT_PCT, f"({count_after} cells, {area_after:.1f} um2)")
        power_before = record[level, "power_mw"]
        power_after = figures["power_mw"]
        rows = [
            ("sign-off verdict", "SIGNOFF PASS (release_4)", verdict),
            ("cells swapped SLVT to LVT", "", f"{int(swaps[level].get('swapped_SL_L', 0))}"),
            ("cells swapped SLVT to RVT", "", f"{int(swaps[level].get('swapped_SL_R', 0))}"),
            ("cells swapped LVT to RVT", "", f"{int(swaps[level].get('swapped_L_R', 0))}"),
            ("cells SLVT / LVT / RVT", " / ".join(str(before_ss[0][vt][0]) for vt in ("SL", "L", "R")),
             " / ".join(str(after_ss[0][vt][0]) for vt in ("SL", "L", "R"))),
            ("leakage at SS, standard cells (uW)", f"{before_ss[1]:.1f}", f"{after_ss[1]:.1f} ({-cut:+.1f}%)"),
            ("leakage at TT, standard cells (uW)", f"{before_tt[1]:.2f}",
             f"{after_tt[1]:.2f} ({100.0 * (after_tt[1] / before_tt[1] - 1.0):+.1f}%)"),
            ("power at the workload (mW)", f"{power_before:.3f}", f"{power_after:.3f}"),
        ]
        if level == "upb_top":
            rows.append(("power without the SRAMs' assumed 50 mW (mW)", f"{power_before - ASSUMED_SRAM_MW:.3f}",
                         f"{power_after - ASSUMED_SRAM_MW:.3f}"))
        rows += [
            ("hold buffers, share of cell area", f"{count_before} cells, {share_before:.2f}%",
             f"{count_after} cells, {share_after:.2f}%"),
            ("worst setup, hold (ps)", f"{1000 * record[level, 'setup_slack_ns']:+.1f}, "
             f"{1000 * record[level, 'hold_slack_ns']:+.1f}",
             f"{1000 * figures['setup_slack_ns']:+.1f}, {1000 * figures['hold_slack_ns']:+.1f}"),
            ("cells removed, resized; nets rerouted", "",
             f"{int(figures.get('cells_removed', -1))}, {int(figures.get('cells_resized', -1))}; "
             f"{int(figures.get('nets_rerouted', -1))}"),
        ]
        if level == "upb_top":
            rows.append(("hold buffers removed, taken down to BUFx2", "", f"{len(removed)}, {len(resized)}"))
            rows.append(("router violations after the ECO's detailed routing", "", str(violations)))
        lines += [level, "-" * len(level), "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - figure", "     - base", "     - ECO"]
        for name, before, after in rows:
            lines += [f"   * - {name}", f"     - {before}", f"     - {after}"]
        lines.append("")

    by_class = Counter(classes[name][0] for name in removed)
    area_by_class = Counter()
    for name in removed:
        area_by_class[classes[name][0]] += classes[name][1]
    lines += ["removed hold buffers by class", "-" * 29, "", ".. list-table::", "   :header-rows: 1", "",
              "   * - class", "     - cells", "     - um2"]
    for name, count in sorted(by_class.items()):
        lines += [f"   * - {name}", f"     - {count}", f"     - {area_by_class[name]:.1f}"]
    lines += ["", f"{kept} buffers stay after {rounds}; the first session that keeps each:", ""]
    for reason, count in sorted(reasons.items()):
        lines.append(f"* {reason}: {count}")
    args.out.write_text("\n".join(lines) + "\n")
    if args.removed_out:
        rows = ["# generated by scripts/eco_report.py (make eco-report): each hold buffer that the recovery ECO"
                " removed, with its class from make hold-classes on the base top that the ECO started from",
                "buffer,class,area_um2"]
        rows += [f"{name},{classes[name][0]},{classes[name][1]:.4f}" for name in sorted(removed)]
        args.removed_out.write_text("\n".join(rows) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
