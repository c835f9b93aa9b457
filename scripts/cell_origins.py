#!/usr/bin/env python3
"""Cells of a level from synthesis to the final layout, by where they came from, from the stage DEFs."""

import argparse
import collections
import re
import sys

# Names that the flow and the repair steps give the cells they add, first match wins.
ORIGINS = [
    ("hold", "hold buffers", r"hold[0-9]+$"),
    ("clock", "clock tree", r"(clkbuf|clkload|hclk_delay|hclk_maps|hclk_lanes|rclk[0-3]_port)"),
    ("scan", "scan enable and scan port buffers", r"scan_"),
    ("ports", "port buffers", r"(input|output|port_buffer)[0-9]+$"),
    ("setup", "setup repair", r"(rebuffer|remap|split|clone|gain)[0-9]*"),
    ("electrical", "slew, capacitance, fanout and wire length", r"(load_slew|max_length|wire|fanout|max_cap)[0-9]+$"),
]
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"TIE(HI|LO)")


def cell_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def components(def_file):
    found = []
    inside = False
    with open(def_file) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if match:
                found.append((match.group(1).replace("\\", ""), match.group(2)))
    if not inside:
        raise SystemExit(f"no COMPONENTS section in {def_file}")
    return found


def synthesis_names(netlist):
    names = set()
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*(\w+)\s+\\?(\S+)\s*\($", line.rstrip())
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(match.group(2))
    if not names:
        raise SystemExit(f"no cell instances read from {netlist}")
    return names


def origin(name, master, synthesized):
    if TIE.match(master):
        return "ties"
    if name in synthesized:
        return "synthesis"
    for key, _, pattern in ORIGINS:
        if re.match(pattern, name):
            return key
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the synthesis netlist")
    parser.add_argument("stages", nargs="+", help="STAGE=DEF, in flow order")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    synthesized = synthesis_names(args.netlist)
    labels = [("synthesis", "synthesis cells")] + [(key, label) for key, label, _ in ORIGINS] + \
        [("ties", "tie cells"), ("other", "other")]
    table = collections.OrderedDict()
    for entry in args.stages:
        stage, def_file = entry.split("=", 1)
        counts = collections.Counter()
        areas = collections.Counter()
        for name, master in components(def_file):
            if PHYSICAL.match(master) or master not in sizes:
                continue
            key = origin(name, master, synthesized)
            counts[key] += 1
            areas[key] += sizes[master]
        table[stage] = (counts, areas)

    print(f"synthesis netlist: {len(synthesized)} cells")
    print("origin," + ",".join(f"{stage} cells,{stage} um2" for stage in table))
    for key, label in labels + [("total", "total")]:
        row = []
        for counts, areas in table.values():
            if key == "total":
                row += [str(sum(counts.values())), f"{sum(areas.values()):.2f}"]
            else:
                row += [str(counts[key]), f"{areas[key]:.2f}"]
        print(label + "," + ",".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
