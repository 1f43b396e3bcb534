#!/usr/bin/env python3
"""Writes the metal-only edit of the reset tap mend from a routed top.

Each port's ready register must stay clear while the synchronizer's second
tap (ready_reset_n) or its third (engine_reset_n) is low. The edit finds the
gate that drives the ready register's D pin and the input of that gate that
carries the second tap, in either polarity, and moves that input onto the
same tap combined with the third: a NAND of the taps where the gate reads
the inverted tap, and a NOR of the inverted taps where it reads the tap
itself. Copies of the taps through buffers and inverters count as the taps,
and the nearest copy of each polarity is taken. Spares come from the spare
plan by place, and spares that an earlier edit uses are left alone.
"""

import argparse
import re
import sys

REACH_UM = 25.0
PORTS = (0, 1)
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
SYNC2 = "u_reset.u_sync.chain\\[1\\]$_DFF_P_"
SYNC3 = "u_reset.engine_reset_n$_DFF_P_"
NAND_KINDS = ("nand", "nand_sl")
NOR_KINDS = ("nor", "nor_sl")


def odb_name(verilog_name):
    if verilog_name.startswith("\\"):
        name = verilog_name[1:]
        return name.replace("[", "\\[").replace("]", "\\]")
    return verilog_name


def read_netlist(path):
    """Every instance's master and pins, and each net's driver and loads."""
    instances = {}
    drivers = {}
    loads = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(open(path).read()):
        if master in ("module", "input", "output", "wire"):
            continue
        name = odb_name(name)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((\\\S+ |[^()\s]+)\)", body):
            net = odb_name(net.strip())
            connections[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        instances[name] = (master, connections)
    return instances, drivers, loads


def read_places(path):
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
        if len(fields) > 1 and fields[0] == "-":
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


def read_used(paths):
    used = set()
    for path in paths:
        for line in open(path):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "use":
                used.add(fields[1])
    return used


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tap_copies(register, instances, loads):
    """Nets equal to the register's output (polarity 0) or its complement
    (polarity 1), through buffers and inverters. The register's QN is the
    inverted tap."""
    output = instances[register][1].get("QN")
    if output is None:
        sys.exit(f"derive_edit: {register} has no QN pin")
    copies = {output: 1}
    queue = [output]
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            master, connections = instances[name]
            if pin != "A" or not master.startswith(("BUF", "INV", "HB")):
                continue
            out = connections.get("Y")
            if out is None or out in copies:
                continue
            copies[out] = copies[net] ^ (1 if master.startswith("INV") else 0)
            queue.append(out)
    return copies


def nearest(copies, polarity, target, drivers, places):
    """The copy of the given polarity whose driver lies nearest the target."""
    candidates = []
    for net, value in copies.items():
        if value != polarity or net not in drivers:
            continue
        place = places.get(drivers[net][0])
        if place is not None:
            candidates.append((distance(place, target), net))
    if not candidates:
        sys.exit(f"derive_edit: no copy of polarity {polarity} of a tap")
    return min(candidates)[1]


def pick(cells, used, kinds, targets):
    candidates = []
    for name, cell in cells.items():
        if name in used or cell["kind"] not in kinds:
            continue
        place = (cell["x"], cell["y"])
        worst = max(distance(place, target) for target in targets)
        candidates.append((worst, kinds.index(cell["kind"]), name))
    if not candidates:
        sys.exit(f"derive_edit: no free spare of kinds {kinds}")
    worst, _, name = min(candidates)
    if worst > REACH_UM:
        sys.exit(f"derive_edit: {name} lies {worst:.2f} um from its gate, beyond {REACH_UM} um")
    used.add(name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--used", nargs="*", default=[], help="earlier edits whose spares are taken")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, drivers, loads = read_netlist(args.netlist)
    places = read_places(args.def_path)
    for register in (SYNC2, SYNC3):
        if register not in instances:
            sys.exit(f"derive_edit: register {register} is not in {args.netlist}")
    second = tap_copies(SYNC2, instances, loads)
    third = tap_copies(SYNC3, instances, loads)
    if set(second) & set(third):
        sys.exit("derive_edit: the second and third taps share a net")

    cells = read_plan(args.plan)
    used = read_used(args.used)
    lines = [
        "# Generated by eco/config_core0/reset_taps_derive.py from the routed top's netlist,",
        "# DEF and spare plan; make reset-edit writes it again. Do not edit.",
    ]
    report = []
    for port in PORTS:
        register = f"u_ingress{port}.req_ready$_SDFF_PP0_"
        if register not in instances or "D" not in instances[register][1]:
            sys.exit(f"derive_edit: register {register} or its D pin is not in {args.netlist}")
        gate = drivers.get(instances[register][1]["D"], (None,))[0]
        if gate is None or gate not in places:
            sys.exit(f"derive_edit: the D pin of {register} has no placed driver")
        master, connections = instances[gate]
        inputs = [(pin, net) for pin, net in connections.items() if pin not in OUTPUT_PINS and net in second]
        if len(inputs) != 1:
            sys.exit(f"derive_edit: {gate} ({master}) reads the second tap on {len(inputs)} inputs, not one")
        pin, old = inputs[0]
        polarity = second[old]
        target = places[gate]

        # READY CLEAR FROM BOTH TAPS
        new = f"reset_taps_ready{port}"
        if polarity == 1:
            spare = pick(cells, used, NAND_KINDS, [target])
            sources = (nearest(second, 0, target, drivers, places), nearest(third, 0, target, drivers, places))
            role = f"NAND of both taps into {master} pin {pin}"
        else:
            spare = pick(cells, used, NOR_KINDS, [target])
            sources = (nearest(second, 1, target, drivers, places), nearest(third, 1, target, drivers, places))
            role = f"NOR of both inverted taps into {master} pin {pin}"
        lines += ["", f"# PORT {port}: READY CLEAR FROM BOTH TAPS", f"use {spare}", f"new_net {new}",
                  f"connect {spare} A {sources[0]}", f"connect {spare} B {sources[1]}",
                  f"connect {spare} Y {new}", f"move_load {{{gate}}} {pin} {old} {new}"]
        report.append((port, spare, role, distance((cells[spare]["x"], cells[spare]["y"]), target)))

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    # REPORT
    for port, name, role, reach in report:
        cell = cells[name]
        print(f"port {port}  {name:24s} {cell['master']:22s} ({cell['x']:.3f}, {cell['y']:.3f})  "
              f"{reach:.2f} um  {role}")
    print(f"spares used {len(report)}")


if __name__ == "__main__":
    main()
