.. ============================================================================
.. r16_release_1_5.rst : the top's area recovery and release 1.5
.. ============================================================================

===================================================
Run 16: the top's area recovery and release 1.5
===================================================

Release 1.4.1 signed off at both levels, with the partition at 58.6% and the
top at 55.2% utilization against targets of 58% and 52%. Run 14 had sorted
the top's growth by kind and found most of it in hold cells, a third of them
with over 40 ps of hold slack. This run removes the causes at the top in
three attempts, reviews the revised plan, and releases 1.5. The RTL, the
bench and the model are unchanged.

1 Causes
========

**Coupling left out of the routed repair's delays.** The routed repair
extracted its parasitics in a way that leaves the coupling capacitance out
of the delays. Sign-off reads the written SPEF, whose coupling capacitance
the timer grounds. On the layout of release 1.4.1 the
same hold path read as below.

===================================================  ==================  ==================
``u_corr_accum_0.c_data[37]`` to the SRAM, via        Repair's reading    Written SPEF
``hold7469``, scan_shift at FF
===================================================  ==================  ==================
load on ``rebuffer5499/Y``                           0.27 fF             3.70 fF
hold slack                                           25.9 ps             47.5 ps
===================================================  ==================  ==================

**No step took a hold cell out.** Hold was repaired after the tree at 15 ps
on placement estimates and again on global routes, and run 14 measured the
estimates 30 ps fast on chains of hold cells. Nothing later removed what
the routed layout did not need.

**The routed repair padded every end to its own aim.** With ``-hold_margin
5`` it found five ends under 0 ps and added 1,818 buffers, the worst end
then at +10.1 ps.

**Crosstalk buffering.** The router's repairs also buffer nets into and over
hardened blocks against crosstalk, which no limit asks for. On the top's
placement its setup repair inserted 2,951 buffers and resized 24,019 cells
with it, and 373 buffers and 10,172 cells without it, both closing every end
but the clock mux's gating check, which reads ideal clocks before the tree.
On one global route its electrical repair put 3,468 buffers into 3,159
nets for it.

2 Attempts
==========

Each attempt was built from a clean folder with ``make THREADS=5
views-band`` and ``make THREADS=6 route views`` on a work tree of the
commit that the runs table names, and judged after placement, after the tree
and on global routes before the detailed route. The figures are the flow's
own report on the routed layout (setup at SS, hold at FF) and the own
floorplan check.

**Attempt 1: hold cells that the routed layout does not need.** A new stage
between the detailed route and the routed repair (``flow/hold_trim.tcl``)
times the layout in full_rate, reduced_rate, scan_shift and scan_capture at
SS and FF on extracted parasitics with coupling counted, and takes out each
hold cell whose worst paths keep 10 ps without it (specification, section
2.6). The routed repair counts coupling too. On release 1.4.1's layouts the
stage took 3,858 of the top's 6,666 hold cells (242.4 um2). In the full flow
(run 68) the routed repair then put 1,818 cells back, so it now pads only the
ends that miss its margin (run 69). The partition's functional constraints
hold ``scan_in`` at 0 from run 69 on (section 3.4 of the specification),
which brought the partition's flow hold from -0.06 to +10.4 ps.

**Attempt 2: the tree stage's hold margin and chains along the tree.** The
tree stage's hold margin became -15 ps, the global route's 15 ps less the
estimates' 30 ps (run 70), and the top's scan chains are reordered along the
built tree as the partition's are (run 71).

**Attempt 3: the floorplan and the crosstalk buffering.** From run 73 on,
the trim ends by padding every end under 5 ps in all eight scenes (review
finding A4). The review of section 3 found the west margin's M3 tracks all
in use. A west margin sized
from that use, 3.078 um from the die's edge, with the outline derived from
the measured growth of 26% at the target itself, overflowed in global route
(GRT-0232, up to 195% near x = 3.4, y = 82.1 um), since the repeaters of the
climbs filled the wider margin (run 73). With the margins of release 1.4.1
and the same derivation the top routed at 52.6%, but its electrical repair
on global routes inserted 3,468 buffers against crosstalk (run 74). With
that buffering off in every repair, the tree builder stopped with CTS-0900
on the new placement, at a cluster diameter of 30, 35, 40 and 45 um and
without one (run 75). With it off from the placement's setup repair on, the
top reached 5,021.9 um2 and 47.9% on release 1.4.1's outline (run 76). An
outline derived from that growth of 11% at the target (partition 166.644 x
46.440 um) overflowed in global route in the channel between bands 0 and 1
and in the west margin, up to 156% near x = 4.6, y = 54.7 um (run 77).

The figures of each run are below; the partition's are given where it
changed.

====  ===============================================  ==========  =========  ==========  ==========  ===========
Run   Change                                           Partition   Top cells  Top         Top setup   Top hold
                                                       util.       (um2)      util.       (ps)        (ps)
====  ===============================================  ==========  =========  ==========  ==========  ===========
--    release 1.4.1                                    58.6%       6,028.8    55.2%       +49.8       +13.0
68    attempt 1, trim                                  57.8%       5,984.0    54.8%       +10.0       +10.0
69    routed repair at missed ends, ``scan_in`` held   57.7%       5,881.3    54.1%       +42.9       +7.1
70    attempt 2, tree stage at -15 ps                  57.7%       5,778.8    53.4%       +25.1       +5.1
71    chains along the tree                            57.7%       5,718.1    52.9%       +57.0       +7.9
72    outline from 31% growth (trial)                  57.7%       5,643.7    50.4%       +60.2       +5.1
73    attempt 3, west margin 3.078 um, 26% outline     57.7%       --         --          GRT-0232    --
74    26% outline, margins of 1.4.1                    57.5%       5,766.3    52.6%       +31.9       +5.9
75    crosstalk buffering off in every repair          57.7%       --         --          CTS-0900    --
76    crosstalk buffering off from setup repair on     57.7%       5,021.9    47.9%       +4.7        +5.3
77    outline from 11% growth                          57.9%       --         --          GRT-0232    --
====  ===============================================  ==========  =========  ==========  ==========  ===========

The top's growth by kind moved as below (``make growth-table``, um2).

=================================  =============  =======  =======  ===========
Kind                               Release 1.4.1  Run 70   Run 71   Release 1.5
=================================  =============  =======  =======  ===========
hold buffers and delay cells       461.3          211.1    110.2    82.2
setup repair buffers and logic     441.5          376.7    404.9    51.7
resized by repair                  273.1          258.8    274.3    107.4
electrical repair buffers          175.2          221.3    223.4    94.2
clock tree                         103.6          94.9     94.9     89.6
total over synthesis               2,052.3        1,774.8  1,714.1  1,018.2
=================================  =============  =======  =======  ===========

Release 1.5 takes run 76's flow on release 1.4.1's outline. The top then
lies 3.6 points under its target: the outlines derived for its new growth
did not route, and no outline between was tried.

3 Review
========

The revised hold repair, the partition's scan inputs, the outline and the
margins were reviewed before attempt 3 from the plan and the figures of runs
68 to 72, without the flow's scripts. Its seven findings and their
dispositions are in the design review, section 5. The trim's last padding in
all eight scenes (A4) stayed in the flow. The wider west margin of A1 (run
73) and the outlines derived from the measured growth with the top aimed at
its target (A7, runs 74 and 77) were tried and taken back.

4 Layout of release 1.5
=======================

Both levels were built from a clean folder with ``make THREADS=5
views-band`` and ``make THREADS=6 route views`` at commit df2e7b9 (the
tree stage's database equals that of run 76), and signed off in the work
tree with ``--record`` (runs 78 and 79). The figures are below.

==============================  =============  ===========
Partition                       Release 1.4.1  Release 1.5
==============================  =============  ===========
Cell area (um2)                 4,401.1        4,335.6
Utilization                     58.6%          57.7%
Hold cells                      1,479          463
Setup, sign-off (ps)            +11.4          +35.4
Hold, sign-off (ps)             +3.0           +9.1
Power, sign-off (mW)            17.17          17.06
==============================  =============  ===========

==============================  =============  ===========
Top                             Release 1.4.1  Release 1.5
==============================  =============  ===========
Cell area (um2)                 6,028.8        5,022.2
Utilization                     55.2%          47.9%
Hold cells                      6,666          1,174
Setup, sign-off (ps)            +58.7          +79.6
Hold, sign-off (ps)             +14.1          +6.7
Logic cells, whole block        155,547        142,267
==============================  =============  ===========

**clk_core_out.** The top's tree is new, so ``make clock-out-chain-choice``
ranked the chain's 4,608 combinations again, of which 48 keep 444 ps at both
corners by the timer's arcs. The best-centred, an INVx4 (SLVT) feed, a
NAND2x2 (LVT) leaf with tied inputs and an INVx2 and INVx13 (RVT) pair,
ranked at 444.37 ps. In ``make rate-switch-sdf`` it kept 0.444/0.444 ns at
SS but 0.443/0.445 ns at FF, where the SDF's delays through the leaf's
first input give a high pulse of 442.57 ps. The best-centred chain with a
NOR2x2 (LVT) leaf left 0.445/0.443 ns at SS and 0.443/0.445 ns at FF. The
ranking takes the worse arc of the tied gate and the simulation the arc of
the input that changes, which put both about 2 ps off. The NAND chain
stays. The mux output keeps 0.444 ns at both corners, output resumes 48
core cycles after each switch and no FIFO overflows. The shortest static
pulse at a flip-flop's clock pin is 437.5 ps at SS and 440.5 ps at FF (run
15: 436.8 and 440.0 ps).

**Own checks.** ``make own-checks`` passed every check but three. The
floorplan check fails on the top's 47.9%. The flat timing and path class
checks read -2.2 ps of setup at SS on the adder path from
``u_band_0/u_ship.carry_q[2]`` to ``bank_high[2][16]``, which the
partition alone reads at +56.5 ps. The data path takes 814.3 ps in the flat
session and 755.6 ps alone: the layout tool's timer adds delay where a
gate's inputs switch together (``report_dcalc`` gives 7.36 ps on one
majority gate of the path), and only the flat session, which reads the
netlists, applies it. Sign-off's slack check passes at both levels. The
flat hold is +6.9 ps at FF, scan capture +7.9 ps, the core tree's insertion
and skew 356.6 and 73.3 ps at SS.

**Power.** At TT on the workload the whole block draws 99.99 mW (release
1.4.1: 102.83 mW), and 96.56 mW with the SRAMs at their fixed figures alone
(99.40 mW), by ``make power-table`` on the two sign-off folders. The top's
own logic fell from 14.72 to 12.33 mW (its clock from 4.28 to 3.44 mW, its
combinational logic from 4.45 to 3.29 mW), and each partition from 17.17
to 17.06 mW. The static drop is 0.45% in the partition and 1.24% at the
top.

The top's sign-off with ``--record`` (run 79) passed 29 checks in 49
minutes: setup +79.6 ps, hold +6.7 ps (release 1.4.1: +58.7 and +14.1 ps),
wire length 382,967 um (406,367). The partition's (run 78) passed 27 checks:
setup +35.4 ps, hold +9.1 ps (+11.4 and +3.0 ps).


5 Release run
=============

Both levels were built from a clean checkout of commit c11cb61 with ``make
THREADS=5 views-band`` and ``make THREADS=6 route views`` in 8 minutes, and
both final DEF files equal the work tree's byte for byte. Later commits
change no input of the layouts. On that build the commands below ran, with
the commit named checked out beside the locked limits for the sign-off.

==================================================  ==========================================
Command                                             Verdict
==================================================  ==========================================
``make rate-switch-sdf``                            passes at SS; fails at FF on
                                                    ``clk_core_out``'s high pulse (0.443 ns);
                                                    mux output 0.444 ns, 48 cycles, no
                                                    overflow at both corners
``make own-checks``                                 every check passes but the floorplan
                                                    targets (top 47.9%), flat timing and path
                                                    classes (-2.2 ps at SS, section 4)
``make growth-table``                               the tables of sections 2 and 4
``make instance-count``                             142,267 logic cells and six SRAMs
``make handoff``                                    passes, both levels' constraints read
                                                    back, all 16 figures agree at each level
``make signoff-band SIGNOFF_FLAGS=--release``       SIGNOFF PASS, 28 checks (commit b5499b8,
                                                    whose partition record equals the
                                                    release commit's)
``make signoff-top SIGNOFF_FLAGS=--release``        SIGNOFF PASS, 30 checks (commit 862b4d7)
==================================================  ==========================================


6 Open
======

* Top utilization 47.9% against 52% (judged 51.5 to 52.5%). The outlines
  derived from the new growth overflowed in global route (runs 73 and 77),
  and no outline between the derived one and release 1.4.1's was tried.
* The own flat timing and path class checks fail at -2.2 ps on one path
  inside band 0, by the layout tool's reading of inputs that switch
  together, which neither the partition's own sessions nor sign-off apply
  (section 4). Whether sign-off's timer would read the same effect was not
  looked into.
* ``clk_core_out`` keeps 0.443 ns high at FF in the rate switch run (section
  4). A ranking that takes the arc of the tied leaf's changing input, or a
  leaf without tied inputs, was not tried.
* The aclk branch's spread (design review, A3) and the climbs along the west
  edge on M7 over the partitions (A1) were not changed.

