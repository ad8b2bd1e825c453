#!/usr/bin/env python3
"""Cell census of the final layouts, by class and with area."""

import argparse
import collections
import re
import sys

GENERATOR = "make cell-census (scripts/cell_census.py)"

CLASSES = [
    ("scan", "scan flops"),
    ("flop", "other flops and latches"),
    ("gate", "clock gates"),
    ("clock", "clock buffers"),
    ("hold", "hold delay cells"),
    ("port", "port buffers"),
    ("repair", "repair buffers"),
    ("logic", "other logic"),
]
PHYSICAL = [("macro", "macros"), ("tap", "taps and end caps"), ("fill", "fill")]

SYNTHESIS_NAME = re.compile(r"^_\d+_$|[.$]")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^scan_out_buffer_\d+$")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")


class Failure(Exception):
    pass


def read_lefs(paths):
    """Size, class and output pins of every macro in the LEFs."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Failure(f"{path}: macro {name} has no SIZE or CLASS")
            outputs = set(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+OUTPUT", body, re.M))
            masters[name] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "class": kind.group(1),
                "outputs": outputs,
            }
    return masters


def def_statements(path, section):
    """Statements of one DEF section, each joined up to its semicolon. Routing
    is cut off, since only the connections and attributes are wanted."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    inside = False
    statement = []
    routed = False
    with handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            if line.lstrip().startswith("- "):
                statement = [line]
                routed = False
            elif not routed:
                statement.append(line)
            if "+ ROUTED" in line or "+ FIXED" in line and section == "NETS":
                routed = True
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        raise Failure(f"{path}: no {section} section")
    raise Failure(f"{path}: {section} section does not end")


def read_components(path):
    components = {}
    sources = {}
    for statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Failure(f"{path}: cannot parse component {statement[:80]!r}")
        name = match.group(1).replace("\\", "")
        components[name] = match.group(2)
        source = re.search(r"\+\s+SOURCE\s+(\w+)", statement)
        sources[name] = source.group(1) if source else ""
    if not components:
        raise Failure(f"{path}: no components")
    return components, sources


def clock_drivers(path, components, masters):
    """Instances that drive a net of USE CLOCK."""
    drivers = set()
    for statement in def_statements(path, "NETS"):
        if "+ USE CLOCK" not in statement:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                continue
            master = masters.get(components.get(instance, ""))
            if master and pin in master["outputs"]:
                drivers.add(instance)
    return drivers


def read_netlist(path):
    """Instance name to master and pin connections from a flat Verilog netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    instances = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    pattern = r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\);"
    for master, name, body in re.findall(pattern, text, re.M | re.S):
        if master in keywords:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\").replace("\\", "")] = (master, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def scan_link_holds(netlist, masters):
    """Hold cells whose chain of hold cells ends on scan inputs (SI) alone."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.items():
        outputs = masters.get(master, {}).get("outputs", ())
        for pin, net in pins.items():
            if pin not in outputs:
                loads[net].append((name, pin))
    count = 0
    for name, (master, pins) in netlist.items():
        if not name.startswith("hold"):
            continue
        net = next((net for pin, net in pins.items() if pin in masters[master]["outputs"]), None)
        for _ in range(100):
            sinks = loads.get(net, [])
            if len(sinks) != 1 or not sinks[0][0].startswith("hold"):
                break
            chained, (chained_master, chained_pins) = sinks[0][0], netlist[sinks[0][0]]
            net = next((net for pin, net in chained_pins.items() if pin in masters[chained_master]["outputs"]), None)
        if sinks and all(pin == "SI" for _, pin in sinks):
            count += 1
    return count


def physical(master_name, master):
    if master["class"] == "CORE SPACER" or master_name.startswith(("FILLER", "DECAP")):
        return "fill"
    if master["class"] == "CORE WELLTAP" or master_name.startswith("TAPCELL"):
        return "tap"
    return ""


def classify(name, master_name, master, source, clock_tree):
    if master["class"].startswith("BLOCK"):
        return "macro"
    if physical(master_name, master):
        return physical(master_name, master)
    if master_name.startswith("ICG"):
        return "gate"
    if master_name.startswith("SDF"):
        return "scan"
    if master_name.startswith(("DFF", "DHL", "DLL")):
        return "flop"
    if name.startswith("clkbuf") or name in clock_tree:
        return "clock"
    if name.startswith("hold"):
        return "hold"
    if PORT_BUFFER.match(name):
        return "port"
    inserted = source == "TIMING" or not SYNTHESIS_NAME.search(name)
    if inserted and REPEATER.match(master_name):
        return "repair"
    return "logic"


def census(level, def_path, netlist_path, masters):
    components, sources = read_components(def_path)
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise Failure(f"{def_path}: masters missing from the LEFs: {', '.join(unknown[:5])}")

    # The netlist must be the same layout. Fill and taps are left out of the
    # comparison, since a netlist written for simulation or LVS may omit them.
    def logical(instances):
        return {name: master for name, master in instances.items()
                if master in masters and not physical(master, masters[master])}
    connected = read_netlist(netlist_path)
    netlist = logical({name: master for name, (master, _) in connected.items()})
    placed = logical(components)
    if netlist != placed:
        apart = set(netlist.items()) ^ set(placed.items())
        raise Failure(f"{netlist_path} and {def_path} differ: {len(netlist)} against {len(placed)} "
                      f"instances less fill and taps, {len(apart)} names or masters in only one")

    clock_tree = clock_drivers(def_path, components, masters)
    counts = collections.Counter()
    areas = collections.Counter()
    blocks = collections.Counter()
    odd = collections.Counter()
    for name, master_name in components.items():
        master = masters[master_name]
        group = classify(name, master_name, master, sources[name], clock_tree)
        counts[group] += 1
        areas[group] += master["area"]
        if group == "macro":
            blocks[master_name] += 1
        if group == "clock" and not name.startswith("clkbuf"):
            odd["clock tree cells not named clkbuf"] += 1
        if group == "hold" and not master_name.startswith("HB"):
            odd["hold cells that are buffers, not HB cells"] += 1
        if group == "logic" and sources[name] == "TIMING":
            odd[f"layout-inserted {re.sub(r'_ASAP7.*', '', master_name)} in other logic"] += 1
    return {"level": level, "counts": counts, "areas": areas, "blocks": blocks, "odd": odd,
            "scan_holds": scan_link_holds(connected, masters)}


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else ".."))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "NETLIST"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        levels = [census(name, def_path, netlist, masters) for name, def_path, netlist in args.level]
    except Failure as failure:
        sys.exit(f"cell_census: FAIL {failure}")

    # whole design: each level as often as the levels above place it
    names = [level["level"] for level in levels]
    copies = {name: 0 for name in names}
    copies[names[-1]] = 1
    for level in reversed(levels):
        for block, count in level["blocks"].items():
            if block in copies:
                copies[block] += count * copies[level["level"]]
    design_counts = collections.Counter()
    design_areas = collections.Counter()
    for level in levels:
        times = copies[level["level"]]
        for group, count in level["counts"].items():
            design_counts[group] += times * count
            design_areas[group] += times * level["areas"][group]
        for block, count in level["blocks"].items():
            if block in copies:
                design_counts["macro"] -= times * count
                design_areas["macro"] -= times * count * masters[block]["area"]
    if any(copies[name] == 0 for name in names):
        sys.exit(f"cell_census: FAIL no level places {[name for name in names if not copies[name]]}")

    def placed(counts):
        return sum(counts[key] for key, _ in CLASSES)

    header = ["class"]
    for level in levels:
        header += [f"{level['level']} cells", "area (um2)"]
    header += ["design cells", "area (um2)"]
    rows = []
    columns = [(level["counts"], level["areas"]) for level in levels] + [(design_counts, design_areas)]
    for key, label in CLASSES:
        row = [label]
        for counts, areas in columns:
            row += [f"{counts[key]:,}", f"{areas[key]:,.1f}"]
        rows.append(row)
    row = ["**placed standard cells**"]
    for counts, areas in columns:
        row += [f"**{placed(counts):,}**", f"**{sum(areas[key] for key, _ in CLASSES):,.1f}**"]
    rows.append(row)
    for key, label in PHYSICAL:
        row = [label]
        for counts, areas in columns:
            row += [f"{counts[key]:,}", f"{areas[key]:,.1f}"]
        rows.append(row)
    row = ["**all cells**"]
    for counts, areas in columns:
        row += [f"**{sum(counts.values()):,}**", f"**{sum(areas.values()):,.1f}**"]
    rows.append(row)

    slices = ", ".join(f"{copies[name]} x {name}" for name in names)
    lines = ["Cell census", "===========", ""]
    lines.append(
        f"Cells of the final layouts by class, counted from each level's DEF and checked against "
        f"its netlist. The design column counts the whole chip ({slices}). A block that the top "
        f"places is counted by its own cells there, and not again as a macro of the top.")
    lines.append("")
    lines.append(rst_table(header, rows))
    lines.append("Placed standard cells are all cells less macros, taps, end caps and fill. Areas are "
                 "the LEF outlines of the cells.")
    lines.append("")
    lines.append(rst_table(["class", "what it holds"], [
        ["scan flops", "flops of the kit's SDF family, which every register becomes after the floorplan"],
        ["other flops and latches", "DFF, DHL and DLL cells, such as the asynchronous stages of the "
                                    "reset synchronizers"],
        ["clock gates", "ICG cells, instanced in the RTL"],
        ["clock buffers", "cells named clkbuf by clock tree synthesis, and any other cell that drives a "
                          "net of USE CLOCK, clock gates aside"],
        ["hold delay cells", "cells named hold by hold repair, mostly HB delay cells"],
        ["port buffers", "buffers on the ports (input, output) and the scan-out buffers of the scan stitch"],
        ["repair buffers", "buffers and inverters that synthesis did not make, named rebuffer, split, "
                           "load_slew, max_length or wire by repair, or marked SOURCE TIMING in the DEF"],
        ["other logic", "the synthesized logic with its own buffers and inverters, and the tie cells "
                        "that repair adds"],
        ["macros", "SRAMs and register files, and at the top the slices"],
    ], widths=[25, 75]))
    lines.append("Hold delay cells on the scan links, whose chain of hold cells ends on scan inputs "
                 "(SI) alone: " + ", ".join(f"{level['scan_holds']:,} of {level['counts']['hold']:,} in "
                                           f"{level['level']}" for level in levels) + ".")
    lines.append("")
    notes = []
    for level in levels:
        for what, count in sorted(level["odd"].items()):
            notes.append(f"{level['level']}: {count:,} {what}")
    if notes:
        lines.append("Cells at the class boundaries, counted in the table as described above:")
        lines.append("")
        lines.extend(f"- {note}" for note in notes)
        lines.append("")
    try:
        with open(args.out, "w") as handle:
            handle.write(".. Generated by %s; not edited by hand.\n\n" % GENERATOR)
            handle.write("\n".join(lines))
    except OSError as error:
        sys.exit(f"cell_census: FAIL cannot write {args.out}: {error.strerror}")
    for level in levels:
        print(f"cell_census: {level['level']}: {placed(level['counts']):,} placed standard cells, "
              f"{sum(level['counts'].values()):,} in all")
    print(f"cell_census: design: {placed(design_counts):,} placed standard cells, wrote {args.out}")


if __name__ == "__main__":
    main()
