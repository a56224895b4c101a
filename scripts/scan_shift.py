#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan shift simulation through every chain of a level
# =============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

BENCH = {"aln_band": "scan_shift_band_tb", "langur_aln": "scan_shift_top_tb"}
BAND_CHAINS = 4
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Miss(Exception):
    pass


# -----------------------------------------------------------------------------
# Chain records
# -----------------------------------------------------------------------------
# Each chain ends on a line "CHAIN end INVERSIONS - scan_out[CHAIN]". Every
# scan flop inverts, since it has only QN, and the lockup latches do not.
def read_chains(path):
    if not Path(path).exists():
        raise Miss(f"chain record {path} is missing")
    chains = {}
    members = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["chain", "index"]:
        raise Miss(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 5:
            raise Miss(f"{path}:{number}: unreadable line '{line}'")
        chain, index, inversions, _, cell = words
        if index == "end":
            chains[int(chain)] = int(inversions)
        else:
            members.setdefault(int(chain), []).append((int(index), int(inversions), cell))
    if not chains or set(chains) != set(members):
        raise Miss(f"{path}: chains without an end line")
    for chain, cells in members.items():
        flops = sum(1 for _, _, cell in cells if not cell.startswith("scan_lockup_"))
        if flops != chains[chain]:
            raise Miss(f"{path}: chain {chain} lists {flops} flops but ends after {chains[chain]} inversions")
    return chains, members


# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------
def instance_span(text, cell):
    name = cell.replace("\\", "")
    for needle in (f" \\{name} ", f" {name} ("):
        start = text.find(needle)
        if start >= 0:
            end = text.find(");", start)
            return start, end
    raise Miss(f"instance {name} not found in the netlist")


def swap_links(netlist, members, case, out):
    text = Path(netlist).read_text()
    for line in Path(case).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        first_chain, first_index, second_chain, second_index = (int(word) for word in line.split())
        cells = []
        for chain, index in ((first_chain, first_index), (second_chain, second_index)):
            found = [cell for position, _, cell in members.get(chain, []) if position == index]
            if not found or found[0].startswith("scan_lockup_"):
                raise Miss(f"{case}: chain {chain} has no scan flop at index {index}")
            cells.append(found[0])
        links = []
        for cell in cells:
            start, end = instance_span(text, cell)
            link = re.search(r"\.SI\(([^()]*)\)", text[start:end])
            if not link:
                raise Miss(f"{cell} has no SI connection")
            links.append((start + link.start(1), start + link.end(1), link.group(1)))
        (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(links)
        text = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])
    Path(out).write_text(text)


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# Liberty gives every logic cell, flop and latch. The clock gates' state
# tables are left out by the reader, so their model is written here: a latch
# open while the clock is low, then an AND.
CLOCK_GATE = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""

PHYSICAL_CELL = """module {name};
endmodule
"""


def masters_of(netlist):
    masters = set()
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", netlist, re.M):
        masters.add(match.group(1))
    return masters - {"module", "input", "output", "wire", "inout", "assign"}


def write_models(libraries, netlists, known, work):
    models = work / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    script += f" write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not models.exists():
        raise Miss(f"cell models from Liberty failed: {result.stderr.strip()[:300]}")
    defined = set(re.findall(r"^module\s+([A-Za-z0-9_]+)", models.read_text(), re.M))
    used = set()
    for netlist in netlists:
        used |= masters_of(Path(netlist).read_text())
    extra = []
    unknown = []
    for master in sorted(used - defined - known):
        if master.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=master))
        elif PHYSICAL_ONLY.match(master):
            extra.append(PHYSICAL_CELL.format(name=master))
        else:
            unknown.append(master)
    if unknown:
        raise Miss(f"no simulation model for {', '.join(unknown)}")
    extras = work / "extra_cells.v"
    extras.write_text("\n".join(extra))
    return [models, extras]


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def run(arguments):
    level = arguments.level
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("build.log", "simulation.log"):
        (work / stale).unlink(missing_ok=True)

    band_chains, band_members = read_chains(arguments.band_chains)
    if sorted(band_chains) != list(range(BAND_CHAINS)):
        raise Miss(f"partition chains are {sorted(band_chains)}, expected 0 to {BAND_CHAINS - 1}")
    band_netlist = arguments.band_netlist
    if not Path(band_netlist).exists():
        raise Miss(f"partition netlist {band_netlist} is missing")
    if arguments.swap:
        band_netlist = work / "aln_band_swapped.v"
        swap_links(arguments.band_netlist, band_members, arguments.swap, band_netlist)

    # The top's chains 4b to 4b+3 run through band b, and its own chains
    # follow.
    if level == "aln_band":
        chains = dict(band_chains)
        netlists = [band_netlist]
        known = {"aln_band"}
    else:
        top_chains, _ = read_chains(arguments.top_chains)
        if not Path(arguments.top_netlist).exists():
            raise Miss(f"top netlist {arguments.top_netlist} is missing")
        chains = {4 * band + chain: band_chains[chain] for band in range(4) for chain in range(BAND_CHAINS)}
        chains.update(top_chains)
        if sorted(chains) != list(range(18)):
            raise Miss(f"top chains are {sorted(chains)}, expected 0 to 17")
        netlists = [band_netlist, arguments.top_netlist]
        known = {"aln_band", "langur_aln"} | {Path(model).stem for model in arguments.model}

    models = write_models(arguments.liberty, netlists, known, work)
    files = [str(path) for path in models] + arguments.model + [str(path) for path in netlists] + arguments.bench
    (work / "files.f").write_text("\n".join(files) + "\n")
    plusargs = [f"+seed={arguments.seed}"]
    for chain, flops in sorted(chains.items()):
        plusargs += [f"+length{chain}={flops}", f"+inverted{chain}={flops % 2}"]
    fields = {"files": str(work / "files.f"), "top": BENCH[level], "build": str(work / "build"),
              "plusargs": " ".join(plusargs)}

    with open(work / "build.log", "w") as log:
        built = subprocess.run(shlex.split(arguments.build.format(**fields)), stdout=log, stderr=subprocess.STDOUT,
                               timeout=arguments.timeout)
    if built.returncode != 0:
        raise Miss(f"the simulator could not build the bench, see {work / 'build.log'}")
    with open(work / "simulation.log", "w") as log:
        ran = subprocess.run(shlex.split(arguments.run.format(**fields)), stdout=log, stderr=subprocess.STDOUT,
                             timeout=arguments.timeout)
    verdicts = [line for line in (work / "simulation.log").read_text(errors="replace").splitlines()
                if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if not verdicts:
        raise Miss(f"the simulation ended (exit {ran.returncode}) without a verdict, see {work / 'simulation.log'}")
    verdict = verdicts[-1]
    if ran.returncode != 0 or not verdict.startswith("SCAN PASS"):
        raise Miss(f"{level}: {verdict[len('SCAN FAIL '):]} (see {work / 'simulation.log'})")
    lengths = sorted(set(chains.values()))
    return f"{level}: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops shifted and compared"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(BENCH), required=True)
    parser.add_argument("--band-netlist", required=True)
    parser.add_argument("--band-chains", required=True)
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--top-chains", default="")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--swap", default="", help="chain links to swap in a copy of the partition netlist")
    parser.add_argument("--build", required=True, help="simulator build command with {files}, {top} and {build}")
    parser.add_argument("--run", required=True, help="simulation command with {build}, {top} and {plusargs}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    try:
        text = run(arguments)
    except subprocess.TimeoutExpired:
        print(f"scan_shift: FAIL {arguments.level}: timed out after {arguments.timeout} s")
        return 1
    except Miss as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    except (OSError, ValueError) as error:
        print(f"scan_shift: FAIL {arguments.level}: {error}")
        return 1
    print(f"scan_shift: PASS {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
