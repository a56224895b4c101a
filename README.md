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

Release 1.4.1 is commit 4498613. It changes release 1.4 (commit b88548e)
in one place: the chain in front of `clk_core_out`, which now has a feeding
inverter of its own and a NOR gate with tied inputs as its leaf, so that
the pin keeps 0.444 ns high and low at SS and FF in the rate switch run
(run 15 in [runs/runs.rst](runs/runs.rst)). The change is made in the
detailed route stage, on release 1.4's tree, placement and global routes,
and the partition's layout is release 1.4's. From a clean checkout built
with `make THREADS=5 views-band` and `make THREADS=6 route views` (the
layouts repeat exactly only at these thread counts, and both final DEF
files equal the work tree's byte for byte), `make signoff-band` and `make
signoff-top` with `SIGNOFF_FLAGS=--release`, beside the locked limits, gave
SIGNOFF PASS for `aln_band` and `langur_aln` in all three modes at SS, TT
and FF; `make rate-switch-sdf` passed at both corners, `make handoff`
passed, and every one of the project's own checks passed but the
utilization targets (run 15, section 5; runs 66 and 67). The figures
below come from that build. Release 1.4 gives the column before; its layouts, those of commit
13a1344, differ only in that chain.

Release 1.4 accounts for the layouts' growth beyond the outline's plan.
`make growth-table` sorts every cell that the layout added by kind, and
times each hold cell to give the class of its path and its clock branches.
Release 1.3's partition grew 9.7% from its scan netlist and its top 34.6%,
against the 6% and 25% that the outline allows. Hold cells were the largest
item at both levels, most of them on scan hops between clock gates or on
paths with over 40 ps of slack. In the partition the scan chains are now
reordered along the built tree, hold is repaired on global routes with
delay cells, setup is repaired again after hold, and a stage repairs the
routed layout, which took its hold cells from 2,725 to 1,479 and its
utilization from 60.4% to 58.6%. The same steps at the top left its global
route short of tracks in the west margin beside band 0, so the top keeps
release 1.3's chains and hold repair (55.2%). The utilization check now
judges each figure from both sides of its target, so both levels stand in
signoff/pending. Power fell 3.4% with the hold cells.

The function did not change: the RTL is that of release 1.3, and the locked
bench passes unchanged.

| Target | Specification | Release 1.4.1 | Release 1.4 | Source |
|---|---|---|---|---|
| Core clock, SS | 0.8889 ns | partition setup +11.4 ps, hold +3.0 ps; top setup +58.7 ps, hold +14.1 ps | partition the same; top +58.3 / +13.1 ps | sign-off |
| Flat timing, all modes | no negative slack | setup +24.5 ps (SS), hold +13.4 ps (FF) | +24.5 ps, +12.7 ps | own flat timing check |
| Scan capture, flat | no negative hold | +43.0 ps (SS), +13.4 ps (FF) | +43.4 ps, +12.7 ps | own scan capture check |
| Clock gate timing | no negative slack | every gate class in both functional modes at SS and FF; worst setup +120.1 ps (filter gates, SS), worst hold +16.6 ps (AXI register gates, FF) | +119.1 ps, +17.0 ps | own path class check |
| Clock polarity | true clock at every sink | every register, gate, SRAM, partition pin and forwarded clock of both levels | the same | own clock polarity check |
| Power, workload at TT | at most 122.1 mW for the whole block | 102.83 mW (partition 17.17 mW, top's own logic 14.72 mW) | 102.71 mW (17.17, 14.61) | sign-off's power_mw |
| Power, SRAMs at their fixed figures alone | | 99.40 mW | 99.28 mW | same, less the SRAM views' power |
| Partition clock power | | 2.76 mW | the same | sign-off |
| Flip-flops behind a clock gate | banks of 8 or more that hold under one enable | partition 22.2%, top 51.4% | the same | own gated share check |
| Throughput | 4 samples per cycle | 4.000 | 4.000 | bench workload run |
| Filter update | at most 2,048 cycles | 506 in the workload, 737 worst case by count | the same | bench; filter specification |
| Rate switch, routed netlist with SDF | no mux output pulse under 0.444 ns, resume within 64 cycles, no overflow | mux output at least 0.444 ns at SS and FF; 48 cycles; no overflow | the same | own rate switch run, 1 fs precision |
| `clk_core_out` pulses | at least 0.444 ns (the run's monitor) | 0.444/0.444 ns (SS), 0.444/0.444 ns (FF) | 0.443/0.445 ns (SS), 0.441/0.447 ns (FF), a miss | own rate switch run |
| Shortest pulse at a flip-flop clock pin, static | reported | 436.8 ps (SS), 440.0 ps (FF) | 436.8 ps, 439.9 ps | clock path report |
| Partition utilization | 58%, judged 57.5 to 58.5% | 58.6%, a miss by 0.1 point | the same | own floorplan check |
| Top utilization | 52%, judged 51.5 to 52.5% | 55.2%, SRAMs upright, a miss | the same | own floorplan check |
| Growth from the scan netlist | 6% partition, 25% top (outline) | 6.3%, 32.9% | the same | `make growth-table` |
| Die | outline goals 7,782 and 46,291 um2 | partition 168.750 x 45.900 um (7,745.6 um2), die 173.880 x 260.820 um (45,351 um2) | the same | sign-off goals |
| Channels | at most 12 um | 4.02 to 5.41 um between partitions and to the north edge | the same | own floorplan check |
| SLVT share | at most 32% | 6.2% partition, 9.8% top | the same | own floorplan check |
| Core insertion and skew | 600 ps, 100 ps | 372.0 ps, 71.1 ps at SS | 373.0, 72.3 ps | own clock-tree check, flat |
| adc_clk insertion and skew | 550 ps, 80 ps | 169.9 ps, 25.2 ps at SS | the same | same |
| Static IR drop | 1% partition, 2% top | 0.37%; 1.24% top | the same | sign-off |
| Coverage | 90% lines and branches | 100% and 100% at both levels | the same | sign-off |
| Mutants | 85% and 70% | partition 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20, the three survivors proved unobservable | the same | sign-off; `make prove-mutants` |
| Placed cells, whole block | about 119,000 and six SRAMs | 155,547 logic cells (the top's 40,247 and 4 x 28,825) and six SRAMs, fill, decap and tap cells apart | 155,546 | `make instance-count` |

Closed: RTL, reference model, the locked twelve-run bench and a partition
bench; the clock tree plan, its review and the inverter trees at both
levels; constraints for three modes and a capture view; both levels routed
to GDS with no router or DRC violation and signed off; the power goal; the
rate switch's pulse limit at the mux output on the routed netlist with SDF
delays, and `clk_core_out`'s pulses of 0.444 ns at SS and FF in the same
run (run 15); the account of the layouts' growth and the trace of the partition
registers' power (run 14, sections 1 and 3); the project's own checks (scan
shift through all 18 chains in the layout's order, four-state reset, flat
timing, scan capture, clock trees, clock polarity, floorplan targets, worst
paths by class with a gating row for every gate class, the top's hand-off
LEF and Liberty against its layout and flat timing, the gated share and the
mutant proofs), each seen to fail on its bad input; CI (`make ci`).

Open: utilization misses the band of half a point. The partition is 0.1
point over at 58.6%; the top is at 55.2%. The top's hold cells sit mostly
on paths from aclk registers into core registers and on scan hops between
clock gates; the partition's remedies, and an outline derived with the
top's measured growth, each left the top's global route over its tracks in
the west margin beside band 0 (run 14, sections 2 and 4). `clk_core_out`'s
leaf is a NOR gate with tied inputs, whose two input arcs differ by about
1 ps; the timer takes the worse one and the simulator the arc of the input
whose wire is the later by femtoseconds, so the chain's ranking stands up
to about 1 ps off the rate switch run, which decides, and a layout that
reroutes that net must have its chain chosen and run again (run 15). The
partition's sign-off hold is +3.0 ps against +10.1 ps in
release 1.3, since the layout's timer reads the delay cells more
pessimistically than sign-off's, and the routed repair left its one short
end, whose setup has 13.7 ps. The SRAM clock pins show their gates' own
rise and fall difference (430.4 ps at SS), which the inverters do not
cancel. Three of the top's drawn mutants survive the bench and are proved
unobservable by `make prove-mutants`; the proof of the restart flag's reset
value assumes that each band's writer answers a hold within 16 core
cycles, so that mutant is observable if a band's adc clock stops while its
reset is released and the core is then reset alone, a case that the
integration notes exclude and no test runs. The SRAMs have only a typical
timing view, derated 10% each way, and their power is the specification's
figure, so paths through them and the drop at them are estimates. The
layout's timer misjudges the slew of the library's delay cells and of long
resistive nets against sign-off's timer; the flow keeps delay cells off
nets over 20 um, splits the top's scan_en leaves, and leaves slew to
sign-off in the routed repair for that reason (runs 11, 13 and 14). The
SPEF of the hand-off holds the one extraction that ASAP7's rules give,
under each corner's name.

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
| `make clock-out-chain-choice` | every combination of cells for `clk_core_out`'s own feeding inverter, its tied-input leaf and its pair, timed in place at SS and FF from the tree inverter in front of the chain, and ranked against the held cells' exact pulses; a choice goes into flow/langur_aln/clock_out_pair.tcl and is confirmed by `make rate-switch-sdf` |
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
