#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("flow", "func", "shift")
CORNERS = ("slow", "fast")
HOLD_LIMIT_PCT = 7.0

CLASSES = (
    ("scan_hop", "scan hops, register or tile to SI or a tile's scan_in"),
    ("scan_port", "scan inputs to the first SI"),
    ("tile_xbar", "tile outputs into the crossbar"),
    ("tile_other", "tile outputs elsewhere, and top registers into tiles"),
    ("sram", "SRAM pins"),
    ("crossing", "between cfg_clk and core_clk"),
    ("port", "stream, result, register and reset inputs"),
    ("other", "top register to top register"),
)
NAMES = [name for name, _ in CLASSES]


class SummaryError(Exception):
    pass


def path_class(row):
    start, end = row["start"], row["end"]
    start_kind, end_kind = row["start_kind"], row["end_kind"]
    if not start:
        return "untimed"
    if row["start_clock"] and row["end_clock"] and row["start_clock"] != row["end_clock"]:
        return "crossing"
    if end.endswith("/SI") or "/scan_in[" in end or end.startswith("scan_out["):
        return "scan_port" if start_kind == "port" else "scan_hop"
    if start_kind.startswith("fakeram") or end_kind.startswith("fakeram"):
        return "sram"
    if start_kind == "upb_tile" and end.startswith("u_xbar/"):
        return "tile_xbar"
    if start_kind == "upb_tile" or end_kind == "upb_tile":
        return "tile_other"
    if start_kind == "port":
        return "port"
    return "other"


def number(text):
    return float(text) if text not in ("", None) else None


def read_csv(path):
    if not path.is_file():
        raise SummaryError(f"missing {path}")
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SummaryError(f"{path} has no rows")
    return rows


def read_cells(path):
    if not path.is_file():
        raise SummaryError(f"missing {path}")
    values = {}
    for line in path.read_text().splitlines():
        key, value = line.split()
        values[key] = float(value)
    for key in ("cells", "cell_area_um2", "hold_cells"):
        if key not in values:
            raise SummaryError(f"{path} gives no {key}")
    return values


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def summarize(folder, modes):
    cells = {}
    buffers = {}
    ends = {}
    for mode in modes:
        for corner in CORNERS:
            stem = folder / f"{mode}_{corner}"
            cells[mode, corner] = read_cells(Path(f"{stem}.cells.txt"))
            buffers[mode, corner] = {row["buffer"]: row for row in read_csv(Path(f"{stem}.buffers.csv"))}
            ends[mode, corner] = read_csv(Path(f"{stem}.ends.csv"))
            expected = int(cells[mode, corner]["hold_cells"])
            if expected == 0:
                raise SummaryError(f"{stem}: the layout holds no hold buffer")
            if len(buffers[mode, corner]) != expected:
                raise SummaryError(f"{stem}: {len(buffers[mode, corner])} buffer rows for {expected} hold cells")

    reference = cells["flow", "fast"]
    names = set(buffers["flow", "fast"])
    for key, table in buffers.items():
        if set(table) != names:
            raise SummaryError(f"{key[0]} at {key[1]} lists other hold buffers than flow at fast")

    # Every class must match some endpoint of the design, or its rule has lost its names.
    census = defaultdict(int)
    for row in ends["flow", "fast"]:
        census[path_class(row)] += 1
    missing = [name for name in NAMES if census[name] == 0]
    if missing:
        raise SummaryError("no endpoint of the layout falls in class " + ", ".join(missing))

    # A buffer takes the class of the worst flow-mode path through it, at the corner that needs it most.
    classes = {}
    for name in names:
        choices = [buffers["flow", corner][name] for corner in CORNERS]
        timed = [row for row in choices if row["start"]]
        if not timed:
            classes[name] = "untimed"
            continue
        row = min(timed, key=lambda row: number(row["slack_without_ps"]) if row["slack_without_ps"] else 1e9)
        classes[name] = path_class(row)

    total_area = reference["cell_area_um2"]
    table = []
    for name in NAMES + (["untimed"] if "untimed" in classes.values() else []):
        members = [buffer for buffer in names if classes[buffer] == name]
        area = sum(float(buffers["flow", "fast"][buffer]["area_um2"]) for buffer in members)
        entry = {
            "class": name,
            "cells": len(members),
            "area_um2": area,
            "area_pct": 100.0 * area / total_area,
            "endpoints": census[name],
        }
        needed = {mode: 0 for mode in modes}
        for mode in modes:
            for corner in CORNERS:
                rows = [buffers[mode, corner][buffer] for buffer in members]
                pairs = {(row["start"], row["end"]): row for row in rows if row["start"]}
                entry[f"{mode}_{corner}_slack_ps"] = worst(number(row["slack_ps"]) for row in pairs.values())
                entry[f"{mode}_{corner}_without_ps"] = worst(number(row["slack_without_ps"])
                                                             for row in pairs.values())
                entry[f"{mode}_{corner}_without_median_ps"] = median(number(row["slack_without_ps"])
                                                                     for row in pairs.values())
                entry[f"{mode}_{corner}_launch_ps"] = median(number(row["launch_ps"]) for row in pairs.values())
                entry[f"{mode}_{corner}_capture_ps"] = median(number(row["capture_ps"]) for row in pairs.values())
            for buffer in members:
                values = [number(buffers[mode, corner][buffer]["slack_without_ps"]) for corner in CORNERS]
                if any(value is not None and value < 0 for value in values):
                    needed[mode] += 1
        for mode in modes:
            entry[f"needed_{mode}"] = needed[mode]
        table.append(entry)
    reference["classes"] = classes
    reference["areas"] = {name: float(buffers["flow", "fast"][name]["area_um2"]) for name in names}
    return reference, table


def report(reference, table, modes):
    hold_area = sum(entry["area_um2"] for entry in table)
    hold_cells = sum(entry["cells"] for entry in table)
    lines = [
        f"cells {int(reference['cells'])}, cell area {reference['cell_area_um2']:.1f} um2",
        f"hold buffers {hold_cells} cells ({100.0 * hold_cells / reference['cells']:.1f}% of cells), "
        f"{hold_area:.1f} um2 ({100.0 * hold_area / reference['cell_area_um2']:.2f}% of cell area, "
        f"bar {HOLD_LIMIT_PCT:.0f}%)",
        "",
        "slack is the worst hold slack of a class's buffered paths, without is the same paths with their",
        "buffers removed (worst / median), launch and capture the median clock arrivals at fast, in ps",
        "",
    ]
    header = f"{'class':11s} {'cells':>6s} {'um2':>7s} {'%area':>6s} {'ends':>6s}"
    for mode in modes:
        header += f" | {mode + ' fast':>11s} {'without':>15s} {'slow':>6s} {'without':>7s}"
    header += f" | {'launch':>6s} {'capture':>7s} | needed " + "/".join(modes)
    lines.append(header)
    for entry in table:
        line = (f"{entry['class']:11s} {entry['cells']:6d} {entry['area_um2']:7.1f} {entry['area_pct']:6.2f} "
                f"{entry['endpoints']:6d}")
        for mode in modes:
            without = (f"{text(entry[f'{mode}_fast_without_ps'])} / "
                       f"{text(entry[f'{mode}_fast_without_median_ps'])}")
            line += (f" | {text(entry[f'{mode}_fast_slack_ps']):>11s} {without:>15s} "
                     f"{text(entry[f'{mode}_slow_slack_ps']):>6s} {text(entry[f'{mode}_slow_without_ps']):>7s}")
        line += (f" | {text(entry['flow_fast_launch_ps']):>6s} {text(entry['flow_fast_capture_ps']):>7s} | "
                 + "/".join(str(entry[f"needed_{mode}"]) for mode in modes))
        lines.append(line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a layout by mode and path class")
    parser.add_argument("folder", type=Path, help="output folder of flow/scripts/hold_classes.tcl")
    parser.add_argument("--csv", type=Path, help="write the class table here as well")
    parser.add_argument("--buffers-csv", type=Path, help="write each buffer's class and area here")
    args = parser.parse_args()
    try:
        reference, table = summarize(args.folder, MODES)
    except (SummaryError, OSError, ValueError, KeyError) as error:
        print(f"HOLD CLASSES ERROR {error}", file=sys.stderr)
        return 1
    print(report(reference, table, MODES))
    if args.csv:
        with args.csv.open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(table[0]))
            writer.writeheader()
            for entry in table:
                writer.writerow({key: (f"{value:.2f}" if isinstance(value, float) else value)
                                 for key, value in entry.items()})
    if args.buffers_csv:
        with args.buffers_csv.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["buffer", "class", "area_um2"])
            for name in sorted(reference["classes"]):
                writer.writerow([name, reference["classes"][name], f"{reference['areas'][name]:.4f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
