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

Release 1.2, which gates the clocks throughout, is built but not released:
its section below gives what stands and what is open. Release 1.1 remains
the last release.

### Release 1.2 in progress

The RTL now gates every register bank of eight or more flip-flops that holds
under a common enable, and every SRAM clock pin, by the plan of the
specification, section 2.5, which was reviewed before the RTL
([doc/design_review.rst](doc/design_review.rst), section 3). The figures
below come from run 11 ([runs/r11_clock_gating.rst](runs/r11_clock_gating.rst)):
the sign-off runs on the layouts of commit 41304d5 and the project's checks
on them.

| Item | Release 1.1 | Run 11 | Source |
|---|---|---|---|
| Power, whole block, TT workload (goal at most 122.1 mW) | 135.69 mW | 103.76 mW, goal met | sign-off's power_mw |
| Power, SRAMs at their fixed figures alone | 104.65 mW | 100.33 mW | same, less the SRAM views' power |
| Power, partition / top's own logic | 17.12 / 20.16 mW | 17.65 / 13.72 mW | sign-off |
| Flip-flops behind a clock gate | partition 21.1%, top 5.7% | partition 22.2% (21 gates), top 51.4% (119 gates, and 10 on SRAM pins) | own gated share check |
| Partition sign-off | PASS | PASS, setup +8.8 ps, hold +13.0 ps, mutants 30/30 and 20/20 | sign-off |
| Top sign-off | PASS | FAIL in rtl and electrical, 27 checks passed (setup +20.9 ps, hold +12.6 ps) | sign-off |
| Core insertion, skew (SS) | 351.8, 58.1 ps | 369.5, 64.5 ps | own clock-tree check, flat |
| Flat timing, all modes | +27.3 ps, +12.3 ps | setup +12.3 ps (SS), hold +13.1 ps (FF) | own flat timing check |
| Clock gate timing | -- | every gate class, setup and hold, both functional modes, SS and FF | own path class check |
| Rate switch, routed netlist with SDF | mux output 0.444/0.445 ns | mux output 0.444/0.445 ns at SS and FF, resume 48 cycles, no overflow; `clk_core_out` 0.464/0.425 ns (SS), 0.450/0.439 ns (FF) | own rate switch run |
| Die | 174.636 x 262.170 um | 173.880 x 260.820 um (45,351 um2), partition 168.750 x 45.900 um | sign-off goals |
| Channels | 4.02 to 4.59 um | 4.02 to 5.41 um | own floorplan check |

Closed for 1.2: the gating plan and its review; the gated RTL, with the
locked bench passing unchanged on it and the four-state reset check's new
item; the power goal, met at the first attempt, with the before and after
table in run 11; the gated share check and the gating rows of the path
class check, each seen to fail on its bad input; the partition's sign-off.

Open for 1.2: the top's sign-off. Its run on the layout of commit 41304d5
failed two checks. The electrical check found 25 scan-enable pins over the
slew limit on one scan_en leaf that spanned two partitions; commit 06d2e4e
splits such leaves, and OpenROAD's timer finds no violator on the layout it
gives. The rtl check could not read the RTL, whose 64 gated filter words it
took for one memory with 64 write clocks; commit 411413d holds each word in
a register of its own, and the function checks pass on it (bench, coverage
100%, mutants). A second top run, on the layout of that commit, stopped in
the netlist reader, because the split buffers and their nets shared a name;
the commit after it renames them. On the layout with that change (flow setup
+33.4 ps, hold +10.4 ps, no router violation), `signoff run --only
structure,electrical` passes both checks (run 29); the top's whole sign-off
run was not made by this commit, and neither were the release
run from a clean checkout, `make handoff` and `make rate-switch-sdf` on the
final layout. One of the top's mutants drawn from the gated RTL survives
unanswered (13 of all, the reset value of an accumulator's restart flag,
which the bench may not reach because every run starts with a coarse
acquisition that also sets the restart; this has not been checked); the
control survivors 93 and 108 are proved unobservable (`make prove-mutants`).
The partition's clock tree came out with larger leaf buffers than in release
1.1, which raised its power by 0.53 mW. Most of the power saving is the SRAM
views' clock-pin power; with the SRAMs at their fixed figures alone the
block draws 4.1% less. The flow's timer gives long resistive nets about half
the slew that OpenROAD's timer, which sign-off runs, gives them, so the
flow's repair can miss such a net.

### Release 1.1

Release 1.1 is commit ace0a9c. From a clean checkout of it beside the locked
limits, `make signoff` rebuilt both levels to GDS, `signoff run --release`
gave SIGNOFF PASS for `aln_band` and for `langur_aln` in all three modes at
SS, TT and FF, and every one of the project's own checks (`make own-checks`)
passed; `make handoff`,
`make rate-switch-sdf` and `make instance-count` followed on the same build
(run 10 in [runs/runs.rst](runs/runs.rst)). The figures below come from that
build, whose layouts equal those of the recorded runs in runs/signoff.csv
(commit bfb5b00), and from the rate switch run on it (runs 9 and 10). The
records of the release run were committed after it, with no change to an
input of the layouts.

Both levels give SIGNOFF PASS in all three modes at SS, TT and FF. On the
routed netlist with SDF delays the clock mux output keeps the fast clock's
0.444 ns high and 0.445 ns low pulses at SS and FF, no switch cuts a pulse,
output resumes 48 core cycles after the new clock and no FIFO overflows,
which meets the requirement of the rate switch. The mux is built from NAND
gates whose cells were chosen from their rise and fall delays at places held
by the floorplan (run 9). `clk_core_out` still carries the core tree's
duty-cycle distortion, 0.464/0.425 ns at SS and 0.451/0.438 ns at FF, which
the rate switch run's monitor and testbench also hold to 0.444 ns, so
`make rate-switch-sdf` fails there; that miss stands in signoff/pending, and
the integration notes give the pulses the neighbours must accept.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS | 0.8889 ns | partition setup +12.2 ps, hold +12.6 ps; top setup +39.7 ps, hold +10.9 ps | sign-off |
| Flat timing, all modes | no negative slack | setup +27.3 ps (SS), hold +12.3 ps (FF) | own flat timing check |
| Scan capture, flat | no negative hold | +46.5 ps (SS), +13.6 ps (FF) | own scan capture check |
| Throughput | 4 samples per cycle | 4.000 | bench workload run |
| Filter update | at most 2,048 cycles | 506 in the workload, 737 worst case by count | bench; filter specification |
| Rate switch, routed netlist with SDF | no mux output pulse under 0.444 ns, resume within 64 cycles, no overflow | mux output 0.444/0.445 ns at SS and FF; 48 cycles; no overflow | own rate switch run, run 9 |
| `clk_core_out` and `aclk_out` pulses | reported | `clk_core_out` 0.464/0.425 ns (SS), 0.451/0.438 ns (FF); `aclk_out` high 0.456 ns (SS), 0.451 ns (FF) | own rate switch run; listed miss at `clk_core_out` |
| Partition utilization | 58% | 58.8% | own floorplan check |
| Top utilization | 52% | 53.7%, SRAMs upright | own floorplan check |
| Die | outline goals 7,782 and 46,291 um2 | partition 169.506 x 45.900 um (7,780.3 um2), die 174.636 x 262.170 um (45,784 um2) | sign-off goals |
| Channels | at most 12 um | 4.02 to 4.59 um | own floorplan check |
| SLVT share | at most 32% | 6.5% partition, 4.8% top | own floorplan check |
| Core insertion and skew | 600 ps, 100 ps | 351.8 ps, 58.1 ps at SS | own clock-tree check, flat |
| adc_clk insertion and skew | 550 ps, 80 ps | 187.2 ps, 25.5 ps at SS | same |
| Static IR drop | 1% partition, 2% top | 0.30%; 1.27% top | sign-off |
| Power, workload at TT | | 17.12 mW partition, 135.7 mW top | sign-off |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off |
| Mutants | 85% and 70% | partition 28 of 30 and 20 of 20 by the design's own bench, which binds at a release; top 30 of 30 and 18 of 20, the two survivors shown unobservable | sign-off |
| Placed cells, whole block | about 119,000 and six SRAMs | 155,214 logic cells (the top's 38,566 and 4 x 29,162) and six SRAMs, fill, decap and tap cells apart | `make instance-count` |
| Top's own size | about 15,000 instances estimated | 28,342 cells at synthesis, by unit in the specification, section 3.6 | synthesis, run 5 |

The whole block holds 30% more cells than the requirements' estimate. The
partition's 29,162 are its 26,129 synthesized cells with the scan, clock tree
and repair buffers; the top's 38,566 are its synthesized cells, about twice
the estimate for the reasons per unit in the specification's section 3.6,
with its clock trees and the hold and repair buffers.

Closed: RTL, reference model, the twelve-run bench and a partition bench;
constraints for three modes and a capture view; both levels routed to GDS with
no router or DRC violation and signed off; the rate switch's pulse limit at
the mux output on the routed netlist with SDF delays; the project's own checks
(scan shift through all 18 chains, four-state reset, flat timing, scan
capture, clock trees, floorplan targets, worst paths by class with the
clock-gating checks, and the top's hand-off LEF and Liberty against its layout
and flat timing), each seen to fail on its bad input; the hand-off views with
the capture constraints (`make handoff`); CI (`make ci`).

Open: `clk_core_out` in the rate switch run (above), a listed miss of the
project's own run: the core tree's buffers and the output buffers fall more
slowly than they rise; a tree of inverters and inverting output stages were
not tried. Two of the top's drawn control mutants survive and are shown
unobservable: a sum-bank shift of band 3, which only moves bits that are
always zero because band 3's neighbour input is tied to 0, and an
accumulator's window-open flag, which is set only while a sum is in the input
stage, when no filter read can be served (`make prove-mutants`). The
partition's setup margin fell from +34.5 to +12.2 ps with the outline derived
again at release 1.0 and was not recovered. The SRAMs have only a typical
timing view, derated 10% each way, and their power is the specification's
figure, so paths through them and the drop at them are estimates (run 7 gives
the share). The SPEF of the hand-off holds the one extraction that ASAP7's
rules give, under each corner's name.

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
