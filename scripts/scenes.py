#!/usr/bin/env python3
# =============================================================================
# scenes.py : one timing check over every mode and corner
# =============================================================================

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="mode constraints, {mode} standing for the mode")
    parser.add_argument("--extra-sdc", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.log")) + list(out.glob("*.rpt")):
        stale.unlink()

    # Scenes
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            scene = f"{mode}_{corner}"
            sdc = arguments.sdc.format(mode=mode)
            environment = dict(os.environ)
            environment.update(
                CHECK=arguments.check,
                MODE=mode,
                CORNER=corner,
                SDC=" ".join(filter(None, [sdc, arguments.extra_sdc])),
                REPORT=str(out / f"{scene}.rpt"),
            )
            command = shlex.split(arguments.timer) + [arguments.script]
            log = out / f"{scene}.log"
            try:
                with open(log, "w") as stream:
                    finished = subprocess.run(command, env=environment, stdout=stream,
                                              stderr=subprocess.STDOUT, timeout=arguments.timeout)
                code = finished.returncode
            except subprocess.TimeoutExpired:
                code = None
            except OSError as error:
                log.write_text(f"the timer could not start: {error}\n")
                code = -1
            rows.append((scene, code, verdict_line(log, arguments.check), log))

    # Summary
    failed = []
    with open(out / "summary.txt", "w") as summary:
        for scene, code, line, log in rows:
            if code is None:
                text = f"timed out after {arguments.timeout} s"
            elif line is None:
                text = f"exit {code} without a verdict line, see {log}"
            else:
                text = line
            good = code == 0 and line is not None and line.startswith("PASS ")
            if not good:
                failed.append((scene, text))
            summary.write(f"{scene:<20} {text}\n")

    total = len(rows)
    if failed:
        scene, text = failed[0]
        print(f"{arguments.check}: FAIL {len(failed)} of {total} scenes, first {scene}: {text} ({out}/summary.txt)")
        return 1
    print(f"{arguments.check}: PASS all {total} scenes ({out}/summary.txt)")
    return 0


def verdict_line(log, check):
    prefix = f"{check}: "
    found = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith(prefix):
            found = line[len(prefix):].strip()
    return found


if __name__ == "__main__":
    sys.exit(main())
