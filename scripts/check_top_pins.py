#!/usr/bin/env python3
"""Die outline, pins and pin order of a top DEF against a reference written from a released top."""
import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

from pin_order import ORIENTATIONS, DefError, edges_of, place_on_edges

NAME = "check_top_pins"
SHOWN_FAULTS = 40


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []

    @property
    def power(self):
        return self.special or self.use in ("POWER", "GROUND")


class Layout:
    def __init__(self, source):
        self.source = source
        self.design = None
        self.units = None
        self.outline = None
        self.pins = {}
        self.order = {}

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if not pin.power}

    def power_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin.power}

    def um(self, value):
        return Fraction(value, self.units)

    def place(self):
        """Edge and order along it of every signal pin, as the hand-off's pin lists give them."""
        signals = self.signal_pins()
        for name, pin in signals.items():
            if len(pin.shapes) != 1:
                raise DefError(f"{self.source}: signal pin {name} has {len(pin.shapes)} shapes, the check reads one")
        boxes = {name: (pin.shapes[0][0], tuple(value / self.units for value in pin.shapes[0][1]))
                 for name, pin in signals.items()}
        edges = edges_of(self.outline, self.units)
        placed = place_on_edges(edges, boxes)
        self.order = {edge[0]: [pin for _, pin, _ in placed[edge[0]]] for edge in edges if edge[0] in placed}


# DEF

def def_tokens(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise DefError(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2]), index + 4
    except ValueError:
        raise DefError(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")


def read_pin(statement, where):
    tokens = def_tokens(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: cannot read pin statement '{statement[:80]}'")
    pin = Pin(tokens[1])
    where = f"{where}: pin {pin.name}"
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{where}: cannot read '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = tokens[index]
            index += 1
        elif keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = tokens[index]
            index += 1
            if tokens[index:index + 1] == ["MASK"]:
                index += 2
            x0, y0, index = point(tokens, index, where)
            x1, y1, index = point(tokens, index, where)
            port["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None or port["place"] is not None:
                raise DefError(f"{where}: a placement without its own port")
            x, y, index = point(tokens, index, where)
            if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                raise DefError(f"{where}: no orientation after {keyword}")
            port["place"] = (x, y, tokens[index])
            index += 1
        else:
            raise DefError(f"{where}: unknown keyword {keyword}")

    if not ports:
        raise DefError(f"{where}: no shape")
    for port in ports:
        if not port["shapes"] or port["place"] is None:
            raise DefError(f"{where}: a port without a shape or placement")
        px, py, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
            pin.shapes.append((layer, (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))))
    pin.shapes.sort()
    return pin


def read_def(path):
    layout = Layout(path)
    declared = None
    section = []
    ended = False
    with open(path) as lines:
        for line in lines:
            if declared is None:
                if line.startswith("DESIGN "):
                    layout.design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS "):
                    layout.units = int(line.split()[3])
                elif line.startswith("DIEAREA "):
                    if not line.rstrip().endswith(";"):
                        raise DefError(f"{path}: DIEAREA runs over more than one line")
                    tokens = def_tokens(line)
                    index, layout.outline = 1, []
                    while tokens[index] != ";":
                        x, y, index = point(tokens, index, f"{path}: DIEAREA")
                        layout.outline.append((x, y))
                elif line.startswith("PINS "):
                    match = re.match(r"PINS (\d+) ;", line)
                    if not match:
                        raise DefError(f"{path}: cannot read '{line.strip()}'")
                    declared = int(match.group(1))
            elif line.startswith("END PINS"):
                ended = True
                break
            else:
                section.append(line)
    if layout.design is None or layout.units is None or not layout.outline or declared is None:
        raise DefError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS")
    if not ended:
        raise DefError(f"{path}: the PINS section does not end")
    if len(layout.outline) == 2:
        (x0, y0), (x1, y1) = layout.outline
        layout.outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    statements = [text.strip() for text in " ".join(section).split(";")]
    if statements[-1]:
        raise DefError(f"{path}: the last pin statement has no ';'")
    for statement in statements[:-1]:
        pin = read_pin(statement, path)
        if pin.name in layout.pins:
            raise DefError(f"{path}: pin {pin.name} given twice")
        layout.pins[pin.name] = pin
    if len(layout.pins) != declared:
        raise DefError(f"{path}: PINS {declared} declared, {len(layout.pins)} read")
    layout.place()
    return layout


# reference file

def write_reference(layout, path, command):
    lines = [f"# Generated by {command}; not edited by hand.",
             f"# Outline and pins of {layout.design} from {layout.source}, in DEF units, absolute.",
             "# Pins are listed edge by edge, in order from the edge's south or west end.",
             f"design {layout.design}",
             f"units {layout.units}",
             "outline " + " ".join(f"{x} {y}" for x, y in layout.outline)]
    signals = layout.signal_pins()
    for edge, names in layout.order.items():
        lines.append(f"edge {edge} {len(names)}")
        for name in names:
            layer, box = signals[name].shapes[0]
            lines.append(f"pin {name} {signals[name].direction} {layer} " + " ".join(map(str, box)))
    for name, pin in sorted(layout.power_pins().items()):
        lines.append(f"power {name} {pin.use} {len(pin.shapes)}")
        for layer, box in pin.shapes:
            lines.append(f"shape {layer} " + " ".join(map(str, box)))
    Path(path).write_text("\n".join(lines) + "\n")


def read_reference(path):
    layout = Layout(path)
    pin = None
    expected = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            where = f"{path}, line {number}"
            if not words or words[0].startswith("#"):
                continue
            try:
                kind = words[0]
                if kind == "design" and len(words) == 2:
                    layout.design = words[1]
                elif kind == "units" and len(words) == 2:
                    layout.units = int(words[1])
                elif kind == "outline" and len(words) > 2 and len(words) % 2 == 1:
                    values = [int(word) for word in words[1:]]
                    layout.outline = list(zip(values[0::2], values[1::2]))
                elif kind == "edge" and len(words) == 3 and words[1] not in layout.order:
                    edge = words[1]
                    layout.order[edge] = []
                    expected[("edge", edge)] = int(words[2])
                elif kind == "pin" and len(words) == 8 and layout.order and words[1] not in layout.pins:
                    pin = Pin(words[1])
                    pin.direction = words[2]
                    pin.shapes = [(words[3], tuple(int(word) for word in words[4:]))]
                    layout.pins[pin.name] = pin
                    layout.order[edge].append(pin.name)
                elif kind == "power" and len(words) == 4 and words[1] not in layout.pins:
                    pin = Pin(words[1])
                    pin.use = words[2]
                    pin.special = True
                    layout.pins[pin.name] = pin
                    expected[("power", pin.name)] = int(words[3])
                elif kind == "shape" and len(words) == 6 and pin is not None and pin.power:
                    pin.shapes.append((words[1], tuple(int(word) for word in words[2:])))
                else:
                    raise ValueError
            except ValueError:
                raise DefError(f"{where}: cannot read '{line.strip()[:80]}'")
    if layout.design is None or layout.units is None or not layout.outline or not layout.order:
        raise DefError(f"{path}: no design, units, outline or edge")
    for (kind, name), count in expected.items():
        found = len(layout.order[name]) if kind == "edge" else len(layout.pins[name].shapes)
        if found != count:
            raise DefError(f"{path}: {kind} {name} gives {count} lines, {found} follow")
    return layout


# comparison

def um_text(values):
    return ", ".join(f"{float(value):g}" for value in values)


def compare(reference, layout, power):
    faults = []

    if layout.design != reference.design:
        faults.append(f"design {layout.design}, the reference {reference.design}")
    outline = [(layout.um(x), layout.um(y)) for x, y in layout.outline]
    expected = [(reference.um(x), reference.um(y)) for x, y in reference.outline]
    if outline != expected:
        faults.append("die outline " + " ".join(f"({um_text(corner)})" for corner in outline)
                      + " um, the reference " + " ".join(f"({um_text(corner)})" for corner in expected))

    # signal pins
    signals, wanted = layout.signal_pins(), reference.signal_pins()
    for name in sorted(set(wanted) - set(signals)):
        faults.append(f"pin {name} of the reference is missing")
    for name in sorted(set(signals) - set(wanted)):
        faults.append(f"pin {name} is not in the reference")
    edge_of = {name: edge for edge, names in layout.order.items() for name in names}
    reference_edge_of = {name: edge for edge, names in reference.order.items() for name in names}
    for name in sorted(set(signals) & set(wanted)):
        pin, good = signals[name], wanted[name]
        layer, box = pin.shapes[0][0], [layout.um(value) for value in pin.shapes[0][1]]
        good_layer, good_box = good.shapes[0][0], [reference.um(value) for value in good.shapes[0][1]]
        if pin.direction != good.direction:
            faults.append(f"pin {name} is {pin.direction}, the reference {good.direction}")
        if layer != good_layer:
            faults.append(f"pin {name} on {layer}, the reference on {good_layer}")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        good_centre = ((good_box[0] + good_box[2]) / 2, (good_box[1] + good_box[3]) / 2)
        if centre != good_centre:
            faults.append(f"pin {name} moved from ({um_text(good_centre)}) to ({um_text(centre)}) um")
        size = (box[2] - box[0], box[3] - box[1])
        good_size = (good_box[2] - good_box[0], good_box[3] - good_box[1])
        if size != good_size:
            faults.append(f"pin {name} is {float(size[0]):g} x {float(size[1]):g} um, "
                          f"the reference {float(good_size[0]):g} x {float(good_size[1]):g} um")
        if edge_of[name] != reference_edge_of[name]:
            faults.append(f"pin {name} on the {edge_of[name]} edge, the reference on {reference_edge_of[name]}")

    # order along each edge, of the pins that both put there
    for edge in sorted(set(reference.order) | set(layout.order)):
        good = reference.order.get(edge, [])
        found = layout.order.get(edge, [])
        both = set(good) & set(found)
        good = [name for name in good if name in both]
        found = [name for name in found if name in both]
        places = [index for index, (mine, theirs) in enumerate(zip(found, good)) if mine != theirs]
        if places:
            first = places[0]
            faults.append(f"{edge} edge order: {found[first]} is pin {first + 1} of {len(found)}, "
                          f"the reference has {good[first]} there ({len(places)} places differ)")

    # power pins, when the DEF carries them
    notes = []
    powers, wanted_powers = layout.power_pins(), reference.power_pins()
    if not powers and not power:
        if wanted_powers:
            notes.append(f"no power pins in {layout.source}, so {', '.join(sorted(wanted_powers))} not compared")
    else:
        for name in sorted(set(wanted_powers) | set(powers)):
            if name not in powers:
                faults.append(f"power pin {name} of the reference is missing")
                continue
            if name not in wanted_powers:
                faults.append(f"power pin {name} is not in the reference")
                continue
            shapes = {(layer, tuple(layout.um(value) for value in box)) for layer, box in powers[name].shapes}
            good = {(layer, tuple(reference.um(value) for value in box)) for layer, box in wanted_powers[name].shapes}
            if powers[name].use != wanted_powers[name].use:
                faults.append(f"power pin {name} is USE {powers[name].use}, the reference {wanted_powers[name].use}")
            if shapes != good:
                extra, lost = sorted(shapes - good), sorted(good - shapes)
                example = (extra or lost)[0]
                faults.append(f"power pin {name}: {len(lost)} of the reference's {len(good)} shapes missing, "
                              f"{len(extra)} not in the reference, such as {example[0]} ({um_text(example[1])})")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="reference file, written by --write")
    parser.add_argument("def_file", help="top DEF: floorplan, placed or final")
    parser.add_argument("--write", metavar="COMMAND",
                        help="write the reference from the DEF instead, naming COMMAND as its generator")
    parser.add_argument("--power", action="store_true",
                        help="the DEF must carry the reference's power pins (a final DEF)")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        if args.write:
            write_reference(layout, args.reference, args.write)
            print(f"{NAME}: wrote {args.reference}: {len(layout.signal_pins())} signal pins on "
                  f"{len(layout.order)} edges, {len(layout.power_pins())} power pins, from {args.def_file}")
            return 0
        reference = read_reference(args.reference)
        faults, notes = compare(reference, layout, args.power)
    except OSError as error:
        print(f"{NAME}: FAIL cannot read {error.filename}: {error.strerror}")
        return 1
    except (DefError, ValueError, IndexError) as error:
        print(f"{NAME}: FAIL {error}")
        return 1

    for fault in faults[:SHOWN_FAULTS]:
        print(f"{NAME}: FAIL {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"{NAME}: and {len(faults) - SHOWN_FAULTS} more")
    for note in notes:
        print(f"{NAME}: {note}")
    if faults:
        print(f"{NAME}: {args.def_file}: {len(faults)} difference{'s' if len(faults) != 1 else ''} "
              f"from {args.reference} FAIL")
        return 1
    edges = ", ".join(f"{len(names)} on {edge}" for edge, names in layout.order.items())
    powers = f" and {len(layout.power_pins())} power pins" if layout.power_pins() else ""
    print(f"{NAME}: {args.def_file}: outline, {len(layout.signal_pins())} signal pins ({edges}){powers} "
          f"as in {args.reference} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
