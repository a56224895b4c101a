#!/usr/bin/env python3
# =============================================================================
# instance_count.py : placed instances of the whole block by level and kind
# =============================================================================
# Reads the routed DEF of the partition and of the top and counts their
# components by kind: logic cells (the standard cells that the design and the
# layout's repair and tree placed), physical-only cells (fill, decap and tap),
# SRAMs and the partition's placements in the top. The whole block's logic
# cells are the top's own plus one set for each placement of the partition.
# A missing file, a component line that does not parse or a partition that the
# top does not place stops the count.

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
SRAM = re.compile(r"^(fakeram|fakeregfile)")


class Miss(Exception):
    pass


def components(path):
    kinds = Counter()
    masters = Counter()
    declared = None
    inside = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                declared = int(text.split()[1])
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not inside or not text.startswith("-"):
                continue
            found = COMPONENT.match(text)
            if not found:
                raise Miss(f"{path}: unparsed component line: {text}")
            master = found.group(2)
            masters[master] += 1
    if declared is None:
        raise Miss(f"{path} has no COMPONENTS section")
    total = sum(masters.values())
    if total != declared:
        raise Miss(f"{path}: {total} components read, {declared} declared")
    for master, count in masters.items():
        if PHYSICAL.match(master):
            kinds["physical"] += count
        elif SRAM.match(master):
            kinds["sram"] += count
        elif master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            kinds["logic"] += count
        else:
            kinds[f"block {master}"] += count
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--band-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--band", default="aln_band")
    arguments = parser.parse_args()
    try:
        band = components(arguments.band_def)
        top = components(arguments.top_def)
        placements = top.get(f"block {arguments.band}", 0)
        if placements == 0:
            raise Miss(f"the top places no {arguments.band}")
        unknown = [kind for kind in list(band) + list(top)
                   if kind.startswith("block") and kind != f"block {arguments.band}"]
        if unknown:
            raise Miss(f"unknown masters: {', '.join(sorted(set(unknown)))}")
        whole = top["logic"] + placements * band["logic"]
        print(f"instance_count: partition {band['logic']} logic cells, {band['physical']} fill, decap and tap cells, "
              f"{band['sram']} SRAMs")
        print(f"instance_count: top {top['logic']} logic cells, {top['physical']} fill, decap and tap cells, "
              f"{top['sram']} SRAMs, {placements} partitions")
        print(f"instance_count: whole block {whole} logic cells ({top['logic']} + {placements} x {band['logic']}) "
              f"and {top['sram'] + placements * band['sram']} SRAMs, fill, decap and tap cells apart")
    except (Miss, OSError, ValueError) as error:
        print(f"instance_count: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
