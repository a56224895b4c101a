.. ============================================================================
.. r18_release_1_7.rst : coarse step applied once, and release 1.7
.. ============================================================================

===================================================
Run 18: coarse step applied once, and release 1.7
===================================================

Simulation from the ports found one case of coarse acquisition that release
1.6 still got wrong. A pilot restart or an adc reset that follows a band's
coarse window by less than about one update made the next coarse window due
while the first window's whole-word step was still on its way from the
filter. The band began that window at the next boundary, summed it at the
old delay or across the step, and the filter added its ``OFF`` to a delay
that already held the first step. This run mends it in the RTL, adds the
tests, builds one new layout of both levels and signs it off.

1 Repair
========

Each ``corr_accum`` now drives the band's new ``coef_pending`` input from a
register, high from the cycle after its fill bank keeps a coarse window until
``N + 64`` cycles after the strobe that applies it, and low again when a
restart empties the fill bank before an update has taken the window.
``band_ctrl`` registers the pin and begins no coarse window while it is high
(specification, section 1.2; filter, section 3.5).

The two top bench runs place each band's pilot a whole word early or late,
let the first coarse windows run and then make a second one due, by
``pilot_start`` or by every ``adc_rst_n_b``. They follow six updates. The
partition bench's new run holds ``coef_pending`` across a FIFO start.

================  ==========================================  ==========================================
Run               Release 1.6 RTL                             Mended RTL
================  ==========================================  ==========================================
coarse_restart    update 2: APPLIED_DELAY 0x1000_0000 and     steps 0x0C00_0000 and 0x0400_0000 applied
                  0, STATUS 0x00F0_000F, every band reads     once, every band on the on-time chip
                  acquired a word off; fails at seeds 1-4     after every update; passes at seeds 1-4
coarse_adc_reset  the same at update 2; fails at seeds 1-4    the same as above; passes at seeds 1-4
coarse_pending    (band ignoring the pin) coarse window at    coarse window at cycle 1035, after the
                  cycle 267 while the pin is high, 3 misses   fall at 899
================  ==========================================  ==========================================

Both top runs also pass in the sign-off command's Verilator build, after
phases and reset_adc. The mend makes a re-acquisition after such a restart
wait about one update longer (about 1,000 core cycles in coarse_restart), and
the rate_switch run's simulated time grew from 35.1 to 38.1 us.

2 Layout
========

Both levels were built from the mended RTL with ``make THREADS=5
views-band`` and ``make THREADS=6 route views``.

**Slew.** Sign-off's electrical check failed on the first top layout (run
93) at one pin::

   fail slew/full_rate/SS: 1 pins over; worst u_ekf.u_fma.b_q[4]$_DFF_P_/SI 0.3215 ns (at most 0.32)

An INVx1 from setup repair drove 31.8 um of scan link, detoured round a
congested area, for a placed distance of 11 um. The layout's timer read
326 ps there. The ECO stage on the routed layout now resizes the driver of
each pin that the extracted layout reads over its limit, and it changed that
inverter to an INVx2 and nothing in the partition, whose layout stayed the
same byte for byte (run 94).

**clk_core_out.** The rate switch run with delays on that layout failed at
both corners (run 95) with the mux output at 0.444/0.444 ns:

======  ===========================  ===========================
Corner  Chain of release 1.6 (ns)    New chain (ps, exact)
======  ===========================  ===========================
SS      0.450 / 0.438, 10 misses     444.582 / 444.418
FF      0.442 / 0.446, 19 misses     444.481 / 444.519
======  ===========================  ===========================

The chain choice itself stopped on the tied leaf: the tie-high of the NAND
leaf also held every NOR candidate's input, so no edge passed. The tied
inputs now take each candidate's own non-controlling value, and the sessions
run per feed cell in parallel (9 minutes for both corners). Of 16,128
combinations 169 keep 444 ps at both corners; the chosen chain is an INVx8_R
feed, a NOR2x2_L leaf switching on B with A on a tie-low, and an INVx13_L and
INVx8_L pair. Only the top's detailed route stage and those after it ran
again.

3 Sign-off
==========

The figures below are from sign-off with ``--record`` on the layouts of
commit 690f93d (runs 96 and 98), made in work trees that held the RTL,
bench and documents of that commit.

==============================  =============  ===========
Partition                       Release 1.6    Release 1.7
==============================  =============  ===========
Cell area (um2)                 4,367.6        4,358.9
Utilization                     58.2%          58.3%
Setup, sign-off (ps)            +35.3          +33.9
Hold, sign-off (ps)             +8.9           +6.2
Power, sign-off (mW)            17.21          17.30
Static IR drop                  0.39%          0.46%
==============================  =============  ===========

==============================  =============  ===========
Top                             Release 1.6    Release 1.7
==============================  =============  ===========
Cell area (um2)                 5,049.8        5,074.9
Utilization                     49.0%          47.9%
Setup, sign-off (ps)            +10.2          +35.8
Hold, sign-off (ps)             +0.9           +1.9
Power, top's own (mW)           12.53          13.13
Power, whole block (mW)         100.79         101.76
Static IR drop                  1.25%          1.26%
==============================  =============  ===========

The top's worst setup end is no longer the accumulator's SRAM write path of
release 1.6. Its hold margin stays thin at FF. In the top's control draw of
mutants the one survivor is mutant 95, the sum_ship change that the proofs
have covered since release 1.1; the other two proofs stand for mutants 13
and 108 of the earlier draws, which the new draw no longer holds.

4 Rate switch and own checks
============================

``make rate-switch-sdf`` (run 97) passed at both corners: nine switches, no
miss, output resumed 48 core cycles after each of switches 0 to 7 and 66
cycles after the release of the core reset during switch 8 (not judged
against 64), no FIFO overflow. The shortest pulse at a flip-flop clock pin is
439.4 ps at SS and 440.3 ps at FF.

``make own-checks`` passed every check but the floorplan targets (the top's
47.9%). Flat timing passes in every scene (setup +12.3 ps at SS, hold +3.5 ps
at FF), and the mutant proofs, whose harnesses now carry ``coef_pending``
and ``step_pending``, proved all three survivors by k-induction.

A clean clone built at commit ef21f13, with the partition from scratch, and
brought to commit 690f93d, with the top's detailed route stage and those after
it built again, holds the same partition and top DEF, netlists and SPEF byte for
byte as the work tree's build, and GDS that compare equal layer for layer.

5 Release run
=============

On a clean checkout of commit 87f84d0 beside the locked limits, with the
clean clone's build of section 4, ``make signoff-band`` and ``make
signoff-top`` with ``SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for both
levels (runs 99 and 100): 28 checks for ``aln_band`` and 30 for
``langur_aln``, the lock and the record check among them (17 of 17 figures
within their tolerance of runs 96 and 98). At the release the partition's
mutants count by the design's own bench alone, 27 of 30 (survivors 2, 13 and
22), against at least 85%.

6 Not run or open
=================

- The top's utilization is 47.9%, under its band of 51.5 to 52.5%, on
  release 1.4.1's outline (signoff/pending).
- The bench places the pilots 3.5 samples early and 4.5 samples late, not 3.0
  to 3.9, since its pilot source moves by whole words; a +2-word shift of the
  late bands' sources lies outside the pilot latency that the integration
  notes allow (section 4). Seeds vary only the adc reset lengths, and no run has a
  FIFO restart that moves a band by a word while a step is on its way.
- No run restarts a band while its coarse window waits in the fill bank
  behind a busy filter, and none runs the wait in manual coefficient mode
  (CTRL bit 5).
- The band checker's lock survives a power-up until the first valid words;
  the new runs wait for those words, the older ones do not trip on it.
- The partition's mutant 13 survives, unproved (run 17, section 6).
