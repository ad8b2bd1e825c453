#!/usr/bin/env python3
"""Write the design descriptions of release 1.0, of the release 1.1 ECO and of
the 1.2 GHz grade.

designs/l2pc_top.json and designs/l2pc_slice.json name rtl/ and tb/.
designs/l2pc_top_eco.json and designs/l2pc_slice_eco.json name the patched
copies under build/eco/, which make writes from eco/ before it runs this
script, and add the runs of release 1.1. designs/l2pc_top_g1200.json and
designs/l2pc_slice_g1200.json name the grade's copies under build/g1200/,
which add the patches eco/g1200_rtl.patch and eco/g1200_tb.patch, with the
grade's clock (833 ps) and constraints. All six are output of this script
and are not edited by hand, because JSON holds no comment. Run it from the
repository's root (make designs) after a file is added to rtl/ or tb/, a
patch in eco/ adds one, or a run is added.
"""

import json
import re
import sys
from pathlib import Path

ECO = "build/eco"
GRADE = "build/g1200"
MEMORIES = ["fakeram7_256x32", "fakeram7_64x256", "fakeregfile_64x64"]

BENCH_FILES = [
    "l2pc_ref_model.sv",
    "l2pc_dram_model.sv",
    "l2pc_reg_driver.sv",
    "l2pc_tb.sv",
]

RUNS = [
    "workload",
    "throughput",
    "miss_saturation",
    "sequential",
    "retry",
    "fill_slots",
    "errors",
    "flush",
    "resets",
    "registers",
    "replacement",
]

# release 1.1: write errors during a flush
# Release 1.1's eight write-error cases run as parts of one run, since
# sign-off takes twelve runs a bench; make bench-runs BENCH_RUNS=... runs
# each on its own.
ECO_PARTS = [
    "flush_write_error",
    "flush_all_errors",
    "evict_write_error",
    "redirty_install_same_set",
    "redirty_miss",
    "flush_late_dirty",
    "redirty_all_slots",
    "redirty_reset",
]
ECO_RUNS = ["write_errors"]

CORE_CLOCK = {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}
CFG_CLOCK = {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}

# the 1.2 GHz grade: core_clk at 833 ps, constraints of its own
GRADE_CORE_CLOCK = {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833}
GRADE_TOP_SDC = ["constraints/g1200/l2pc_top.sdc"]
GRADE_SLICE_SDC = [
    "constraints/g1200/l2pc_slice_clock.sdc",
    "constraints/l2pc_slice_func.sdc",
    "constraints/g1200/l2pc_slice_io.sdc",
]
TOP_SDC = ["constraints/l2pc_top.sdc"]
SLICE_SDC = [
    "constraints/l2pc_slice_clock.sdc",
    "constraints/l2pc_slice_func.sdc",
    "constraints/l2pc_slice_io.sdc",
]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(folder):
    """Map each module of the folder to its file and to the modules it instantiates."""
    texts = {}
    file_of = {}
    for path in sorted(Path(folder).glob("*.sv")):
        text = strip_comments(path.read_text())
        texts[str(path)] = text
        for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            file_of[name] = str(path)
    children = {}
    for name, path in file_of.items():
        words = set(re.findall(r"\b(\w+)\s*(?:#\s*\(|\w+\s*\()", texts[path]))
        children[name] = sorted(word for word in words if word in file_of and word != name)
    return file_of, children


def compile_order(top, file_of, children, package):
    """Files of every module below top, each after the modules it instantiates."""
    order = []
    state = {}

    def visit(name):
        if state.get(name) == "done":
            return
        if state.get(name) == "open":
            sys.exit(f"make_designs: module {name} instantiates itself")
        state[name] = "open"
        for child in children[name]:
            visit(child)
        state[name] = "done"
        order.append(file_of[name])

    visit(top)
    return [package] + order


def bench(files, plusargs):
    return {
        "top": "l2pc_tb",
        "files": files,
        "inc": [],
        "data": [],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": plusargs,
    }


def design(top, files, clocks, reset, more_resets, bench_entry, model, macros, sdc):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "more_resets": more_resets,
        "bench": bench_entry,
        "spec": "doc/interface.rst",
        "model": model,
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": None, "sdc": sdc},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def write(path, content):
    Path(path).write_text(json.dumps(content, indent=2) + "\n")
    print(f"make_designs: wrote {path} ({len(content['files'])} RTL files)")


def describe(rtl, tb, runs, suffix, core_clock=CORE_CLOCK, top_sdc=TOP_SDC, slice_sdc=SLICE_SDC):
    """Top and slice descriptions of the RTL in folder rtl with the bench in folder tb."""
    file_of, children = read_modules(rtl)
    plusargs = [f"+test={run}" for run in runs]
    package = f"{rtl}/l2pc_pkg.sv"
    bench_files = [f"{tb}/{name}" for name in BENCH_FILES]
    model = f"{tb}/l2pc_ref_model.sv"

    top_files = compile_order("l2pc_top", file_of, children, package)
    slice_files = compile_order("l2pc_slice", file_of, children, package)
    unused = sorted(set(map(str, Path(rtl).glob("*.sv"))) - set(top_files))
    if unused:
        sys.exit(f"make_designs: not reached from l2pc_top: {' '.join(unused)}")

    # The slice is hardened and placed eight times, so the top lists it
    # beside the memories inside it.
    top = design(
        "l2pc_top",
        top_files,
        [core_clock, CFG_CLOCK],
        {"port": "core_rst_n", "active": "low", "sync": False},
        [{"port": "cfg_rst_n", "active": "low", "sync": False}],
        bench(bench_files, plusargs),
        model,
        ["l2pc_slice"] + MEMORIES,
        top_sdc,
    )
    write(f"designs/l2pc_top{suffix}.json", top)

    # The slice is tested where it stands, by the top's bench, with the rest
    # of the RTL compiled beside it.
    slice_bench = bench([f for f in top_files if f not in slice_files] + bench_files, plusargs)
    slice_bench["instance"] = "dut.u_slice0"
    part = design(
        "l2pc_slice",
        slice_files,
        [core_clock],
        {"port": "core_rst_n", "active": "low", "sync": True},
        None,
        slice_bench,
        model,
        MEMORIES,
        slice_sdc,
    )
    write(f"designs/l2pc_slice{suffix}.json", part)


def main():
    describe("rtl", "tb", RUNS, "")

    for folder, probe in ((f"{ECO}/rtl", "l2pc_pkg.sv"), (f"{ECO}/tb", "l2pc_tb.sv"),
                          (f"{GRADE}/rtl", "l2pc_pkg.sv"), (f"{GRADE}/tb", "l2pc_tb.sv")):
        if not Path(folder, probe).is_file():
            sys.exit(f"make_designs: {folder} is missing; make g1200-rtl writes it")
    describe(f"{ECO}/rtl", f"{ECO}/tb", RUNS + ECO_RUNS, "_eco")
    describe(f"{GRADE}/rtl", f"{GRADE}/tb", RUNS + ECO_RUNS, "_g1200", GRADE_CORE_CLOCK, GRADE_TOP_SDC, GRADE_SLICE_SDC)


if __name__ == "__main__":
    main()
