#!/usr/bin/env python3
# =============================================================================
# reset_x.py : four-state run of the top through reset
# =============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH = "reset_x_tb"


class Miss(Exception):
    pass


# -----------------------------------------------------------------------------
# Removed reset
# -----------------------------------------------------------------------------
# The case names one source file and one line of its reset branch. The copy
# lacks that line, so the register keeps no reset value.
def remove_reset(case, work):
    lines = [line for line in Path(case).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(lines) != 2:
        raise Miss(f"{case}: expected a source file and a line to remove")
    source, removed = lines[0].strip(), lines[1]
    text = Path(source).read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(text) if line.rstrip("\n") == removed]
    if len(matches) != 1:
        raise Miss(f"{case}: the line occurs {len(matches)} times in {source}, expected once")
    del text[matches[0]]
    copy = work / Path(source).name
    copy.write_text("".join(text))
    return source, str(copy)


# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------
# The kit models its cells in RVT alone. The LVT and SLVT cells behave alike,
# so copies take their names, without the primitives that the RVT files
# already define.
def threshold_copies(models, work):
    copies = []
    for suffix in ("L", "SL"):
        text = []
        for model in models:
            body = Path(model).read_text(errors="replace")
            body = re.sub(r"^primitive\b.*?^endprimitive\b", "", body, flags=re.M | re.S)
            body = re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", body, flags=re.M)
            text.append(body)
        copy = work / f"cells_{suffix}.v"
        copy.write_text("\n".join(text))
        copies.append(str(copy))
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--remove-reset", default="")
    parser.add_argument("--kit-models", nargs="*", default=[], help="RVT cell models, copied for LVT and SLVT")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--label", required=True, help="what runs, such as rtl or netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / "simulation.log"
    log.unlink(missing_ok=True)
    try:
        files = list(arguments.source)
        for path in files:
            if not Path(path).exists():
                raise Miss(f"source {path} is missing")
        if arguments.kit_models:
            files = list(arguments.kit_models) + threshold_copies(arguments.kit_models, work) + files
        note = ""
        if arguments.remove_reset:
            original, copy = remove_reset(arguments.remove_reset, work)
            if original not in files:
                raise Miss(f"{original} is not among the sources")
            files[files.index(original)] = copy
            note = f", with a reset removed from {original}"
        (work / "files.f").write_text("\n".join(files + [arguments.bench]) + "\n")
        command = arguments.simulator.format(files=work / "files.f", top=BENCH)
        with open(log, "w") as stream:
            ran = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT,
                                 timeout=arguments.timeout)
        verdicts = [line for line in log.read_text(errors="replace").splitlines()
                    if line.startswith(("RESET-X PASS", "RESET-X FAIL"))]
        if not verdicts:
            raise Miss(f"the simulation ended (exit {ran.returncode}) without a verdict, see {log}")
        verdict = verdicts[-1]
        if ran.returncode != 0 or not verdict.startswith("RESET-X PASS"):
            raise Miss(f"{verdict[len('RESET-X FAIL '):]}{note} (see {log})")
    except subprocess.TimeoutExpired:
        print(f"reset_x: FAIL {arguments.label}: timed out after {arguments.timeout} s")
        return 1
    except (Miss, OSError) as error:
        print(f"reset_x: FAIL {arguments.label}: {error}")
        return 1
    print(f"reset_x: PASS {arguments.label}: {verdict[len('RESET-X PASS '):]}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
