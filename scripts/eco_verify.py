#!/usr/bin/env python3
"""Random simulation of the ECO netlist against the synthesized patched RTL.

usage: eco_verify.py --eco ECO.v --new SYNTH.v --lef LEF... --lib LIB... --macro NAME...

Both netlists start from the same drawn values of ports, registers and memory
outputs. Every data input of a register, memory or clock gate and every output
port (scan outputs aside) must carry the same values in both, and both must
have the same registers. This is a quick screen ahead of the formal check:
it can miss a difference that no drawn value shows, never report one falsely.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Netlist, boundary_kind, read_functions, read_lef_pins, simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--patterns", type=int, default=512)
    parser.add_argument("--cycles", type=int, default=0)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    functions = read_functions(args.lib)
    macros = set(args.macro)
    eco = Netlist(args.eco, directions)
    new = Netlist(args.new, directions)
    patterns = (1 << args.patterns) - 1
    generator = random.Random(7)
    variables = {}

    def variable(key):
        if key not in variables:
            variables[key] = (generator.getrandbits(args.patterns), 1 << len(variables))
        return variables[key]

    eco_values = simulate(eco, variable, patterns, functions, macros)
    new_values = simulate(new, variable, patterns, functions, macros)

    def state(netlist):
        return {name for name, (cell, _) in netlist.instances.items() if boundary_kind(cell, macros)}

    problems = []
    only_new = state(new) - state(eco)
    only_eco = state(eco) - state(new)
    for name in sorted(only_new):
        problems.append(f"missing in the ECO netlist: {name}")
    for name in sorted(only_eco):
        problems.append(f"not in the patched netlist: {name}")
    compared = 0
    for name in sorted(state(new) & state(eco)):
        eco_inputs = eco.inputs(name)
        for pin, net in new.inputs(name).items():
            if pin in ("CLK", "SE", "SI"):
                continue
            if pin not in eco_inputs:
                problems.append(f"{name}/{pin}: no such pin in the ECO netlist")
                continue
            compared += 1
            if new_values[net][0] != eco_values[eco_inputs[pin]][0]:
                problems.append(f"{name}/{pin}: values differ")
    for port, direction in new.ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        compared += 1
        if new_values[new.aliases.get(port, port)][0] != eco_values[eco.aliases.get(port, port)][0]:
            problems.append(f"output {port}: values differ")
    if not problems and args.cycles:
        problems += run_cycles(eco, new, functions, macros, args)
    for line in problems[:40]:
        print(line)
    print(f"eco_verify: {compared} inputs and outputs compared on {args.patterns} patterns, {len(problems)} differ")
    sys.exit(1 if problems else 0)


def run_cycles(eco, new, functions, macros, args):
    """Both netlists from one drawn state, with drawn inputs and memory outputs each cycle."""
    patterns = (1 << args.patterns) - 1
    generator = random.Random(11)
    state = {}
    names = [name for name, (cell, _) in new.instances.items() if boundary_kind(cell, macros) == "state"
             and not new.instances[name][0].startswith("ICG")]
    for name in names:
        state[name] = generator.getrandbits(args.patterns)
    for cycle in range(args.cycles):
        drawn = {}

        def variable(key):
            if key[0] != "port" and key[0] in state and key[1] == "QN":
                return (patterns ^ state[key[0]], 0)
            if key not in drawn:
                value = generator.getrandbits(args.patterns)
                if key == ("port", "scan_en"):
                    value = 0
                elif key == ("port", "core_rst_n"):
                    for _ in range(5):
                        value |= generator.getrandbits(args.patterns)
                drawn[key] = (value, 0)
            return drawn[key]

        values = {}
        for label, netlist in (("eco", eco), ("new", new)):
            values[label] = simulate(netlist, variable, patterns, functions, macros)
        for port, direction in new.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                if values["new"][new.aliases.get(port, port)][0] != values["eco"][eco.aliases.get(port, port)][0]:
                    return [f"cycle {cycle}: output {port} differs"]
        following = {}
        for name in names:
            results = []
            for label, netlist in (("eco", eco), ("new", new)):
                connections = netlist.instances[name][1]
                data = values[label][connections["D"]][0]
                enable = patterns
                clock_driver = gate_of(netlist, connections["CLK"])
                if clock_driver:
                    gate = netlist.instances[clock_driver][1]
                    enable = values[label][gate["ENA"]][0]
                results.append((data & enable) | (state[name] & (patterns ^ enable)))
            if results[0] != results[1]:
                return [f"cycle {cycle}: register {name} differs"]
            following[name] = results[1]
        state = following
    print(f"eco_verify: {args.cycles} cycles from one drawn state agree")
    return []


def gate_of(netlist, net):
    while True:
        driver = netlist.driver.get(net)
        if not driver or not driver[0]:
            return None
        cell = netlist.instances[driver[0]][0]
        if cell.startswith("ICG"):
            return driver[0]
        if cell.startswith(("BUF", "INV", "HB")):
            net = netlist.instances[driver[0]][1]["A"]
            continue
        return None


if __name__ == "__main__":
    main()
