.. ============================================================================
.. r11_clock_gating.rst : clock gating, its layouts and the power it recovers
.. ============================================================================

====================================================
Run 11: clock gating, layouts and power, attempt 1
====================================================

Release 1.1 clocked every register that holds its value through a feedback
mux, with three clock gates in the whole block. Release 1.2 gates every bank
of eight or more flip-flops that holds under a common enable, and every SRAM
clock pin, by the plan of the specification, section 2.5, which was reviewed
before the RTL (Langur-ALN design review, section 3). This record gives the
layouts that the gated RTL needed, the sign-off runs on them, and the power
before and after. It is the first of the attempts that the power goal
allows, and it meets the goal.

1 Change
========

- RTL: 129 clock gates at the top and 21 in the partition (commit 5ce5795),
  the AXI domain held in reset until the power-up reset has ended
  (commit ac1e910, review finding G1), and each filter working word in a
  register of its own (commit 411413d, run 11d below).
- Flow: each SRAM clock gate sized to ICGx4 and hung on a register leaf in
  the place of the SRAM's clock buffer (commit 1853f4c); the channels'
  widths (run 11b); the top's scan_en leaves split where they cross a
  partition (run 11c).

2 Layouts
=========

Timing is the flow's, at SS for setup and FF for hold; the flat clock-tree
figures are the project's clock-tree check, at SS, with the parasitics
named.

======  ==============================  ==========================  =================================
Run     Change                          Result                      Decision
======  ==============================  ==========================  =================================
11a     every channel 5.4 um (4 um in   global route without        strip 6.8 um lower; its logic
        release 1.1, whose west mouth   overflow but stopped:       spilled into the channel between
        between bands 0 and 1           setup -84.0 ps (SRAM write  bands 0 and 1 (36% of its rows
        overflowed with the gated RTL)  data), hold -40.3 ps; core  filled); coefficient banks of
                                        skew 166.2 ps at global     band 0 stood above band 0 and
                                        route (limit 100)           their gated clocks came up to
                                                                    100 ps late
11b     channel between bands 0 and 1   global route setup -38.9    routed clean, flow setup
        5.4 um, the others 4.05 um      ps, core skew 82.9 ps at    +12.3 ps, hold +13.1 ps; judged
        (commit 41304d5)                global route                by sign-off, section 3
11c     scan_en leaves split where      33 buffers; routed clean,   no slew or capacitance violator
        they cross a partition (commit  flow setup +9.9 ps, hold    in OpenROAD's timer
        06d2e4e)                        +6.5 ps
11d     filter working words as         routed clean, flow setup    sign-off stopped on a name
        registers of their own          +33.4 ps, hold +10.4 ps     clash of run 11c (section 3)
======  ==============================  ==========================  =================================

The routed layout of run 11b measured, by the project's checks: partition
59.1% and top 53.7% utilization, SLVT 5.2% and 7.5% of the cells, core
insertion 369.5 ps and skew 64.5 ps at SS (release 1.1: 351.8 and 58.1),
adc_clk insertion 184.9 ps and skew 22.4 ps, flat setup +12.3 ps at SS and
hold +13.1 ps at FF in all three modes, scan capture hold +35.1 ps (SS) and
+13.1 ps (FF), every clock gate class timed in both functional modes at SS
and FF (worst gating setup +120.8 ps for the filter's gates at SS, worst
hold +48.1 ps for the AXI gates at FF), and all 18 scan chains shifted.

3 Sign-off
==========

``make signoff-band SIGNOFF_FLAGS=--record`` on the partition of run 11b
gave SIGNOFF PASS: setup +8.8 ps, hold +13.0 ps, 17.65 mW at TT, static drop
0.37%, mutants 30 of 30 and 20 of 20, coverage 100% of lines and branches.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 604 s
   PASS  power        4 of 4 items passed, 1294 s
   PASS  ir           2 of 2 items passed, 1340 s
   PASS  gatesim      24 of 24 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 1709 s
   SIGNOFF PASS aln_band: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

``make signoff-top SIGNOFF_FLAGS=--record`` on the top of run 11b gave
SIGNOFF FAIL with 27 checks passed (setup +20.9 ps, hold +12.6 ps, 103.76 mW,
drop 1.28%, mutants 28 of 30 and 18 of 20, coverage 100%) and two failed:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 301 s
           error run: read_slang: these cells are in no Liberty file and no
           [[macro]]: $mem_v2; ...
   FAIL  electrical   16 of 19 items passed, 1135 s
           fail slew/full_rate/SS: 25 pins over; worst
           u_pt_stage1.out_data[155]$_DFF_P_/SE 0.393 ns (at most 0.32)
   SIGNOFF FAIL langur_aln (not signed off): 27 passed; failed: rtl,
   electrical

- electrical: one scan_en leaf gathered 24 loads from the strip (y 55 to
  58 um), the channel between bands 0 and 1 and stage 1 of the pass-through
  bus (y 207 um), 150 um apart, with 71 fF. OpenROAD's timer, which sign-off
  runs, gives its pins 0.38 to 0.39 ns; the layout tool's timer gives 0.19 to
  0.21 ns on the same parasitics, so the flow's repair did not see it. Run
  11c splits such leaves; OpenROAD's timer then finds no violator on the
  routed top.
- rtl: the 64 working words of the filter were written into one array from
  64 processes on 64 gated clocks, which the sign-off's RTL reader takes for
  one memory with 64 write clocks and cannot map. Run 11d holds each word in
  a register of its own.

The survivors among the top's mutants were 13 (the reset value of an
accumulator's restart flag) and 20 (a bit of band 3's neighbour pair flag,
whose neighbour input is tied to 0) of all, and 93 and 108 of control,
which the project's proofs cover (``make prove-mutants``). On the RTL of
run 11d the function checks draw 13 of all and 93 and 108 of control as
survivors (29 of 30 and 18 of 20 caught); mutant 13 is not yet answered by a
proof or a test.

A third top run, on the layout of run 11d, stopped in every check that
reads the routed netlist: the split buffers of run 11c had the names of
their nets, which a netlist cannot hold. They were renamed (run 29): on the
layout with that change, whose flow timing and routing equal run 11d's,
``signoff run --only structure,electrical`` with an --out of its own passed
both checks; the top's whole sign-off run was not made at this record's
commit.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 48 s
   PASS  electrical   19 of 19 items passed, 432 s
   SIGNOFF PARTIAL langur_aln (not signed off): 2 passed

4 Power
=======

``signoff run --only power`` on the release 1.1 layouts (commit ace0a9c,
built again from a clean checkout), with an --out of its own for each level,
gave the figures before; the top's run there counted the partitions by
their Liberty alone, so the table adds them at the partition run's power,
as a whole run does, which gives release 1.1's recorded 135.69 mW. The
figures after are those of the sign-off runs of section 3. The table is
``make power-table``'s output (scripts/power_table.py).

.. list-table::
   :header-rows: 1

   * - Power at TT on the workload (mW)
     - release 1.1
     - run 11
     - change
   * - partition, total
     - 17.12
     - 17.65
     - +0.53
   * - partition, clock
     - 2.45
     - 3.01
     - +0.56
   * - partition, sequential
     - 8.06
     - 8.15
     - +0.10
   * - partition, combinational
     - 6.61
     - 6.48
     - -0.13
   * - partition, of which leakage
     - 0.02
     - 0.02
     - -0.00
   * - four partitions, as the top counts them
     - 68.48
     - 70.60
     - +2.12
   * - top's own logic, total
     - 20.16
     - 13.72
     - -6.44
   * - top's own logic, clock
     - 4.63
     - 3.54
     - -1.09
   * - top's own logic, sequential
     - 10.51
     - 5.99
     - -4.52
   * - top's own logic, combinational
     - 5.03
     - 4.19
     - -0.83
   * - top's own logic, of which leakage
     - 0.81
     - 0.83
     - +0.01
   * - SRAMs, views' power
     - 31.04
     - 3.43
     - -27.61
   * - SRAMs, fixed figures
     - 16.00
     - 16.00
     - +0.00
   * - whole block (sign-off's power_mw of the top, partitions at their run's power)
     - 135.69
     - 103.76
     - -31.93
   * - whole block with the SRAMs at their fixed figures alone
     - 104.65
     - 100.33
     - -4.32
   * - partition unit unnamed logic and repair
     - 6.61
     - 6.48
     - -0.13
   * - partition unit g_lane[*]
     - 3.60
     - 3.70
     - +0.10
   * - partition unit clock tree
     - 2.43
     - 2.98
     - +0.55
   * - partition unit u_nbr
     - 1.59
     - 1.60
     - +0.01
   * - partition unit u_ship
     - 0.82
     - 0.83
     - +0.00
   * - partition unit u_window
     - 0.65
     - 0.67
     - +0.02
   * - partition unit u_fifo
     - 0.46
     - 0.47
     - +0.01
   * - partition unit u_pilot
     - 0.32
     - 0.32
     - +0.00
   * - partition unit u_coef
     - 0.29
     - 0.27
     - -0.02
   * - partition unit u_out
     - 0.15
     - 0.15
     - +0.00
   * - partition unit u_capture
     - 0.10
     - 0.10
     - -0.00
   * - partition unit u_delay
     - 0.06
     - 0.04
     - -0.02
   * - partition unit u_ctrl
     - 0.04
     - 0.05
     - +0.00
   * - top unit u_ekf
     - 5.81
     - 2.60
     - -3.21
   * - top unit unnamed logic and repair
     - 5.05
     - 4.22
     - -0.83
   * - top unit clock tree
     - 4.57
     - 3.40
     - -1.17
   * - top unit u_corr_accum_*
     - 1.50
     - 1.40
     - -0.10
   * - top unit u_coef_bcast
     - 1.10
     - 0.40
     - -0.70
   * - top unit u_pt_stage1
     - 0.92
     - 0.86
     - -0.06
   * - top unit u_pt_stage2
     - 0.84
     - 0.71
     - -0.13
   * - top unit u_axi_regs
     - 0.28
     - 0.06
     - -0.22
   * - top unit u_clk_ctrl
     - 0.07
     - 0.06
     - -0.00
   * - top unit u_rate_ctrl
     - 0.03
     - 0.02
     - -0.01

The whole block falls from 135.69 to 103.76 mW, 23.5%, which meets the goal
of at most 122.1 mW. 27.6 mW of the saving is the SRAM views' clock-pin
power, which the SRAM clock gates stop between accesses; the SRAMs' fixed
figures do not change, and with the SRAMs at their fixed figures alone the
block falls from 104.65 to 100.33 mW, 4.1%. The top's own logic falls by
32%, most in the filter (5.81 to 2.60 mW), whose 2,048 working-register
flip-flops now clock only when written. The partition rises by 0.53 mW:
its datapath loads every cycle and its new gates save little, while its
tree builder chose BUFx12f for 196 leaf buffers where release 1.1's tree had
184 BUFx8 (clock tree 2.43 to 2.98 mW); this rise is listed as a weakness.
The top's remaining clock power is largest in the FMA's stages (about 1,000
flip-flops that load every cycle from operands that hold between issues)
and the pass-through stages (514 flip-flops on pt_clk); both stay ungated
with their reasons, and no further attempt was made once the goal was met.

5 Gated share
=============

``make check-gated-share`` on the routed netlists of run 11b: partition
1,105 of 4,985 flip-flops behind a gate (22.2%, 21 gates; release 1.1
21.1%), top 3,485 of 6,783 (51.4%, 119 gates on flip-flops and 10 on SRAM
clock pins; release 1.1 5.7%). The ungated banks of eight or more, 214 in
the partition and 66 at the top, each match a reason in
scripts/ungated_banks.txt.
