#!/usr/bin/env python3
"""Check that the grade's design descriptions name 1.1's RTL and bench with
only the grade's own patches applied.

Each grade description must list the same files as its 1.1 counterpart, in
the same order, from build/g1200/ in place of build/eco/. A file that the
grade's patches name must differ from 1.1's, and every other file must be
equal to it byte for byte.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ECO = "build/eco/"
GRADE = "build/g1200/"


def patched_files(patches):
    names = set()
    for patch in patches:
        for line in Path(patch).read_text().splitlines():
            match = re.match(r"\+\+\+ b/(\S+)", line)
            if match:
                names.add(GRADE + match.group(1))
    return names


def compare(eco_design, grade_design, patched):
    faults = []
    eco = json.loads(Path(eco_design).read_text())
    grade = json.loads(Path(grade_design).read_text())
    for part, eco_files, grade_files in (("RTL", eco["files"], grade["files"]),
                                         ("bench", eco["bench"]["files"], grade["bench"]["files"])):
        expected = [name.replace(ECO, GRADE, 1) for name in eco_files]
        if grade_files != expected:
            missing = sorted(set(expected) - set(grade_files))
            extra = sorted(set(grade_files) - set(expected))
            faults.append(f"{grade_design}: {part} files are not 1.1's from {GRADE}"
                          f" (missing {missing}, extra {extra})")
            continue
        for eco_file, grade_file in zip(eco_files, grade_files):
            for name in (eco_file, grade_file):
                if not Path(name).is_file():
                    faults.append(f"{grade_design}: {name} is missing")
            if faults:
                continue
            same = Path(eco_file).read_bytes() == Path(grade_file).read_bytes()
            if grade_file in patched and same:
                faults.append(f"{grade_design}: {grade_file} is 1.1's, though a grade patch names it")
            elif grade_file not in patched and not same:
                faults.append(f"{grade_design}: {grade_file} differs from 1.1's, and no grade patch names it")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("ECO_DESIGN", "GRADE_DESIGN"))
    parser.add_argument("--patch", action="append", default=[])
    args = parser.parse_args()

    patched = patched_files(args.patch)
    faults = []
    for eco_design, grade_design in args.pair:
        faults += compare(eco_design, grade_design, patched)
    for fault in faults:
        print(f"grade RTL and bench: {fault}")
    changed = ", ".join(sorted(name[len(GRADE):] for name in patched)) or "none"
    if faults:
        print("grade RTL and bench: not 1.1's files with the grade's patches FAIL")
        sys.exit(1)
    print(f"grade RTL and bench: 1.1's files, changed only by the grade's patches ({changed}) PASS")


if __name__ == "__main__":
    main()
