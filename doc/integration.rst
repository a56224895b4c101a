.. ============================================================================
.. integration.rst : what the surrounding blocks must guarantee
.. ============================================================================

============================
Langur-ALN integration notes
============================

Langur-ALN is placed once per channel in the channel's slot on the die. The four
deserializers of the channel feed it from the west, the reconstruction block
takes the aligned bands on the east, and the acquisition memory's raw-sample bus
passes through it from north to south on its way to the trigger engine. The
PLLs, the AXI4-Lite fabric, the pilot source and test control reach it from the
south. These notes state what the surrounding blocks must guarantee. Ports and
registers are specified in the Langur-ALN interface document, and budgets are
derived in the Langur-ALN specification.

1 Neighbours
============

The neighbours and the ports that connect them are listed below.

====================  =====  =================================================
Neighbour             Edge   Ports
====================  =====  =================================================
deserializer, band b  west   ``adc_clk_b``, ``adc_rst_n_b``, ``adc_valid_b``,
                             ``adc_data_b``, ``adc_rate`` (to all four)
reconstruction block  east   ``aln_valid_b``, ``aln_data_b``, ``clk_core_out``
acquisition memory    north  ``pt_in_valid``, ``pt_in_data``
trigger engine        south  ``pt_out_valid``, ``pt_out_data``
PLL A and PLL B       south  ``clk_fast``, ``clk_slow``
AXI4-Lite fabric      south  ``s_axi_*``, ``aclk_out``, ``aresetn``
pilot source          south  ``pilot_start``
pass-through clock    south  ``pt_clk``
reset control         south  ``core_rst_n``, ``pt_rst_n``
test controller       south  ``scan_clk``, ``test_mode``, ``scan_en``,
                             ``scan_in``, ``scan_out``
====================  =====  =================================================

2 Clocks
========

2.1 Core clocks
---------------

``clk_fast`` (1.125 GHz from PLL A) must run from power-up, because the clock
mux selects it at power-up and every reset acts on a clock edge. ``clk_slow``
(750 MHz from PLL B) must run before software requests the reduced rate. A
switch to a clock that does not run is left only by a power-up reset. The two
PLLs may be asynchronous to each other.

2.2 Band clocks
---------------

Each ``adc_clk_b`` is forwarded with its band's data. Its frequency must equal
that of the core clock of the mode, 1.125 GHz at full rate and 750 MHz at
reduced rate, and it must be derived from the same reference so that no
frequency offset builds up in the FIFO. Its phase against the core clock is
free. After each FIFO start the phase may wander by less than two words (1.78 ns
at full rate), which is the FIFO's margin before the reader's view runs empty. A
band whose clock has lost lock must be restarted with ``adc_rst_n_b``.

The band reports its adc reset and acknowledges hold from its adc domain, so
both need ``adc_clk_b`` edges. ``adc_clk_b`` must run for at least 5 cycles
after ``adc_rst_n_b`` falls, and while a rate switch waits for the acknowledges
it must run in every band whose adc side is not in reset. A band whose clock
stops before it reports its reset or acknowledges hold keeps the switch waiting.

Data and valid must arrive at the pins no later than 40% of the period after the
``adc_clk_b`` edge at the pin (0.356 ns at full rate, 0.533 ns at reduced rate)
and must not change before that edge.

2.3 Rate change and settling time
---------------------------------

``adc_rate`` is a level, 1 for full rate and 0 for reduced rate, and reads full
rate after power-up. It is driven from the core clock, which changes at the same
time, so the deserializers must synchronize it. In a rate switch it changes only
while every band is held or has its adc side in reset, so no word is stored
while the deserializers change over. Section 5 gives the rule for a power-up
reset at reduced rate.

After ``adc_rate`` changes, the block asks the clock mux for the other clock,
waits until the mux reports it, and then waits SETTLE further cycles of the new
core clock before it releases hold. Each deserializer must therefore deliver
``adc_clk_b`` at the new rate, with data and valid within the budget of section
2.2, no later than SETTLE cycles of the new core clock after ``adc_rate``
changes at the pin. The mux change itself only adds time. SETTLE resets to 16
cycles (14.2 ns at full rate, 21.3 ns at reduced rate) and can be set to 255.
The output resumes within the specification's 64 cycles only while SETTLE is at
most 30.

While it changes rate, ``adc_clk_b`` must give no pulse shorter than 0.444 ns,
because the band's adc side keeps its state through the switch. A deserializer
that cannot keep its clock clean must hold ``adc_rst_n_b`` low from before the
change until its clock runs at the new rate. The block accepts a band in adc
reset in place of its acknowledge, and the band restarts when its reset ends.

2.4 clk_core_out
----------------

``clk_core_out`` is generated from the root of the core tree and leaves the
block as a leaf of that tree, balanced with the core registers: a feeding
inverter of its own beside the last tree inverter, a NOR gate as its leaf,
switching on one input with the other on a tie cell, and two inverters beside
its east pin. It carries clk_fast or clk_slow as the mux
selects, stops briefly while the mux changes over, and keeps running through a
reset of the core domain. In scan_shift it carries scan_clk.

Every clock tree of the block is built of inverters, so that the unequal rise
and fall delays of its stages cancel. On the routed netlist with delays (run
14), with clk_fast at 0.444 ns high and 0.445 ns low and clk_slow at 0.666 ns
high and 0.667 ns low, the steady pulses at ``clk_core_out`` are the
following in release 1.7, cut down to whole picoseconds (run 18).

======  ==============================  ==============================
Corner  Full rate, high / low (ns)      Reduced rate, high / low (ns)
======  ==============================  ==============================
SS      0.444 / 0.444                   0.666 / 0.666
FF      0.444 / 0.444                   0.667 / 0.665
======  ==============================  ==============================

No pulse during a rate switch is shorter than these. The chain's cells were
chosen so that its exact high and low pulses stay within 0.6 ps of the
clock's own at both corners (444.582 / 444.418 ps at SS and 444.481 /
444.519 ps at FF, run 18).
The reconstruction block's registers on
``clk_core_out`` must accept these pulses, with its own tree's distortion
on top, in their minimum pulse width.

The rising edge reaches the pin after the following delays from the
clk_fast pin, beside the clock pins of the east port registers, which sit in
the partitions and launch ``aln_data_b`` and ``aln_valid_b`` (run 13, one
corner at a time, without derates). In release 1.7 the pin's rising
edge comes 368.1 ps (SS) and 203.2 ps (FF) after the clk_fast pin, by the
SDF's exact delays through the leaf's switching input (run 18); the
registers' figures were not taken again.

=============================  ==============  ==============
Point                          SS (ps)         FF (ps)
=============================  ==============  ==============
``clk_core_out`` pin           360.7           203.8
east port registers            337.2 to 351.1  194.0 to 204.3
=============================  ==============  ==============

The clock at the pin therefore trails the registers that launch the east
outputs by 10 to 24 ps at SS and by up to 10 ps at FF. The outputs are timed
to leave within 55% of the core period after the mean register clock, which
leaves the reconstruction block 45% (0.400 ns at full rate, 0.600 ns at
reduced rate) for its wires, its setup and its own tree. It captures them on
``clk_core_out`` through that tree, so the tree's insertion counts against
its hold directly: its capture registers must take hold padding for whatever
of their insertion the outputs' minimum delay does not cover.

2.5 aclk_out
------------

The AXI4-Lite fabric is clocked by ``aclk_out``, the core clock divided by two
(1.778 ns at full rate, 2.667 ns at reduced rate). It is a leaf of the aclk tree
and is balanced with the AXI4-Lite port registers. Note that aclk is made by
passing every second core pulse, so it is high for only one core high phase, a
duty cycle of about 25%. The fabric must use its rising edge alone. On the
routed netlist with delays of release 1.7 (run 18) its steady pulses are the
following.

======  ==============================  ==============================
Corner  Full rate, high / low (ns)      Reduced rate, high / low (ns)
======  ==============================  ==============================
SS      0.449 / 1.328                   0.672 / 1.993
FF      0.444 / 1.333                   0.667 / 1.998
======  ==============================  ==============================

The fabric's registers must accept a high pulse of 0.444 ns at full rate and
0.667 ns at reduced rate in their minimum pulse width. The aclk gate is not
inverting, so its own difference between rise and fall stays in these pulses.

The fabric has 55% of the aclk period in each direction, which is 0.978 ns at
full rate and 1.467 ns at reduced rate. Inputs to ``s_axi_*`` must arrive within
that time after the edge of ``aclk_out`` at the pin and must not change before
it. Outputs leave this block within the remaining 45%, and the fabric captures
them with 55% of the period left for its wires and setup.

aclk keeps running through a reset of the core domain alone. During a rate
switch it stops while the mux changes over and restarts at the new rate, with no
pulse shorter than the steady ones above. The slave keeps any transfer in
progress across the pause.

2.6 pt_clk
----------

``pt_clk`` runs at 1.0 GHz and may be asynchronous to every other clock. The
acquisition memory and the trigger engine each have 0.5 ns of the 1.0 ns period
on the pass-through ports, counted from the mean clock arrival at this block's
pass-through registers.

3 Pass-through bus
==================

The pass-through bus carries ``pt_in_valid`` and 256 data bits from the north
edge to the south edge in two ``pt_clk`` cycles, with no flow control. Data is
ignored while valid is low. Each ``pt_out_data`` bit leaves under its
``pt_in_data`` pin, so the neighbours' pins should lie at the same positions
along the edge, in the pin order delivered with the layout. While ``pt_rst_n``
is low, and for two ``pt_clk`` cycles after its release, ``pt_out_valid`` is
low.

4 Pilot start
=============

The ``pilot_start`` net also reaches the pilot source. It is asynchronous to
this block and is synchronized in the core domain. The pilot generators of all
four bands reload their seed together on the fifth core edge after the first
edge that samples ``pilot_start`` high, 5 to 6 core cycles after its rising edge
at the pin (Langur-ALN specification, section 1.4).

The pilot source must keep a fixed latency such that chip k of its sequence
arrives in lane 0 of the word that ``adc_clk_b`` captures in the core cycle
after the one in which the generators give chip k, to within one word (four
samples) of that word in every band. This latency includes the pilot source,
the analog path, the converter and the deserializer. The rest of the
acquisition search, which spans 2 words either way, covers the block's own
one-cycle synchronizer uncertainty and the one-word FIFO uncertainty.

The pilot chip lasts one core word (four samples) at the rate in use.
``pilot_start`` must stay high for at least 4 ns and low for at least 4 ns
before it rises again, which covers three core cycles at either rate.

The generators and the pilot source cannot keep a common count while the core
domain is in reset or while the clocks change over. ``pilot_start`` must
therefore be raised again after power-up, after every reset of the core domain
and after every rate switch, once RATE bit 9 reads 0.

Until then the enabled bands acquire nothing. Each reads 1 in STATUS 15:12 and 0
in STATUS 3:0, and while every band waits no window reaches the filter and
UPDATES stands still. There is no deadline for the pilot start. Every
``pilot_start`` makes each enabled band acquire again, and its STATUS 3:0 bit
reads 0 until the filter has applied that coarse window. A coarse window summed
without a pilot moves no delay and leaves the band not acquired until a later
coarse window finds the pilot. The next ``pilot_start``, or clearing and
setting the band's CTRL enable bit, makes one due.

After a core reset with no switch pending, hold is released on the first core
edge after the reset and RATE bit 9 reads 0, so a ``pilot_start`` taken after
the reset counts. After a core reset that leaves a switch to complete, RATE
bit 9 reads 1 from that edge until the switch ends. After a core reset a
``pilot_start`` is taken only when the first core edge that samples it high is
the third core edge after ``core_rst_n`` rises or a later one. One that rises
earlier is ignored, also when it is still high as the reset ends, and must fall
and rise again.

Each FIFO restart can move a band by one word, so the bands are aligned with
each other only once STATUS 3:0 shows every enabled band acquired.

5 Resets and power-up
=====================

Every reset is active low and asserted asynchronously. It reaches the functional
registers through a synchronizer and two further stages on its domain's clock,
so it acts only while that clock runs. Hold each reset low for at least 8 cycles
of its domain's clock. While a reset is low the ports behind it accept no
transfer.

The power-up sequence is as follows.

#. Hold ``core_rst_n``, ``aresetn``, every ``adc_rst_n_b`` and ``pt_rst_n`` low
   while the supplies come up.
#. Start clk_fast, pt_clk and the four adc_clk at full rate, since ``adc_rate``
   reads full rate during the reset. Keep clk_slow stopped, at either level,
   until clk_fast has given six falling edges. The clock mux's flip-flops
   start in unknown states, and a running clk_slow can give ``clk_core_out``
   short pulses before then.
#. Keep ``core_rst_n`` and ``aresetn`` low together for at least 27 clk_fast
   cycles. This is the power-up reset, which also sets the requested rate, the
   clock mux, ``adc_rate`` and the aclk divider. The mux reaches clk_fast
   through its synchronizers and can keep the core clock stopped for the first
   11 of these cycles. The reset synchronizers, the aclk divider phase and the
   AXI4-Lite reset need the other 16 on running core edges.
#. Release ``core_rst_n`` and ``aresetn``. aclk starts after the release, and
   the AXI4-Lite domain completes its reset on the first aclk edges.
#. Release each ``adc_rst_n_b`` once its deserializer delivers data, and
   ``pt_rst_n`` at any time.
#. Enable the bands and the filter through CTRL, and raise ``pilot_start``.

A power-up reset may also be applied later, at either rate and out of a switch
to a clock that does not run, with the same minimum length. During its first 6
clk_fast cycles clk_slow must be stopped at either level or run with a period
of at most 1.7 ns, with no stretched cycle. A power-up reset at reduced rate
sets ``adc_rate`` to full rate on its third core edge, while the band writers
can still store words. Every ``adc_rst_n_b`` must therefore be held low from
before such a reset begins until its deserializer delivers ``adc_clk_b`` at full
rate.

After power-up each reset may be asserted alone. What each does is specified in
the Langur-ALN interface, section 8. A reset of one domain alone never changes
the requested rate.

6 Scan
======

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]`` at the
south edge. Chains 4b to 4b + 3 run through band b, chain 16 through the top's
core registers and chain 17 through the pass-through registers. The chain
lengths of the sign-off layout are listed below. The scan flops have only an
inverted output, so a chain inverts at every flop, and the order of each
chain, with its inversions, is delivered with the stitched netlist.

===========  ========  ==============================================
Chains       Flops     Registers
===========  ========  ==============================================
4b to 4b+3   1,245 to  band b, adc_clk registers first, then clk_core
             1,246     behind a lockup latch
16           6,253     the top's core and aclk registers
17           516       the two pass-through stages
===========  ========  ==============================================

``test_mode`` is static. It is 1 for the whole test, which gives every register
``scan_clk`` (200 MHz), and 0 in function. ``scan_en`` is 1 during shift and 0
for capture, and it is timed on scan_clk. The reset inputs are held high in
test, so that the unscanned first stages of the reset synchronizers hold a known
value. clk_fast and clk_slow may be stopped in test. The tester drives the
functional inputs half a scan period after each capture edge and strobes the
functional outputs 2 ns before it.

7 Delivered views
=================

``make handoff`` writes the views of both levels from the routed layouts into
``build/handoff``, with a manifest that gives each file's level, corner or
mode, size, checksum and commit. The views of each level are listed below.

=============================  ===============================================
File                           Use
=============================  ===============================================
``LEVEL.gds``                  layout; the top's holds the four partitions
``LEVEL.lef``                  abstract for placement and routing above
``LEVEL_SS.lib``, ``_TT``,     timing model at each corner, written one corner
``_FF``                        a session from the full_rate constraints
``LEVEL.v``                    netlist for simulation and equivalence
``LEVEL_phys.v``               netlist with supplies, fill, taps and decaps,
                               for LVS and power
``LEVEL_SS.spef``, ``_TT``,    parasitics; ASAP7 has one set of extraction
``_FF``                        rules, so the three files hold one extraction
``LEVEL_full_rate.sdc``,       constraints of each mode, standing alone
``_reduced_rate``,
``_scan_shift``
``LEVEL_scan_capture.sdc``     the capture view, standing alone: every domain
                               on scan_clk with scan_en low, with the tester
                               model of the ports (inputs driven half a scan
                               period after each capture edge, outputs
                               strobed 2000 ps before it); no sign-off mode,
                               for timing capture across the domains
``LEVEL_pins.txt``             pin order by edge and the bus order
=============================  ===============================================

The project's constraints find their port references and clock arrivals on
the layout when they are read. The hand-off constraints give every figure as
a number instead: clocks, port delays against the named clocks, uncertainty,
derates, case analysis and the exceptions with their reasons. Each port budget
counts from one named reference register, the one whose arrival lies nearest
the mean clock arrival of the port registers at SS and FF. Read back into the
timer on the routed layout, each file gives the project's worst setup and
hold slack at SS and FF within 0.5 ps for the three modes and within 1.5 ps
for the capture view, by the reference register's distance, and the same
figures with the project's own register in its place (``make
handoff-readback``, run 10). Read one
mode's file a session, with the clocks propagated. scan_shift holds
``test_mode`` at 1 and ``scan_en`` at 1. The capture view, which the layout
flow used for hold repair, is delivered too, so that chip integration can time
capture across the domains; it is not a sign-off mode, and its port delays
stand for the tester's timing, which the chip's tester program must keep.

The pin order lists every pin by edge (west and east from south to north,
north and south from west to east) with its layer, width and centre. The
buses ``adc_data_b`` and ``aln_data_b`` run from bit 39 and bit 47 down to
bit 0 along their edges, and ``pt_in_data`` and ``pt_out_data`` run from bit
0 up to bit 255, each ``pt_out_data`` bit under its ``pt_in_data`` bit.

The top's LEF pins are checked against its GDS and its Liberty arcs against
flat timing of the routed top (``make check-views``, within 5% or 10 ps).

Some figures are estimates. The SRAMs have a typical timing view only, which
the constraints derate 10% each way, so paths through them are estimates, and
their power is the specification's figure (3 mW per 64x64 and 2 mW per
256x32 macro), so the static drop near them is an estimate too.

The rate switch was simulated on the routed netlist with delays at SS and FF
(run 18). No switch cuts a pulse, output resumes 48 core cycles after the new
clock, no FIFO overflows, and the mux output and ``clk_core_out`` keep the
fast clock's pulses, 0.444 ns cut down to whole picoseconds, at both corners. ``clk_core_out`` and
``aclk_out`` carry the pulses given in sections 2.4 and 2.5.

8 Power
=======

The block draws 101.8 mW at TT on the workload run at full rate, which is
145 mA from the 0.7 V supply. The figure is the sign-off command's, with
extracted parasitics and activity from the bench, and each SRAM counts with
its view's power plus the specification's fixed figure (run 18). Its parts
are given below.

==================================  ==========
Part                                Power (mW)
==================================  ==========
Four partitions, 17.30 each         69.20
SRAMs, fixed figures                16.00
SRAMs, views' power                 3.43
Top's own logic                     13.13
Whole block                         101.76
==================================  ==========

Leakage is 0.82 mW of the top's own logic and 0.03 mW of each partition at
TT; other corners were not analysed for power. The clock gates stop most
registers of the filter, the accumulators and the SRAM clock pins between
their updates and accesses, so the draw follows the traffic. The figure
above is that of the workload, in which every band correlates and every
filter updates. The static drop with the supply fed at the block's 16 M9
pin shapes of each rail is at most 1.26% (run 18), within the top's
share of 2% (specification, section 3.7); the chip's grid must feed every
pin shape.
