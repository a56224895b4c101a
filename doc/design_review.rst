.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

=========================
Langur-ALN design review
=========================

The plan of Langur-ALN was reviewed against the requirements before any design
work, and a second review of the plan followed. Each finding works a concrete
case through the plan. The tables give the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. Tests are the
testbench runs of the Langur-ALN specification, section 6.1, and the project's
checks of section 6.3.

1 First review
==============

1.1 Ordinary operation
----------------------

The findings in ordinary operation are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - A band FIFO of depth 8 with 5 to 6 words of latency, read pointer seen
       2 to 3 reads late, shows the writer 8 or more words in steady state
       and flags a false overflow. The read pointer crossing was not listed.
     - serious
     - Depth 16 with 5-bit Gray pointers, start offset 4, read pointer
       synchronized into each adc domain and listed as a crossing.
     - phases, workload, reduced
   * - O2
     - A coefficient load kept only the lane offset and fraction, so a delay
       of 4.01 after 3.99 was applied as 0.01, a jump of 4 samples.
     - serious
     - The delay coefficient carries the word offset, and a load sets the
       window base.
     - coef_update
   * - O3
     - The FIFO latency is known only to within a word at each start, so two
       bands can end 8 samples apart after a rate switch, beyond the pilot's
       one lag either side.
     - serious
     - Window of 6 words. Coarse acquisition over 2 words either side
       becomes due at every FIFO stop, FIFO start and pilot restart, and
       waits for a pilot restart after a core reset or a rate switch. The
       acquired bit in STATUS is set only where the peak reaches 8 T_int.
     - rate_switch, reset_adc
   * - O4
     - Core to aclk paths planned as two-cycle paths. A status bit that
       changes on core edge 1 is captured on aclk edge 2, one core period
       later.
     - serious
     - One core period by default. Two cycles only for named registers that
       load on the aclk-aligned enable, each with its reason.
     - sign-off and flat timing, run r04 (no multicycle path is declared,
       and the worst path into aclk has +135.2 ps at SS)
   * - O5
     - The filter cannot start one FMA per cycle from two single-port SRAMs.
       About 440 work-memory accesses per band and a dependent wait of
       8 cycles give 1,680 to 1,760 cycles before extraction.
     - serious
     - Result forwarding, working values in registers or the two-port SRAM,
       at most one read per single-port SRAM per operation, and a port-cycle
       count in the specification.
     - workload (``update_cycles``)
   * - O6
     - The gain was applied at the window while the delay acts 6 to 8 cycles
       later, so 24 to 32 samples carry the new gain with the old delay.
     - minor
     - The gain change is delayed by the window and Farrow latency.
     - coef_update
   * - O7
     - With cell delays a clean full-rate pulse of 444.4 ps comes out a few
       picoseconds short, and the pulse check fails in steady state.
     - minor
     - The pulse check runs on the netlist without delays, and on the routed
       netlist with SDF delays, where the mux's NAND gates, placed by script
       and chosen by their rise and fall delays, keep the pulses at the mux
       output (run 9). ``clk_core_out`` keeps the core tree's distortion,
       which is listed.
     - rate_switch, ``make rate-switch-sdf`` (runs 6, 9 and 10)

1.2 Limits, errors and mode changes
-----------------------------------

The findings at limits, on errors and in mode changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The false overflow of O1, seen in a cycle model at every adc phase.
     - serious
     - As O1.
     - phases
   * - L2
     - A one-cycle gap in ``adc_valid`` skipped a write while the reader
       popped every cycle, and the band moved 4 samples ahead with
       ``aln_valid`` high.
     - serious
     - The FIFO word carries valid and is written every adc cycle after
       release.
     - valid_gaps
   * - L3
     - The deserializers were never told to change rate, and the order of
       the adc_clk change against the flush was open. Reduced to full rate
       with adc_clk changing first overflows in 2 to 4 slow cycles.
     - serious
     - Output ``adc_rate``, changed only after every band acknowledges hold.
       Hold is released after the mux reports the new clock and SETTLE
       cycles.
     - rate_switch, with the deserializer model switching at the edges of
       the settling time
   * - L4
     - An adc reset of one band alone moves the Gray write pointer by several
       bits on one edge, and the reader runs through stale words.
     - serious
     - The writer's restart state is synchronized into the core, the reader
       is held from the adc reset until the writer starts again, and both
       pointers restart with the offset.
     - reset_adc
   * - L5
     - A core reset alone stops aclk or runs it at the core rate, which
       freezes the fabric or breaks AXI4-Lite timing.
     - serious
     - The aclk divider's phase is reset only at power-up, so aclk runs
       through a core reset.
     - reset_core
   * - L6
     - ``aresetn`` alone restores the rate register and switches the core
       rate unasked.
     - minor
     - rate_ctrl acts only on a write, and a reset of one domain alone never
       changes the rate.
     - reset_axi
   * - L7
     - A switch to a clock that does not run hangs the core clock, aclk and
       the synchronous resets.
     - minor
     - A power-up reset sets the mux's request for clk_fast asynchronously,
       and the mux changes over to clk_fast also out of a switch to a stopped
       clock. Only a power-up reset leaves this state. Stated in the
       specification, section 2.3.
     - none, a stated limit of the design

1.3 Budgets
-----------

The findings on the budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - The stack did not fit the outline. Partitions at 58% need 47 um of
       height each, more than the outline left beside the 44 um strip and
       the channels.
     - serious
     - The die is sized from the stack. The top's utilization is measured
       and listed as a miss if short of 52%. Turning the SRAMs is withdrawn
       (section 2, case 6).
     - floorplan figures, run r04 (58.9% and 53.1%, SRAMs upright)
   * - B2
     - Four RVT cells from pin to root take about 170 ps at SS, giving
       620 ps of insertion and 650 ps with derate. Skew had no allowance for
       OCV on about 450 ps of path that is not common.
     - serious
     - SLVT root cells (about 110 ps), trunk 220 ps and partition 180 ps,
       510 ps in all. Skew divided into 45 ps for the derate and 55 ps as
       built.
     - flat timing, insertion and skew, run r04 (354.4 ps and 66.3 ps at
       SS)
   * - B3
     - The filter of O5 counted by ports needs about 1,960 work-memory
       cycles of 2,048.
     - serious
     - As O5.
     - workload (``update_cycles``)
   * - B4
     - The planned size is twice the estimate and synthesis may hold 1.5
       times that, so three times the estimate passes.
     - serious
     - No change. Synthesis settings alone move the count by half, so the
       ceiling stays at twice each estimate. ``CORR_LAGS`` takes the count
       toward the estimate, and the outline goal at RTL freeze bounds the
       area.
     - size check at first synthesis
   * - B5
     - A clock named after clk_slow or pt_clk with a suffix fell to the
       catch-all setup uncertainty of 26.7 ps.
     - minor
     - The limits name clk_fast*, clk_slow* and pt_clk*.
     - sign-off constraint check
   * - B6
     - The partition's IR run fed all of its M6 pins, so the drop along M6
       between the top's M7 crossings fell in neither level's share.
     - minor
     - The partition's IR sources are placed where the top's M7 straps cross
       its M6 pins.
     - the partition's IR run, run r04 (0.31%)

2 Second review
===============

A second review of the plan worked six more cases, listed below with their
outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - No port carried the pilot's phase, so each band's generator ran at an
       arbitrary offset. With the local sequence 40 words from the received
       one, the search over 2 words either side sees only noise and reports a
       wrong delay as acquired.
     - serious
     - Fixed. Port ``pilot_start`` restarts all four generators in one core
       cycle, and they keep running through a band restart.
     - phases
   * - 2
     - ``aln_valid`` had a fixed latency while the samples are delayed by a
       variable number of words. With a word offset of 2, an invalid input
       word leaves marked valid and a good word is marked invalid, and one
       bad word spoils two or three output words.
     - serious
     - Fixed. Each valid bit is carried through the window, and an output
       word is valid only when every input word that feeds its taps was.
     - valid_gaps
   * - 3
     - A core reset during a rate switch, after ``adc_rate`` changed but
       before the mux did, left the deserializers at full rate and the core
       at reduced rate. The FIFO then filled in about 24 cycles and
       overflowed continuously.
     - serious
     - Fixed. The requested rate is held from power-up, and after a core
       reset rate_ctrl completes an interrupted switch.
     - rate_switch
   * - 4
     - An asynchronous ``aresetn`` just before an aclk edge reset the data
       register of a RATE write but not its strobe, so rate_ctrl saw a legal
       write of full rate and switched.
     - serious
     - Fixed. Two flip-flops without asynchronous clear follow every reset
       synchronizer, so assertion is also synchronous and timed.
     - reset_axi, static timing of the assertion path
   * - 5
     - Scan capture between domains was timed in no mode. With the adc tree
       at 250 ps and the core tree at 510 ps, a write pointer bit reaches its
       core synchronizer about 180 ps before hold allows.
     - serious
     - Fixed. Each band's adc test mux takes scan_clk from the core root,
       so both clock pins of a partition hang on the core tree. The
       partition's scan views give its FIFO crossings 60 ps of extra hold
       uncertainty, and the top repairs hold in its capture view. Flat
       capture hold went from -68.8 ps to +12.8 ps at FF (run r04).
     - scan capture timing, run r04
   * - 6
     - The top's 52% depended on turning the SRAMs by 90 degrees, which a
       FinFET process with one gate direction cannot manufacture. With
       upright SRAMs the top reaches at most 42%.
     - serious
     - Fixed in the plan. SRAMs are upright only (R0, R180, MX, MY), and the
       die is sized with upright SRAMs. The top utilization is measured at
       the first placement and listed if short. With the top's cells at
       their synthesized size the outline reaches 53.1% with upright SRAMs.
     - floorplan figures, run r04

3 Clock gating review
=====================

The clock gating plan (Langur-ALN specification, section 2.5) was reviewed
against the requirements before its RTL was written. The review worked enable
timing at SS across the gate's earlier clock, skew and insertion with gates in
the tree, hold on the enables at FF, scan shift and capture through gates,
resets and rate switches with gates closed, and power against the release 1.1
figures. The faults found are listed below. The review found the gate's pulse
shape, the AXI port enables, hold on the enables, the insertion and skew room,
scan through the gates, the resets behind closed gates and the rate switch
sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - At power-up ``core_rst_n`` and ``aresetn`` are released together. The
       power-up reset holds the aclk phase, so aclk passes every core edge,
       and the AXI synchronizer releases on the fourth edge while the phase
       first toggles on the fifth. The AXI registers then see one aclk
       cycle of 0.889 ns against the 1.778 ns that their paths are timed
       at, and a write offered in the first cycle is taken 0.889 ns later.
     - serious
     - Fixed. The AXI synchronizer is also cleared while the synchronized
       power-up reset lasts (outside test), so the AXI domain leaves reset
       only on divided aclk cycles (specification, section 2.4).
     - four-state reset check, which now also fails on an aclk_out period
       under two core periods once the AXI slave is ready. A release of
       ``aresetn`` a cycle before ``core_rst_n`` is not simulated.
   * - G2
     - The enable budget took 25 ps of gate setup, where the library gives
       62 to 79 ps at SS, up to 110 ps of lead for 128 flip-flops, where the
       aclk divider and the partial-sum bank have 394 and 397 behind two
       buffer levels (about 150 ps), and 3 levels for the FIFO enables,
       which pass 12 levels of pointer compares.
     - minor
     - Fixed in the plan. The recomputed budget is at least 610 ps against
       about 350 ps for the deepest enable.
     - gating rows of the path class check, setup and hold, both
       functional modes, SS and FF
   * - G3
     - The SRAM clock gates lower only the views' clock-pin power, not the
       fixed SRAM figures. Their enables lose about 90 ps to the gate's
       setup and delay, and an unsized ICGx1 at an SRAM clock pin gives
       427 ps of slew against a 320 ps limit and a clock 52 ps later at FF,
       where write data hold had 15.4 ps.
     - minor
     - The gates stay, because the SRAM clock pins are the largest clock
       load in sign-off's power (31.0 mW of the views' 47.0 mW at TT). The
       power table gives the whole block both with the views' power and
       with the SRAMs at their fixed figures alone. The layout sizes each
       SRAM gate to ICGx4 and hangs it on a leaf input net in the place of
       the SRAM's clock buffer.
     - SRAM read and write rows of the path class check, sign-off's
       electrical check, power table of run r11
   * - G4
     - The rate switch run's pulse report stopped at every clock gate, so
       about 3,100 more core registers and all ten SRAM clock pins would
       drop out of it.
     - minor
     - Fixed. The report takes a clock gate open, on its plain clock arc.
     - ``make rate-switch-sdf``, register pins reached
   * - G5
     - The gated 29-bit delay register is the delay accumulator's one-cycle
       loop, which loads in every running cycle, and the 32-bit gain and
       drift bank spans two modules under one gate.
     - minor
     - Fixed in the plan. The delay register stays ungated with its reason,
       and gain and drift have a gate each in their own module.
     - gated share check, its list of ungated banks

4 Clock tree review
===================

The plan to build every clock tree of inverters (Langur-ALN specification,
section 2.6) was reviewed against the requirements before the layout, by
reading the plan, the flow's tree, floorplan and check scripts, the clock
RTL and the constraints. The review worked polarity at clock gates, SRAM pins
and partition pins, insertion and skew with inverters at both levels, hold at
FF, the scan clock's path, the rate switch's pulses, the partition views'
latency and clock power. The faults found are listed below. It found no
fault in the generated clocks' sources, in the gates' behaviour while the
clock stops low during a switch, in the insertion and skew room, the SLVT
share or the clock power room, and it found that no port buffer stands on
``clk_core_out``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - The integration notes said that ``clk_core_out`` is tapped at the tree
       root, while it leaves as a leaf of the core tree with about the
       registers' insertion and two inverters more. A reconstruction block
       that balanced its capture registers to this block's 371 ps would add
       its own tree on top and could never match, and at FF its capture
       hold on ``aln_data_b`` would lose its whole tree delay.
     - serious
     - Fixed in the notes. Section 2.4 of the integration notes now gives
       ``clk_core_out`` as a leaf, with its arrival at the pin and that of
       the east port registers from the routed layout, so that the
       reconstruction block keeps its own tree short against them.
     - clk_core_out arrival against the east registers in run r13
   * - T2
     - The pair's cells were to be chosen on a routed layout and then
       written into the RTL, which reruns synthesis, placement and the tree
       they were chosen against, so the choice would no longer fit. The tree
       builder's own rise and fall mismatch over a partition tree (-4.5 to
       +0.3 ps at SS) is several times the 1 ps window.
     - serious
     - Fixed. A chosen pair is swapped into the held places in the detailed
       route stage, on the same tree, and the RTL keeps the first cells. The
       rate switch run now takes the SDF's delays unrounded. No pair kept
       both corners within the window on the release layout, whose
       ``clk_core_out`` low pulse at FF is 0.03 ps short (listed). With the
       feeding tree inverter chosen too, a later layout meets at both. On
       the tree of release 1.4 none did; release 1.4.1 gives the leaf a
       feeding inverter of its own and a NOR gate with tied inputs, and
       meets at both corners (run r15).
     - ``make rate-switch-sdf`` at SS and FF on the layout that carries the
       pair (runs r13 and r15)
   * - T3
     - The integration notes let the neighbours rely on the high pulses that
       the buffers' slow fall stretched (0.451 ns on ``clk_core_out`` and
       ``aclk_out`` at FF). With the inverters these pulses move towards the
       clock's own, and ``aclk_out`` keeps its gate's share.
     - serious
     - Fixed in the notes. Sections 2.4 and 2.5 give the pulses measured on
       the new layout.
     - pulses of ``clk_core_out`` and ``aclk_out`` in ``make
       rate-switch-sdf`` (run r13)
   * - T4
     - Each adc_clk and pt_clk pin drives its test mux beside it. The builder
       was never seen on those nets: a single root inverter there would
       invert the partition's adc_clk, and a tree there adds delay in front
       of the registers.
     - serious
     - Fixed. The nets from the pt_clk and adc_clk pins to their muxes get
       no tree. On the first layout a tree of four inverters stood on
       pt_clk's net and the pass-through inputs missed hold. The polarity
       check covers the adc and pt roots.
     - polarity check of the tree, finish stages; top hold in sign-off
   * - T5
     - An SRAM pin whose nearest register has fewer than two inverters above
       it stays on the register's net one stage late without a word, the
       20 ps hold case that the plan meant to avoid. No figure showed that
       ICGx4 or BUFx4 matches two SLVT inverters.
     - minor
     - The tree stage now writes for each SRAM pin where it hung. Hold and
       setup into the SRAMs are repaired and timed as before.
     - SRAM rows of ``make check-path-classes``; sign-off timing
   * - T6
     - The test clock balance at the partitions' adc_clk pins adds delay only
       where adc_clk would lead clk_core. A pin that trails by more than the
       60 ps that the partition closed its FIFO paths for is not bounded.
     - minor
     - No change to the loop, which the trees did not touch. The scan views'
       flat timing would show a trailing pin as a miss on the FIFO paths.
     - ``make check-flat-timing`` (scan_shift) and ``make
       check-scan-capture``
   * - T7
     - Behind a gate an inverter tree has 0 or 2 levels, never 1, so the
       gate's lead over its registers and the enable budgets of section 2.5,
       worked for the buffer trees, are stale.
     - minor
     - The budget figures stay as the plan's estimate. Every enable is timed
       in sign-off and by the gating rows of the path class check.
     - gating rows of ``make check-path-classes``
   * - T8
     - The polarity check ran only in the tree stage, not on the routed
       layout, and a delay cell in a clock path would stop its walk.
     - minor
     - Fixed. The finish stage of both levels runs it again, and delay cells
       count as non-inverting. A cell the walk does not know ends it as a
       sink, whose odd count fails.
     - polarity check, finish stages
   * - T9
     - The plan's figures were not those measured: the partition's insertion
       moved 12 ps at its early end, the builder's skew estimate rose from
       41.6 to 46.9 ps, and the root cells of section 3.5 were those of the
       first plan.
     - minor
     - Fixed in the specification, sections 2.6 and 3.5.
     - flat clock-tree check (run r13)

5 Area recovery review
======================

The revised hold repair, the partition's scan inputs, the outline and the
margins beside the partition stack (Langur-ALN specification, sections 2.6,
3.4, 3.6 and 4.1) were reviewed against the requirements before the release
layout, from the revised plan with the figures of run 16's first layouts and
the kit's technology LEF and Liberty. The review worked the vertical tracks
and sites of each margin and channel, the aclk branch at both corners, the
trim's rule against sign-off's hold and setup, the views' arcs in the scan
modes and the outline's arithmetic. The faults found are listed below. It
found no fault in the tree stage's hold margin or in holding the partition's
scan inputs in the functional modes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1
     - The west margin, 2.592 um from die edge to partition, has 71 usable
       M3 tracks and the routed layout used all 71, 118% of the 60 the
       global route is given. Its width was not derived.
     - serious
     - A west margin of 3.078 um, which holds that use within 85% of M3,
       overflowed in global route because the climbs' repeaters filled it,
       and was taken back. Without the router's crosstalk buffering the
       routed top uses 49 of the 71 M3 tracks, and the margin stays at
       2 um with its tracks given (specification, section 4.1). The climbs
       were not moved onto M7.
     - global route without overflow and the router's zero violations on
       release 1.5's layout; the margins' track use (run r16)
   * - A2
     - The partitions' pitch is no multiple of the M6 pitch, so bands 1 to
       3 stand off the top's M6 tracks by up to 0.048 um.
     - minor
     - No change. The partitions' side pins are on M4 and M5, and each copy
       stands on the M4 grid (origins at multiples of 0.048 um). The top
       crosses a partition on M7 alone.
     - the router's zero violations at the top (run r16)
   * - A3
     - The aclk registers spread over 61 ps at SS and 41.5 ps at FF. The
       earliest aclk register against the latest core register wants up to
       57.9 ps of hold padding at FF, while the branch's mean is already
       within 2 to 4 ps of the core registers'.
     - minor
     - No change in this release. A skew target of its own for the aclk
       branch would save about one hold cell on each padded path; the
       cells left on aclk paths are counted by class.
     - hold cells by clock in ``make growth-table`` (run r16, section 4)
   * - A4
     - Two cells taken out for different worst paths can both lie on a
       third path, which then loses both delays, in a mode or corner that
       the routed repair does not time.
     - serious
     - Fixed. After its rounds the trim stage pads every end under the
       routed repair's 5 ps margin in all four modes at SS and FF.
     - trim stage's report of ends under 5 ps; sign-off hold in every
       mode at SS and FF (run r16, section 5)
   * - A5
     - A hold cell taken out hands its net's load to the driver. At SS
       3.4 fF more costs an SDFHx1 about 27 ps, more than the 15 ps setup
       guard.
     - serious
     - The routed repair after the trim repairs setup too, on extracted
       parasitics, and the routed layout is signed off for setup at SS.
     - sign-off setup (run r16, section 5)
   * - A6
     - The partition's views are written in full_rate, where ``scan_en``
       is held at 0, so they carry no arc on ``scan_en``, and nothing times
       the top's ``scan_en`` route into the partitions.
     - serious
     - No change. ``scan_en`` is held by case analysis in every mode at
       both levels (1 in shift, 0 in capture and the functional modes), so
       no mode times it at speed, with or without arcs. Its slew and load
       are judged by sign-off's electrical check, and the gate-level scan
       shift run drives it through all 18 chains.
     - sign-off electrical check; ``make check-scan-shift``
   * - A7
     - The outline aims the top at 52.5%, the band's upper edge, so any
       growth over 25% misses it, and the release outline was measured at
       54.1%.
     - serious
     - Outlines derived from the measured growth (26%, then 11%) with the
       top aimed at the target itself did not route, so the derivation and
       the outline of release 1.4.1 stand. On that outline release 1.5's
       top measures 47.9%, under its band, which stays open.
     - ``make check-floorplan-targets`` (run r16, sections 2 and 4)

6 Function repair review
========================

The revised mux power-up changeover, the coarse acquisition rule, the validity
threshold, the adc reset status and the sticky flags (Langur-ALN specification,
sections 1.2, 1.3, 2.3 and 2.4, Langur-ALN filter, sections 3.2, 3.4 and 3.5,
Langur-ALN interface, sections 3, 4, 6, 8 and 9, and Langur-ALN integration
notes, sections 4 and 5) were reviewed against the requirements before the
release layout, from the revised plan. The review worked the mux's clear chain
and the clk_slow period it allows, a running, a stopped and a stretched
clk_slow at a power-up reset, a reset during a changeover, the minimum reset
length, the start of a coarse window after a pilot restart, core reset, hold
and disable, the noise margins of the threshold, the settling steps of a rate
switch and the latency of the adc reset status and the sticky flags. The faults
found are listed below. It found no fault in the following cases:

- the clear, 5 to 6 clk_fast periods (4.44 to 5.33 ns) into the reset, against
  a running clk_slow turned off within 2.5 of its periods (3.33 ns) at the
  worst reset instant, which bounds its period at 1.78 ns;
- a clean stop of clk_slow at its nominal period, whose last high pulse is at
  least 1.77 ns, and a power-up reset during a changeover to clk_slow, which
  passes one whole slow pulse;
- the 26-cycle minimum reset, which gives 17 running core edges against the 16
  needed;
- the coarse window's start bound, ``reload + 30 + CORR_LAGS/2`` against the
  plan's ``reload + 31 + CORR_LAGS/2``, and the timing of ``stat_coarse`` from
  the band pin to the first sum at the accumulator;
- the noise table of the threshold, reproduced at 15.96 output steps rms
  (4.6σ for a fine window and 8.0σ for a coarse one at ``T_int`` = 256);
- the settling total of SETTLE + 31 to 34 cycles, 47 to 50 at SETTLE = 16;
- ``stat_adc_reset`` at the band pin, on the third or fourth core edge after
  the third ``adc_clk`` edge after the fall and after the fifth after the rise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A coarse window waited for a pilot restart after the end of the last
       hold, and hold included a disabled band. Read that way, a
       ``pilot_start`` before the CTRL enable at power-up, or a retry by
       clearing and setting the enable bit, never acquires.
     - serious
     - The rule counts from the band's last core reset and the last fall of
       ``cfg_hold``, which a rate switch raises, and not from a disable. A
       band enabled after the pilot restart gets its coarse window at the
       first boundary after its FIFO start (specification, section 1.2).
     - workload and every other run that starts traffic with
       ``pilot_start`` ahead of the CTRL enable, and the reset_adc run's
       adc_reset_status phase, which enables band 2 again after the pilot
       restart
   * - F2
     - A ``pilot_start`` soon after a core reset fell in the hold that the
       plan let rate_ctrl keep after the reset, and was ignored without a
       deadline.
     - serious
     - With no switch pending rate_ctrl releases hold on the first core edge
       after the reset, so a ``pilot_start`` taken after the reset counts
       (specification, section 2.3). A ``pilot_start`` that rises while the
       core domain is in reset is ignored, also when it is still high as the
       reset ends (integration notes, section 4).
     - reset_core, whose short core reset and pilot wait phases raise
       ``pilot_start`` after the release, and the rate_switch run's
       interrupted switch. No run raises ``pilot_start`` within a core reset.
   * - F3
     - The filter said that both validity tests ask for 8 output steps. The
       coarse peak is at least ``A T_int / 2``, so at a half-word offset the
       coarse test needs ``A`` of 16. In the dip of ``16.2 T_int`` the peak
       holds ``8.1 T_int``, and ``7.3 T_int`` in a window just after a FIFO
       start, which loses about 24 of 256 cycles to invalid words. The band
       then stays not acquired until the next ``pilot_start`` or enable
       toggle.
     - minor
     - No change in this release. Testing the peak with its larger neighbour
       against ``8 T_int`` is not made. The filter, section 3.2, gives the 16
       output steps at a half-word offset and the case that misses, which
       stays open.
     - none. No run puts a weak pilot half a word off after a FIFO start.
   * - F4
     - A coarse window summed before the band's previous coarse step took
       effect is kept, as when a second ``pilot_start`` or an adc reset
       comes about 300 cycles after the first coarse window. The second
       window then finds the step again, and the band can end up to two words
       off while it reads acquired.
     - minor
     - Mended in release 1.7. The accumulator holds the band's
       ``coef_pending`` high from keeping a coarse window until ``N + 64``
       cycles after the strobe that applies it, and a due coarse window
       waits for it to fall (specification, section 1.2, and filter,
       section 3.5).
     - coarse_restart and coarse_adc_reset, after phases and reset_adc, and
       the partition bench's coarse_pending run
   * - F5
     - A later power-up reset at reduced rate changes ``adc_rate`` on its
       third core edge while the band writers can still store words, against
       the rule that ``adc_rate`` changes only while every band is held.
     - minor
     - Every ``adc_rst_n_b`` must be held low from before such a reset until
       its deserializer delivers ``adc_clk_b`` at full rate (integration
       notes, section 5). Section 2.3 of the notes limits its rule to rate
       switches.
     - none, a rule for the deserializers that no run checks
   * - F6
     - A clk_slow whose last period is stretched during a power-up reset
       (edges at 0.1 and 4.3 ns, then stopped high) still has its branch on
       when the clear comes at 4.44 to 5.33 ns, which cuts its high pulse to
       0.14 to 1.03 ns. The plan forbade only a start of clk_slow.
     - minor
     - During the first 6 clk_fast cycles of a power-up reset clk_slow must
       be stopped at either level or run with a period of at most 1.78 ns,
       with no stretched cycle (specification, section 2.3, and integration
       notes, section 5).
     - the rate_switch run's power_reset phase, with clk_slow running and
       stopped. No run stretches a clk_slow cycle.
   * - F7
     - ``stat_adc_reset`` needs ``adc_clk`` edges. A band whose ``adc_clk``
       is stopped reports no adc reset and gives no hold acknowledge, so a
       rate switch waits at its second step for good.
     - minor
     - ``adc_clk_b`` must run for at least 5 cycles after ``adc_rst_n_b``
       falls, and in every band not in adc reset while a switch waits for the
       acknowledges (integration notes, section 2.2).
     - none
   * - F8
     - The latency of STATUS 11:8 named single ``adc_clk`` edges where a
       reset edge can fall within a synchronizer's window, and left out the
       edge on which a STATUS read takes the pin.
     - minor
     - The interface, section 8, gives the third or fourth ``adc_clk`` edge
       after the fall and the fifth or sixth after the rise, and the first
       aclk edge after a change of the pin for STATUS.
     - the partition bench's adc_reset_status run, which bounds the pin's
       fall after the release, and the reset_adc run's adc_reset_status
       phase, which reads STATUS 24 core cycles after each release. The exact
       edges are not checked.
   * - F9
     - The interface did not state that a sticky flag is set on every rise,
       also after a drop of one core cycle, nor what a condition that lasts
       across ``aresetn`` does.
     - minor
     - The interface, section 6, states both. Each rise is held for two core
       cycles and taken by one aclk edge, and a condition that lasts across an
       AXI reset leaves its flag at 0 until it rises again.
     - the coef_update run's limit_rise phase, with a rise after a one-cycle
       drop and band 2 held at the limit across an AXI reset
   * - F10
     - The integration notes, section 4, count the pilot source's latency
       from the generators' chip, which moves by one cycle against the
       ``pilot_start`` pin, and then let the search cover the synchronizer's
       uncertainty, which counts that cycle twice.
     - minor
     - No change in this release to the wording set with the revised plan.
       The double count stays open, and the pilot source's tolerance of one
       word stands as stated.
     - none for the wording. The phases run moves the pilot by one and two
       words either way.
   * - F11
     - After a switch each FIFO restart can move a band by a word.
       ``aln_valid`` returns within 64 cycles, but the bands are aligned
       again only once the coarse step after the next ``pilot_start`` is
       applied.
     - minor
     - The interface, section 9, and the integration notes, section 4, state
       that the bands are aligned once STATUS 3:0 shows every enabled band
       acquired.
     - rate_switch, which checks alignment after each switch once every band
       reads acquired

The faults that the revised plan mends were worked as failing cases too, and
are listed below with the repair that answers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A power-up reset cleared the fast enable and set the slow enable
       straight from its inputs, at whatever phase each clock had, and cut
       pulses of 42 to 423 ps at the mux output and on ``clk_core_out``.
     - serious
     - The reset sets a request flop for clk_fast and the branches change
       over through their synchronizers, with a clear chain for a stopped
       clk_slow (specification, section 2.3).
     - the rate_switch run's power_reset phase, and ``make rate-switch-sdf``
       (run 17)
   * - M2
     - After power-up, a core reset or a rate switch the coarse window was
       summed before the ``pilot_start``, so the filter set the word delay
       from sums of the old count, a word or more off, and reported the band
       acquired.
     - serious
     - A coarse window begins only after a pilot restart that follows the
       band's last core reset and the last fall of ``cfg_hold``, and
       ``stat_coarse`` holds every window back until it ends (specification,
       section 1.2).
     - the phases run's late_pilot phase, the reset_core run's pilot wait
       phase and the rate_switch run's switch_pilot phase
   * - M3
     - A fine window passed with ``S_int >= T_int``, which noise without a
       pilot met in a tenth to a quarter of the windows, and one such update
       saturated the gain.
     - serious
     - Fine windows and coarse peaks must reach ``8 T_int``, and a coarse
       window without a peak moves no delay (filter, section 3.2).
     - pilot_loss, and the phases run's late_pilot phase, whose first coarse
       window holds no pilot
   * - M4
     - STATUS 11:8 showed the FIFO's restart flag, which a held writer keeps
       set after its adc reset ends, so it reported an ended reset.
     - minor
     - STATUS 11:8 shows the adc side's reset through a synchronizer of its
       own (interface, section 8).
     - the partition bench's adc_reset_status run and the reset_adc run's
       adc_reset_status phase
   * - M5
     - The delay limit was stretched over two core cycles for aclk, which
       also filled a one-cycle drop, so a rise after the drop set no flag.
       Overflow and underflow were sampled on aclk and could miss a pulse of
       one core cycle.
     - minor
     - Each rise of the twelve conditions is found on the core clock and held
       for two core cycles, so that exactly one aclk edge takes it
       (interface, section 6).
     - the coef_update run's limit_rise phase

After the review, sign-off's crossing check found the slow branch's first
stage feeding the fast branch's first stages, where the plan let the fast
branch read every slow stage on two clk_fast edges. The fast branch now reads
the slow branch's second stage and enable alone, on three clk_fast edges in a
row (specification, section 2.3). That lengthened the longest stop of the core
clock in a power-up reset from 9.5 to 10.5 clk_fast periods, the minimum
power-up reset from 26 to 27 clk_fast cycles and tightened the clk_slow period
allowed in its first 6 cycles from 1.78 to 1.7 ns. The change was not reviewed
again. It is covered by sign-off's crossing check, the rate_switch run's
power_reset phase and ``make rate-switch-sdf`` (run 17).
