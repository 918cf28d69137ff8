#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

# CELL KINDS
# ASAP7 names a cell's function in its master name. Hold buffers (HB) and
# buffers pass the chain unchanged, inverters (clock inverters too, which
# repair uses as drivers) and QN outputs invert it.
BUFFERS = ("BUF*", "HB*")
INVERTERS = ("INV*", "CKINVDC*")
LOCKUPS = ("DLL*", "DHL*")
CLOCK_GATES = ("ICG*",)
PLAIN_FLOPS = ("DFF*",)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in header order
        self.directions = {}       # port name -> input, output or inout
        self.ranges = {}           # net or port name -> (msb, lsb)
        self.instances = []        # (master, name, {pin: [bits, msb first]})
        self.assigns = []          # (target bit, source bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# PARSER
class Parser:
    def __init__(self, tokens, source, with_body):
        self.tokens = tokens
        self.position = 0
        self.source = source
        self.with_body = with_body

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.source}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, end):
        while self.peek() is not None and self.peek() != end:
            self.position += 1
        self.take(end)

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.source}: range bound {token!r} is not a plain number")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "primitive":
                self.skip_to("endprimitive")
            elif token == "module":
                module = self.module(self.with_body)
                found[module.name] = module
        return found

    def module(self, with_body):
        module = Module(identifier(self.take()))
        if self.peek() == "#":
            self.take("#")
            self.balanced()
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in DIRECTIONS:
                self.declaration(module, self.take())
            elif token in ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"):
                self.take()
                self.net_declaration(module)
            elif with_body and token == "assign":
                self.take()
                self.assign(module)
            elif with_body and re.match(r"\\|[A-Za-z_]", token) and token not in ("specify", "initial", "always",
                                                                                 "parameter", "localparam"):
                self.instance(module)
            elif token == "specify":
                self.skip_to("endspecify")
            else:
                self.skip_statement()

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in ("begin", "case", "fork"):
                depth += 1
            elif token in ("end", "endcase", "join"):
                depth -= 1
                if depth <= 0:
                    return
            elif token == ";" and depth == 0:
                return

    def balanced(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def header(self, module):
        self.take("(")
        direction = None
        width = None
        while self.peek() != ")":
            token = self.take()
            if token in DIRECTIONS:
                direction = token
                width = None
            elif token in ("wire", "reg", "logic", "signed"):
                pass
            elif token == "[":
                self.position -= 1
                width = self.range()
            elif token == ",":
                pass
            else:
                name = identifier(token)
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
        self.take(")")

    def declaration(self, module, direction):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range()
        while True:
            name = identifier(self.take())
            module.directions[name] = direction
            if width:
                module.ranges[name] = width
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.source}: unexpected {token!r} in the ports of {module.name}")

    def net_declaration(self, module):
        while self.peek() in ("signed",):
            self.take()
        width = self.range()
        while True:
            name = identifier(self.take())
            if width:
                module.ranges[name] = width
            token = self.take()
            if token == ";":
                return
            if token in ("=", "[") and not self.with_body:
                self.position -= 1
                self.skip_statement()
                return
            if token == "=":
                raise NetlistError(f"{self.source}: net {name} of {module.name} is declared with a value")
            if token != ",":
                raise NetlistError(f"{self.source}: unexpected {token!r} after net {name} of {module.name}")

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.source}: unexpected {token!r} in a concatenation in {module.name}")
        token = self.take()
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                raise NetlistError(f"{self.source}: constant {token} in {module.name} is not binary")
            digits = digits.rjust(int(size) if size else len(digits), "0")
            return [f"1'b{digit}" for digit in digits]
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def assign(self, module):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.source}: assign of {len(source)} bits to {len(target)} in {module.name}")
        module.assigns.extend(zip(target, source))

    def instance(self, module):
        master = identifier(self.take())
        if self.peek() == "#":
            self.take("#")
            self.balanced()
        name = identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                raise NetlistError(f"{self.source}: instance {name} in {module.name} is connected by position")
            pin = identifier(self.take())
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_modules(paths, with_body):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read()), path, with_body).modules())
    return modules


# DESIGN
class Design:
    def __init__(self, netlists, library):
        self.modules = read_modules(netlists, with_body=True)
        self.library = read_modules(library, with_body=False)
        self.drivers = {}
        for module in self.modules.values():
            self.drivers[module.name] = self.index(module)

    def master(self, name):
        if name in self.modules:
            return self.modules[name]
        if name in self.library:
            return self.library[name]
        twin = self.threshold_twin(name)
        if twin in self.library:
            return self.library[twin]
        raise NetlistError(f"no model or netlist defines cell {name}")

    @staticmethod
    def threshold_twin(name):
        """The RVT cell that has the same function as an LVT or SLVT cell."""
        return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name)

    def index(self, module):
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", port, bit)
        for master_name, name, pins in module.instances:
            master = self.master(master_name)
            for pin, bits in pins.items():
                direction = master.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {master_name} {name} has no pin {pin}")
                if direction != "output":
                    continue
                port_bits = master.bits(pin)
                if len(port_bits) != len(bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, {master_name} {len(port_bits)}")
                for inner, bit in zip(port_bits, bits):
                    if bit in drivers:
                        raise NetlistError(f"{module.name}: net {bit} has two drivers")
                    drivers[bit] = ("cell", name, master_name, pin, inner)
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        return drivers

    def pin_bit(self, module, instance, pin, inner):
        """The net of one bit of an instance's pin."""
        master_name, pins = instance
        master = self.master(master_name)
        bits = pins.get(pin)
        if bits is None:
            raise NetlistError(f"{module.name}: pin {pin} of a {master_name} is not connected")
        return bits[master.bits(pin).index(inner)]


# CHAIN TRACE
class Tracer:
    def __init__(self, design):
        self.design = design
        self.cache = {}
        self.instances = {}
        for module in design.modules.values():
            self.instances[module.name] = {name: (master, pins) for master, name, pins in module.instances}

    def is_scan_flop(self, master_name):
        master = self.design.master(master_name)
        return "SI" in master.directions and "SE" in master.directions

    def segment(self, module_name, start):
        """Elements from an input port up to the net start, with the port and inversions."""
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        module = self.design.modules[module_name]
        drivers = self.design.drivers[module_name]
        instances = self.instances[module_name]
        elements = []
        inversions = 0
        net = start
        visited = set()
        while True:
            if net in visited:
                raise NetlistError(f"{module_name}: the chain into {start} runs in a loop at {net}")
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{module_name}: the chain into {start} is cut at net {net}, which has no driver")
            if driver[0] == "port":
                result = (elements[::-1], driver[2], inversions)
                self.cache[key] = result
                return result
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    raise NetlistError(f"{module_name}: the chain into {start} is tied to {net}")
                continue
            _, name, master_name, pin, inner = driver
            instance = instances[name]
            if master_name in self.design.modules:
                if not inner.startswith("scan_out"):
                    raise NetlistError(f"{module_name}: the chain into {start} leaves block {name} at {inner}")
                inner_elements, inner_port, inner_inversions = self.segment(master_name, inner)
                if not inner_port.startswith("scan_in"):
                    raise NetlistError(f"{master_name}: the chain into {inner} starts at {inner_port}")
                elements.extend(f"{name}/{element}" for element in reversed(inner_elements))
                inversions += inner_inversions
                net = self.design.pin_bit(module, instance, *self.split_bit(inner_port))
            elif self.is_scan_flop(master_name):
                elements.append(name)
                inversions += pin == "QN"
                net = self.design.pin_bit(module, instance, "SI", "SI")
            elif matches(master_name, BUFFERS):
                net = self.design.pin_bit(module, instance, "A", "A")
            elif matches(master_name, INVERTERS):
                inversions += 1
                net = self.design.pin_bit(module, instance, "A", "A")
            elif matches(master_name, LOCKUPS):
                elements.append(f"{name} (lockup)")
                net = self.design.pin_bit(module, instance, "D", "D")
            else:
                raise NetlistError(f"{module_name}: the chain into {start} is driven by {master_name} {name}.{pin}")

    @staticmethod
    def split_bit(port_bit):
        port = port_bit.split("[")[0]
        return port, port_bit

    def census(self, module_name, prefix=""):
        """Scan flops, flops without scan, lockups and clock gates, by hierarchical name."""
        kinds = {"scan": [], "plain": [], "lockup": [], "gate": []}
        for master_name, name, _ in self.design.modules[module_name].instances:
            if master_name in self.design.modules:
                for kind, names in self.census(master_name, f"{prefix}{name}/").items():
                    kinds[kind] += names
            elif self.is_scan_flop(master_name):
                kinds["scan"].append(prefix + name)
            elif matches(master_name, PLAIN_FLOPS):
                kinds["plain"].append(prefix + name)
            elif matches(master_name, LOCKUPS):
                kinds["lockup"].append(prefix + name)
            elif matches(master_name, CLOCK_GATES):
                kinds["gate"].append(prefix + name)
        return kinds


# OUTPUT FILES
def write_description(path, chains):
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} {chain['in']} {chain['out']} length {chain['length']} "
                         f"inversions {chain['inversions']}\n")
            for element in chain["elements"]:
                handle.write(f"  {element}\n")


def write_design(path, design, top, chains, clocks, scan_enable):
    """The chains' lengths and polarities as a package, and the netlist in a wrapper."""
    module = design.modules[top]
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    lines = [
        "`timescale 1ns/1ps",
        "",
        "package scan_chains;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        "endpackage",
        "",
        "module scan_design (",
        "  input wire shift_clock,",
        "  input wire scan_enable,",
        f"  input wire [{len(chains) - 1}:0] scan_in,",
        f"  output wire [{len(chains) - 1}:0] scan_out",
        ");",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port == scan_enable:
            connections.append(f".{port}(scan_enable)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input" and re.match(r"rst\w*_n$", port):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines += [f"    {connection}{',' if index < len(connections) - 1 else ''}"
              for index, connection in enumerate(connections)]
    lines += ["  );", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_threshold_cells(path, design):
    """Wrappers that run each LVT or SLVT cell on its RVT model."""
    used = set()
    for module in design.modules.values():
        for master_name, _, _ in module.instances:
            if master_name not in design.modules and master_name not in design.library:
                used.add(master_name)
    with open(path, "w") as handle:
        for name in sorted(used):
            twin = design.threshold_twin(name)
            model = design.master(name)
            pins = [port for port in model.ports]
            handle.write(f"module {name} ({', '.join(pins)});\n" if pins else f"module {name};\n")
            for pin in pins:
                handle.write(f"  {model.directions[pin]} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            handle.write(f"  {twin} rvt ({connections});\nendmodule\n\n")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from its SI pins.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the top's first")
    parser.add_argument("--library", action="append", default=[], help="cell and macro models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--exclude", action="append", default=[], help="flops documented as on no chain")
    parser.add_argument("--sync-first", action="append", default=[], help="synchronizer first stages")
    parser.add_argument("--description", required=True)
    parser.add_argument("--design", required=True, help="package and wrapper for the testbench")
    parser.add_argument("--cells", required=True)
    options = parser.parse_args()

    faults = []
    try:
        design = Design(options.netlist, options.library)
        if options.top not in design.modules:
            raise NetlistError(f"no netlist defines {options.top}")
        top = design.modules[options.top]
        scan_in = top.bits("scan_in")
        scan_out = top.bits("scan_out")
        tracer = Tracer(design)
        chains = []

        # CHAINS
        for index in range(options.chains):
            port_in = f"scan_in[{index}]"
            port_out = f"scan_out[{index}]"
            if port_out not in scan_out or port_in not in scan_in:
                raise NetlistError(f"{options.top} has no port {port_out} or {port_in}")
            try:
                elements, start, inversions = tracer.segment(options.top, port_out)
            except NetlistError as error:
                faults.append(f"chain {index}: {error}")
                continue
            if start != port_in:
                faults.append(f"chain {index} runs from {start}, not from {port_in}")
            flops = [element for element in elements if not element.endswith("(lockup)")]
            if flops and matches(flops[-1].split("/")[-1], options.sync_first):
                faults.append(f"chain {index} ends on the synchronizer first stage {flops[-1]}")
            chains.append({"index": index, "in": start, "out": port_out, "elements": elements,
                           "length": len(flops), "inversions": inversions})
        if len(scan_out) != options.chains:
            faults.append(f"{options.top} has {len(scan_out)} scan outputs for {options.chains} chains")

        # FLOP CENSUS
        # Every scan flop must be on exactly one chain. Clock gate latches are
        # on none.
        kinds = tracer.census(options.top)
        scan, plain = kinds["scan"], kinds["plain"]
        seen = {}
        for chain in chains:
            for element in chain["elements"]:
                seen.setdefault(element.replace(" (lockup)", ""), []).append(chain["index"])
        twice = [name for name, where in seen.items() if len(where) > 1]
        excluded = [name for name in scan + plain if matches(name, options.exclude)]
        missing = [name for name in scan if name not in seen and name not in excluded]
        unscanned = [name for name in plain if name not in excluded]
        if twice:
            faults.append(f"{len(twice)} flops on more than one chain, such as {twice[0]}")
        if missing:
            faults.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
        if unscanned:
            faults.append(f"{len(unscanned)} flops without scan, such as {', '.join(unscanned[:3])}")
    except (NetlistError, OSError) as error:
        print(f"SCAN FAULT {error}")
        return 1

    for chain in chains:
        lockup_count = len(chain["elements"]) - chain["length"]
        print(f"CHAIN {chain['index']} {chain['in']} to {chain['out']}: {chain['length']} flops, "
              f"{lockup_count} lockups, {chain['inversions']} inversions, "
              f"{'inverted' if chain['inversions'] % 2 else 'true'} at the output")
    print(f"FLOPS {len(scan)} scan flops, {sum(chain['length'] for chain in chains)} on chains, "
          f"{len(excluded)} excluded, {len(plain)} without scan, {len(kinds['lockup'])} lockups, "
          f"{len(kinds['gate'])} clock gates left out")
    for fault in faults:
        print(f"SCAN FAULT {fault}")
    if faults:
        return 1

    write_description(options.description, chains)
    write_design(options.design, design, options.top, chains, set(options.clock), options.scan_enable)
    write_threshold_cells(options.cells, design)
    return 0


if __name__ == "__main__":
    sys.exit(main())
