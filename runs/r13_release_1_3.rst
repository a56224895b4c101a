.. ============================================================================
.. r13_release_1_3.rst : inverter clock trees and release 1.3
.. ============================================================================

===================================================
Run 13: inverter clock trees, release 1.3
===================================================

Release 1.2 left one listed miss: on the routed netlist with SDF,
``clk_core_out`` kept 0.462/0.427 ns at SS and 0.450/0.439 ns at FF of the
fast clock's 0.444/0.445 ns, because every stage from the test mux on was a
buffer that fell more slowly than it rose. This run builds every clock tree of
both levels of SLVT inverters, drives ``clk_core_out`` through a held pair of
inverters, traces the two regressions that release 1.2 listed, and releases
1.3. The clock plan (specification, section 2.6) was reviewed before the
layout (design review, section 4). Figures are from the layouts of commit
18b3b71 unless a sub-run is named.

1 Clock plan and the tree builder
=================================

On the placed layouts of release 1.2, the tree builder given only inverters
delivered the true clock at every sink of both levels: 4,258 and 728
partition sinks, and at the top 6,259 registers, 129 clock gates, the four
partitions' ``clk_core`` pins, the SRAM pins through their own cells, the
adc test muxes' scan inputs, ``clk_core_out`` and ``aclk_out``. It left the
held clock mux, the aclk gate and ``scan_clk``'s path as they were. The
flow now checks the inverter count to every sink after the tree, after
repair and on the routed layout (``make check-clock-polarity``, which failed
on its bad input with one inverter added in front of a FIFO register).

The partition's clk_core tree on one placement, by the builder's own
report:

===================  ==============  =========  ==========  =================
Cells                Latency (ps)    Skew (ps)  Wire (um)   Spread by timer
===================  ==============  =========  ==========  =================
LVT buffers (1.2)    147.8 to 162.5  14.7       5,417       41.6 ps
LVT inverters        197.1 to 202.4  5.3        6,066       55.9 ps
SLVT inverters       159.7 to 165.1  5.4        5,809       46.9 ps
===================  ==============  =========  ==========  =================

The SLVT inverters were taken. A pair of inverting output cells alone, with
the buffer trees kept, was not tried: by the library's tables at the planned
loads, a pair can move the pulse 5 to 20 ps at SS but only a fifth to a
seventh of that at FF, while the buffer tree in front of it took 17.8 ps at
SS and 6.9 ps at FF, so no pair could cancel it at both corners.

2 Attempts at clk_core_out
==========================

Each attempt was judged by the clock path report (``make
rate-switch-sdf``, scripts/clock_path_sdf.py) on the routed layouts. The
report now judges from the SDF's exact delays. Rounded to 1 ps, as the
simulator did at its old 1 ps precision, the thirty delays from clk_fast to
``clk_core_out`` moved the pulses up to 2 ps either way: layout 13c below
met by 0.5 ps exactly and read 443/446 ps rounded. The rate switch run
therefore now simulates at 1 fs, and its monitor cuts each width down to
whole picoseconds, so that a 443.6 ps pulse no longer counts as 444. The
figures are fall minus rise over the path from clk_fast; a pulse meets the
limit with 0 to 1 ps.

=======  ==================================================  ===============  ===============
Run      Change                                              SS fall - rise   FF fall - rise
=======  ==================================================  ===============  ===============
12       release 1.2, buffer trees, BUFx4 and port buffer    +17.8 ps         +6.9 ps
13a      attempt 1: SLVT inverter trees at both levels,      +0.93 ps         +0.73 ps
         held pair INVx2 and INVx4 (RVT), no port buffer
13c      13a with the top's hold repair mended (section 3)   +0.52 ps         +0.67 ps
13e      13c with the top's electrical misses mended         +1.03 ps         +1.25 ps
13f      attempt 2: pair INVx1 RVT and INVx1 LVT, chosen     -4.76 ps         +0.08 ps
         by make clock-out-choice
13g      attempt 2 again: pair INVx1 RVT and INVx2 LVT       +0.11 ps         +1.03 ps
13h      attempt 3: the feeding tree inverter INVx6 SLVT     +0.10 ps         +0.92 ps
         chosen with the pair INVx1 and INVx2 (RVT)
=======  ==================================================  ===============  ===============

Attempt 1 met the limit at both corners on 13a and 13c, and the rate switch
run on 13c passed at SS. The repairs of section 3 moved the tree, and 13e
missed by 0.03 ps at SS and 0.25 ps at FF. Attempt 2 swaps a chosen pair into
the held places at the detailed route, on the same tree
(flow/langur_aln/clock_out_pair.tcl): ``make clock-out-choice`` times every
pair of INVx1 to INVx6 in three flavours at SS and FF on the routed top. Its
first choice missed by 4.8 ps at SS, because the ranking's timer takes the
test mux's worst arc where the SDF holds the arc of the mux's state. That
offset is the same for every pair (4.8 ps at SS, 0.7 ps at FF), and with it
no pair keeps both corners within 0 to 1 ps, since a pair moves the SS
figure five to ten times as far as the FF one. The pair of 13g is the best
compromise: 0.444/0.445 ns at SS, and a low pulse of 443.97 ps at FF, 0.03 ps
short. The goal is missed there, and release 1.3 (layout 13g) keeps the
pending row with that figure.

Attempt 3 takes the tree's inverter that feeds the pair, which drives the
pair alone, into the choice as a third stage (commit f426933): 2,592 choices
of eight cells for it and the 324 pairs, ranked with the same offset, which
matched layout 13g to 0.002 ps. INVx6 SLVT in front of INVx1 and INVx2 (RVT)
leaves 0.10 ps at SS and 0.92 ps at FF on the routed top (13h), so both
pulses meet the limit by the SDF's exact delays. Layout 13h came after the
release run and is not part of release 1.3 (section 7).

The shortest pulses at the core clock pins, from the same SDF with exact
delays (the static estimate), are below.

==============================  ==================  ==================
Point                           Release 1.2         Run 13g
==============================  ==================  ==================
flip-flop, SS                   424.7 ps (low)      434.9 ps (high)
flip-flop, FF                   438.8 ps (low)      440.3 ps (high)
SRAM pin behind its gate, SS    444.0 widest        426.1 ps (high)
SRAM pin behind its gate, FF    443.3 widest        439.1 ps (high)
widest shortest pulse           444.0 / 443.3 ps    444.5 / 444.5 ps
==============================  ==================  ==================

The flip-flops gain 10 ps at SS. The SRAM pins now show their clock gates'
own difference (an ICGx4 driving the SRAM pin), which the buffer trees had
offset by chance.

The rate switch run on the release checkout (section 6) reports the pulses
below at full rate, cut down to whole picoseconds (high / low, ns).

===================================  ===============  ===============
Point                                SS               FF
===================================  ===============  ===============
mux output                           0.444 / 0.444    0.444 / 0.444
``clk_core_out``                     0.444 / 0.444    0.445 / 0.443
``aclk_out``                         0.445 / 1.332    0.442 / 1.335
register u_ekf.tag_mem_write[6][0]   0.445 / 0.443    0.445 / 0.443
register u_band_0/u_out.aln_data[0]  0.440 / 0.448    0.441 / 0.447
===================================  ===============  ===============

Every switch resumed output 48 cycles after the new clock, no FIFO
overflowed and no switch cut a pulse. The run passed at SS and failed at FF
on ``clk_core_out``'s low pulse alone, as listed.

3 Closure of the top with inverter trees
========================================

The inverter trees are about twice as deep as the buffer trees, and the
builder balances gated branches with chains of small inverters, so the
spread between registers behind different gates grew.

* 13a: the top's hold repair inserted 3,387 cells, found no more room in the
  rows (RSZ-9913) and left hold at -23.5 ps on the pass-through inputs and
  the scan inputs in the south strip. The builder had also built four
  inverters on pt_clk's pin net, 90 ps ahead of the pass-through registers.
  The nets from the pt_clk and adc_clk pins to their test muxes now get no
  tree (13b); hold was then -14.9 ps.
* 13c: the top's hold repair may use the library's delay cells HB1xp67 to
  HB4xp67 (RVT). The flow's hold closed at +10.8 ps, setup +24.9 ps.
  Sign-off failed electrical: 28 pins over the 320 ps slew limit, each behind
  an HB1xp67 that hold repair had made of a buffer on the scan_en or
  test_mode tree, which sign-off's timer and the cell's tables put at about
  425 ps and the layout's timer at 44 ps; and pt_clk met three cells with no
  buffer, because the builder had copied its test mux twice.
* 13d: the repair options that the area trace below proposes gave setup
  -7.7 ps and no area gain on this design, and were taken back.
* 13e: after each hold repair, a delay cell on a net over 20 um across
  becomes a BUFx2 again and hold is repaired once more with buffers; the
  top's tree copies no gate, and pt_clk has a port buffer. Sign-off's slack
  and electrical checks passed: setup +24.1 ps, hold +12.3 ps.

4 Regressions of release 1.2
============================

**Partition clock power.** The BUFx12f leaves came from one of the three
clock gates added in release 1.2, the drift gate, which drives its 16
registers directly. The builder sized it to ICGx8DC to meet its 37.5 ps slew
aim, which made that branch faster than a BUFx8 leaf, and the builder evened
the tree out by sizing every ordinary leaf up to BUFx12f. Sink count, span,
pin load, wire and slew aim were unchanged from release 1.1 (160 leaves of
about 24 registers, 12 um across, 10.7 fF). Removing the three new gates gave
BUFx8 leaves again, and the drift gate alone gave BUFx12f. On the buffer tree
``-sink_clustering_buffer BUFx8_ASAP7_75t_L`` restores the 1.1 tree (clock
power 2.21 against 2.66 mW by the timer's own estimate on one placement). The
inverter tree of this release does not show the effect: with LVT inverters
the leaves are INVx8 and INVx6 as on the 1.1 netlist. With SLVT inverters a
forced leaf cell made it worse (slew 40.4 ps), so none is forced. Sign-off
gives the partition's clock power as 2.78 mW, against 3.01 mW in release 1.2
and 2.45 mW in release 1.1.

**Top cell area.** The filter's change of run 11d renamed 2,048 registers and
changed no cell: the two synthesized netlists are equal cell for cell. The
new names sent global placement onto another draw (the runs part from its
20th iteration), and the stitched placement came out 10.5% longer (320,100
to 353,700 um); over twelve seeds the two netlists spread alike, and run 11
had drawn a short one. The repair after the tree then resized 6,767 cells on
paths that met timing (RSZ-9969) and grew the area by 144.6 um2, and repair
on global routes added buffers against crosstalk where rows had room, which
no limit asks for. The split scan_en leaves cost their 33 buffers (3.4 um2).
With setup repair kept to failing paths and no crosstalk buffers, the run 12
design came to 5,705.2 um2 (-5.1%); on this release's design the same
options gave setup -7.7 ps and no area gain (13d), so they were not taken.
The top's cell area in run 13 is given in section 5.

**Resume after a core reset during a switch.** The specification now says
what the 64 cycles cover (section 2.3): the eight switches that no reset
interrupts, which the bench judges. A core reset during a switch is outside
the bound, as the bench, which checks only completion and alignment there,
also takes it. The run still reports that count: 66 cycles after the
reset's release.

5 Sign-off and own checks
=========================

``make signoff-band SIGNOFF_FLAGS=--record`` and then ``make signoff-top
SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS at commit 18b3b71, whose layouts
are those of run 13g. The partition's run was made twice, since its first
record was lost from the work tree before it was committed; both gave the
same figures.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 286 s
   PASS  electrical   19 of 19 items passed, 286 s
   SIGNOFF PASS aln_band: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed
   PASS  slack        81 of 81 items passed
   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS langur_aln: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The figures against release 1.2 are below. Timing is sign-off's unless the
project's check is named.

============================  ===================  ===================
Figure                        Release 1.2          Release 1.3
============================  ===================  ===================
Partition setup, hold         +8.8, +13.0 ps       +15.5, +10.1 ps
Top setup, hold               +43.0, +9.4 ps       +24.1, +12.3 ps
Flat setup SS, hold FF (own)  +28.0, +10.2 ps      +8.7, +13.0 ps
Scan capture hold SS / FF     +37.6 / +12.1 ps     +35.9 / +13.0 ps
Core insertion, skew (SS)     371.0, 70.2 ps       372.1, 74.0 ps
adc_clk insertion, skew (SS)  183.9, 22.4 ps       172.1, 26.5 ps
Worst gating setup / hold     +129.2 / +17.1 ps    +135.0 / +38.1 ps
Partition cell area           4,437.8 um2          4,542.1 um2
Top cell area                 6,011.1 um2          6,094.9 um2
Utilization                   59.1%, 55.0%         60.4%, 55.6%
SLVT share                    5.2%, 6.0%           10.0%, 8.5%
Logic cells, whole block      153,069              161,627
Whole block power, TT         105.17 mW            106.33 mW
SRAMs at fixed figures alone  101.73 mW            102.89 mW
Static drop, top              1.28%                1.29%
Mutants, top                  29 of 30, 18 of 20   29 of 30, 18 of 20
============================  ===================  ===================

The flat setup margin fell to +8.7 ps at SS, on the top's path from the
core reset synchronizer to the coefficient broadcast registers; flat timing
read the top 15 ps below sign-off's top run in release 1.2 too (+28.0
against +43.0 ps). The block draws 1.1% more. By part, against
run 12: the partition 17.65 to 17.85 mW (clock 3.01 to 2.78, sequential
8.15 to 8.34, combinational 6.48 to 6.72), the top's own logic 15.13 to
15.51 mW (clock 3.50 to 4.08, sequential 6.18 to 6.09, combinational 5.45
to 5.33), the SRAM views 3.44 mW in both. The partition's repair placed
2,459 hold buffers against 1,445 in release 1.2, which accounts for its
combinational rise; the rise of its registers' power was not traced. The
top's tree has 980 cells against about 530.

``make own-checks`` passed every check on the release checkout: scan shift
through the partition's 4 and the top's 18 chains, the four-state reset
check on the RTL and the netlist, flat timing in 9 scenes, scan capture,
clock trees in 6 scenes, clock polarity at both levels, the floorplan
targets, path classes with 24 gating rows a scene, the top's views, the
three mutant proofs and the gated share (22.2% and 51.4%).

6 Release run
=============

From a clean clone of commit 33d68d6 beside the locked limits, with its own
build folder, ``make THREADS=5 place`` and ``make THREADS=6 route views``
built both levels; their final DEF files equal the work tree's byte for
byte. ``make signoff-band`` and ``make signoff-top`` with
``SIGNOFF_FLAGS=--release`` then gave SIGNOFF PASS, with the lock compared
and the figures within the record's bars, ``make own-checks`` passed every
check (section 5), ``make handoff`` wrote the hand-off, and ``make
rate-switch-sdf`` passed at SS and failed at FF on ``clk_core_out``'s low
pulse alone (section 2), the listed miss.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS aln_band: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS langur_aln: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

7 After the release: layout 13h
===============================

Layout 13h (commit f426933) differs from the release's only in the cells of
``clk_core_out``'s last three stages, swapped at the detailed route. ``make
rate-switch-sdf`` passes on it at both corners: ``clk_core_out`` keeps
0.444/0.444 ns at SS and at FF, the mux output 0.444 ns, output resumes 48
cycles after the new clock and no FIFO overflows. ``make signoff-top
SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (setup +23.9 ps, hold +12.0 ps,
106.33 mW), and ``make own-checks`` passed every check (flat setup +7.8 ps
at SS, hold +13.0 ps at FF; core insertion 372.4 ps, skew 74.2 ps). The
partition did not change. The pending row of ``clk_core_out`` goes with this
layout. It was not taken through a release run from a clean checkout.

8 Not checked
=============

* The SRAMs have typical views only.
* The sequential power rise of the partition was not traced.
* Layout 13h was not taken through a release run (section 7).
