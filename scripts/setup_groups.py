#!/usr/bin/env python3
"""Setup endpoints of a level by group at the slow corner, and the makeup of each group's worst paths."""

import argparse
import collections
import json
import re
import sys

from hold_groups import LANE, RAM

TOP_GROUPS = [
    ("map", "map loop (RAM data, forwarding, adds, accumulator)"),
    ("ram", "RAM write inputs"),
    ("host", "host inputs and outputs"),
    ("lbt", "lbt_ stages"),
    ("rank", "rank mux and read path"),
    ("lane_out", "lane outputs into the top"),
    ("lane_in", "top outputs into the lanes"),
    ("dram", "DRAM ports through the top"),
    ("regs", "AHB and register file"),
    ("scan", "scan"),
    ("rest", "the rest"),
]

LANE_GROUPS = [
    ("hclk", "lane hclk side"),
    ("rclk", "lane rclk side"),
    ("crossing", "hclk and rclk crossings"),
    ("ports", "lane ports"),
    ("scan", "scan"),
]

MAP = re.compile(r"^u_map[0-5]\.")
HOLD_CELL = re.compile(r"^HB[0-9]")
BUFFER = re.compile(r"^(BUF|INV)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
SIZE = re.compile(r"x([0-9p]+)[a-z]*_ASAP7")


def top_group(path):
    start = path["startpoint"]
    end = path["endpoint"]
    if end.endswith("/SI") or end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan"
    if "fclk" in (path.get("source_clock"), path.get("target_clock")):
        return "regs"
    if RAM.match(end):
        return "ram"
    if MAP.match(end):
        return "map"
    if start.startswith("host_") or end.startswith("host_"):
        return "host"
    if start.startswith("lbt_") or end.startswith("lbt_") or "u_lbt_pipe." in start + end:
        return "lbt"
    if start.startswith("dram") or end.startswith("dram"):
        return "dram"
    if LANE.match(start):
        return "lane_out"
    if LANE.match(end):
        return "lane_in"
    if start.startswith(("u_rank_mux.", "u_host_if.")) or end.startswith(("u_rank_mux.", "u_host_if.")):
        return "rank"
    if start.startswith(("u_core_regs.", "u_reg_bridge.", "u_ahb_slave.")) or \
            end.startswith(("u_core_regs.", "u_reg_bridge.", "u_ahb_slave.")):
        return "regs"
    return "rest"


def lane_group(path):
    start = path["startpoint"]
    end = path["endpoint"]
    if end.endswith("/SI") or end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan"
    if path.get("path_group") == "path delay" or path.get("source_clock") != path.get("target_clock"):
        return "crossing"
    if "/" not in start or "/" not in end:
        return "ports"
    return "hclk" if path.get("target_clock") == "hclk" else "rclk"


def def_layers(def_file, nets):
    """Routing layers of the named nets, from the NETS section of a DEF."""
    layers = collections.defaultdict(set)
    inside = False
    current = None
    with open(def_file) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
                current = name if name in nets else None
            if current:
                for match in re.finditer(r"(?:ROUTED|NEW)\s+(M[0-9]+)", line):
                    layers[current].add(match.group(1))
    return layers


def makeup(path, cells):
    """Clock skew, RAM access, stages, buffers, hold cells, wire delay and length, threshold voltages and sizes."""
    points = path["source_path"]
    launch = path["source_clock_path"][-1]["arrival"] if path.get("source_clock_path") else points[0]["arrival"]
    capture = path["target_clock_path"][-1]["arrival"] if path.get("target_clock_path") else None
    # The first point is the start's output: clock to output, RAM access or input delay.
    first = points[0]["arrival"] - launch
    ram = first if points[0].get("cell", "").startswith("fakeregfile") else 0.0
    wire = 0.0
    length = 0.0
    stages = []
    nets = set()
    for before, after in zip(points, points[1:]):
        delay = after["arrival"] - before["arrival"]
        if before.get("instance") and before["instance"] == after.get("instance"):
            stages.append((after["instance"], after.get("cell", ""), delay))
        else:
            wire += delay
            length += abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
            if after.get("net"):
                nets.add(after["net"])
    vts = collections.Counter()
    sizes = collections.Counter()
    for _, cell, _ in stages:
        match = VT.search(cell)
        vts[{"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(match.group(1), "?") if match else "macro"] += 1
        size = SIZE.search(cell)
        sizes[size.group(1) if size else "?"] += 1
    scale = 1e12
    return {
        "slack": scale * path["slack"],
        "launch": scale * launch,
        "skew": scale * (capture - launch + path["crpr"]) if capture is not None else None,
        "start": scale * first,
        "ram": scale * ram,
        "stages": len(stages),
        "buffers": sum(1 for _, cell, _ in stages if BUFFER.match(cell) and not HOLD_CELL.match(cell)),
        "hold_cells": sum(1 for _, cell, _ in stages if HOLD_CELL.match(cell)),
        "hold_delay": scale * sum(delay for _, cell, delay in stages if HOLD_CELL.match(cell)),
        "logic_delay": scale * sum(delay for _, cell, delay in stages if not HOLD_CELL.match(cell)),
        "wire": scale * wire,
        "length_um": 1e6 * length,
        "vt": " ".join(f"{name}:{count}" for name, count in sorted(vts.items())),
        "sizes": " ".join(f"x{name}:{count}" for name, count in sorted(sizes.items())),
        "nets": nets,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="OUTPUT of setup_groups.tcl")
    parser.add_argument("--level", choices=["mdb_core", "mdb_lane"], required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the layers of the worst paths' wires")
    parser.add_argument("--worst", type=int, default=2, help="paths taken apart in each group")
    parser.add_argument("--near", type=float, default=25.0, help="ps: endpoints counted as near")
    args = parser.parse_args()

    try:
        with open(args.prefix + ".paths.json") as source:
            paths = json.load(source)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"setup groups: no paths in {args.prefix}.paths.json ({error})", file=sys.stderr)
        return 1
    if not paths:
        print(f"setup groups: {args.prefix}.paths.json holds no path", file=sys.stderr)
        return 1

    groups = TOP_GROUPS if args.level == "mdb_core" else LANE_GROUPS
    classify = top_group if args.level == "mdb_core" else lane_group
    by_group = collections.defaultdict(list)
    for path in paths:
        by_group[classify(path)].append(path)

    names = dict(groups)
    print("group,endpoints_in_window,near,failing,worst_ps,tns_ps")
    for key, name in groups:
        members = by_group.get(key, [])
        if not members:
            print(f"{name},0,0,0,,0.0")
            continue
        slacks = [1e12 * path["slack"] for path in members]
        near = sum(1 for slack in slacks if slack < args.near)
        failing = [slack for slack in slacks if slack < 0]
        print(f"{name},{len(members)},{near},{len(failing)},{min(slacks):.1f},{sum(failing):.1f}")

    worst = []
    for key, name in groups:
        for path in sorted(by_group.get(key, []), key=lambda path: path["slack"])[:args.worst]:
            worst.append((name, path, makeup(path, None)))
    layers = def_layers(args.def_file, set().union(*(entry[2]["nets"] for entry in worst))) if args.def_file else {}

    print()
    print("group,startpoint,endpoint,slack_ps,launch_ps,skew_ps,start_ps,ram_ps,stages,buffers,hold_cells,hold_ps,logic_ps,"
          "wire_ps,wire_um,layers,vt,sizes")
    for name, path, parts in worst:
        used = sorted(set().union(*(layers.get(net, set()) for net in parts["nets"])) if parts["nets"] else set(),
                      key=lambda layer: int(layer[1:]))
        skew = f"{parts['skew']:.1f}" if parts["skew"] is not None else ""
        print(f"{name},{path['startpoint']},{path['endpoint']},{parts['slack']:.1f},{parts['launch']:.1f},{skew},"
              f"{parts['start']:.1f},{parts['ram']:.1f},{parts['stages']},{parts['buffers']},{parts['hold_cells']},{parts['hold_delay']:.1f},"
              f"{parts['logic_delay']:.1f},{parts['wire']:.1f},{parts['length_um']:.1f},{' '.join(used)},"
              f"{parts['vt']},{parts['sizes']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
