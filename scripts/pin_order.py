#!/usr/bin/env python3
"""Write the signal pins of each die edge from a final DEF, in order along the edge."""
import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
OPPOSITE = {"west": "east", "east": "west", "north": "south", "south": "north"}
NEAR_EDGE_UM = 1.0


class DefError(Exception):
    pass


def read_def(path):
    """Units, die outline and the signal pins as {name: (layer, box in um)}."""
    units, outline, section, inside = None, None, [], False
    with open(path, errors="replace") as lines:
        for line in lines:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif re.match(r"PINS \d+ ;", line):
                    inside = True
            elif line.startswith("END PINS"):
                break
            else:
                section.append(line)
    if units is None or not outline or not inside:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    pins = {}
    for statement in " ".join(section).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            raise DefError(f"{path}: can't read pin statement '{statement[:80]}'")
        if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        shape = re.search(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", statement)
        if not shape or not place or place.group(3) not in ORIENTATIONS:
            raise DefError(f"{path}: pin {name.group(1)} has no shape or placement that can be read")
        turn = ORIENTATIONS[place.group(3)]
        corners = [turn(int(shape.group(2)), int(shape.group(3))), turn(int(shape.group(4)), int(shape.group(5)))]
        px, py = int(place.group(1)), int(place.group(2))
        xs = [px + x for x, _ in corners]
        ys = [py + y for _, y in corners]
        pins[name.group(1)] = (shape.group(1), tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys))))
    return outline, units, pins


def edges_of(outline, units):
    """Each edge as (name, vertical, fixed coordinate, start, end) in um.

    The edges of the bounding box take the name of their side. The others are
    named after the side of the notch that they form, so the notch's west
    edge, which faces east, is notch_west.
    """
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    bounds = {"west": min(xs), "east": max(xs), "south": min(ys), "north": max(ys)}
    edges, seen = [], {}
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        dx, dy = x1 - x0, y1 - y0
        if dx and dy:
            raise DefError("the die outline is not rectilinear")
        normal = (dy, -dx) if area > 0 else (-dy, dx)
        facing = {(1, 0): "east", (-1, 0): "west", (0, 1): "north", (0, -1): "south"}[
            (int(normal[0] > 0) - int(normal[0] < 0), int(normal[1] > 0) - int(normal[1] < 0))]
        vertical = dx == 0
        fixed = x0 if vertical else y0
        name = facing if fixed == bounds[facing] else "notch_" + OPPOSITE[facing]
        seen[name] = seen.get(name, 0) + 1
        if seen[name] > 1:
            name = f"{name}_{seen[name]}"
        start, end = sorted((y0, y1) if vertical else (x0, x1))
        edges.append((name, vertical, fixed / units, start / units, end / units))
    return edges


def place_on_edges(edges, pins):
    """{edge: [(position, pin, layer)]} sorted along each edge."""
    placed = {}
    for pin, (layer, (x0, y0, x1, y1)) in pins.items():
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        best = None
        for name, vertical, fixed, start, end in edges:
            low, high, along = (x0, x1, centre_y) if vertical else (y0, y1, centre_x)
            if not start <= along <= end:
                continue
            distance = 0.0 if low <= fixed <= high else min(abs(low - fixed), abs(high - fixed))
            if best is None or distance < best[0]:
                best = (distance, name, round(along - start, 3))
        if best is None or best[0] > NEAR_EDGE_UM:
            raise DefError(f"pin {pin} lies on no edge of the die")
        placed.setdefault(best[1], []).append((best[2], pin, layer))
    for rows in placed.values():
        rows.sort()
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("def_file")
    parser.add_argument("out", help="folder for one EDGE.csv for each edge that holds pins")
    parser.add_argument("--reference", help="DEF whose pin placement the final DEF must keep")
    args = parser.parse_args()

    try:
        outline, units, pins = read_def(args.def_file)
        edges = edges_of(outline, units)
        placed = place_on_edges(edges, pins)
        faults = []
        if args.reference:
            _, reference_units, reference_pins = read_def(args.reference)
            reference = {pin: (edge, position, layer)
                         for edge, rows in place_on_edges(edges_of(outline, units), reference_pins).items()
                         for position, pin, layer in rows}
            final = {pin: (edge, position, layer) for edge, rows in placed.items() for position, pin, layer in rows}
            for pin in sorted(set(reference) | set(final)):
                if reference.get(pin) != final.get(pin):
                    faults.append(f"{pin}: {reference.get(pin)} in {args.reference}, {final.get(pin)} in {args.def_file}")
    except (DefError, OSError) as error:
        print(f"pin order: {error} FAIL", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.csv"):
        old.unlink()
    for name, vertical, fixed, start, end in edges:
        rows = placed.get(name, [])
        axis, along = ("x", "y") if vertical else ("y", "x")
        end_name = "south" if vertical else "west"
        if rows:
            with open(out / f"{name}.csv", "w") as listing:
                listing.write(f"# {args.design}, {name} edge at {axis} = {fixed:g} um, {along} = {start:g} to {end:g} um;"
                              f" positions from its {end_name} end\n")
                listing.write("pin,layer,position_um\n")
                for position, pin, layer in rows:
                    listing.write(f"{pin},{layer},{position:.3f}\n")
        layers = sorted({layer for _, _, layer in rows})
        span = f", {rows[0][1]} at {rows[0][0]:.3f} to {rows[-1][1]} at {rows[-1][0]:.3f} um" if rows else ""
        print(f"{args.design} {name}: {len(rows)} pins{' on ' + ' '.join(layers) if layers else ''}{span}")

    for fault in faults[:20]:
        print(f"pin order: {fault}", file=sys.stderr)
    if faults:
        print(f"pin order: {len(faults)} pins of {args.design} moved from {args.reference} FAIL", file=sys.stderr)
        return 1
    print(f"pin order: {sum(len(rows) for rows in placed.values())} pins of {args.design} on {len(placed)} edges"
          + (f", as placed in {args.reference}" if args.reference else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
