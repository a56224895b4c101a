#!/usr/bin/env python3
# =============================================================================
# gated_share.py : flip-flops behind clock gates in a routed netlist
# =============================================================================
# Traces the clock pin of every flip-flop of one level's routed netlist back
# through buffers, inverters and clock gates to the root of its tree, counts
# the flip-flops that pass a gate, and lists every ungated bank of eight or
# more flip-flops with its reason from the reasons file. A bank is a register
# of the source, its bit index and the synthesis suffix taken off.
#
# The check fails on a netlist that does not parse, a level without
# flip-flops, a clock pin whose tree ends on an undriven net, an ungated bank
# without a reason, a bank that is only partly gated and a reason that fits
# no ungated bank.

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\b(.*);\s*$")
FLOP = re.compile(r"^(SDF|DFF)")
PASSING = re.compile(r"^(BUF|INV|HB)")
GATE = re.compile(r"^ICG")
KEYWORDS = ("module", "endmodule", "wire", "input", "output", "inout", "assign", "supply0", "supply1")


class Miss(Exception):
    pass


def lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        raise Miss("no cell pins in the LEF files")
    return directions


def statements(path):
    text = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0]
            if line.strip():
                text.append(line)
    joined = "".join(text)
    for statement in joined.split(";"):
        statement = statement.strip()
        if statement:
            yield statement + ";"


def read_netlist(path, directions):
    modules = 0
    ports = set()
    instances = {}
    for statement in statements(path):
        head = statement.split(None, 1)[0].rstrip(";")
        if head == "module":
            modules += 1
            if modules > 1:
                raise Miss("more than one module in %s" % path)
            continue
        if head == "endmodule":
            statement = statement[len("endmodule"):].strip()
            if statement in ("", ";"):
                continue
            head = statement.split(None, 1)[0].rstrip(";")
        if head in ("input", "output", "inout"):
            match = PORT_DECLARATION.match(statement)
            if not match:
                raise Miss("port declaration does not parse: %s" % statement[:80])
            if match.group(1) == "input":
                for name in match.group(2).replace("[", " [").split(","):
                    ports.add(name.split()[-1])
            continue
        if head in KEYWORDS:
            if head == "assign":
                raise Miss("assign statements are not traced: %s" % statement[:80])
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Miss("instance does not parse: %s" % statement[:80])
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = dict(CONNECTION.findall(body))
        if cell not in directions:
            raise Miss("cell %s of %s is in no LEF" % (cell, name))
        instances[name] = (cell, pins)
    if modules != 1:
        raise Miss("no module in %s" % path)
    return ports, instances


def matches(name, pattern):
    # Only * is a wildcard, so that brackets of generate blocks stay literal.
    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(expression, name) is not None


def bank_name(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def trace(net, drivers, ports, instances, seen_gates):
    hops = 0
    while True:
        hops += 1
        if hops > 64:
            raise Miss("clock trace of net %s does not end" % net)
        if net in ports:
            return net
        if net not in drivers:
            raise Miss("clock net %s has no driver" % net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if GATE.match(cell):
            seen_gates.append(name)
            net = pins.get("CLK")
        elif PASSING.match(cell):
            net = pins.get("A")
        else:
            return name
        if not net:
            raise Miss("clock cell %s has no input net" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--min-bits", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lefs)
    ports, instances = read_netlist(args.netlist, directions)

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if directions[cell].get(pin) == "OUTPUT" and net:
                drivers[net] = (name, pin)

    reasons = []
    dividers = []
    with open(args.reasons) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split(None, 3)
            if len(words) < 4 or words[0] not in ("ungated", "divider"):
                raise Miss("%s:%d does not parse" % (args.reasons, number))
            if words[1] != args.level:
                continue
            if words[0] == "divider":
                dividers.append(words[2])
            else:
                reasons.append((words[2], words[3]))

    banks = defaultdict(lambda: [0, 0, 0])
    roots = Counter()
    flops = gated = enable_gated = 0
    gates = set()
    for name, (cell, pins) in sorted(instances.items()):
        if not FLOP.match(cell):
            continue
        clock = pins.get("CLK")
        if not clock:
            raise Miss("flip-flop %s has no clock net" % name)
        seen = []
        roots[trace(clock, drivers, ports, instances, seen)] += 1
        flops += 1
        bank = banks[bank_name(name)]
        bank[0] += 1
        if seen:
            gated += 1
            bank[1] += 1
            gates.update(seen)
            if any(not any(matches(gate, pattern) for pattern in dividers) for gate in seen):
                enable_gated += 1
                bank[2] += 1
    if flops == 0:
        raise Miss("no flip-flops in %s" % args.netlist)

    problems = []
    ungated = []
    used = set()
    for bank, (bits, _, behind) in sorted(banks.items()):
        if 0 < behind < bits:
            problems.append("bank %s is gated on %d of %d bits" % (bank, behind, bits))
        if behind or bits < args.min_bits:
            continue
        reason = None
        for pattern, text in reasons:
            if matches(bank, pattern):
                reason = text
                used.add(pattern)
                break
        if reason is None:
            problems.append("ungated bank %s (%d bits) has no reason" % (bank, bits))
        ungated.append((bank, bits, reason))
    for pattern, _ in reasons:
        if pattern not in used:
            problems.append("reason %s fits no ungated bank" % pattern)

    with open(args.out, "w") as out:
        out.write("# flip-flops behind clock gates, %s, from %s\n" % (args.level, args.netlist))
        out.write("level|%s\n" % args.level)
        out.write("flops|%d\n" % flops)
        out.write("gated|%d\n" % gated)
        out.write("gated_share_pct|%.1f\n" % (100.0 * gated / flops))
        out.write("enable_gated|%d\n" % enable_gated)
        out.write("enable_gated_share_pct|%.1f\n" % (100.0 * enable_gated / flops))
        out.write("gates|%d\n" % len(gates))
        for root, count in sorted(roots.items()):
            out.write("root|%s|%d\n" % (root, count))
        for bank, bits, reason in ungated:
            out.write("ungated|%s|%d|%s\n" % (bank, bits, reason or "NO REASON"))
        for problem in problems:
            out.write("problem|%s\n" % problem)

    print("gated_share: %s %d of %d flip-flops behind a gate (%.1f%%), %d behind an enable gate (%.1f%%), %d gates, %d ungated banks of %d bits or more"
          % (args.level, gated, flops, 100.0 * gated / flops, enable_gated, 100.0 * enable_gated / flops,
             len(gates), len(ungated), args.min_bits))
    if problems:
        print("gated_share: FAIL %s: %s" % (args.level, "; ".join(problems[:12])))
        return 1
    print("gated_share: PASS %s" % args.level)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Miss, OSError) as error:
        print("gated_share: FAIL %s" % error)
        sys.exit(1)
