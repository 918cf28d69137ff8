#!/usr/bin/env python3
"""Find the cones that a functional ECO must copy into a routed database.

Both synthesized netlists (before and after the RTL patch) are read. Every
input of a register, clock gate or hardened block and every output port is an
end. Each end's fan-in cone is simulated down to its leaves (register and
block outputs, input ports), from the Liberty functions of its cells. The
ends whose values differ, and the new registers, are the changed ends. Their cones in the new
netlist are written out as an edit list for the layout's ECO stage, with each
leaf named by the register, block pin or port that drives it, so that the
stage can find the same signal in the database whatever its net is called.

A register whose reset or enable changed keeps its name in the RTL but
not its synthesized name, whose suffix gives the register's kind (such as
"$_SDFFE_PP0P_"). A new register whose name differs from exactly one old
register's, that the new netlist lacks, in that suffix alone is taken as the
same register under the old name, so that the stage changes its inputs in
place.

usage: LIB_FILES="..." eco_cones.py [--prefix NAME] [--extra-ends FILE]
           [--patched-netlist FILE] [--renamed-netlist FILE]
           OLD_NETLIST NEW_NETLIST BLOCK_NETLIST OUT_TCL OUT_SUMMARY

--prefix starts the names of the new cells and nets (default eco1).
--extra-ends names more ends to copy, a cell and pin a line (port and name
for an output port), such as an equivalence check reported. --patched-netlist
writes the old netlist with the edits made, for that check, and
--renamed-netlist the new netlist with the registers taken as old ones under
their old names.
"""
import gzip
import hashlib
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_nets(text):
    """The nets of a concatenation, most significant first."""
    nets = []
    for item in text.strip()[1:-1].split(","):
        item = item.strip()
        if not item or "'" in item or ":" in item:
            raise SystemExit(f"eco_cones: cannot read the concatenation {text[:80]}")
        nets.append(plain(item))
    return nets


def read_netlist(path, block_ranges=None):
    """Cells as {name: (master, {pin: net})} and ports as {name: direction}.

    A block's bus pins, connected by concatenation, are split into bits with
    the ranges that its own netlist declares."""
    cells = {}
    ports = {}
    ranges = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is not None:
                match = CONNECTION.match(line)
                if match:
                    pin, net = match.group(1), match.group(2).strip()
                    if net.startswith("{"):
                        nets = split_nets(net)
                        high, low = (block_ranges or {}).get(current[0], {}).get(pin, (len(nets) - 1, 0))
                        if high - low + 1 != len(nets) or high < low:
                            raise SystemExit(f"eco_cones: {pin} of {current[0]} has {len(nets)} bits")
                        for offset, bit_net in enumerate(nets):
                            current[1][f"{pin}[{high - offset}]"] = bit_net
                    else:
                        current[1][pin] = plain(net) if net else None
                    continue
                if line.strip() == ");":
                    current = None
                    continue
                raise SystemExit(f"eco_cones: cannot read {path}: {line.rstrip()}")
            match = DECLARATION.match(line)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    ranges[name] = (int(high), int(low))
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                current = (match.group(1), {})
                cells[plain(match.group(2))] = current
                continue
            if line.lstrip().startswith("assign"):
                raise SystemExit(f"eco_cones: {path} has an assign, which this reader does not follow")
    return cells, ports, ranges


class Netlist:
    def __init__(self, path, pin_directions, block_ranges):
        self.cells, self.ports, _ = read_netlist(path, block_ranges)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin_directions(master, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.memo = {}

    def rename(self, old_name, new_name):
        self.cells[new_name] = self.cells.pop(old_name)
        for net, (cell, pin) in list(self.driver.items()):
            if cell == old_name:
                self.driver[net] = (new_name, pin)
        for net, pins in self.loads.items():
            self.loads[net] = [(new_name if cell == old_name else cell, pin) for cell, pin in pins]
        self.memo = {}

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master not in DIRECTIONS

    def value(self, net):
        """The net's values over the random leaf vectors."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None:
                raise SystemExit(f"eco_cones: {top} has no driver")
            cell, pin = driver
            if cell == "":
                self.memo[top] = leaf_vector(f"port:{pin}")
                stack.pop()
                continue
            master, pins = self.cells[cell]
            if self.is_leaf_cell(cell):
                self.memo[top] = leaf_vector(f"leaf:{cell}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if n is not None and pin_directions(master, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[top] = evaluate(master, pin, {p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]

    def ends(self, pin_directions):
        """Every input pin of a leaf cell, and every output port, with its net."""
        ends = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf_cell(name):
                continue
            for pin, net in pins.items():
                if pin_directions(master, pin) != "output":
                    ends[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                ends[("", port)] = port
        return ends


# CELL FUNCTIONS
# Each net carries its values over VECTORS random assignments of the leaves,
# packed in one integer. A leaf's vector follows from its name alone, so the
# same register, block pin or port has the same values in both netlists, and
# an end whose values differ has changed its function. Ends that agree over
# every vector are taken as unchanged; the sign-off equivalence check of the
# final netlist against the new synthesis proves that.
VECTORS = 8192
MASK = (1 << VECTORS) - 1
FUNCTIONS = {}
DIRECTIONS = {}


def leaf_vector(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(VECTORS)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        name = cell.group(1)
        following = re.search(r"\bcell\s*\(", text[cell.end():])
        body = text[cell.end(): cell.end() + following.start()] if following else text[cell.end():]
        directions = {}
        functions = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            nested = re.search(r"\bpin\s*\(", body[pin.end():])
            pin_body = body[pin.end(): pin.end() + nested.start()] if nested else body[pin.end():]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
            if direction:
                directions[pin.group(1)] = direction.group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if function and direction and direction.group(1) == "output":
                functions[pin.group(1)] = compile_function(function.group(1))
        DIRECTIONS[name] = directions
        FUNCTIONS[name] = functions


def compile_function(text):
    if re.search(r"!\s*\(", text) or re.search(r"[^\w\s()!*+^01]", text):
        return None
    expression = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", text)
    expression = expression.replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, text, "eval")


def evaluate(master, pin, inputs):
    function = FUNCTIONS.get(master, {}).get(pin)
    if function is None:
        raise SystemExit(f"eco_cones: no function for {master}/{pin}")
    return eval(function, {"MASK": MASK, "__builtins__": {}}, inputs)




def pin_directions(master, pin):
    if master in DIRECTIONS:
        if pin not in DIRECTIONS[master]:
            raise SystemExit(f"eco_cones: {master} has no pin {pin}")
        return DIRECTIONS[master][pin]
    if pin not in BLOCK_PINS.get(master, {}):
        raise SystemExit(f"eco_cones: {master} has no pin {pin} and no Liberty view")
    return BLOCK_PINS[master][pin]


BLOCK_PINS = {}


def verilog_name(name, ports):
    """A net name as the netlist writes it: plain, a port's bit, or escaped."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) or name in ports:
        return name
    return "\\" + name + " "


def write_patched(old_path, out_path, old, gates, registers, ends, reference, ports):
    """The old netlist with the ECO's cones added and its changed ends moved."""
    def text(ref):
        if ref[0] == "net":
            return ref[1]
        if ref[0] == "port":
            return verilog_name(ref[1], ports)
        return verilog_name(old.cells[ref[1]][1][ref[2]], ports)

    moved = {}
    for cell, pin, ref in ends:
        if cell == "port":
            sys.exit(f"eco_cones: output port {pin} changed, which the patched netlist does not follow")
        moved.setdefault(cell, {})[pin] = text(ref)
    added = []
    wires = set()
    for name, master, connections in gates + [register[:3] for register in registers]:
        lines = [f"  {master} {verilog_name(name, ports)} ("]
        body = []
        for pin, ref in connections:
            if ref[0] == "net":
                wires.add(ref[1])
            body.append(f"    .{pin}({text(ref)})")
        lines.append(",\n".join(body))
        lines.append("  );")
        added.append("\n".join(lines))
    current = None
    done = 0
    declared = False
    with open(old_path) as source, open(out_path, "w") as target:
        for line in source:
            if not declared and line.startswith("  wire "):
                for wire in sorted(wires):
                    target.write(f"  wire {wire};\n")
                declared = True
            match = INSTANCE.match(line)
            if match and plain(match.group(2)) in moved:
                current = moved[plain(match.group(2))]
            elif current is not None:
                connection = CONNECTION.match(line)
                if connection and connection.group(1) in current:
                    comma = "," if line.rstrip().endswith(",") else ""
                    line = f"    .{connection.group(1)}({current[connection.group(1)]}){comma}\n"
                    done += 1
                elif line.strip() == ");":
                    current = None
            if line.startswith("endmodule"):
                target.write("\n".join(added) + "\n")
            target.write(line)
    if not declared or done != len(ends):
        sys.exit(f"eco_cones: moved {done} of {len(ends)} ends in the patched netlist")


REGISTER_KIND = re.compile(r"^(.*)\$_[A-Z][A-Z0-9_]*_$")


def same_registers(old, new):
    """New register names that stand for old registers, as {new: old}."""
    def base(name):
        match = REGISTER_KIND.match(name)
        return match.group(1) if match else None

    gone = {}
    for name in old.cells:
        if old.is_leaf_cell(name) and name not in new.cells and base(name):
            gone.setdefault(base(name), []).append(name)
    renames = {}
    for name in sorted(new.cells):
        if new.is_leaf_cell(name) and name not in old.cells and base(name) in gone:
            if len(gone[base(name)]) != 1:
                sys.exit(f"eco_cones: {name} could stand for any of {gone[base(name)]}")
            old_name = gone[base(name)][0]
            if old.cells[old_name][0] != new.cells[name][0]:
                sys.exit(f"eco_cones: {name} is a {new.cells[name][0]} and {old_name} a {old.cells[old_name][0]}")
            renames[name] = old_name
    if len(set(renames.values())) != len(renames):
        sys.exit("eco_cones: two new registers stand for one old register")
    return renames


def write_renamed(path, out_path, renames, ports):
    """The new netlist with its renamed registers under their old names."""
    done = 0
    with open(path) as source, open(out_path, "w") as target:
        for line in source:
            match = INSTANCE.match(line)
            if match and plain(match.group(2)) in renames:
                line = f"  {match.group(1)} {verilog_name(renames[plain(match.group(2))], ports)} (\n"
                done += 1
            target.write(line)
    if done != len(renames):
        sys.exit(f"eco_cones: renamed {done} of {len(renames)} registers in the new netlist")


def reaches_port(netlist, net):
    """Whether a net's fan-in cone reaches an input port through gates alone."""
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        cell, pin = netlist.driver[net]
        if cell == "":
            return True
        if netlist.is_leaf_cell(cell):
            continue
        master, pins = netlist.cells[cell]
        stack.extend(n for p, n in pins.items() if n is not None and pin_directions(master, p) == "input")
    return False


def main():
    arguments = sys.argv[1:]
    options = {}
    while arguments and arguments[0].startswith("--"):
        options[arguments[0]] = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 5:
        sys.exit(__doc__)
    old_path, new_path, block_netlist, out_tcl, out_summary = arguments
    prefix = options.get("--prefix", "eco1")
    extra = set()
    if "--extra-ends" in options:
        with open(options["--extra-ends"]) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    cell, pin = line.split()
                    extra.add(("" if cell == "port" else cell, pin))
    for path in os.environ["LIB_FILES"].split():
        read_liberty(path)
    _, block_ports, block_ranges = read_netlist(block_netlist)
    BLOCK_PINS["iwc_slice"] = block_ports
    ranges = {"iwc_slice": block_ranges}
    old = Netlist(old_path, pin_directions, ranges)
    new = Netlist(new_path, pin_directions, ranges)
    renames = same_registers(old, new)
    for name, old_name in renames.items():
        new.rename(name, old_name)
    if "--renamed-netlist" in options:
        write_renamed(new_path, options["--renamed-netlist"], renames, new.ports)

    old_ends = old.ends(pin_directions)
    new_ends = new.ends(pin_directions)
    lost = sorted(set(old_ends) - set(new_ends))
    if lost:
        sys.exit(f"eco_cones: {len(lost)} ends of the old netlist are gone: {lost[:5]}")

    # CHANGED ENDS
    changed = []
    added_leaves = sorted(name for name in new.cells if new.is_leaf_cell(name) and name not in old.cells)
    for end, net in sorted(new_ends.items()):
        if end[0] in added_leaves:
            continue
        if net is None:
            continue
        if end not in old_ends or old_ends[end] is None:
            sys.exit(f"eco_cones: end {end} is connected only in the new netlist")
        if end in extra or new.value(net) != old.value(old_ends[end]):
            changed.append(end)
    for name in added_leaves:
        master = new.cells[name][0]
        if not master.startswith("DFFHQN"):
            sys.exit(f"eco_cones: new leaf {name} is a {master}, which the ECO stage does not build")

    # CONES
    # Gates are copied down to leaves that the old netlist has too; a new
    # register is copied whole, and its own inputs are ends of their own.
    roots = [new_ends[end] for end in changed]
    for name in added_leaves:
        for pin, net in new.cells[name][1].items():
            if pin != "QN" and pin != "CLK" and net is not None:
                roots.append(net)
    gates = []
    seen = set()
    stack = list(roots)
    leaves = {}
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: {net} has no driver in the new netlist")
        cell, pin = driver
        if cell == "":
            leaves[net] = ("port", pin)
            continue
        if new.is_leaf_cell(cell):
            if cell in added_leaves:
                leaves[net] = ("new", cell, pin)
            else:
                if cell not in old.cells:
                    sys.exit(f"eco_cones: leaf {cell} is not in the old netlist")
                leaves[net] = ("pin", cell, pin)
            continue
        gates.append(cell)
        for input_pin, input_net in new.cells[cell][1].items():
            if input_net is not None and input_net != net and pin_directions(new.cells[cell][0], input_pin) == "input":
                stack.append(input_net)
    gates = sorted(set(gates))

    # EDIT LIST
    # New nets take numbered names; leaves and ends keep the names of the
    # registers, pins and ports that the database shares with the netlists.
    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"{prefix}_net_{len(net_names)}"
        return net_names[net]

    def reference(net):
        if net in leaves:
            kind = leaves[net]
            if kind[0] == "port":
                return ["port", kind[1]]
            if kind[0] == "pin":
                return ["pin", kind[1], kind[2]]
        return ["net", new_net(net)]

    def tcl_list(items):
        return "{" + " ".join(tcl_item(item) for item in items) + "}"

    def tcl_item(item):
        if isinstance(item, list):
            return tcl_list(item)
        text = str(item)
        if re.search(r"[\s{}\[\]$\\\"]", text):
            return "{" + text + "}"
        return text

    cell_names = {}
    for index, gate in enumerate(gates):
        cell_names[gate] = f"{prefix}_gate_{index}"

    gate_list = []
    for gate in gates:
        master, pins = new.cells[gate]
        gate_list.append((cell_names[gate], master,
                          [[pin, reference(net)] for pin, net in sorted(pins.items()) if net is not None]))
    register_list = []
    for name in added_leaves:
        master, pins = new.cells[name]
        clock = new.driver.get(pins["CLK"])
        if not clock or clock[0] != "":
            sys.exit(f"eco_cones: new register {name} is not clocked from a port")
        register_list.append((name, master, [[pin, ["port", clock[1]] if pin == "CLK" else reference(net)]
                                             for pin, net in sorted(pins.items()) if net is not None],
                              "port" if reaches_port(new, pins["D"]) else "core"))
    end_list = [(cell if cell else "port", pin, reference(new_ends[(cell, pin)])) for cell, pin in changed]
    if "--patched-netlist" in options:
        write_patched(old_path, options["--patched-netlist"], old, gate_list, register_list, end_list,
                      reference, old.ports)

    lines = []
    lines.append(f"set eco_gates {{")
    for gate in gates:
        master, pins = new.cells[gate]
        connections = [[pin, reference(net)] for pin, net in sorted(pins.items()) if net is not None]
        lines.append("    " + tcl_list([cell_names[gate], master, gate, connections]))
    lines.append("}")
    lines.append("set eco_registers {")
    for name, master, connections, kind in register_list:
        clock = [ref for pin, ref in connections if pin == "CLK"][0]
        lines.append("    " + tcl_list([name, master, "port:" + clock[1], kind,
                                         [[pin, ref] for pin, ref in connections if pin != "CLK"]]))
    lines.append("}")
    lines.append("set eco_ends {")
    for cell, pin, ref in end_list:
        lines.append("    " + tcl_list([cell, pin, ref]))
    lines.append("}")
    with open(out_tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the synthesized netlists before and after the patch.\n")
        handle.write("\n".join(lines) + "\n")

    # OLD CONES
    # The old netlist's gates that lose every load once the changed ends
    # leave them, as the stage will remove them.
    loads = {net: len(pins) for net, pins in old.loads.items()}
    for cell, pin in changed:
        net = old_ends[(cell, pin)]
        if net is not None:
            loads[net] -= 1
    dead = []
    stack = [old_ends[end] for end in changed if old_ends[end] is not None]
    while stack:
        net = stack.pop()
        if loads.get(net, 0) > 0 or net in old.ports:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "" or old.is_leaf_cell(driver[0]) or driver[0] in dead:
            continue
        dead.append(driver[0])
        master, pins = old.cells[driver[0]]
        for input_pin, input_net in pins.items():
            if input_net is not None and pin_directions(master, input_pin) == "input":
                loads[input_net] -= 1
                stack.append(input_net)

    # SUMMARY
    units = {}
    for gate in gates:
        unit = gate.split(".")[0] if "." in gate else "(top)"
        units[unit] = units.get(unit, 0) + 1
    with open(out_summary, "w") as handle:
        handle.write(f"old netlist: {len(old.cells)} cells; new netlist: {len(new.cells)} cells\n")
        handle.write(f"registers under their old names: {len(renames)}\n")
        for name, old_name in sorted(renames.items()):
            handle.write(f"  {name} as {old_name}\n")
        handle.write(f"changed ends: {len(changed)}\n")
        for cell, pin in changed:
            handle.write(f"  end {cell or 'port'}/{pin}\n")
        handle.write(f"new registers: {len(added_leaves)}, "
                     f"{sum(1 for register in register_list if register[3] == 'port')} of them behind input ports\n")
        handle.write(f"gates to copy: {len(gates)}\n")
        for unit, count in sorted(units.items()):
            handle.write(f"  {unit}: {count}\n")
        handle.write(f"old gates left without loads: {len(dead)}\n")
        handle.write(f"new nets: {len(net_names)}\n")
        handle.write(f"leaves: {sum(1 for kind in leaves.values() if kind[0] != 'new')}\n")
    print(f"eco_cones: {len(changed)} changed ends, {len(added_leaves)} new registers, {len(gates)} gates to copy")


if __name__ == "__main__":
    main()
