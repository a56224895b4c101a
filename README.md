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

Release 1.2, which gates the clocks throughout, is commit a6d16b0. From a
clean checkout of it beside the locked limits, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for `aln_band` and for
`langur_aln` in all three modes at SS, TT and FF, and every one of the
project's own checks passed; `make handoff`, `make rate-switch-sdf` and
`make instance-count` followed on the same build (run 12 in
[runs/runs.rst](runs/runs.rst)). The figures below come from that build,
whose layouts equal those of the recorded runs in runs/signoff.csv, and the
records of the release run were committed after it, with no change to an
input of the layouts. A first release run, at commit 9928fb6, failed the
project's mutant proofs because two harness files were missing from the
commit; a6d16b0 adds them. Release 1.1 (commit ace0a9c) gives the column
before.

The RTL gates every register bank of eight or more flip-flops that holds
under a common enable, and every SRAM clock pin, by the plan of the
specification, section 2.5, which was reviewed before the RTL
([doc/design_review.rst](doc/design_review.rst), section 3). The function
did not change, and the locked bench passes unchanged on the gated design.

| Target | Specification | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Core clock, SS | 0.8889 ns | partition setup +8.8 ps, hold +13.0 ps; top setup +43.0 ps, hold +9.4 ps | partition +12.2 / +12.6 ps; top +39.7 / +10.9 ps | sign-off |
| Flat timing, all modes | no negative slack | setup +28.0 ps (SS), hold +10.2 ps (FF) | +27.3 ps, +12.3 ps | own flat timing check |
| Scan capture, flat | no negative hold | +37.6 ps (SS), +12.1 ps (FF) | +46.5 ps, +13.6 ps | own scan capture check |
| Clock gate timing | no negative slack | every gate class in both functional modes at SS and FF; worst setup +129.2 ps (filter gates, SS), worst hold +17.1 ps (AXI gates, FF) | three gates | own path class check |
| Power, workload at TT | at most 122.1 mW for the whole block | 105.17 mW, goal met (partition 17.65 mW, top's own logic 15.13 mW) | 135.69 mW (17.12, 20.16) | sign-off's power_mw |
| Power, SRAMs at their fixed figures alone | | 101.73 mW | 104.65 mW | same, less the SRAM views' power |
| Flip-flops behind a clock gate | banks of 8 or more that hold under one enable | partition 22.2% (21 gates), top 51.4% (119 gates, and 10 on SRAM clock pins) | 21.1%, 5.7% | own gated share check |
| Throughput | 4 samples per cycle | 4.000 | 4.000 | bench workload run |
| Filter update | at most 2,048 cycles | 506 in the workload, 737 worst case by count | the same | bench; filter specification |
| Rate switch, routed netlist with SDF | no mux output pulse under 0.444 ns, resume within 64 cycles, no overflow | mux output 0.445/0.444 ns (SS), 0.444/0.445 ns (FF); 48 cycles; no overflow | 0.444/0.445 ns at both | own rate switch run |
| `clk_core_out` and `aclk_out` pulses | reported | `clk_core_out` 0.462/0.427 ns (SS), 0.450/0.439 ns (FF); `aclk_out` high 0.465 ns (SS), 0.451 ns (FF) | 0.464/0.425, 0.451/0.438 ns | own rate switch run; listed miss at `clk_core_out` |
| Partition utilization | 58% | 59.1% | 58.8% | own floorplan check |
| Top utilization | 52% | 55.0%, SRAMs upright | 53.7% | own floorplan check |
| Die | outline goals 7,782 and 46,291 um2 | partition 168.750 x 45.900 um (7,745.6 um2), die 173.880 x 260.820 um (45,351 um2) | 7,780.3 and 45,784 um2 | sign-off goals |
| Channels | at most 12 um | 4.02 to 5.41 um between partitions and to the north edge | 4.02 to 4.59 um | own floorplan check |
| SLVT share | at most 32% | 5.2% partition, 6.0% top | 6.5%, 4.8% | own floorplan check |
| Core insertion and skew | 600 ps, 100 ps | 371.0 ps, 70.2 ps at SS | 351.8, 58.1 ps | own clock-tree check, flat |
| adc_clk insertion and skew | 550 ps, 80 ps | 183.9 ps, 22.4 ps at SS | 187.2, 25.5 ps | same |
| Static IR drop | 1% partition, 2% top | 0.37%; 1.28% top | 0.30%, 1.27% | sign-off |
| Coverage | 90% lines and branches | 100% and 100% at both levels | the same | sign-off |
| Mutants | 85% and 70% | partition 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20, the three survivors proved unobservable | partition 28/30, 20/20; top 30/30, 18/20 | sign-off; `make prove-mutants` |
| Placed cells, whole block | about 119,000 and six SRAMs | 153,069 logic cells (the top's 37,589 and 4 x 28,870) and six SRAMs, fill, decap and tap cells apart | 155,214 | `make instance-count` |

The whole block holds 29% more cells than the requirements' estimate, for
the reasons per unit in the specification's section 3.6. Most of the power
saving is the SRAM views' clock-pin power, which the SRAM clock gates stop
between accesses; the SRAMs' fixed figures stand for the arrays and do not
change. The specification's section 3.8 and run 12 give the table by part
and unit.

Closed: RTL, reference model, the locked twelve-run bench and a partition
bench; the gating plan, its review and the gated RTL; constraints for three
modes and a capture view; both levels routed to GDS with no router or DRC
violation and signed off with the release bars; the power goal; the rate
switch's pulse limit at the mux output on the routed netlist with SDF
delays; the project's own checks (scan shift through all 18 chains,
four-state reset, flat timing, scan capture, clock trees, floorplan
targets, worst paths by class with a gating row for every gate class, the
top's hand-off LEF and Liberty against its layout and flat timing, the
gated share and the mutant proofs), each seen to fail on its bad input; the
hand-off views with the capture constraints (`make handoff`); CI (`make
ci`).

Open: `clk_core_out` in the rate switch run (above), a listed miss of the
project's own run: the core tree's buffers and the output buffers fall more
slowly than they rise; a tree of inverters and inverting output stages were
not tried. Three of the top's drawn mutants survive the bench and are
proved unobservable by `make prove-mutants`: a sum-bank shift of band 3,
whose bits are always zero because band 3's neighbour input is tied to 0;
an accumulator's window-open flag, set only while a sum is in the input
stage, when no filter read can be served; and the reset value of an
accumulator's restart flag, which the hold answer of each band's writer sets
a few cycles after a core reset. The last proof assumes that the writer
answers a hold within 16 core cycles, so the mutant is observable if a
band's adc clock stops while its reset is released and the core is then
reset alone, a case that the integration notes exclude and no test runs.
The partition's clock tree came out with larger leaf buffers than in
release 1.1, which raised its power by 0.53 mW, and the top's cell area
grew by 3.2% between the layouts of runs 11 and 12 at an equal synthesized
cell count; neither was traced further. The partition's setup margin of
+8.8 ps is the smallest of the block. The SRAMs have only a typical timing
view, derated 10% each way, and their power is the specification's figure,
so paths through them and the drop at them are estimates. The flow's timer
gives long resistive nets about half the slew that OpenROAD's timer, which
sign-off runs, gives them, so the flow's repair can miss such a net; the
top's scan_en leaves are split for that reason (run 11). The SPEF of the
hand-off holds the one extraction that ASAP7's rules give, under each
corner's name.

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
