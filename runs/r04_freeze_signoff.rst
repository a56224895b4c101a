.. ============================================================================
.. r04_freeze_signoff.rst : sign-off of both levels at RTL freeze
.. ============================================================================

=========================================
Run 4: sign-off of both levels at freeze
=========================================

Both levels were rebuilt from synthesis to GDS and judged whole with
``signoff run -j 4 --record``, the partition first. The partition passes
every check. The top's first run of this series failed four checks, which
were mended in the flow and the constraints, and its second run is given
below. The project's own checks ran on the routed databases of the same
layouts (``make own-checks``).

Causes and fixes
================

Static drop at the top. The drop of run 3 (3.34% on VDD) sat at the four
64x64 SRAMs. Each draws 3 mW through an outline 8.4 um wide, which the top's
M5 straps crossed twice, and the nearest M7 strap was 10.8 um away. The
cells next to them already stood at 1.8%. The SRAMs now have a grid of their
own (M5 at 1.08 um, M6 at 2.7 um), M7 runs at 5.4 um and the M8/M9 mesh at
10.8 um.

Scan capture between a partition's two clocks. Flat timing showed the
partition's FIFO paths from adc_clk to clk_core 68.8 ps short of hold under
scan_clk, because the top's scan_clk reached the adc test muxes 15 to 100 ps
before the core tree reached the partition's clk_core pins. The top's
constraints see the partition as a box and cannot repair them. Each adc test
mux now takes scan_clk from the core root, so both pins hang on the core
tree, and the partition's scan views give these crossings 60 ps of extra hold
uncertainty. The flat check of the functional modes also lacked the
partition's own crossing exceptions, so it reported these paths as misses
there too; it now repeats them for each copy.

Utilization. The outline took 10% of growth for the partition and 35% for
the top from the first estimates; the routed layout showed 6% and 28%. With
the measured growth and each target aimed half a point high, the partition
measures 58.9% and the top 53.1%, with every SRAM upright.

Top misses of the first run. The inverted test_mode reached the six test
muxes over one net that placement priced as a clock wire, and routed it had
0.88 ns of slew at SS against 0.32 ns. Four scan inputs met the partition
with no port buffer, scan_out[17] was timed from the core clock although its
chain ends in the pass-through domain, and a lockup-latch allowance matched
nothing. A buffer now stands beside each test mux, every scan input has a
port buffer, scan_out[17] counts from pt_clk, and the allowance went. Those
edits moved the layout enough that an SRAM write path missed setup by
15.8 ps after routing, with six hold buffers on it. Each SRAM clock pin now
joins its leaf's input net instead of the leaf, so its own buffer no longer
makes it late; the write data then needs less hold padding, and the top
closed at +10.4 ps in the flow.

==========================  ==================  ==================
Figure                      Run 3               Run 4
==========================  ==================  ==================
Top static drop, VDD        3.34%               1.23%
Partition utilization       55.8%               58.9%
Top utilization             51.2%               53.1%
Flat scan capture hold, FF  not timed           +12.8 ps
Flat capture hold, first    -68.8 ps            --
run, before the clock
change
Partition mutants           24 of 30            30 of 30, 20 of 20
Top mutants                 26 of 30            27 of 30, 18 of 20
==========================  ==================  ==================

Partition
=========

``signoff run -j 4 signoff/aln_band.toml --record`` at commit f69a49d gave
SIGNOFF PASS. Setup +34.5 ps and hold +11.7 ps (SS, full_rate), die
7,781.4 um2, cells 4,445.3 um2, power 16.85 mW at TT, static drop 0.31%.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 100 % (at least 70), 20 of 20 caught
   ir drop/VDD 0.30843 % (at most 1), 2.16 mV at clkbuf_3_7__f_clk_core
   SIGNOFF PASS aln_band: 27 passed

Top
===

The first run of this series, at commit b11fa34 with the layout before the
last fixes above, failed structure, crossings and electrical, and levels only
on a pending row that no longer applied; its static drop already passed with
each partition at the 16.85 mW of its own run. The second run,
``signoff run -j 4 signoff/langur_aln.toml --record`` at commit 6b4edbc, gave
SIGNOFF PASS. Setup +23.4 ps and hold +12.6 ps, die 46,290 um2, cells
6,158 um2, power 134.8 mW at TT, static drop 1.23% on VDD and 1.27% on VSS.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        75 of 75 items passed
   PASS  corners      14 of 14 items passed
   PASS  power        9 of 9 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        22 of 22 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   ir drop/VDD 1.233 % (at most 2), 8.63 mV at u_corr_accum_1.u_sram.u_macro
   ir drop/VSS 1.2674 % (at most 2), 8.87 mV at u_corr_accum_1.u_sram.u_macro
   mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   coverage lines 100 % (at least 90), 1241 of 1241 covered
   coverage branches 99.814 % (at least 90), 536 of 537 covered
   SIGNOFF PASS langur_aln: 29 passed

Project checks
==============

``make own-checks`` on the routed databases of the same layouts, and
``make own-checks-bad``, in which each check failed on its bad input.

.. code-block:: text

   scan_shift: PASS aln_band: 4 chains of 1245 to 1246 flops shifted and compared
   scan_shift: PASS langur_aln: 18 chains of 516 to 6385 flops shifted and compared
   reset_x: PASS rtl: 17 control outputs known for 3000 ns after reset
   reset_x: PASS netlist: 17 control outputs known for 3000 ns after reset
   flat_timing: PASS all 9 scenes
   scan_capture: PASS all 2 scenes
   clock_tree: PASS all 6 scenes
   floorplan_targets: PASS SLVT, utilization and channels

   full_rate_SS     setup WNS 9.6 hold WNS 36.7 ps
   full_rate_FF     setup WNS 248.6 hold WNS 12.8 ps
   reduced_rate_SS  setup WNS 9.6 hold WNS 36.7 ps
   scan_shift_FF    setup WNS 2254.6 hold WNS 12.8 ps
   scan_capture_SS  setup WNS 1915.0 hold WNS 36.9 ps
   scan_capture_FF  setup WNS 2139.5 hold WNS 12.8 ps
   full_rate_SS     core insertion 354.4 skew 66.3, adc insertion 186.4 skew 25.2 ps
   full_rate_FF     core insertion 222.1 skew 43.4, adc insertion 108.3 skew 14.2 ps
   aln_band    SLVT 5.4 %, utilization 58.9 %
   langur_aln  SLVT 6.8 %, utilization 53.1 %, channels 4.050 to 4.578 um

These answer three review findings. B1: the outline of the specification's
section 3.6 gives 58.9% and 53.1%. B2: core insertion 354.4 ps against
600 ps and skew 66.3 ps against 100 ps at SS, adc insertion 186.4 ps and
skew 25.2 ps per band at most. O4: no multicycle path is declared between
core and aclk, and the worst path into aclk has +135.2 ps at SS.

Not checked
===========

The SRAMs have a typical timing view only, derated 10% each way, so paths
that touch them are estimates, and their power is the figure of the
specification. Three of the top's 30 drawn mutants survived this run, and two of its 20
control mutants: a carry bit of a partition's lag-3 sum, one bit of the
filter's integer-to-float stage, the first stage of a write-pointer
synchronizer stuck at 0, the window-end shift of a partition's sum banks
stuck at 1, and the window-open flag of one accumulator. Both draws pass
their bars. A later bench check with 2048-cycle windows (commit 674992e)
catches the integer-to-float bit: ``signoff run --only
design,bench,coverage,mutants`` then gave 28 of 30 and 18 of 20, with
gatesim and the other checks not re-run for that bench. The other four
remain, and no proof that they are unobservable was attempted. One branch of
the accumulator (corr_accum, line 169) is never taken by the bench.

Clean checkout
==============

``make signoff THREADS=8`` in a fresh clone of commit b170e5e rebuilt both
levels from synthesis to GDS, ran the sign-off command on both and the
project's checks, and ended with SIGNOFF PASS for ``aln_band`` (27 passed)
and ``langur_aln`` (29 passed) and every project check passing. The lock
check found no locked set beside the clone to compare with, and was not
applicable there.
