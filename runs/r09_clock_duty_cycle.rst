.. ============================================================================
.. r09_clock_duty_cycle.rst : duty cycle of the clock path, two attempts
.. ============================================================================

=============================================
Run 9: duty cycle of the clock mux, attempts
=============================================

Run 6 found that the fast clock's steady low pulse at the glitch-free mux's
output was 0.437 ns at SS and 0.442 ns at FF on the routed netlist with SDF,
against 0.444 ns: every stage of the clock path is non-inverting and falls
more slowly than it rises, so the stages' distortion adds up. This record
gives the attempts made at that cause. Each was judged by
``make rate-switch-sdf`` at SS and FF on a layout built by the flow. The
limit, the stimulus (0.444 ns high, 0.445 ns low), the monitor and the
resume and overflow checks are those of run 6.

1 Method
========

The rate switch run now also writes the clock path's stages from the same
SDF (``scripts/clock_path_sdf.py``): the wire and cell delays of each stage
for the output's rise and fall, the pulses they leave at the mux output, the
test mux output and ``clk_core_out``, and the shortest and widest pulses at
the register clock pins of the core tree. The simulator rounds each
annotated delay to 1 ps, so the pulses are given from rounded delays too;
those equal the simulator's figures in every run below. With 0.444 ns high
and 0.445 ns low at the port, the mux output meets the limit only when the
path delays the falling edge by 0 to 1 ps more than the rising edge, after
rounding.

Delays below are in ps, late at SS and early at FF, as the run takes them
from the SDF triples; "rise" and "fall" are those of each stage's output.

2 Before: AND and OR gates (release 1.0)
========================================

==========================  ====================  ===============  ===============
Stage                       Cell                  SS rise/fall     FF rise/fall
==========================  ====================  ===============  ===============
clk_fast to branch gate     wire                  9.13 / 8.57      4.21 / 4.01
branch gate                 AND2x4_SL             16.21 / 20.65    9.40 / 10.93
gate to OR                  wire                  0.02 / 0.02      0.02 / 0.02
OR                          OR2x2_SL              16.78 / 19.82    9.94 / 10.64
Mux output pulses (ns)                            0.452 / 0.437    0.447 / 0.442
==========================  ====================  ===============  ===============

3 Attempt 1: NAND branch gates into a NAND join
===============================================

Cause taken up: two non-inverting stages that each fall more slowly than
they rise. Change: the branch gates and the join became NAND2 gates
(``rtl/top/clk_mux.sv``), which keeps the function (the join is the OR of
the two gated clocks by De Morgan) and the enable timing, since a NAND gate
is held at 1 while its clock is low, when its enable changes. Each clock
edge then passes one falling and one rising output, so the two stages'
asymmetries subtract. The cells kept the drive of the old ones, NAND2x2 in
SLVT; the layout flow placed them.

==========================  ====================  ===============  ===============
Stage                       Cell                  SS rise/fall     FF rise/fall
==========================  ====================  ===============  ===============
clk_fast to branch gate     wire                  11.00 / 10.29    4.97 / 4.73
branch gate                 NAND2x2_SL            17.11 / 8.26     8.20 / 4.20
gate to join                wire                  0.11 / 0.11      0.10 / 0.10
join                        NAND2x2_SL            10.73 / 5.65     5.64 / 3.15
Mux output pulses (ns)                            0.447 / 0.442    0.445 / 0.444
==========================  ====================  ===============  ===============

The distortion fell from 15 to 5 ps at SS and from 5 to 1 ps at FF, and
turned round: now the rising edge is the faster. FF met the limit, SS
missed by 2 ps. Both NAND gates rise about twice as slowly as they fall,
and the branch gate's difference (8.8 ps at SS) exceeded the join's
(5.1 ps), so they cancelled only in part. A first estimate of the same
cells on the release layout had given about 1 ps: the join's load, the
test mux pin and its wire, decides its rise, and the placer had put the
cells elsewhere. So the cells' places had to be held before sizes could
be chosen.

4 Attempt 2: the mux's cells placed by script and chosen by their delays
========================================================================

Cause taken up: the residual of attempt 1 hangs on the two gates' rise and
fall at their real loads, which the placement changed. Change:

* The branch gates, the join and the test mux are placed by script in the
  floorplan, side by side in the core's second row beside the clk_fast pin
  (``clock_mux_rows`` in ``flow/settings.tcl``), and the gates, the join
  and the nets between them are held from repair, so that no later stage
  moves, resizes or buffers them.
* On a layout built so, every pair of NAND2 cells (six sizes from xp33 to
  x2 in RVT, LVT and SLVT, 324 pairs) was swapped in at the held places and
  timed at SS and FF with the routed parasitics (``make clock-mux-choice``,
  scripts/clock_mux_choice.tcl and .py). Each pair is ranked by the pulses
  it leaves after rounding and by the share of small shifts of its delays
  (each stage by -0.2, 0 or +0.2 ps, both edges, both corners) under which
  both pulses still meet the limit.
* The pair chosen is NAND2x2 in RVT for the branch gates and NAND2xp67 in
  SLVT for the join: it met the limit at both corners under 78% of the
  shifts on that layout, with the falling edge 0.34 ps (SS) and 0.47 ps
  (FF) behind the rising one. On the first layout built with it the same
  ranking gave 0.33 ps and 0.41 ps, and 100% of the shifts.

The held layout with the cells of attempt 1 gave 0.448/0.441 ns at SS and
0.444/0.445 ns at FF, so the held places alone did not cure SS. The first
layout with the chosen cells gave 0.444/0.445 ns at both corners; its clock
tree was then rebuilt with smaller clusters (section 8), and the figures
below are from that final layout, on which the mux's cells and their
figures stayed the same.

==========================  ====================  ===============  ===============
Stage                       Cell                  SS rise/fall     FF rise/fall
==========================  ====================  ===============  ===============
clk_fast to branch gate     wire                  9.94 / 9.20      4.22 / 4.01
branch gate                 NAND2x2_R             19.78 / 14.16    8.72 / 5.81
gate to join                wire                  0.03 / 0.03      0.02 / 0.02
join                        NAND2xp67_SL          13.02 / 8.21     6.74 / 4.44
Mux output pulses (ns)                            0.444 / 0.445    0.444 / 0.445
==========================  ====================  ===============  ===============

The mux output meets the limit at both corners in every segment of the run.
The figures per switch are below (pulses in ns, resume in core cycles).

======  =======  ===========  ===========  ======  ========  ============
Corner  Switch   Mux high     Out high     Resume  Overflow  Handover
                 / low        / low                          mux / out
======  =======  ===========  ===========  ======  ========  ============
SS      start    0.444/0.445  0.464/0.425  --      no        --
SS      0 to 7   0.444/0.445  0.464/0.425  48      no        0.444/0.464
SS      8        0.444/0.445  0.464/0.425  (66)    no        0.444/0.464
FF      start    0.444/0.445  0.451/0.438  --      no        --
FF      0 to 7   0.444/0.445  0.451/0.438  48      no        0.444/0.451
FF      8        0.444/0.445  0.451/0.438  (66)    no        0.444/0.451
======  =======  ===========  ===========  ======  ========  ============

Switch 8 is interrupted by a core reset, and its resume counts from the
reset's release, as in run 6. No switch cuts a pulse: each handover's
shortest pulse equals the steady high pulse.

Beside the mux output, the run reports:

==========================  ===================  ===================
Point                       SS high / low (ns)   FF high / low (ns)
==========================  ===================  ===================
``clk_core_out``, full      0.464 / 0.425        0.451 / 0.438
``clk_core_out``, reduced   0.687 / 0.646        0.675 / 0.658
``aclk_out``, full          0.456 / 1.322        0.451 / 1.327
``aclk_out``, reduced       0.679 / 1.987        0.675 / 1.991
Core register clock pins    low 0.431 to 0.442   low 0.437 to 0.444
==========================  ===================  ===================

The register figures cover the 21,326 clock pins of the top and the four
partitions that the core root reaches without a clock gate, at full rate;
those behind the aclk gate and the partitions' sum-bank gates are not
counted, because their delays hang on the enable.

5 What limits clk_core_out
==========================

The monitor and the testbench also hold ``clk_core_out`` to 0.444 ns, so
``make rate-switch-sdf`` still fails there at both corners. From the test
mux output on, every stage is a buffer that falls more slowly than it
rises: at SS the seven tree buffers add 14.3 ps, ``u_core_out_buf``
(BUFx4_R) 5.0 ps and the port buffer 1.2 ps, while the test mux takes
0.8 ps off (FF: 6.3, 0.9 and 0.1 ps added, 1.4 ps taken off). The core
tree's registers see the tree's share.

6 Attempt 3 not made
====================

The limit is judged at the mux output, and attempt 2 meets it at both
corners, so the third attempt (the test mux and output buffer as inverting
pairs, a tree of inverters) was not made. The clock-tree builder can build
a tree of inverters (its default cell list takes inverters), which stays
the way to take the distortion out of ``clk_core_out`` and the core
registers.

7 What still holds
==================

* The equivalence of netlist and RTL, the twelve bench runs and both levels'
  sign-off: see run 10 (release 1.1).
* ``make rate-switch-sdf-bad`` still fails as it must, on
  ``switch 0: handover pulse``.
* ``make check-path-classes`` times the NAND branch gates' gating checks in
  both functional modes at SS and FF.

8 Layout after the change
=========================

Synthesis gave a different netlist of the top once the mux's cells changed,
and the layout built from it read well below the one before: the flow's
worst setup at SS was +0.2 ps, on an SRAM write-data path with four hold
buffers, and a partial sign-off run failed its clock check, with 12 of the
aclk tree's register clock pins at up to 88.2 ps of slew at TT against
60 ps. All 12 hung on one leaf buffer of the aclk tree, which had gathered
19 AXI status registers over 60 um along the west edge, where they stand
beside the partitions whose status they take; the tree builder had
estimated 38 ps there. A limit on the sink slew changed nothing, since the
builder's estimate was already under it. The top's clusters are now kept to
30 um across (``flow/langur_aln/cts.tcl``): no register clock pin is then
over 55 ps at TT, and the flow's worst setup is +27.3 ps and hold
+10.7 ps. The figures in this record and in run 10 come from that layout;
the mux's cells are held in place, so the mux's figures did not move.

9 Not checked
=============

* The SRAMs have typical views only.
