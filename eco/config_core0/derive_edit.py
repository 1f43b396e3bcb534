#!/usr/bin/env python3
"""Writes the metal-only edit of release 1.4 from the routed spare base.

In each index unit, the OR of the four core bits of the request that stage 2
loads, ANDed with its CONFIG decode, is forced into bits 0 and 2 of the
stage-2 status (CONFIG_REJECTED is 101). The nets are found at the D pins of
the held request's core bits, of op_config and of op_status, so the edit
reads the request being loaded and never the one held before it. Spares are
taken from the base's spare plan by place.
"""

import argparse
import re
import sys

REACH_UM = 25.0
CORE_BITS = (85, 86, 87, 88)
UNITS = (0, 1)

# Kinds that may serve each gate, in order of preference. An AO22 stands in
# for an AO21 only with both B inputs on the status bit's old net.
OR_KINDS = ("nor",)
NAND_KINDS = ("nand", "nand_sl")
AO_KINDS = ("ao21", "ao22", "ao22_sl")


def odb_name(verilog_name):
    if verilog_name.startswith("\\"):
        name = verilog_name[1:]
        return name.replace("[", "\\[").replace("]", "\\]")
    return verilog_name


def read_netlist(path, wanted):
    """Pin-to-net maps of the instances named in wanted (odb names)."""
    pins = {}
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        name = odb_name(name)
        if name not in wanted:
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((\\\S+ |[^()\s]+)\)", body):
            connections[pin] = odb_name(net.strip())
        pins[name] = (master, connections)
    return pins


def read_places(path, wanted):
    places = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        fields = line.split()
        if len(fields) > 1 and fields[0] == "-" and fields[1] in wanted:
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[fields[1]] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places


def read_plan(path):
    cells = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "cell":
            name, master, x, y = fields[1], fields[2], float(fields[3]), float(fields[4])
            cluster = fields[6]
            kind = name[len(cluster) + 1:]
            cells[name] = {"master": master, "x": x, "y": y, "cluster": cluster, "kind": re.sub(r"\d+$", "", kind)}
    return cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pick(cells, used, kinds, targets, count=1, cluster=None):
    """The nearest free spares of the given kinds, by the worst distance to the targets."""
    candidates = []
    for name, cell in cells.items():
        if name in used or cell["kind"] not in kinds:
            continue
        if cluster and cell["cluster"] != cluster:
            continue
        if not cell["cluster"].startswith(("spare_ctrl", "spare_spine")):
            continue
        place = (cell["x"], cell["y"])
        worst = max(distance(place, target) for target in targets)
        candidates.append((worst, kinds.index(cell["kind"]), name))
    candidates.sort()
    if len(candidates) < count:
        sys.exit(f"derive_edit: fewer than {count} free spares of kinds {kinds}")
    chosen = candidates[:count]
    for worst, _, name in chosen:
        if worst > REACH_UM:
            sys.exit(f"derive_edit: {name} lies {worst:.2f} um from its registers, beyond {REACH_UM} um")
        used.add(name)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # REGISTERS
    registers = {}
    for unit in UNITS:
        prefix = f"g_port\\[{unit}\\].u_index."
        registers[unit] = {
            "core": [f"{prefix}held_request\\[{bit}\\]$_DFF_P_" for bit in CORE_BITS],
            "config": f"{prefix}op_config$_DFF_P_",
            "status": {bit: f"{prefix}op_status\\[{bit}\\]$_DFF_P_" for bit in (0, 2)},
        }
    wanted = set()
    for unit in UNITS:
        wanted.update(registers[unit]["core"])
        wanted.add(registers[unit]["config"])
        wanted.update(registers[unit]["status"].values())
    pins = read_netlist(args.netlist, wanted)
    places = read_places(args.def_path, wanted)
    for name in sorted(wanted):
        if name not in pins or "D" not in pins[name][1]:
            sys.exit(f"derive_edit: register {name} or its D pin is not in {args.netlist}")
        if name not in places:
            sys.exit(f"derive_edit: register {name} is not placed in {args.def_path}")

    def d_net(name):
        return pins[name][1]["D"]

    # SPARES
    cells = read_plan(args.plan)
    used = set()
    lines = [
        "# Generated by eco/config_core0/derive_edit.py from the spare base's netlist,",
        "# DEF and spare plan; make core0-edit writes it again. Do not edit.",
    ]
    report = []
    for unit in UNITS:
        unit_registers = registers[unit]
        core_nets = [d_net(name) for name in unit_registers["core"]]
        config_net = d_net(unit_registers["config"])
        core_places = [places[name] for name in unit_registers["core"]]

        # ANY CORE BUT 0
        ors = pick(cells, used, OR_KINDS, core_places, count=2)
        cluster = cells[ors[0][2]]["cluster"]
        nand = pick(cells, used, NAND_KINDS, core_places, cluster=cluster)
        low, high = f"core0_unit{unit}_low_zero", f"core0_unit{unit}_high_zero"
        foreign = f"core0_unit{unit}_foreign"
        lines += ["", f"# INDEX UNIT {unit}: ANY CORE BUT 0"]
        for (_, _, name), net, (first, second) in zip(ors, (low, high), ((0, 1), (2, 3))):
            lines += [f"use {name}", f"new_net {net}",
                      f"connect {name} A {core_nets[first]}", f"connect {name} B {core_nets[second]}",
                      f"connect {name} Y {net}"]
            report.append((unit, name, f"NOR of core bits {first} and {second}"))
        name = nand[0][2]
        lines += [f"use {name}", f"new_net {foreign}", f"connect {name} A {low}", f"connect {name} B {high}",
                  f"connect {name} Y {foreign}"]
        report.append((unit, name, "NAND: any core bit set"))

        # STATUS BITS 0 AND 2
        for bit in (0, 2):
            status = unit_registers["status"][bit]
            old = d_net(status)
            new = f"core0_unit{unit}_status{bit}"
            ao = pick(cells, used, AO_KINDS, [places[status]])[0][2]
            lines += ["", f"# INDEX UNIT {unit}: STATUS BIT {bit}", f"use {ao}", f"new_net {new}",
                      f"connect {ao} A1 {foreign}", f"connect {ao} A2 {config_net}"]
            if cells[ao]["kind"] == "ao21":
                lines.append(f"connect {ao} B {old}")
            else:
                lines += [f"connect {ao} B1 {old}", f"connect {ao} B2 {old}"]
            lines += [f"connect {ao} Y {new}", f"move_load {{{status}}} D {old} {new}"]
            report.append((unit, ao, f"{cells[ao]['master']} into status bit {bit}"))

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    # REPORT
    for unit, name, role in report:
        cell = cells[name]
        print(f"unit {unit}  {name:24s} {cell['master']:22s} ({cell['x']:.3f}, {cell['y']:.3f})  {role}")
    print(f"spares used {len(report)}")


if __name__ == "__main__":
    main()
