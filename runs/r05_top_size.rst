.. ============================================================================
.. r05_top_size.rst : the top's own size by unit from synthesis
.. ============================================================================

==================================
Run 5: the top's own size by unit
==================================

The top's own logic synthesizes to 29,255 cells and 4,283.8 um2 with the
partitions as boxes. The specification plans about 15,000 instances (section
1.1) and gave a first sizing of 2,400 um2 (section 3.6). This run breaks the
size down by unit and checks each large unit for memory contents held in
registers, for two copies of one value and for widths beyond the Langur-ALN
interface document.

Runs
====

The runs were made at commit 0af085c, whose RTL, synthesis script and
full_rate constraints are those of the RTL freeze (6b4edbc). They took the
inputs of the flow's top synthesis (``make synth-top``): the SS libraries of
the RVT, LVT and SLVT cells and the SRAM views, the flow's don't-use list and
register rules, the full_rate constraints, the partitions as boxes with their
SS view, and 4 threads.

The flat run is the command of ``make synth-top`` with THREADS=4, written
to a scratch folder, and its netlist equals the flow's byte for byte: 29,265
cells with the four partitions and six SRAMs, 29,255 of them the top's own,
6,915 registers and 4,283.8 um2 of own cells. The clock is met by the layout
estimate with 4 ps to spare. The flow's sizing netlist, which takes the
partitions as RTL boxes without their timing view, gives 28,983 cells and
4,265.3 um2, the figure that the outline of section 3.6 rests on.

The unit run took a copy of tools/synth.tcl that keeps the hierarchy of
every module and builds each instance in place with the timing of the whole
design, and writes a flat netlist whose gate names carry the module's path.
Each unit's gates therefore stay inside its RTL ports. The constraints name
six pins inside clk_ctrl and rate_ctrl, which a copy of the constraints
gave in the form of the kept hierarchy. The run met the clock by the same
estimate with 2 ps to spare. Neither copy is kept in the project.

Size by unit
============

The units of the unit run are listed below. Cells are the top's standard
cells, without the partitions and the six SRAMs (1,605.3 um2), and registers
are flip-flops. The specification plans no size for any unit except the two
257-bit register stages of the pass-through pipe.

=================  ======  =========  ==========  =============  =============================
Unit               Cells   Registers  Area (um2)  Planned        Comment
=================  ======  =========  ==========  =============  =============================
clk_ctrl           70      23         11.3        none           with clk_mux and clk_tmux
rate_ctrl          128     21         15.6        none           with two synchronizers
axi_regs           1,677   387        239.5       none           manual values, 244 bits
corr_accum (4)     3,586   992        519.4       none           894 to 901 cells each
ekf                12,057  2,722      1,905.6     none           working registers, 2,176 bits
fp32_fma           4,950   892        705.2       none           seven 79 or 80-bit words
ekf_extract        1,755   301        240.3       none           sums of 64 to 66 bits
ekf_int2fp         1,274   330        189.2       none           four 67-bit stages
ekf_microcode      387     0          39.0        none           table of 92 words
coef_bcast         2,318   733        354.9       none           shadow and band registers
pt_pipe (2)        1,030   514        172.6       514 registers  an inverter behind each
SRAM wrappers (6)  4       0          0.2         none           ties, macros not counted
langur_aln         144     0          18.0        none           merge of four read buses
Sum of the units   29,380  6,915      4,410.8
Flat optimization  -125    0          -127.0                     across the unit borders
Flow netlist       29,255  6,915      4,283.8     15,000 cells   first sizing 2,400 um2
=================  ======  =========  ==========  =============  =============================

The flat run has 125 cells and 127.0 um2 (2.9%) less than the sum of the
units, because it merges logic across the unit borders. Attributed by the
registers that each gate feeds, the flat netlist holds about 160 cells fewer
in the four accumulators and about 200 fewer in the filter, its FMA and its
extraction, and the units rank the same. 240 of its cells (0.8%) feed
registers of more than one unit.

The registers that dominate the large units are listed below.

===========  =========  =================================================
Unit         Registers  Largest groups (bits)
===========  =========  =================================================
ekf          2,722      working registers 2,176, write-back tags 114,
                        operand registers 96, row selects 68,
                        update counters 64, microcode word 49
fp32_fma     892        seven 79 or 80-bit words 554, operands 96,
                        partial products 96, result 32
coef_bcast   733        band registers 244, shadows 244,
                        converter stages about 210
axi_regs     387        manual coefficients 244, read data 32,
                        write data and strobes 33, addresses 20
ekf_int2fp   330        four 67-bit stages 268, result 32
ekf_extract  301        sum_int 66, diff_int 65, data_q 64, peak_value 64
corr_accum   248 each   rdata_q 64, three 40-bit sum stages 120,
                        guard count 12, window counts 16
pt_pipe      514        two stages of 256 data bits and a valid
===========  =========  =================================================

Every register is a flip-flop with an inverted output, because the flow's
don't-use list leaves no other flip-flop, and registers keep their stored
polarity. In the flat netlist 4,991 inverters stand directly behind a
register. All 6,666 inverters make 23% of the cells but 6.9% of the area
(294.9 um2), so the count grows faster than the area. Such a flip-flop with
its inverter (0.335 um2) is still smaller than the library's flip-flop with a
true output (0.365 um2). The average cell is 0.146 um2.

Findings
========

The units were checked for three things: registers that hold what an SRAM
of the top should hold, two copies of one value, and widths beyond what the
Langur-ALN interface document needs. The answers are listed below.

=======================  ======================  =========================  ==================
Unit                     SRAM content held       Two copies of a value      Wider than needed
=======================  ======================  =========================  ==================
ekf                      yes, working registers  register 9 and state XG    no
fp32_fma                 no                      p_addend_q, sum_reverse_q  no
corr_accum               no                      no                         yes, 64-bit sums
ekf_extract, ekf_int2fp  no                      no                         yes, 64 to 67 bits
coef_bcast               no                      shadows of XG, XD, XDD     no
axi_regs                 no                      no                         no
pt_pipe                  no                      no                         no
=======================  ======================  =========================  ==================

Working registers. Each band has 17 working registers of 32 bits (the
Langur-ALN filter document, section 6.3), 2,176 flip-flops in all, each with a
write select and read through three 68-word ports. With their logic they hold
10,099 cells and 1,622.8 um2, 34% of the unit run's cells and 37% of its area.
The specification keeps them in a register file of each band (section 3.3),
although each band's 64x64 SRAM holds only 22 words (two banks of 11 sums) and
has 42 free, enough for its 17. A move would share the SRAM's one read port
with the accumulator's read-modify-write, which takes a sum in every cycle
while its band ships and cannot hold the band back, and would need up to three
reads for each operation in its four-cycle slot.

Register 9. Working register 9 holds XG, and each of its writes (steps 5, 44
and 71) also writes state word XG with the same result. Its three reads
(steps 37, 44 and 71) come 27 or more steps after the write, in steps that
read no other state word, so they could take the state word. Registers 4 and
5 hold XD and XDD in the same way but are needed, because step 8 takes XD two
steps after its write, and steps 5 and 6 read registers 4 and 5 beside
another state word.

FMA copies. p_addend_q is p_window_q with the operation's sign applied to
every bit, a second 79-bit copy that keeps the XOR off the stage-3 adders.
In a subtraction sum_reverse_q holds the negation of sum_forward_q, so that
stage 4 selects a magnitude without negating one.

Accumulated sums. A band ships 40-bit sums (the Langur-ALN interface
document, section 5.2), and the filter bank counts at most 255 windows,
where its window count saturates and the filter's time T with it (the
filter document, sections 2 and 3.2). 48 bits therefore hold every sum that
the filter uses correctly, while the accumulators add, store and return 64
bits and the extraction widens them to 66 and 67 bits. The 64-bit write-data
adder of the accumulators is the second-latest path of the flat run, 7.0 ps
inside the clock by the layout estimate (an estimate, since it ends at an
SRAM with a typical-only view).

Coefficient shadows. The shadows in coef_bcast hold, in fixed point, the
last XG, XD and XDD of each band, which the working registers hold in FP32
until the broadcast, and after a strobe of the filter's values they equal
the band registers. The band registers must keep the values last broadcast
for APPLIED_* while the shadows collect those of the running update. Only a
conversion after the last write, into band registers that then change before
the strobe, could drop the shadows, and APPLIED_* would show the new values
early (the interface document, section 6).

axi_regs holds the register map at its widths, and its manual values agree
with the band registers of coef_bcast only after a manual strobe. pt_pipe has
the two planned stages.

The size that each finding holds is listed below. The figures are the unit
run's gates that feed only the registers named, scaled by width where a
change would narrow them. No changed RTL was synthesized, so they are
estimates of what a change would remove.

===================================  ========  ======  ==========
Finding                              Bits      Cells   Area (um2)
===================================  ========  ======  ==========
ekf working registers in flip-flops  2,176     10,099  1,622.8
64-bit accumulated sums              16 to 18  1,050   150
ekf register 9 beside state XG       128       590     95
coef_bcast shadows                   244       560     100
fp32_fma sum_reverse_q               79        415     60
fp32_fma p_addend_q                  79        130     30
===================================  ========  ======  ==========

Against the plan
================

The flow netlist is 1.95 times the estimate of 15,000 instances and 1.78
times the first sizing of 2,400 um2. The working registers alone hold 10,099
cells, about 70% of the difference of 14,255. The count stays under the
specification's planned size of 30,000 cells, and the outline of section 3.6
already rests on the synthesized area.

The top's utilization at that outline is 53.1% (run 4), 1.1 points above its
target of 52% over a free area of 14,747 um2. With the growth of 28% that the
outline assumes, a change that removes more than about 125 um2 of the top's
cells and scan growth takes the top below the target, unless the outline is
derived again.

Not checked
===========

None of the runs was placed, so the growth by scan swap, repair and clock
trees is not split by unit. Only the full_rate constraints were used. No RTL
was changed, and the savings above were not confirmed by synthesis.
