#!/usr/bin/env python3
"""Write a hand-off SDC and time it against the project's constraints on the final layout."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SLACK = re.compile(r"^worst (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)\s*$")
ERROR = re.compile(r"\[ERROR|^Error|^sdc timing:")
WARNING = re.compile(r"\[WARNING")


def start(label, sdc, corners, args, log, write=False):
    env = dict(os.environ, L2PC_LEFS=args.lefs, L2PC_DEF=args.def_file, L2PC_SDC=sdc, L2PC_MODE=args.mode,
               L2PC_CORNERS=" ".join(name for name, _, _ in corners))
    if write:
        env["L2PC_HANDOFF_SDC"] = args.sdc
    for name, libs, spef in corners:
        env[f"L2PC_LIBS_{name}"] = libs
        env[f"L2PC_SPEF_{name}"] = spef
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
               str(Path(__file__).with_name("handoff_sdc.tcl"))]
    with open(log, "w") as output:
        process = subprocess.Popen(command, env=env, stdout=output, stderr=subprocess.STDOUT)
    return label, [name for name, _, _ in corners], log, process


def read_log(log, corners, status):
    slack, faults, warnings = {}, [], set()
    for line in Path(log).read_text(errors="replace").splitlines():
        match = SLACK.match(line)
        if match:
            slack[match.group(1)] = {"setup": float(match.group(2)), "hold": float(match.group(3))}
        elif ERROR.search(line):
            faults.append(line.strip())
        elif WARNING.search(line):
            warnings.add(line.strip())
    if status != 0:
        faults.append(f"exit {status}")
    faults += [f"no slack at {corner}" for corner in corners if corner not in slack]
    return slack, faults, warnings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="design and mode, for the report and the logs")
    parser.add_argument("--sdc", required=True, help="the hand-off SDC")
    parser.add_argument("--original", required=True, help="the project's SDC files of the mode")
    parser.add_argument("--mode", required=True, help="L2PC_MODE for the project's SDC")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBS", "SPEF"))
    parser.add_argument("--together", action="store_true", help="all corners in one session, else one a session")
    parser.add_argument("--write", action="store_true", help="write the hand-off SDC first, all corners together")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    sessions = []
    if args.write:
        # The hand-off session needs the written file, so the two run in turn.
        sessions.append(start("original", args.original, args.corner, args, logs / f"{args.name}_original.log", True))
        sessions[-1][3].wait()
        sessions.append(start("handoff", args.sdc, args.corner, args, logs / f"{args.name}_handoff.log"))
    else:
        groups = [args.corner] if args.together else [[corner] for corner in args.corner]
        for corners in groups:
            part = "all" if args.together else corners[0][0]
            for label, sdc in (("original", args.original), ("handoff", args.sdc)):
                sessions.append(start(label, sdc, corners, args, logs / f"{args.name}_{part}_{label}.log"))

    results, warnings, faults = {}, {}, []
    for label, corners, log, process in sessions:
        slack, problems, found = read_log(log, corners, process.wait())
        for corner in corners:
            results[(corner, label)] = slack.get(corner, {})
            warnings[(corner, label)] = found
        faults += [f"{args.name} {label}: {problem} (log {log})" for problem in problems]

    # A warning that only the hand-off session gives, such as a pin not found,
    # means that a constraint was lost on the way.
    names = [name for name, _, _ in args.corner]
    for corner in names:
        for warning in sorted(warnings[(corner, "handoff")] - warnings[(corner, "original")]):
            faults.append(f"{args.name} {corner} hand-off only: {warning}")

    session = "corners together" if args.together or args.write else "one corner a session"
    width = max(18, len(args.name))
    print(f"{'design and mode':{width}} {'corner':6} {'check':5} {'original':>9} {'hand-off':>9} {'diff':>6}  ({session})")
    for corner in names:
        for check in ("setup", "hold"):
            original = results[(corner, "original")].get(check)
            handoff = results[(corner, "handoff")].get(check)
            if original is None or handoff is None:
                continue
            difference = handoff - original
            verdict = "ok" if abs(difference) <= args.tolerance else "over"
            if verdict != "ok":
                faults.append(f"{args.name} {corner} {check}: {difference:+.2f} ps, over {args.tolerance} ps")
            print(f"{args.name:{width}} {corner:6} {check:5} {original:9.2f} {handoff:9.2f} {difference:+6.2f} {verdict}")

    for fault in faults:
        print(fault, file=sys.stderr)
    print(f"{args.name}: hand-off SDC {'FAIL' if faults else 'PASS'} (tolerance {args.tolerance} ps)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
