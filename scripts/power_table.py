#!/usr/bin/env python3
# =============================================================================
# power_table.py : power by level, part and unit, before and after
# =============================================================================
# Reads sign-off's power figures (report.json) and per-instance power
# (power/instances.tsv) of the partition and the top for two layouts and
# prints one table of each level's parts, the whole block and each unit.
# The top's figure holds each placed partition at its own run's power and
# the SRAMs at their views' power plus their fixed figures. A top run made
# without a passed partition run beside it (such as one with --only power)
# counts the partitions by their Liberty alone, as its power note says; the
# four partitions are then added at the partition run's power_mw, which is
# what a whole run of the top counts for them. A unit is the
# first instance name of a cell's path; synthesis names the logic cells of
# a flat level without one, so those count as unnamed logic. A missing file,
# figure or column stops the table.

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

# Clock, sequential and combinational power add up to the total; leakage is
# a share of all three.
PARTS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw")
LABELS = {"power_mw": "total", "clock_power_mw": "clock", "sequential_power_mw": "sequential",
          "combinational_power_mw": "combinational", "leakage_power_mw": "of which leakage"}
FIXED_MW = {"fakeregfile_64x64": 3.0, "fakeram7_256x32": 2.0}
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|cts|CTS|sram_clock_buffer|test_clock)")


class Miss(Exception):
    pass


def figures(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as stream:
        report = json.load(stream)
    values = dict(report.get("figures", {}))
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    values["partitions_counted"] = not any("power of aln_band" in note for note in notes)
    missing = [name for name in ("power_mw", "macro_power_mw") + PARTS if name not in values]
    if missing:
        raise Miss("%s has no %s" % (path, ", ".join(missing)))
    return values


def units(folder, partition_cell):
    path = os.path.join(folder, "power", "instances.tsv")
    totals = defaultdict(float)
    srams = defaultdict(float)
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            raise Miss("%s lacks the instance, cell or total_w column" % path)
        for row in rows:
            name = row["instance"]
            cell = row["cell"]
            watts = float(row["total_w"])
            if cell == partition_cell:
                continue
            if cell in FIXED_MW:
                srams[cell] += watts * 1e3
                continue
            if "." in name:
                unit = name.split(".")[0]
                unit = re.sub(r"\[\d+\]$", "[*]", unit)
                unit = re.sub(r"_\d$", "_*", unit)
            elif CLOCK_CELL.match(name):
                unit = "clock tree"
            else:
                unit = "unnamed logic and repair"
            totals[unit] += watts * 1e3
    if not totals:
        raise Miss("%s holds no instance" % path)
    return totals, srams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=2, metavar=("BAND", "TOP"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("BAND", "TOP"), required=True)
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    args = parser.parse_args()

    columns = []
    for band_folder, top_folder in (args.before, args.after):
        band = figures(band_folder)
        top = figures(top_folder)
        band_units, _ = units(band_folder, "aln_band")
        top_units, sram_views = units(top_folder, "aln_band")
        sram_view_mw = sum(sram_views.values())
        sram_fixed_mw = 4 * FIXED_MW["fakeregfile_64x64"] + 2 * FIXED_MW["fakeram7_256x32"]
        if top["partitions_counted"]:
            partitions_mw = top["macro_power_mw"] - sram_view_mw - sram_fixed_mw
            whole_mw = top["power_mw"]
        else:
            partitions_mw = 4 * band["power_mw"]
            whole_mw = top["power_mw"] + partitions_mw
        columns.append({
            "band": band, "top": top, "band_units": band_units, "top_units": top_units,
            "sram_view_mw": sram_view_mw, "sram_fixed_mw": sram_fixed_mw, "partitions_mw": partitions_mw,
            "whole_mw": whole_mw,
        })

    def row(label, values):
        cells = ["%.2f" % value for value in values]
        if len(values) == 2:
            cells.append("%+.2f" % (values[1] - values[0]))
        print("   * - %s" % label)
        for cell in cells:
            print("     - %s" % cell)

    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    print("   * - Power at TT on the workload (mW)")
    print("     - %s" % args.labels[0])
    print("     - %s" % args.labels[1])
    print("     - change")
    for name in ("power_mw",) + PARTS:
        row("partition, %s" % LABELS[name],
            [column["band"][name] for column in columns])
    row("four partitions, as the top counts them", [column["partitions_mw"] for column in columns])
    row("top's own logic, total", [column["top"]["power_mw"] - column["top"]["macro_power_mw"] for column in columns])
    for name in PARTS:
        row("top's own logic, %s" % LABELS[name], [column["top"][name] for column in columns])
    row("SRAMs, views' power", [column["sram_view_mw"] for column in columns])
    row("SRAMs, fixed figures", [column["sram_fixed_mw"] for column in columns])
    row("whole block (sign-off's power_mw of the top, partitions at their run's power)",
        [column["whole_mw"] for column in columns])
    row("whole block with the SRAMs at their fixed figures alone",
        [column["whole_mw"] - column["sram_view_mw"] for column in columns])

    for level, key in (("partition", "band_units"), ("top", "top_units")):
        names = sorted(set(columns[0][key]) | set(columns[1][key]),
                       key=lambda unit: -max(column[key].get(unit, 0.0) for column in columns))
        for unit in names:
            row("%s unit %s" % (level, unit), [column[key].get(unit, 0.0) for column in columns])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Miss, OSError, ValueError, KeyError) as error:
        print("power_table: FAIL %s" % error)
        sys.exit(1)
