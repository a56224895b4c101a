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

Release 1.7 mends one fault of the coarse acquisition that simulation from
the ports found in release 1.6, on one new layout of both levels (run 18 in
[runs/runs.rst](runs/runs.rst)). A pilot restart or an adc reset shortly
after a coarse window made another coarse window due while the first
window's whole-word step was still on its way from the filter, and the
filter then applied the step twice. Each accumulator now drives the band's
new `coef_pending` input until the step has reached the band, and a due
coarse window waits for it (specification, section 1.2). The bench runs
coarse_restart and coarse_adc_reset, and the partition bench's
coarse_pending, fail on release 1.6's RTL and pass now. The documents also
say that clk_slow must stay stopped at power-on until clk_fast has given six
falling edges, which the clock mux's unreset flip-flops need (integration
notes, section 5). On the new layout the routed ECO stage resizes the
drivers of pins over their slew limit, and clk_core_out's chain was chosen
again for the new clock tree.

Release 1.7 is signed off: on the layouts of commit 690f93d, built with
`make THREADS=5 views-band` and `make THREADS=6 route views` (the layouts
repeat exactly only at these thread counts), `make signoff-band` and `make
signoff-top` with `SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for `aln_band`
and `langur_aln` in all three modes at SS, TT and FF (runs 96 and 98), in
work trees that held that commit's RTL, bench and documents. A clean clone
rebuilt the same DEF, netlists and SPEF byte for byte, and GDS that compare
equal. A clean checkout of commit 87f84d0 beside the locked limits, on
the clean clone's build, gave SIGNOFF PASS for both levels with
`SIGNOFF_FLAGS=--release` (runs 99 and 100). On the work tree's build `make
rate-switch-sdf` passed at SS and FF, `make handoff` passed, and the
project's own checks passed but the floorplan targets (the top's 47.9%).
The figures below come from that build.

| Target | Specification | Release 1.7 | Release 1.6 | Source |
|---|---|---|---|---|
| Core clock, SS | 0.8889 ns | partition setup +33.9 ps, hold +6.2 ps; top setup +35.8 ps, hold +1.9 ps | partition +35.3 / +8.9 ps; top +10.2 / +0.9 ps | sign-off |
| Flat timing, all modes | no negative slack | setup +12.3 ps (SS), hold +3.5 ps (FF) | +2.6 ps, +3.1 ps | own flat timing check |
| Scan capture, flat | no negative hold | +1,802.4 ps setup (SS), +3.5 ps hold (FF) | +1,795.0 ps, +3.1 ps | own scan capture check |
| Clock gate timing | no negative slack | every gate class in both functional modes at SS and FF; worst setup +99.7 ps (filter gates, SS), worst hold +21.8 ps (AXI register gates, FF) | +113.2 ps, +19.2 ps | own path class check |
| Clock polarity | true clock at every sink | every register, gate, SRAM, partition pin and forwarded clock of both levels | the same | own clock polarity check |
| Power, workload at TT | at most 122.1 mW for the whole block | 101.76 mW (partition 17.30 mW, top's own logic 13.13 mW) | 100.79 mW (17.21, 12.53) | sign-off's power_mw of both levels |
| Power, SRAMs at their fixed figures alone | | 98.33 mW | 97.36 mW | same, less the SRAM views' power |
| Flip-flops behind a clock gate | banks of 8 or more that hold under one enable | partition 22.1%, top 51.0% | 22.1%, 51.0% | own gated share check |
| Throughput | 4 samples per cycle | 4.000 | 4.000 | bench workload run |
| Filter update | at most 2,048 cycles | 506 in the workload, 737 worst case by count | the same | bench; filter specification |
| Rate switch, routed netlist with SDF | no mux output pulse under 0.444 ns, resume within 64 cycles, no overflow | mux output at least 0.444 ns at SS and FF; 48 cycles; no overflow | the same | own rate switch run, 1 fs precision |
| `clk_core_out` pulses | at least 0.444 ns (the run's monitor) | 0.444/0.444 ns at SS and FF (444.582/444.418 ps at SS, 444.481/444.519 ps at FF by the clock path report) | 0.444/0.444 ns | own rate switch run |
| Shortest pulse at a flip-flop clock pin, static | reported | 439.4 ps (SS), 440.3 ps (FF) | 436.9 ps, 440.8 ps | clock path report |
| Partition utilization | 58%, judged 57.5 to 58.5% | 57.9% | 57.8% | own floorplan check |
| Top utilization | 52%, judged 51.5 to 52.5% | 47.9%, SRAMs upright, a miss under the band | 49.0%, a miss | own floorplan check |
| Growth from the scan netlist | 6% partition, 25% top (outline) | 5.1%, 13.0% | 5.1%, 12.2% | `make growth-table` |
| Hold cells | reported | partition 563, top 1,232 | 545 and 1,436 | `make growth-table` |
| Die | outline goals 7,782 and 46,291 um2 | partition 168.966 x 45.900 um (7,755.5 um2), die 174.096 x 261.360 um (45,502 um2) | 169.074 x 45.900 um, 173.664 x 260.550 um | sign-off goals |
| Channels | at most 12 um | 4.07 to 5.36 um between partitions and to the north edge | 4.04 to 5.43 um | own floorplan check |
| SLVT share | at most 32% | 6.9% partition, 10.0% top | 8.3%, 8.4% | own floorplan check |
| Core insertion and skew | 600 ps, 100 ps | 375.8 ps, 83.8 ps at SS | 378.1 ps, 73.0 ps | own clock-tree check, flat |
| adc_clk insertion and skew | 550 ps, 80 ps | 196.0 ps, 29.5 ps at SS | 174.7 ps, 29.1 ps | same |
| Static IR drop | 1% partition, 2% top | 0.46% partition, fed where the top's straps cross its pins; 1.26% top | 0.39%; 1.25% | sign-off |
| Coverage | 90% lines and branches | 100% and 100% at both levels | 100% and 100% | sign-off |
| Mutants | 85% and 70% | partition 29 of 30 and 20 of 20 (27 of 30 by the design's own bench, which binds at a release); top 30 of 30 and 19 of 20, the survivor proved unobservable | partition 29 of 30 and 20 of 20; top 29 of 30 and 18 of 20 | sign-off; `make prove-mutants` |
| Placed cells, whole block | about 119,000 and six SRAMs | 144,278 logic cells (the top's 31,606 and 4 x 28,168) and six SRAMs, fill, decap and tap cells apart | 143,503 | `make instance-count` |

Closed: the coarse step applied twice after a restart that follows a coarse
window, with its tests; the five faults of release 1.5, each with its test;
the RTL, reference model and the twelve-run bench and partition bench; the
clock tree plan, its review and the inverter trees at both levels;
constraints for three modes and a capture view; both levels routed to GDS
with no router or DRC violation and signed off; the power goal; the rate
switch's pulse limit at the mux output and at `clk_core_out` on the routed
netlist with SDF delays at SS and FF; the reviews of the revised plans
(design review, sections 5 and 6); the partition's utilization and its IR
drop fed at the top's crossings; the project's own checks that pass (scan
shift through all 18 chains in the layout's order, four-state reset, flat
timing, scan capture, clock trees, clock polarity, path classes, the top's
hand-off LEF and Liberty against its layout and flat timing, the gated
share, the mutant proofs and the partition's IR feed points), each seen to
fail on its bad input; CI (`make ci`).

Open: the top's utilization is 47.9%, 3.6 points under its band, on
release 1.4.1's outline, since the outlines derived from the smaller growth
did not route (runs 16 and 17); it is the one row of signoff/pending. The
top's hold margin is thin: +1.9 ps at FF in sign-off, and +3.5 ps in flat
timing. The global route gate stays at 7% of the period (run 17, section
3). Two review findings stay open: a coarse peak at a half-word offset
needs a pilot of 16 output steps against the fine test's 8, so a coarse
window in the gain loop's undershoot can leave a band not acquired until
the next `pilot_start` (F3); and the pilot source's latency is referred to
the generators' chip, whose cycle moves by one against the `pilot_start`
pin (F10). A re-acquisition that waits for a step on its way takes about
one update longer. The new bench runs place each pilot 3.5 samples early
or 4.5 samples late, not anywhere from 3.0 to 3.9, their seeds vary only
the adc reset lengths, and no run restarts a band while its coarse window
waits in the fill bank behind a busy filter or in manual coefficient mode.
The bench's band checker keeps at most 512 hypotheses and searches 160
words after a filter load, so a load that stays invisible longer, as with
drifts of 1 to 4 steps, can fail it falsely, and its lock survives a
power-up until the first valid words; the rate switch monitor counts one
cycle fewer than the documents when it runs without delays. The aclk
branch's spread (design review, A3) sets the hold cells left on aclk paths.
One of the top's drawn mutants survives the bench and is proved
unobservable by `make prove-mutants`, whose harnesses tie the adc side's
reset status to the restart flag, an assumption the RTL does not hold (the
reset ends before the flag clears). The partition's mutant 13, the
generators' seed load at a core reset stuck off, survives too: a band uses
its generators only after a pilot restart reloads them, so no port shows
it, and it is not proved. The SRAMs have only a typical timing view,
derated 10% each way, and their power is the specification's figure, so
paths through them and the drop at them are estimates. The layout's timer
misjudges the slew of the library's delay cells and of long resistive nets
against sign-off's timer; the flow keeps delay cells off nets over 20 um,
splits the top's scan_en leaves, and in the routed repair only resizes the
drivers of pins that the extracted layout reads over their limit (runs 11,
13, 14 and 18). The SPEF of the hand-off holds the one extraction that
ASAP7's rules give, under each corner's name.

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
| `make clock-out-chain-choice` | every combination of cells for `clk_core_out`'s own feeding inverter, its leaf (a NAND or NOR gate with tied inputs or with one input switching) and its pair, timed in place at SS and FF from the tree inverter in front of the chain, and ranked against the held cells' exact pulses; a choice goes into flow/langur_aln/clock_out_pair.tcl and is confirmed by `make rate-switch-sdf` |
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
