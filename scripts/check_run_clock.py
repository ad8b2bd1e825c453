#!/usr/bin/env python3
"""Holds a testbench log to the core clock period asked for and to the minimum core reset."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--reset-cycles", type=int, required=True, help="the minimum core reset in cycles of that period")
    args = parser.parse_args()

    try:
        text = Path(args.log).read_text()
    except OSError as error:
        print(f"run clock: {error} FAIL")
        return 1

    # lines of tests/clock_reset_monitor.sv
    periods = sorted({int(value) for value in re.findall(r"^clock monitor: core_clk period (\d+) ps from", text, re.M)})
    resets = [(int(cycles), float(ns)) for cycles, ns in
              re.findall(r"^clock monitor: core reset held (\d+) core_clk cycles \(([0-9.]+) ns\)", text, re.M)]
    asked = round(args.period_ns * 1000)

    failures = []
    if not periods:
        failures.append("no core_clk period")
    elif periods != [asked]:
        failures.append(f"core_clk ran at {' and '.join(map(str, periods))} ps, not the {asked} ps asked")
    if not resets:
        failures.append("no core reset released")
    else:
        cycles, ns = min(resets)
        if cycles < args.reset_cycles:
            failures.append(f"the shortest core reset held {cycles} cycles ({ns:.3f} ns), fewer than {args.reset_cycles}")

    for failure in failures:
        print(f"run clock: {failure} (log {args.log}) FAIL")
    if failures:
        return 1
    cycles, ns = min(resets)
    count = f"{len(resets)} core reset{'s' if len(resets) > 1 else ''}"
    print(f"run clock: core_clk {asked} ps as asked, {count}, the shortest {cycles} cycles "
          f"({ns:.3f} ns), at least {args.reset_cycles} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
