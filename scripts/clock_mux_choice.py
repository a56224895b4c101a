#!/usr/bin/env python3
# =============================================================================
# clock_mux_choice.py : rank clock path cell pairs by the pulses they keep
# =============================================================================
# Reads the arrivals that scripts/clock_mux_choice.tcl wrote at each corner,
# takes each stage's delay for both clock edges (the port's wire, the branch
# gate, the wire to the join and the join), late at SS and early at FF as
# the rate switch run takes them from the SDF, and gives the high and low
# pulse left at the mux output of a clk_fast with the run's phases. The
# simulator rounds each delay to 1 ps, so the pulses are given from the
# rounded delays, and each pair's robustness is the share of small shifts of
# its delays (each stage by -0.2, 0 or +0.2 ps) under which both pulses still
# meet the limit at both corners. A missing corner, pin or edge stops it.
# With --pins-file, as for clk_core_out's inverter pair from
# scripts/clock_out_choice.tcl, the path's pins come from that file, and a
# path of more than six stages is shifted in 4,096 drawn combinations.

import argparse
import itertools
import random
import sys
from collections import defaultdict

PICK = {"SS": "late", "FF": "early"}
SHIFTS = (-0.2, 0.0, 0.2)


class Miss(Exception):
    pass


def read(paths):
    arrivals = defaultdict(dict)
    for path in paths:
        with open(path) as stream:
            for line in stream:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 8:
                    raise Miss(f"{path}: unparsed line: {line.strip()}")
                corner, gate, join, pin, edge, _, early, late = fields
                value = float(late if PICK[corner] == "late" else early)
                arrivals[(gate, join)][(corner, pin, edge)] = value
    return arrivals


def stage_delays(values, corner, pins):
    delays = {}
    for edge in ("^", "v"):
        points = []
        for pin in pins:
            key = (corner, pin, edge)
            if key not in values:
                raise Miss(f"no arrival of clk_fast {edge} at {pin} at {corner}")
            points.append(values[key])
        delays[edge] = [after - before for before, after in zip(points, points[1:])]
    return delays


ROUND = True


def pulses(delays, high, low, shift=None):
    total = {}
    for edge, stages in delays.items():
        moved = stages if shift is None else [delay + step for delay, step in zip(stages, shift[edge])]
        total[edge] = sum(round(delay) if ROUND else delay for delay in moved)
    # An even count of inverting stages: the output rises with the input.
    return high - total["^"] + total["v"], low - total["v"] + total["^"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", nargs="+", required=True)
    parser.add_argument("--high-ps", type=float, default=444.0)
    parser.add_argument("--low-ps", type=float, default=445.0)
    parser.add_argument("--limit-ps", type=float, default=444.0)
    parser.add_argument("--show", type=int, default=20)
    parser.add_argument("--pins-file")
    parser.add_argument("--label", default="clock_mux_choice")
    parser.add_argument("--exact", action="store_true",
                        help="sum the delays unrounded, as the rate switch run now takes them")
    arguments = parser.parse_args()
    global ROUND
    ROUND = not arguments.exact
    mux = "u_clk_ctrl.u_clk_mux"
    pins = ["clk_fast", f"{mux}.u_fast_gate/A", f"{mux}.u_fast_gate/Y", f"{mux}.u_clk_join/A", f"{mux}.u_clk_join/Y"]
    label = arguments.label
    try:
        if arguments.pins_file:
            with open(arguments.pins_file) as stream:
                pins = [line.strip() for line in stream if line.strip()]
            if len(pins) < 2:
                raise Miss(f"{arguments.pins_file} names fewer than two pins")
        arrivals = read(arguments.arrivals)
        if not arrivals:
            raise Miss("no arrivals were read")
        rows = []
        for pair, values in sorted(arrivals.items()):
            figures = {}
            robust = 0
            trials = 0
            for corner in ("SS", "FF"):
                delays = stage_delays(values, corner, pins)
                exact = {edge: sum(stages) for edge, stages in delays.items()}
                figures[corner] = (delays, exact, pulses(delays, arguments.high_ps, arguments.low_ps))
            stages = len(pins) - 1
            if stages <= 6:
                combinations = itertools.product(SHIFTS, repeat=2 * stages)
            else:
                draw = random.Random(1)
                combinations = ([draw.choice(SHIFTS) for _ in range(2 * stages)] for _ in range(4096))
            for steps in combinations:
                trials += 1
                fine = True
                for corner in ("SS", "FF"):
                    shift = {"^": steps[:stages], "v": steps[stages:]}
                    high, low = pulses(figures[corner][0], arguments.high_ps, arguments.low_ps, shift)
                    fine = fine and min(high, low) >= arguments.limit_ps
                robust += fine
            meets = all(min(figures[corner][2]) >= arguments.limit_ps for corner in ("SS", "FF"))
            skew = {corner: figures[corner][1]["v"] - figures[corner][1]["^"] for corner in ("SS", "FF")}
            centre = -max(abs(skew["SS"] - 0.5), abs(skew["FF"] - 0.5))
            rows.append((meets, robust / trials, centre, pair, figures, skew))
        # Unrounded, the pair whose fall trails its rise nearest 0.5 ps at
        # both corners keeps the most margin each way.
        if arguments.exact:
            rows.sort(key=lambda row: (row[0], row[2], row[1]), reverse=True)
        else:
            rows.sort(key=lambda row: (row[0], row[1], row[2]), reverse=True)
        print(f"{label}: {len(rows)} pairs, pulses in ps from {'exact' if arguments.exact else 'rounded'} delays, "
              f"clk_fast {arguments.high_ps:.0f} high and {arguments.low_ps:.0f} low")
        print(f"{'first':<24} {'second':<24} {'SS high':>7} {'SS low':>6} {'FF high':>7} {'FF low':>6} "
              f"{'SS fall-rise':>12} {'FF fall-rise':>12} {'robust':>7}")
        for meets, robust, _, pair, figures, skew in rows[:arguments.show]:
            print(f"{pair[0]:<24} {pair[1]:<24} {figures['SS'][2][0]:7.2f} {figures['SS'][2][1]:6.2f} "
                  f"{figures['FF'][2][0]:7.2f} {figures['FF'][2][1]:6.2f} {skew['SS']:12.3f} {skew['FF']:12.3f} "
                  f"{robust:7.2f}")
        best = rows[0]
        if not best[0]:
            print(f"{label}: no pair keeps both pulses at both corners")
            return 1
        print(f"{label}: best pair {best[3][0]} and {best[3][1]}, robust {best[1]:.2f}")
        for corner in ("SS", "FF"):
            delays = best[4][corner][0]
            print(f"  {corner} stage delays, rising edge: " + " ".join(f"{delay:.3f}" for delay in delays["^"]))
            print(f"  {corner} stage delays, falling edge: " + " ".join(f"{delay:.3f}" for delay in delays["v"]))
    except (Miss, OSError, KeyError) as error:
        print(f"{label}: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
