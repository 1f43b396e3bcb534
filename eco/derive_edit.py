#!/usr/bin/env python3
"""Derive the functional ECO of the routed top from the resynthesized netlist.

Both netlists are simulated on the same random values of their registers,
ports and macro outputs. A register whose data input computes another
function in the new netlist is changed. Its new data cone is copied from the
new netlist gate by gate, stopping at every net whose function the routed
netlist already computes, which is then reused. Gates of the routed netlist
that drive nothing afterwards are removed. The result is a Tcl file of data
that the ECO layout script applies.
"""

import argparse
import gzip
import random
import re
import sys

# LIBERTY

def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as file:
            return file.read()
    with open(path) as file:
        return file.read()


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin: function text, or None
        self.state = None       # (Q name, QN name) of a flip-flop or latch
        self.sequential = False


def read_liberty(path, cells):
    text = read_text(path)
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name in cells:
            continue
        end = group_end(text, match.end() - 1)
        body = text[match.end():end]
        cell = Cell(name)
        state = re.search(r"\b(ff|latch|statetable)\s*\(\s*\"?([A-Za-z0-9_]*)\"?\s*(?:,\s*\"?([A-Za-z0-9_]*)\"?)?", body)
        if state:
            cell.sequential = True
            cell.state = (state.group(2), state.group(3))
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_end = group_end(body, pin.end() - 1)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                cell.outputs[pin.group(1)] = function.group(1) if function else None
        for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            bus_end = group_end(body, bus.end() - 1)
            bus_body = body[bus.end():bus_end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
            width = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
            cell.sequential = True
            if direction and direction.group(1) == "output":
                cell.outputs["bus:" + bus.group(1)] = None
        cells[name] = cell


def compile_function(text, inputs, state):
    """Turn a Liberty function into a Python expression over masked integers.

    Precedence from high to low: ! and ', then ^, then * & and juxtaposition,
    then + and |.
    """
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|'01]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = f"({inner})"
        elif token == "!":
            result = f"(mask ^ {primary()})"
        elif token == "1":
            result = "mask"
        elif token == "0":
            result = "0"
        elif token in inputs:
            result = f"v[{token!r}]"
        elif state and token == state[0]:
            result = "v['@Q']"
        elif state and token == state[1]:
            result = "(mask ^ v['@Q'])"
        else:
            raise ValueError(f"unparsed token {token} in function {text}")
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if peek() is not None:
        raise ValueError(f"unparsed rest of function {text}")
    return expression


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.ports = {}          # bit name: direction
        self.instances = {}
        self.assigns = []        # (left, right)
        tokens = [token for token in TOKEN.findall(read_text(path)) if not token.startswith(("//", "/*"))]
        position = 0
        buses = {}

        def net_at(index):
            token = tokens[index]
            if token.startswith("\\"):
                name = token[1:]
            else:
                name = token
            if index + 1 < len(tokens) and tokens[index + 1] == "[" and not token.startswith("\\"):
                bit = tokens[index + 2]
                return f"{name}[{bit}]", index + 4
            return name, index + 1

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                while token != ";" and token != "endmodule":
                    position += 1
                    token = tokens[position]
                position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                direction = token
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        if direction != "wire":
                            if width:
                                high, low = width
                                for bit in range(min(high, low), max(high, low) + 1):
                                    self.ports[f"{name}[{bit}]"] = direction
                            else:
                                self.ports[name] = direction
                    position += 1
                position += 1
                continue
            if token == "assign":
                left, position = net_at(position + 1)
                assert tokens[position] == "="
                right, position = net_at(position + 1)
                assert tokens[position] == ";"
                self.assigns.append((left, right))
                position += 1
                continue
            cell = token
            name = tokens[position + 1].lstrip("\\")
            position += 2
            assert tokens[position] == "(", (cell, name, tokens[position])
            position += 1
            instance = Instance(name, cell)
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                assert tokens[position] == ".", tokens[position:position + 5]
                pin = tokens[position + 1]
                assert tokens[position + 2] == "("
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                if tokens[position] == "{":
                    # A bus pin of a macro, most significant bit first
                    bits = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = net_at(position)
                        bits.append(net)
                    position += 1
                    for index, net in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{index}]"] = net
                else:
                    net, position = net_at(position)
                    instance.pins[pin] = net
                assert tokens[position] == ")", tokens[position:position + 4]
                position += 1
            position += 1
            assert tokens[position] == ";"
            position += 1
            self.instances[name] = instance


# SIMULATION

class Simulation:
    """Values of every net of a netlist for random values of its sources."""

    def __init__(self, netlist, cells, width, seed, held):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}
        self.driver = {}         # net: (instance name, pin) or ("port", name)
        self.loads = {}          # net: [(instance name, pin)]
        self.functions = {}
        self.held = held
        self.run()

    def source_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def run(self):
        netlist = self.netlist
        mask = self.mask
        alias = {}
        for left, right in netlist.assigns:
            alias[left] = right
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
                self.values[port] = mask if self.held.get(port) == 1 else (
                    0 if port in self.held else self.source_value("port:" + port))
        for constant, value in (("1'b0", 0), ("1'b1", mask)):
            self.values[constant] = value
        pending = []
        for instance in netlist.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None or cell.sequential or any(function is None for function in cell.outputs.values()):
                # A register, latch, clock gate or macro: its outputs are sources.
                state = self.source_value("state:" + instance.name)
                for pin, net in instance.pins.items():
                    if cell is not None and pin in cell.inputs:
                        self.loads.setdefault(net, []).append((instance.name, pin))
                        continue
                    if cell is None and not self.is_macro_output(instance, pin):
                        self.loads.setdefault(net, []).append((instance.name, pin))
                        continue
                    self.driver[net] = (instance.name, pin)
                    function = cell.outputs.get(pin) if cell is not None else None
                    if cell is not None and cell.state and function in (cell.state[0], cell.state[1]):
                        self.values[net] = state if function == cell.state[0] else state ^ mask
                    else:
                        self.values[net] = self.source_value(f"pin:{instance.name}/{pin}")
                continue
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
            pending.append(instance)
        for left, right in netlist.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
        # Combinational cells in an order that follows their inputs
        waiting = {}
        ready = []
        for instance in pending:
            cell = self.cells[instance.cell]
            missing = set(net for pin, net in instance.pins.items() if pin in cell.inputs and net not in self.values)
            if missing:
                waiting[instance.name] = missing
            else:
                ready.append(instance)
        users = {}
        for name, missing in waiting.items():
            for net in missing:
                users.setdefault(net, []).append(name)
        evaluated = 0
        while ready or alias:
            while ready:
                instance = ready.pop()
                evaluated += 1
                for net in self.evaluate(instance):
                    for name in users.pop(net, []):
                        waiting[name].discard(net)
                        if not waiting[name]:
                            del waiting[name]
                            ready.append(netlist.instances[name])
            progress = False
            for left, right in list(alias.items()):
                if right in self.values:
                    self.values[left] = self.values[right]
                    del alias[left]
                    progress = True
                    for name in users.pop(left, []):
                        waiting[name].discard(left)
                        if not waiting[name]:
                            del waiting[name]
                            ready.append(netlist.instances[name])
            if not progress and not ready:
                break
        if waiting:
            example = next(iter(waiting.items()))
            raise SystemExit(f"FAIL {len(waiting)} cells never evaluated (a loop or an undriven net), e.g. {example}")

    def is_macro_output(self, instance, pin):
        direction = self.macro_pins.get((instance.cell, pin))
        if direction is None:
            raise SystemExit(f"FAIL no direction for pin {pin} of {instance.cell} ({instance.name})")
        return direction == "output"

    def evaluate(self, instance):
        cell = self.cells[instance.cell]
        mask = self.mask
        v = {pin: self.values[net] for pin, net in instance.pins.items() if pin in cell.inputs}
        for pin in cell.inputs:
            if pin not in v:
                raise SystemExit(f"FAIL input {pin} of {instance.name} is unconnected")
        outputs = []
        for pin, function in cell.outputs.items():
            net = instance.pins.get(pin)
            if net is None:
                continue
            key = (cell.name, pin)
            if key not in self.functions:
                self.functions[key] = compile(compile_function(function, cell.inputs, cell.state), key[0], "eval")
            self.values[net] = eval(self.functions[key], {"v": v, "mask": mask}) & mask
            outputs.append(net)
        return outputs


def macro_directions(paths):
    """Pin directions of macros, from their Liberty or LEF."""
    pins = {}
    for path in paths:
        text = read_text(path)
        if path.endswith(".lef"):
            for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
                for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                    if direction:
                        name = pin.group(1).replace("\\", "")
                        pins[(macro.group(1), name)] = direction.group(1).lower()
    return pins


# PLACEMENT

def read_placement(path):
    places = {}
    text = read_text(path)
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(0)):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


# EDIT

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_./:-]+", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed top, for places")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--scope", action="append", default=[], help="registers that may change (glob)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1 in functional mode")
    parser.add_argument("--inserted", action="append", default=[], help="output ports that layout added (glob)")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--prefix", default="eco11")
    parser.add_argument("--output", required=True)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    Simulation.macro_pins = macro_directions(arguments.lef)

    routed = Netlist(arguments.routed)
    new = Netlist(arguments.new)
    old_sim = Simulation(routed, cells, arguments.width, arguments.seed, held)
    new_sim = Simulation(new, cells, arguments.width, arguments.seed, held)
    places = read_placement(arguments.routed_def)

    # CHANGED REGISTERS
    # Every sequential or macro input pin of the new netlist is compared with
    # the pin of the same instance in the routed one.
    import fnmatch
    changed = []
    missing = []
    compared = 0
    for instance in new.instances.values():
        cell = cells.get(instance.cell)
        if cell is not None and not cell.sequential:
            continue
        old_instance = routed.instances.get(instance.name)
        if old_instance is None:
            missing.append(instance.name)
            continue
        for pin, net in sorted(instance.pins.items()):
            if cell is not None and pin not in cell.inputs:
                continue
            if cell is None and Simulation.macro_pins.get((instance.cell, pin)) != "input":
                continue
            if cell is not None and pin == "CLK":
                continue
            old_net = old_instance.pins.get(pin)
            compared += 1
            if old_net is None or old_sim.values.get(old_net) != new_sim.values.get(net):
                changed.append((instance.name, pin, net, old_net))
    for port, direction in new.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, glob) for glob in arguments.inserted):
            compared += 1
            if old_sim.values.get(port) != new_sim.values.get(port):
                changed.append(("port", port, port, port))
    if missing:
        raise SystemExit(f"FAIL {len(missing)} registers or macros of the new netlist are not in the routed one, e.g. {missing[:3]}")
    outside = [item for item in changed if not any(fnmatch.fnmatchcase(item[0], scope) for scope in arguments.scope)]
    if outside:
        for item in outside:
            print(f"FAIL {item[0]}/{item[1]} changes but lies outside the scope")
        raise SystemExit(1)
    if not changed:
        raise SystemExit("FAIL no register changes: the netlists compute the same next state")

    # Cells of the patch gates. They sit at the end of stage-2 paths that had
    # little slack to give, so they are fast ones.
    INVERTER = "INVx2_ASAP7_75t_SL"
    AND2 = "AND2x2_ASAP7_75t_SL"
    AND3 = "AND3x2_ASAP7_75t_SL"
    OR2 = "OR2x2_ASAP7_75t_SL"
    SELECT = "AO22x2_ASAP7_75t_SL"
    ABSORB3 = "AO32x2_ASAP7_75t_SL"
    ABSORB2 = "AO22x2_ASAP7_75t_SL"

    # OLD NETS BY FUNCTION
    mask = old_sim.mask
    by_value = {}
    for net, value in old_sim.values.items():
        driver = old_sim.driver.get(net)
        if net in ("1'b0", "1'b1") or driver is None:
            continue
        if driver[0] != "port" and routed.instances[driver[0]].cell.startswith(("ICG", "DLL", "TIE")):
            continue
        by_value.setdefault(value, []).append(net)
    pool = list(by_value.items())

    def net_place(net):
        driver = old_sim.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]]
        return None

    def nearest(nets, target):
        def distance(net):
            place = net_place(net)
            if place is None:
                return 0
            return abs(place[0] - target[0]) + abs(place[1] - target[1])
        return min(nets, key=lambda net: (distance(net), net))

    # GATES OF THE EDIT
    # A handle is ("old", net) for a net of the routed top or ("gate", n) for
    # the output of new gate n. Gates with the same cell and inputs are shared.
    gates = []
    gate_by_key = {}
    gate_values = {}

    def value_of(handle):
        if handle[0] == "old":
            return old_sim.values[handle[1]]
        return gates[handle[1]]["value"]

    def add_gate(cell, inputs, value, target, why):
        key = (cell, tuple(sorted(inputs.items())))
        if key in gate_by_key:
            return ("gate", gate_by_key[key])
        gates.append({"cell": cell, "inputs": inputs, "value": value, "target": target, "why": why})
        gate_values.setdefault(value, ("gate", len(gates) - 1))
        gate_by_key[key] = len(gates) - 1
        return ("gate", len(gates) - 1)

    # CONE COPIES
    covered = {}
    covered_by_value = {}

    def cover(net, target, why):
        if net in covered:
            return covered[net]
        value = new_sim.values[net]
        if value in by_value:
            handle = ("old", nearest(by_value[value], target))
        elif value in covered_by_value:
            handle = covered_by_value[value]
        elif value in gate_values:
            handle = gate_values[value]
        else:
            driver = new_sim.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] not in new.instances:
                raise SystemExit(f"FAIL net {net} of the new netlist has no counterpart and no gate to copy")
            instance = new.instances[driver[0]]
            cell = cells[instance.cell]
            if cell.sequential:
                raise SystemExit(f"FAIL register output {net} of the new netlist has no counterpart")
            inputs = {pin: cover(instance.pins[pin], target, why) for pin in cell.inputs}
            handle = add_gate(instance.cell, inputs, value, target, f"{why}, copies {instance.name}")
            covered_by_value[value] = handle
        covered[net] = handle
        return handle

    cost_memo = {}

    def cover_cost(net, seen):
        """Gates that a copy of the net's cone would add, shared gates once."""
        if net in seen:
            return 0
        seen.add(net)
        value = new_sim.values[net]
        if value in by_value or value in covered_by_value or value in gate_values:
            return 0
        driver = new_sim.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] not in new.instances:
            return 10 ** 6
        instance = new.instances[driver[0]]
        cell = cells[instance.cell]
        if cell.sequential:
            return 10 ** 6
        return 1 + sum(cover_cost(instance.pins[pin], seen) for pin in cell.inputs)

    new_nets = [(value, net) for net, value in new_sim.values.items()
                if net not in ("1'b0", "1'b1") and new_sim.driver.get(net) and new_sim.driver[net][0] != "port"]

    # LITERALS
    # Candidates for a select or a new value: a net of the routed top, its
    # complement, or a net of the new netlist whose cone is copied.
    def literal_old(net, negate, target):
        def build():
            handle = ("old", net)
            if negate:
                handle = add_gate(INVERTER, {"A": handle}, old_sim.values[net] ^ mask, target, "complement")
            return handle
        return build

    def literal_new(net, target, why):
        return lambda: cover(net, target, why)

    def inverted(handle, target):
        if handle[0] == "old" or handle[0] == "gate":
            complement = value_of(handle) ^ mask
            if complement in by_value:
                return ("old", nearest(by_value[complement], target))
        return add_gate(INVERTER, {"A": handle}, value_of(handle) ^ mask, target, "complement")

    # DECODED REGISTER INPUTS
    # A minterm of the next state of a short register bus of the same unit
    # (the encoded bank, the status, the opcode) costs one AND gate.
    buses = {}
    for instance in routed.instances.values():
        match = re.fullmatch(r"(.*)\.(\w+)\[(\d+)\]\$_DFF_P_", instance.name)
        if match and "D" in instance.pins:
            buses.setdefault((match.group(1), match.group(2)), {})[int(match.group(3))] = instance.pins["D"]

    def minterms(unit, target):
        found = []
        for (prefix, bus), bits in sorted(buses.items()):
            if prefix != unit or not 2 <= len(bits) <= 3 or sorted(bits) != list(range(len(bits))):
                continue
            for code in range(1 << len(bits)):
                value = mask
                for bit, net in bits.items():
                    value &= old_sim.values[net] if code >> bit & 1 else old_sim.values[net] ^ mask
                negated = sum(1 for bit in bits if not code >> bit & 1)

                def build(bits=bits, code=code, value=value, bus=bus):
                    inputs = {}
                    for pin, (bit, net) in zip("ABC", sorted(bits.items())):
                        handle = ("old", net)
                        inputs[pin] = handle if code >> bit & 1 else inverted(handle, target)
                    cell = AND2 if len(bits) == 2 else AND3
                    return add_gate(cell, inputs, value, target, f"decodes {bus} == {code}")
                found.append((1 + negated, value, f"{bus}=={code}", build))
        return found

    def minterm_codes(unit):
        found = []
        for (prefix, bus), bits in sorted(buses.items()):
            if prefix != unit or not 2 <= len(bits) <= 3 or sorted(bits) != list(range(len(bits))):
                continue
            for code in range(1 << len(bits)):
                value = mask
                for bit, net in bits.items():
                    value &= old_sim.values[net] if code >> bit & 1 else old_sim.values[net] ^ mask
                found.append((bits, code, value))
        return found

    def candidates(required, forbidden, target, why, limit, unit=None, broad=False):
        """Literals that are 1 wherever required is 1 and 0 wherever forbidden
        is 1, cheapest first: (cost, popcount, name, builder)."""
        found = []
        for value, nets in pool:
            if required & ~value == 0 and forbidden & value == 0:
                found.append((0, bin(value).count("1"), nets[0], literal_old(nearest(nets, target), False, target), value))
            complement = value ^ mask
            if required & ~complement == 0 and forbidden & complement == 0:
                found.append((1, bin(complement).count("1"), "!" + nets[0], literal_old(nearest(nets, target), True, target), complement))
        if unit:
            for cost, value, name, build in minterms(unit, target):
                if required & ~value == 0 and forbidden & value == 0:
                    found.append((cost, bin(value).count("1"), name, build, value))
            # Next states of the unit's own registers are named signals of
            # the RTL (the region bit is the shared flag, for one).
            for (prefix, bus), bits in sorted(buses.items()):
                if prefix != unit:
                    continue
                for bit, net in sorted(bits.items()):
                    value = old_sim.values[net]
                    for negate, literal in ((False, value), (True, value ^ mask)):
                        if required & ~literal == 0 and forbidden & literal == 0:
                            found.append((1 if negate else 0, -1, f"{'!' if negate else ''}{bus}[{bit}]",
                                          literal_old(net, negate, target), literal))
        for value, handle in list(gate_values.items()):
            if required & ~value == 0 and forbidden & value == 0:
                found.append((0, bin(value).count("1"), f"gate {handle[1]}", (lambda handle=handle: handle), value))
        found.sort(key=lambda item: (item[0], item[1], item[2]))
        if broad:
            # The widest selects too, which more targets can share
            widest = sorted((item for item in found if item[0] == 0), key=lambda item: (-item[1], item[2]))
            found = found[:limit] + [item for item in widest[:limit] if item not in found[:limit]]
        else:
            found = found[:limit]
        if not found or found[0][0] > 0:
            extra = []
            for value, net in new_nets:
                if required & ~value == 0 and forbidden & value == 0:
                    extra.append((value, net))
            extra.sort(key=lambda item: (bin(item[0]).count("1"), item[1]))
            for value, net in extra[:limit]:
                cost = cover_cost(net, set())
                found.append((cost, bin(value).count("1"), net, literal_new(net, target, why), value))
            found.sort(key=lambda item: (item[0], item[1], item[2]))
        return found if broad else found[:limit]

    # PATCH OF EACH REGISTER INPUT
    # new = old & !select, old | select, or select ? value : old, with the
    # select covering every minterm where the function changes. A copy of the
    # whole new cone is taken where it is cheaper.
    # Targets are patched one after another, status and spine first, so that
    # later ones reuse the gates of earlier ones.
    def order(item):
        for rank, word in enumerate(("op_status", "op_spine", "op_slices", "op_banks")):
            if word in item[0]:
                return (rank, item[0])
        return (9, item[0])

    # A select that serves several targets is paid once, so its cost is
    # shared out among the targets that could use it.
    uses = {}
    for instance_name, pin, net, old_net in changed:
        difference = new_sim.values[net] ^ old_sim.values[old_net]
        unit = instance_name.rsplit(".", 1)[0]
        for cost, count, name, build, select in candidates(difference, 0, (0, 0), "", 12, unit, True):
            uses[select] = uses.get(select, 0) + 1

    reconnect = []
    for instance_name, pin, net, old_net in sorted(changed, key=order):
        target = places.get(instance_name, (0, 0))
        why = f"{instance_name}/{pin}"
        new_value = new_sim.values[net]
        old_value = old_sim.values[old_net]
        difference = new_value ^ old_value
        options = [(cover_cost(net, set()), "copy", None, None)]
        unit = instance_name.rsplit(".", 1)[0]
        for cost, count, name, build, select in candidates(difference, 0, target, why, 12, unit, True):
            cost = cost / uses.get(select, 1)
            if new_value & select == 0:
                options.append((cost + 2, "clear", build, None))
            elif new_value & select == select:
                options.append((cost + 1, "set", build, None))
            else:
                values = candidates(new_value & select, ~new_value & select & mask, target, why, 3, unit)
                if values:
                    options.append((cost + values[0][0] + 2, "select", build, values[0][3]))
        # new = (old & !select) | minterm, where the minterm is the new value
        # under the select and lies inside the old value elsewhere: one gate
        # after the late register inputs instead of two.
        for cost, count, name, build, select in candidates(difference, 0, target, why, 12, unit, True):
            cost = cost / uses.get(select, 1)
            for bits, code, value in minterm_codes(unit):
                if (value ^ new_value) & select == 0 and value & ~select & ~old_value & mask == 0:
                    negated = sum(1 for bit in bits if not code >> bit & 1)
                    options.append((cost + negated * 0.5 + 1, "absorb", build, (bits, code, value)))
        options.sort(key=lambda item: item[0])
        if arguments.verbose:
            print(why, [(option[0], option[1]) for option in options[:6]], len(gates))
        cost, kind, select, value = options[0]
        old_handle = ("old", old_net)
        if kind == "copy":
            handle = cover(net, target, why)
        elif kind == "clear":
            select_handle = select()
            handle = add_gate(AND2, {"A": old_handle, "B": inverted(select_handle, target)},
                              new_value, target, why)
        elif kind == "set":
            handle = add_gate(OR2, {"A": old_handle, "B": select()}, new_value, target, why)
        elif kind == "absorb":
            bits, code, minterm = value
            select_handle = select()
            inputs = {}
            for input_pin, (bit, bit_net) in zip(("A1", "A2", "A3"), sorted(bits.items())):
                inputs[input_pin] = ("old", bit_net) if code >> bit & 1 else inverted(("old", bit_net), target)
            cell = ABSORB3 if len(bits) == 3 else ABSORB2
            if len(bits) == 2:
                inputs = {"A1": inputs["A1"], "A2": inputs["A2"]}
            inputs.update({"B1": old_handle, "B2": inverted(select_handle, target)})
            if len(bits) == 2:
                inputs = {"A1": old_handle, "A2": inputs["B2"], "B1": inputs["A1"], "B2": inputs["A2"]}
            handle = add_gate(cell, inputs, new_value, target, why)
        else:
            select_handle = select()
            handle = add_gate(SELECT, {"A1": old_handle, "A2": inverted(select_handle, target),
                                                    "B1": value(), "B2": select_handle}, new_value, target, why)
        if value_of(handle) != new_value:
            raise SystemExit(f"FAIL the patch of {why} does not compute the new function")
        reconnect.append((instance_name, pin, old_net, handle, kind))

    # CHECK
    # Every gate is simulated again from its inputs' values.
    for index, gate in enumerate(gates):
        cell = cells[gate["cell"]]
        v = {pin: value_of(handle) for pin, handle in gate["inputs"].items()}
        output = next(pin for pin in cell.outputs)
        function = compile(compile_function(cell.outputs[output], cell.inputs, cell.state), gate["cell"], "eval")
        if eval(function, {"v": v, "mask": mask}) & mask != gate["value"]:
            raise SystemExit(f"FAIL new gate {index} ({gate['cell']}) does not compute its value")

    # NAMES AND PLACES
    for index, gate in enumerate(gates):
        gate["name"] = f"{arguments.prefix}_{index + 1}"
        gate["net"] = f"{arguments.prefix}_net_{index + 1}"
        gate["output"] = next(pin for pin in cells[gate["cell"]].outputs)

    def handle_name(handle):
        return handle[1] if handle[0] == "old" else gates[handle[1]]["net"]

    # Each new gate goes to the centre of the pins that it joins, found by a
    # few rounds of averaging over the new gates' own places.
    sinks = {}
    for index, gate in enumerate(gates):
        for pin, handle in gate["inputs"].items():
            sinks.setdefault(handle, []).append(("gate", index))
    for instance_name, pin, old_net, handle, kind in reconnect:
        sinks.setdefault(handle, []).append(("register", instance_name))
    place_of = {index: gate["target"] for index, gate in enumerate(gates)}
    for _ in range(30):
        for index, gate in enumerate(gates):
            points = []
            for pin, handle in gate["inputs"].items():
                if handle[0] == "old":
                    place = net_place(handle[1])
                    if place:
                        points.append(place)
                else:
                    points.append(place_of[handle[1]])
            for kind, sink in sinks.get(("gate", index), []):
                points.append(place_of[sink] if kind == "gate" else places[sink])
            if points:
                place_of[index] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # DEAD CELLS
    # Old gates whose every load has moved to the new logic are removed, and
    # so on back towards the registers.
    load_count = {net: len(loads) for net, loads in old_sim.loads.items()}
    used = set()
    for gate in gates:
        for handle in gate["inputs"].values():
            if handle[0] == "old":
                used.add(handle[1])
    for instance_name, pin, old_net, handle, kind in reconnect:
        if handle[0] == "old":
            used.add(handle[1])
    removed = []
    removed_names = set()
    work = []
    for instance_name, pin, old_net, handle, kind in reconnect:
        load_count[old_net] -= 1
        work.append(old_net)
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in used or net in routed.ports:
            continue
        driver = old_sim.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in removed_names:
            continue
        instance = routed.instances[driver[0]]
        cell = cells.get(instance.cell)
        if cell is None or cell.sequential:
            continue
        outputs = [instance.pins[p] for p in cell.outputs if p in instance.pins]
        if any(load_count.get(output, 0) > 0 or output in used for output in outputs):
            continue
        removed.append((instance.name, instance.cell))
        removed_names.add(instance.name)
        for pin in cell.inputs:
            input_net = instance.pins[pin]
            load_count[input_net] = load_count.get(input_net, 0) - 1
            work.append(input_net)

    # NETS WHOSE PINS CHANGE
    touched = set()
    for gate in gates:
        touched.add(gate["net"])
        for handle in gate["inputs"].values():
            touched.add(handle_name(handle))
    for instance_name, pin, old_net, handle, kind in reconnect:
        touched.add(handle_name(handle))
        touched.add(old_net)
    for name in removed_names:
        for pin, net in routed.instances[name].pins.items():
            touched.add(net)
    dead = set()
    for net in touched:
        driver = old_sim.driver.get(net)
        if driver and driver[0] in removed_names:
            dead.add(net)
    touched -= dead

    # EDIT FILE
    with open(arguments.output, "w") as out:
        out.write(f"# Generated by eco/derive_edit.py from {arguments.routed} and {arguments.new}; do not edit.\n")
        out.write("# The last word of each register and gate entry says why it changes.\n\n")
        out.write("# REGISTER INPUTS\n# Each changed register input, the routed net that it leaves, the net that now drives it, and how.\n")
        out.write("set eco_reconnect {\n")
        for instance_name, pin, old_net, handle, kind in sorted(reconnect, key=lambda item: item[0]):
            how = {"copy": "copy of the new cone", "clear": "old value cleared by a select",
                   "absorb": "old value cleared by a select, or a decoded register input",
                   "set": "old value set by a select", "select": "old value or a new one by a select"}[kind]
            out.write(f"  {{{tcl_word(instance_name)} {pin} {tcl_word(old_net)} {tcl_word(handle_name(handle))} {{{how}}}}}\n")
        out.write("}\n\n")
        out.write(f"# NEW GATES\n# {len(gates)} gates: name, cell, place in DBU, pins with their nets, and the input that each serves.\n")
        out.write("set eco_cells {\n")
        for index, gate in enumerate(gates):
            pins = " ".join(f"{pin} {tcl_word(handle_name(handle))}" for pin, handle in sorted(gate["inputs"].items()))
            place = place_of[index]
            out.write(f"  {{{gate['name']} {gate['cell']} {{{place[0]} {place[1]}}} {{{pins} {gate['output']} {gate['net']}}}\n")
            out.write(f"    {{{gate['why']}}}}}\n")
        out.write("}\n\n")
        out.write("# OLD CELLS LEFT DRIVING NOTHING\n")
        out.write("set eco_removed {\n")
        for name, cell in sorted(removed):
            out.write(f"  {{{tcl_word(name)} {cell}}}\n")
        out.write("}\n\n")
        out.write("# NETS TO ROUTE AGAIN\n")
        out.write("set eco_touched {\n")
        for net in sorted(touched):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n")

    print(f"compared {compared} register, macro and output pins; {len(changed)} change")
    for instance_name, pin, old_net, handle, kind in sorted(reconnect, key=lambda item: item[0]):
        print(f"  {instance_name}/{pin}: {kind}")
    print(f"new gates {len(gates)}, removed cells {len(removed)}, nets to route {len(touched)}")


if __name__ == "__main__":
    main()
