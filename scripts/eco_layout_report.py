#!/usr/bin/env python3
"""What the slice ECO's layout changed against release 1.0, from the two final DEFs.

Usage: eco_layout_report.py BEFORE.def AFTER.def CHANGES.txt DRC.rpt REPORT
"""

import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def sections(path):
    """Yields (section, statement) for each statement of COMPONENTS and NETS."""
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement)
                statement = []
    if section is not None:
        raise ValueError(f"{path}: section {section} never ends")


def read_def(path):
    cells = {}
    nets = {}
    for section, text in sections(path):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                raise ValueError(f"{path}: can't read component '{text[:80]}'")
            name, master, _, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
        else:
            match = re.match(r"- (\S+)", text)
            if not match:
                raise ValueError(f"{path}: can't read net '{text[:80]}'")
            name = match.group(1)
            head, _, routing = text.partition("+ ROUTED")
            pins = len(re.findall(r"\( \S+ \S+ \)", head.split("+")[0]))
            # Segments are compared as a set, because a rewritten wire may list them in another order.
            segments = sorted(part.strip() for part in re.split(r"\bNEW\b", routing.rstrip(" ;")))
            clock = "+ USE CLOCK" in head
            nets[name] = (pins, tuple(segments) if routing else (), clock)
    if not cells or not nets:
        raise ValueError(f"{path}: no components or no nets")
    return cells, nets


def read_changes(path):
    changes = {"add": set(), "remove": set(), "net": set(), "flop": set()}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in changes and len(words) == (3 if words[0] == "flop" else 2):
                # A new register keeps its RTL name, whose brackets the DEF holds escaped.
                changes[words[0]].add(re.sub(r"(?<!\\)([\[\]])", r"\\\1", words[1]))
            else:
                raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
    return changes


def count_violations(path):
    # The router's report holds one "violation type" line for each violation.
    with open(path) as file:
        return sum(1 for line in file if line.lower().startswith("violation type"))


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    before_def, after_def, changes_file, drc_file, report_file = sys.argv[1:]
    try:
        before_cells, before_nets = read_def(before_def)
        after_cells, after_nets = read_def(after_def)
        changes = read_changes(changes_file)
        violations = count_violations(drc_file)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_layout_report: {error}")

    def logic(cells):
        return {name for name, cell in cells.items() if not PHYSICAL.match(cell[0])}

    kept = logic(before_cells) & logic(after_cells)
    moved = sorted(name for name in kept if before_cells[name][1:] != after_cells[name][1:])
    resized = sorted(name for name in kept if before_cells[name][0] != after_cells[name][0])
    removed = logic(before_cells) - logic(after_cells)
    added = logic(after_cells) - logic(before_cells)
    taps_moved = sorted(
        name for name, cell in before_cells.items()
        if cell[0].startswith("TAPCELL") and after_cells.get(name) != cell
    )
    unlisted_removals = sorted(removed - changes["remove"])

    common = before_nets.keys() & after_nets.keys()
    rerouted = {name for name in common if before_nets[name][1] != after_nets[name][1]}
    listed = rerouted & changes["net"]
    new_nets = after_nets.keys() - before_nets.keys()
    clocks = {name for name in rerouted if before_nets[name][2]}
    unrouted = sorted(name for name, (pins, routing, _) in after_nets.items() if pins > 1 and not routing)

    rows = [
        ("1.0 cells moved or turned", len(moved)),
        ("1.0 taps moved or gone", len(taps_moved)),
        ("1.0 cells resized", len(resized)),
        ("cells added by the netlist step", len(added & changes["add"])),
        ("cells added by repair", len(added - changes["add"])),
        ("cells removed by the netlist step", len(removed & changes["remove"])),
        ("cells removed but not listed", len(unlisted_removals)),
        ("1.0 nets rerouted", len(rerouted)),
        ("  of them listed as changed", len(listed)),
        ("  of them not listed (neighbours, repair)", len(rerouted) - len(listed)),
        ("  of them clock nets", len(clocks)),
        ("new nets", len(new_nets)),
        ("1.0 nets gone", len(before_nets.keys() - after_nets.keys())),
        ("nets without wires", len(unrouted)),
        ("router violations", violations),
    ]
    width = max(len(label) for label, _ in rows)
    lines = [f"{label:<{width}}  {value:>7,}" for label, value in rows]
    for title, names in (("moved", moved), ("taps", taps_moved), ("unlisted removals", unlisted_removals),
                         ("without wires", unrouted)):
        for name in names[:20]:
            lines.append(f"{title}: {name}")
    text = "\n".join(lines) + "\n"
    with open(report_file, "w") as file:
        file.write(text)
    print(text, end="")

    # A 1.0 cell that moved or is gone unlisted, an unrouted net or a violation fails the ECO.
    faults = len(moved) + len(taps_moved) + len(unlisted_removals) + len(unrouted) + violations
    if faults:
        sys.exit(f"eco_layout_report: {faults} faults, see {report_file}")


if __name__ == "__main__":
    main()
