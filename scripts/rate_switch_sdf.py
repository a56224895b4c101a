#!/usr/bin/env python3
# =============================================================================
# rate_switch_sdf.py : rate switch run on the routed netlist with delays
# =============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = "langur_tb"
PHYSICAL = re.compile(r"^\s*(DECAP|FILLER|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
FIGURE = re.compile(r"^FIGURE switch (\S+) from (\S) to (\S) mux_high_ns (\S+) mux_low_ns (\S+) "
                    r"out_high_ns (\S+) out_low_ns (\S+) resume_cycles (-?\d+) overflow (\S+) core_reset (\S+) "
                    r"handover_mux_ns (\S+) handover_out_ns (\S+)$")


class Miss(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------
# The kit's models carry a precision of 10 ps, which would round every
# annotated delay to that step. The copies take 1 fs, so that the SDF's
# delays act as written: rounded to 1 ps, the thirty stages from clk_fast to
# clk_core_out moved its pulses by up to 2 ps either way. The LVT and SLVT
# copies take their names, without the primitives that the RVT files define.
def cell_models(models, work):
    copies = []
    for suffix in ("R", "L", "SL"):
        text = []
        for model in models:
            body = Path(model).read_text(errors="replace")
            body = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ns/1fs", body)
            if suffix != "R":
                body = re.sub(r"^primitive\b.*?^endprimitive\b", "", body, flags=re.M | re.S)
                body = re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", body, flags=re.M)
            text.append(body)
        copy = work / f"cells_{suffix}.v"
        copy.write_text("\n".join(text))
        copies.append(str(copy))
    return copies


# Fill, decap and tap cells have no pins, so the copies leave them out.
def netlist_copy(netlist, work):
    source = Path(netlist)
    if not source.exists():
        raise Miss(f"netlist {netlist} is missing")
    kept = []
    removed = 0
    for line in source.read_text().splitlines(keepends=True):
        if PHYSICAL.match(line):
            removed += 1
        else:
            kept.append(line)
    copy = work / source.parent.name / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(kept))
    return str(copy), removed


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
def figures(log):
    rows = []
    for line in log.splitlines():
        found = FIGURE.match(line.strip())
        if found:
            rows.append(found.groups())
    return rows


def table(rows, corner):
    header = ("Switch", "Rate", "Mux high", "Mux low", "Out high", "Out low", "Resume", "Overflow", "Reset",
              "Hand mux", "Hand out")
    lines = [f"Corner {corner}, pulses in ns, resume in core cycles"]
    lines.append("  ".join(f"{name:>8}" for name in header))
    for switch, source, target, mux_high, mux_low, out_high, out_low, resume, overflow, reset, \
            handover_mux, handover_out in rows:
        rate = f"{source}->{target}"
        resume = "-" if switch == "start" else resume
        values = (switch, rate, mux_high, mux_low, out_high, out_low, resume, overflow, reset,
                  handover_mux, handover_out)
        lines.append("  ".join(f"{value:>8}" for value in values))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--band-netlist", required=True)
    parser.add_argument("--sdf", default="", help="delays of the whole hierarchy; none runs at zero delay")
    parser.add_argument("--extra-sdf", nargs="*", default=[], help="delays that override some of --sdf")
    parser.add_argument("--pick", default="max", help="min or max value of each SDF triple")
    parser.add_argument("--kit-models", nargs="+", required=True, help="RVT cell models")
    parser.add_argument("--sources", nargs="+", required=True, help="SRAM models, packages and the bench")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top}, {delays} and {plusargs}")
    parser.add_argument("--delays", required=True, help="simulator options of one SDF, with {pick} and {sdf}")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=10800)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / "simulation.log"
    log.unlink(missing_ok=True)
    record = work / "figures.txt"
    record.unlink(missing_ok=True)
    label = arguments.corner
    try:
        for path in arguments.sources + arguments.kit_models:
            if not Path(path).exists():
                raise Miss(f"source {path} is missing")
        files = cell_models(arguments.kit_models, work)
        removed = 0
        for netlist in (arguments.band_netlist, arguments.top_netlist):
            copy, count = netlist_copy(netlist, work)
            files.append(copy)
            removed += count
        files += arguments.sources
        (work / "files.f").write_text("\n".join(files) + "\n")
        delay_files = [arguments.sdf, *arguments.extra_sdf] if arguments.sdf else []
        for path in delay_files:
            if not Path(path).exists():
                raise Miss(f"SDF {path} is missing")
        delays = " ".join(arguments.delays.format(pick=arguments.pick, sdf=path) for path in delay_files)
        command = arguments.simulator.format(files=work / "files.f", top=BENCH, delays=delays,
                                             plusargs=arguments.plusargs)
        print(f"rate_switch_sdf: {label}: {removed} fill, decap and tap cells left out of the netlists")
        print(f"rate_switch_sdf: {label}: {command}")
        started = time.monotonic()
        with open(log, "w") as stream:
            ran = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT,
                                 timeout=arguments.timeout)
        seconds = time.monotonic() - started
        text = log.read_text(errors="replace")
        rows = figures(text)
        summary = table(rows, arguments.corner)
        bench = [line for line in text.splitlines() if line.strip() in ("BENCH PASS", "BENCH FAIL")]
        verdict = [line for line in text.splitlines() if line.startswith("RATE-SWITCH PASS")
                   or line.startswith("RATE-SWITCH FAIL")]
        misses = [line for line in text.splitlines() if line.startswith(("RATE-SWITCH MISS", "BENCH FAIL:"))]
        notes = [line for line in text.splitlines() if line.startswith("RATE-SWITCH NOTE")]
        pulses = [line for line in text.splitlines() if line.startswith("PULSES ")]
        record.write_text("\n".join([summary, *pulses, *misses[:40], *notes, *verdict[-1:], *bench[-1:],
                                     f"simulation: exit {ran.returncode}, {seconds:.0f} s", ""]))
        print(summary)
        for line in pulses + misses[:20] + notes:
            print(line)
        print(f"rate_switch_sdf: {label}: simulation exit {ran.returncode} after {seconds:.0f} s, see {log}")
        if not verdict:
            raise Miss(f"the simulation ended (exit {ran.returncode}) without the monitor's verdict")
        if not bench:
            raise Miss(f"the simulation ended (exit {ran.returncode}) without the bench's verdict")
        if not rows:
            raise Miss("the monitor printed no figures")
        if len(pulses) != 8:
            raise Miss(f"the pulse reports gave {len(pulses)} lines, not 8 (two clocks and two register "
                       f"clock pins at two rates)")
        if ran.returncode != 0 or not verdict[-1].startswith("RATE-SWITCH PASS") \
                or not bench or bench[-1] != "BENCH PASS":
            raise Miss(f"{verdict[-1]}; {bench[-1] if bench else 'no bench verdict'}")
    except subprocess.TimeoutExpired:
        print(f"rate_switch_sdf: FAIL {label}: timed out after {arguments.timeout} s")
        return 1
    except (Miss, OSError) as error:
        print(f"rate_switch_sdf: FAIL {label}: {error}")
        return 1
    print(f"rate_switch_sdf: PASS {label}: {verdict[-1][len('RATE-SWITCH PASS '):]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
