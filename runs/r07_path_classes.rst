.. ============================================================================
.. r07_path_classes.rst : worst flat paths by class and the gating checks
.. ============================================================================

======================================================
Run 7: worst flat paths by class and the gating checks
======================================================

The routed top and its four partitions were timed flat, with the extracted
parasitics of both levels, in both functional modes at SS and FF
(``make check-path-classes``). For each class of path the run reports the
worst setup and hold path with the places of its start and end on the die,
times the SRAM classes again without their typical-view derate and with
their setup and hold times 10% longer, and shows the clock-gating checks of
the mux's branch gates and the aclk gate. Coordinates are in um from the
die's south-west corner. The figures below are from the layout of commit
1766c3b, built from a clean checkout.

Cause and fix
=============

At the layout of run 4 the worst flat setup path (+9.6 ps at SS, in both
functional modes) ran from the second pass-through stage to the
``pt_out_data`` ports, through six hold buffers of about 190 ps at SS. None
of the sign-off modes needed them: the path had 166.5 ps of hold at FF in
full_rate and 84.4 ps in the capture view with the buffers in place. The
flow had added them for the capture view, whose outputs took a minimum delay
of 0 from the mean scan clock arrival. The pass-through registers sit on a
tree about 100 ps shorter than the core's, so their outputs needed padding
against that reference. The tester strobes the outputs 2 ns before each
capture edge, so the view's minimum output delay is now 2 ns, equal to its
maximum, and the buffers went. The class gained about 100 ps, which is more
than the error of any estimate that it rests on (a few ps between the
project's extraction and sign-off's).

The figures before and after are listed below.

============================  ============  ================  ===============
Figure, SS                    Run 4 layout  Capture fix,      Sign-off layout
                                            freeze outline
============================  ============  ================  ===============
Pass-through outputs, setup   +9.6 ps       +113.3 ps         +87.2 ps
Flat setup, full_rate         +9.6 ps       +13.8 ps          +23.4 ps
Flat setup, reduced_rate      +9.6 ps       +113.3 ps         +87.2 ps
Flat hold, FF                 +12.8 ps      +12.8 ps          +11.7 ps
============================  ============  ================  ===============

Worst paths by class
====================

The worst setup path of each class at SS and the worst hold path at FF are
listed below for full_rate, in ps. reduced_rate has the same hold paths, and
its core paths have about 430 ps more setup slack.

=====================  =======  ======  =====================================  ====================================
Class                  Setup    Hold    Setup path, start to end               What limits it
                       SS       FF
=====================  =======  ======  =====================================  ====================================
Filter arithmetic      +23.4    +13.3   FMA operand b (158.5, 40.0) to a       the FMA's partial product stage,
                                        partial product (168.3, 35.9)          logic depth over 10 um
SRAM write             +44.3    +15.4   accumulator register (30.8, 4.3) to    the accumulate adder and the hold
                                        SRAM 1 wdata (36.9, 0.6)               buffers that the SRAM's 50 ps hold
                                                                               time needs at FF on the same pins
Inside partitions      +41.2    +14.1   band 3 lag sum (117.8, 225.5) to       the partition's carry-save sums;
                                        (123.8, 217.6)                         flat reads it a few ps worse than
                                                                               the partition alone
Pass-through outputs   +87.2    +78.4   stage 2 (139.0, 108.8) to              a 125 um run to the south edge
                                        ``pt_out_data`` (14.7, 0.1)            within the 500 ps budget
SRAM read              +131.6   +187.9  covariance SRAM (104.0, 0.6) to FMA    the SRAM's read delay and a 93 um
                                        operand (157.2, 40.5)                  run over the strip
Into partitions        +140.2   +23.4   coefficient broadcast (29.9, 27.0)     a 190 um climb to band 3 on M6/M7
                                        to band 3 (93.1, 214.7)
Out of partitions      +147.0   +36.6   band 3 status (23.6, 213.6) to AXI     the same climb down
                                        read data (14.9, 31.9)
Core to aclk           +148.6   +23.2   broadcast register (170.8, 59.9) to    the read-data mux over the strip
                                        AXI read data (8.3, 15.7)
Pass-through inputs    +195.0   +14.0   ``pt_in_data`` (49.9, 262.0) to        the 500 ps input budget
                                        stage 1 (159.9, 209.0)
Aligned outputs        +216.8   +43.4   band 0 output (154.8, 79.2) to port    the 45% output budget
                                        (174.6, 82.0)
Band data inputs       +264.0   +23.4   ``adc_data`` (0.0, 178.6) to capture   the 40% input budget
                                        (3.6, 178.0)
Aclk to core           +269.3   +17.2   AXI register (27.5, 44.8) to band 3    a climb to band 3
Clock-mux control      +302.4   +16.2   synchronizer (93.5, 2.7) to enable     the half period to the falling
                                        flop (94.6, 2.4)                       edge
AXI inputs             +381.9   +16.4   ``s_axi`` port (8.7, 0.0) to register  the 55% input budget
AXI outputs            +498.3   +53.9   register (26.7, 4.9) to port           the 55% output budget
Pass-through stages    +449.6   +40.8   stage 1 (117.5, 209.0) to stage 2      one pt_clk period over 100 um
                                        (71.0, 109.1)
=====================  =======  ======  =====================================  ====================================

The worst hold of the whole design at FF (+11.7 ps) is a scan path between
two pass-through registers, and the worst setup at SS is the filter's
partial product path above. No class has less margin than the error of the
estimate that it rests on.

SRAM typical view
=================

The SRAMs have a typical view only. The constraints derate their cell delays
10% each way. The SRAM classes timed without that derate, and with their
setup and hold times 10% longer as well, are listed below (full_rate, ps).

==================  ===========  ==============  ===========================
Row                 Constraints  No derate       Setup and hold times +10%
==================  ===========  ==============  ===========================
SRAM read, SS       +131.6       +153.4          +131.6
SRAM read hold, FF  +187.9       +209.7          +187.9
SRAM write, SS      +44.3        +44.3           +39.3
SRAM write hold,    +15.4        +15.4           +10.4
FF
==================  ===========  ==============  ===========================

The derate moves the read paths by 21.8 ps, since it acts on the SRAM's read
delay. The write paths start at flops and end at the SRAM's setup and hold
times, which the derate of the constraints does not touch, and 10% longer
times move them by 5.0 ps. Every path of these two classes rests on the
typical view, so their figures are estimates.

Clock-gating checks
===================

The timer infers a gating check on each branch gate of the clock mux: the
enable, which changes on the falling edge of its clock, must be stable while
that clock is high, so setup is checked against the rising edge and hold
against the falling edge. The aclk gate is an integrated gating cell, timed by
its own setup and hold on the enable. In each mode the idle branch's gate is
held shut by case analysis and has no check. The slacks are listed below
(ps).

==================  ============  ======  ======  ======  ======
Gate                Mode          Setup   Hold    Setup   Hold
                                  SS      SS      FF      FF
==================  ============  ======  ======  ======  ======
Fast branch gate    full_rate     286.3   93.5    353.4   44.1
Slow branch gate    reduced_rate  452.0   134.5   545.2   61.0
aclk gate           full_rate     543.9   206.1   705.1   98.1
aclk gate           reduced_rate  975.0   206.1   1136.2  98.1
==================  ============  ======  ======  ======  ======

Not checked
===========

TT was not timed by this run. The classes are chosen by path search
selections, so a path that belongs to two classes is listed in both (the
band data inputs are also paths into the partitions). scan_shift was not
split by class; its flat figures are in the project's flat timing check.
