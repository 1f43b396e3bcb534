#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
GROUPS = ("op0", "op1", "res0", "res1", "psum", "rst_n", "scan_in", "scan_out", "scan_en")
TRUNKS = ("down", "up", "sums", "reset", "scan")
SEGMENTS = ("spine head to pair 0", "pair 0 to pair 1", "pair 1 to pair 2", "pair 2 to pair 3")
PAIRS = 4


class Missing(Exception):
    pass


def port_group(port):
    match = re.match(r"(op[01]|res[01]|psum)_", port)
    if match:
        return match.group(1)
    return re.sub(r"\[\d+\]$", "", port)


def read_rows(path, width):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    rows = []
    with path.open() as file:
        for number, row in enumerate(csv.reader(file, delimiter="\t"), 1):
            if len(row) != width:
                raise Missing(f"{path}:{number} has {len(row)} fields, not {width}")
            rows.append(row)
    if not rows:
        raise Missing(f"{path} is empty")
    return rows


def number(text):
    return None if text == "-" else float(text)


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    return "\n".join(lines) + "\n"


def figure(value):
    return "-" if value is None else f"{value:.1f}"


# SLICE SIGN-OFF
# The slack of each endpoint's worst path, as the slice's sign-off lists it,
# taken where a port starts (inputs) or ends (outputs) that path. A port that
# is never an endpoint's worst start is not seen, so the figure is the worst
# seen, with the count of ports seen.
def slice_slacks(folder):
    slacks = {}
    ports = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                raise Missing(f"{path} is missing")
            with path.open() as file:
                for line in file:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "port":
                        ports.setdefault(port_group(fields[1]), set()).add(fields[1])
                    if fields[0] != "slack":
                        continue
                    if len(fields) != 7:
                        raise Missing(f"{path}: unparsed slack line {line.strip()}")
                    side, kind, _, value, end, start = fields[1:]
                    port = end if kind.startswith("output") else start
                    if "/" in port:
                        continue
                    key = (port_group(port), mode, corner, side)
                    best = slacks.get(key)
                    slack = float(value) * 1000
                    seen = best[1] | {port} if best else {port}
                    slacks[key] = (min(slack, best[0]) if best else slack, seen)
    return slacks, ports


def budget_tables(reports, signoff):
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            for row in read_rows(reports / f"{mode}_{corner}_budgets.tsv", 10):
                row_mode, row_corner, group, side, kind, budget, taken, margin, verdict, where = row
                rows[(mode, corner, group, side, kind)] = (float(budget), number(taken), number(margin), verdict, where)
    slacks, ports = ({}, {})
    note = ""
    if signoff is not None and (signoff / "timing").is_dir():
        slacks, ports = slice_slacks(signoff)
    else:
        note = f"No sign-off reports of the slice in {signoff}, so its own slack is not given.\n\n"

    text = [note] if note else []
    failures = []
    for group in GROUPS:
        table = []
        for kind, corner in (("late", "SS"), ("late", "FF"), ("early", "SS"), ("early", "FF")):
            # Each mode has its own budget, so the worst mode is the one with
            # the least margin over both sides, and the row shows its figures.
            margins = {}
            for mode in MODES:
                side_margins = []
                for side in ("west", "east"):
                    entry = rows.get((mode, corner, group, side, kind))
                    if entry is None:
                        raise Missing(f"no {kind} {group} {side} row for {mode} {corner}")
                    side_margins.append(entry[2])
                margins[mode] = None if None in side_margins else min(side_margins)
            if None in margins.values():
                modes = [mode for mode, value in margins.items() if value is None]
                margin = None
            else:
                margin = min(margins.values())
                modes = [mode for mode in MODES if margins[mode] - margin < 0.05]
            budget = rows[(modes[0], corner, group, "west", kind)][0]
            values = [rows[(modes[0], corner, group, side, kind)][1] for side in ("west", "east")]
            own_slacks = [slacks[key] for key in ((group, mode, corner, "max" if kind == "late" else "min") for mode in modes)
                          if key in slacks]
            if own_slacks:
                slack = min(entry[0] for entry in own_slacks)
                seen = set().union(*(entry[1] for entry in own_slacks))
                own = f"{slack:.1f} ({len(seen)} of {len(ports.get(group, ()))} ports)"
            else:
                own = "-" if slacks else "not read"
            table.append([f"{kind}, {corner}", f"{budget:.0f}", figure(values[0]), figure(values[1]),
                          figure(margin), " and ".join(modes), own])
            if margin is None or margin < 0:
                failures.append(f"{group} {kind} {corner}: budget {budget:.0f}, west {figure(values[0])},"
                                f" east {figure(values[1])} ({', '.join(modes)})")
        text.append(f"{group}\n{'-' * len(group)}\n\n")
        text.append(rst_table(["figure", "budget (ps)", "top takes, west (ps)", "top takes, east (ps)",
                               "margin (ps)", "worst mode", "slice's own slack (ps)"], table))
        text.append("\n")
    return "".join(text), failures


def segment_tables(reports):
    slack = {}
    for mode in MODES:
        for corner in CORNERS:
            for row in read_rows(reports / f"{mode}_{corner}_segments.tsv", 6):
                _, _, segment, trunk, setup, hold = row
                slack[(mode, corner, int(segment), trunk)] = (setup, hold)
    text = []
    for mode in MODES:
        table = []
        for segment, name in enumerate(SEGMENTS):
            stations = f"{segment} to {PAIRS - 1}" if segment < PAIRS - 1 else f"{segment}"
            for trunk in TRUNKS:
                cells = []
                for corner in CORNERS:
                    entry = slack.get((mode, corner, segment, trunk))
                    if entry is None:
                        raise Missing(f"no {trunk} row for segment {segment} in {mode} {corner}")
                    cells.extend(entry)
                table.append([name if trunk == TRUNKS[0] else "", trunk, stations if trunk == TRUNKS[0] else "", *cells])
        text.append(f"{mode}\n{'-' * len(mode)}\n\n")
        text.append(rst_table(["segment", "trunk", "stations", "setup SS (ps)", "hold SS (ps)",
                               "setup FF (ps)", "hold FF (ps)"], table))
        text.append("\n")
    return "".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--slice-signoff", type=Path)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()

    try:
        budgets, failures = budget_tables(arguments.reports, arguments.slice_signoff)
        segments = segment_tables(arguments.reports)
    except Missing as error:
        print(f"FAIL tables: {error}")
        return 1

    header = f"Figures from {arguments.run}.\n\n"
    (arguments.reports / "budgets.rst").write_text(header + budgets)
    (arguments.reports / "segments.rst").write_text(header + segments)
    print(f"tables: {arguments.reports / 'budgets.rst'}, {arguments.reports / 'segments.rst'}")
    for failure in failures:
        print(f"over budget: {failure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
