#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py : list of the hand-off files with their hashes
# =============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

KINDS = [
    (r"^{level}\.gds$", "layout", ""),
    (r"^{level}\.lef$", "abstract", ""),
    (r"^{level}_(SS|TT|FF)\.lib$", "timing view", "corner"),
    (r"^{level}\.v$", "netlist", ""),
    (r"^{level}_phys\.v$", "physical netlist", ""),
    (r"^{level}_(SS|TT|FF)\.spef$", "parasitics", "corner"),
    (r"^{level}_(full_rate|reduced_rate|scan_shift|scan_capture)\.sdc$", "constraints", "mode"),
    (r"^{level}_pins\.txt$", "pin order", ""),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--routed", nargs="+", required=True, metavar="LEVEL=DATABASE")
    parser.add_argument("--readback", nargs="*", default=[], help="read-back tables of the constraints")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    root = Path(arguments.root)
    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    lines = [
        "# Langur-ALN hand-off views",
        "",
        f"commit  {commit}",
    ]
    if changed:
        lines.append(f"note    the tree was dirty: {len(changed)} files differ from the commit or are untracked")
        lines += [f"        {line.strip()}" for line in changed]
    for item in arguments.routed:
        level, database = item.split("=", 1)
        stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(Path(database).stat().st_mtime))
        lines.append(f"routed  {level:<11} {database}, written {stamp} UTC, sha256 {digest(Path(database))}")

    # Files
    rows = []
    unknown = []
    for level in arguments.levels:
        folder = root / level
        for path in sorted(folder.iterdir()):
            kind, label = classify(level, path.name)
            if kind is None:
                unknown.append(f"unexpected {path}")
                continue
            rows.append((level, path.relative_to(root), kind, label, path.stat().st_size, digest(path)))
        for name in expected(level):
            if not (folder / name).exists():
                unknown.append(f"missing {folder / name}")

    lines += ["", "# Files", f"{'level':<11} {'file':<40} {'kind':<17} {'corner/mode':<13} {'bytes':>11}  sha256"]
    for level, name, kind, label, size, sha in rows:
        lines.append(f"{level:<11} {str(name):<40} {kind:<17} {label or '-':<13} {size:>11}  {sha}")

    # Notes
    lines += [
        "",
        "# Notes",
        "- The GDS holds the partitions merged in. The SRAMs ship no layout and stay empty cells,",
        "  to be replaced by the memory compiler's own.",
        "- The partition's LEF and Liberty are the views that the top was built and signed off with.",
        "- Each Liberty is written in a session with that corner's Liberty alone, from the full-rate",
        "  constraints without a port driver. The top's reads the partition's and the SRAMs' views",
        "  of the same corner. The SRAMs have a typical view only. The timing model leaves out path",
        "  exceptions with -through or -to, so it may be tighter than the layout.",
        "- The top's Liberty is the full-rate mode's. Its arcs count from clk_fast, and clk_slow",
        "  reaches only the clock mux's own flops. Scan shift is not modelled.",
        "- ASAP7 gives one set of extraction rules with a single process corner, so the three",
        "  SPEF files of a level hold the same extraction, as the layout flow's own. The corner",
        "  in their names says which Liberty they go with, not a different RC corner. The",
        "  extraction carries no via resistance, as the kit's LEF gives none; the sign-off",
        "  command's own extraction adds it, so its slack figures differ by a few ps.",
        "- The constraints are standalone. A port delay counts from its clock's arrival at a named",
        "  reference register. The project's constraints pick the register nearest the clock's mean",
        "  insertion delay at each corner alone; each file names one register for SS and FF, the",
        "  one nearest those picks, and its header gives how far apart they are.",
        "- The scan_capture constraints are the capture view, not a sign-off mode: every domain on",
        "  scan_clk with scan_en low, for the hold of capture across the domains. The tester drives",
        "  the functional inputs half a scan period after each capture edge and strobes the",
        "  functional outputs 2000 ps before it, so those ports take neither setup nor hold from",
        "  their own edge. Chip integration times capture with them and its own tester model.",
    ]
    for table in arguments.readback:
        text = Path(table).read_text() if Path(table).exists() else ""
        if not text or "MISMATCH" in text or "MISSING" in text or "FAULT" in text:
            verdict = "NOT confirmed"
        elif " register " in text:
            verdict = "the project's figures, some apart by the reference register's distance"
        else:
            verdict = "the project's figures within 0.1 ps"
        lines.append(f"- Constraints read back ({table}): {verdict}.")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unknown:
        print("handoff_manifest: " + "\n  ".join(["files out of place:"] + unknown))
        return 1
    return 0


def expected(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_phys.v", f"{level}_pins.txt"]
    for corner in ("SS", "TT", "FF"):
        names += [f"{level}_{corner}.lib", f"{level}_{corner}.spef"]
    for mode in ("full_rate", "reduced_rate", "scan_shift", "scan_capture"):
        names.append(f"{level}_{mode}.sdc")
    return names


def classify(level, name):
    for pattern, kind, axis in KINDS:
        found = re.match(pattern.format(level=level), name)
        if found:
            return kind, found.group(1) if axis else ""
    return None, ""


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


if __name__ == "__main__":
    sys.exit(main())
