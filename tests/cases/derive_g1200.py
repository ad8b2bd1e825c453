#!/usr/bin/env python3
"""Bad inputs for the 1.2 GHz grade's check cases: sign-off reports, limits and flow settings.

As in derive.py, every edit must hit exactly the place it names.
"""
import argparse
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path


def fail(text):
    sys.exit(f"derive_g1200: {text}")


def read_report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"no report to derive from: {error}")


def write(path, text):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def drop(args):
    report = read_report(args.report)
    clocks = report.get("checks", {}).get("clocks")
    if not clocks:
        fail(f"{args.report} holds no clocks check")
    for name in args.names:
        items = [item for item in clocks["items"] if item["name"] == name]
        if len(items) + (name in clocks["figures"]) != 1:
            fail(f"{name} is named {len(items) + (name in clocks['figures'])} times in the clocks check, not once")
        if items:
            clocks["items"].remove(items[0])
        else:
            del clocks["figures"][name]
    write(args.out, json.dumps(report, indent=1))
    print(f"derive_g1200: {', '.join(args.names)} taken out of the clocks check")


def other_layout(args):
    with open(args.config, "rb") as file:
        path = tomllib.load(file)["files"]["def"]
    report = read_report(args.report)
    inputs = report.get("inputs", {})
    if path not in inputs:
        fail(f"{path} is not an input of {args.report}")
    inputs[path] = "0" * 64
    write(args.out, json.dumps(report, indent=1))
    print(f"derive_g1200: the report now stands for another {path}")


def limit(args):
    text = Path(args.limits).read_text()
    pattern = re.compile(rf'(figure = "{re.escape(args.figure)}"\nmax = )[0-9.]+\n')
    matches = pattern.findall(text)
    if len(matches) != 1:
        fail(f"{args.limits}: the bound of {args.figure} found {len(matches)} times, not once")
    write(args.out, pattern.sub(rf"\g<1>{args.value}\n", text))
    print(f"derive_g1200: {args.figure} at most {args.value}")


def design_file(args):
    design = json.loads(Path(args.design).read_text())
    if design["files"].count(args.file) != 1:
        fail(f"{args.design}: {args.file} listed {design['files'].count(args.file)} times, not once")
    design["files"].remove(args.file)
    write(args.out, json.dumps(design, indent=2) + "\n")
    print(f"derive_g1200: {args.file} taken out of the design description")


def flow_setting(args):
    source = Path(args.flow)
    text = (source / args.file).read_text()
    pattern = re.compile(rf"^(set {re.escape(args.name)} )\S+$", re.MULTILINE)
    matches = pattern.findall(text)
    if len(matches) != 1:
        fail(f"{source / args.file}: set {args.name} found {len(matches)} times, not once")
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(source, args.out)
    write(Path(args.out) / args.file, pattern.sub(rf"\g<1>{args.value}", text))
    print(f"derive_g1200: {args.name} set to {args.value} in a copy of {source}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)

    command = commands.add_parser("drop", help="take figures or items out of a report's clocks check")
    command.add_argument("report")
    command.add_argument("out")
    command.add_argument("names", nargs="+")
    command.set_defaults(run=drop)

    command = commands.add_parser("other-layout", help="give the DEF of a report's configuration another digest")
    command.add_argument("config")
    command.add_argument("report")
    command.add_argument("out")
    command.set_defaults(run=other_layout)

    command = commands.add_parser("limit", help="set the upper bound of one goal of a limits file")
    command.add_argument("limits")
    command.add_argument("out")
    command.add_argument("figure")
    command.add_argument("value")
    command.set_defaults(run=limit)

    command = commands.add_parser("design-file", help="take one RTL file out of a design description")
    command.add_argument("design")
    command.add_argument("out")
    command.add_argument("file")
    command.set_defaults(run=design_file)

    command = commands.add_parser("flow-setting", help="copy a flow folder with one setting of one script changed")
    command.add_argument("flow")
    command.add_argument("out")
    command.add_argument("file")
    command.add_argument("name")
    command.add_argument("value")
    command.set_defaults(run=flow_setting)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
