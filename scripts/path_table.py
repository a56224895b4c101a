#!/usr/bin/env python3
# =============================================================================
# path_table.py : path classes with their places on the layout
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N", "S", "FN", "FS"}


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    size = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    places = {}

    # Components
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            name = match.group(1).replace("\\", "")
            places[name] = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))

    # Ports
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) \+ NET.*?;\s*$", section, re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(0))
        if place:
            name = match.group(1).replace("\\", "")
            places["port:" + name] = (int(place.group(1)) / units, int(place.group(2)) / units, "N")
    return size, places


def locate(pin, top, band):
    _, top_places = top
    band_size, band_places = band
    if "/" not in pin:
        return top_places.get("port:" + pin)
    instance, rest = pin.split("/", 1)
    if instance.startswith("u_band_") and "/" in rest:
        origin = top_places.get(instance)
        local = band_places.get(rest.rsplit("/", 1)[0])
        if origin is None or local is None:
            return None
        x0, y0, orientation = origin
        width, height = band_size
        x, y, _ = local
        if orientation in ("S", "FN"):
            x = width - x
        if orientation in ("S", "FS"):
            y = height - y
        return (x0 + x, y0 + y, orientation)
    if instance.startswith("u_band_"):
        return top_places.get(instance)
    return top_places.get(instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of MODE_CORNER.rpt files")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--band-def", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = read_def(arguments.top_def)
    band = read_def(arguments.band_def)
    reports = sorted(Path(arguments.reports).glob("*.rpt"))
    if not reports:
        print(f"path_table: FAIL no reports in {arguments.reports}")
        return 1

    lines = []
    for report in reports:
        scene = report.stem
        for line in report.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("|")
            kind = fields[0]
            if kind == "class" and len(fields) == 6:
                _, name, side, slack, start, end = fields
                places = []
                for pin in (start, end):
                    where = locate(pin, top, band)
                    places.append("--" if where is None else f"({where[0]:.1f}, {where[1]:.1f})")
                lines.append(f"{scene}|{name}|{side}|{float(slack):.1f}|{start}|{places[0]}|{end}|{places[1]}")
            elif kind == "sram" and len(fields) == 4:
                lines.append(f"{scene}|{fields[1]}|no derate {float(fields[2]):.1f}|with check derate {float(fields[3]):.1f}")
            elif kind == "gating" and len(fields) == 5:
                slack = fields[3]
                shown = slack if slack == "held shut" else f"{float(slack):.1f}"
                lines.append(f"{scene}|gating {fields[1]}|{fields[2]}|{shown}|{fields[4]}")
            else:
                print(f"path_table: FAIL unparsed line in {report}: {line}")
                return 1

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"path_table: PASS {len(lines)} rows from {len(reports)} scenes ({arguments.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
