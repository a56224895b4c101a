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

============================  =====  ===============  =======  =====
Top hold cells                Cells  Different gates  Port or  Loose
                                                      block
============================  =====  ===============  =======  =====
functional, in the level      3,565  2,817            --       2,560
scan shift hop                3,355  2,780            --       1,399
pass-through inputs           232    --               232      3
top ports                     137    --               137      9
partition pins, reset, test   50     21               29       36
============================  =====  ===============  =======  =====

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

2 Attempts
==========

Each attempt was judged after placement, after the tree and on global
routes before the detailed route. The partition's figures below are from its
routed layout by the flow's own report, the top's from its global route.

**Attempt 1: chains along the built tree.** Cause: shift hops between
registers behind different gates (section 1). Change: after the tree is
built, each run of a chain between its scan input, lockup latch and scan
output keeps its cells and its last cell, and takes the others gate by gate,
leaf by leaf and nearest first (``flow/scan/restitch.tcl``). In the
partition the padded hops fell from 1,458 to 59 cells and its cells from
4,542.1 to 4,464.0 um2 (59.4%), with the flow's setup at +11.0 ps and hold
at +11.6 ps. At the top the tree stage padded 1,646 paths in place of 3,764,
but the repair on global routes then added 2,701 hold cells, and setup
missed by 55.7 ps at ``u_coef_bcast.band_gain[16]`` (the gate to the
detailed route stopped it).

**Attempt 2: hold repaired on global routes only.** Cause: hold was
repaired right after the tree on placement estimates, which read the chains
of hold buffers about 30 ps faster than the global routes and the extracted
layout did, while long nets read the other way. The same band input and FIFO
paths of the partition, by stage:

==========================================  ==========  ============  =========
Path, scene (arrival in ps)                 Tree stage  Global route  Extracted
==========================================  ==========  ============  =========
``adc_data[25]`` to its capture register    109.2       138.7         138.0
``word_q[4]`` to ``word_data[4]``, shift     207.0       225.3         222.1
==========================================  ==========  ============  =========

At the top, ``manual_delay[12]`` to ``band_delay[12]`` read +22.7 ps at FF
on placement estimates, met the margin, and would read +4.5 ps extracted
without its four hold cells. Change: the tree stage repairs setup alone, and
hold waits for the global routes at both levels. Partition: 1,503 hold cells,
4,414.4 um2 (58.7%), setup +19.3 ps, hold +1.6 ps. Top: 3,560 hold cells on
global routes, and setup missed by 50.4 ps at ``band_gain[24]``, whose
multiplexer the hold cells of the manual values share with the filter's
coefficients.

**Attempt 3: delay cells for the partition's hold, setup after hold, and a
repair of the routed layout.** Cause: after attempt 2 the partition's hold
cells were 1,503 buffers, mostly on the band inputs and the FIFO's paths in
the scan views, where the inputs are timed from the pin and the crossings
carry 60 ps of extra hold uncertainty (specification, section 5); a buffer
gives about half the delay of a delay cell of the same area. At the top,
the cause of the setup miss was hold cells on the coefficient registers'
multiplexers. Change: the partition's hold repair may use HB1xp67 to
HB4xp67 as the top's does, kept off nets over 20 um; setup is repaired once
more after hold on global routes, keeping the hold cells; and a new stage
repairs hold on the routed, extracted layout (``flow/eco.tcl``), with a
delay cell in front of any end that the repair leaves, where setup has room.
Partition: 1,167 hold cells, 4,371.8 um2 (58.2%), sign-off setup +13.6 ps
and hold +2.8 ps (``--only slack``). Top, on the same flow: the global route
met the gate at -19.5 ps, and the routed layout measured 5,825.1 um2
(53.7%), setup +42.3 ps, with the four SRAM data inputs short of hold at FF
(-14.8 ps) that the new stage then repairs.

The partition's chains first took a new head as well, and on one layout the
path from ``scan_in[0]`` into a FIFO pointer register, which takes the
crossing's 68 ps of hold uncertainty, missed hold by 0.7 ps; the delay cell
that the routed repair put in front of it then missed setup in full_rate by
36 ps, since the scan inputs are timed at 65% of the period there. The
chains now keep the first cell of each run too, and the routed repair adds
a delay cell only where setup keeps 60 ps.

**Outline.** With the top's growth at 29% instead of 25%, the derivation of
the specification, section 3.6, gives a partition of 169.452 um and a die of
174.582 x 261.900 um (45,723 um2), within both outline goals. On that
outline the partition measured 58.0%, but the top's global route overflowed
(GRT-0232), 191% of the tracks near x = 2.3 um, y = 79.8 um, the west edge
beside band 0 where its adc inputs enter. The outline of release 1.3 stands.

3 Power of the partition's registers
====================================

Release 1.3's partition registers drew 0.19 mW more than release 1.2's. The
partition of release 1.2 (commit a6d16b0) was built again and its power
taken by ``signoff run --only power`` (17.651 mW, as recorded), and the two
sign-off power reports were compared cell by cell.

=======  =====  ==============  ===============  =============  ==========
Release  Count  Internal (mW)   Switching (mW)   Leakage (mW)   Total (mW)
=======  =====  ==============  ===============  =============  ==========
1.2      4,986  7.1230          1.0298           0.0014         8.1543
1.3      4,986  7.3076          1.0354           0.0015         8.3445
=======  =====  ==============  ===============  =============  ==========

Every register has the same name, threshold and activity in both. Repair on
global routes sized 855 registers anew (SDFHx4 from 36 to 250, SDFHx2 from
648 to 908, SDFHx1 from 4,297 to 3,764), which accounts for +0.231 mW of
internal power. The inverter tree's clock edges at the registers are slower
(mean 22.2 against 16.7 ps rising), and the SDFH clock-pin energy tables are
lowest between 20 and 40 ps, so they save 0.047 mW. The loads on the
registers' outputs add 0.006 mW. The split was made by timing each layout
again at TT with the other release's clock slews (set_assigned_transition)
and masters (replace_cell), in both orders, which agreed within 0.0005 mW.
Which setup paths drove each upsizing was not traced.

4 Layouts of release 1.4
========================

**Partition.** Built with ``make THREADS=5 views-band``, the partition of
commit 33e8a38 (unchanged since) measured as below, by the flow's report and
by ``make signoff-band SIGNOFF_FLAGS=--record``, which gave SIGNOFF PASS.

==============================  ===========  ===========
Partition                       Release 1.3  Release 1.4
==============================  ===========  ===========
Cell area (um2)                 4,542.1      4,401.1
Utilization                     60.4%        58.6%
Hold cells                      2,725        1,479
Setup, sign-off (ps)            +15.5        +11.4
Hold, sign-off (ps)             +10.1        +3.0
Power, sign-off (mW)            17.85        17.17
SLVT share                      10.0%        6.2%
==============================  ===========  ===========

The routed repair found one end short of hold, the path from ``scan_in[0]``
into the chain's first register, and left it because its setup slack in
full_rate was 13.7 ps; sign-off reads that end at +3.0 ps. The partition
sits 0.1 point above the band of the utilization goal.

**Top.** On the new partition views the top's tree builder stopped with
CTS-0900 (the tree of clk_fast does not reach its root) on placements at 5,
6 and 7 threads. Without ``-sink_clustering_max_diameter`` it built the tree
on the same placement, and at 35 um, 5 um more than before, too (commit
1926794). The top's global route then overflowed (GRT-0232), up to 168% of
the tracks in the west margin beside band 0, at x = 1 to 2.3 um and y = 55
to 100 um. The nets there are clock nets to the coefficient gates in the
channels and to the adc test muxes, and repeater chains of the scan inputs
and the coefficient buses that climb along the die's edge. It did so with
the reordered chains, with the reordering taken back as well (where, with
hold repaired on global routes alone, the rows had no room for 6,600 hold
cells, DPL-0036), and with the chain order changed to go to the nearest
gate next. With hold repaired after the tree as in release 1.3 and on
global routes, and its chains stitched by location, the top routed (commit
13a1344). Its growth is therefore that of release 1.3, less what the
second setup repair and the partition's views changed:

==============================  ===========  ===========
Top                             Release 1.3  Release 1.4
==============================  ===========  ===========
Cell area (um2)                 6,094.9      6,028.5
Utilization                     55.6%        55.2%
Hold cells                      7,339        6,666
Setup, sign-off (ps)            +24.1        +58.3
Hold, sign-off (ps)             +12.3        +13.1
==============================  ===========  ===========

The tree builder hung ``clk_core_out``'s pair on a leaf of registers
13 um away, so the pair now gets an inverter of its own beside it. Its cells
were then chosen again by ``make clock-out-choice`` over 972 combinations of
leaf and pair with SLVT leaves and 324 without a leaf of its own: the
ranking's fall trailed the rise by at most 2.6 ps at SS and led it by at
least 0.7 ps at FF, where the window, with the ranking's offset from the
SDF's exact delays (4.8 and 0.7 ps in run 13, 5.3 ps at SS here), is 4.8 to
5.8 ps and 0.7 to 1.7 ps. No choice meets both, and the cells of run 13
stay, with the leaf of their own. Over all 972 combinations the fall led
the rise at FF by at least 1.29 ps by the ranking's timer. On the routed
netlist with SDF delays ``clk_core_out`` keeps 0.443/0.445 ns at SS and
0.441/0.447 ns at FF (the clean checkout's run of section 5), a miss of the
project's own run at both corners, while the mux output keeps 0.444 ns,
output resumes 48 cycles after each switch and no FIFO overflows. The
shortest static pulse at a flip-flop's clock pin is 436.8 ps at SS and
439.9 ps at FF (run 13: 434.9 and 440.3 ps).

``make growth-table`` on the clean checkout's layouts (section 5) gives the
growth below, in um2, against release 1.3's of section 1.

==============================  =========  =========  =========  =========
Kind                            Partition  Partition  Top 1.3    Top 1.4
                                1.3        1.4
==============================  =========  =========  =========  =========
scan twins                      363.3      363.3      493.5      493.5
clock tree                      46.3       46.3       107.5      103.5
hold buffers and delay cells    219.2      107.0      500.2      461.3
setup repair and resizing       116.6      93.8       644.0      714.4
electrical repair buffers       0.2        0.1        257.5      175.2
other (scan trees, ports, ties  19.4       13.5       109.5      104.1
and removed cells)
Total                           765.0      624.0      2,112.2    2,051.9
==============================  =========  =========  =========  =========

Both levels were then signed off in the work tree with ``--record``
(SIGNOFF PASS), and the top's power fell with its hold cells (below).

==========================================  ===========  ===========
Power at TT on the workload (mW)            Release 1.3  Release 1.4
==========================================  ===========  ===========
Partition                                   17.85        17.17
Top's own logic                             15.51        14.61
Whole block                                 106.33       102.71
Whole block, SRAMs at fixed figures alone   102.89       99.28
==========================================  ===========  ===========

5 Release run
=============

From a clean checkout of commit 13a1344, built with ``make THREADS=5
views-band`` and ``make THREADS=6 route views`` in 9 minutes, both final
DEF files equal the work tree's byte for byte. On that build the commands
below ran; commit b88548e, which adds the records of run 14 and changes no
input of the layouts, was then checked out beside the locked limits for the
release bars of sign-off.

================================================  ==========================================
Command                                           Verdict
================================================  ==========================================
``make own-checks``                               every check passes but the utilization
                                                  targets (58.6% and 55.2%)
``make rate-switch-sdf``                          fails at SS and FF on ``clk_core_out``
                                                  (0.443 and 0.441 ns high); mux output
                                                  0.444 ns, 48 cycles, no overflow
``make growth-table``                             the tables of section 4
``make instance-count``                           155,546 logic cells and six SRAMs
``make signoff-band SIGNOFF_FLAGS=--release``     SIGNOFF PASS, 28 checks
``make signoff-top SIGNOFF_FLAGS=--release``      SIGNOFF PASS, 30 checks
``make handoff``                                  see below
================================================  ==========================================

The build folder of that run was lost with its machine before ``make
handoff`` had finished. The layouts were built again on a new machine from
a clean checkout of b88548e, with the same commands and thread counts, in 7
minutes. Their figures equal the first build's: 4,401.1 and 6,028.5 um2 of
cells, 58.6% and 55.2% by the own floorplan check, 155,546 logic cells by
``make instance-count``, the same growth table, and the same pulses in
``make rate-switch-sdf`` (high pulse of ``clk_core_out`` 443.437 ps at SS
and 441.307 ps at FF, from the SDF's delays). On that build ``make
handoff`` passed (both levels' constraints read back, all 16 figures agree
at each level), ``make own-checks`` gave the verdict of the table, and
``make signoff-band SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS with 28
checks and the figures of run 61.

6 Open
======

* ``clk_core_out``'s pulses in the rate switch run miss 0.444 ns on the new
  tree (section 4), as in release 1.3, and ``make rate-switch-sdf`` fails.
* Utilization: partition 58.6% (at most 58.5%), top 55.2% (at most 52.5%).
  The partition's own attempts took it from 60.4%; the top's could not be
  kept, since its global route overflowed in the west margin beside band 0,
  and an outline derived with the top's measured growth of 29% overflowed
  there too.
* The flow's timer and sign-off's read the delay cells differently, so the
  partition's hold at sign-off (+3.0 ps) has less margin than in release
  1.3 (+10.1 ps).
