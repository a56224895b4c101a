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

Release 1.0 is commit d19fc1c. From a clean checkout of it, `make signoff`
rebuilt both levels to GDS, `signoff run --release` gave SIGNOFF PASS for
`aln_band` and for `langur_aln` in all three modes at SS, TT and FF, and every
project check passed (run 8 in [runs/runs.rst](runs/runs.rst)). The figures
below come from that run; runs/signoff.csv holds the same figures from the
recorded runs of commit 1766c3b, whose layouts are the same. The records of
the release run were committed after it, with no change to an input of the
layouts.

The block is not signed off as a whole, because one target of the
requirements is open: on the routed netlist with SDF delays, the rate switch
run sees the fast clock's steady low pulse at 0.437 ns at the clock mux output
and 0.422 ns at `clk_core_out` at SS (0.442 ns and 0.434 ns at FF), against
0.444 ns. The cells of the clock path fall more slowly than they rise, and the
testbench drives clk_fast with a 0.444 ns high and 0.445 ns low phase, so any
real clock path misses by its duty-cycle distortion. No switch cuts a pulse
(0.452 ns at the mux, 0.467 ns at `clk_core_out`), output resumes 48 core
cycles after the new clock and no FIFO overflows (run 6). The item stands in
signoff/pending.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS | 0.8889 ns | partition setup +12.2 ps, hold +12.6 ps; top setup +35.8 ps, hold +9.3 ps | sign-off |
| Flat timing, all modes | no negative slack | setup +23.4 ps (SS), hold +11.7 ps (FF) | own flat timing check |
| Scan capture, flat | no negative hold | +43.5 ps (SS), +11.7 ps (FF) | own scan capture check |
| Throughput | 4 samples per cycle | 4.000 | bench workload run |
| Filter update | at most 2,048 cycles | 506 in the workload, 737 worst case by count | bench; filter specification |
| Rate switch, routed netlist with SDF | pulses of at least 0.444 ns, resume within 64 cycles, no overflow | 0.437 ns (SS) and 0.442 ns (FF) at the mux, 0.422 and 0.434 ns at `clk_core_out`; 48 cycles; no overflow | open; own rate switch run |
| Partition utilization | 58% | 58.8% | own floorplan check |
| Top utilization | 52% | 53.0%, SRAMs upright | own floorplan check |
| Die | outline goals 7,782 and 46,291 um2 | partition 169.506 x 45.900 um (7,780.3 um2), die 174.636 x 262.170 um (45,784 um2) | sign-off goals |
| Channels | at most 12 um | 4.02 to 4.59 um | own floorplan check |
| SLVT share | at most 32% | 6.5% partition, 5.1% top | own floorplan check |
| Core insertion and skew | 600 ps, 100 ps | 341.3 ps, 57.3 ps at SS | own clock-tree check, flat |
| adc_clk insertion and skew | 550 ps, 80 ps | 187.1 ps, 25.5 ps at SS | same |
| Static IR drop | 1% partition, 2% top | 0.30%; 1.27% top | sign-off |
| Power, workload at TT | | 17.12 mW partition, 135.7 mW top | sign-off |
| Coverage | 90% lines and branches | 100% and 100% at both levels | sign-off |
| Mutants | 85% and 70% | partition 28 of 30 and 20 of 20 by the design's own bench, which binds at a release; top 30 of 30 and 18 of 20, the two survivors shown unobservable | sign-off |
| Top's own size | about 15,000 instances estimated | 28,342 cells at synthesis, by unit in the specification, section 3.6 | synthesis, run 5 |

Closed: RTL, reference model, the twelve-run bench and a partition bench;
constraints for three modes and a capture view; both levels routed to GDS with
no router or DRC violation and signed off; the project's own checks (scan
shift through all 18 chains, four-state reset, flat timing, scan capture, clock
trees, floorplan targets, worst paths by class with the clock-gating checks,
and the top's hand-off LEF and Liberty against its layout and flat timing),
each seen to fail on its bad input; the hand-off views (`make handoff`); CI
(`make ci`).

Open: the rate switch's pulse limit on the routed netlist (above). Two of the
top's drawn control mutants survive and are shown unobservable: a sum-bank
shift of band 3, which only moves bits that are always zero because band 3's
neighbour input is tied to 0, and an accumulator's window-open flag, which is
set only while a sum is in the input stage, when no filter read can be served
(`make prove-mutants`). The SRAMs have only a typical timing view, derated
10% each way, and their power is the specification's figure, so paths through
them and the drop at them are estimates (run 7 gives the share). The SPEF of
the hand-off holds the one extraction that ASAP7's rules give, under each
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
| `make rate-switch-sdf` | the rate switch run on the routed netlist with SDF delays at SS and FF |

`build/` holds every result and is never committed. It may be a link to a
folder elsewhere.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking, budgets and test plan
- [doc/interface.rst](doc/interface.rst): ports, registers and bit-exact arithmetic
- [doc/filter.rst](doc/filter.rst): the calibration filter
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/runs.rst](runs/runs.rst): the runs table and a record of each deciding run
