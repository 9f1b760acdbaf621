import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_FLOPS = ("SDFH", "SDFL")
PLAIN_FLOPS = ("DFF",)
CLOCK_GATES = ("ICG",)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.insts = []
        self.alias = {}
        self.loads = {}
        self.driver = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{i}]" for i in range(high, low + step, step)]


def strip_escapes(text):
    return re.sub(r"\\(\S+)", lambda m: m.group(1).replace(";", "_semi_"), text)


def split_bits(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in expression[1:-1].split(",")]
    if width is None:
        return [expression]
    high, low = width
    count = abs(high - low) + 1
    if count == 1:
        return [expression]
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", expression)
    if match:
        base, a, b = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if a >= b else 1
        return [f"{base}[{i}]" for i in range(a, b + step, step)]
    step = -1 if high >= low else 1
    return [f"{expression}[{i}]" for i in range(high, low + step, step)]


def read_netlist(paths):
    text = ""
    for path in paths:
        with open(path) as handle:
            text += handle.read() + "\n"
    text = re.sub(r"//[^\n]*", "", strip_escapes(text))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        module.port_order = [p.strip() for p in match.group(2).split(",") if p.strip()]
        for statement in match.group(3).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement)
            if declaration:
                kind = declaration.group(1)
                width = None
                if declaration.group(2) is not None:
                    width = (int(declaration.group(2)), int(declaration.group(3)))
                if kind != "wire":
                    for name in declaration.group(4).split(","):
                        module.ports[name.strip()] = (kind, width)
                continue
            assignment = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if assignment:
                module.alias[assignment.group(1)] = assignment.group(2)
                continue
            instance = re.fullmatch(r"(\S+)\s+(\S+)\s*\((.*)\)", statement)
            if not instance:
                raise NetlistError(f"{module.name}: statement not understood: {statement[:120]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
                pins[pin.group(1)] = pin.group(2)
            module.insts.append((instance.group(1), instance.group(2), pins))
        modules[module.name] = module
    return modules


def link(modules, top):
    if top not in modules:
        raise NetlistError(f"module {top} not found")
    for module in modules.values():
        module.loads = {}
        module.driver = {}
        for index, (cell, name, pins) in enumerate(module.insts):
            child = modules.get(cell)
            for pin, expression in pins.items():
                if child is not None and pin in child.ports:
                    direction, width = child.ports[pin]
                    bits = split_bits(expression, width)
                    names = child.port_bits(pin)
                    if len(bits) != len(names):
                        raise NetlistError(f"{module.name}/{name}: {pin} has {len(bits)} bits, {len(names)} expected")
                    for bit, pin_bit in zip(bits, names):
                        add_pin(module, index, pin_bit, bit, direction == "output")
                else:
                    add_pin(module, index, pin, expression, pin in OUTPUT_PINS)


def add_pin(module, index, pin, expression, output):
    if not expression or expression.startswith("{") or "'" in expression:
        return
    net = module.net(expression)
    if output:
        module.driver[net] = (index, pin)
    else:
        module.loads.setdefault(net, []).append((index, pin))


def is_cell(cell, prefixes):
    return cell.startswith(prefixes)


def source_port(module, net, through_gates=False):
    """Follow a net back through buffers, inverters and clock gates to an input port."""
    for _ in range(64):
        net = module.net(net)
        if net in module.ports or re.sub(r"\[\d+\]$", "", net) in module.ports:
            return net
        if net not in module.driver:
            return None
        index, pin = module.driver[net]
        cell, _, pins = module.insts[index]
        if is_cell(cell, BUFFERS + INVERTERS):
            net = pins["A"]
        elif through_gates and is_cell(cell, CLOCK_GATES):
            net = pins["CLK"]
        else:
            return None
    return None


def scan_flops(module):
    return [name for cell, name, _ in module.insts if is_cell(cell, SCAN_FLOPS)]


def plain_flops(module):
    return [name for cell, name, _ in module.insts if is_cell(cell, PLAIN_FLOPS)]


def flop_clocks(module):
    clocks = {}
    for cell, name, pins in module.insts:
        if is_cell(cell, SCAN_FLOPS):
            clocks[name] = source_port(module, pins["CLK"], through_gates=True)
    return clocks


def trace(modules, module, scan_in, scan_out, enable="scan_en"):
    """Follow one chain from its input port to its output port.

    Returns the stages in order: a scan flop's name, or (instance, its own chain) for a hard macro,
    the number of inverters passed outside the flops, and the inverters met just before each stage
    and before the output port."""
    stages = []
    inverters = 0
    hops = []
    net = module.net(scan_in)
    target = module.net(scan_out)
    visited = set()
    while True:
        if net == target:
            return stages, inverters, hops + [0]
        if net in visited:
            raise NetlistError(f"{module.name}: chain from {scan_in} loops at net {net}")
        visited.add(net)
        found = successors(modules, module, net, target, enable)
        if len(found) != 1:
            where = stages[-1] if stages else scan_in
            if isinstance(where, tuple):
                where = where[0]
            kinds = ", ".join(str(item[0]) for item in found) or "nothing"
            raise NetlistError(f"{module.name}: chain from {scan_in} after {where} reaches {kinds}")
        kind, item, next_net, flips = found[0]
        inverters += flips
        hops.append(flips)
        if kind == "end":
            return stages, inverters, hops
        stages.append(item)
        net = module.net(next_net)


def successors(modules, module, net, target, enable, depth=0, flips=0):
    found = []
    if depth > 16:
        return found
    for index, pin in module.loads.get(net, []):
        cell, name, pins = module.insts[index]
        if is_cell(cell, SCAN_FLOPS) and pin == "SI":
            found.append(("flop", name, pins["QN"], flips))
        elif cell in modules and pin == "scan_in":
            child = modules[cell]
            chain, child_flips, _ = trace(modules, child, "scan_in", "scan_out", enable)
            found.append(("macro", (name, chain, child_flips), pins["scan_out"], flips))
        elif is_cell(cell, BUFFERS) and pin == "A":
            found += hop(modules, module, pins["Y"], target, enable, depth, flips)
        elif is_cell(cell, INVERTERS) and pin == "A":
            found += hop(modules, module, pins["Y"], target, enable, depth, flips + 1)
        elif cell.startswith("AND2") and pin in ("A", "B"):
            other = pins["B" if pin == "A" else "A"]
            if source_port(module, other) == enable:
                found += hop(modules, module, pins["Y"], target, enable, depth, flips)
    return found


def hop(modules, module, net, target, enable, depth, flips):
    net = module.net(net)
    if net == target:
        return [("end", None, net, flips)]
    return successors(modules, module, net, target, enable, depth + 1, flips)


def flatten(stages):
    flops = []
    for stage in stages:
        if isinstance(stage, tuple):
            name, chain, _ = stage
            flops += [f"{name}/{flop}" for flop in flatten(chain)]
        else:
            flops.append(stage)
    return flops


def inversions(stages, inverters):
    count = inverters
    for stage in stages:
        if isinstance(stage, tuple):
            _, chain, child_inverters = stage
            count += inversions(chain, child_inverters)
        else:
            count += 1
    return count


def fanin(module, net, depth=0):
    """The scan flops and input ports that reach a net through logic alone."""
    flops, ports = set(), set()
    net = module.net(net)
    if net in module.ports or re.sub(r"\[\d+\]$", "", net) in module.ports:
        ports.add(net)
        return flops, ports
    if net not in module.driver or depth > 32:
        return flops, ports
    index, _ = module.driver[net]
    cell, name, pins = module.insts[index]
    if is_cell(cell, SCAN_FLOPS):
        flops.add(name)
        return flops, ports
    if "_ASAP7_" not in cell:
        return flops, ports
    for pin, expression in pins.items():
        if pin in OUTPUT_PINS or "'" in expression or expression.startswith("{"):
            continue
        more_flops, more_ports = fanin(module, expression, depth + 1)
        flops |= more_flops
        ports |= more_ports
    return flops, ports
