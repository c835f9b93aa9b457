#!/usr/bin/env python3

import argparse
import math
import re
import statistics
import sys
import time

CLOCK_PORTS = ["hclk", "rclk0", "rclk1", "rclk2", "rclk3", "fclk"]
SCAN_ENABLE_PORT = "scan_en"
RESET_PORTS = ["hrst_n", "ahb_hresetn", "rrst0_n", "rrst1_n", "rrst2_n", "rrst3_n"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
LANE_CELL = "mdb_lane"

# Kit cells of the reset_sync wrapper, which synthesis keeps by name when it flattens the module
RESET_SYNC_CELLS = ["u_func_mode", "u_pin_term", "u_held_term", "u_out"]

BUFFER_CELL = re.compile(r"(BUF|INV|CKINV|HB[0-9])")
CLOCK_GATE_CELL = re.compile(r"ICG")

CLASSES = [
    ("clock", "clock nets"),
    ("reset", "synchronized reset nets"),
    ("reset_port", "reset port nets"),
    ("scan", "scan enable"),
    ("lane", "nets into the lanes"),
    ("other", "other signal nets"),
]

C_UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}

SPEF_HEADER = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
    "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}


class InputError(Exception):
    pass


def unescape_spef(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_value(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: value {text!r} is not a number")


# SPEF

class Net:
    __slots__ = ("name", "reported", "ground", "coupling", "pins", "ports")

    def __init__(self, name, reported):
        self.name = name
        self.reported = reported
        self.ground = 0.0
        self.coupling = 0.0
        self.pins = {}
        self.ports = set()

    @property
    def total(self):
        return self.ground + self.coupling


def read_spef(path):
    design = None
    scale = None
    delimiter = ":"
    names = {}
    ports = {}
    nets = {}
    section = "header"
    net = None
    net_line = 0
    net_nodes = set()

    def resolve(token, where):
        if token.startswith("*"):
            if token[1:] not in names:
                raise InputError(f"{where}: {token} is not in the name map")
            return names[token[1:]]
        return unescape_spef(token)

    with open(path) as source:
        for number, line in enumerate(source, 1):
            where = f"{path}:{number}"
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]

            # Header
            if section == "header":
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    section = "between"
                elif key not in SPEF_HEADER:
                    raise InputError(f"{where}: unexpected line in the header: {line.strip()}")
                elif key == "*DESIGN":
                    design = fields[1].strip('"')
                elif key == "*DELIMITER":
                    delimiter = fields[1]
                elif key == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in C_UNITS_FF:
                        raise InputError(f"{where}: capacitance unit {' '.join(fields[1:])} is not understood")
                    scale = parse_value(fields[1], where) * C_UNITS_FF[fields[2].upper()]
                if section != "between":
                    continue

            # Name map and ports
            if section == "names":
                if key == "*PORTS":
                    section = "ports"
                    continue
                if key == "*D_NET":
                    section = "between"
                elif len(fields) == 2 and re.fullmatch(r"\*[0-9]+", key):
                    names[key[1:]] = unescape_spef(fields[1])
                    continue
                else:
                    raise InputError(f"{where}: unexpected line in the name map: {line.strip()}")
            if section == "ports":
                if key == "*D_NET":
                    section = "between"
                elif len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    ports[resolve(key, where)] = fields[1]
                    continue
                else:
                    raise InputError(f"{where}: unexpected line among the ports: {line.strip()}")

            # Net sections
            if section == "between":
                if key != "*D_NET" or len(fields) != 3:
                    raise InputError(f"{where}: expected *D_NET, found: {line.strip()}")
                if scale is None:
                    raise InputError(f"{path}: no *C_UNIT before the first net")
                name = resolve(fields[1], where)
                if name in nets:
                    raise InputError(f"{where}: net {name} has a second section")
                net = Net(name, parse_value(fields[2], where) * scale)
                nets[name] = net
                net_line = number
                net_nodes = {fields[1]}
                section = "net"
                continue
            if key == "*D_NET":
                raise InputError(f"{path}:{net_line}: section of net {net.name} is cut, *D_NET at line {number} "
                                 f"before its *END")
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                if abs(net.total - net.reported) > 1e-4 * net.reported + 1e-6:
                    raise InputError(f"{path}:{net_line}: capacitors of net {net.name} sum to {net.total:.6g} fF, "
                                     f"its *D_NET line gives {net.reported:.6g} fF")
                section = "between"
                net = None
                continue
            if section == "*CONN":
                if key not in ("*P", "*I") or len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                    raise InputError(f"{where}: unexpected connection line: {line.strip()}")
                net_nodes.add(fields[1])
                if key == "*P":
                    net.ports.add(resolve(fields[1], where))
                else:
                    instance, _, pin = fields[1].rpartition(delimiter)
                    if not instance:
                        raise InputError(f"{where}: pin {fields[1]} has no instance")
                    net.pins[(resolve(instance, where), unescape_spef(pin))] = fields[2]
                continue
            if section == "*CAP":
                if not any(node in net_nodes or node.partition(delimiter)[0] in net_nodes for node in fields[1:-1]):
                    raise InputError(f"{where}: capacitor of net {net.name} touches no node of it: {line.strip()}")
                if len(fields) == 3:
                    net.ground += parse_value(fields[2], where) * scale
                elif len(fields) == 4:
                    net.coupling += parse_value(fields[3], where) * scale
                else:
                    raise InputError(f"{where}: unexpected capacitor line: {line.strip()}")
                continue
            if section == "*RES":
                if len(fields) != 4:
                    raise InputError(f"{where}: unexpected resistor line: {line.strip()}")
                parse_value(fields[3], where)
                continue
            raise InputError(f"{where}: unexpected line in the section of net {net.name}: {line.strip()}")

    if net is not None:
        raise InputError(f"{path}:{net_line}: section of net {net.name} is cut, the file ends before its *END")
    if not nets:
        raise InputError(f"{path}: no *D_NET section")
    return design, ports, nets


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<symbol>[()\[\]{},;:.#=])
  | (?P<bad>\S)
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}


def tokenize(path, text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise InputError(f"{path}:{line}: unexpected character {value!r}")
        if kind != "space":
            if kind == "name" and value.startswith("\\"):
                value = value[1:]
                kind = "escaped"
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def read_netlist(path):
    with open(path) as source:
        tokens = tokenize(path, source.read())
    position = 0

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: the file ends inside a statement")
        kind, value, line = tokens[position]
        if expected is not None and value != expected:
            raise InputError(f"{path}:{line}: expected {expected!r}, found {value!r}")
        position += 1
        return kind, value, line

    def take_name():
        kind, value, line = take()
        if kind not in ("name", "escaped"):
            raise InputError(f"{path}:{line}: expected a name, found {value!r}")
        return value

    def take_number():
        kind, value, line = take()
        if not value.isdigit():
            raise InputError(f"{path}:{line}: expected a bit index, found {value!r}")
        return int(value)

    def take_range():
        take("[")
        msb = take_number()
        take(":")
        lsb = take_number()
        take("]")
        return msb, lsb

    def bits(name, bounds):
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(module):
        if peek() == "{":
            take("{")
            nets = []
            while True:
                nets += expression(module)
                if take()[1] == "}":
                    return nets
        kind, value, line = take()
        if kind == "constant":
            return [None]
        if kind not in ("name", "escaped"):
            raise InputError(f"{path}:{line}: unexpected {value!r} in a connection")
        if peek() == "[":
            take("[")
            msb = take_number()
            if peek() == ":":
                take(":")
                lsb = take_number()
                take("]")
                return bits(value, (msb, lsb))
            take("]")
            return [f"{value}[{msb}]"]
        if value in module.buses:
            return bits(value, module.buses[value])
        return [value]

    modules = []
    while position < len(tokens):
        take("module")
        module = Module(take_name())
        modules.append(module)
        if peek() == "(":
            take("(")
            while take()[1] != ")":
                pass
        take(";")

        while peek() != "endmodule":
            kind, value, line = take()
            if value in ("input", "output", "inout", "wire"):
                bounds = take_range() if peek() == "[" else None
                while True:
                    name = take_name()
                    if bounds:
                        module.buses[name] = bounds
                    if value != "wire":
                        for bit in bits(name, bounds) if bounds else [name]:
                            module.ports[bit] = value
                    if take()[1] == ";":
                        break
                continue
            if kind not in ("name", "escaped"):
                raise InputError(f"{path}:{line}: unexpected {value!r} at the start of a statement")
            if value in ("assign", "reg", "supply0", "supply1", "tri", "parameter", "generate"):
                raise InputError(f"{path}:{line}: {value} statements in a flat netlist are not handled")

            # Instance
            cell = value
            if peek() == "#":
                raise InputError(f"{path}:{line}: parameters on instance of {cell} are not handled")
            instance = take_name()
            if instance in module.instances:
                raise InputError(f"{path}:{line}: instance {instance} appears twice")
            pins = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = take_name()
                take("(")
                nets = expression(module) if peek() != ")" else []
                take(")")
                # Bus pins of the lanes and RAMs are taken as [n-1:0]. Any other range fails the pin check against
                # the SPEF.
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances[instance] = (cell, {pin: net for pin, net in pins.items() if net is not None})
        take("endmodule")

    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, a flat netlist of the top has one")
    return modules[0]


# CONNECTIVITY

def connect(module, nets, spef_ports):
    """Checks that every net of the SPEF joins the same pins as in the netlist, and returns the pins of each net."""
    pins_of_net = {}
    for instance, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            pins_of_net.setdefault(net, set()).add((instance, pin))
    for port in module.ports:
        pins_of_net.setdefault(port, set())

    faults = []
    for name, net in nets.items():
        if name not in pins_of_net:
            faults.append(f"net {name} of the SPEF is not in the netlist")
            continue
        if set(net.pins) != pins_of_net[name]:
            extra = sorted(set(net.pins) - pins_of_net[name])[:3]
            missing = sorted(pins_of_net[name] - set(net.pins))[:3]
            faults.append(f"net {name} joins other pins in the SPEF (only there: {extra}; only in the netlist: "
                          f"{missing})")
        expected_ports = {name} if name in module.ports else set()
        if net.ports != expected_ports:
            faults.append(f"net {name} has ports {sorted(net.ports)} in the SPEF")
    for port, direction in spef_ports.items():
        wanted = {"I": "input", "O": "output", "B": "inout"}[direction]
        if module.ports.get(port) != wanted:
            faults.append(f"port {port} is {direction} in the SPEF and {module.ports.get(port)} in the netlist")
    unextracted = sorted(name for name in pins_of_net if name not in nets and len(pins_of_net[name]) > 1)
    for name in unextracted:
        faults.append(f"net {name} joins {len(pins_of_net[name])} pins and has no section in the SPEF")
    if faults:
        more = f" and {len(faults) - 10} more" if len(faults) > 10 else ""
        raise InputError("the SPEF does not match the netlist: " + "; ".join(faults[:10]) + more)

    direction = {}
    for net in nets.values():
        direction.update(net.pins)
    return pins_of_net, direction


def trace(roots, module, nets, pins_of_net, direction, through_clock_gates):
    """Nets from each root through buffers and inverters (and clock gates) to the first other cell."""
    reached = set()
    waiting = list(roots)
    while waiting:
        name = waiting.pop()
        if name in reached:
            continue
        if name not in nets:
            raise InputError(f"net {name} of the tree from {', '.join(roots)} has no section in the SPEF")
        reached.add(name)
        for instance, pin in pins_of_net[name]:
            if direction[(instance, pin)] != "I":
                continue
            cell, pins = module.instances[instance]
            if BUFFER_CELL.match(cell):
                outputs = [other for other in pins if other != pin]
            elif through_clock_gates and CLOCK_GATE_CELL.match(cell) and pin == "CLK":
                outputs = ["GCLK"]
            else:
                continue
            for output in outputs:
                if output not in pins:
                    continue
                if (instance, output) not in direction:
                    raise InputError(f"net {pins[output]} on {instance}/{output} ({cell}) in the tree from "
                                     f"{', '.join(roots)} has no section in the SPEF")
                if direction[(instance, output)] == "O":
                    waiting.append(pins[output])
    return reached


def reset_synchronizers(module):
    groups = {}
    for instance in module.instances:
        parent, _, leaf = instance.rpartition(".")
        if leaf in RESET_SYNC_CELLS:
            groups.setdefault(parent, set()).add(leaf)
    found = []
    for parent, leaves in sorted(groups.items()):
        if leaves == set(RESET_SYNC_CELLS):
            found.append(parent)
        elif "u_out" in leaves or "u_held_term" in leaves:
            raise InputError(f"{parent} holds {sorted(leaves)} of the reset synchronizer's cells, not all of them")
    return found


def classify(module, nets, pins_of_net, direction):
    classes = {key: set() for key, _ in CLASSES}
    roots = {}

    # Clock trees
    for port in CLOCK_PORTS:
        if module.ports.get(port) != "input":
            raise InputError(f"clock port {port} is not an input of {module.name}")
        tree = trace([port], module, nets, pins_of_net, direction, True)
        roots[port] = len(tree)
        classes["clock"] |= tree

    # Reset trees
    synchronizers = reset_synchronizers(module)
    for synchronizer in synchronizers:
        output = f"{synchronizer}.u_out"
        cell, pins = module.instances[output]
        driven = [net for pin, net in pins.items() if direction.get((output, pin)) == "O"]
        if len(driven) != 1:
            raise InputError(f"{output} ({cell}) drives {len(driven)} nets of the SPEF")
        tree = trace(driven, module, nets, pins_of_net, direction, False) - classes["clock"]
        roots[synchronizer] = len(tree)
        classes["reset"] |= tree

    # Reset ports
    # These resets enter the synchronizer, the lanes and the fclk logic as they come from the ports. They are kept
    # apart from the synchronized resets and from the lane inputs.
    for port in RESET_PORTS:
        if module.ports.get(port) != "input":
            raise InputError(f"reset port {port} is not an input of {module.name}")
        tree = trace([port], module, nets, pins_of_net, direction, False) - classes["clock"] - classes["reset"]
        roots[port] = len(tree)
        classes["reset_port"] |= tree

    # Scan enable
    if module.ports.get(SCAN_ENABLE_PORT) != "input":
        raise InputError(f"scan enable port {SCAN_ENABLE_PORT} is not an input of {module.name}")
    counted = classes["clock"] | classes["reset"] | classes["reset_port"]
    classes["scan"] = trace([SCAN_ENABLE_PORT], module, nets, pins_of_net, direction, False) - counted
    roots[SCAN_ENABLE_PORT] = len(classes["scan"])

    # Lane inputs
    counted |= classes["scan"]
    for lane in LANES:
        if lane not in module.instances or module.instances[lane][0] != LANE_CELL:
            raise InputError(f"no instance {lane} of {LANE_CELL} in the netlist")
        cell, pins = module.instances[lane]
        for pin, net in pins.items():
            if (lane, pin) not in direction:
                raise InputError(f"net {net} on {lane}/{pin} has no section in the SPEF")
            if direction[(lane, pin)] == "I" and net not in counted:
                classes["lane"].add(net)

    # Everything else
    classes["other"] = set(nets) - counted - classes["lane"]

    for key, label in CLASSES:
        if not classes[key]:
            raise InputError(f"class {label} is empty")
    return classes, synchronizers, roots


# FIGURES

def nearest_rank(ordered, fraction):
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def figures(label, members, nets):
    coupling = sum(nets[name].coupling for name in members)
    total = sum(nets[name].total for name in members)
    shares = sorted(nets[name].coupling / nets[name].total for name in members if nets[name].total > 0)
    per_net = sorted(nets[name].coupling for name in members)
    if not shares or total <= 0:
        raise InputError(f"class {label} has no capacitance")
    return {
        "nets": len(members),
        "coupling": coupling,
        "total": total,
        "share": coupling / total,
        "median": statistics.median(shares),
        "p90": nearest_rank(shares, 0.9),
        "max": shares[-1],
        "coupling_median": statistics.median(per_net),
        "coupling_p90": nearest_rank(per_net, 0.9),
        "coupling_max": per_net[-1],
    }


def share_of(net):
    return net.coupling / net.total if net.total > 0 else 0.0


def report(args, design, nets, pins_of_net, classes, synchronizers, roots, seconds):
    print(f"SPEF      {args.spef} (design {design})")
    print(f"Netlist   {args.netlist}")
    print(f"Nets      {len(nets)}, read and matched in {seconds:.1f} s")
    dangling = [name for name in pins_of_net if name not in nets]
    print(f"Netlist nets with one pin or none, not in the SPEF: {len(dangling)}")
    print(f"Reset synchronizers: {', '.join(synchronizers)}")
    print("Nets per root: " + ", ".join(f"{root} {count}" for root, count in roots.items()))
    empty = [name for name, net in nets.items() if net.total <= 0]
    print(f"Nets without capacitance, left out of the per-net shares: {len(empty)}")
    print()

    # Class table
    rows = [(label, figures(label, classes[key], nets)) for key, label in CLASSES]
    rows.append(("all signal nets", figures("all signal nets", set(nets), nets)))
    print(f"{'':<24} {'':>6} {'Class sums':^31} {'Share per net':^23} {'Coupling per net, fF':^23}".rstrip())
    print(f"{'Class':<24} {'Nets':>6} {'Coupling fF':>12} {'Total fF':>10} {'Share':>7} {'Median':>7} "
          f"{'p90':>7} {'Max':>7} {'Median':>7} {'p90':>7} {'Max':>7}")
    for label, row in rows:
        print(f"{label:<24} {row['nets']:>6} {row['coupling']:>12.1f} {row['total']:>10.1f} {row['share']:>7.1%} "
              f"{row['median']:>7.1%} {row['p90']:>7.1%} {row['max']:>7.1%} {row['coupling_median']:>7.2f} "
              f"{row['coupling_p90']:>7.2f} {row['coupling_max']:>7.2f}")

    # Worst nets
    for title, key in (("by share", share_of), ("by coupling", lambda net: net.coupling)):
        print()
        print(f"Worst {args.worst} nets of each class {title}")
        print(f"{'Class':<24} {'Share':>7} {'Coupling fF':>12} {'Total fF':>10}  Net")
        for label, members in [(label, classes[name]) for name, label in CLASSES]:
            worst = sorted((nets[name] for name in members), key=lambda net: (-key(net), net.name))[:args.worst]
            for net in worst:
                print(f"{label:<24} {share_of(net):>7.1%} {net.coupling:>12.2f} {net.total:>10.2f}  {net.name}")


def main():
    parser = argparse.ArgumentParser(
        description="Coupling share of the top's reset, scan enable, clock and lane input nets, from a SPEF and "
                    "the final netlist of the same layout.")
    parser.add_argument("spef")
    parser.add_argument("netlist")
    parser.add_argument("--worst", type=int, default=5, help="nets listed per class (default 5)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        design, spef_ports, nets = read_spef(args.spef)
        module = read_netlist(args.netlist)
        if design != module.name:
            raise InputError(f"the SPEF is of {design}, the netlist of {module.name}")
        pins_of_net, direction = connect(module, nets, spef_ports)
        classes, synchronizers, roots = classify(module, nets, pins_of_net, direction)
        seconds = time.monotonic() - start
        report(args, design, nets, pins_of_net, classes, synchronizers, roots, seconds)
    except (InputError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
