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

Release 1.5 is commit 862b4d7, on the layouts of commit df2e7b9. It
recovers the top's area: its cells fell from 6,028.8 to 5,022.2 um2 and its
growth over the scan netlist from 32.9% to 11.7%, the partition's from 6.3%
to 4.7% (run 16 in
[runs/runs.rst](runs/runs.rst)). Four causes were removed. A new stage on
the routed layout takes out every hold cell whose paths keep 10 ps without
it in all four modes at SS and FF, and the routed repair counts the
extracted coupling capacitance as sign-off does and pads only the ends that
miss. The top's tree stage repairs hold with a margin that allows for the
estimates' error, and its scan chains are reordered along the built tree.
The top's repairs after its electrical repair at placement leave out the
router's buffering against crosstalk, which no limit asks for. The
partition's functional constraints hold its scan inputs at 0, as the top's
do, which brought its sign-off hold from +3.0 to +9.1 ps. The outline is
release 1.4.1's: outlines derived from the new growth did not route, so the
top now lies under its utilization target instead of over it.

From a clean checkout built with `make THREADS=5 views-band` and `make
THREADS=6 route views` (the layouts repeat exactly only at these thread
counts, and both final DEF files equal the work tree's byte for byte),
`make signoff-band` and `make signoff-top` with `SIGNOFF_FLAGS=--release`,
beside the locked limits, gave SIGNOFF PASS for `aln_band` and `langur_aln`
in all three modes at SS, TT and FF (run 16, section 5; runs 80 and 81).
On that build `make handoff` passed, `make rate-switch-sdf` passed at SS
and failed at FF on `clk_core_out` alone, and the project's own checks
passed but the floorplan targets, flat timing and path classes. The figures
below come from that build.

The function did not change: the RTL is that of release 1.3, and the locked
bench passes unchanged.

| Target | Specification | Release 1.5 | Release 1.4.1 | Source |
|---|---|---|---|---|
| Core clock, SS | 0.8889 ns | partition setup +35.4 ps, hold +9.1 ps; top setup +79.6 ps, hold +6.7 ps | partition +11.4 / +3.0 ps; top +58.7 / +14.1 ps | sign-off |
| Flat timing, all modes | no negative slack | setup -2.2 ps (SS), a miss at one path inside band 0; hold +6.9 ps (FF) | +24.5 ps, +13.4 ps | own flat timing check |
| Scan capture, flat | no negative hold | +1,867.7 ps setup (SS), +7.9 ps hold (FF) | +43.0 ps, +13.4 ps | own scan capture check |
| Clock gate timing | no negative slack | every gate class in both functional modes at SS and FF; worst setup +124.9 ps (filter gates, SS), worst hold +21.3 ps (AXI register gates, FF) | +120.1 ps, +16.6 ps | own path class check |
| Clock polarity | true clock at every sink | every register, gate, SRAM, partition pin and forwarded clock of both levels | the same | own clock polarity check |
| Power, workload at TT | at most 122.1 mW for the whole block | 99.99 mW (partition 17.06 mW, top's own logic 12.33 mW) | 102.83 mW (17.17, 14.72) | sign-off's power_mw |
| Power, SRAMs at their fixed figures alone | | 96.56 mW | 99.40 mW | same, less the SRAM views' power |
| Flip-flops behind a clock gate | banks of 8 or more that hold under one enable | partition 22.2%, top 51.4% | the same | own gated share check |
| Throughput | 4 samples per cycle | 4.000 | 4.000 | bench workload run |
| Filter update | at most 2,048 cycles | 506 in the workload, 737 worst case by count | the same | bench; filter specification |
| Rate switch, routed netlist with SDF | no mux output pulse under 0.444 ns, resume within 64 cycles, no overflow | mux output at least 0.444 ns at SS and FF; 48 cycles; no overflow | the same | own rate switch run, 1 fs precision |
| `clk_core_out` pulses | at least 0.444 ns (the run's monitor) | 0.444/0.444 ns (SS), 0.443/0.445 ns (FF), a miss at FF | 0.444/0.444 ns at SS and FF | own rate switch run |
| Shortest pulse at a flip-flop clock pin, static | reported | 437.5 ps (SS), 440.5 ps (FF) | 436.8 ps, 440.0 ps | clock path report |
| Partition utilization | 58%, judged 57.5 to 58.5% | 57.7% | 58.6%, a miss by 0.1 point | own floorplan check |
| Top utilization | 52%, judged 51.5 to 52.5% | 47.9%, SRAMs upright, a miss under the band | 55.2%, a miss over it | own floorplan check |
| Growth from the scan netlist | 6% partition, 25% top (outline) | 4.7%, 11.7% | 6.3%, 32.9% | `make growth-table` |
| Hold cells | reported | partition 463, top 1,174 | 1,479 and 6,666 | `make growth-table` |
| Die | outline goals 7,782 and 46,291 um2 | partition 168.750 x 45.900 um (7,745.6 um2), die 173.880 x 260.820 um (45,351 um2) | the same | sign-off goals |
| Channels | at most 12 um | 4.02 to 5.41 um between partitions and to the north edge | the same | own floorplan check |
| SLVT share | at most 32% | 6.5% partition, 10.0% top | 6.2%, 9.8% | own floorplan check |
| Core insertion and skew | 600 ps, 100 ps | 356.6 ps, 73.3 ps at SS | 372.0, 71.1 ps | own clock-tree check, flat |
| adc_clk insertion and skew | 550 ps, 80 ps | 166.2 ps, 28.3 ps at SS | 169.9, 25.2 ps | same |
| Static IR drop | 1% partition, 2% top | 0.45%; 1.24% top | 0.37%; 1.24% | sign-off |
| Coverage | 90% lines and branches | 100% and 100% at both levels | the same | sign-off |
| Mutants | 85% and 70% | partition 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20, the three survivors proved unobservable | the same | sign-off; `make prove-mutants` |
| Placed cells, whole block | about 119,000 and six SRAMs | 142,267 logic cells (the top's 31,035 and 4 x 27,808) and six SRAMs, fill, decap and tap cells apart | 155,547 | `make instance-count` |

Closed: RTL, reference model, the locked twelve-run bench and a partition
bench; the clock tree plan, its review and the inverter trees at both
levels; constraints for three modes and a capture view; both levels routed
to GDS with no router or DRC violation and signed off; the power goal; the
rate switch's pulse limit at the mux output on the routed netlist with SDF
delays; the account of the layouts' growth (runs 14 and 16) and the review
of the revised hold repair, scan inputs, outline and margins (design
review, section 5); the partition's utilization; the project's own checks
that pass (scan shift through all 18 chains in the layout's order,
four-state reset, scan capture, clock trees, clock polarity, the top's
hand-off LEF and Liberty against its layout and flat timing, the gated
share and the mutant proofs), each seen to fail on its bad input; CI
(`make ci`).

Open: the top's utilization is 47.9%, 3.6 points under its band. The
causes of its growth are gone, but outlines derived from the new growth,
26% and then 11%, overflowed in global route, in the west margin and in the
channel between bands 0 and 1, so the outline of release 1.4.1 stands with
more room than the top needs (run 16, section 2). The own flat timing and
path class checks read -2.2 ps of setup at SS on one adder path inside band
0, which the partition alone reads at +56.5 ps and sign-off passes: the
layout tool's timer, which those checks use, adds delay where a gate's
inputs switch together, 6 to 10 ps at each majority gate of that path, and
the partition's own sessions do not. `clk_core_out`'s high pulse at FF is
0.443 ns in the rate switch run: the chain's ranking takes the worse arc of
its tied-input leaf and the simulation the arc of the input that changes,
which put the best-centred NAND and NOR chains about 2 ps off their ranking
(run 16, section 4). The aclk branch's spread of 61 ps at SS sets the hold
cells left on aclk paths (design review, A3). Three of the top's drawn
mutants survive the bench and are proved unobservable by `make
prove-mutants`; the proof of the restart flag's reset value assumes that
each band's writer answers a hold within 16 core cycles, so that mutant is
observable if a band's adc clock stops while its reset is released and the
core is then reset alone, a case that the integration notes exclude and no
test runs. The SRAMs have only a typical timing view, derated 10% each way,
and their power is the specification's figure, so paths through them and
the drop at them are estimates. The layout's timer misjudges the slew of
the library's delay cells and of long resistive nets against sign-off's
timer; the flow keeps delay cells off nets over 20 um, splits the top's
scan_en leaves, and leaves slew to sign-off in the routed repair for that
reason (runs 11, 13 and 14). The SPEF of the hand-off holds the one
extraction that ASAP7's rules give, under each corner's name.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both levels, the project's own checks and the rate switch run with delays at SS and FF |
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
