.. ============================================================================
.. r01_first_synthesis.rst : first synthesis and the choice of CORR_LAGS
.. ============================================================================

======================================
Run 1: first synthesis and CORR_LAGS
======================================

The band partition was synthesized at the slow corner (SS, 888.9 ps on both
clocks, 5% derate) with RVT and LVT cells and register policy keep, once for
each value of ``CORR_LAGS`` that the specification accepts at its even steps.
The goal is the count nearest 26,000 instances per partition.

The instance counts before scan swap are listed below.

=========  ==========  =====================================
CORR_LAGS  Instances   Note
=========  ==========  =====================================
4          22,277      coarse acquisition needs 5 lag sums
6          24,038
8          26,001      chosen
10         27,785
=========  ==========  =====================================

``CORR_LAGS`` stays at 8, the plan's value, which is nearest the goal. The
flow's own synthesis of the committed RTL then gave 26,129 cells, 4,985 of them
registers, 3,785.8 um2, and 27,199 cells after scan swap and placement repair.
A value of 4 is also excluded on function: coarse acquisition takes five lags.

The synthesis tool's own layout estimate missed 888.9 ps by 17 ps at this
stage. The long paths it named were adder chains in the delay accumulator, the
Farrow's final add and the window's valid logic, which were split in the RTL
before the first placement (carry-save multipliers, split carries, a table for
the valid rule).

Not checked in this run: timing with placement, hold, and the top level.
