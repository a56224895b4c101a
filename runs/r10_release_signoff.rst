.. ============================================================================
.. r10_release_signoff.rst : sign-off after the clock mux's change, release 1.1
.. ============================================================================

=====================================================
Run 10: sign-off after the clock mux's change, 1.1
=====================================================

The clock mux's change (run 9) and the top's smaller clock-tree clusters
gave a new top layout; the partition's layout stayed the same, bit for bit
in its netlist. Both levels were judged whole in the work tree of the
project, the partition first, with the checkout beside the locked limits,
and the top's run renewed runs/signoff.csv. The release run from a clean
checkout follows in section 3.

1 Partition
===========

``signoff run -j 6 signoff/aln_band.toml`` on the layout of bfb5b00 gave
SIGNOFF PASS with the figures of run 8 (setup +12.2 ps, hold +12.6 ps,
17.12 mW at TT, static drop 0.30%); the record check found every figure
equal to runs/signoff.csv. It was run again because the top's check of
levels asks for a partition report newer than the RTL change.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 298 s
   PASS  clocks       24 of 24 items passed, 476 s
   PASS  gatesim      24 of 24 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 676 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS aln_band: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels

2 Top, recorded
===============

``signoff run -j 8 --record signoff/langur_aln.toml`` on the same layout
gave SIGNOFF PASS: setup +39.7 ps, hold +10.9 ps, die 45,784 um2, cell area
5,984.1 um2, 135.7 mW at TT, static drop 1.27%, mutants 30 of 30 and 18 of
20, coverage 100% and 100%. A partial run on the layout before the tree's
clusters were bounded had failed its clock check (section 8 of run 9).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 423 s
   PASS  slack        75 of 75 items passed, 425 s
   PASS  bench        22 of 22 items passed, 640 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  gatesim      24 of 24 items passed, 900 s
   PASS  clocks       21 of 21 items passed, 999 s
   PASS  drc          3 of 3 items passed, 1179 s
   PASS  mutants      2 of 2 items passed, 1349 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS langur_aln: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The figures before and after are listed below.

=========================  ==================  ==================
Figure                     Run 8               Run 10
=========================  ==================  ==================
Top setup, SS              +35.8 ps            +39.7 ps
Top hold                   +9.3 ps             +10.9 ps
Flat setup, SS             +23.4 ps            +27.3 ps
Flat hold, FF              +11.7 ps            +12.3 ps
Scan capture hold, FF      +11.7 ps            +13.6 ps
Core insertion, skew (SS)  341.3, 57.3 ps      351.8, 58.1 ps
Top utilization            53.0%               53.7%
Top cell area              5,880.6 um2         5,984.1 um2
Top logic cells            38,822              38,566
Top power, TT              135.7 mW            135.7 mW
Top static drop            1.27%               1.27%
Mux output, SS             0.452 / 0.437 ns    0.444 / 0.445 ns
Mux output, FF             0.447 / 0.442 ns    0.444 / 0.445 ns
=========================  ==================  ==================

The project's own checks passed on this layout (run 9, section 8).

3 Release 1.1
=============

Commit ace0a9c, which adds the records above to the layouts of bfb5b00 and
changes no input of them, was cloned afresh beside the locked limits and
built by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``. Both
layouts came out the same as in the work tree (the partition's and the
top's final DEF equal byte for byte). Both levels gave SIGNOFF PASS with the
release bars; the lock check compared both limit files and passed, and the
record check found every figure within 2% of runs/signoff.csv. The
project's own checks (``make own-checks``) passed. ``make handoff``, ``make rate-switch-sdf``,
``make rate-switch-sdf-bad`` and ``make instance-count`` followed on the
same build.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 343 s
   PASS  gatesim      24 of 24 items passed, 508 s
   PASS  mutants      2 of 2 items passed, 569 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS aln_band: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        75 of 75 items passed, 266 s
   PASS  clocks       21 of 21 items passed, 893 s
   PASS  drc          3 of 3 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1271 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS langur_aln: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The rate switch run on the release build gave the figures of run 9 at both
corners, switch for switch: the mux output 0.444/0.445 ns, no cut pulse,
resume 48 cycles, no overflow; ``clk_core_out`` 0.464/0.425 ns at SS and
0.451/0.438 ns at FF, so the target fails on ``clk_core_out`` alone, as
listed in signoff/pending. ``aclk_out`` gave 0.456/1.322 ns at SS and
0.451/1.327 ns at FF at full rate. The bad input still failed, on
``switch 0: handover pulse`` (0.283 ns at the mux).

``make handoff`` wrote every view of both levels with the manifest, now with
the capture view's constraints of each level (``LEVEL_scan_capture.sdc``).
Read back on the routed layouts, the standalone constraints gave the
project's worst slacks within 0.5 ps in the three modes and within 1.5 ps
in the capture view (the top's setup, where the ports count from scan_clk's
reference register), and equal figures with the project's own reference
register in place. ``make instance-count`` gave 155,214 logic cells for the
whole block (the top's 38,566 and four times the partition's 29,162), with
fill, decap and tap cells apart, and six SRAMs, against the requirements'
estimate of about 119,000.
