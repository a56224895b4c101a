#!/usr/bin/env python3
# =============================================================================
# view_timing.py : timing view arcs against flat timing
# =============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

CHECK = "view_timing"


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"line {line}: cannot read {text[position:position + 30]!r}")
        word = match.group(0)
        if not (word[0].isspace() or word.startswith("/*") or word.startswith("//") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text(errors="replace")))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Unparsed("file ends inside a group")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise Unparsed(f"line {line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    def arguments():
        take("(")
        values = []
        while stream[index][0] != ")":
            word, _ = take()
            if word != ",":
                values.append(word.strip('"'))
        take(")")
        return values

    def body(group):
        take("{")
        while stream[index][0] != "}":
            name, line = take()
            if stream[index][0] == ":":
                take(":")
                value, _ = take()
                while stream[index][0] not in (";", "}") and stream[index][1] == line:
                    value += " " + take()[0]
                if stream[index][0] == ";":
                    take(";")
                group.attributes[name] = value.strip('"')
            elif stream[index][0] == "(":
                values = arguments()
                if stream[index][0] == "{":
                    child = Group(name, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[index][0] == ";":
                        take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise Unparsed(f"line {line}: statement {name!r} is neither attribute nor group")
        take("}")

    kind, line = take()
    library = Group(kind, arguments(), line)
    body(library)
    if index != len(stream):
        raise Unparsed(f"line {stream[index][1]}: text after the library group")
    return library


def numbers(values, line):
    try:
        return [float(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError:
        raise Unparsed(f"line {line}: table value is no number")


# -----------------------------------------------------------------------------
# Table look-up
# -----------------------------------------------------------------------------
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def look_up(table, templates, point):
    """Linear in each index, extrapolated outside like the timer does."""
    template = templates.get(table.arguments[0] if table.arguments else "")
    variables = []
    if template is not None:
        variables = [template.attributes[name] for name in ("variable_1", "variable_2") if name in template.attributes]
    axes = []
    for position, variable in enumerate(variables, 1):
        own = table.complex.get(f"index_{position}") or template.complex.get(f"index_{position}")
        axes.append((variable, numbers(own[0], table.line)))
    if "values" not in table.complex:
        raise Unparsed(f"line {table.line}: table without values")
    values = numbers(table.complex["values"][0], table.line)
    for variable, _ in axes:
        if variable not in point:
            raise Unparsed(f"line {table.line}: unknown table variable {variable}")
    if not axes:
        if len(values) != 1:
            raise Unparsed(f"line {table.line}: scalar table with {len(values)} values")
        return values[0]
    if len(axes) == 1:
        variable, axis = axes[0]
        if len(values) != len(axis):
            raise Unparsed(f"line {table.line}: {len(values)} values on {len(axis)} points")
        return interpolate(axis, values, point[variable])
    (first_variable, first_axis), (second_variable, second_axis) = axes
    if len(values) != len(first_axis) * len(second_axis):
        raise Unparsed(f"line {table.line}: {len(values)} values on a {len(first_axis)}x{len(second_axis)} grid")
    rows = [values[row * len(second_axis):(row + 1) * len(second_axis)] for row in range(len(first_axis))]
    across = [interpolate(second_axis, row, point[second_variable]) for row in rows]
    return interpolate(first_axis, across, point[first_variable])


# -----------------------------------------------------------------------------
# Arcs of the view
# -----------------------------------------------------------------------------
TABLES = {
    ("setup_rising", "rise"): "rise_constraint", ("setup_rising", "fall"): "fall_constraint",
    ("hold_rising", "rise"): "rise_constraint", ("hold_rising", "fall"): "fall_constraint",
    ("rising_edge", "rise"): "cell_rise", ("rising_edge", "fall"): "cell_fall",
}
KINDS = {"setup": "setup_rising", "hold": "hold_rising", "delay_max": "rising_edge", "delay_min": "rising_edge"}


def view_arcs(library, cell_name, point):
    templates = {group.arguments[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments == [cell_name]]
    if len(cells) != 1:
        raise Unparsed(f"cell {cell_name} is missing")
    pins = [group for group in cells[0].groups if group.kind == "pin"]
    for bus in cells[0].groups:
        if bus.kind == "bus":
            pins += [group for group in bus.groups if group.kind == "pin"]
    arcs = {}
    for pin in pins:
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            # The writer keeps early clock-to-output times in a second group
            # with an sdf_cond, and late times in the plain one.
            if kind == "rising_edge":
                kind = "delay_min" if "sdf_cond" in timing.attributes else "delay_max"
            else:
                kind = kind.split("_")[0]
            for transition in ("rise", "fall"):
                name = TABLES[(KINDS[kind], transition)]
                tables = [group for group in timing.groups if group.kind == name]
                if len(tables) != 1:
                    continue
                key = (pin.arguments[0], related, kind, transition)
                if key in arcs:
                    raise Unparsed(f"line {timing.line}: second {kind} arc of {pin.arguments[0]} from {related}")
                arcs[key] = look_up(tables[0], templates, point)
    return arcs


# -----------------------------------------------------------------------------
# Flat arcs
# -----------------------------------------------------------------------------
def flat_arcs(path, clock_ports):
    arcs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[2] not in KINDS or fields[3] not in ("rise", "fall"):
            raise Unparsed(f"{path}:{number}: {line!r}")
        port, clock, kind, transition, value = fields
        arcs[(port, clock_ports.get(clock, clock), kind, transition)] = (clock, float(value))
    return arcs


# -----------------------------------------------------------------------------
# Scaled copy for the bad case
# -----------------------------------------------------------------------------
def scaled_copy(liberty, case, copy):
    fields = [line.split() for line in Path(case).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(fields) != 1 or len(fields[0]) != 5:
        raise Unparsed(f"{case}: expected one line of five fields")
    port, related, kind, table, factor = fields[0]
    lines = Path(liberty).read_text().splitlines(keepends=True)
    start = next((number for number, line in enumerate(lines) if line.strip() == f'pin("{port}") {{'), None)
    if start is None:
        raise Unparsed(f"{liberty}: no pin {port}")
    depth = 0
    block = None
    for number in range(start, len(lines)):
        text = lines[number].strip()
        if text == "timing() {" and depth == 1:
            block = number
        depth += text.count("{") - text.count("}")
        if depth == 1 and block is not None and text == "}":
            group = "".join(lines[block:number + 1])
            if (f'related_pin : "{related}"' in group and f"timing_type : {kind};" in group
                    and "sdf_cond" not in group):
                break
            block = None
        if depth == 0:
            raise Unparsed(f"{liberty}: no {kind} arc of {port} from {related}")
    inside = False
    for line_number in range(block, number + 1):
        text = lines[line_number].strip()
        if text.startswith(f"{table}("):
            inside = True
        elif inside and text == "}":
            break
        elif inside and text.startswith(("values(", '"')):
            lines[line_number] = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?",
                                        lambda match: f"{float(match.group(0)) * float(factor):.2f}", lines[line_number])
    Path(copy).write_text("".join(lines))


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "LIBERTY", "FLAT"), required=True)
    parser.add_argument("--load", type=float, required=True, help="output load, fF")
    parser.add_argument("--late-derate", type=float, required=True)
    parser.add_argument("--early-derate", type=float, required=True)
    parser.add_argument("--relative", type=float, required=True, help="tolerance as a share of the flat value")
    parser.add_argument("--absolute", type=float, required=True, help="tolerance floor, ps")
    parser.add_argument("--clock-port", action="append", default=[], metavar="CLOCK=PORT")
    parser.add_argument("--scaled-arc", help="case file of one arc to scale in a copy of every view")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    clock_ports = dict(item.split("=", 1) for item in arguments.clock_port)
    point = {"input_net_transition": 0.0, "related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "total_output_net_capacitance": arguments.load}
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = []
    for corner, liberty, flat in arguments.corner:
        lines.append(f"Corner {corner}: {liberty} against {flat}")
        try:
            if not Path(liberty).is_file():
                raise Unparsed(f"Liberty file {liberty} is missing")
            if arguments.scaled_arc:
                copy = Path(arguments.report).parent / f"scaled_{Path(liberty).name}"
                scaled_copy(liberty, arguments.scaled_arc, copy)
                lines.append(f"  arc of {arguments.scaled_arc} scaled in {copy}")
                liberty = copy
            if not Path(flat).is_file():
                raise Unparsed(f"flat report {flat} is missing")
            view = view_arcs(parse_liberty(liberty), arguments.cell, point)
            measured = flat_arcs(flat, clock_ports)
        except Unparsed as error:
            failures.append(f"{corner}: {error}")
            lines.append(f"  unreadable: {error}\n")
            continue
        if not measured:
            failures.append(f"{corner}: the flat report holds no arc")

        # The timer derates a view's delay arcs like any cell's, but never
        # its check values, so the view's delays take the project's OCV here.
        lines.append(f"  {'arc':<44} {'clock':<10} {'view ps':>9} {'flat ps':>9} {'diff ps':>8} {'limit':>6}  verdict")
        worst = 0.0
        misses = 0
        for key in sorted(measured):
            port, related, kind, transition = key
            clock, flat_value = measured[key]
            label = f"{port} {kind} {transition}"
            if key not in view:
                misses += 1
                failures.append(f"{corner}: {label} from {related} has no arc in the view")
                lines.append(f"  {label:<44} {clock:<10} {'-':>9} {flat_value:9.2f} {'-':>8} {'-':>6}  MISSING")
                continue
            value = view[key]
            if kind == "delay_max":
                value *= arguments.late_derate
            elif kind == "delay_min":
                value *= arguments.early_derate
            difference = value - flat_value
            limit = max(arguments.relative * abs(flat_value), arguments.absolute)
            good = abs(difference) <= limit
            worst = max(worst, abs(difference))
            if not good:
                misses += 1
                failures.append(f"{corner}: {label} differs by {difference:.2f} ps, over {limit:.2f}")
            lines.append(f"  {label:<44} {clock:<10} {value:9.2f} {flat_value:9.2f} {difference:8.2f} {limit:6.2f}  "
                         f"{'ok' if good else 'OUT'}")
        ports = {key[0] for key in measured}
        for key in sorted(view):
            if key[0] in ports and key not in measured:
                misses += 1
                failures.append(f"{corner}: {key[0]} {key[2]} {key[3]} from {key[1]} is in the view only")
                lines.append(f"  {key[0] + ' ' + key[2] + ' ' + key[3]:<44} {key[1]:<10} {view[key]:9.2f} "
                             f"{'-':>9} {'-':>8} {'-':>6}  VIEW ONLY")
        lines.append(f"  {len(measured)} arcs, {misses} out, largest difference {worst:.2f} ps\n")

    Path(arguments.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("  ") or "ok" not in line.split()[-1:]:
            print(line)
    if failures:
        for failure in failures[:20]:
            print(f"{CHECK}: {failure}")
        print(f"{CHECK}: FAIL {len(failures)} arcs out of tolerance or unread ({arguments.report})")
        return 1
    print(f"{CHECK}: PASS every arc within tolerance ({arguments.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
