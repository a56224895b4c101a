.. ============================================================================
.. r14_release_1_4.rst : layout growth, utilization and release 1.4
.. ============================================================================

===================================================
Run 14: layout growth and release 1.4
===================================================

Release 1.3 signed off at both levels with the partition at 60.4% and the
top at 55.6% utilization, against targets of 58% and 52%. The outline was
derived with 6% of growth from the scan netlist to the routed partition and
25% at the top (specification, section 3.6), and run 13 grew them by 9.7%
and 34.6%. This run accounts for the growth cell by cell, mends its causes
in up to three attempts, and releases 1.4.

1 Growth of release 1.3
=======================

``make growth-table`` compares each level's synthesized netlist with its
routed one. Every added cell is sorted by the name that the flow's step gave
it, or by its master for tie cells, and a cell that fits no kind stops the
script (``make growth-table-bad`` gives it a cell named ``spare_buffer_7``,
and it failed). The hold cells are then timed one mode and corner a session
(full_rate, scan_shift and scan_capture, at FF and SS, on the routed
parasitics), and each is given the class of its worst path and the clock
branches at that path's two ends: the leaf cell that drives each clock pin
and the first clock gate above it. The tables below are for the layouts of
release 1.3 (commit 33d68d6, built as in run 13, section 5).

The partition's growth, in um2 against the synthesized 3,777.1 um2, is
below.

================================  ======  ==========
Kind                              Cells   Area (um2)
================================  ======  ==========
scan twins                        4,983   363.3
scan lockup latch and scan_en     219     19.1
clock tree                        361     46.3
hold buffers                      2,725   219.2
setup repair buffers and logic    784     66.7
resized by repair                 8,271   49.9
removed by repair                 -261    -22.1
port buffers, ties, electrical    301     22.5
Total                             17,383  765.0
================================  ======  ==========

The top's growth against its synthesized 3,982.7 um2 is below.

================================  ======  ==========
Kind                              Cells   Area (um2)
================================  ======  ==========
scan twins                        6,769   493.5
scan_en and test_mode trees       324     31.8
clock tree                        997     107.5
hold buffers and delay cells      7,339   500.2
setup repair buffers and logic    3,984   418.6
resized by repair                 7,531   225.4
removed by repair                 -237    -24.2
electrical repair buffers         1,967   257.5
port buffers and ties             1,349   102.1
Total                             30,023  2,112.2
================================  ======  ==========

Beside the scan twins, which the outline counts, the hold cells are the
largest item at both levels. Their classes are below. A cell is loose when
its worst path keeps more than 40 ps of hold slack in every mode at both
corners, about three hold buffers past the 15 ps margin of repair.

==========================  =====  ===============  ======  =====
Partition hold cells        Cells  Different gates  Port    Loose
==========================  =====  ===============  ======  =====
scan shift hop              1,458  1,238            --      231
functional, in the level    633    583              --      355
partition inputs            615    --               615     347
scan ports, reset, test     19     --               19      0
==========================  =====  ===============  ======  =====

==========================  =====  ===============  ======  =====
Top hold cells              Cells  Different gates  Port    Loose
==========================  =====  ===============  ======  =====
functional, in the level    3,565  2,817            --      2,560
scan shift hop              3,355  2,780            --      1,399
pass-through inputs         232    --               232     3
top ports                   137    --               137     9
partition pins, reset, test 50     21               29      36
==========================  =====  ===============  ======  =====

At the top, 1,633 of the cells sit on paths from aclk registers to core
registers and 4,875 on paths within the core clock. Three findings follow
from the tables.

* Scan hops. The chains are stitched by location after the first global
  placement, before the tree exists, so more than 80% of the padded hops join
  registers behind different clock gates, whose branches are not balanced
  against each other in shift.
* Loose cells. 933 of the partition's and 4,007 of the top's hold cells sit
  on paths with over 40 ps of slack. Hold is first repaired right after the
  tree, on placement estimates, and no later step takes a cell out.
* Pass-through and scan inputs, which run 13 had suspected, hold 234 cells
  at the top, 3% of its hold cells.
