#!/usr/bin/env python3
"""Set a level's timing view beside full timing of its final netlist, port by port."""
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w$]+)\s*;")
FIGURES = {("input", "max"): "setup slack", ("input", "min"): "hold slack",
           ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}


def wrapper(args):
    ports = []
    with open(args.netlist) as netlist:
        header = netlist.readline()
        if not header.startswith(f"module {args.design} "):
            print(f"view check: {args.netlist} does not begin with module {args.design} FAIL", file=sys.stderr)
            return 1
        for line in netlist:
            match = DECLARATION.match(line)
            if match:
                ports.append(match.groups())
            elif ports and line.strip():
                break
    if not ports:
        print(f"view check: no port declarations in {args.netlist} FAIL", file=sys.stderr)
        return 1
    names = [name for _, _, name in ports]
    lines = [f"module {args.design}_view_check ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.design} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"view check: wrapper with {len(ports)} ports in {args.out}")
    return 0


def read_figures(log):
    figures = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 8 and words[0] == "port":
            _, corner, view, port, clock, direction, delay, value = words
            figures[(corner, port, clock, direction, delay)] = (view, float(value))
        elif line.startswith("view check:"):
            figures.setdefault("faults", []).append(line)
    return figures


def compare(args):
    full, model, faults = {}, {}, []
    for log in args.logs:
        figures = read_figures(log)
        faults += [f"{log}: {fault}" for fault in figures.pop("faults", [])]
        if not figures:
            faults.append(f"{log}: no figures")
        for key, (view, value) in figures.items():
            (full if view == "full" else model)[key] = value

    print(f"{'corner':6} {'port':16} {'clock':8} {'figure':23} {'full':>8} {'view':>8} {'view-full':>9}")
    for key in sorted(set(full) | set(model), key=lambda key: (key[0], key[3], key[1], key[4] == "min")):
        corner, port, clock, direction, delay = key
        if key not in full or key not in model:
            faults.append(f"{corner} {port} {delay}: only in the {'view' if key in model else 'full'} timing")
            continue
        difference = model[key] - full[key]
        mark = "" if abs(difference) <= args.tolerance else "  over"
        if mark:
            faults.append(f"{corner} {port} {FIGURES[(direction, delay)]}: {difference:+.1f} ps")
        print(f"{corner:6} {port:16} {clock:8} {FIGURES[(direction, delay)]:23} "
              f"{full[key]:8.1f} {model[key]:8.1f} {difference:+9.1f}{mark}")

    for fault in faults:
        print(f"view check: {fault}", file=sys.stderr)
    print(f"view check: {len(full)} figures, tolerance {args.tolerance} ps {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper", help="a netlist that holds the view's cell, every port wired through")
    make.add_argument("netlist")
    make.add_argument("design")
    make.add_argument("out")
    check = commands.add_parser("compare", help="the figures of scripts/check_top_views.tcl, view against full")
    check.add_argument("logs", nargs="+")
    check.add_argument("--tolerance", type=float, default=5.0, help="ps")
    args = parser.parse_args()
    return wrapper(args) if args.command == "wrapper" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
