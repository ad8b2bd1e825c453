#!/usr/bin/env python3
"""Write the MANIFEST of the hand-off folder: each view, its make target and sha256."""
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

KINDS = [
    (r"\.gds$", "GDS"),
    (r"\.lef$", "LEF abstract"),
    (r"_shift_(ss|ff|tt)\.lib$", "Liberty shift {0}"),
    (r"_(ss|ff|tt)\.lib$", "Liberty {0}"),
    (r"\.v$", "netlist"),
    (r"_(slow|fast)\.spef$", "SPEF {0}"),
    (r"_(func|shift)_(ss|ff|tt)\.sdc$", "SDC {0} {1}"),
    (r"/pins/(\w+)\.csv$", "pin order {0}"),
]


def kind_of(path):
    for pattern, text in KINDS:
        match = re.search(pattern, path)
        if match:
            words = [word.upper() if word in ("ss", "ff", "tt") else word for word in match.groups()]
            return text.format(*words)
    raise ValueError(f"{path}: no kind of view known for this name")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.splitlines()
    state = f"dirty, {len(changes)} tracked files changed" if changes else "clean"
    return head, state


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+", metavar="TARGET:PATH")
    args = parser.parse_args()

    folder = Path(args.folder)
    rows, faults = [], []
    for entry in args.views:
        target, _, name = entry.partition(":")
        path = folder / name
        if not target or not name:
            faults.append(f"{entry}: not TARGET:PATH")
        elif not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name}: missing or empty")
        else:
            try:
                rows.append((name, kind_of("/" + name), target, path.stat().st_size, sha256(path)))
            except ValueError as error:
                faults.append(str(error))
    # A file in the folder that no entry names would go out unlisted.
    listed = {row[0] for row in rows} | {entry.partition(":")[2] for entry in args.views}
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if path.is_file() and name != "MANIFEST" and name not in listed:
            faults.append(f"{name}: in the folder but not listed")
    if faults:
        for fault in faults:
            print(f"manifest: {fault}", file=sys.stderr)
        print("manifest: FAIL", file=sys.stderr)
        return 1

    head, state = commit()
    width = max(len(row[0]) for row in rows)
    kind_width = max(len(row[1]) for row in rows)
    target_width = max(len(row[2]) for row in rows)
    with open(folder / "MANIFEST", "w") as manifest:
        manifest.write("# Adelaide-L2PC hand-off views\n")
        manifest.write(f"# commit {head} ({state})\n")
        manifest.write(f"# {'file':{width - 2}} {'view':{kind_width}} {'make target':{target_width}} {'bytes':>11} sha256\n")
        for name, kind, target, size, digest in rows:
            manifest.write(f"{name:{width}} {kind:{kind_width}} {target:{target_width}} {size:11d} {digest}\n")
    print(f"manifest: {len(rows)} views of commit {head[:12]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
