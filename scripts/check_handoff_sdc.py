#!/usr/bin/env python3
"""Write the hand-off SDC of each corner and time it against the project's constraints on the final layout."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SLACK = re.compile(r"^worst (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)\s*$")
ERROR = re.compile(r"\[ERROR|^Error|^sdc timing:")
WARNING = re.compile(r"\[WARNING")


def handoff_file(template, corner):
    return template.replace("{corner}", corner.lower())


def start(session, args, threads):
    _, (name, libs, spef), sdc, log, write = session
    env = dict(os.environ, L2PC_LEFS=args.lefs, L2PC_DEF=args.def_file, L2PC_SDC=sdc, L2PC_MODE=args.mode,
               L2PC_CORNERS=name)
    env[f"L2PC_LIBS_{name}"] = libs
    env[f"L2PC_SPEF_{name}"] = spef
    if write:
        env["L2PC_HANDOFF_SDC"] = handoff_file(args.sdc, name)
        Path(env["L2PC_HANDOFF_SDC"]).unlink(missing_ok=True)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
               str(Path(__file__).with_name("handoff_sdc.tcl"))]
    with open(log, "w") as output:
        return subprocess.Popen(command, env=env, stdout=output, stderr=subprocess.STDOUT)


def read_log(log, corner, status):
    slack, faults, warnings = None, [], set()
    for line in Path(log).read_text(errors="replace").splitlines():
        match = SLACK.match(line)
        if match and match.group(1) == corner:
            slack = {"setup": float(match.group(2)), "hold": float(match.group(3))}
        elif ERROR.search(line):
            faults.append(line.strip())
        elif WARNING.search(line):
            warnings.add(line.strip())
    if status != 0:
        faults.append(f"exit {status}")
    if slack is None:
        faults.append(f"no slack at {corner}")
    return slack or {}, faults, warnings


# Sessions run side by side, as many at a time as there are threads.
def run(sessions, args):
    results = []
    for first in range(0, len(sessions), args.threads):
        batch = sessions[first:first + args.threads]
        threads = max(1, args.threads // len(batch))
        processes = [start(session, args, threads) for session in batch]
        for session, process in zip(batch, processes):
            label, (name, _, _), _, log, _ = session
            results.append((label, name, log, *read_log(log, name, process.wait())))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True, help="design and mode, for the report and the logs")
    parser.add_argument("--sdc", required=True, help="the hand-off SDCs, with {corner} for the corner's name")
    parser.add_argument("--original", required=True, help="the project's SDC files of the mode")
    parser.add_argument("--mode", required=True, help="L2PC_MODE for the project's SDC")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBS", "SPEF"))
    parser.add_argument("--write", action="store_true", help="write each corner's hand-off SDC first")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()
    if "{corner}" not in args.sdc:
        parser.error("--sdc must name the corner's file with {corner}")

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    names = [corner[0] for corner in args.corner]

    # Every session loads one corner, as the sign-off does. The original
    # session of a corner writes that corner's file, and the hand-off session
    # can only start once the file is there.
    originals = [("original", corner, args.original, logs / f"{args.name}_{corner[0]}_original.log", args.write)
                 for corner in args.corner]
    handoffs = [("handoff", corner, handoff_file(args.sdc, corner[0]), logs / f"{args.name}_{corner[0]}_handoff.log", False)
                for corner in args.corner]
    if args.write:
        results = run(originals, args) + run(handoffs, args)
    else:
        results = run(originals + handoffs, args)

    slacks, warnings, faults = {}, {}, []
    for label, name, log, slack, problems, found in results:
        slacks[(name, label)] = slack
        warnings[(name, label)] = found
        faults += [f"{args.name} {name} {label}: {problem} (log {log})" for problem in problems]

    # A warning that only the hand-off session gives, such as a pin not found,
    # means that a constraint was lost on the way.
    for name in names:
        for warning in sorted(warnings[(name, "handoff")] - warnings[(name, "original")]):
            faults.append(f"{args.name} {name} hand-off only: {warning}")

    width = max(18, len(args.name))
    print(f"{'design and mode':{width}} {'corner':6} {'check':5} {'original':>9} {'hand-off':>9} {'diff':>6}  (one corner a session)")
    for name in names:
        for check in ("setup", "hold"):
            original = slacks[(name, "original")].get(check)
            handoff = slacks[(name, "handoff")].get(check)
            if original is None or handoff is None:
                continue
            difference = handoff - original
            verdict = "ok" if abs(difference) <= args.tolerance else "over"
            if verdict != "ok":
                faults.append(f"{args.name} {name} {check}: {difference:+.2f} ps, over {args.tolerance} ps")
            print(f"{args.name:{width}} {name:6} {check:5} {original:9.2f} {handoff:9.2f} {difference:+6.2f} {verdict}")

    for fault in faults:
        print(fault, file=sys.stderr)
    print(f"{args.name}: hand-off SDC {'FAIL' if faults else 'PASS'} (tolerance {args.tolerance} ps)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
