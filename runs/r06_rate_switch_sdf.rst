.. ============================================================================
.. r06_rate_switch_sdf.rst : rate switch on the routed netlist with delays
.. ============================================================================

==================================================
Run 6: rate switch on the routed netlist with SDF
==================================================

The testbench's rate_switch run (eight switches under traffic, then a core
reset in the middle of a ninth) was run on the routed top netlist with the
four routed partitions, with delays written from the routed layouts at SS and
at FF (``make rate-switch-sdf``). The run fails at both corners. The clock
mux makes no glitch at any switch, output resumes 48 core cycles after the
new clock and no FIFO overflows, but the steady low pulse of the fast clock
is shortened by the clock path, to 0.438 ns at the mux output and 0.422 ns at
``clk_core_out`` at SS, against the limit of 0.444 ns. The run was made at
commit f0fec24, with the files of this check and other edits to the
testbench not yet committed in the work tree, on the routed layouts in
``build/`` as they stood.

1 Method
========

Each corner's SDF is written in one timer session (``scripts/write_sdf.tcl``,
OpenROAD's ``write_sdf``). The session reads the top and partition netlists,
links them as one hierarchy, reads the top's SPEF and the partition's SPEF
under each of ``u_band_0`` to ``u_band_3``, and sets all clocks propagated.
No case analysis is set, so that both mux branches and the test muxes keep
their arcs. The counts of each SDF are listed below.

========  ===========  ===========  =========================================
Corner    Cell delays  Wire delays  Drivers without parasitics
========  ===========  ===========  =========================================
SS        1,799,020    420,636      701 of 178,359
FF        1,805,154    420,636      701 of 178,359
========  ===========  ===========  =========================================

The simulator annotated every one of the 158,425 cells and every cell delay,
420,631 of the 420,636 wire delays and the six SRAMs at their pins. The SS run
takes the larger value of each SDF triple and the FF run the smaller. The
cells keep their specify paths. Timing checks are off, because the first
stage of each synchronizer samples another clock by design and would turn to
X. The kit's cell models carry a precision of 10 ps, so the run compiles
copies with 1 ps. Fill, decap and tap cells have no pins and are left out.

The simulator annotated the SDF at the first attempt, so no other simulator
was tried. The whole design ran with delays: the top, the clock mux, rate
control, the whole clock tree, all four partitions and the SRAMs at their
pins. Nothing ran at zero delay. One run takes 161 s (FF) to 182 s (SS) for
11.76 us of simulated time on four threads, against 18 s for the same netlist
at zero delay, so the whole top was kept. Writing each SDF takes 75 s, and
``make rate-switch-sdf`` takes 8 minutes in all.

A monitor (``tb/rate_switch_monitor.sv``) is bound into the netlist's top by
``tb/rate_switch_bind.sv``. It measures every pulse at the output of the
mux's OR cell and at ``clk_core_out``, splits the run at each change of
``adc_rate``, and prints one FIGURE line per switch. The handover columns give
the shortest pulse from the old clock's last full low pulse to the end of the
new clock's first high pulse, so they show a cut pulse apart from the duty
cycle. A switch resumes when every band has dropped ``aln_valid`` and all four
are valid again.

2 Results
=========

The figures per switch at SS are listed below, with pulses in ns and resume
in core cycles from the new clock's first edge at the mux output. Rate 1 is
full rate and 0 reduced rate. Each row's shortest pulses include the steady
pulses of the clock that runs before and after the switch.

======  ====  =====  =====  =====  =====  ======  ========  ========  ========
Switch  Rate  Mux    Mux    Out    Out    Resume  Overflow  Handover  Handover
              high   low    high   low                      at mux    at out
======  ====  =====  =====  =====  =====  ======  ========  ========  ========
start   1     0.451  0.438  0.467  0.422  --      no        --        --
0       1-0   0.451  0.438  0.467  0.422  48      no        0.451     0.467
1       0-1   0.451  0.438  0.467  0.422  48      no        0.451     0.467
2       1-0   0.451  0.438  0.467  0.422  48      no        0.451     0.467
3       0-1   0.451  0.438  0.467  0.422  48      no        0.451     0.467
4       1-0   0.451  0.438  0.467  0.422  48      no        0.451     0.467
5       0-1   0.451  0.438  0.467  0.422  48      no        0.451     0.467
6       1-0   0.451  0.438  0.467  0.422  48      no        0.451     0.467
7       0-1   0.451  0.438  0.467  0.422  48      no        0.451     0.467
8       1-0   0.451  0.438  0.467  0.422  (66)    no        0.451     0.467
======  ====  =====  =====  =====  =====  ======  ========  ========  ========

The figures at FF are listed below in the same form.

======  ====  =====  =====  =====  =====  ======  ========  ========  ========
Switch  Rate  Mux    Mux    Out    Out    Resume  Overflow  Handover  Handover
              high   low    high   low                      at mux    at out
======  ====  =====  =====  =====  =====  ======  ========  ========  ========
start   1     0.447  0.442  0.453  0.436  --      no        --        --
0       1-0   0.447  0.442  0.453  0.436  48      no        0.447     0.453
1       0-1   0.447  0.442  0.453  0.436  48      no        0.447     0.453
2       1-0   0.447  0.442  0.453  0.436  48      no        0.447     0.453
3       0-1   0.447  0.442  0.453  0.436  48      no        0.447     0.453
4       1-0   0.447  0.442  0.453  0.436  48      no        0.447     0.453
5       0-1   0.447  0.442  0.453  0.436  48      no        0.447     0.453
6       1-0   0.447  0.442  0.453  0.436  48      no        0.447     0.453
7       0-1   0.447  0.442  0.453  0.436  48      no        0.447     0.453
8       1-0   0.447  0.442  0.453  0.436  (66)    no        0.447     0.453
======  ====  =====  =====  =====  =====  ======  ========  ========  ========

Switch 8 is the one interrupted by the core reset. Its output cannot resume
while the reset lasts, so its figure counts from the release of
``core_rst_n`` and is not judged against 64 cycles. The new clock arrived
during the reset, 99 cycles before the output resumed. The same netlist at
zero delay gives 65 cycles from the release and 47 for the other switches, so
the delays add one cycle.

The testbench's own checks passed at both corners apart from the pulse
limit: every band realigned after every switch at the same latency against
the pilot as at zero delay, and the STATUS overflow flags read clear. At zero
delay the whole run passes, with pulses of 0.444 and 0.445 ns at both
points. The lines
below are from the SS run.

.. code-block:: text

   BENCH FAIL: 42.464 ns: clk_core_out low pulse of 422 ps
   RATE-SWITCH MISS 59.016 ns: start: mux output low pulse of 438 ps
   RATE-SWITCH MISS 59.354 ns: start: clk_core_out low pulse of 422 ps
   1163.533 ns: switch 0 to rate 0: output resumed 47 core cycles after the new clock
   2407.836 ns: after switch 0: latency against the pilot 0.500 0.500 0.500 0.500 samples
   RATE-SWITCH NOTE switch 8: core reset during the switch, output resumed 66 core cycles after its release and 99 after the new clock, not judged against 64
   BENCH FAIL: 11760.203 ns: 5249 clk_core_out pulses under 444 ps
   RATE-SWITCH FAIL 9 switches, 20 misses, pulse limit 444 ps, resume limit 64 cycles

The testbench counts one cycle less than the monitor because it starts from
the first new pulse at ``clk_core_out``, not at the mux output.

3 Cause
=======

Every miss is the steady low pulse of clk_fast, in every segment of the run.
No pulse during a switch is shorter than the clock's own: the handover
columns equal the steady high pulse at both corners. The testbench drives
clk_fast with 0.444 ns high and 0.445 ns low, so the limit of half the fast
period leaves less than 1 ps for any distortion. In the SDF nearly every
stage of the clock path falls more slowly than it rises. The mux's AND and OR cells
shorten the low pulse by 7 ps at SS (3 ps at FF), and the test mux, seven
tree buffers, ``u_core_out_buf`` and the port buffer by another 16 ps (6 ps
at FF).

Section 6.1 of the specification leaves duty-cycle distortion of the mux
output to the minimum pulse width check of static timing, while this run
applies the 0.444 ns limit to every pulse. With any real clock path the two
cannot both hold. No change was made to the design or the limit; the choice
stays open (see section 6).

4 Bad input
===========

``make rate-switch-sdf-bad`` repeats the SS run with
``tests/cases/rate_switch_glitch.sdf`` read after the routed SDF. It makes the
wire from clk_fast to the fast branch's AND gate 300 ps long, so the clock
reaches the gate after its enable. The monitor then finds the cut pulses at
every switch, and the target passes because the check fails with
``switch 0: handover pulse``.

=========  =====================  =====================
Switch     Handover at mux (ns)   Handover at out (ns)
=========  =====================  =====================
1-0        0.285                  0.301
0-1        0.182                  0.198
=========  =====================  =====================

5 Timing checks
===============

Each corner was also run once by hand with timing checks on and notifiers at
rest, writing every violation to a report. Apart from the power-up reset
(before 32 ns), the only violations are on synchronizer first stages: at SS
9,885 on band 2's read-pointer synchronizers, 20 on its hold synchronizer and
2 on the mux's ``u_fast_meta``, and none at FF. No functional register
missed setup or hold during traffic or any switch.

6 Sign-off layout
=================

The run was repeated on the sign-off layout of commit 1766c3b, built from a
clean checkout, with the same result. The figures are the same for every
switch; the first row of each corner is listed below (ns and core cycles).

======  ========  =======  ======  =======  ======  ======  ===============
Corner  Mux high  Mux low  Out     Out low  Resume  Over-   Switch with a
                           high                     flow    core reset
======  ========  =======  ======  =======  ======  ======  ===============
SS      0.452     0.437    0.467   0.422    48      no      66 after release
FF      0.447     0.442    0.455   0.434    48      no      66 after release
======  ========  =======  ======  =======  ======  ======  ===============

7 Not checked and open
======================

The items below were not covered or stay open.

* The pulse limit fails at both corners, as given in section 3. Either the
  limit applies to glitches at a switch (the handover figures) and duty-cycle
  distortion stays with static timing, or the clock path must be made
  symmetric to within 1 ps, which ASAP7's cells do not offer.
* Wires that cross a partition boundary have zero delay in the SDF, because
  the timer does not join the top's and the partition's parasitics across
  the pin. From the SPEF resistance and capacitance, the clock wires into the
  partitions carry at most 5 ps and data wires at most 36 ps.
* The SRAMs have typical views only, so their delays at SS and FF are
  estimates.
* The timing checks of section 5 are not part of the make target.
