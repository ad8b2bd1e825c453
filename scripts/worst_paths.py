#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, with what limits each."""

import argparse
import os
import re
import sys

GENERATOR = "make worst-paths (scripts/worst_paths.py)"

MODES = [("func", "Functional mode"), ("shift", "Shift mode")]
CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
SRAM = re.compile(r"^fake(ram|regfile)")


class Failure(Exception):
    pass


class Path:
    pass


def columns(header):
    """Right ends of the numeric columns, from the report's header line."""
    ends = {}
    for name in ("Fanout", "Cap", "Slew", "Delay", "Time"):
        at = header.find(name)
        if at < 0:
            raise Failure(f"header without {name}: {header.strip()!r}")
        ends[name] = at + len(name)
    ends["Description"] = header.find("Description")
    return ends


def parse_line(line, ends):
    start = 0
    fields = {}
    for name in ("Fanout", "Cap", "Slew", "Delay", "Time"):
        text = line[start:ends[name]].strip()
        start = ends[name]
        if text:
            try:
                fields[name] = float(text)
            except ValueError:
                raise Failure(f"cannot read {name} in {line.rstrip()!r}")
    description = line[start:].strip()
    edge = ""
    if description[:2] in ("^ ", "v "):
        edge, description = description[0], description[2:]
    fields["edge"] = edge
    fields["text"] = description
    match = re.match(r"(\S+) \((\S+)\)$", description)
    fields["pin"], fields["cell"] = match.groups() if match else ("", "")
    return fields


def parse_path(block, name):
    path = Path()
    head = " ".join(block[:8])
    start = re.search(r"Startpoint: (\S+)\s+\(([^)]*)\)", head)
    end = re.search(r"Endpoint: (\S+)\s+\(([^)]*)\)", head)
    group = re.search(r"Path Group: ([^\n]+?)\s+Path Type: (max|min)", head)
    if not start or not end or not group:
        raise Failure(f"{name}: cannot read the head of a path: {block[0].strip()!r}")
    path.start, path.start_kind = start.groups()
    path.end, path.end_kind = end.groups()
    path.group, path.type = group.group(1).strip(), group.group(2)

    header = next((line for line in block if line.startswith("Fanout")), None)
    if header is None:
        raise Failure(f"{name}: path to {path.end} has no table")
    ends = columns(header)
    rows = [parse_line(line, ends) for line in block[block.index(header) + 1:]
            if line.strip() and not re.fullmatch(r"-+", line.strip())]

    texts = [row["text"] for row in rows]
    try:
        arrival_at = texts.index("data arrival time")
        required_at = texts.index("data required time")
        slack_row = next(row for row in rows if row["text"].startswith("slack ("))
    except (ValueError, StopIteration):
        raise Failure(f"{name}: path to {path.end} has no arrival, required time or slack")
    path.slack = slack_row["Time"]
    path.arrival = rows[arrival_at]["Time"]
    launch = rows[:arrival_at]
    capture = rows[arrival_at + 1:required_at]

    # launch clock and where the data starts
    clocked = [row for row in launch if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"])]
    edge_time = clocked[0]["Time"] if clocked else None
    path.external = 0.0
    if "input external delay" in texts[:arrival_at]:
        at = texts.index("input external delay")
        path.external = launch[at]["Delay"]
        launch_latency = launch[at - 1]["Time"] - edge_time if clocked and at > 0 else None
        data = launch[at + 1:]
        path.start_cell = "port"
    else:
        at = next((index for index, row in enumerate(launch) if row["pin"].startswith(path.start + "/")), None)
        if at is None:
            raise Failure(f"{name}: the start pin of {path.start} is not in its path")
        launch_latency = launch[at]["Time"] - edge_time if clocked else None
        path.start_cell = launch[at]["cell"]
        data = launch[at + 1:]
    if not data:
        raise Failure(f"{name}: path to {path.end} has no data lines")
    path.end_pin = data[-1]["pin"] or data[-1]["text"]

    # delays along the data path
    path.start_delay = 0.0
    path.cells = 0
    path.repeaters = 0
    path.net = 0.0
    path.repeater_delay = 0.0
    path.logic_delay = 0.0
    for index, row in enumerate(data):
        delay = row.get("Delay", 0.0)
        if row["cell"] == "in":
            continue
        if "Fanout" not in row:
            path.net += delay
        elif index == 0 and path.start_cell != "port":
            path.start_delay = delay
        elif REPEATER.match(row["cell"]):
            path.cells += 1
            path.repeaters += 1
            path.repeater_delay += delay
        else:
            path.cells += 1
            path.logic_delay += delay
    path.data_delay = path.start_delay + path.net + path.repeater_delay + path.logic_delay

    # capture clock: the last pin line before the checks
    capture_edges = [row for row in capture if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"])]
    pins = [row for row in capture if row["edge"]]
    path.crpr = sum(row.get("Delay", 0.0) for row in capture if row["text"] == "clock reconvergence pessimism")
    path.check = next((row.get("Delay", 0.0) for row in capture if row["text"].startswith("library ")), 0.0)
    path.uncertainty = next((row.get("Delay", 0.0) for row in capture if row["text"] == "clock uncertainty"), 0.0)
    if capture_edges and pins and launch_latency is not None:
        capture_latency = pins[-1]["Time"] - capture_edges[0]["Time"]
        path.skew = capture_latency - launch_latency + path.crpr
    else:
        path.skew = None
    return path


def read_report(name):
    if not os.path.isfile(name):
        raise Failure(f"{name} is missing")
    lines = open(name).read().splitlines()
    blocks = []
    for line in lines:
        if line.startswith("Startpoint:"):
            blocks.append([])
        if blocks:
            blocks[-1].append(line)
    if not blocks and not any(line.strip() == "No paths found." for line in lines):
        raise Failure(f"{name}: no path found in {len(lines)} lines")
    return [parse_path(block, name) for block in blocks]


def read_slacks(name, side):
    """Every endpoint's slack and start point, from the timer's fact table."""
    if not os.path.isfile(name):
        raise Failure(f"{name} is missing")
    slacks = []
    for line in open(name):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == side:
            try:
                slacks.append((float(fields[4]), fields[5], fields[6]))
            except (IndexError, ValueError):
                raise Failure(f"{name}: cannot read {line.strip()!r}")
    if not slacks:
        raise Failure(f"{name}: no {side} slack")
    return sorted(slacks)


def match(worst, paths):
    """The report's path for each of the worst endpoints of the fact table,
    found by its end pin, else by an equal slack (a tie at the cut)."""
    found = [None] * len(worst)
    free = list(paths)
    for index, (slack, pin, start) in enumerate(worst):
        for path in free:
            if path.end_pin == pin and abs(path.slack - slack) < 0.00006:
                found[index] = path
                free.remove(path)
                break
    for index, (slack, pin, start) in enumerate(worst):
        if found[index] is None:
            for path in free:
                if abs(path.slack - slack) < 0.00006:
                    found[index] = path
                    free.remove(path)
                    break
    return found


def limit(path, check):
    """What limits the path, from its own lines."""
    skew = path.skew if path.skew is not None else 0.0
    if "gating" in path.end_kind and (check == "hold" or skew < 0):
        return "clock gate timing"
    if check == "hold":
        if skew > path.check + path.uncertainty:
            return "clock skew"
        return "logic depth"
    parts = {
        "wire": path.net + path.repeater_delay,
        "logic depth": path.logic_delay,
        "clock skew": -skew,
    }
    if SRAM.match(path.start_cell):
        parts["SRAM clock-to-output"] = path.start_delay
    elif path.start_cell not in ("port", "") and not re.search(r"_ASAP7_", path.start_cell):
        parts[f"{path.start_cell} clock-to-output"] = path.start_delay
    return max(parts, key=parts.get)


def ps(value, sign=False):
    if value is None:
        return "n/a"
    return f"{value * 1000:+.1f}" if sign else f"{value * 1000:.1f}"


def table(worst, found):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 24 30 9 8 7 8 8 14", ""]
    rows = [["start", "end", "group", "slack (ps)", "cells", "wire share", "skew (ps)", "limit"]]
    for (slack, pin, start), path in zip(worst, found):
        if path is None:
            rows.append([f"``{start}``", f"``{pin}``", "", ps(slack), "", "", "", "not in the report"])
            continue
        share = (path.net + path.repeater_delay) / path.data_delay if path.data_delay > 0 else 0.0
        start = path.start + (" (port)" if path.start_cell == "port" else "")
        rows.append([
            f"``{start}``", f"``{path.end_pin}``", path.group, ps(path.slack),
            f"{path.cells} ({path.repeaters} rep.)", f"{share:.0%}", ps(path.skew, sign=True), path.limit,
        ])
    for row in rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) or ".."))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    title = f"{args.level}: worst paths at sign-off"
    lines = [title, "=" * len(title), ""]
    lines.append(
        f"The {args.count} worst setup paths at SS and hold paths at FF of the sign-off run in "
        f"``{args.run}``, from its reports ``timing/<mode>/<corner>/setup.rpt`` and "
        f"``hold.rpt``, and checked against every endpoint's slack in ``sta.tsv`` of the same "
        f"run. The reports hold the worst paths of each path group, one path an endpoint.")
    lines.append("")
    summary = []
    try:
        for mode, heading in MODES:
            lines += [heading, "-" * len(heading), ""]
            for check, corner, side in CHECKS:
                folder = os.path.join(args.run, "timing", mode, corner)
                report = os.path.join(folder, f"{check}.rpt")
                paths = read_report(report)
                slacks = read_slacks(os.path.join(folder, "sta.tsv"), side)
                for path in paths:
                    path.limit = limit(path, check)
                worst = slacks[:args.count]
                found = match(worst, paths)
                groups = sorted({path.group for path in paths})

                subheading = f"{check.capitalize()} at {corner}"
                lines += [subheading, "~" * len(subheading), ""]
                text = (f"The report holds {len(paths)} paths in {len(groups)} "
                        f"group{'s' if len(groups) != 1 else ''} ({', '.join(groups) or 'none'}), "
                        f"and ``sta.tsv`` lists {len(slacks):,} endpoints.")
                lacking = sum(path is None for path in found)
                if lacking:
                    text += (f" {lacking} of the {len(worst)} worst endpoints of ``sta.tsv`` "
                             f"{'has' if lacking == 1 else 'have'} no path "
                             f"in the report, so only their slack is shown.")
                else:
                    text += f" The {len(worst)} worst endpoints of ``sta.tsv`` are all in the report."
                beyond = [path for path in paths if path not in found and path.slack < worst[-1][0] - 0.00006]
                if beyond:
                    text += (f" The report also holds {len(beyond)} paths worse than the fifth endpoint of "
                             f"``sta.tsv`` (from {ps(beyond[0].slack)} ps), so the two may come from different runs.")
                lines += [text, ""]
                lines.append(table(worst, found))
                first = found[0]
                summary.append(f"{args.level} {mode} {check} {corner}: worst {ps(worst[0][0])} ps "
                               f"({first.limit if first else 'no path in the report'}), "
                               f"{len(paths)} paths in the report, {lacking} of the worst missing")
    except Failure as failure:
        sys.exit(f"worst_paths: FAIL {failure}")

    lines += ["How the limit is told", "---------------------", ""]
    lines.append(
        "Every figure comes from the path's own lines. Cell delays are the delays on output "
        "pins, and net delays those on input pins. Repeaters are buffers, inverters and delay "
        "cells. Skew is the capture clock's latency less the launch clock's, with the clock "
        "reconvergence pessimism added back, so a negative skew costs setup slack and a positive "
        "one costs hold slack. A path from an input port is launched at the latency of the pin "
        "that its input delay refers to. Paths of a delay exception without clocks (group path "
        "delay) have no skew.")
    lines.append("")
    lines.append(".. list-table::\n   :header-rows: 1\n   :widths: 25 75\n")
    for name, rule in [
        ("clock gate timing", "the end is the enable of a clock gate, whose clock arrives earlier "
                              "than the launching flop's (setup), or any gating check (hold)"),
        ("wire", "setup: net and repeater delay make the largest part of the path"),
        ("logic depth", "setup: the delay of the logic cells is the largest part. Hold: the path "
                        "is short, and the skew is smaller than the hold time and uncertainty"),
        ("clock skew", "setup: the capture clock's lead over the launch clock exceeds the wire "
                       "and the logic. Hold: the capture clock's delay exceeds the hold time "
                       "and uncertainty"),
        ("SRAM clock-to-output", "setup: the path starts at a memory macro and its clock-to-output "
                                 "time is the largest part"),
    ]:
        lines.append(f"   * - {name}\n     - {rule}")
    lines.append("")
    try:
        with open(args.out, "w") as handle:
            handle.write(".. Generated by %s; not edited by hand.\n\n" % GENERATOR)
            handle.write("\n".join(lines))
    except OSError as error:
        sys.exit(f"worst_paths: FAIL cannot write {args.out}: {error.strerror}")
    for line in summary:
        print(f"worst_paths: {line}")
    print(f"worst_paths: wrote {args.out}")


if __name__ == "__main__":
    main()
