.. ============================================================================
.. r08_release_signoff.rst : recorded and release sign-off of both levels
.. ============================================================================

=============================================
Run 8: recorded and release sign-off, 1766c3b
=============================================

Commit 1766c3b was cloned afresh and built from synthesis to GDS by
``make signoff``. Its first attempt, with ``--release --record`` together,
stopped at once: the sign-off command compares a release with the record and
writes the record only in a run of its own. Both levels were then judged
whole with ``signoff run -j 4 --record``, the partition first, and the
project's own checks had run on the same layouts. runs/signoff.csv holds the
figures of these runs.

These recorded runs were made in a checkout with no locked copy of the
specification's limits beside it, so their lock check was not applicable and
compared nothing; the excerpts below leave that line out. The release run at
the end of this record compared both limit files and passed.

Changes since run 4
===================

The RTL lost the filter's second copy of the gain state (run 5). The capture
view's outputs no longer take hold from their own edge (run 7), which took
about 190 ps of hold buffers off the pass-through outputs. The outline was
derived again (specification, section 3.6) and the partition is held to its
outline goal. The top's two chains are handed out in name order, which keeps
scan_out[17] on the pass-through clock. The test_mode net at the top is now
repaired with its case analysis lifted in every mode; a layout of this
series showed it at 1.35 ns of slew at the partitions' pins, against 0.32 ns,
in a partial run before that fix.

The figures before and after are listed below.

=========================  ==================  ==================
Figure                     Run 4               Run 8
=========================  ==================  ==================
Partition setup, SS        +34.5 ps            +12.2 ps
Partition hold             +11.7 ps            +12.6 ps
Top setup, SS              +23.4 ps            +35.8 ps
Top hold                   +12.6 ps            +9.3 ps
Flat setup, SS             +9.6 ps             +23.4 ps
Flat hold, FF              +12.8 ps            +11.7 ps
Partition die              7,781.4 um2         7,780.3 um2
Top die                    46,290 um2          45,784 um2
Top utilization            53.1%               53.0%
Top's own synthesis        29,255 cells        28,342 cells
Top static drop            1.23%               1.27%
Top power, TT              134.8 mW            135.7 mW
Top mutants                27 of 30, 18 of 20  30 of 30, 18 of 20
=========================  ==================  ==================

The partition's setup fell by 22 ps with its new outline, which is one site
narrower than the derivation and one row taller than at freeze; it has not
been recovered. The two surviving top mutants are shown unobservable by the
proofs of ``make prove-mutants``.

Partition
=========

``signoff run -j 4 signoff/aln_band.toml --record`` gave SIGNOFF PASS: setup
+12.2 ps and hold +12.6 ps, die 7,780.3 um2, power 17.12 mW at TT, static
drop 0.30%, mutants 28 of 30 and 20 of 20 by the design's own bench.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 12 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  equiv        5 of 5 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 84 s
   PASS  crossings    8 of 8 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 326 s
   PASS  slack        54 of 54 items passed, 326 s
   PASS  corners      14 of 14 items passed, 326 s
   PASS  routing      6 of 6 items passed, 360 s
   PASS  grid         7 of 7 items passed, 496 s
   PASS  bench        16 of 16 items passed, 587 s
   PASS  rtl          6 of 6 items passed, 673 s
   PASS  coverage     3 of 3 items passed, 684 s
   PASS  constrained  26 of 26 items passed, 720 s
   PASS  clocks       24 of 24 items passed, 720 s
   PASS  exceptions   3 of 3 items passed, 720 s
   PASS  sdc          30 of 30 items passed, 720 s
   PASS  power        4 of 4 items passed, 770 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  gatesim      24 of 24 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1088 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aln_band: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record

Top
===

``signoff run -j 4 signoff/langur_aln.toml --record`` gave SIGNOFF PASS:
setup +35.8 ps and hold +9.3 ps, die 45,784 um2, power 135.7 mW at TT,
static drop 1.27%, mutants 30 of 30 and 18 of 20.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  crossings    9 of 9 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  parasitics   3 of 3 items passed, 557 s
   PASS  electrical   19 of 19 items passed, 558 s
   PASS  slack        75 of 75 items passed, 560 s
   PASS  corners      14 of 14 items passed, 560 s
   PASS  routing      6 of 6 items passed, 579 s
   PASS  rtl          7 of 7 items passed, 630 s
   PASS  power        9 of 9 items passed, 794 s
   PASS  macros       15 of 15 items passed, 838 s
   PASS  coverage     5 of 5 items passed, 880 s
   PASS  bench        22 of 22 items passed, 889 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  constrained  26 of 26 items passed, 1283 s
   PASS  clocks       21 of 21 items passed, 1283 s
   PASS  exceptions   3 of 3 items passed, 1283 s
   PASS  sdc          36 of 36 items passed, 1284 s
   PASS  gatesim      24 of 24 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1848 s
   PASS  mutants      2 of 2 items passed, 2116 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS langur_aln: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, faults, record

Release run
===========

Commit d19fc1c, which adds the records of the runs above and the mutant
proofs to 1766c3b and changes no input of the layouts, was cloned afresh
beside the locked limits and built by ``make signoff SIGNOFF_FLAGS=--release``.
Both levels gave SIGNOFF PASS with the release bars, the lock check compared
both limit files, and the record check found every figure equal to
runs/signoff.csv. The layouts came out the same as those of 1766c3b (top
flow's setup +23.4 ps, the same figures in both reports). The project's own
checks, ``make handoff`` and ``make rate-switch-sdf`` followed on the same
build.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  equiv        5 of 5 items passed, 77 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  crossings    8 of 8 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 106 s
   PASS  routing      6 of 6 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 566 s
   PASS  rtl          6 of 6 items passed, 566 s
   PASS  electrical   19 of 19 items passed, 567 s
   PASS  slack        54 of 54 items passed, 568 s
   PASS  corners      14 of 14 items passed, 568 s
   PASS  power        4 of 4 items passed, 792 s
   PASS  coverage     3 of 3 items passed, 826 s
   PASS  constrained  26 of 26 items passed, 827 s
   PASS  clocks       24 of 24 items passed, 827 s
   PASS  exceptions   3 of 3 items passed, 828 s
   PASS  sdc          30 of 30 items passed, 828 s
   PASS  bench        16 of 16 items passed, 833 s
   PASS  ir           2 of 2 items passed, 879 s
   PASS  drc          3 of 3 items passed, 1114 s
   PASS  gatesim      24 of 24 items passed, 1124 s
   PASS  mutants      2 of 2 items passed, 1201 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS aln_band: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  parasitics   3 of 3 items passed, 493 s
   PASS  electrical   19 of 19 items passed, 493 s
   PASS  slack        75 of 75 items passed, 495 s
   PASS  corners      14 of 14 items passed, 495 s
   PASS  crossings    9 of 9 items passed, 548 s
   PASS  routing      6 of 6 items passed, 620 s
   PASS  rtl          7 of 7 items passed, 631 s
   PASS  power        9 of 9 items passed, 649 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  coverage     5 of 5 items passed, 1046 s
   PASS  macros       15 of 15 items passed, 1053 s
   PASS  bench        22 of 22 items passed, 1133 s
   PASS  constrained  26 of 26 items passed, 1338 s
   PASS  clocks       21 of 21 items passed, 1339 s
   PASS  exceptions   3 of 3 items passed, 1339 s
   PASS  sdc          36 of 36 items passed, 1340 s
   PASS  gatesim      24 of 24 items passed, 1423 s
   PASS  drc          3 of 3 items passed, 1832 s
   PASS  mutants      2 of 2 items passed, 2132 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS langur_aln: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

At a release the partition's mutants count by the design's own bench alone:
28 of 30 and 20 of 20. The two partition mutants that only the partition's
bench catches are the reset value of the first-sum flag and one product bit
of the lag-0 multiplier.

``make handoff`` then wrote all 28 views of both levels with their manifest,
and ``make rate-switch-sdf`` gave the figures of run 6, section 6, at both
corners and failed on the pulse limit, as listed in signoff/pending. The
project's own checks passed on the release build, as listed below.

.. code-block:: text

   scan_shift: PASS aln_band: 4 chains of 1245 to 1246 flops shifted and compared
   scan_shift: PASS langur_aln: 18 chains of 516 to 6253 flops shifted and compared
   reset_x: PASS rtl: 17 control outputs known for 3000 ns after reset
   reset_x: PASS netlist: 17 control outputs known for 3000 ns after reset
   flat_timing: PASS all 9 scenes
   scan_capture: PASS all 2 scenes
   clock_tree: PASS all 6 scenes
   floorplan_targets: PASS SLVT, utilization and channels
   path_classes: PASS all 4 scenes
   view_pins: PASS every pin agrees within 1 nm
   view_timing: PASS every arc within tolerance
   mutant_proofs: PASS 2 of 2 proof jobs (mutants 108, 94)

Not checked
===========

The clone of the recorded runs stood outside the folder that holds the
locked limits, so their lock check had nothing to compare; the release run's
did. The rate switch on the routed netlist with SDF was
run on the same layouts and stays open (run 6, section 6).
