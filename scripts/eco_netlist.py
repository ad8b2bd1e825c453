#!/usr/bin/env python3
"""Netlist half of the slice's functional ECO: what to add, reconnect and remove.

usage: eco_netlist.py --old FINAL.v --def FINAL.def --new SYNTH.v --lef LEF... --out DIR

FINAL.v and FINAL.def are the signed-off layout; SYNTH.v is the synthesized
patched RTL. Registers, memories, clock gates and ports pair by name. Gates of
the new netlist are matched to the layout's gates bottom up: a gate whose
function class and input nets equal those of a layout gate reuses it (the
layout's buffers, delay cells and inverter pairs are looked through). Every
register, memory or clock-gate input and output port whose source then differs
from the layout's is a changed endpoint; the unmatched gates in its fan-in cone
are new cells, and layout cells that feed nothing afterwards are removed. New
registers become scan flops, stitched into the chain link nearest to them.

DIR receives plan.txt (the edits, read by the ECO's netlist stage),
changes.txt (added and removed cells, changed nets, new flops) and
summary.txt (counts and every changed endpoint).
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCAN_CELL = "SDFHx1_ASAP7_75t_L"
TIE_CELLS = {"TIEHI": "TIEHIx1_ASAP7_75t_L", "TIELO": "TIELOx1_ASAP7_75t_L"}
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
BUFFERS = re.compile(r"^(BUF|HB\d)$")


def cell_class(cell):
    match = re.match(r"^([A-Z0-9]+?)x(p?\d)", cell)
    if not match:
        return cell
    return match.group(1)


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                rest = words[1]
                width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", rest, flags=re.S)
                names = width.group(3) if width else rest
                for name in names.split(","):
                    name = unescape(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.aliases[unescape(left)] = unescape(right)
            elif keyword == "endmodule":
                continue
            else:
                match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not match:
                    raise SystemExit(f"eco_netlist: unparsed statement in {path}: {statement[:120]}")
                cell, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
                connections = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                    net = net.strip()
                    if net.startswith("{"):
                        bits = [unescape(bit) for bit in net[1:-1].split(",")]
                        for position, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
                        continue
                    net = unescape(net)
                    if net:
                        connections[pin] = net
                self.instances[name] = (cell, connections)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        for name, (cell, connections) in self.instances.items():
            pins = directions.get(cell)
            if pins is None:
                raise SystemExit(f"eco_netlist: no LEF view of cell {cell} ({name})")
            for pin, net in connections.items():
                if pin not in pins:
                    raise SystemExit(f"eco_netlist: cell {cell} has no pin {pin} ({name})")
                if pins[pin] == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.aliases.items():
            self.loads[right].append(("", left))

    def outputs(self, name):
        cell, connections = self.instances[name]
        return {pin: net for pin, net in connections.items() if self.directions[cell][pin] == "OUTPUT"}

    def inputs(self, name):
        cell, connections = self.instances[name]
        return {pin: net for pin, net in connections.items() if self.directions[cell][pin] != "OUTPUT"}


def boundary_kind(cell, macros):
    if cell in macros:
        return "macro"
    kind = cell_class(cell)
    if kind.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        return "state"
    return None


def read_def_locations(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    locations = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section, flags=re.S):
        locations[name.replace("\\", "")] = (int(x), int(y))
    return units, locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=128)
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    macros = set(args.macro)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Values of every net over a few cycles of the patched netlist from drawn states, so that
    # registers that follow each other (equal lines, counters) show up together; the layout's
    # netlist is evaluated on the same states. Nets pair where value and support agree.
    functions = read_functions(args.lib)
    old_values, new_values = trace(old, new, functions, macros, args.patterns, args.frames, 1)

    # layout nets by value and support; a gate's own output is preferred to a buffered copy
    index = {}
    buffered = {}
    for net, value in old_values.items():
        if net in ("1'b0", "1'b1"):
            continue
        driver = old.driver.get(net)
        is_buffer = bool(driver and driver[0] and BUFFERS.match(cell_class(old.instances[driver[0]][0])))
        if value not in index or (buffered[value] and not is_buffer):
            index[value] = net
            buffered[value] = is_buffer

    gates = [name for name, (cell, _) in new.instances.items() if not boundary_kind(cell, macros)]
    mapped = {"1'b0": "1'b0", "1'b1": "1'b1"}
    reused = {}
    created = set()
    for net, value in new_values.items():
        if value in index:
            mapped[net] = index[value]
        else:
            mapped[net] = None

    # Simulation only proposes pairs: each one, and each endpoint that looks unchanged, is
    # proved by SAT sweeping, and a pair without a proof counts as different.
    endpoint_pairs = []
    for name, (cell, connections) in new.instances.items():
        if boundary_kind(cell, macros) and name in old.instances:
            old_inputs = old.inputs(name)
            for pin, net in new.inputs(name).items():
                if pin not in ("CLK", "GCLK") and pin in old_inputs \
                        and new_values[net] == old_values[old_inputs[pin]]:
                    endpoint_pairs.append((net, old_inputs[pin]))
    for port, direction in new.ports.items():
        if direction == "output" and port in old.ports:
            net = new.aliases.get(port, port)
            if new_values[net] == old_values[port]:
                endpoint_pairs.append((net, port))
    candidate_pairs = sorted({(net, value) for net, value in mapped.items()
                              if value is not None and net in new.driver and new.driver[net][0]}
                             | set(endpoint_pairs))
    proved = prove_pairs(old, new, candidate_pairs, args.lib, macros, out)
    unproved = [pair for pair in candidate_pairs if pair not in proved]
    for net, value in unproved:
        if mapped.get(net) == value:
            mapped[net] = None
    print(f"eco_netlist: {len(candidate_pairs)} pairs proposed by simulation, {len(unproved)} without a proof")

    for name in gates:
        outputs = new.outputs(name)
        if all(mapped.get(net) is not None for net in outputs.values()):
            reused[name] = True
        else:
            created.add(name)
    missing_state = []
    for name, (cell, connections) in old.instances.items():
        if boundary_kind(cell, macros) and name not in new.instances:
            missing_state.append(name)

    def same(new_net, old_net):
        return (new_net, old_net) in proved

    def target(net):
        """The layout net that a new connection takes, or the new net itself."""
        value = mapped.get(net)
        if value is None:
            return ("new", net)
        return ("old", value)

    # changed endpoints
    changed = []
    new_state = []
    for name, (cell, connections) in new.instances.items():
        if not boundary_kind(cell, macros):
            continue
        if name not in old.instances:
            new_state.append(name)
            continue
        old_inputs = old.inputs(name)
        for pin, net in new.inputs(name).items():
            if pin == "CLK" or pin == "GCLK":
                continue
            if pin not in old_inputs:
                raise SystemExit(f"eco_netlist: {name} has no input {pin} in the layout")
            if same(net, old_inputs[pin]):
                continue
            kind, value = target(net)
            changed.append((name, pin, kind, value))
    for port, direction in new.ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        driver_net = port
        if port in new.aliases:
            driver_net = new.aliases[port]
        if same(driver_net, port):
            continue
        kind, value = target(driver_net)
        changed.append(("", port, kind, value))

    # new gates needed by the changed endpoints and new registers
    needed = set()
    stack = []
    for _, _, kind, value in changed:
        if kind == "new":
            stack.append(value)
    for name in new_state:
        for pin, net in new.inputs(name).items():
            if pin not in ("CLK",) and mapped.get(net, "x") is None:
                stack.append(net)
    while stack:
        net = stack.pop()
        driver = new.driver.get(net)
        if not driver or not driver[0] or driver[0] in needed:
            continue
        if driver[0] not in created:
            continue
        needed.add(driver[0])
        for pin, input_net in new.inputs(driver[0]).items():
            if mapped.get(input_net, "x") is None:
                stack.append(input_net)

    # layout cells left without loads once the endpoints move
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for name, pin, kind, value in changed:
        if not name:
            continue
        load_count[old.instances[name][1][pin]] -= 1
    for name in needed | set(new_state):
        for pin, net in new.inputs(name).items():
            if pin != "CLK" and mapped.get(net):
                load_count[mapped[net]] = load_count.get(mapped[net], 0) + 1
    for name, pin, kind, value in changed:
        if kind == "old":
            load_count[value] = load_count.get(value, 0) + 1
    removed = set()
    work = [net for net, count in load_count.items() if count == 0]
    while work:
        net = work.pop()
        driver = old.driver.get(net)
        if not driver or not driver[0] or driver[0] in removed:
            continue
        name = driver[0]
        cell = old.instances[name][0]
        if boundary_kind(cell, macros):
            continue
        if any(load_count.get(output, 0) > 0 for output in old.outputs(name).values()):
            continue
        removed.add(name)
        for pin, input_net in old.inputs(name).items():
            load_count[input_net] -= 1
            if load_count[input_net] == 0:
                work.append(input_net)

    # rough places: the mean of the layout cells that each new cell connects to
    units, locations = read_def_locations(args.def_file)

    def place_of(nets_touched):
        points = []
        for net in nets_touched:
            for inst, _ in old.loads.get(net, []) + ([old.driver[net]] if net in old.driver else []):
                if inst and inst in locations and inst not in removed:
                    points.append(locations[inst])
                    if len(points) > 12:
                        break
        if not points:
            return None
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    position = {}
    for name in sorted(needed):
        nets = [mapped[net] for net in new.inputs(name).values() if mapped.get(net)]
        position[name] = place_of(nets)
    for name, pin, kind, value in changed:
        if kind == "new" and name in locations:
            driver = new.driver[value][0]
            if driver in needed and position.get(driver) is None:
                position[driver] = locations[name]
    for name in new_state:
        nets = [mapped[net] for net in new.inputs(name).values() if mapped.get(net)]
        position[name] = place_of(nets)
    # fill the gaps from neighbours in the new netlist
    for _ in range(4):
        for name in sorted(needed) + new_state:
            if position.get(name) is not None:
                continue
            points = []
            for net in list(new.inputs(name).values()) + list(new.outputs(name).values()):
                for inst, _ in new.loads.get(net, []) + ([new.driver[net]] if net in new.driver else []):
                    if inst in position and position[inst] is not None:
                        points.append(position[inst])
                    elif inst in locations:
                        points.append(locations[inst])
            if points:
                position[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    unplaced = [name for name in sorted(needed) + new_state if position.get(name) is None]
    if unplaced:
        raise SystemExit(f"eco_netlist: no rough place for {len(unplaced)} new cells, first {unplaced[:5]}")

    # clock leaf and scan link of each new register
    flops = [(name, locations[name]) for name, (cell, _) in old.instances.items()
             if cell_class(cell).startswith("SDF") and name in locations and name not in removed]

    def clock_root(netlist, net):
        while True:
            driver = netlist.driver.get(net)
            if not driver or not driver[0]:
                return net
            cell = netlist.instances[driver[0]][0]
            kind = cell_class(cell)
            if kind == "ICG":
                return driver[0]
            if BUFFERS.match(kind) or kind == "INV":
                net = netlist.instances[driver[0]][1]["A"]
                continue
            return driver[0]

    root_of_flop = {}
    for name, _ in flops:
        root_of_flop[name] = clock_root(old, old.instances[name][1]["CLK"])
    stitched_sinks = set()
    flop_plan = []
    for name in new_state:
        cell = new.instances[name][0]
        if not cell_class(cell).startswith("DFF"):
            raise SystemExit(f"eco_netlist: new state element {name} ({cell}) is not a plain flop")
        root = clock_root(new, new.instances[name][1]["CLK"])
        if root not in old.instances and root not in old.ports:
            raise SystemExit(f"eco_netlist: clock root {root} of {name} is not in the layout")
        x, y = position[name]
        best = None
        for other, (ox, oy) in flops:
            if root_of_flop[other] != root:
                continue
            distance = abs(ox - x) + abs(oy - y)
            if best is None or distance < best[0]:
                best = (distance, other)
        if best is None:
            raise SystemExit(f"eco_netlist: no flop of clock root {root} for {name}")
        clock_net = old.instances[best[1]][1]["CLK"]
        # scan link: a flop whose SI comes straight from another flop's QN
        link = None
        for other, (ox, oy) in sorted(flops, key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y)):
            if other in stitched_sinks:
                continue
            si_net = old.instances[other][1].get("SI")
            driver = old.driver.get(si_net)
            if driver and driver[0] and cell_class(old.instances[driver[0]][0]).startswith("SDF") and driver[1] == "QN":
                link = (other, si_net, old.instances[other][1]["SE"])
                break
        if link is None:
            raise SystemExit(f"eco_netlist: no scan link near {name}")
        stitched_sinks.add(link[0])
        flop_plan.append((name, root, clock_net, link))

    # plan
    lines = []
    net_names = {}

    def net_of(kind, value):
        if kind == "old":
            return value
        if value not in net_names:
            net_names[value] = f"eco_net_{len(net_names)}"
            lines.append(f"net {net_names[value]}")
        return net_names[value]

    tie_count = 0
    for name in sorted(needed):
        cell = new.instances[name][0]
        x, y = position[name]
        instance = f"eco_{name}"
        lines.append(f"inst {instance} {cell} {x} {y}")
        for pin, net in sorted(new.instances[name][1].items()):
            if net in ("1'b0", "1'b1"):
                tie = f"eco_tie_{tie_count}"
                tie_count += 1
                tie_net = f"{tie}_net"
                high = net == "1'b1"
                lines.append(f"inst {tie} {TIE_CELLS['TIEHI' if high else 'TIELO']} {x} {y}")
                lines.append(f"net {tie_net}")
                lines.append(f"conn {tie} {'H' if high else 'L'} {tie_net}")
                lines.append(f"conn {instance} {pin} {tie_net}")
                continue
            kind, value = target(net)
            lines.append(f"conn {instance} {pin} {net_of(kind, value)}")
    for name, root, clock_net, (sink, si_net, se_net) in flop_plan:
        x, y = position[name]
        lines.append(f"inst {name} {SCAN_CELL} {x} {y}")
        for pin, net in sorted(new.instances[name][1].items()):
            if pin == "CLK":
                lines.append(f"conn {name} CLK {clock_net}")
                continue
            kind, value = target(net)
            lines.append(f"conn {name} {pin} {net_of(kind, value)}")
        qn_kind, qn_value = target(new.instances[name][1]["QN"])
        lines.append(f"conn {name} SE {se_net}")
        lines.append(f"disc {sink} SI")
        lines.append(f"conn {name} SI {si_net}")
        lines.append(f"conn {sink} SI {net_of(qn_kind, qn_value)}")
    for name, pin, kind, value in changed:
        if not name:
            raise SystemExit(f"eco_netlist: output port {pin} changes; ports are frozen")
        lines.append(f"disc {name} {pin}")
        lines.append(f"conn {name} {pin} {net_of(kind, value)}")
    for name in sorted(removed):
        lines.append(f"del {name}")
    (out / "plan.txt").write_text("\n".join(lines) + "\n")
    with open(out / "pairs.tsv", "w") as file:
        for net in sorted(mapped):
            if mapped[net] and net in new.driver and new.driver[net][0]:
                file.write(f"{net}\t{mapped[net]}\n")

    # changes and summary
    changed_nets = set()
    for line in lines:
        words = line.split()
        if words[0] == "conn":
            changed_nets.add(words[3])
    for name in removed:
        for net in old.instances[name][1].values():
            changed_nets.add(net)
    for name, pin, kind, value in changed:
        changed_nets.add(old.instances[name][1][pin])
    with open(out / "changes.txt", "w") as file:
        for line in lines:
            words = line.split()
            if words[0] == "inst":
                file.write(f"add {words[1]}\n")
        for name in sorted(removed):
            file.write(f"remove {name}\n")
        for net in sorted(changed_nets):
            file.write(f"net {net}\n")
        for name, root, clock_net, link in flop_plan:
            file.write(f"flop {name} {root}\n")
    with open(out / "summary.txt", "w") as file:
        file.write(f"new netlist gates {len(gates)}, reused {len(reused)}, unmatched {len(created)}, added {len(needed)}\n")
        file.write(f"new registers {len(new_state)}, removed registers {len(missing_state)}\n")
        file.write(f"changed endpoints {len(changed)}, layout cells removed {len(removed)}\n")
        by_register = defaultdict(int)
        for name, pin, kind, value in changed:
            by_register[re.sub(r"\[\d+\].*$", "", name)] += 1
        for name, count in sorted(by_register.items()):
            file.write(f"  changed {name}: {count}\n")
        for name in new_state:
            file.write(f"  new {name}\n")
        for name in missing_state:
            file.write(f"  gone {name}\n")
    print((out / "summary.txt").read_text(), end="")
    if missing_state:
        raise SystemExit("eco_netlist: registers of the layout are missing from the new netlist")


def simulate(netlist, variable, patterns, functions, macros):
    """Value and support of every net, from the same drawn values at the boundary."""
    values = {"1'b0": (0, 0), "1'b1": (patterns, 0)}
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = variable(("port", port))
    for name, (cell, connections) in netlist.instances.items():
        if boundary_kind(cell, macros):
            for pin, net in netlist.outputs(name).items():
                values[net] = variable((name, pin))
    state = {}
    for start_net in list(netlist.driver):
        if start_net in values:
            continue
        stack = [(start_net, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            driver = netlist.driver.get(net)
            if not driver or not driver[0]:
                values[net] = variable(("undriven", net))
                continue
            name = driver[0]
            if expanded:
                cell = netlist.instances[name][0]
                inputs = netlist.inputs(name)
                table = functions.get(cell_class(cell))
                if table is None:
                    raise SystemExit(f"eco_netlist: no function for cell {cell}")
                env = {pin: values[input_net][0] for pin, input_net in inputs.items()}
                support = 0
                for input_net in inputs.values():
                    support |= values[input_net][1]
                for pin, output_net in netlist.outputs(name).items():
                    values[output_net] = (table[pin](env) & patterns, support)
                continue
            if state.get(name) == "open":
                raise SystemExit(f"eco_netlist: combinational loop through {name}")
            state[name] = "open"
            stack.append((net, True))
            for input_net in netlist.inputs(name).values():
                if input_net not in values:
                    stack.append((input_net, False))
    for left, right in netlist.aliases.items():
        values[left] = values[right]
    return values


def trace(old, new, functions, macros, width, frames, seed):
    """Both netlists evaluated on the states of the patched netlist over FRAMES cycles."""
    patterns = (1 << width) - 1
    generator = random.Random(seed)
    support_of = {}
    registers = [name for name, (cell, _) in new.instances.items()
                 if boundary_kind(cell, macros) == "state" and not cell_class(cell).startswith("ICG")]
    state = {name: generator.getrandbits(width) for name in registers}
    totals = [{}, {}]
    for frame in range(frames):
        drawn = {}

        def variable(key):
            if key not in support_of:
                support_of[key] = 1 << len(support_of)
            if key[0] in state and key[1] == "QN":
                return (patterns ^ state[key[0]], support_of[key])
            if key not in drawn:
                if key == ("port", "scan_en"):
                    value = 0
                elif key == ("port", "core_rst_n"):
                    value = generator.getrandbits(width) | generator.getrandbits(width) | generator.getrandbits(width)
                else:
                    value = generator.getrandbits(width)
                drawn[key] = (value, support_of[key])
            return drawn[key]

        results = [simulate(netlist, variable, patterns, functions, macros) for netlist in (old, new)]
        for total, values in zip(totals, results):
            for net, (value, support) in values.items():
                if frame == 0:
                    total[net] = [0, support]
                elif net not in total:
                    continue
                total[net][0] |= value << (frame * width)
        following = {}
        for name in registers:
            connections = new.instances[name][1]
            data = results[1][connections["D"]][0]
            gate = clock_gate_of(new, connections["CLK"])
            enable = patterns if gate is None else results[1][new.instances[gate][1]["ENA"]][0]
            following[name] = (data & enable) | (state[name] & (patterns ^ enable))
        state = following
    return [{net: tuple(value) for net, value in total.items()} for total in totals]


def clock_gate_of(netlist, net):
    while True:
        driver = netlist.driver.get(net)
        if not driver or not driver[0]:
            return None
        kind = cell_class(netlist.instances[driver[0]][0])
        if kind == "ICG":
            return driver[0]
        if BUFFERS.match(kind) or kind == "INV":
            net = netlist.instances[driver[0]][1]["A"]
            continue
        return None


def build_aig(netlists, expressions, macros):
    """Literals of every net of the netlists in one graph, with shared boundary inputs."""
    nodes = []          # ("in",) or ("and", a, b) with a, b node literals
    table = {}
    inputs = {}

    def literal_input(key):
        if key not in inputs:
            nodes.append(("in",))
            inputs[key] = 2 * len(nodes)
        return inputs[key]

    def conjoin(a, b):
        if a == 0 or b == 0 or a == (b ^ 1):
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        key = (max(a, b), min(a, b))
        found = table.get(key)
        if found is None:
            nodes.append(("and", key[0], key[1]))
            found = 2 * len(nodes)
            table[key] = found
        return found

    def disjoin(a, b):
        return conjoin(a ^ 1, b ^ 1) ^ 1

    results = []
    for netlist in netlists:
        literals = {"1'b0": 0, "1'b1": 1}
        for port, direction in netlist.ports.items():
            if direction == "input":
                literals[port] = literal_input(("port", port))
        for name, (cell, connections) in netlist.instances.items():
            if boundary_kind(cell, macros):
                for pin, net in netlist.outputs(name).items():
                    literals[net] = literal_input((name, pin))
        for start_net in list(netlist.driver):
            if start_net in literals:
                continue
            stack = [(start_net, False)]
            while stack:
                net, expanded = stack.pop()
                if net in literals:
                    continue
                driver = netlist.driver.get(net)
                if not driver or not driver[0]:
                    literals[net] = literal_input(("undriven", net))
                    continue
                name = driver[0]
                if expanded:
                    cell = netlist.instances[name][0]
                    env = {pin: literals[input_net] for pin, input_net in netlist.inputs(name).items()}
                    for pin, output_net in netlist.outputs(name).items():
                        literals[output_net] = evaluate(expressions[cell_class(cell)][pin], env, conjoin, disjoin)
                    continue
                stack.append((net, True))
                for input_net in netlist.inputs(name).values():
                    if input_net not in literals:
                        stack.append((input_net, False))
        for left, right in netlist.aliases.items():
            literals[left] = literals[right]
        results.append(literals)
    return nodes, results, conjoin, disjoin


def evaluate(tokens, env, conjoin, disjoin):
    """Liberty function (as tokens) on literals: ! * + and parentheses."""
    position = 0

    def expression():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            value = disjoin(value, term())
        return value

    def term():
        nonlocal position
        value = factor()
        while position < len(tokens) and tokens[position] not in ("+", ")"):
            if tokens[position] == "*":
                position += 1
            value = conjoin(value, factor())
        return value

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return factor() ^ 1
        if token == "(":
            value = expression()
            position += 1
            return value
        if token == "0":
            return 0
        if token == "1":
            return 1
        return env[token]

    return expression()


def prove_pairs(old, new, pairs, lib_paths, macros, workdir):
    """Pairs (new net, old net) proved equal by SAT sweeping of a miter in ABC."""
    expressions = read_expressions(lib_paths)
    nodes, (old_literals, new_literals), conjoin, disjoin = build_aig([old, new], expressions, macros)
    outputs = []
    for new_net, old_net in pairs:
        a, b = new_literals[new_net], old_literals[old_net]
        outputs.append(disjoin(conjoin(a, b ^ 1), conjoin(a ^ 1, b)))
    inputs = [index for index, node in enumerate(nodes) if node[0] == "in"]
    ands = [index for index, node in enumerate(nodes) if node[0] == "and"]
    # renumber: inputs first, then gates in creation order (operands always come earlier)
    number = {}
    for position, index in enumerate(inputs):
        number[2 * (index + 1)] = 2 * (position + 1)
    for position, index in enumerate(ands):
        number[2 * (index + 1)] = 2 * (len(inputs) + position + 1)

    def renumber(literal):
        if literal < 2:
            return literal
        return number[literal & ~1] | (literal & 1)

    path = Path(workdir) / "pairs.aig"
    with open(path, "wb") as file:
        maximum = len(inputs) + len(ands)
        file.write(f"aig {maximum} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
        for literal in outputs:
            file.write(f"{renumber(literal)}\n".encode())
        for position, index in enumerate(ands):
            lhs = 2 * (len(inputs) + position + 1)
            a, b = renumber(nodes[index][1]), renumber(nodes[index][2])
            a, b = max(a, b), min(a, b)
            for delta in (lhs - a, a - b):
                while delta >= 0x80:
                    file.write(bytes([(delta & 0x7F) | 0x80]))
                    delta >>= 7
                file.write(bytes([delta]))
    swept = Path(workdir) / "pairs_swept.aig"
    log = Path(workdir) / "pairs_abc.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys-abc", "-c", f"&r {path}; &fraig -x; &w {swept}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not swept.exists():
        raise SystemExit(f"eco_netlist: SAT sweeping failed, see {log}")
    with open(swept, "rb") as file:
        header = file.readline().split()
        count_outputs = int(header[4])
        count_latches = int(header[3])
        for _ in range(count_latches):
            file.readline()
        results = [int(file.readline()) for _ in range(count_outputs)]
    if len(results) != len(pairs):
        raise SystemExit("eco_netlist: SAT sweeping returned another number of outputs")
    return {pair for pair, literal in zip(pairs, results) if literal == 0}


def read_expressions(paths):
    """Liberty output functions of every cell class, as token lists."""
    expressions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cell_class(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and not re.search(r"IQ", match.group(1)):
                    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()01]", match.group(1))
                    expressions.setdefault(cell, {})[pin] = tokens
    return expressions


def read_functions(paths):
    """Output functions of every cell class, from the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cell_class(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"IQ|IQN", text):
                        continue
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"env['\1']", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression.strip() in ("0", "1"):
                        expression = "0" if expression.strip() == "0" else "-1"
                    functions.setdefault(cell, {})[pin] = eval("lambda env: " + expression)
    return functions


def gate_key(kind, inputs):
    if SYMMETRIC.match(kind):
        return (kind, tuple(sorted(inputs.values())))
    return (kind, tuple(sorted(inputs.items())))


if __name__ == "__main__":
    main()
