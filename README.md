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

Figures are from commit 64983b9. The partition's come from its whole
sign-off run; the top's from its last whole run, made on a layout whose RTL was
one revision older (the accumulator's window drop), and from the flow's own
reports of the rebuilt layout. Neither level is signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS | 0.8889 ns | partition setup +36.7 ps, hold +12.2 ps; top setup +24.0 ps, hold +12.9 ps | partition sign-off; top flow report |
| Throughput | 4 samples per cycle | 4.000 | bench workload run |
| Filter update | at most 2,048 cycles | 506 in the workload, 737 worst case by count | bench; filter specification |
| Partition utilization | 58% | 55.9% | flow report |
| Top utilization | 52% | 49.5% (SRAMs upright) | flow report |
| Channels | at most 12 um | 4.1 um | flow report |
| SLVT share | at most 32% | 5.4% partition, 6.4% top | flow report |
| Core insertion and skew | 600 ps, 100 ps | 383.6 ps, 77.1 ps at SS | own clock-tree check, top at clock-tree stage |
| adc_clk insertion and skew | 550 ps, 80 ps | 171.4 ps, 21.0 ps | same |
| Static IR drop | 1% partition, 2% top | partition passes; top 3.33% VDD, 3.07% VSS | sign-off runs |
| Coverage | 90% lines and branches | 100% lines, 99.8% branches | top function checks |
| Mutants | 85% and 70% | top 26 of 30 and 18 of 20; partition draw 24 of 30 | sign-off runs |

Closed: RTL, reference model and twelve-run bench (all pass in Verilator and
the four-state simulator); constraints for three modes; both levels routed to
GDS with no router or DRC violation; the partition passes every sign-off check
but mutants; CI (`make ci`) passes in about 10 minutes.

Open, listed in `signoff/pending`: the partition's mutant score (80%); the
top's static drop; the top's levels check, which waits for the partition. The
top's clock-tree, electrical and crossing fixes went into its rebuilt layout,
which has not been through a whole sign-off run. The top's utilization is
under 52% with upright SRAMs, and scan capture timing with scan_en at 0 is
repaired in the partition only. RTL freeze is not declared yet.

## Using the repository

The project needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, placement and routing, simulation and equivalence checking), the
OpenROAD tools, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and the sign-off command `signoff`, which judges every level.
Only a `SIGNOFF PASS` of that command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the band's flow through global placement, its floorplan and scan check, its equivalence to the RTL, and early sign-off of both levels |
| `make place` | both levels through detailed placement |
| `make route` | both levels to GDS, with the partition's views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both levels and the project's own checks |

`build/` holds every result and is never committed. It may be a link to a
folder elsewhere.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan, clocking, budgets and test plan
- [doc/interface.rst](doc/interface.rst): ports, registers and bit-exact arithmetic
- [doc/filter.rst](doc/filter.rst): the calibration filter
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/runs.rst](runs/runs.rst): the runs table and a record of each deciding run
