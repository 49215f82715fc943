#!/usr/bin/env python3
"""Summarize the table of scripts/hold_cells.tcl: why hold repair padded the functional paths."""
import argparse
import csv
import re
import sys
from collections import Counter

COLUMNS = ["cell", "master", "class", "endpoints", "corner", "startpoint", "endpoint", "launch_ps", "capture_ps",
           "reconvergence_ps", "skew_ps", "nominal_skew_ps", "uncertainty_ps", "hold_time_ps", "intrinsic_ps",
           "repair_ps", "repair_cells", "stages", "buffers", "slvt", "slack_ff_ps", "bare_ff_ps", "slack_ss_ps",
           "bare_ss_ps", "shift_slack_ps", "shift_bare_ps", "launch_leaf", "capture_leaf", "launch_gate",
           "capture_gate", "distance_um"]
NUMBERS = ["launch_ps", "capture_ps", "reconvergence_ps", "skew_ps", "uncertainty_ps", "hold_time_ps",
           "intrinsic_ps", "repair_ps", "slack_ff_ps", "bare_ff_ps"]
OPTIONAL = ["nominal_skew_ps", "slack_ss_ps", "bare_ss_ps", "shift_slack_ps", "shift_bare_ps", "distance_um"]
CLASSES = ["data", "sram", "forward", "scan", "enable", "gate", "port", "other"]

# The flow's hold margin and the uncertainty of one clock (ps).
HOLD_MARGIN = 10.0
CLOCK_UNCERTAINTY = 8.0

SKEW_BINS = [(None, 0), (0, 5), (5, 10), (10, 15), (15, 20), (20, 30), (30, None)]
NOMINAL_BINS = [(None, -5), (-5, 0), (0, 5), (5, None)]
STAGE_BINS = [(0, 1), (1, 2), (2, 3), (3, 5), (5, 9), (9, None)]
INTRINSIC_BINS = [(None, 30), (30, 40), (40, 50), (50, 70), (70, None)]
BARE_BINS = [(None, -10), (-10, 0), (0, 5), (5, 10), (10, 15), (15, 20), (20, None)]
DISTANCE_BINS = [(None, 5), (5, 10), (10, 20), (20, 50), (50, None)]


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                raise TableError(f"{path}: unexpected header {reader.fieldnames}")
            rows = list(reader)
    except OSError as error:
        raise TableError(str(error)) from error
    if not rows:
        raise TableError(f"{path}: no cells")
    for row in rows:
        if None in row or any(value is None for value in row.values()):
            raise TableError(f"{path}: short or long line for {row.get('cell')}")
        if row["class"] not in CLASSES:
            raise TableError(f"{path}: unknown class {row['class']} of {row['cell']}")
        if row["corner"] == "-":
            continue
        try:
            for name in NUMBERS:
                row[name] = float(row[name])
            for name in OPTIONAL:
                row[name] = None if row[name] == "-" else float(row[name])
            for name in ("repair_cells", "stages", "buffers", "slvt", "endpoints"):
                row[name] = int(row[name])
        except ValueError as error:
            raise TableError(f"{path}: {row['cell']}: {error}") from error
    return rows


def bare(row):
    """Slack without the repair cells at the corner that binds."""
    values = [row["bare_ff_ps"]] + ([row["bare_ss_ps"]] if row["bare_ss_ps"] is not None else [])
    return min(values)


def bin_label(low, high):
    if low is None:
        return f"< {high:g}"
    if high is None:
        return f">= {low:g}"
    return f"{low:g} to {high:g}"


def histogram(title, values, bins, unit=""):
    lines = [f"{title}"]
    for low, high in bins:
        count = sum(1 for value in values if (low is None or value >= low) and (high is None or value < high))
        lines.append(f"  {bin_label(low, high) + unit:<16} {count:>6}")
    return lines


def share(count, total):
    return f"{count:>6} {100.0 * count / total:5.1f}%" if total else f"{count:>6}      -"


def register_group(name):
    """Register name without indices, instance suffix or pin: u_expansion.store_im."""
    name = name.rsplit("/", 1)[0] if "/" in name else name
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[[0-9]+\]", "", name)
    return name


def module(name):
    return register_group(name).split(".")[0]


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else float("nan")


def cause(row):
    """One cause a cell, in order: the end met the margin without it, the margin alone, a crossing
    between the clocks, skew beyond the data delay, and what is left: hold time and uncertainty."""
    slack = bare(row)
    if slack >= HOLD_MARGIN:
        return "met the margin without repair cells"
    if slack >= 0:
        return "hold margin alone (0 to 10 ps)"
    if row["uncertainty_ps"] > CLOCK_UNCERTAINTY:
        return "crossing between core_clk and axi_clk"
    if row["skew_ps"] > row["intrinsic_ps"]:
        return "skew beyond the intrinsic delay"
    return "hold time and uncertainty beyond delay less skew"


CAUSES = ["met the margin without repair cells", "hold margin alone (0 to 10 ps)",
          "crossing between core_clk and axi_clk", "skew beyond the intrinsic delay",
          "hold time and uncertainty beyond delay less skew"]


def summarize(rows, earlier):
    lines = []
    classes = Counter(row["class"] for row in rows)
    lines.append(f"hold repair cells {len(rows)}")
    lines.append(f"{'class':<10} {'cells':>6} {'endpoints':>10}")
    for name in CLASSES:
        if classes[name]:
            endpoints = len({row["endpoint"] for row in rows if row["class"] == name and row["corner"] != "-"})
            lines.append(f"{name:<10} {classes[name]:>6} {endpoints:>10}")
    untimed = [row["cell"] for row in rows if row["corner"] == "-"]
    lines.append(f"cells without a timed hold path: {len(untimed)}")
    for label, cells in earlier:
        present = sum(1 for row in rows if row["cell"] in cells)
        lines.append(f"cells already in {label}: {present}, added later: {len(rows) - present}")

    data = [row for row in rows if row["class"] == "data" and row["corner"] != "-"]
    total = len(data)
    lines.append("")
    lines.append(f"FUNCTIONAL D PINS: {total} cells, "
                 f"{len({row['endpoint'] for row in data})} endpoints, worst path at the corner that binds")
    if not total:
        return lines
    lines.append(f"  binding corner: {', '.join(f'{key} {value}' for key, value in sorted(Counter(row['corner'] for row in data).items()))}")
    for label, cells in earlier:
        inside = [row for row in data if row["cell"] in cells]
        lines.append(f"  cells already in {label}: {len(inside)}, added later: {total - len(inside)}")

    lines.append("")
    lines.append("cause (one a cell)")
    counts = Counter(cause(row) for row in data)
    for name in CAUSES:
        lines.append(f"  {name:<50} {share(counts[name], total)}")
        for label, cells in earlier:
            inside = sum(1 for row in data if row["cell"] in cells and cause(row) == name)
            lines.append(f"    of them in {label:<37} {inside:>6}, later {counts[name] - inside:>6}")

    lines.append("")
    lines.append("shares (a cell may count in several)")
    lines.append(f"  (a) skew greater than the intrinsic delay           "
                 f"{share(sum(1 for row in data if row['skew_ps'] > row['intrinsic_ps']), total)}")
    lines.append(f"  (b) flop to flop, no cell between                   "
                 f"{share(sum(1 for row in data if row['stages'] == 0), total)}")
    lines.append(f"  (c) meets 0 without repair cells, not the margin    "
                 f"{share(sum(1 for row in data if 0 <= bare(row) < HOLD_MARGIN), total)}")
    lines.append(f"  bare slack under 0                                  "
                 f"{share(sum(1 for row in data if bare(row) < 0), total)}")
    lines.append(f"  bare slack of 10 ps or more                         "
                 f"{share(sum(1 for row in data if bare(row) >= HOLD_MARGIN), total)}")

    lines.append("")
    nominal = [row for row in data if row["nominal_skew_ps"] is not None]
    lines.append("mean budget at FF (ps)")
    lines.append(f"  intrinsic delay (clock to Q, logic, wire)  {mean(row['intrinsic_ps'] for row in data):7.2f}")
    lines.append(f"  skew as timed, capture later               {mean(row['skew_ps'] for row in data):7.2f}")
    lines.append(f"    of it without derates ({len(nominal)} paths)       "
                 f"{mean(row['nominal_skew_ps'] for row in nominal):7.2f}")
    lines.append(f"    of it the derate, less reconvergence     "
                 f"{mean(row['skew_ps'] - row['nominal_skew_ps'] for row in nominal):7.2f}")
    lines.append(f"  uncertainty                                {mean(row['uncertainty_ps'] for row in data):7.2f}")
    lines.append(f"  library hold time                          {mean(row['hold_time_ps'] for row in data):7.2f}")
    lines.append(f"  bare slack                                 {mean(row['bare_ff_ps'] for row in data):7.2f}")
    lines.append(f"  repair cells' own delay on the path        {mean(row['repair_ps'] for row in data):7.2f}")
    lines.append(f"  slack with them                            {mean(row['slack_ff_ps'] for row in data):7.2f}")

    lines.append("")
    lines += histogram("skew as timed (ps)", [row["skew_ps"] for row in data], SKEW_BINS)
    lines += histogram("skew without derates (ps)", [row["nominal_skew_ps"] for row in nominal], NOMINAL_BINS)
    lines += histogram("cells between the registers, repair cells left out", [row["stages"] for row in data],
                       STAGE_BINS)
    lines += histogram("intrinsic delay (ps)", [row["intrinsic_ps"] for row in data], INTRINSIC_BINS)
    lines += histogram("bare slack at the binding corner (ps)", [bare(row) for row in data], BARE_BINS)
    lines += histogram("distance launch to capture (um)",
                       [row["distance_um"] for row in data if row["distance_um"] is not None], DISTANCE_BINS)
    lines.append(f"paths with an SLVT cell: {sum(1 for row in data if row['slvt'])}")

    lines.append("")
    same_leaf = sum(1 for row in data if row["launch_leaf"] == row["capture_leaf"])
    lines.append(f"leaf buffer: same {same_leaf}, different {total - same_leaf}")
    pairs = Counter()
    for row in data:
        launch = row["launch_gate"] != "-"
        capture = row["capture_gate"] != "-"
        if launch and capture:
            key = "gated to gated, same gate" if row["launch_gate"] == row["capture_gate"] else \
                "gated to gated, other gate"
        else:
            key = f"{'gated' if launch else 'ungated'} to {'gated' if capture else 'ungated'}"
        pairs[key] += 1
    lines.append("clock gates of launch and capture")
    for key, count in sorted(pairs.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {key:<28} {share(count, total)}")

    lines.append("")
    lines.append("capture module")
    for name, count in sorted(Counter(module(row["endpoint"]) for row in data).items(),
                              key=lambda item: (-item[1], item[0])):
        lines.append(f"  {name:<28} {share(count, total)}")
    lines.append("launch to capture, by register group (top 10)")
    groups = Counter(f"{register_group(row['startpoint'])} -> {register_group(row['endpoint'])}" for row in data)
    for name, count in sorted(groups.items(), key=lambda item: (-item[1], item[0]))[:10]:
        lines.append(f"  {name:<62} {share(count, total)}")

    for name in ("sram", "scan", "forward"):
        timed = [row for row in rows if row["class"] == name and row["corner"] != "-"]
        if not timed:
            continue
        lines.append("")
        lines.append(f"{name.upper()}: {len(timed)} cells, bare slack at the binding corner mean "
                     f"{mean(bare(row) for row in timed):.2f} ps, skew mean {mean(row['skew_ps'] for row in timed):.2f} ps")
        lines.append(f"  bare slack under 0: {sum(1 for row in timed if bare(row) < 0)}, "
                     f"0 to 10 ps: {sum(1 for row in timed if 0 <= bare(row) < HOLD_MARGIN)}, "
                     f"10 ps or more: {sum(1 for row in timed if bare(row) >= HOLD_MARGIN)}")
        shift = [row for row in timed if row["shift_bare_ps"] is not None]
        if shift:
            lines.append(f"  in shift mode: bare slack under 0: {sum(1 for row in shift if row['shift_bare_ps'] < 0)}, "
                         f"0 to 10 ps: {sum(1 for row in shift if 0 <= row['shift_bare_ps'] < HOLD_MARGIN)}, "
                         f"10 ps or more: {sum(1 for row in shift if row['shift_bare_ps'] >= HOLD_MARGIN)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="table written by scripts/hold_cells.tcl")
    parser.add_argument("--earlier", action="append", default=[], metavar="LABEL=TABLE",
                        help="table of an earlier stage; its cells count as added there")
    args = parser.parse_args()

    try:
        rows = read_table(args.report)
        earlier = []
        for item in args.earlier:
            label, separator, path = item.partition("=")
            if not separator or not label or not path:
                raise TableError(f"--earlier wants LABEL=TABLE, not {item}")
            earlier.append((label, {row["cell"] for row in read_table(path)}))
    except TableError as error:
        print(f"FAIL hold_summary {error}")
        sys.exit(1)
    print("\n".join(summarize(rows, earlier)))


if __name__ == "__main__":
    main()
