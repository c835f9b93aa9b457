#!/usr/bin/env python3

import argparse
import csv
import math
import re
import statistics
import sys
from decimal import Decimal, InvalidOperation

AREA_SHARE_PERCENT = (1.0, 3.0)
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(g[0-9]+)_[a-z0-9]+_[0-9]+")
GROUP_NAME = re.compile(r"g[0-9]+")
GROUP_LINE = re.compile(r"#\s*(g[0-9]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)\s*")
REVISION_GROUP = "revision"
REVISION_CELL = re.compile(r"(.*u_metal_rev\.g_bit\[[0-9]+\]\.)u_(high|low)")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
INVENTORY_HEADER = ["instance", "cell", "group", "x_um", "y_um"]
USED_HEADER = ["instance", "cell", "group", "serves", "distance_um"]

TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
SUPPLY_USES = {"POWER", "GROUND"}
ROTATED = {"E", "W", "FE", "FW"}
PORT = "PIN"


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def decimal(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise InputError(f"{where}: {text!r} is not a number")


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")


# LEF

class Master:
    __slots__ = ("name", "kind", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in SUPPLY_USES]

    def clock_pins(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use == "CLOCK"]


def read_lef(path, masters):
    master = None
    pin = None
    pin_fields = {}
    nested = None
    found = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path}:{number}"
        fields = line.replace(";", " ").split()
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]

        if master is None:
            if key == "MACRO":
                master = Master(fields[1])
            continue

        if nested is not None:
            if key == "END" and len(fields) == 1:
                nested = None
            continue

        if pin is not None:
            if key in ("DIRECTION", "USE"):
                pin_fields[key] = fields[1]
            elif key == "PORT":
                nested = key
            elif key == "END" and fields[1:] == [pin]:
                if "DIRECTION" not in pin_fields:
                    raise InputError(f"{where}: pin {pin} of {master.name} has no direction")
                master.pins[pin] = (pin_fields["DIRECTION"], pin_fields.get("USE", "SIGNAL"))
                pin = None
            continue

        if key == "CLASS":
            master.kind = " ".join(fields[1:])
        elif key == "SIZE":
            if len(fields) != 4 or fields[2] != "BY":
                raise InputError(f"{where}: size of {master.name} not understood: {line.strip()}")
            master.width = decimal(fields[1], where)
            master.height = decimal(fields[3], where)
        elif key == "PIN":
            pin = fields[1]
            pin_fields = {}
        elif key == "OBS":
            nested = key
        elif key == "END" and fields[1:] == [master.name]:
            if master.kind is None or master.width is None:
                raise InputError(f"{where}: {master.name} has no class or size")
            masters[master.name] = master
            master = None
            found += 1
    if master is not None:
        raise InputError(f"{path}: macro {master.name} has no end")
    if found == 0:
        raise InputError(f"{path}: no macros")


# DEF

class Component:
    __slots__ = ("name", "master", "location", "orient")

    def __init__(self, name, master, location, orient):
        self.name = name
        self.master = master
        self.location = location
        self.orient = orient


class Net:
    __slots__ = ("name", "use", "pins")

    def __init__(self, name, use, pins):
        self.name = name
        self.use = use
        self.pins = pins


class Layout:
    def __init__(self, path, masters):
        text = read_text(path)
        self.path = path

        match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
        if not match:
            raise InputError(f"{path}: no DESIGN line")
        self.design = unescape(match[1])
        match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;", text, re.MULTILINE)
        if not match:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
        self.dbu = int(match[1])

        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            component = self.read_component(statement, masters)
            if component.name in self.components:
                raise InputError(f"{path}: component {component.name} appears twice")
            self.components[component.name] = component

        self.nets = {}
        self.pin_net = {}
        for statement in self.section(text, "NETS"):
            net = self.read_net(statement)
            if net.name in self.nets:
                raise InputError(f"{path}: net {net.name} appears twice")
            self.nets[net.name] = net
            for instance, pin in net.pins:
                if instance == PORT:
                    continue
                if (instance, pin) in self.pin_net:
                    other = self.pin_net[(instance, pin)]
                    raise InputError(f"{path}: pin {instance} {pin} is on {other} and {net.name}")
                self.pin_net[(instance, pin)] = net.name

    def section(self, text, keyword):
        match = re.search(rf"^\s*{keyword}\s+([0-9]+)\s*;(.*?)^\s*END\s+{keyword}\s*$", text, re.MULTILINE | re.DOTALL)
        if not match:
            raise InputError(f"{self.path}: no {keyword} section")
        statements = [statement for statement in match[2].split(";") if statement.strip()]
        if len(statements) != int(match[1]):
            raise InputError(f"{self.path}: {keyword} declares {match[1]} entries and holds {len(statements)}")
        if int(match[1]) == 0:
            raise InputError(f"{self.path}: {keyword} is empty")
        return statements

    def read_component(self, statement, masters):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise InputError(f"{self.path}: component entry not understood: {statement.strip()[:120]}")
        name = unescape(tokens[1])
        if tokens[2] not in masters:
            raise InputError(f"{self.path}: {name} is a {tokens[2]}, which no LEF defines")
        location = None
        orient = None
        for index, token in enumerate(tokens):
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
                if len(tokens) < index + 7 or tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise InputError(f"{self.path}: placement of {name} not understood")
                try:
                    location = (int(tokens[index + 3]), int(tokens[index + 4]))
                except ValueError:
                    raise InputError(f"{self.path}: placement of {name} not understood")
                orient = tokens[index + 6]
        return Component(name, masters[tokens[2]], location, orient)

    # Only the connections ahead of the first + are read, and the routing is
    # searched for nothing but the USE keyword.
    def read_net(self, statement):
        head = statement.split(None, 2)
        if len(head) < 2 or head[0] != "-":
            raise InputError(f"{self.path}: net entry not understood: {statement.strip()[:120]}")
        name = unescape(head[1])
        rest = head[2] if len(head) > 2 else ""

        pins = []
        position = 0
        while True:
            match = CONNECTION.match(rest, position)
            if not match:
                break
            instance, pin = match[1], match[2]
            if instance == "*":
                raise InputError(f"{self.path}: net {name} has a wildcard connection")
            if instance == PORT:
                pins.append((PORT, unescape(pin)))
            else:
                instance = unescape(instance)
                component = self.components.get(instance)
                if component is None:
                    raise InputError(f"{self.path}: net {name} connects {instance}, which is not a component")
                if pin not in component.master.pins:
                    raise InputError(f"{self.path}: net {name} connects {instance} {pin}, "
                                     f"which {component.master.name} lacks")
                pins.append((instance, pin))
            position = match.end()
        remainder = rest[position:].strip()
        if remainder and not remainder.startswith("+"):
            raise InputError(f"{self.path}: net {name} not understood at: {remainder[:80]}")
        use = re.search(r"\+\s*USE\s+(\S+)", remainder)
        return Net(name, use[1] if use else "SIGNAL", pins)

    def centre(self, component):
        master = component.master
        width, height = master.width * self.dbu, master.height * self.dbu
        if component.orient in ROTATED:
            width, height = height, width
        x, y = component.location
        return float(x + width / 2), float(y + height / 2)


# INVENTORY

class Row:
    __slots__ = ("name", "cell", "group", "x", "y")

    def __init__(self, name, cell, group, x, y):
        self.name = name
        self.cell = cell
        self.group = group
        self.x = x
        self.y = y


def read_inventory(path):
    rows = {}
    table = {}
    header_seen = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        if line.startswith("#"):
            match = GROUP_LINE.fullmatch(line)
            if match:
                if match[1] in table:
                    raise InputError(f"{where}: group {match[1]} listed twice")
                table[match[1]] = (decimal(match[2], where), decimal(match[3], where))
            continue
        fields = line.split()
        if not header_seen:
            if fields != INVENTORY_HEADER:
                raise InputError(f"{where}: expected the header '{' '.join(INVENTORY_HEADER)}'")
            header_seen = True
            continue
        if len(fields) != 5 or not (GROUP_NAME.fullmatch(fields[2]) or fields[2] == REVISION_GROUP):
            raise InputError(f"{where}: not an inventory row: {line.strip()}")
        name = unescape(fields[0])
        if name in rows:
            raise InputError(f"{where}: {name} listed twice")
        rows[name] = Row(name, fields[1], fields[2], decimal(fields[3], where), decimal(fields[4], where))
    if not header_seen:
        raise InputError(f"{path}: no header line")
    if not any(row.group != REVISION_GROUP for row in rows.values()):
        raise InputError(f"{path}: no spare cells listed")
    if not table:
        raise InputError(f"{path}: no group table")
    return rows, table


def read_used(path, rows):
    used = {}
    lines = read_text(path).splitlines()
    if not lines or next(csv.reader([lines[0]])) != USED_HEADER:
        raise InputError(f"{path}: expected the header '{','.join(USED_HEADER)}'")

    # The serves column may hold a comma of its own, so only the first three
    # fields and the last are taken by position.
    for number, fields in enumerate(csv.reader(lines[1:]), 2):
        where = f"{path}:{number}"
        if not fields:
            continue
        if len(fields) < len(USED_HEADER):
            raise InputError(f"{where}: not a row of used spares")
        decimal(fields[-1], where)
        name, cell, group = unescape(fields[0]), fields[1], fields[2]
        row = rows.get(name)
        if row is None or row.group == REVISION_GROUP:
            raise InputError(f"{where}: {name} is not a spare of the inventory")
        if (row.cell, row.group) != (cell, group):
            raise InputError(f"{where}: {name} is listed as {cell} in {group}, "
                             f"the inventory has {row.cell} in {row.group}")
        if name in used:
            raise InputError(f"{where}: {name} used twice")
        used[name] = row
    if not used:
        raise InputError(f"{path}: no used spares listed")
    return used


# FIGURES

def listing(problems, limit=5):
    shown = "; ".join(problems[:limit])
    more = len(problems) - limit
    return f"{shown}; and {more} more" if more > 0 else shown


def is_standard(master):
    return master.kind.split()[0] == "CORE" and master.kind not in PHYSICAL_CLASSES


class Check:
    def __init__(self, layout, rows, table, used):
        self.layout = layout
        self.rows = rows
        self.table = table
        self.used = used
        self.failures = 0
        self.spares = {name: row for name, row in rows.items() if row.group != REVISION_GROUP}

    def verdict(self, ok, figure, text):
        print(f"{'PASS' if ok else 'FAIL'} {figure}: {text}")
        if not ok:
            self.failures += 1

    def is_tie(self, name):
        component = self.layout.components.get(name)
        return component is not None and component.master.kind in TIE_CLASSES

    def drivers(self, net):
        found = []
        for instance, pin in net.pins:
            if instance == PORT:
                found.append((instance, pin))
            elif self.layout.components[instance].master.pins[pin][0] in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        return found

    def is_tie_net(self, net):
        return any(instance != PORT and self.is_tie(instance) for instance, pin in self.drivers(net))

    def unused_spares(self):
        for name, row in sorted(self.spares.items()):
            component = self.layout.components.get(name)
            if name not in self.used and component is not None and not self.is_tie(name):
                yield name, row, component

    def group_centres(self):
        members = {}
        for name, row in self.spares.items():
            component = self.layout.components.get(name)
            if component is not None and component.location is not None:
                members.setdefault(row.group, []).append(component.location)
        return {group: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
                for group, points in members.items()}

    def inventory(self):
        dbu = self.layout.dbu
        problems = []
        for name, row in self.rows.items():
            component = self.layout.components.get(name)
            if component is None:
                problems.append(f"{name} is not in the layout")
                continue
            if component.master.name != row.cell:
                problems.append(f"{name} is a {component.master.name}, listed as {row.cell}")
            if component.location != (row.x * dbu, row.y * dbu):
                placed = "unplaced" if component.location is None else \
                    f"at ({component.location[0] / dbu:.3f}, {component.location[1] / dbu:.3f})"
                problems.append(f"{name} is {placed}, listed at ({row.x}, {row.y})")
            match = SPARE_NAME.fullmatch(name)
            if row.group != REVISION_GROUP and (not match or match[1] != row.group):
                problems.append(f"{name} is listed in group {row.group}")
        layout_spares = [name for name in self.layout.components if name.startswith(SPARE_PREFIX)]
        revision_cells = len(self.rows) - len(self.spares)
        for name in layout_spares:
            if name not in self.rows:
                problems.append(f"{name} is not listed")

        centres = self.group_centres()
        for group in sorted(set(centres) | set(self.table)):
            if group not in centres:
                problems.append(f"group {group} has no cell in the layout")
            elif group not in self.table:
                problems.append(f"group {group} is not in the group table")
            else:
                # The table gives the centre rounded to the database unit.
                listed_x, listed_y = self.table[group]
                centre_x, centre_y = centres[group]
                if max(abs(float(listed_x * dbu) - centre_x), abs(float(listed_y * dbu) - centre_y)) > 1.0:
                    problems.append(f"group {group} is centred at ({centre_x / dbu:.3f}, {centre_y / dbu:.3f}), "
                                    f"listed at ({listed_x}, {listed_y})")
        self.verdict(not problems, "inventory", listing(problems) if problems else
                     f"{len(self.spares)} spares and {revision_cells} revision ties placed as listed, "
                     f"{len(layout_spares)} spare instances in the layout, {len(self.table)} group centres as listed")

    def spare_inputs(self):
        problems = []
        cells = 0
        tied = 0
        clocked = 0
        for name, row, component in self.unused_spares():
            cells += 1
            for pin in component.master.signal_pins("INPUT"):
                net_name = self.layout.pin_net.get((name, pin))
                if net_name is None:
                    problems.append(f"{name} {pin} is open")
                    continue
                net = self.layout.nets[net_name]
                if component.master.pins[pin][1] == "CLOCK" and net.use == "CLOCK":
                    clocked += 1
                    continue
                drivers = self.drivers(net)
                tie = drivers[0][0] if len(drivers) == 1 else None
                if tie in self.spares and self.spares[tie].group == row.group and self.is_tie(tie):
                    tied += 1
                else:
                    described = ", ".join(" ".join(driver) for driver in drivers) or "nothing"
                    problems.append(f"{name} {pin} is on {net_name}, driven by {described}")
        if cells == 0:
            problems.append("no unused spare in the layout")
        self.verdict(not problems, "spare inputs", listing(problems) if problems else
                     f"{tied + clocked} inputs of {cells} unused spares, {tied} on a tie net of their group, "
                     f"{clocked} clock pins on a clock net")

    def spare_outputs(self):
        problems = []
        outputs = 0
        for name, row, component in self.unused_spares():
            for pin in component.master.signal_pins("OUTPUT"):
                outputs += 1
                net_name = self.layout.pin_net.get((name, pin))
                if net_name is not None and len(self.layout.nets[net_name].pins) > 1:
                    others = [" ".join(other) for other in self.layout.nets[net_name].pins if other != (name, pin)]
                    problems.append(f"{name} {pin} drives {net_name} to {listing(others, 3)}")
        if outputs == 0:
            problems.append("no output of an unused spare in the layout")
        self.verdict(not problems, "spare outputs", listing(problems) if problems else
                     f"{outputs} outputs of unused spares open")

    def tie_nets(self):
        problems = []
        count = 0
        loads = 0
        for name, row in sorted(self.spares.items()):
            if not self.is_tie(name):
                continue
            count += 1
            component = self.layout.components[name]
            for pin in component.master.signal_pins("OUTPUT"):
                net_name = self.layout.pin_net.get((name, pin))
                if net_name is None:
                    problems.append(f"{name} drives no net")
                    continue
                if net_name != f"{name}_net":
                    problems.append(f"{name} drives {net_name}")
                for instance, other_pin in self.layout.nets[net_name].pins:
                    if (instance, other_pin) == (name, pin):
                        continue
                    spare = self.spares.get(instance)
                    if spare is None or spare.group != row.group or \
                            self.layout.components[instance].master.pins[other_pin][0] != "INPUT":
                        problems.append(f"{net_name} also connects {instance} {other_pin}")
                    else:
                        loads += 1
        if count == 0:
            problems.append("no spare tie cell in the layout")
        self.verdict(not problems, "tie nets", listing(problems) if problems else
                     f"{count} tie nets hold only their tie cell and {loads} spare pins of its group")

    def revision_bits(self, due):
        pairs = {}
        for name, component in self.layout.components.items():
            match = REVISION_CELL.fullmatch(name)
            if match:
                pairs.setdefault(match[1], {})[match[2]] = component
        if due == 0 and not pairs:
            return
        problems = []
        for stem, cells in sorted(pairs.items()):
            if set(cells) != {"high", "low"}:
                problems.append(f"{stem}u_{'low' if 'high' in cells else 'high'} is missing")
                continue
            driving = []
            for side, component in sorted(cells.items()):
                for pin in component.master.signal_pins("OUTPUT"):
                    net_name = self.layout.pin_net.get((component.name, pin))
                    if net_name is not None and len(self.layout.nets[net_name].pins) > 1:
                        driving.append(side)
            if len(driving) != 1:
                problems.append(f"{stem[:-1]} has {len(driving)} cells driving loads")
        if len(pairs) != due:
            problems.append(f"{len(pairs)} pairs in the layout, {due} due")
        self.verdict(not problems, "revision bits", listing(problems) if problems else
                     f"{len(pairs)} pairs, each with exactly one of its two tie cells driving loads")

    def served_cells(self):
        for name, component in self.layout.components.items():
            if is_standard(component.master) and name not in self.spares and not name.startswith(SPARE_PREFIX):
                yield name, component

    def coverage(self, reach):
        dbu = self.layout.dbu
        centres = list(self.group_centres().values())
        unplaced = []
        distances = []
        for name, component in self.served_cells():
            if component.location is None:
                unplaced.append(f"{name} is unplaced")
                continue
            x, y = self.layout.centre(component)
            nearest = min(math.hypot(x - centre_x, y - centre_y) for centre_x, centre_y in centres) / dbu
            distances.append((nearest, name))
        if not distances or not centres:
            raise InputError(f"{self.layout.path}: no placed standard cell or no spare group to measure")
        farthest = max(distances)
        beyond = sorted((entry for entry in distances if entry[0] > reach), reverse=True)
        problems = unplaced + [f"{name} at {distance:.1f} um" for distance, name in beyond]
        median = statistics.median(distance for distance, name in distances)
        summary = (f"{len(distances)} cells, median {median:.1f} um and farthest {farthest[0]:.1f} um ({farthest[1]}) "
                   f"from a group centre, reach {reach:.1f} um")
        if problems:
            summary += f"; {len(beyond)} beyond the reach, {len(unplaced)} unplaced: {listing(problems)}"
        self.verdict(not problems, "coverage", summary)

    def spare_area(self):
        spare_area = sum(self.layout.components[name].master.width * self.layout.components[name].master.height
                         for name in self.spares if name in self.layout.components)
        cell_area = sum(component.master.width * component.master.height for name, component in self.served_cells())
        if cell_area == 0 or spare_area == 0:
            raise InputError(f"{self.layout.path}: no standard cell or spare area")
        share = float(100 * spare_area / cell_area)
        low, high = AREA_SHARE_PERCENT
        self.verdict(low <= share <= high, "spare area",
                     f"{float(spare_area):.2f} um2, {share:.2f}% of {float(cell_area):.1f} um2 of standard cells "
                     f"(bounds {low:.0f}% to {high:.0f}%)")

    def tied_clock_pins(self):
        problems = []
        clocked_cells = 0
        tied_spares = 0
        for name, component in sorted(self.layout.components.items()):
            for pin in component.master.clock_pins():
                clocked_cells += 1
                net_name = self.layout.pin_net.get((name, pin))
                if net_name is None or not self.is_tie_net(self.layout.nets[net_name]):
                    continue
                if name in self.spares and name not in self.used:
                    tied_spares += 1
                else:
                    problems.append(f"{name} {pin} is on {net_name}")
        if clocked_cells == 0:
            problems.append("no clocked cell in the layout")
        self.verdict(not problems, "tied clock pins", listing(problems) if problems else
                     f"{tied_spares} unused spare flops with the clock pin tied, "
                     f"no other of {clocked_cells} clock pins on a tie net")


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--inventory", required=True, help="spares.txt of the level")
    parser.add_argument("--used", help="spares that an ECO took into use (csv)")
    parser.add_argument("--reach", type=float, required=True, help="um from a group centre")
    parser.add_argument("--revision-bits", type=int, default=0, help="pairs of revision tie cells due")
    arguments = parser.parse_args()

    try:
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        layout = Layout(arguments.layout, masters)
        rows, table = read_inventory(arguments.inventory)
        used = read_used(arguments.used, rows) if arguments.used else {}
        print(f"spares of {layout.design}: {arguments.layout}, {arguments.inventory}"
              + (f", {len(used)} used by {arguments.used}" if used else ""))

        check = Check(layout, rows, table, used)
        check.inventory()
        check.spare_inputs()
        check.spare_outputs()
        check.tie_nets()
        check.revision_bits(arguments.revision_bits)
        check.coverage(arguments.reach)
        check.spare_area()
        check.tied_clock_pins()
    except InputError as error:
        print(f"FAIL setup: {error}")
        return 1
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
