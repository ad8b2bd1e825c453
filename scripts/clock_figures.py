#!/usr/bin/env python3
"""Print the clock figures of a sign-off report for every mode and corner.

The figures are the mean clock arrival at the port registers with their
spread, and the clock-pin slew, as sign-off's clocks check measured them.
Sign-off keeps the verdict. This script fails only when the report is
missing, was made from other files than those on disk, or lacks a figure.
"""
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

SPREAD = re.compile(r"^(\S+) ns \(at most (\S+)\), (\S+) at (\S+), mean (\S+); (\d+) of (\d+) port registers over$")
SLEW = re.compile(r"^(\S+) ps \(at most (\S+)\), (\S+); (\d+) of (\d+) pins over$")


class Missing(Exception):
    pass


def read_toml(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def modes_and_clocks(config_path):
    """Each mode of the configuration with the clocks its limits give it."""
    config = read_toml(config_path)
    modes = [mode["name"] for mode in config.get("mode", [])]
    if not modes:
        raise Missing(f"{config_path} names no mode")
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    clocks = {mode: [] for mode in modes}
    for include in includes:
        for clock in read_toml(include).get("timing", {}).get("clock", []):
            for mode in clock.get("modes", modes):
                if mode in clocks and clock["name"] not in clocks[mode]:
                    clocks[mode].append(clock["name"])
    for mode, names in clocks.items():
        if not names:
            raise Missing(f"the limits of {config_path} give mode {mode} no clock")
    return clocks


def stale_inputs(report):
    """Inputs of the clock figures that changed since the report was made.

    RTL, bench and GDS are left out: the figures don't depend on them, and a
    GDS merged again differs in its time stamp alone.
    """
    stale = []
    for path, digest in report.get("inputs", {}).items():
        if Path(path).suffix in (".sv", ".gds"):
            continue
        try:
            actual = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        except OSError:
            actual = None
        if actual != digest:
            stale.append(path)
    return stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the sign-off configuration the report was made from")
    parser.add_argument("report", help="report.json of a sign-off run that included the clocks check")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--typical", default="TT", help="the corner at which sign-off measures clock slew")
    args = parser.parse_args()
    name = Path(args.config).stem

    try:
        clocks = modes_and_clocks(args.config)
        try:
            report = json.loads(Path(args.report).read_text())
        except OSError:
            raise Missing(f"no report {args.report}; run sign-off with the clocks check first")
        except json.JSONDecodeError as error:
            raise Missing(f"{args.report} is not JSON ({error})")
        if report.get("name") != name:
            raise Missing(f"{args.report} is a report of {report.get('name')}, not of {name}")
        check = report.get("checks", {}).get("clocks")
        if not check or check.get("status") in (None, "not run"):
            raise Missing(f"{args.report} holds no clocks check")
        stale = stale_inputs(report)
        if stale:
            more = f" and {len(stale) - 1} more" if len(stale) > 1 else ""
            raise Missing(f"{args.report} was made from another {stale[0]}{more}")
    except Missing as error:
        print(f"clock figures {name}: {error} FAIL")
        return 1

    items = {item["name"]: item for item in check.get("items", [])}
    figures = check.get("figures", {})
    absent = []
    rows = []
    for mode, mode_clocks in clocks.items():
        for corner in args.corners:
            for clock in mode_clocks:
                row = [mode, corner, clock]
                figure = figures.get(f"clock_arrival_{clock}_{mode}_{corner}_ns", {}).get("value")
                item = items.get(f"port_skew/{mode}/{corner}/{clock}")
                match = SPREAD.match(item["text"]) if item else None
                if figure is None:
                    absent.append(f"clock_arrival_{clock}_{mode}_{corner}_ns")
                if not match:
                    absent.append(f"port_skew/{mode}/{corner}/{clock}")
                if figure is None or not match:
                    continue
                spread, limit, worst, _, _, over, registers = match.groups()
                row += [f"{figure:.4f}", f"{float(spread):.4f}", limit, registers, over, worst, item["status"]]
                rows.append(row)
            if corner != args.typical:
                continue
            item = items.get(f"slew/{mode}/{corner}")
            match = SLEW.match(item["text"]) if item else None
            if not match:
                absent.append(f"slew/{mode}/{corner}")
                continue
            slew, limit, worst, over, pins = match.groups()
            rows.append([mode, corner, "slew", slew, limit, pins, over, worst, item["status"]])

    print(f"clock figures {name}, from {args.report} (clocks check {check['status']}):")
    for row in rows:
        if row[2] == "slew":
            mode, corner, _, slew, limit, pins, over, worst, status = row
            print(f"  {mode:5} {corner}  clock pin slew {slew} ps, at most {limit}, "
                  f"{over} of {pins} pins over, worst {worst}: {status}")
        else:
            mode, corner, clock, mean, spread, limit, registers, over, worst, status = row
            print(f"  {mode:5} {corner}  {clock} port registers: mean arrival {mean} ns, spread {spread} ns, "
                  f"at most {limit}, {over} of {registers} over, worst {worst}: {status}")
    if absent:
        print(f"clock figures {name}: {len(absent)} absent from the report ({', '.join(absent[:4])}"
              f"{' ...' if len(absent) > 4 else ''}) FAIL")
        return 1
    print(f"clock figures {name}: {len(rows)} figures, none absent PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
