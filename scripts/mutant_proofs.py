#!/usr/bin/env python3
# =============================================================================
# mutant_proofs.py : formal proofs that surviving mutants are unobservable
# =============================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

TOOLS = ("sby", "yosys", "yosys-smtbmc", "yosys-abc", "yices-smt2")


class Miss(Exception):
    pass


# -----------------------------------------------------------------------------
# Mutated copy
# -----------------------------------------------------------------------------
# The copy's module takes the suffix _mut, so that the real module and the
# mutant sit side by side in one harness. The edited line is matched without
# its indentation, and the replacement keeps that indentation. A line whose
# text occurs more than once is named by its number, which must hold exactly
# that text.
def mutated_copy(name, edit, folder):
    source = Path(edit["file"])
    module = edit["module"]
    lines = source.read_text().splitlines(keepends=True)

    heads = [index for index, line in enumerate(lines) if re.match(rf"\s*module\s+{re.escape(module)}\b", line)]
    if len(heads) != 1:
        raise Miss(f"{name}: 'module {module}' occurs {len(heads)} times in {source}, expected once")
    lines[heads[0]] = re.sub(rf"\bmodule\s+{re.escape(module)}\b", f"module {module}_mut", lines[heads[0]], count=1)

    target = edit["line"].strip()
    hits = [index for index, line in enumerate(lines) if line.strip() == target]
    if "number" in edit:
        number = edit["number"]
        if type(number) is not int or number - 1 not in hits:
            raise Miss(f"{name}: line {number} of {source} does not read '{target}'")
        hits = [number - 1]
    if len(hits) != 1:
        raise Miss(f"{name}: the line '{target}' occurs {len(hits)} times in {source}, expected once")
    indent = re.match(r"\s*", lines[hits[0]]).group(0)
    lines[hits[0]] = f"{indent}{edit['replacement'].strip()}\n"

    copy = folder / f"{source.stem}_mut.sv"
    copy.write_text("".join(lines))
    return copy.name, hits[0] + 1


# -----------------------------------------------------------------------------
# Job folder
# -----------------------------------------------------------------------------
def prepare(name, case, cases, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in case["sources"]:
        path = Path(source)
        if not path.is_file():
            raise Miss(f"{name}: source {source} is missing")
        if path.name in copies:
            raise Miss(f"{name}: two sources are named {path.name}")
        shutil.copyfile(path, folder / path.name)
        copies.append(path.name)

    edit = case["edit"]
    if edit["file"] not in case["sources"]:
        raise Miss(f"{name}: {edit['file']} is not among the sources")
    mutant, line = mutated_copy(name, edit, folder)
    copies.append(mutant)

    harness = []
    for item in case["harness"]:
        path = cases / item
        if not path.is_file():
            raise Miss(f"{name}: harness file {path} is missing")
        shutil.copyfile(path, folder / item)
        harness.append(item)

    template = (cases / case["job"]).read_text()
    for mark in ("@SOURCES@", "@FILES@"):
        if template.count(mark) < 1:
            raise Miss(f"{name}: {case['job']} holds no {mark}")
    job = template.replace("@SOURCES@", " ".join(copies)).replace("@FILES@", "\n".join(copies + harness))
    path = folder / case["job"]
    path.write_text(job)
    return path, f"{edit['file']}:{line}"


# -----------------------------------------------------------------------------
# Run and verdict
# -----------------------------------------------------------------------------
# sby writes PASS, FAIL, UNKNOWN, ERROR or TIMEOUT into the task's status
# file. A proof counts only when it ends PASS by induction, a control only
# when it ends FAIL with a counterexample.
def run(job, task, timeout):
    folder = job.parent
    log = folder / f"{job.stem}_{task}.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(["sby", "-f", job.name, task], cwd=folder, stdout=stream,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=20)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return "TIMEOUT", f"stopped after {timeout} s", log, time.monotonic() - start
    seconds = time.monotonic() - start

    text = log.read_text(errors="replace")
    status = folder / f"{job.stem}_{task}" / "status"
    words = status.read_text().split() if status.is_file() else []
    verdict = words[0] if words else "ERROR"
    detail = f"exit {process.returncode}"
    if verdict == "PASS" and "successful proof by k-induction" in text:
        detail = "proved by k-induction"
    elif verdict == "PASS":
        verdict, detail = "UNKNOWN", "passed without an induction proof"
    elif verdict == "FAIL":
        failed = re.findall(r"failed assertion \S+ at (\S+?)(?:\.\d+-\d+\.\d+)?(?: step (\d+))?$", text, re.M)
        if "counterexample trace" in text and failed:
            place, step = failed[-1]
            detail = f"counterexample, assertion at {place}" + (f" in step {step}" if step else "")
        else:
            verdict, detail = "ERROR", "failed without a counterexample"
    return verdict, detail, log, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/mutant_proofs")
    parser.add_argument("--work", default="build/checks/mutant_proofs")
    parser.add_argument("--control", action="store_true", help="run the control harnesses, which must fail")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per job")
    arguments = parser.parse_args()

    task = "control" if arguments.control else "proof"
    cases = Path(arguments.cases)
    work = Path(arguments.work)
    start = time.monotonic()

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        print(f"mutant_proofs: FAIL {', '.join(missing)} not found")
        return 1
    descriptions = sorted(cases.glob("*.toml"))
    if not descriptions:
        print(f"mutant_proofs: FAIL no mutant descriptions in {cases}")
        return 1

    results = []
    for description in descriptions:
        name = description.stem
        try:
            case = tomllib.loads(description.read_text())
            job, place = prepare(name, case, cases, work / name)
        except (Miss, OSError, KeyError, tomllib.TOMLDecodeError) as error:
            text = error if isinstance(error, Miss) else f"{name}: {type(error).__name__} {error}"
            print(f"mutant_proofs: FAIL {text}")
            return 1
        verdict, detail, log, seconds = run(job, task, arguments.timeout)
        print(f"  {name} {task} (mutant {case['mutant']}, edit at {place}): {verdict}, {detail}, "
              f"{seconds:.0f} s, log {log}")
        results.append((name, case["mutant"], verdict, detail))

    total = time.monotonic() - start
    count = len(results)
    mutants = ", ".join(str(mutant) for _, mutant, _, _ in results)
    passed = [result for result in results if result[2] == "PASS"]
    refuted = [result for result in results if result[2] == "FAIL"]
    if len(passed) == count:
        print(f"mutant_proofs: PASS {count} of {count} {task} jobs (mutants {mutants}), {total:.0f} s")
        return 0
    if len(refuted) == count:
        print(f"mutant_proofs: FAIL {count} of {count} {task} jobs, each with a counterexample, {total:.0f} s")
        return 1
    others = "; ".join(f"{name} ended {verdict}, {detail}" for name, _, verdict, detail in results if verdict != "PASS")
    print(f"mutant_proofs: FAIL {len(passed)} of {count} {task} jobs passed; {others}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
