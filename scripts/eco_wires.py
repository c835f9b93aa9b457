#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys

# DEF READING
# Regular wiring only: every net's ROUTED, NEW and the points that follow,
# with a via where a point names one.


def read_wiring(path, names):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"eco_wires: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nNETS (\d+) ;(.*?)\nEND NETS", text, re.S)
    if not units or not section:
        sys.exit(f"eco_wires: {path} has no units or no NETS section")
    dbu = float(units.group(1))
    wiring = {}
    for entry in section.group(2).split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            if entry.strip():
                sys.exit(f"eco_wires: unreadable NETS entry in {path}: {entry.strip()[:80]}")
            continue
        name = head.group(1)
        if name not in names:
            continue
        lengths = collections.Counter()
        vias = collections.Counter()
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            for match in re.finditer(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)\s*(\w+)?", segment):
                x, y, via = match.groups()
                previous = points[-1] if points else (0, 0)
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                points.append(point)
                if via and not via.startswith("+"):
                    vias[via] += 1
            for first, second in zip(points, points[1:]):
                lengths[layer] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / dbu
        wiring[name] = (lengths, vias)
    return wiring


# COMPARISON
# The nets that the ECO changed, before and after, by layer: the base's
# wiring of its own changed nets is removed, and the ECO's wiring of every
# changed net is added.

parser = argparse.ArgumentParser()
parser.add_argument("base_def")
parser.add_argument("eco_def")
parser.add_argument("changed_nets", help="the ECO stage's net list (net,of_base)")
arguments = parser.parse_args()

names = set()
with open(arguments.changed_nets) as handle:
    for row in csv.DictReader(handle):
        names.add(row["net"])
if not names:
    sys.exit("eco_wires: the net list is empty")

base = read_wiring(arguments.base_def, names)
eco = read_wiring(arguments.eco_def, names)
missing = names - set(eco)
if missing:
    sys.exit(f"eco_wires: {len(missing)} changed nets are not in {arguments.eco_def}: {sorted(missing)[:5]}")

removed = collections.Counter()
added = collections.Counter()
removed_vias = collections.Counter()
added_vias = collections.Counter()
nets_on = collections.Counter()
for name in names:
    if name in base:
        removed.update(base[name][0])
        removed_vias.update(base[name][1])
    added.update(eco[name][0])
    added_vias.update(eco[name][1])
    for layer in eco[name][0]:
        nets_on[layer] += 1

print(f"{len(names)} changed nets, {len(set(base) & names)} of them in the base")
print("layer,nets_after,wire_removed_um,wire_added_um")
for layer in sorted(set(removed) | set(added)):
    print(f"{layer},{nets_on[layer]},{removed[layer]:.1f},{added[layer]:.1f}")
print("via,removed,added")
for via in sorted(set(removed_vias) | set(added_vias)):
    print(f"{via},{removed_vias[via]},{added_vias[via]}")
