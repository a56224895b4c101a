.. ============================================================================
.. r12_release_1_2.rst : sign-off of the final gated layouts, release 1.2
.. ============================================================================

==================================================
Run 12: sign-off of the gated layouts, release 1.2
==================================================

The layouts of run 11d with the split buffers renamed (commit 3887f35) are
the final layouts of release 1.2. Later commits change only the mutant
proofs, the records and the documents, and the work tree's and the clean
checkout's final DEF files of both levels are equal byte for byte. Both
levels were judged whole in the work tree, the partition first, with
``--record``, and the project's own checks ran on the same layouts; the
release run from a clean checkout follows in section 4.

1 Recorded runs
===============

``make signoff-band SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with the
figures of run 11 (setup +8.8 ps, hold +13.0 ps, 17.65 mW, static drop
0.37%, mutants 30 of 30 and 20 of 20, coverage 100% of lines and branches);
runs/signoff.csv did not change. It was run again because the top's check of
levels asks for a partition report newer than the filter's RTL change of
run 11d. The top's first run on these layouts failed only that check.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 272 s
   PASS  power        4 of 4 items passed, 1140 s
   PASS  gatesim      24 of 24 items passed, 1413 s
   PASS  mutants      2 of 2 items passed, 1545 s
   SIGNOFF PASS aln_band: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

``make signoff-top SIGNOFF_FLAGS=--record`` then gave SIGNOFF PASS, which
closes the two failures of run 11 (rtl and electrical).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 561 s
   PASS  slack        81 of 81 items passed, 564 s
   PASS  power        9 of 9 items passed, 1090 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  bench        22 of 22 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 2531 s
   PASS  mutants      2 of 2 items passed, 2780 s
           note: survivor 13 (all): rtl/top/corr_accum.sv:120: bit 0 of a
           constant inverted in 'if (!rst_n) begin', in the logic of
           u_corr_accum_1.restart_pending
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS langur_aln: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The figures of run 11 (layouts of commit 41304d5) and of this run are
listed below. Timing is sign-off's unless the project's check is named.

============================  ===================  ===================
Figure                        Run 11               Run 12
============================  ===================  ===================
Top sign-off                  FAIL (rtl,           PASS
                              electrical)
Top setup, SS                 +20.9 ps             +43.0 ps
Top hold                      +12.6 ps             +9.4 ps
Flat setup, SS (own check)    +12.3 ps             +28.0 ps
Flat hold, FF (own check)     +13.1 ps             +10.2 ps
Scan capture hold, SS / FF    +35.1 / +13.1 ps     +37.6 / +12.1 ps
Core insertion, skew (SS)     369.5, 64.5 ps       371.0, 70.2 ps
adc_clk insertion, skew (SS)  184.9, 22.4 ps       183.9, 22.4 ps
Top cell area                 5,823.6 um2          6,011.1 um2
Top wire length               389,470 um           418,719 um
Top utilization               53.7%                55.0%
Top SLVT share                7.5%                 6.0%
Whole block power, TT         103.76 mW            105.17 mW
Top static drop               1.28%                1.28%
Top mutants                   28 of 30, 18 of 20   29 of 30, 18 of 20
============================  ===================  ===================

The top's cell area grew by 3.2% and its wire by 7.5% with runs 11c and 11d
(the split scan_en leaves and the filter's words as registers of their own)
at an equal synthesized cell count, and its own logic draws 1.41 mW more than
in run 11, most of it in unnamed logic and repair (4.22 to 5.47 mW). The
cause of the growth was not traced further. The goal of at most 122.1 mW
is still met by 16.9 mW.

2 Power
=======

The table below is ``make power-table`` (scripts/power_table.py) on the
sign-off folders of section 1 against those of release 1.1 from run 11,
section 4, by level and part; the units follow in the script's output.

==================================================  ===========  ======  ======
Power at TT on the workload (mW)                    Release 1.1  Run 12  Change
==================================================  ===========  ======  ======
Partition, total                                    17.12        17.65   +0.53
Partition, clock                                    2.45         3.01    +0.56
Partition, sequential                               8.06         8.15    +0.10
Partition, combinational                            6.61         6.48    -0.13
Four partitions, as the top counts them             68.48        70.60   +2.12
Top's own logic, total                              20.16        15.13   -5.03
Top's own logic, clock                              4.63         3.50    -1.13
Top's own logic, sequential                         10.51        6.18    -4.33
Top's own logic, combinational                      5.03         5.45    +0.42
Top's own logic, of which leakage                   0.81         0.82    +0.01
SRAMs, views' power                                 31.04        3.44    -27.61
SRAMs, fixed figures                                16.00        16.00   0.00
Whole block                                         135.69       105.17  -30.52
Whole block, SRAMs at their fixed figures alone     104.65       101.73  -2.92
Top unit u_ekf                                      5.81         2.60    -3.22
Top unit u_coef_bcast                               1.10         0.39    -0.71
Top unit u_axi_regs                                 0.28         0.06    -0.22
Top unit u_corr_accum_*                             1.50         1.41    -0.09
Top clock tree                                      4.57         3.36    -1.21
Top unnamed logic and repair                        5.05         5.47    +0.42
==================================================  ===========  ======  ======

The whole block draws 22.5% less than release 1.1 and meets the goal. With
the SRAMs at their fixed figures alone it draws 2.8% less, since most of the
saving is the SRAM views' clock-pin power. The partition's rise of 0.53 mW
(larger leaf buffers in its clock tree, run 11) stays listed.

3 Own checks
============

``make own-checks`` on the work tree's layouts passed every check: scan shift
through the partition's 4 and the top's 18 chains, the four-state reset
check on the RTL and the netlist, flat timing in 9 scenes, scan capture,
the clock trees in 6 scenes, the floorplan targets, the path classes with
24 gating rows a scene (worst gating setup +129.2 ps for the filter's gates
at SS, worst gating hold +17.1 ps for the AXI gates at FF), the top's views
against its layout and flat timing, the mutant proofs (108, 13 and 93) and
the gated share (partition 22.2%, top 51.4%).

Mutant 13 clears the accumulator's restart flag in reset. A core reset also
stops each band's FIFO, and the writer's answer to that hold sets the flag a
few cycles later, long before the first window's sums ship. Its proof
(``make prove-mutants``) composes band control, sum shipping and the real and
mutated accumulators and assumes that the writer answers a hold within 16
core cycles while its adc side is out of reset; the handshake takes at most
9. The control job drops that assumption and finds the window that the
mutant keeps and the design drops. The mutant is therefore observable at the
top if a band's adc clock stops while its reset is released and the core is
then reset alone. The integration notes, section 2.2, exclude that case,
since each adc_clk must run at the core clock's frequency; no test runs it.

4 Release 1.2
=============

Commit 9928fb6 adds the records of section 1 to the layouts of 8956ea6 and
changes no input of them. A clean clone of 8956ea6 beside the locked limits
was built by ``make THREADS=8 route views``, and both levels' final DEF
files came out equal to those of the work tree byte for byte. Checked out
clean at 9928fb6, the same folder then ran ``make signoff
SIGNOFF_FLAGS=--release``; make found every stage current by its inputs'
content and rebuilt nothing, and both levels gave SIGNOFF PASS with the
release bars. The project's own checks failed in one:

.. code-block:: text

   mutant_proofs: FAIL corr_accum_13: harness file
   tests/cases/mutant_proofs/corr_accum_13_proof.sv is missing

The commit of mutant 13's case (8956ea6) had taken its description and job
but not its two harness files, which stood only in the work tree, so the
work tree's own checks had passed. Commit a6d16b0 adds the two files and is
release 1.2. Checked out clean at a6d16b0, the folder ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` again in full, with nothing
rebuilt. Both levels gave SIGNOFF PASS with the release bars; the lock
check compared both limit files and the locked bench, and the record check
found every figure within 2% of runs/signoff.csv.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 162 s
   PASS  clocks       24 of 24 items passed, 793 s
   PASS  drc          3 of 3 items passed, 911 s
   PASS  mutants      2 of 2 items passed, 1024 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS aln_band: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        81 of 81 items passed, 251 s
   PASS  clocks       21 of 21 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1465 s
   PASS  mutants      2 of 2 items passed, 1643 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS langur_aln: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

``make own-checks`` in the same run then passed every check, with the
figures of section 3 (flat setup +28.0 ps at SS and hold +10.2 ps at FF,
core insertion 371.0 ps and skew 70.2 ps at SS, all 18 chains shifted, the
three mutant proofs). Make kept the flat timing of the top's views from
the run at 9928fb6, whose inputs had not changed, and ran every other check
again.

.. code-block:: text

   scan_shift: PASS langur_aln: 18 chains of 516 to 6253 flops shifted and compared
   flat_timing: PASS all 9 scenes
   scan_capture: PASS all 2 scenes
   clock_tree: PASS all 6 scenes
   path_classes: PASS all 4 scenes
   view_timing: PASS every arc within tolerance
   mutant_proofs: PASS 3 of 3 proof jobs (mutants 108, 13, 93), 137 s
   gated_share: PASS langur_aln

5 Hand-off and rate switch
==========================

``make handoff`` at a6d16b0 wrote both levels' views with a manifest that
names that commit. The partition's Liberty was written one corner a
session, and the constraints read back gave the project's slack at SS and
FF in every mode, some figures apart by the reference register's distance
(at most 0.95 ps, in the top's capture view). ``make instance-count``
counts 153,069 logic cells (the top's 37,589 and 4 x 28,870) and six
SRAMs.

``make rate-switch-sdf`` on the routed netlist with SDF delays gave the
same figures at a6d16b0 as at 9928fb6 on the same build. No switch cuts a
pulse, output resumes 48 core cycles after the new clock (66 after a core
reset during the switch, which the run does not judge against 64), and no
FIFO overflows. The target fails only at ``clk_core_out``, the listed miss,
and ``make rate-switch-sdf-bad`` (at 9928fb6) failed on its bad input, as
it must. The pulses are listed below.

=========================  ==================  ==================
Pulse (ns), high / low     SS                  FF
=========================  ==================  ==================
Clock mux output           0.445 / 0.444       0.444 / 0.445
``clk_core_out``           0.462 / 0.427       0.450 / 0.439
``aclk_out`` at full rate  0.465 / 1.313       0.451 / 1.327
=========================  ==================  ==================

The static estimate of the clock path from the same SDF, with rounded
delays, puts the test mux output at 0.444 ns high at SS and 0.443 ns at FF,
and the shortest pulse at a register clock pin at 0.424 ns (SS) and
0.437 ns (FF), from the core tree's distortion as in release 1.1. The
requirement's limit stands at the mux output, which meets it in the
simulation and in the estimate.

6 Not checked
=============

The case in which a band's adc clock stops with its reset released was not
simulated. Leakage was analysed at TT alone. The cause of the top's cell
area growth between runs 11 and 12 was not traced.
