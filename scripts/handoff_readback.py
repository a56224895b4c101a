#!/usr/bin/env python3
# =============================================================================
# handoff_readback.py : standalone constraints against the project's own
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHECKS = ("setup", "hold")
KINDS = ("project", "standalone", "aligned")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lefs", default="")
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES",
                        help="macro Liberty of a corner, such as SS='a.lib b.lib'")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--project", required=True, help="project constraints, {mode} standing for the mode")
    parser.add_argument("--standalone", required=True, help="standalone constraints, {mode} standing for the mode")
    parser.add_argument("--extra-standalone", default="", help="read after each standalone file")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    libraries = dict(item.split("=", 1) for item in arguments.libs)

    # Sessions
    # One corner a session, as sign-off times. The project's constraints pick
    # a reference register at each corner, the standalone file one for all,
    # so it is also read with the project's pick of that corner in place of
    # its own: that reading must give the project's figures, and the file as
    # it stands may differ only by its register's stated distance.
    sessions = []
    distances = {}
    for mode in arguments.modes:
        standalone = Path(arguments.standalone.format(mode=mode))
        references = reference_registers(standalone)
        for corner in arguments.corners:
            aligned = out / f"{arguments.level}_{mode}_{corner}_aligned.sdc"
            text = standalone.read_text()
            for clock, (pin, picks) in references.items():
                text = text.replace("{" + pin + "}", "{" + picks[corner][0] + "}")
                distances[(mode, corner, clock)] = picks[corner][1]
            aligned.write_text(text)
            files = {
                "project": arguments.project.format(mode=mode),
                "standalone": str(standalone),
                "aligned": str(aligned),
            }
            for kind in KINDS:
                sdc = files[kind]
                if kind != "project" and arguments.extra_standalone:
                    sdc += " " + arguments.extra_standalone
                environment = dict(os.environ)
                environment.update(
                    KIND="project" if kind == "project" else "standalone",
                    SDC=sdc,
                    CORNERS=corner,
                    DEF=arguments.def_file,
                    SPEF=arguments.spef,
                    EXTRA_LEFS=arguments.lefs,
                    OUT=str(out / f"{arguments.level}_{mode}_{corner}_{kind}.txt"),
                )
                environment[f"LIBS_{corner}"] = libraries.get(corner, "")
                sessions.append((mode, corner, kind, environment))

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        codes = list(pool.map(lambda session: run(arguments.timer, out, arguments.level, *session), sessions))

    # Comparison
    figures = {}
    faults = []
    for (mode, corner, kind, environment), code in zip(sessions, codes):
        result = Path(environment["OUT"])
        name = f"{arguments.level}_{mode}_{corner}_{kind}"
        if code != 0 or not result.exists():
            faults.append(f"{name}: the timer stopped (exit {code}), see {out}/{name}.log")
            continue
        for line in result.read_text().splitlines():
            _, check, slack, endpoint = line.split(maxsplit=3)
            figures[(mode, corner, kind, check)] = (float(slack), endpoint)

    rows = []
    for mode in arguments.modes:
        allowance = {}
        for corner in arguments.corners:
            allowance[corner] = max([0.0] + [distance for (row_mode, row_corner, _), distance in distances.items()
                                             if row_mode == mode and row_corner == corner])
        for corner in arguments.corners:
            for check in CHECKS:
                found = [figures.get((mode, corner, kind, check)) for kind in KINDS]
                if None in found:
                    rows.append((mode, corner, check, *found, None, None, "MISSING"))
                    continue
                project, standalone, aligned = found
                apart = standalone[0] - project[0]
                aligned_apart = aligned[0] - project[0]
                if abs(aligned_apart) > arguments.tolerance:
                    verdict = "MISMATCH"
                elif abs(apart) <= arguments.tolerance:
                    verdict = "same"
                elif abs(apart) <= arguments.tolerance + allowance[corner]:
                    verdict = "register"
                else:
                    verdict = "MISMATCH"
                rows.append((mode, corner, check, project, standalone, aligned, apart, aligned_apart, verdict))

    table = out / f"{arguments.level}.txt"
    with open(table, "w") as stream:
        stream.write(f"# {arguments.level}: worst slack in ps at one corner a session, tolerance {arguments.tolerance} ps\n")
        stream.write("# project: the project's constraints; standalone: the file as handed off; aligned: the file\n")
        stream.write("# read with the project's own reference register of that corner in place of its own.\n")
        stream.write("# register: the file differs only by its reference register's stated distance.\n")
        stream.write(f"{'level':<11} {'mode':<13} {'corner':<6} {'check':<6} {'project':>10} {'standalone':>10} "
                     f"{'apart':>8} {'aligned':>10} {'apart':>8}  {'verdict':<8}  worst endpoint (project)\n")
        for mode, corner, check, project, standalone, aligned, apart, aligned_apart, verdict in rows:
            stream.write(f"{arguments.level:<11} {mode:<13} {corner:<6} {check:<6} "
                         f"{figure(project):>10} {figure(standalone):>10} {number(apart):>8} "
                         f"{figure(aligned):>10} {number(aligned_apart):>8}  {verdict:<8}  "
                         f"{project[1] if project else '-'}\n")
        for fault in faults:
            stream.write(f"FAULT {fault}\n")
    print(table.read_text(), end="")

    misses = [row for row in rows if row[-1] not in ("same", "register")]
    if faults or misses:
        print(f"handoff_readback: FAIL {arguments.level}, {len(misses)} of {len(rows)} figures differ or are missing")
        return 1
    print(f"handoff_readback: PASS {arguments.level}, all {len(rows)} figures agree")
    return 0


# The standalone file's header names each clock's register and, at every
# corner, the project's own pick and how far apart the two are.
def reference_registers(path):
    found = {}
    clock = None
    for line in path.read_text().splitlines():
        named = re.match(r"^# reference (\S+) (\S+)$", line)
        if named:
            clock = named.group(1)
            found[clock] = (named.group(2), {})
            continue
        corner = re.match(r"^# at (\S+) [-\d.]+ [-\d.]+, project (\S+) [-\d.]+ [-\d.]+, apart ([\d.]+)$", line)
        if corner and clock:
            found[clock][1][corner.group(1)] = (corner.group(2), float(corner.group(3)))
    return found


def run(timer, out, level, mode, corner, kind, environment):
    Path(environment["OUT"]).unlink(missing_ok=True)
    command = shlex.split(timer) + ["scripts/handoff_slack.tcl"]
    with open(out / f"{level}_{mode}_{corner}_{kind}.log", "w") as log:
        return subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode


def figure(item):
    return "-" if item is None else f"{item[0]:.4f}"


def number(value):
    return "-" if value is None else f"{value:.4f}"


if __name__ == "__main__":
    sys.exit(main())
