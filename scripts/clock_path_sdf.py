#!/usr/bin/env python3
# =============================================================================
# clock_path_sdf.py : rise and fall delays of the clock path, stage by stage
# =============================================================================
# Reads one corner's SDF of the top (written by scripts/write_sdf.tcl), walks
# the clock path from a clock port to each target pin through the wire and
# cell delays that the SDF gives, and prints each stage's rise and fall delay
# with the pulses that a clock of the given high and low phase keeps at every
# target. The rate switch run takes the delays unrounded, so the targets and
# the register pins are judged from the exact delays, and the pulses that
# delays rounded to 1 ps would leave are given beside them. A stage whose
# delay depends on a condition of its side inputs takes the condition that
# --state decides; an undecided condition, a missing stage or a target that
# the port does not reach fails the run. A clock gate is taken open: its
# enabled arc is the SDF's plain one, since the open condition only repeats
# the plain falling delay. A NAND or NOR gate with tied inputs takes, at each
# edge, the input that the simulator takes.

import argparse
import re
import sys
from collections import defaultdict, deque

TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
INVERTING = re.compile(r"^(INV|NAND|NOR|AOI|OAI|XNOR)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|fakeram|fakeregfile)")
CLOCK_PINS = ("CLK", "clk", "wclk", "rclk")
CLOCK_GATE = re.compile(r"^ICG")
TIED_GATE = re.compile(r"^(NAND|NOR)\d")


class Miss(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def value(triple, pick):
    low, typical, high = triple
    chosen = {"min": low, "typ": typical, "max": high}[pick]
    if chosen == "":
        chosen = typical or high or low
    return float(chosen)


# -----------------------------------------------------------------------------
# SDF
# -----------------------------------------------------------------------------
# Wires: load -> (driver, rise, fall). Cells: instance -> type, and the arcs
# (input, output) -> list of (condition or None, rise, fall).
def read_sdf(path, pick):
    wires = {}
    drivers = defaultdict(list)
    cells = {}
    arcs = defaultdict(list)
    instance = None
    celltype = None
    condition = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(CELLTYPE"):
                celltype = text.split('"')[1]
                instance = None
            elif text.startswith("(INSTANCE"):
                instance = unescape(text[len("(INSTANCE"):].rstrip(")").strip())
                cells[instance] = celltype
            elif text.startswith("(INTERCONNECT"):
                fields = text.split()
                source, load = unescape(fields[1]), unescape(fields[2])
                triples = TRIPLE.findall(text)
                if not triples:
                    raise Miss(f"unparsed wire delay: {text}")
                rise = value(triples[0], pick)
                fall = value(triples[1], pick) if len(triples) > 1 else rise
                wires[load] = (source, rise, fall)
                drivers[source].append(load)
            elif text.startswith("(COND"):
                condition = text[len("(COND"):].strip()
            elif text.startswith("(IOPATH") and instance is not None:
                body = text[len("(IOPATH"):].strip()
                if body.startswith("("):
                    condition = None
                    continue
                fields = body.split()
                triples = TRIPLE.findall(text)
                if len(triples) < 1:
                    raise Miss(f"unparsed cell delay of {instance}: {text}")
                rise = value(triples[0], pick)
                fall = value(triples[1], pick) if len(triples) > 1 else rise
                arcs[(instance, fields[0], fields[1])].append((condition, rise, fall))
                condition = None
    return wires, drivers, cells, arcs


# -----------------------------------------------------------------------------
# Conditions
# -----------------------------------------------------------------------------
def holds(condition, instance, state):
    terms = [term.strip() for term in condition.strip("() ").split("&")]
    for term in terms:
        inverted = term.startswith("~")
        pin = term.lstrip("~").strip("() ")
        key = f"{instance}/{pin}"
        if key not in state:
            return None
        if state[key] == inverted:
            return False
    return True


def arc_delay(instance, pin_in, pin_out, arcs, state, celltype=""):
    entries = arcs.get((instance, pin_in, pin_out))
    if not entries:
        raise Miss(f"no cell delay {instance} {pin_in} -> {pin_out} in the SDF")
    conditional = [entry for entry in entries if entry[0] is not None]
    plain = [entry for entry in entries if entry[0] is None]
    if CLOCK_GATE.match(celltype) and pin_in == "CLK":
        if not plain:
            raise Miss(f"{instance}: clock gate without a plain CLK -> {pin_out} delay")
        return plain[0][1], plain[0][2], "gate open"
    if not conditional:
        return plain[0][1], plain[0][2], "-"
    chosen = []
    for condition, rise, fall in conditional:
        verdict = holds(condition, instance, state)
        if verdict is None:
            raise Miss(f"{instance}: condition {condition} of {pin_in} -> {pin_out} is undecided; "
                       f"give its side inputs with --state")
        if verdict:
            chosen.append((condition, rise, fall))
    if len(chosen) > 1:
        raise Miss(f"{instance}: more than one condition of {pin_in} -> {pin_out} holds")
    if chosen:
        return chosen[0][1], chosen[0][2], chosen[0][0]
    if not plain:
        raise Miss(f"{instance}: no condition of {pin_in} -> {pin_out} holds and no plain delay")
    return plain[0][1], plain[0][2], "none"


# -----------------------------------------------------------------------------
# Path
# -----------------------------------------------------------------------------
def cell_outputs(instance, pin_in, arcs_by_input):
    return arcs_by_input.get((instance, pin_in), [])


def find_path(start, target, wires, drivers, cells, arcs_by_input):
    # Forward search from the port through wires and combinational cells.
    previous = {start: None}
    queue = deque([start])
    while queue:
        pin = queue.popleft()
        if pin == target:
            break
        for load in drivers.get(pin, []):
            if load not in previous:
                previous[load] = pin
                queue.append(load)
        if "/" in pin:
            instance, name = pin.rsplit("/", 1)
            if SEQUENTIAL.match(cells.get(instance, "")):
                continue
            for output in cell_outputs(instance, name, arcs_by_input):
                out_pin = f"{instance}/{output}"
                if out_pin not in previous:
                    previous[out_pin] = pin
                    queue.append(out_pin)
    if target not in previous:
        raise Miss(f"{target} is not reached from {start} through the SDF")
    path = [target]
    while previous[path[-1]] is not None:
        path.append(previous[path[-1]])
    return list(reversed(path))


def stages(path, wires, drivers, cells, arcs, state):
    rows = []
    for source, sink in zip(path, path[1:]):
        if sink in wires and wires[sink][0] == source:
            rows.append(("wire", f"{source} -> {sink}", "", wires[sink][1], wires[sink][2], "-", False))
            continue
        instance, pin_in = source.rsplit("/", 1)
        instance_out, pin_out = sink.rsplit("/", 1)
        if instance != instance_out:
            raise Miss(f"no wire delay from {source} to {sink} in the SDF")
        celltype = cells[instance]
        rise, fall, condition = arc_delay(instance, pin_in, pin_out, arcs, state, celltype)
        row = ("cell", f"{instance} {pin_in}->{pin_out}", celltype, rise, fall, condition,
               bool(INVERTING.match(celltype)))
        driver = wires[source][0] if source in wires else None
        if driver is not None and TIED_GATE.match(celltype):
            tied = sorted(load.rsplit("/", 1)[1] for load in drivers[driver]
                          if load.rsplit("/", 1)[0] == instance and (instance, load.rsplit("/", 1)[1], pin_out) in arcs)
            if len(tied) > 1:
                rows[-1], row = tied_stage(instance, tied, pin_out, celltype, driver, wires, arcs, state)
        rows.append(row)
    return rows


# -----------------------------------------------------------------------------
# Tied inputs
# -----------------------------------------------------------------------------
# The simulator delays a path output by the path of the input that made it
# change. At a NAND or NOR gate whose inputs share one net, that is the first
# input to arrive on the edge that a controlling value makes (a NAND's rise,
# a NOR's fall) and the last one on the other. The inputs' wires differ by
# femtoseconds, and the simulator counts in whole ones, so inputs whose wires
# round to the same femtosecond arrive together and the smaller cell delay
# is taken. The wire and cell rows give, for each output edge, the input
# taken.
def tied_stage(instance, pins, pin_out, celltype, driver, wires, arcs, state):
    choice = {}
    for output_rising in (True, False):
        first = output_rising == celltype.startswith("NAND")
        options = []
        for pin in pins:
            _, wire_rise, wire_fall = wires[f"{instance}/{pin}"]
            cell_rise, cell_fall, _ = arc_delay(instance, pin, pin_out, arcs, state, celltype)
            wire = wire_fall if output_rising else wire_rise
            cell = cell_rise if output_rising else cell_fall
            arrival = round(wire * 1000.0)
            options.append(((arrival if first else -arrival, round(cell * 1000.0)), pin, wire, cell))
        choice[output_rising] = min(options)
    rise_pin, fall_pin = choice[True][1], choice[False][1]
    inputs = "|".join(pins)
    # The wire row is read with the input's direction, the opposite of the
    # output's.
    wire = ("wire", f"{driver} -> {instance}/{inputs}", "", choice[False][2], choice[True][2], "-", False)
    cell = ("cell", f"{instance} {inputs}->{pin_out}", celltype, choice[True][3], choice[False][3],
            f"tied: rises from {rise_pin}, falls from {fall_pin}", True)
    return wire, cell


# For an input edge of the given direction, the delay to the target and the
# direction it arrives with; with rounded=True each delay is rounded to 1 ps.
def edge_delay(rows, rising, rounded):
    total = 0.0
    for kind, _, _, rise, fall, _, inverting in rows:
        if kind == "cell" and inverting:
            rising = not rising
        delay = rise if rising else fall
        total += round(delay) if rounded else delay
    return total, rising


def pulses(rows, high, low, rounded):
    delay_rise, out_rise = edge_delay(rows, True, rounded)
    delay_fall, _ = edge_delay(rows, False, rounded)
    # The input's high pulse runs from its rise to its fall.
    from_high = high - delay_rise + delay_fall
    from_low = low - delay_fall + delay_rise
    if out_rise:
        return from_high, from_low, delay_rise, delay_fall
    return from_low, from_high, delay_rise, delay_fall


# -----------------------------------------------------------------------------
# Register clock pins
# -----------------------------------------------------------------------------
# Every clock pin of a register that the port reaches through wires,
# combinational cells and open clock gates. A cell whose delay hangs on a
# condition that --state leaves open stops the search there, and the
# registers behind it are counted apart, not judged.
def report_sinks(arguments, wires, drivers, cells, arcs, arcs_by_input, state):
    previous = {arguments.start: None}
    queue = deque([arguments.start])
    sinks = []
    stopped = set()
    while queue:
        pin = queue.popleft()
        for load in drivers.get(pin, []):
            if load in previous:
                continue
            previous[load] = pin
            instance = load.rsplit("/", 1)[0] if "/" in load else ""
            if SEQUENTIAL.match(cells.get(instance, "")):
                if load.rsplit("/", 1)[1] in CLOCK_PINS:
                    sinks.append(load)
            else:
                queue.append(load)
        if "/" in pin and pin != arguments.start:
            instance, name = pin.rsplit("/", 1)
            if SEQUENTIAL.match(cells.get(instance, "")):
                continue
            for output in cell_outputs(instance, name, arcs_by_input):
                try:
                    arc_delay(instance, name, output, arcs, state, cells.get(instance, ""))
                except Miss:
                    stopped.add(instance)
                    continue
                out_pin = f"{instance}/{output}"
                if out_pin not in previous:
                    previous[out_pin] = pin
                    queue.append(out_pin)
    if not sinks:
        raise Miss(f"no register clock pin is reached from {arguments.start}")
    shortest = None
    longest = None
    shortest_flop = None
    counted = 0
    for sink in sinks:
        path = [sink]
        while previous[path[-1]] is not None:
            path.append(previous[path[-1]])
        if arguments.sinks_through not in path:
            continue
        counted += 1
        rows = stages(list(reversed(path)), wires, drivers, cells, arcs, state)
        high, low, _, _ = pulses(rows, arguments.high_ps, arguments.low_ps, False)
        figure = (min(high, low), high, low, sink)
        shortest = figure if shortest is None or figure < shortest else shortest
        longest = figure if longest is None or figure > longest else longest
        if sink.endswith("/CLK"):
            shortest_flop = figure if shortest_flop is None or figure < shortest_flop else shortest_flop
    if counted == 0:
        raise Miss(f"no register clock pin is reached through {arguments.sinks_through}")
    gates = sum(1 for instance in previous if "/" in instance and CLOCK_GATE.match(cells.get(instance.rsplit("/", 1)[0], ""))
                and instance.endswith("/GCLK"))
    print(f"\nregister clock pins reached from {arguments.start} through {arguments.sinks_through}: {counted}, "
          f"{gates} clock gates passed open; not passed, as their delay hangs on a side input: {len(stopped)} cells "
          f"{', '.join(sorted(stopped)[:6]) or 'none'}")
    print(f"  shortest pulse {shortest[0]:.1f} ps (high {shortest[1]:.1f}, low {shortest[2]:.1f}) at {shortest[3]}")
    print(f"  widest shortest pulse {longest[0]:.1f} ps (high {longest[1]:.1f}, low {longest[2]:.1f}) at {longest[3]}")
    if shortest_flop is not None:
        print(f"  shortest pulse at a flip-flop {shortest_flop[0]:.1f} ps (high {shortest_flop[1]:.1f}, "
              f"low {shortest_flop[2]:.1f}) at {shortest_flop[3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--pick", choices=("min", "typ", "max"), required=True)
    parser.add_argument("--start", required=True, help="clock port")
    parser.add_argument("--target", nargs="+", required=True, help="pins or ports, in path order")
    parser.add_argument("--state", nargs="*", default=[], help="static side inputs, PIN=0 or PIN=1")
    parser.add_argument("--high-ps", type=float, required=True)
    parser.add_argument("--low-ps", type=float, required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--sinks-through", default="",
                        help="also give the shortest and longest pulses at every register clock pin reached "
                             "through this pin")
    arguments = parser.parse_args()

    try:
        state = {}
        for item in arguments.state:
            pin, _, level = item.partition("=")
            if level not in ("0", "1"):
                raise Miss(f"unparsed state {item}")
            state[pin] = level == "1"
        wires, drivers, cells, arcs = read_sdf(arguments.sdf, arguments.pick)
        if not wires or not arcs:
            raise Miss(f"{arguments.sdf} holds no wire or cell delays")
        arcs_by_input = defaultdict(list)
        for instance, pin_in, pin_out in arcs:
            if pin_out not in arcs_by_input[(instance, pin_in)]:
                arcs_by_input[(instance, pin_in)].append(pin_out)
        misses = 0
        print(f"clock_path_sdf: {arguments.label} {arguments.sdf} ({arguments.pick}), "
              f"{arguments.start} with {arguments.high_ps:.0f} ps high and {arguments.low_ps:.0f} ps low")
        for target in arguments.target:
            path = find_path(arguments.start, target, wires, drivers, cells, arcs_by_input)
            rows = stages(path, wires, drivers, cells, arcs, state)
            print(f"\npath {arguments.start} -> {target}")
            print(f"  {'stage':<72} {'cell':<26} {'rise':>8} {'fall':>8}  condition")
            for kind, name, celltype, rise, fall, condition, _ in rows:
                print(f"  {name:<72} {celltype:<26} {rise:8.3f} {fall:8.3f}  {condition}")
            for rounded in (False, True):
                high, low, delay_rise, delay_fall = pulses(rows, arguments.high_ps, arguments.low_ps, rounded)
                kind = "rounded" if rounded else "exact"
                verdict = "meets" if min(high, low) >= arguments.limit_ps else "misses"
                if not rounded and verdict == "misses":
                    misses += 1
                print(f"  {kind:<8} delay of the input's rise {delay_rise:8.3f} ps, fall {delay_fall:8.3f} ps; "
                      f"high pulse {high:7.3f} ps, low pulse {low:7.3f} ps: {verdict} {arguments.limit_ps:.0f} ps")
        if arguments.sinks_through:
            report_sinks(arguments, wires, drivers, cells, arcs, arcs_by_input, state)
        print(f"\nclock_path_sdf: {arguments.label} {misses} of {len(arguments.target)} targets under the limit")
    except (Miss, OSError) as error:
        print(f"clock_path_sdf: FAIL {arguments.label}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
