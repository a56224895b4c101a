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

Both levels are signed off: `signoff run` gives SIGNOFF PASS for `aln_band`
(commit f69a49d) and for `langur_aln` (commit 6b4edbc), in all three modes at
SS, TT and FF, and the project's own checks pass on the same routed layouts.
The RTL is frozen at commit 6b4edbc. The figures below come from those runs
(run 4 in [runs/runs.rst](runs/runs.rst)); the partition's layout did not
change between the two commits.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS | 0.8889 ns | partition setup +34.5 ps, hold +11.7 ps; top setup +23.4 ps, hold +12.6 ps | sign-off |
| Flat timing, all modes | no negative slack | setup +9.6 ps (SS), hold +12.8 ps (FF) | own flat timing check |
| Scan capture, flat | no negative hold | +36.9 ps (SS), +12.8 ps (FF) | own scan capture check |
| Throughput | 4 samples per cycle | 4.000 | bench workload run |
| Filter update | at most 2,048 cycles | 506 in the workload, 737 worst case by count | bench; filter specification |
| Partition utilization | 58% | 58.9% | own floorplan check |
| Top utilization | 52% | 53.1%, SRAMs upright | own floorplan check |
| Die | derived outline, 46,291 um2 | 175.662 x 263.520 um | sign-off goal |
| Channels | at most 12 um | 4.05 to 4.58 um | own floorplan check |
| SLVT share | at most 32% | 5.4% partition, 6.8% top | own floorplan check |
| Core insertion and skew | 600 ps, 100 ps | 354.4 ps, 66.3 ps at SS | own clock-tree check, flat |
| adc_clk insertion and skew | 550 ps, 80 ps | 186.4 ps, 25.2 ps at SS | same |
| Static IR drop | 1% partition, 2% top | 0.31%; 1.23% VDD, 1.27% VSS | sign-off |
| Power, workload at TT | | 16.85 mW partition, 134.8 mW top | sign-off |
| Coverage | 90% lines and branches | top 100% and 99.8%, partition 100% and 100% | sign-off |
| Mutants | 85% and 70% | partition 30 of 30 and 20 of 20 (28 of 30 by the design's bench alone, which binds at a release); top 27 of 30 and 18 of 20, 28 of 30 with the bench of commit 674992e | sign-off; function checks of that commit |

Closed: RTL, reference model, the twelve-run bench and a partition bench
(all pass in Verilator and the four-state simulator); constraints for three
modes and a capture view; both levels routed to GDS with no router or DRC
violation and signed off; the project's own checks (scan shift through all 18
chains, four-state reset, flat timing, scan capture, clock trees, floorplan
targets), each seen to fail on its bad input; CI (`make ci`) in about 10
minutes. `signoff/pending` holds no row. `make signoff` on a clean checkout
of commit b170e5e rebuilt both levels to GDS and gave SIGNOFF PASS on both,
with every project check passing.

Open: four of the top's drawn mutants survive (a carry of one partition's
lag-3 sum, the first stage of a write-pointer synchronizer, the sum-bank
shift of one partition and an accumulator's window-open flag), and one
accumulator branch (corr_accum, line 169) is never taken. Both bars are met.
As far as the bench work found, the first and third alter only lag sums that
the filter does not read in that window kind, the second moves the FIFO's
start by less than the word that the specification allows, and the fourth
feeds a busy flag that the shipping order already covers; none is proved
unobservable. The partition's own bench catches the sum-bank shift in the
partition's draw. The SRAMs have only a
typical timing view, derated 10% each way, and their power is the
specification's figure, so paths through them and the drop at them are
estimates.

## Using the repository

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, placement and routing, simulation and equivalence checking), the
OpenROAD tools, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and the sign-off command `signoff`, which judges every level.
Only a `SIGNOFF PASS` of that command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the band's flow through global placement, its floorplan and scan check, its equivalence to the RTL, and early sign-off of both levels |
| `make place` | both levels through detailed placement |
| `make route` | both levels to GDS, with the partition's views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both levels and the project's own checks |
| `make own-checks` | the project's own checks on the routed layouts; `make own-checks-bad` shows each failing on its bad input |

`build/` holds every result and is never committed. It may be a link to a
folder elsewhere.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking, budgets and test plan
- [doc/interface.rst](doc/interface.rst): ports, registers and bit-exact arithmetic
- [doc/filter.rst](doc/filter.rst): the calibration filter
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/runs.rst](runs/runs.rst): the runs table and a record of each deciding run
