#!/usr/bin/env python3
# =============================================================================
# view_pins.py : abstract pins against layout pins
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

CHECK = "view_pins"
TOLERANCE = 0.001


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "ANTENNA", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOIN")


def read_lef(text, macro):
    """{pin: [(layer, (x1, y1, x2, y2))]} of one macro."""
    pins = {}
    pin = None
    layer = None
    in_macro = False
    in_port = False
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if not in_macro:
            in_macro = words[:2] == ["MACRO", macro]
            continue
        if words[:2] == ["END", macro]:
            return pins
        if pin is None:
            if words[0] == "PIN":
                pin = words[1]
                pins.setdefault(pin, [])
            continue
        if in_port:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                try:
                    x1, y1, x2, y2 = (float(value) for value in values)
                except ValueError:
                    raise Unparsed(f"line {number}: {raw.strip()!r}")
                if layer is None:
                    raise Unparsed(f"line {number}: RECT before LAYER")
                pins[pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words == ["END"]:
                in_port = False
                layer = None
            elif words[0] != "CLASS":
                raise Unparsed(f"line {number}: {raw.strip()!r}")
        elif words[0] == "PORT":
            in_port = True
        elif words[:2] == ["END", pin]:
            pin = None
        elif not words[0].startswith(PIN_STATEMENTS):
            raise Unparsed(f"line {number}: {raw.strip()!r}")
    raise Unparsed(f"macro {macro} is missing or not closed")


def edit_lef(text, case):
    """Applies the case's moves and renames to a copy of the abstract."""
    for number, raw in enumerate(Path(case).read_text().splitlines(), 1):
        fields = raw.split()
        if not fields or raw.startswith("#"):
            continue
        start = text.find(f"\n  PIN {fields[1]}\n")
        if start < 0:
            raise Unparsed(f"{case}:{number}: no pin {fields[1]} in the abstract")
        end = text.index(f"\n  END {fields[1]}\n", start) + len(f"\n  END {fields[1]}\n")
        block = text[start:end]
        if fields[0] == "move" and len(fields) == 4:
            dx, dy = float(fields[2]), float(fields[3])
            block = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                           lambda m: "RECT  {:.4f} {:.4f} {:.4f} {:.4f}".format(
                               float(m.group(1)) + dx, float(m.group(2)) + dy,
                               float(m.group(3)) + dx, float(m.group(4)) + dy), block)
        elif fields[0] == "rename" and len(fields) == 3:
            block = block.replace(f"PIN {fields[1]}\n", f"PIN {fields[2]}\n").replace(
                f"END {fields[1]}\n", f"END {fields[2]}\n")
        else:
            raise Unparsed(f"{case}:{number}: {raw!r}")
        text = text[:start] + block + text[end:]
    return text


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def layer_map(technology):
    """{metal: ((layer, pin datatype), (layer, label datatype))} from the KLayout technology."""
    text = Path(technology).read_text()
    entries = dict(re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+/\d+)'", text))
    metals = {}
    for name, number in entries.items():
        if name.endswith(".PIN") and name[:-4] + ".LABEL" in entries:
            pin = tuple(int(value) for value in number.split("/"))
            label = tuple(int(value) for value in entries[name[:-4] + ".LABEL"].split("/"))
            metals[name[:-4]] = (pin, label)
    if not metals:
        raise Unparsed(f"{technology}: no pin layers in its layer map")
    return metals


def read_gds(path, cell_name, metals):
    """[(metal, box)] pin shapes and [(metal, text, x, y)] labels of the top cell, in um."""
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise Unparsed(f"{path}: no cell {cell_name}")
    shapes = []
    labels = []
    for metal, (pin, label) in metals.items():
        pin_index = layout.find_layer(*pin)
        if pin_index is not None:
            for shape in cell.shapes(pin_index).each():
                if shape.is_text():
                    continue
                if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                    raise Unparsed(f"{path}: pin shape on {metal} is no rectangle: {shape}")
                box = shape.bbox().to_dtype(layout.dbu)
                shapes.append((metal, (box.left, box.bottom, box.right, box.top)))
        label_index = layout.find_layer(*label)
        if label_index is not None:
            for shape in cell.shapes(label_index).each():
                if shape.is_text():
                    position = shape.text_dpos
                    labels.append((metal, shape.text_string, position.x, position.y))
    return shapes, labels


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--edit", help="case file of pins to move or rename in a copy of the abstract")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    lines = [f"Abstract {arguments.lef} against layout {arguments.gds}, cell {arguments.cell}"]
    try:
        for path in (arguments.lef, arguments.gds, arguments.technology):
            if not Path(path).is_file():
                raise Unparsed(f"{path} is missing")
        text = Path(arguments.lef).read_text()
        if arguments.edit:
            text = edit_lef(text, arguments.edit)
            lines.append(f"pins changed as {arguments.edit}")
        pins = read_lef(text, arguments.cell)
        metals = layer_map(arguments.technology)
        shapes, labels = read_gds(arguments.gds, arguments.cell, metals)
    except (Unparsed, OSError, RuntimeError) as error:
        print(f"{CHECK}: FAIL unreadable input: {error}")
        return 1

    # Every port shape of the abstract is a pin shape of the layout, and a
    # label of its own name sits on one of its shapes. Supply pins carry one
    # label per net, so their other shapes go unlabelled.
    by_metal = defaultdict(list)
    for metal, box in shapes:
        by_metal[metal].append(box)
    labelled = defaultdict(list)
    for metal, name, x, y in labels:
        labelled[name].append((metal, x, y))
    matched = set()
    for pin, ports in sorted(pins.items()):
        if not ports:
            failures.append(f"{pin}: no port shape in the abstract")
        for metal, box in ports:
            if metal not in metals:
                failures.append(f"{pin}: layer {metal} has no pin datatype")
                continue
            found = [index for index, other in enumerate(by_metal[metal]) if same(box, other)]
            if not found:
                failures.append(f"{pin}: {metal} {box} is no pin shape of the layout")
            matched.update((metal, index) for index in found)
        on_pin = [label for label in labelled.get(pin, [])
                  if any(metal == label[0] and inside(box, label[1], label[2]) for metal, box in ports)]
        if not on_pin:
            failures.append(f"{pin}: no layout label of this name on its shapes")

    # Every pin shape and label of the layout belongs to the abstract.
    for metal, boxes in sorted(by_metal.items()):
        for index, box in enumerate(boxes):
            if (metal, index) not in matched:
                failures.append(f"layout pin shape {metal} {box} is in no abstract pin")
    for name in sorted(labelled):
        if name not in pins:
            failures.append(f"layout label {name} names no abstract pin")

    lines.append(f"{len(pins)} abstract pins with {sum(len(ports) for ports in pins.values())} shapes, "
                 f"{len(shapes)} layout pin shapes, {len(labels)} labels")
    lines.extend(f"MISMATCH {failure}" for failure in failures)
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if failures:
        print(f"{CHECK}: FAIL {len(failures)} mismatches ({arguments.report})")
        return 1
    print(f"{CHECK}: PASS every pin agrees within {TOLERANCE * 1000:.0f} nm ({arguments.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
