#!/usr/bin/env python3
# =============================================================================
# floorplan_targets.py : SLVT share, utilization and channels from DEF
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 32.0
UTILIZATION_TARGET = {"aln_band": 58.0, "langur_aln": 52.0}
UTILIZATION_BAND = 0.5
CHANNEL_LIMIT = 12.0
PARTITION = "aln_band"

# Physical-only cells hold no logic, so they count neither as cells nor as
# cell area. Fillers and decaps would otherwise fill the core to 100%.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


class Miss(Exception):
    pass


def read_lefs(paths):
    macros = {}
    site = None
    site_height = None
    for path in paths:
        if not Path(path).exists():
            raise Miss(f"LEF {path} is missing")
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                name = None
                site = words[1]
            elif words[0] == "SIZE" and name is None and site:
                site_height = float(words[3])
                site = None
            elif words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if site_height is None:
        raise Miss("no LEF gives a SITE size")
    return macros, site_height


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not (design and units and die and section):
        raise Miss(f"{path}: no DESIGN, UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, across, up, step_x, step_y))
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components.append((words[1], words[2], location))
    declared = int(section.group(1))
    if declared != len(components):
        raise Miss(f"{path}: COMPONENTS declares {declared} but holds {len(components)}")
    die_box = tuple(int(value) / scale for value in die.groups())
    return design.group(1), scale, die_box, rows, components


def core_box(rows, scale, site_height):
    if not rows:
        return None
    boxes = []
    for x, y, across, up, step_x, step_y in rows:
        width = across * step_x if across > 1 else step_x
        height = up * step_y / scale if up > 1 else site_height
        boxes.append((x / scale, y / scale, (x + width) / scale, y / scale + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def measure(level, path, macros, site_height, lines):
    design, scale, die, rows, components = read_def(path)
    if design != level:
        raise Miss(f"{path} holds design {design}, expected {level}")
    core = core_box(rows, scale, site_height)
    if core is None:
        raise Miss(f"{path}: no rows, so no core area")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cells = slvt = 0
    cell_area = sram_area = 0.0
    partitions = []
    missing = set()
    for name, master, location in components:
        view = macros.get(master)
        if view is None or view["size"] is None:
            missing.add(master)
            continue
        width, height = view["size"]
        if view["class"].startswith(PHYSICAL_CLASSES):
            continue
        if view["class"].startswith("BLOCK"):
            if master == PARTITION:
                if location is None:
                    raise Miss(f"{path}: partition {name} is not placed")
                partitions.append((name, location, width, height))
            else:
                sram_area += width * height
            continue
        cells += 1
        cell_area += width * height
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    if missing:
        raise Miss(f"{path}: no LEF view of {', '.join(sorted(missing))}")
    if cells == 0:
        raise Miss(f"{path}: no standard cells")

    misses = []
    share = 100.0 * slvt / cells
    lines.append(f"{level:<11} standard cells {cells}, SLVT {slvt}")
    verdict = "ok" if share <= SLVT_LIMIT else "MISS"
    lines.append(f"{level:<11} {'SLVT share':<32} {share:8.1f} %   at most {SLVT_LIMIT:.0f} %   {verdict}")
    if verdict != "ok":
        misses.append(f"{level} SLVT {share:.1f}%")

    # Top utilization counts the top's own cells and SRAMs over the core
    # less the partitions' footprints.
    if partitions:
        footprint = sum(width * height for _, _, width, height in partitions)
        if footprint >= core_area:
            raise Miss(f"{path}: the partitions cover more than the core")
        utilization = 100.0 * (cell_area + sram_area) / (core_area - footprint)
    else:
        utilization = 100.0 * (cell_area + sram_area) / core_area
    target = UTILIZATION_TARGET[level]
    # The figure is rounded to the report's tenth before it is judged.
    shown = round(utilization, 1)
    verdict = "ok" if abs(shown - target) <= UTILIZATION_BAND else "MISS"
    lines.append(f"{level:<11} {'utilization':<32} {utilization:8.1f} %   {target - UTILIZATION_BAND:.1f} to "
                 f"{target + UTILIZATION_BAND:.1f} %   {verdict}")
    if verdict != "ok":
        misses.append(f"{level} utilization {utilization:.1f}%")

    # Channels between the stacked partitions and from the stack to the die's
    # west, east and north edges. The south strip holds the top's own logic.
    if level == "langur_aln":
        if len(partitions) != 4:
            raise Miss(f"{path}: {len(partitions)} partitions placed, expected 4")
        stack = sorted(partitions, key=lambda item: item[1][1])
        widths = []
        for (low, (_, low_y, _), _, low_height), (high, (_, high_y, _), _, _) in zip(stack, stack[1:]):
            widths.append((f"{low} to {high}", high_y - (low_y + low_height)))
        top_name, (_, top_y, _), _, top_height = stack[-1]
        widths.append((f"{top_name} to north edge", die[3] - (top_y + top_height)))
        for name, (x, _, _), width, _ in stack:
            widths.append((f"{name} to west edge", x - die[0]))
            widths.append((f"{name} to east edge", die[2] - (x + width)))
        for label, width in widths:
            verdict = "ok" if 0.0 <= width <= CHANNEL_LIMIT else "MISS"
            lines.append(f"{level:<11} channel {label:<24} {width:8.3f} um  at most {CHANNEL_LIMIT:.0f} um  {verdict}")
            if verdict != "ok":
                misses.append(f"channel {label} {width:.2f} um")
        strip = stack[0][1][1] - die[1]
        lines.append(f"{level:<11} {'south strip':<32} {strip:8.3f} um")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=PATH")
    parser.add_argument("--lef", dest="lefs", action="append", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    misses = []
    try:
        macros, site_height = read_lefs(arguments.lefs)
        for item in arguments.defs:
            level, _, path = item.partition("=")
            if level not in UTILIZATION_TARGET:
                raise Miss(f"unknown level {level}")
            if not Path(path).exists():
                raise Miss(f"{level} layout {path} is missing")
            lines.append(f"{level:<11} layout {path}")
            misses += measure(level, path, macros, site_height, lines)
    except Miss as error:
        print(f"floorplan_targets: FAIL {error}")
        return 1
    except (OSError, ValueError, IndexError) as error:
        print(f"floorplan_targets: FAIL unreadable input: {error}")
        return 1

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    if misses:
        print(f"floorplan_targets: FAIL {len(misses)} misses: {'; '.join(misses)} ({arguments.report})")
        return 1
    print(f"floorplan_targets: PASS SLVT, utilization and channels ({arguments.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
