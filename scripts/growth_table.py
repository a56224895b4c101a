#!/usr/bin/env python3
# =============================================================================
# growth_table.py : cells and area added from synthesis to layout
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# -----------------------------------------------------------------------------
# Kinds of cells
# -----------------------------------------------------------------------------
# A cell that the layout added is known by its name, which each step of the
# flow gives, or by its master. One that fits no rule stops the table.
NAME_KINDS = [
    (r"^clkbuf_", "clock tree"),
    (r"^(clk_fast|clk_slow)_flop_buffer\d+$", "clock tree"),
    (r"^pt_clk_port_buffer\d+$", "clock tree"),
    (r"^test_clock_\w+$", "clock tree"),
    (r"^sram_clock_\w+$", "clock tree"),
    (r"^clock_out_(leaf|feed)$", "clock tree"),
    (r"^hold\d+$", "hold buffers and delay cells"),
    (r"^eco_hold_\d+$", "hold buffers and delay cells"),
    (r"^(rebuffer|split)\d+$", "setup repair buffers"),
    (r"^remap\d+$", "setup repair, rebuilt logic"),
    (r"^(load_slew|max_length|max_cap|fanout|wire)\d+$", "electrical repair buffers"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^input_scan_in_\d+$", "port buffers"),
    (r"^scan_lockup", "scan lockup latches"),
    (r"^(scan_en_buffer_|scan_en_split_buffer_|test_mode_buffer_|test_mode_n_buffer_)", "scan and test trees"),
]
TIE_MASTERS = r"^TIE(HI|LO)x"
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP")
PHYSICAL_NAMES = r"^(FILLER_|TAP_|PHY_EDGE_|DECAP_)"
KIND_ORDER = [
    "scan twins",
    "scan lockup latches",
    "scan and test trees",
    "clock tree",
    "hold buffers and delay cells",
    "setup repair buffers",
    "setup repair, rebuilt logic",
    "resized by repair",
    "removed by repair",
    "electrical repair buffers",
    "port buffers",
    "tie cells",
]

# Classes of path that a hold cell serves, by its mode and its ends
RESET_TEST_PORTS = r"^(core_rst_n|aresetn|pt_rst_n|adc_rst_n\w*|test_mode|scan_en)$"
SCAN_PORTS = r"^scan_(in|out)\[\d+\]$"
LOOSE_SLACK = 40.0
PASS_THROUGH = r"^(pt_in_\w+|pt_out_\w+)(\[\d+\])?$|^u_pt_pipe"


class Miss(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not Path(path).exists():
            raise Miss(f"LEF {path} is missing")
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": "", "area": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;").strip()
            elif name and words[0] == "SIZE":
                macros[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_instances(path):
    if not Path(path).exists():
        raise Miss(f"netlist {path} is missing")
    instances = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    modules = 0
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", Path(path).read_text(errors="replace"), re.M):
        master, name = match.groups()
        if master == "module":
            modules += 1
            continue
        if master in keywords:
            continue
        instances[name.lstrip("\\")] = master
    if modules != 1:
        raise Miss(f"{path}: {modules} modules, expected one flat module")
    if not instances:
        raise Miss(f"{path}: no instances")
    return instances


def twin_of(master):
    # DFFHQNx1 becomes SDFHx1 of the same threshold, the scan swap's rule.
    match = re.match(r"^DFFHQN(x\d+)_(ASAP7_75t_\w+)$", master)
    if match:
        return f"SDFH{match.group(1)}_{match.group(2)}"
    return None


def area_of(macros, master):
    if master not in macros or macros[master]["area"] is None:
        raise Miss(f"no LEF size for {master}")
    return macros[master]["area"]


def is_physical(macros, name, master):
    return re.match(PHYSICAL_NAMES, name) or macros.get(master, {}).get("class", "") in PHYSICAL_CLASSES


def new_kind(name, master):
    if re.match(TIE_MASTERS, master):
        return "tie cells"
    for pattern, kind in NAME_KINDS:
        if re.match(pattern, name):
            return kind
    return None


# -----------------------------------------------------------------------------
# Growth by kind
# -----------------------------------------------------------------------------
def growth(synth, final, macros, blocks):
    rows = defaultdict(lambda: [0, 0.0])
    unknown = []
    synth_area = 0.0
    final_area = 0.0
    for name, master in synth.items():
        if master in blocks:
            continue
        synth_area += area_of(macros, master)
    for name, master in final.items():
        if master in blocks or is_physical(macros, name, master):
            continue
        area = area_of(macros, master)
        final_area += area
        if name not in synth:
            kind = new_kind(name, master)
            if kind is None:
                unknown.append(f"{name} ({master})")
                continue
            rows[kind][0] += 1
            rows[kind][1] += area
            continue
        before = synth[name]
        if before == master:
            continue
        twin = twin_of(before)
        if twin:
            rows["scan twins"][0] += 1
            rows["scan twins"][1] += area_of(macros, twin) - area_of(macros, before)
            before = twin
        if before != master:
            rows["resized by repair"][0] += 1
            rows["resized by repair"][1] += area - area_of(macros, before)
    for name, master in synth.items():
        if master in blocks or name in final:
            continue
        rows["removed by repair"][0] -= 1
        rows["removed by repair"][1] -= area_of(macros, master)
    if unknown:
        raise Miss(f"{len(unknown)} added cells fit no kind, first {', '.join(unknown[:5])}")
    return rows, synth_area, final_area


# -----------------------------------------------------------------------------
# Hold cells by path class and clock branches
# -----------------------------------------------------------------------------
def read_hold(paths):
    records = {}
    for entry in paths:
        scene, _, path = entry.partition("=")
        mode = scene.split(":")[0]
        if not Path(path).exists():
            raise Miss(f"hold record {path} is missing")
        lines = Path(path).read_text().splitlines()
        header = lines[0].split("\t")
        if header[:3] != ["cell", "master", "slack"]:
            raise Miss(f"{path}: unreadable header")
        for line in lines[1:]:
            fields = dict(zip(header, line.split("\t")))
            if len(fields) != len(header):
                raise Miss(f"{path}: unparsed line {line}")
            fields["mode"] = mode
            if fields["slack"] == "-":
                continue
            fields["slack"] = float(fields["slack"])
            kept = records.get(fields["cell"])
            if kept is None or fields["slack"] < kept["slack"]:
                records[fields["cell"]] = fields
    return records


def end_name(pin):
    return pin.split("/")[0] if "/" in pin else pin


def path_class(record, level):
    start, end = record["start"], record["end"]
    start_port = record["start_kind"] == "port"
    end_port = record["end_kind"] == "port"
    pins = [end_name(start).replace("\\", ""), end_name(end).replace("\\", "")]
    if any(re.match(RESET_TEST_PORTS, pin) for pin in pins) or "rst_sync" in start:
        return "reset and test controls"
    if any(re.match(PASS_THROUGH, pin) for pin in pins):
        return "pass-through"
    if record["start_kind"] == "partition" or record["end_kind"] == "partition":
        return "partition boundary"
    if any(re.match(SCAN_PORTS, pin) for pin in pins):
        return "scan ports"
    if start_port or end_port:
        return "partition boundary" if level == "aln_band" else "top ports"
    if end.endswith("/SI") or "scan_lockup" in end:
        return "scan shift hop"
    if record["mode"] == "scan_capture":
        return "scan capture"
    return "functional within the level"


def branch_relation(record):
    kinds = {record["start_kind"], record["end_kind"]}
    if "port" in kinds:
        return "port"
    if "partition" in kinds:
        return "top against partition"
    if record["start_leaf"] == record["end_leaf"]:
        return "same leaf"
    if record["start_gate"] == record["end_gate"]:
        return "same gate"
    return "different gates"


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="MODE:CORNER=PATH")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef)
        synth = read_instances(arguments.synth)
        final = read_instances(arguments.final)
        rows, synth_area, final_area = growth(synth, final, macros, set(arguments.block))
        lines = [f"Growth of {arguments.level} from synthesis to layout",
                 f"synthesis {arguments.synth}, layout {arguments.final}", ""]
        lines.append(f"{'Kind':<34} {'Cells':>8} {'Area (um2)':>12} {'Share':>8}")
        total_cells = 0
        total_area = 0.0
        for kind in KIND_ORDER:
            cells, area = rows.get(kind, [0, 0.0])
            total_cells += cells
            total_area += area
            lines.append(f"{kind:<34} {cells:>8,} {area:>12.1f} {100 * area / synth_area:>7.1f}%")
        lines.append(f"{'total':<34} {total_cells:>8,} {total_area:>12.1f} {100 * total_area / synth_area:>7.1f}%")
        lines.append("")
        lines.append(f"synthesis cell area {synth_area:.1f} um2, layout cell area {final_area:.1f} um2")
        if abs(synth_area + total_area - final_area) > 0.05:
            raise Miss(f"kinds add to {synth_area + total_area:.1f} um2, the layout holds {final_area:.1f} um2")

        if arguments.hold:
            records = read_hold(arguments.hold)
            hold_cells = [name for name in final if re.match(r"^hold\d+$", name)]
            missing = [name for name in hold_cells if name not in records]
            if missing:
                raise Miss(f"{len(missing)} hold cells have no timed path in any mode, first {', '.join(missing[:5])}")
            table = defaultdict(Counter)
            areas = Counter()
            loose = Counter()
            relations = set()
            for name in hold_cells:
                record = records[name]
                key = path_class(record, arguments.level)
                relation = branch_relation(record)
                relations.add(relation)
                table[key][relation] += 1
                areas[key] += area_of(macros, final[name])
                if record["slack"] > LOOSE_SLACK:
                    loose[key] += 1
            columns = [column for column in ["same leaf", "same gate", "different gates", "top against partition", "port"]
                       if column in relations]
            lines.append("")
            lines.append(f"Hold cells by class of path and clock branches at its ends ({len(hold_cells):,} cells)")
            lines.append("")
            lines.append(f"{'Class':<30}" + "".join(f"{column:>24}" for column in columns) + f"{'Cells':>8}{'Area':>9}{'Loose':>8}")
            for key in sorted(table, key=lambda item: -sum(table[item].values())):
                lines.append(f"{key:<30}" + "".join(f"{table[key][column]:>24,}" for column in columns)
                             + f"{sum(table[key].values()):>8,}{areas[key]:>9.1f}{loose[key]:>8,}")
            lines.append("")
            lines.append(f"Loose: the worst hold path through the cell keeps more than {LOOSE_SLACK:.0f} ps in every mode and corner read.")
            pairs = Counter((records[name]["start_clock"], records[name]["end_clock"]) for name in hold_cells)
            lines.append("")
            lines.append("Clocks at the ends of the worst path, most cells first:")
            for (start, end), count in pairs.most_common(8):
                lines.append(f"  {start} to {end}: {count:,}")
            modes = Counter(records[name]["mode"] for name in hold_cells)
            lines.append("")
            lines.append("mode of the worst path: " + ", ".join(f"{mode} {count:,}" for mode, count in sorted(modes.items())))
    except Miss as error:
        print(f"growth_table: FAIL {arguments.level}: {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"growth_table: FAIL {arguments.level}: unreadable input: {error}")
        return 1

    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"growth_table: PASS {arguments.level} ({arguments.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
