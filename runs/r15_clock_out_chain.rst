.. ============================================================================
.. r15_clock_out_chain.rst : clk_core_out's chain and release 1.4.1
.. ============================================================================

===================================================
Run 15: clk_core_out's chain and release 1.4.1
===================================================

Release 1.4 signed off at both levels, but in the rate switch run on the
routed netlist with SDF delays ``clk_core_out`` kept only 0.443 ns high at
SS and 0.441 ns at FF, against the 0.444 ns that the run's monitor asks of
it. This run finds the cause on the tree of release 1.4, changes the chain
in front of the pin, and releases the result as 1.4.1. The tree, the
placement and the global routes of release 1.4 stay: the change is made in
the detailed route stage, and the top's global-route database of this run
equals release 1.4's byte for byte. The partition does not change; its
final DEF equals release 1.4's.

1 Cause
=======

With clk_fast at 0.444 ns high and 0.445 ns low, the high pulse at
``clk_core_out`` is 0.444 ns plus the fall's delay less the rise's, so the
fall must trail the rise by 0 to 1 ps. ``scripts/clock_path_sdf.py`` gave
each tree stage's rise and fall delay from release 1.4's SDF files
(``make rate-switch-sdf``, run 14, section 5). Taken node by node, the
difference of the fall's delay less the rise's swings by 1 to 4 ps at each
inverter and back at the next. The last tree inverter,
``clkbuf_15_12__f__07351_``, which drives five other loads beside
``clock_out_leaf``, 22 um from it, moved it by +3.2 ps at SS and only +1.0
ps at FF; the chain behind it has to take back about 2 ps more at FF than
at SS, while an inverter's mismatch is about twice as large at SS as at FF.

The three cells behind it (the leaf and the pair) were tried in every
combination of 36 cells each (inverters x1 to x13 and the clock inverters
x5p33 to x8, at three thresholds; 1,296 combinations with the leaf held)
and of 36 leaves with 99 pairs (3,564 combinations), timed from the input
of that tree inverter by the same timer session as the SDF's. Where the
high pulse at SS lay between 0.444 and 0.445 ns, the one at FF came out at
most 0.4431 ns. No choice of these three cells met both corners.

2 Change
========

The detailed route stage now gives ``clock_out_leaf`` a feeding cell of its
own, ``clock_out_feed``, fed from the input of the tree inverter that fed
the leaf and placed beside it, so that the clock's polarity and the number
of stages stay. It is added in an incremental global route, with the pair's
and the leaf's cells, before detailed routing. A NAND or NOR gate with
tied inputs may stand in for the leaf's inverter; the flow's clock polarity
walk now counts such a gate as an inverter (``flow/checks.tcl``). A NOR
gate's series pull-up slows its rise against its fall more at FF than an
inverter's does, which gives the FF corner the lever that the inverters
lacked.

A first try made the own feed in the tree stage instead. The repairs after
the tree then took other paths, and the top's global route missed setup by
62.0 ps on the write data of ``u_corr_accum_2``'s SRAM after an incremental
route that left 4,312 overflows, so the flow stopped at its gate before
detailed routing (run 63). That try was taken back, and the cell is added after the
global route.

3 Choice
========

On the routed top with the own feed, ``make clock-out-chain-choice``
(``scripts/clock_out_chain.tcl`` and ``scripts/clock_out_chain_rank.py``)
swapped 12 feeds (inverters x1 to x8, RVT and SLVT), 12 leaves (NOR2 and
NAND2, x1 and x2, three thresholds), 8 first and 4 second cells of the pair
into the layout, 4,608 combinations a corner, and ranked them by the
pulses left against the held cells' exact pulses from the SDF; 109 keep
0.444 ns at both corners by the timer's arcs. The timer takes the worse of
the tied gate's two input arcs, where the simulation takes the arc of the
input that changes, and the two arcs of the NOR gate differ by about 1 ps.
The ranking's figures therefore stand up to about 1 ps off the
simulation's, and two well-centred combinations were built and run in the
rate switch run at both corners:

=========================================================  ===============  ===============
Feed, leaf, first and second cell                          SS, high / low   FF, high / low
=========================================================  ===============  ===============
INVx2 SLVT, NOR2x2 LVT, INVx13 LVT, INVx2 RVT              0.443 / 0.445    0.444 / 0.444
INVx6 RVT, NOR2x1 SLVT, INVx8 SLVT, INVx13 RVT             0.444 / 0.444    0.444 / 0.444
=========================================================  ===============  ===============

The second is taken (``flow/langur_aln/clock_out_pair.tcl``). The pulses are
in whole picoseconds, cut down, as the run's monitor counts them, so its
fall trails its rise by 0 to 1 ps at both corners. The static report of
``scripts/clock_path_sdf.py``, which follows the tied gate's first input,
gives 444.458/444.542 ps at SS and 445.346/443.654 ps at FF for it; the
simulation's figures are the ones that ``make rate-switch-sdf`` judges.
The ranking put this combination 244th of 4,608 by the timer's arcs.

At reduced rate ``clk_core_out`` keeps 0.666/0.666 ns at SS and 0.667/0.665
ns at FF. The pin's rising edge now comes 379.4 ps (SS) and 219.4 ps (FF)
after the clk_fast pin by the SDF's first-input arcs (release 1.4: 373.3
and 218.7 ps). The register clock pins' shortest pulses are 436.8 ps at SS
and 440.0 ps at FF (release 1.4: 436.8 and 439.9 ps), and the SRAM write
clock's 430.4 ps at SS as before.

4 Sign-off of the layout
========================

Before the release run, sign-off's structure, equivalence, LVS, electrical,
slack, routing, gate-level simulation and clock checks ran on the layout
(run 64) and passed: setup +58.7 ps, hold +14.1 ps. The whole top was then
signed off with ``--record`` (run 65): SIGNOFF PASS, 29 checks passed and
the record check not applicable, with cell area 6,028.8 um2 (release 1.4:
6,028.5), wire length 406,367 um (405,460), setup +58.7 ps (+58.3), hold
+14.1 ps (+13.1) and power 102.83 mW (102.71). The chain's three new or
larger cells and the port's stronger driver take the 0.12 mW; the top's
own logic draws 14.72 mW and its clock 4.28 mW (release 1.4: 14.61 and
4.27). The first try's global route (run 63) is in section 2.

5 Release run
=============

Both levels were built from a clean checkout of commit 3629eba with ``make
THREADS=5 views-band`` and ``make THREADS=6 route views``; both final DEF
files equal the work tree's byte for byte. On that build ``make
rate-switch-sdf`` passed at SS and FF (pulses of section 3; output resumes
48 cycles after each switch, no FIFO overflows), ``make own-checks`` passed
every check but the utilization targets (58.6% and 55.2%), ``make
growth-table`` gave the top 6,028.8 um2 of cells with 875 clock tree cells
(release 1.4: 874), and ``make instance-count`` 155,547 logic cells and six
SRAMs. Commit 4498613, which adds this record and changes no input of the
layouts, was then checked out beside the locked limits on that build for
the release bars of sign-off.

================================================  ==========================================
Command                                           Verdict
================================================  ==========================================
``make own-checks``                               every check passes but the utilization
                                                  targets (58.6% and 55.2%)
``make rate-switch-sdf``                          passes at SS and FF; ``clk_core_out``
                                                  0.444/0.444 ns at both corners
``make growth-table``                             partition as in release 1.4; top 6,028.8
                                                  um2, 875 clock tree cells
``make instance-count``                           155,547 logic cells and six SRAMs
``make handoff``                                  passes; both levels' constraints read
                                                  back, all 16 figures agree at each level
``make signoff-band SIGNOFF_FLAGS=--release``     SIGNOFF PASS, 28 checks
``make signoff-top SIGNOFF_FLAGS=--release``      SIGNOFF PASS, 30 checks
================================================  ==========================================


6 Open
======

* Utilization: partition 58.6% (at most 58.5%), top 55.2% (at most 52.5%),
  as in release 1.4 (run 14, section 6).
* The tied NOR gate's two arcs differ by about 1 ps, and which one the
  simulation takes follows which input's wire is the later by
  femtoseconds. A layout that reroutes the leaf's input net can move the
  pulses by up to about 1 ps, and its cells must then be chosen again and
  confirmed by the rate switch run.
* The partition's sign-off hold stays at +3.0 ps (run 14).
