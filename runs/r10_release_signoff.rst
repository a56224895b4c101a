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
