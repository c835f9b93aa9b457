#!/usr/bin/env python3
"""Hold buffers of the top by endpoint group, from the files of hold_groups.tcl."""

import argparse
import collections
import csv
import json
import re
import sys

GROUPS = [
    ("host", "host write inputs"),
    ("lbt", "lbt_in first stage"),
    ("lane_out", "lane outputs into the top"),
    ("lane_in", "top outputs into the lanes"),
    ("dram", "DRAM inputs into the lanes"),
    ("ram", "RAM inputs"),
    ("regs", "register file and rank mux"),
    ("fclk", "AHB and the fclk side"),
    ("scan", "scan paths"),
    ("rest", "the rest"),
]

UNCERTAINTY = 10e-12
HOLD = re.compile(r"^hold[0-9]+$")
LANE = re.compile(r"^u_lane[0-3]/")
RAM = re.compile(r"^u_map[0-5]\.u_ram\.u_ram/")


def group_of(path):
    start = path["startpoint"]
    end = path["endpoint"]
    if path.get("target_clock") == "fclk" or path.get("source_clock") == "fclk":
        return "fclk"
    if end.endswith("/SI") or end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan"
    if RAM.match(end):
        return "ram"
    if LANE.match(end):
        return "dram" if start.startswith("dram") else "lane_in"
    if LANE.match(start):
        return "lane_out"
    if start.startswith("host_"):
        return "host"
    if start.startswith("lbt_in"):
        return "lbt"
    if end.startswith(("u_core_regs.", "u_rank_mux.")):
        return "regs"
    return "rest"


def terms(path):
    """Skew, hold time with uncertainty, data delay without and with the hold buffers, slack, in ps."""
    points = path["source_path"]
    # A port path without a clock path starts at the port, at the reference arrival plus a delay of 0.
    launch = path["source_clock_path"][-1]["arrival"] if path.get("source_clock_path") else points[0]["arrival"]
    # The hold time is the check's margin with its sign turned; the rest of the required time is the capture
    # clock and the uncertainty.
    hold = -path["margin"]
    if path.get("target_clock_path"):
        capture = path["target_clock_path"][-1]["arrival"]
    else:
        capture = path["required_time"] - hold - UNCERTAINTY
    buffered = 0.0
    for before, after in zip(points, points[1:]):
        if after.get("instance") and before.get("instance") == after["instance"] and HOLD.match(after["instance"]):
            buffered += after["arrival"] - before["arrival"]
    data = path["data_arrival_time"] - launch
    scale = 1e12
    return {
        "skew": scale * (capture - launch + path["crpr"]),
        "hold": scale * hold,
        "data": scale * (data - buffered),
        "buffers": scale * buffered,
        "slack": scale * path["slack"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="OUTPUT of hold_groups.tcl")
    parser.add_argument("--stages", nargs="*", default=[], help="STAGE=DEF: the stage whose DEF first holds a buffer")
    args = parser.parse_args()

    with open(args.prefix + ".paths.json") as source:
        paths = json.load(source)["checks"]
    by_end = {path["endpoint"]: path for path in paths}

    # The stage that added each buffer: the first DEF in the list that holds it.
    first_stage = {}
    for entry in args.stages:
        stage, def_file = entry.split("=", 1)
        with open(def_file) as source:
            for line in source:
                match = re.match(r"\s*-\s+(hold[0-9]+)\s", line)
                if match and match.group(1) not in first_stage:
                    first_stage[match.group(1)] = stage

    buffers = collections.defaultdict(lambda: [0, 0.0])
    stages = collections.defaultdict(lambda: collections.Counter())
    ends = collections.defaultdict(set)
    unmatched = 0
    with open(args.prefix + ".buffers.csv") as source:
        for row in csv.DictReader(source):
            names = [end.replace("\\", "") for end in row["endpoints"].split()]
            candidates = [by_end[end] for end in names if end in by_end]
            if not candidates:
                unmatched += 1
                group = "rest"
            else:
                worst = min(candidates, key=lambda path: path["slack"])
                group = group_of(worst)
                ends[group].add(worst["endpoint"])
            buffers[group][0] += 1
            buffers[group][1] += float(row["area_um2"])
            stages[group][first_stage.get(row["buffer"], "?")] += 1

    names = dict(GROUPS)
    total_count = sum(count for count, _ in buffers.values())
    total_area = sum(area for _, area in buffers.values())
    print(f"{total_count} hold buffers, {total_area:.2f} um2, {unmatched} without a timed endpoint")
    print()
    header = "group,buffers,area_um2,endpoints,skew_ps,hold_ps,data_ps,buffer_ps,slack_ps,by_stage"
    print(header)
    for key, _ in GROUPS:
        if key not in buffers:
            continue
        count, area = buffers[key]
        sums = collections.Counter()
        for end in ends[key]:
            for name, value in terms(by_end[end]).items():
                sums[name] += value
        number = max(len(ends[key]), 1)
        mean = {name: sums[name] / number for name in ("skew", "hold", "data", "buffers", "slack")}
        by_stage = " ".join(f"{stage}:{n}" for stage, n in sorted(stages[key].items()))
        print(f"{names[key]},{count},{area:.2f},{len(ends[key])},{mean['skew']:.1f},{mean['hold']:.1f},"
              f"{mean['data']:.1f},{mean['buffers']:.1f},{mean['slack']:.1f},{by_stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
