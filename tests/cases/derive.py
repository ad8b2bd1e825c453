#!/usr/bin/env python3
"""Bad inputs for the check cases, derived from the build's results or the RTL.

Every edit must hit exactly the place it names, or the script stops with an
error, so a case never runs on an input that is good by accident.
"""
import argparse
import json
import re
import sys
from pathlib import Path

BUFFERS = re.compile(r"^(HB|BUF|INV)")
SCAN_FLOP = re.compile(r"^SDFH")
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")


def fail(text):
    sys.exit(f"derive: {text}")


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"{where}: '{old}' found {count} times, not once")
    return text.replace(old, new)


# netlist

class Netlist:
    """Cell instances of one flat module, each kept as its statement text."""

    def __init__(self, path):
        self.statements = Path(path).read_text().split(";")
        self.cells = {}
        self.loads = {}
        for index, statement in enumerate(self.statements):
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell, name = match.groups()
            pins = dict(CONNECTION.findall(statement))
            self.cells[name] = (cell, pins, index)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def next_flop(self, net):
        """The one scan flop whose SI the net reaches through buffers, or None."""
        found = []
        for name, pin in self.loads.get(net, []):
            cell, pins, _ = self.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(name)
            elif BUFFERS.match(cell) and pin == "A" and "Y" in pins:
                following = self.next_flop(pins["Y"])
                if following:
                    found.append(following)
        return found[0] if len(found) == 1 else None

    def chain(self, port, depth):
        """The first depth flops of the chain that starts at port."""
        flops = []
        net = port
        while len(flops) < depth:
            flop = self.next_flop(net)
            if flop is None:
                fail(f"chain from {port} ends after {len(flops)} flops")
            flops.append(flop)
            net = self.cells[flop][1]["QN"]
        return flops

    def set_pin(self, name, pin, net):
        _, pins, index = self.cells[name]
        old = re.compile(r"\." + pin + r"\(\s*" + re.escape(pins[pin]) + r"\s*\)")
        # an escaped name ends at white space
        connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
        statement, count = old.subn(lambda match: connection, self.statements[index])
        if count != 1:
            fail(f"{name}: pin {pin} found {count} times, not once")
        self.statements[index] = statement

    def write(self, path):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(";".join(self.statements))


def scan_cross(args):
    netlist = Netlist(args.netlist)
    first = netlist.chain(f"scan_in[{args.chains[0]}]", args.depth)[-1]
    second = netlist.chain(f"scan_in[{args.chains[1]}]", args.depth)[-1]
    first_net = netlist.cells[first][1]["SI"]
    second_net = netlist.cells[second][1]["SI"]
    netlist.set_pin(first, "SI", second_net)
    netlist.set_pin(second, "SI", first_net)
    netlist.write(args.out)
    print(f"derive: scan links of {first} and {second} swapped")


def scan_break(args):
    netlist = Netlist(args.netlist)
    flop = netlist.chain(f"scan_in[{args.chain}]", args.depth)[-1]
    netlist.set_pin(flop, "SI", "1'b0")
    netlist.write(args.out)
    print(f"derive: scan input of {flop} tied to 0")


def output_inverted(args):
    text = Path(args.netlist).read_text()
    pattern = re.compile(r"\b(BUFx\w+?)(_ASAP7_75t_\w+)(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\(" + re.escape(args.port) + r"\)\);)")
    matches = pattern.findall(text)
    if len(matches) != 1:
        fail(f"{len(matches)} buffers drive {args.port}, not one")
    text = pattern.sub(r"INVx2\2\3", text)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"derive: {matches[0][0]}{matches[0][1]} at {args.port} made an inverter")


def period(args):
    text = replace_once(Path(args.sdc).read_text(), f"set core_period {args.old}\n",
                        f"set core_period {args.new}\n", args.sdc)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"derive: core_clk period {args.old} ps cut to {args.new} ps")


def reference_dropped(args):
    # port delays counted from the clock pin, as written before the tree is built
    text = Path(args.sdc).read_text()
    delays = len(re.findall(r"^set_(input|output)_delay ", text, re.MULTILINE))
    text, count = re.subn(r" -reference_pin \[get_pins \{[^}]+\}\]", "", text)
    if count == 0 or count != delays:
        fail(f"{args.sdc}: {count} reference pins in {delays} port delays")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"derive: reference pin dropped from {count} port delays")


def rename_module(args):
    pattern = re.compile(r"^module " + re.escape(args.old) + r" \(", re.MULTILINE)
    text, count = pattern.subn(f"module {args.new} (", Path(args.netlist).read_text())
    if count != 1:
        fail(f"{args.netlist}: module {args.old} found {count} times, not once")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"derive: module {args.old} renamed {args.new}")


def reset_kept(args):
    # the merge's response valid holds its value through reset instead of clearing
    source = Path("rtl/l2pc_merge.sv")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = replace_once(source.read_text(), "        rsp_valid[c] <= 1'b0;\n",
                        "        rsp_valid[c] <= rsp_valid[c];\n", str(source))
    (out / source.name).write_text(text)

    design = json.loads(Path("designs/l2pc_top.json").read_text())
    files = [str(out / source.name) if name == str(source) else name for name in design["files"]]
    files += sorted(str(path) for path in Path("models").glob("*.sv"))
    files += ["tb/l2pc_kit_models.sv"] + design["bench"]["files"]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"derive: rsp_valid keeps its value through reset in {out / source.name}")


def bench_on_old_rtl(args):
    # the release 1.1 bench and runs on the RTL of release 1.0
    design = json.loads(Path("designs/l2pc_top_eco.json").read_text())
    old = json.loads(Path("designs/l2pc_top.json").read_text())
    if [Path(name).name for name in design["files"]] != [Path(name).name for name in old["files"]]:
        fail("designs/l2pc_top_eco.json and designs/l2pc_top.json list other RTL files")
    design["files"] = old["files"]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"derive: the release 1.1 bench on the RTL of release 1.0 in {out}")


def top_pins(args):
    # a top DEF that holds only the outline and pins of the reference, with one fault at most
    design, units, outline, pins, powers, edges = None, None, [], {}, {}, {}
    for line in Path(args.reference).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "design":
            design = words[1]
        elif words[0] == "units":
            units = int(words[1])
        elif words[0] == "outline":
            values = [int(word) for word in words[1:]]
            outline = list(zip(values[0::2], values[1::2]))
        elif words[0] == "edge":
            edge = words[1]
        elif words[0] == "pin":
            pins[words[1]] = [words[2], words[3], [int(word) for word in words[4:]]]
            edges[words[1]] = edge
        elif words[0] == "power":
            powers[words[1]] = (words[2], [])
            power = words[1]
        elif words[0] == "shape":
            powers[power][1].append((words[1], [int(word) for word in words[2:]]))
        else:
            fail(f"{args.reference}: cannot read '{line}'")

    def known(name):
        if name not in pins:
            fail(f"{args.reference}: no signal pin {name}")
        return pins[name]

    if args.move:
        name, dx, dy = args.move[0], int(args.move[1]), int(args.move[2])
        box = known(name)[2]
        box[:] = [box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy]
        print(f"derive: {name} moved by ({dx}, {dy}) DEF units")
    if args.swap:
        first, second = args.swap
        if edges.get(first) != edges.get(second):
            fail(f"{first} and {second} are not on one edge")
        one, other = known(first)[2], known(second)[2]
        one_centre = ((one[0] + one[2]) // 2, (one[1] + one[3]) // 2)
        other_centre = ((other[0] + other[2]) // 2, (other[1] + other[3]) // 2)
        for box, start, end in ((one, one_centre, other_centre), (other, other_centre, one_centre)):
            box[:] = [box[0] - start[0] + end[0], box[1] - start[1] + end[1],
                      box[2] - start[0] + end[0], box[3] - start[1] + end[1]]
        print(f"derive: {first} and {second} swapped on the {edges[first]} edge")
    if args.drop:
        known(args.drop)
        del pins[args.drop]
        print(f"derive: {args.drop} left out")
    if args.die_east:
        east = max(x for x, _ in outline)
        corners = [index for index, (x, _) in enumerate(outline) if x == east]
        if len(corners) != 2:
            fail(f"{args.reference}: {len(corners)} outline corners on the east edge, not two")
        outline = [(args.die_east if x == east else x, y) for x, y in outline]
        print(f"derive: die's east edge moved from x = {east} to {args.die_east}")
    append = {}
    if args.append:
        known(args.append[0])
        append[args.append[0]] = " " + args.append[1]
        print(f"derive: '{args.append[1]}' added to {args.append[0]}")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {units} ;",
             "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in outline) + " ;",
             f"PINS {len(pins) + len(powers)} ;"]
    for name, (use, shapes) in powers.items():
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append("      + PORT")
        lines.extend(f"        + LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} )" for layer, (x0, y0, x1, y1) in shapes)
        lines.append("        + FIXED ( 0 0 ) N ;")
    for name, (direction, layer, (x0, y0, x1, y1)) in pins.items():
        # placed at the shape's centre, as the layout tool writes pins, where the centre is on the grid
        x, y = ((x0 + x1) // 2, (y0 + y1) // 2) if (x0 + x1) % 2 == 0 and (y0 + y1) % 2 == 0 else (x0, y0)
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL{append.get(name, '')}")
        lines.append("      + PORT")
        lines.append(f"        + LAYER {layer} ( {x0 - x} {y0 - y} ) ( {x1 - x} {y1 - y} )")
        lines.append(f"        + FIXED ( {x} {y} ) N ;")
    lines += ["END PINS", "END DESIGN"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)

    command = commands.add_parser("scan-cross", help="swap the scan links of two chains at one depth")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--chains", type=int, nargs=2, default=[0, 1])
    command.add_argument("--depth", type=int, default=100)
    command.set_defaults(run=scan_cross)

    command = commands.add_parser("scan-break", help="tie one scan flop's SI to 0")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--chain", type=int, default=2)
    command.add_argument("--depth", type=int, default=100)
    command.set_defaults(run=scan_break)

    command = commands.add_parser("output-inverted", help="make the buffer at one output port an inverter")
    command.add_argument("netlist")
    command.add_argument("port")
    command.add_argument("out")
    command.set_defaults(run=output_inverted)

    command = commands.add_parser("period", help="shorten the core_clk period of the top's SDC")
    command.add_argument("sdc")
    command.add_argument("out")
    command.add_argument("--old", type=int, default=909)
    command.add_argument("--new", type=int, default=850)
    command.set_defaults(run=period)

    command = commands.add_parser("reference-dropped", help="drop the reference pin of every port delay of a hand-off SDC")
    command.add_argument("sdc")
    command.add_argument("out")
    command.set_defaults(run=reference_dropped)

    command = commands.add_parser("rename-module", help="rename a netlist's module")
    command.add_argument("netlist")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("out")
    command.set_defaults(run=rename_module)

    command = commands.add_parser("reset-kept", help="RTL whose response valid keeps its value in reset")
    command.add_argument("out")
    command.set_defaults(run=reset_kept)

    command = commands.add_parser("bench-on-old-rtl", help="the release 1.1 bench on the RTL of release 1.0")
    command.add_argument("out")
    command.set_defaults(run=bench_on_old_rtl)

    command = commands.add_parser("top-pins", help="a top DEF of the outline and pins of a reference, with one fault")
    command.add_argument("reference")
    command.add_argument("out")
    faults = command.add_mutually_exclusive_group()
    faults.add_argument("--move", nargs=3, metavar=("PIN", "DX", "DY"))
    faults.add_argument("--swap", nargs=2, metavar="PIN")
    faults.add_argument("--drop", metavar="PIN")
    faults.add_argument("--die-east", type=int, metavar="X")
    faults.add_argument("--append", nargs=2, metavar=("PIN", "TEXT"))
    command.set_defaults(run=top_pins)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
