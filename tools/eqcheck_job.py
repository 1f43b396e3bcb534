#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


# The copy of the netlist loses the outputs that the reference lacks (the scan
# outputs, which the RTL ties low), since eqcheck compares every output.
def drop_ports(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no single output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="gatesyn ref output, relative to the job's folder")
    parser.add_argument("--netlist", required=True, help="netlist to prove")
    parser.add_argument("--copy", required=True, help="where the netlist copy goes, relative to the job's folder")
    parser.add_argument("--folder", required=True, help="the folder that eqcheck runs in")
    parser.add_argument("--job", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    netlist = pathlib.Path(args.netlist).read_text()
    (folder / args.copy).write_text(drop_ports(netlist, args.top, args.remove_port))

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))
    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - ['{args.reference}', '{boxes}']",
        f"  - ['{args.copy}', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'eqcheck/eqcheck.json'",
    ]
    pathlib.Path(args.job).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
