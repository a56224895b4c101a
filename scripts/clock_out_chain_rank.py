#!/usr/bin/env python3
# =============================================================================
# clock_out_chain_rank.py : rank clk_core_out chain cells by the pulses left
# =============================================================================
# Reads the delays that scripts/clock_out_chain.tcl wrote at SS and FF and
# the exact pulses at clk_core_out that scripts/clock_path_sdf.py gave for
# the held cells from the same layout's SDF. Each combination's pulses are
# the held cells' pulses moved by the change of its rise and fall delays
# against the held cells'. Both pulses must stay at or above the limit at
# both corners; the ranking puts first the combination whose worst pulse is
# farthest above it. A missing corner, file, line or held combination
# stops it.
#
# Both sources take a leaf with tied inputs through the input that the
# simulator takes at each edge. Which one that is hangs on the gap between
# the inputs' wires, in whole femtoseconds (the race column), and a new
# route of the leaf's input net can turn it over. A leaf named with one
# input (NAND2x2_ASAP7_75t_L/A) has its other inputs on a tie cell, and has
# no race.

import argparse
import re
import sys

EXACT = re.compile(r"^\s*exact\s+delay of the input's rise\s+(\S+) ps, fall\s+(\S+) ps; "
                   r"high pulse\s+(\S+) ps, low pulse\s+(\S+) ps")


class Miss(Exception):
    pass


def read_exact(path):
    """Exact pulses of the last path in a clock_path_sdf report (clk_core_out)."""
    found = None
    target = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("path "):
                target = line.split()[-1]
            match = EXACT.match(line)
            if match and target == "clk_core_out":
                found = tuple(float(x) for x in match.groups())
    if found is None:
        raise Miss(f"{path}: no exact pulses of clk_core_out")
    return found


def read_delays(path, skipped):
    rows, held = {}, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("# held "):
                held = tuple(line.split()[2:])
                continue
            if line.startswith("# not timed: "):
                skipped.add(line[len("# not timed: "):].strip())
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 8:
                raise Miss(f"{path}: unparsed line: {line.strip()}")
            rows[tuple(fields[1:5])] = (float(fields[5]), float(fields[6]), fields[7])
    if held is None or held not in rows:
        raise Miss(f"{path}: the held cells are not among the combinations")
    return held, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--exact", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--limit-ps", type=float, default=444.0)
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    try:
        corners = {}
        skipped = set()
        for corner, delays, exact in zip(("SS", "FF"), args.delays, args.exact):
            held, rows = read_delays(delays, skipped)
            corners[corner] = (held, rows, read_exact(exact))
        if corners["SS"][0] != corners["FF"][0]:
            raise Miss("the corners hold different cells")
        held = corners["SS"][0]
        keys = set(corners["SS"][1]) & set(corners["FF"][1])
        if set(corners["SS"][1]) != set(corners["FF"][1]):
            raise Miss("the corners list different combinations")
        ranked = []
        for key in keys:
            pulses = {}
            races = []
            for corner, (_, rows, exact) in corners.items():
                rise, fall, race = rows[key]
                held_rise, held_fall, _ = rows[held]
                shift = (fall - held_fall) - (rise - held_rise)
                pulses[corner] = (exact[2] + shift, exact[3] - shift)
                races.append(race)
            worst = min(min(p) for p in pulses.values())
            race = "-" if "-" in races else str(min(int(r) for r in races))
            ranked.append((worst, key, pulses, race))
        ranked.sort(key=lambda item: (-item[0], item[1]))
    except (Miss, OSError) as error:
        print(f"clock_out_chain_rank: FAIL {error}")
        return 1
    print(f"clock_out_chain_rank: held {' '.join(held)}")
    for text in sorted(skipped):
        print(f"clock_out_chain_rank: not timed: {text}")
    print(f"{'worst':>8}  {'SS high':>8} {'SS low':>8} {'FF high':>8} {'FF low':>8} {'race fs':>8}  "
          "feed leaf first second")
    for worst, key, pulses, race in ranked[:args.top]:
        print(f"{worst:8.3f}  {pulses['SS'][0]:8.3f} {pulses['SS'][1]:8.3f} {pulses['FF'][0]:8.3f} "
              f"{pulses['FF'][1]:8.3f} {race:>8}  {' '.join(key)}")
    meets = [item for item in ranked if item[0] >= args.limit_ps]
    single = sum(1 for item in meets if item[3] == "-")
    print(f"clock_out_chain_rank: {len(meets)} of {len(ranked)} combinations keep {args.limit_ps:g} ps at both "
          f"corners as the simulator takes the arcs, {single} of them with one leaf input on the feed's net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
