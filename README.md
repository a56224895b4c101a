# Langur-ALN

Langur-ALN is the four-band crossover aligner of an oscilloscope acquisition
ASIC. Each of the four frequency bands of one channel arrives from its
deserializer as four 10-bit samples per cycle on its own forwarded clock. The
block moves every band into the core clock through a FIFO, corrects its gain
and fractional delay with cubic Farrow interpolators and sends four aligned
12-bit samples per band and core cycle to the reconstruction block. Beside the
data path, each band correlates its output against a calibration pilot and its
upper neighbour, and an extended Kalman filter per band on one FP32 fused
multiply-add estimates gain, delay and their drifts and broadcasts new
coefficients.

The design is taken to GDS in ASAP7 at 1.125 GHz (full rate) and 750 MHz
(reduced rate) with full scan, in two levels: the band partition `aln_band`,
hardened once and placed four times, and the top `langur_aln` with six SRAMs.

![Routed top level, four band partitions above the south strip with six SRAMs](doc/images/langur_aln.png)

## Status

Release 1.3, which builds every clock tree of inverters, is commit 33d68d6.
From a clean checkout of it beside the locked limits, built with `make
THREADS=5 place` and `make THREADS=6 route views` (the layouts repeat exactly
only at these thread counts, and both final DEF files equal the work tree's
byte for byte), `make signoff-band` and `make signoff-top` with
`SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for `aln_band` and for
`langur_aln` in all three modes at SS, TT and FF, and every one of the
project's own checks passed; `make handoff`, `make rate-switch-sdf` and
`make instance-count` followed on the same build (run 13 in
[runs/runs.rst](runs/runs.rst)). The figures below come from that build. The
records and documents were committed after it, with no change to an input
of the layouts. Release 1.2 (commit a6d16b0) gives the column before.

After the release, commit f426933 chooses the tree inverter that feeds
`clk_core_out`'s pair together with the pair (attempt 3 of run 13). On that
layout `make rate-switch-sdf` passes at SS and FF, `clk_core_out` keeping
0.444/0.444 ns at both, `make signoff-top SIGNOFF_FLAGS=--record` gave
SIGNOFF PASS (setup +23.9 ps, hold +12.0 ps, 106.33 mW) and every own check
passed; its pending row is gone. That layout has not been through a release
run from a clean checkout, so release 1.3 stays 33d68d6.

The clock plan of the specification, section 2.6, was reviewed before the
layout ([doc/design_review.rst](doc/design_review.rst), section 4). The
function did not change: the RTL differs from release 1.2 only in
`clk_core_out`'s output stage, two inverters in place of a buffer, and the
locked bench passes unchanged.

| Target | Specification | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|
| Core clock, SS | 0.8889 ns | partition setup +15.5 ps, hold +10.1 ps; top setup +24.1 ps, hold +12.3 ps | partition +8.8 / +13.0 ps; top +43.0 / +9.4 ps | sign-off |
| Flat timing, all modes | no negative slack | setup +8.7 ps (SS), hold +13.0 ps (FF) | +28.0 ps, +10.2 ps | own flat timing check |
| Scan capture, flat | no negative hold | +35.9 ps (SS), +13.0 ps (FF) | +37.6 ps, +12.1 ps | own scan capture check |
| Clock gate timing | no negative slack | every gate class in both functional modes at SS and FF; worst setup +135.0 ps (SRAM gates, SS), worst hold +38.1 ps (coefficient gates, FF) | +129.2 ps, +17.1 ps | own path class check |
| Clock polarity | true clock at every sink | every register, gate, SRAM, partition pin and forwarded clock of both levels | (buffer trees) | own clock polarity check |
| Power, workload at TT | at most 122.1 mW for the whole block | 106.33 mW (partition 17.85 mW, top's own logic 15.51 mW) | 105.17 mW (17.65, 15.13) | sign-off's power_mw |
| Power, SRAMs at their fixed figures alone | | 102.89 mW | 101.73 mW | same, less the SRAM views' power |
| Partition clock power | | 2.78 mW | 3.01 mW | sign-off |
| Flip-flops behind a clock gate | banks of 8 or more that hold under one enable | partition 22.2% (21 gates), top 51.4% (119 gates, and 10 on SRAM clock pins) | the same | own gated share check |
| Throughput | 4 samples per cycle | 4.000 | 4.000 | bench workload run |
| Filter update | at most 2,048 cycles | 506 in the workload, 737 worst case by count | the same | bench; filter specification |
| Rate switch, routed netlist with SDF | no mux output pulse under 0.444 ns, resume within 64 cycles, no overflow | mux output at least 0.444 ns at SS and FF; 48 cycles; no overflow | the same, with delays rounded to 1 ps | own rate switch run, 1 fs precision |
| `clk_core_out` pulses | at least 0.444 ns (the run's monitor) | 0.444/0.444 ns (SS), 0.445/0.443 ns (FF): low pulse 443.97 ps at FF, a listed miss | 0.462/0.427 ns (SS), 0.450/0.439 ns (FF) | own rate switch run |
| Shortest pulse at a flip-flop clock pin, static | reported | 434.9 ps (SS), 440.3 ps (FF) | 424.7 ps, 438.8 ps | clock path report |
| Partition utilization | 58% | 60.4% | 59.1% | own floorplan check |
| Top utilization | 52% | 55.6%, SRAMs upright | 55.0% | own floorplan check |
| Die | outline goals 7,782 and 46,291 um2 | partition 168.750 x 45.900 um (7,745.6 um2), die 173.880 x 260.820 um (45,351 um2) | the same | sign-off goals |
| Channels | at most 12 um | 4.02 to 5.41 um between partitions and to the north edge | the same | own floorplan check |
| SLVT share | at most 32% | 10.0% partition, 8.5% top | 5.2%, 6.0% | own floorplan check |
| Core insertion and skew | 600 ps, 100 ps | 372.1 ps, 74.0 ps at SS | 371.0, 70.2 ps | own clock-tree check, flat |
| adc_clk insertion and skew | 550 ps, 80 ps | 172.1 ps, 26.5 ps at SS | 183.9, 22.4 ps | same |
| Static IR drop | 1% partition, 2% top | 0.39%; 1.29% top | 0.37%, 1.28% | sign-off |
| Coverage | 90% lines and branches | 100% and 100% at both levels | the same | sign-off |
| Mutants | 85% and 70% | partition 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20, the three survivors proved unobservable | the same | sign-off; `make prove-mutants` |
| Placed cells, whole block | about 119,000 and six SRAMs | 161,627 logic cells (the top's 41,459 and 4 x 30,042) and six SRAMs, fill, decap and tap cells apart | 153,069 | `make instance-count` |

The inverter trees cancel most of the clock path's rise and fall difference:
`clk_core_out` went from 17.8 ps (SS) and 6.9 ps (FF) of it to 0.1 ps and
1.03 ps, and the shortest pulse at a flip-flop from 424.7 to 434.9 ps at
SS. The trees are deeper than the buffer trees, so the top needs about
6,900 of the library's delay cells for hold, the block holds 5.6% more
cells and draws 1.1% more power (specification, section 3.8).

Closed: RTL, reference model, the locked twelve-run bench and a partition
bench; the clock tree plan, its review and the inverter trees at both
levels; constraints for three modes and a capture view; both levels routed
to GDS with no router or DRC violation and signed off with the release
bars; the power goal; the rate switch's pulse limit at the mux output on
the routed netlist with SDF delays; the traces of release 1.2's partition
clock power and top area growth (run 13, section 4); the project's own
checks (scan shift through all 18 chains, four-state reset, flat timing,
scan capture, clock trees, clock polarity, floorplan targets, worst paths
by class with a gating row for every gate class, the top's hand-off LEF and
Liberty against its layout and flat timing, the gated share and the mutant
proofs), each seen to fail on its bad input; the hand-off views with the
capture constraints (`make handoff`); CI (`make ci`).

Open: in release 1.3, `clk_core_out` in the rate switch run, a miss of the
project's own run that the release listed: its low pulse at FF is 443.97 ps,
0.03 ps short of 0.444 ns, while SS meets. No choice of the output pair's
cells alone kept both corners within the 1 ps window. The later layout of
f426933 meets at both corners, by 0.10 ps at SS and 0.08 ps at FF with the
SDF's exact delays, and awaits a release run. The SRAM clock pins show
their gates' own rise and fall difference (426.1 ps at SS), which the
inverters do not cancel. The partition's registers draw 0.19 mW more than
in release 1.2, which was not traced. The repair options that took 5.1% off
the run 12 top cost setup on this design and were not taken. Three of the
top's drawn mutants survive the bench and are proved unobservable by `make
prove-mutants`; the proof of the restart flag's reset value assumes that
each band's writer answers a hold within 16 core cycles, so that mutant is
observable if a band's adc clock stops while its reset is released and the
core is then reset alone, a case that the integration notes exclude and no
test runs. The SRAMs have only a typical timing view, derated 10% each way,
and their power is the specification's figure, so paths through them and
the drop at them are estimates. The layout's timer misjudges the slew of
the library's delay cells and of long resistive nets against sign-off's
timer; the flow keeps delay cells off nets over 20 um and splits the top's
scan_en leaves for that reason (run 13, run 11). The SPEF of the hand-off
holds the one extraction that ASAP7's rules give, under each corner's name.

## Using the repository

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, placement and routing, simulation and equivalence checking), the
OpenROAD tools, Verilator, KLayout, SymbiYosys with Yosys for the mutant
proofs, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and the sign-off command `signoff`, which judges every level.
Only a `SIGNOFF PASS` of that command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the band's flow through global placement, its floorplan and scan check, its equivalence to the RTL, and early sign-off of both levels |
| `make place` | both levels through detailed placement |
| `make route` | both levels to GDS, with the partition's views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both levels and the project's own checks |
| `make own-checks` | the project's own checks on the routed layouts; `make own-checks-bad` shows each failing on its bad input |
| `make handoff` | the hand-off views of both levels with a manifest (doc/integration.rst, section 7) |
| `make rate-switch-sdf` | the rate switch run on the routed netlist with SDF delays at SS and FF, with the clock path's stages and the pulses of the forwarded clocks |
| `make clock-mux-choice` | every pair of NAND2 cells for the clock mux timed at its held places at SS and FF, and ranked |
| `make clock-out-choice` | every pair of inverters for `clk_core_out`'s output stage timed at its held places at SS and FF, and ranked; a choice goes into flow/langur_aln/clock_out_pair.tcl |
| `make check-clock-polarity` | the inverter count from each clock root to every clock sink of both routed levels |
| `make instance-count` | the whole block's placed cells by level |
| `make check-gated-share` | the share of each level's flip-flops behind a clock gate on the routed netlists, with every ungated bank of eight or more and its reason |
| `make power-table POWER_BEFORE='BAND TOP'` | sign-off's power of both levels against an earlier layout's sign-off folders, by level, part and unit |

`build/` holds every result and is never committed. It may be a link to a
folder elsewhere.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking, budgets and test plan
- [doc/interface.rst](doc/interface.rst): ports, registers and bit-exact arithmetic
- [doc/filter.rst](doc/filter.rst): the calibration filter
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/runs.rst](runs/runs.rst): the runs table and a record of each deciding run
