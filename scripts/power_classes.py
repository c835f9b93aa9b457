#!/usr/bin/env python3
"""Power of the top in the workload by class, from a sign-off run's power folder and report."""

import argparse
import collections
import csv
import json
import re
import sys

CLASSES = [
    ("clock", "clock tree"),
    ("registers", "registers and clock gates"),
    ("logic", "logic"),
    ("hold", "hold buffers"),
    ("rams", "RAMs (typical-only view and stated power, estimate)"),
    ("lanes", "lanes (each lane's own run)"),
]


def class_of(name, cell):
    if cell == "fakeregfile_128x64":
        return "rams"
    if cell == "mdb_lane":
        return "lanes"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return None
    if re.match(r"hold[0-9]+$", name):
        return "hold"
    if re.match(r"(clkbuf|clkload|hclk_|rclk[0-3]_port)", name) and re.match(r"(BUF|INV)", cell):
        return "clock"
    if re.match(r"(DFF|SDF|ICG)", cell):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder of the top, holding report.json and power/instances.tsv")
    args = parser.parse_args()

    with open(f"{args.run}/report.json") as source:
        report = json.load(source)
    figures = report["figures"]
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    lane_runs = [re.search(r"each mdb_lane counts with the ([0-9.]+) mW of its own run", note) for note in notes]
    lane_runs = [float(match.group(1)) for match in lane_runs if match]
    if len(lane_runs) != 1:
        print(f"no power of the lane's own run among the power notes of {args.run}/report.json")
        return 1
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw"):
        if key not in figures:
            print(f"no figure {key} in {args.run}/report.json")
            return 1

    power = collections.Counter()
    count = collections.Counter()
    leakage = 0.0
    with open(f"{args.run}/power/instances.tsv") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            key = class_of(row["instance"], row["cell"])
            if key is None:
                continue
            power[key] += 1e3 * float(row["total_w"])
            count[key] += 1
            leakage += 1e3 * float(row["leakage_w"])

    # The lanes carry no power in the instance table: the report counts each copy with its own run's power. The
    # RAMs count with their Liberty power in the table and with the power that the limits state for each beside it,
    # so the rest of the macros' power is theirs.
    power["lanes"] = count["lanes"] * lane_runs[0]
    power["rams"] = figures["macro_power_mw"] - power["lanes"]
    total = sum(power.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        print(f"classes sum to {total:.2f} mW, the report gives {figures['power_mw']:.2f} mW")
        return 1
    if abs(power["clock"] - figures["clock_power_mw"]) > 0.01 * figures["clock_power_mw"]:
        print(f"clock class {power['clock']:.3f} mW, the report gives {figures['clock_power_mw']:.3f} mW")
        return 1

    print("class,instances,power_mw")
    for key, label in CLASSES:
        print(f"{label},{count[key]},{power[key]:.3f}")
    print(f"total,,{total:.3f}")
    print(f"of which leakage,,{leakage:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
