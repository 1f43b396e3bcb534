#!/usr/bin/env python3
import argparse
import re
import sys

# NETLIST READER
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}:;,.#=])
""", re.VERBOSE)

PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DECLARATION = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}
DIRECTION = {"input", "output", "inout"}
DECLARATION_MODIFIER = {"wire", "reg", "logic", "signed", "unsigned", "tri"}


class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read netlist text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            tokens.append(match.group(kind).replace(" ", ""))
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (
            list("xxxx") if digit in "xz?" else list(format(int(digit, 16), "04b")))]
    elif base == "o":
        bits = [bit for digit in digits for bit in format(int(digit, 8), "03b")]
    else:
        bits = list(format(int(digits), "b"))
    width = int(width) if width else 32
    bits = (["0"] * width + bits)[-width:]
    return ["const" + bit if bit in "01" else "constx" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in header order
        self.directions = {}       # port name -> input, output, inout
        self.ranges = {}           # net name -> (msb, lsb)
        self.instances = []        # (cell, instance, [(pin, tokens)])
        self.assigns = []          # (lhs tokens, rhs tokens)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def until(self, stop):
        start = self.position
        depth = 0
        while True:
            token = self.take()
            if token in "({[":
                depth += 1
            elif token in ")}]":
                depth -= 1
            if depth <= 0 and token == stop:
                return self.tokens[start:self.position - 1]

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                continue
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.until(")")
        if self.peek() == "(":
            self.take()
            header = self.until(")")
            self.header(module, header)
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            statement = self.until(";")
            self.statement(module, statement)

    def header(self, module, tokens):
        direction = None
        net_range = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in DIRECTION:
                direction = token
                net_range = None
            elif token == "[":
                net_range = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 4
            elif token not in DECLARATION_MODIFIER and token != ",":
                module.ports.append(token)
                if direction:
                    module.directions[token] = direction
                    if net_range is not None:
                        module.ranges[token] = net_range
            index += 1

    def statement(self, module, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in DECLARATION:
            direction = head if head in DIRECTION else None
            net_range = None
            for index, token in enumerate(tokens[1:], start=1):
                if token == "[" and net_range is None:
                    net_range = (int(tokens[index + 1]), int(tokens[index + 3]))
            names = []
            skip = 0
            for index, token in enumerate(tokens[1:], start=1):
                if token == "[":
                    skip = 1
                elif token == "]":
                    skip = 0
                elif not skip and token not in DECLARATION_MODIFIER and token != "," and token != "=":
                    names.append(token)
            for name in names:
                if net_range is not None:
                    module.ranges[name] = net_range
                if direction:
                    module.directions[name] = direction
            return
        if head == "assign":
            equal = tokens.index("=")
            module.assigns.append((tokens[1:equal], tokens[equal + 1:]))
            return
        if head in ("timeunit", "timeprecision", "`timescale", "parameter", "localparam"):
            return
        self.instance(module, tokens)

    def instance(self, module, tokens):
        cell = tokens[0]
        index = 1
        if tokens[index] == "#":
            depth = 0
            index += 1
            while True:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
        name = tokens[index]
        if tokens[index + 1] != "(" or tokens[-1] != ")":
            raise NetlistError(f"cannot read instance {name} of {cell} in {module.name}")
        if PHYSICAL_CELL.match(cell):
            return
        body = tokens[index + 2:-1]
        connections = []
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != ".":
                raise NetlistError(f"positional connection on {name} of {cell} in {module.name}")
            pin = body[position + 1]
            if body[position + 2] != "(":
                raise NetlistError(f"cannot read pin {pin} of {name}")
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections.append((pin, body[position + 3:end]))
            position = end + 1
        module.instances.append((cell, name, connections))


def expression_bits(module, tokens):
    """Bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"cannot read concatenation {' '.join(tokens)}")
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token in "({[":
                depth += 1
            elif token in ")}]":
                depth -= 1
            if token == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
            else:
                part.append(token)
        return bits + expression_bits(module, part)
    if "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and tokens[-1] == "]":
        if len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise NetlistError(f"cannot read connection {' '.join(tokens)} in {module.name}")


# FLATTENING
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.cells = []            # (cell, instance path, {pin bit: net})
        self.fresh = 0
        self.elaborate(self.top, "", {})

    def elaborate(self, module, prefix, port_nets):
        def net(bit):
            if bit.startswith("const"):
                return bit
            return port_nets.get(bit, prefix + bit)

        for lhs, rhs in module.assigns:
            lhs_bits = expression_bits(module, lhs)
            rhs_bits = expression_bits(module, rhs)
            if len(lhs_bits) != len(rhs_bits):
                raise NetlistError(f"assign of unequal widths in {module.name}")
            for target, source in zip(lhs_bits, rhs_bits):
                self.cells.append(("assign", prefix + "assign", {"A": net(source), "Y": net(target)}))

        for cell, name, connections in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                child_nets = {}
                for pin, tokens in connections:
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    pin_bits = child.bits(pin)
                    bits = expression_bits(module, tokens)
                    if not bits:
                        continue
                    if len(bits) != len(pin_bits):
                        raise NetlistError(f"{path}.{pin}: {len(bits)} bits for a port of {len(pin_bits)}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        child_nets[pin_bit] = net(bit)
                self.elaborate(child, path + "/", child_nets)
            else:
                pins = {}
                for pin, tokens in connections:
                    bits = expression_bits(module, tokens)
                    if len(bits) == 1:
                        pins[pin] = net(bits[0])
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net(bit)
                self.cells.append((cell, path, pins))


# CELL CLASSES
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB\d|assign)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICG")


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS or pin.startswith("rdata_out")


class Tracer:
    def __init__(self, design):
        self.design = design
        self.drivers = {}
        for port, direction in design.top.directions.items():
            if direction == "input":
                for bit in design.top.bits(port):
                    self.drivers[bit] = ("port", bit, None, None)
        for index, (cell, path, pins) in enumerate(design.cells):
            for pin, net in pins.items():
                if is_output(pin) and not net.startswith("const"):
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers: {path}.{pin} and {self.drivers[net][1]}")
                    self.drivers[net] = ("cell", path, index, pin)

    def back(self, net):
        """Follow buffers and inverters back from a net to the first other driver."""
        inverters = 0
        buffers = 0
        for _ in range(10000):
            if net.startswith("const"):
                return ("constant", net, None, None), inverters, buffers
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, None, None), inverters, buffers
            if driver[0] == "port":
                return driver, inverters, buffers
            cell, path, pins = self.design.cells[driver[2]]
            if BUFFER.match(cell) and "A" in pins:
                buffers += 1
                net = pins["A"]
            elif INVERTER.match(cell) and "A" in pins:
                inverters += 1
                net = pins["A"]
            else:
                return driver, inverters, buffers
        raise NetlistError(f"buffer loop behind net {net}")


def trace(design):
    tracer = Tracer(design)
    cells = design.cells
    faults = []
    chains = []
    owner = {}
    outputs = design.top.bits("scan_out") if "scan_out" in design.top.directions else []
    if not outputs:
        faults.append("the top has no scan_out port")

    # CHAINS, FROM EACH SCAN OUTPUT BACK
    used_inputs = {}
    for output in outputs:
        index = int(output.split("[")[1].rstrip("]")) if "[" in output else 0
        flops = []
        inverters = 0
        buffers = 0
        seen = set()
        net = output
        status = None
        while True:
            driver, path_inverters, path_buffers = tracer.back(net)
            inverters += path_inverters
            buffers += path_buffers
            kind, name, cell_index, pin = driver
            if kind == "port":
                if name != f"scan_in[{index}]":
                    status = f"chain {index} starts at {name}, not at scan_in[{index}]"
                if name in used_inputs:
                    status = f"{name} heads chains {used_inputs[name]} and {index}"
                used_inputs[name] = index
                break
            if kind != "cell":
                status = f"chain {index} is broken: a {kind} net {name} after {len(flops)} flops from the output"
                break
            cell, path, pins = cells[cell_index]
            if not (SCAN_FLOP.match(cell) and pin == "QN"):
                status = f"chain {index} is broken: {path}.{pin} ({cell}) drives it after {len(flops)} flops from the output"
                break
            if cell_index in seen:
                status = f"chain {index} loops at {path}"
                break
            seen.add(cell_index)
            if cell_index in owner:
                status = f"{path} lies on chains {owner[cell_index]} and {index}"
            owner[cell_index] = index
            flops.append(path)
            if "SI" not in pins:
                status = f"{path} has no SI connection"
                break
            net = pins["SI"]
        if status:
            faults.append(status)
        flops.reverse()
        chains.append({"index": index, "flops": flops, "inverters": inverters, "buffers": buffers,
                       "broken": status is not None})

    # FLOPS ON NO CHAIN
    loose = [path for number, (cell, path, pins) in enumerate(cells)
             if SCAN_FLOP.match(cell) and number not in owner]
    plain = [path for cell, path, pins in cells if PLAIN_FLOP.match(cell)]
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, first {plain[0]}")

    # SCAN ENABLE
    enable_faults = 0
    enable_pins = 0
    for cell, path, pins in cells:
        if not (SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell)):
            continue
        enable_pins += 1
        driver, inverters, _ = tracer.back(pins.get("SE", "undriven"))
        if driver[:2] != ("port", "scan_en") or inverters % 2:
            enable_faults += 1
            if enable_faults <= 5:
                faults.append(f"{path}.SE is driven from {driver[1]} with {inverters} inverters, not from scan_en")
    if enable_faults > 5:
        faults.append(f"{enable_faults - 5} more SE pins not driven from scan_en")

    return chains, faults, enable_pins, len(loose), len(plain)


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists; the top first, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="write chain lengths and polarities for the testbench here")
    parser.add_argument("--order", help="write every chain's flops in shift order here")
    arguments = parser.parse_args()

    modules = {}
    for netlist in reversed(arguments.netlists):
        with open(netlist) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())
    design = Design(modules, arguments.top)
    chains, faults, enable_pins, loose, plain = trace(design)

    flop_total = sum(1 for cell, _, _ in design.cells if SCAN_FLOP.match(cell))
    print(f"netlists: {' '.join(arguments.netlists)}")
    print(f"top {arguments.top}: {len(design.cells)} cells, {flop_total} scan flops, {len(chains)} chains")
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'buffers':>7}  output")
    for chain in sorted(chains, key=lambda item: item["index"]):
        inverted = (len(chain["flops"]) + chain["inverters"]) % 2
        state = "BROKEN" if chain["broken"] else ("inverted" if inverted else "true")
        print(f"{chain['index']:>5} {len(chain['flops']):>6} {chain['inverters']:>9} {chain['buffers']:>7}  {state}")
    print(f"flops on chains {sum(len(chain['flops']) for chain in chains)}, on no chain {loose}, without scan {plain}")
    print(f"SE pins checked {enable_pins}")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for chain in chains:
                inverted = (len(chain["flops"]) + chain["inverters"]) % 2
                handle.write(f"+chain_length_{chain['index']}={len(chain['flops'])}\n")
                handle.write(f"+chain_inverted_{chain['index']}={inverted}\n")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for chain in sorted(chains, key=lambda item: item["index"]):
                for position, flop in enumerate(chain["flops"]):
                    handle.write(f"{chain['index']} {position} {flop}\n")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults or not chains:
        print("SCAN CHAINS FAIL")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("SCAN CHAINS FAIL")
        sys.exit(1)
