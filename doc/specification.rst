.. ============================================================================
.. specification.rst : architecture, budgets, floorplan and test plan
.. ============================================================================

=========================
Langur-ALN specification
=========================

Langur-ALN aligns the four frequency bands of one oscilloscope channel. Each
band arrives from its deserializer as four 10-bit samples per cycle with a valid
bit, on a clock forwarded with the data. The block moves each band into the core
clock, corrects its gain and fractional delay with cubic Farrow interpolators,
and sends four aligned 12-bit samples per band and core cycle to the
reconstruction block, which forms the crossover sum. Calibration runs beside the
data path. Each band correlates its decimated output against a calibration pilot
and against its upper neighbour, the top accumulates the sums, and an extended
Kalman filter per band estimates gain, delay and their drifts and broadcasts new
coefficients.

The ports, registers and bit-exact arithmetic are specified in the Langur-ALN
interface document. This document gives the architecture, the budgets derived
from the requirements, the floorplan, the clocking and the test plan.

1 Design
========

1.1 Levels
----------

The design has two levels. The band partition ``aln_band`` is hardened once and
placed four times as ``u_band_0`` to ``u_band_3``, band 0 being the lowest
frequency band. The top ``langur_aln`` contains the correlation accumulators,
the filter, the AXI4-Lite registers, the clock control and the pass-through bus.
A band learns nothing of its position except through its ports, so the four
copies are identical.

The main figures of the design are listed below.

=============  =========================================================
Item           Value
=============  =========================================================
Core clock     1.125 GHz (0.8889 ns) at full rate,
               750 MHz (1.3333 ns) at reduced rate
Throughput     4 samples per band and core cycle (section 3.1)
Filter update  all four bands in at most 2,048 core cycles (section 3.3)
Partition      about 26,000 instances with ``CORR_LAGS`` = 8
Top            28,342 cells of its own at synthesis (section 3.6), six SRAMs
Process        ASAP7, corners SS (0.63 V, 100 C), TT and FF
SRAM views     typical only, so SRAM timing figures are estimates
=============  =========================================================

1.2 Band partition
------------------

Data flows west to east through the units below. Latencies are in core cycles
unless stated.

=============  ===========================================================  ===========
Unit           Function                                                     Latency
=============  ===========================================================  ===========
band_capture   registers ``adc_data`` and ``adc_valid`` at the west pins    1 adc cycle
band_fifo      asynchronous FIFO of 41-bit words, depth 16, start offset 4  6 to 8
delay_acc      adds the drift to the delay each cycle                       loop of 1
sample_window  6 words of history, selects 4 taps per lane                  1
farrow         cubic Lagrange interpolator, one per lane                    9
band_gain      Q2.14 gain, rounding and saturation to 12 bits               2
band_out       registers ``aln_data`` and ``aln_valid`` at the east pins    1
coef_regs      shadow coefficients, loaded on the broadcast
pilot_corr     lane 0 against the pilot at early, on-time and late lags     pipelined
nbr_corr       lane 0 against the band above over ``CORR_LAGS`` lags        pipelined
sum_ship       sends ``CORR_LAGS`` + 3 sums per window, one per cycle       pipelined
band_ctrl      enable, hold, status and reset sequencing
=============  ===========================================================  ===========

The delay accumulator is the only one-cycle loop in the design. A carry or
borrow out of the lane offset moves the window base by one word, so a slow drift
is absorbed by the window and not by the FIFO. A coefficient load sets the whole
delay, word offset included, and the window base follows each estimate.

Each FIFO word carries its ``adc_valid`` bit, and the window keeps that bit
beside its samples. An output word is marked valid only when every input word
that feeds one of its taps was valid. A gap in the input therefore invalidates
the two or three output words that use it, and the band keeps its place against
the others.

The FIFO latency is known only to within one word at each start, because the
phase of the forwarded clock is unknown. A coarse acquisition window therefore
becomes due in an enabled band at every FIFO stop, every FIFO start and every
pilot restart. In it the first five lag sums correlate lane 0 against the pilot
at offsets of -2 to +2 words. The filter then sets the whole word delay from the
peak, and the band is reported acquired. A peak below the filter's threshold
(Langur-ALN filter, section 3.2) moves no delay and leaves the band not
acquired. Because coarse acquisition needs five lag sums, ``CORR_LAGS`` can
range from 5 to 10.

A coarse window must pair every word with the chip that the pilot source sent
with it, which holds only while the generators and the pilot source keep a
common count. A core reset and a rate switch break that count (section 1.3), and
the band sees a rate switch as ``cfg_hold``. A due coarse window therefore
begins at the first window boundary at which the band's FIFO runs and the last
pilot restart came after the band's last core reset and after the last fall of
``cfg_hold``, and at least ``floor(CORR_LAGS/2) + 31`` core cycles (35 at
``CORR_LAGS`` = 8) before the boundary, counted from the edge on which the
generators reload. By then every chip in the correlators belongs to the new
count. A pilot restart while ``cfg_hold`` is set does not count. Disabling a
band and an adc reset keep the count, so a band enabled after the pilot restart,
and a FIFO start after an adc reset, get their coarse window at the first
boundary after the FIFO start. The band waits for the pilot restart without a
deadline, and ``stat_coarse`` is high while a coarse window is due or running. A
FIFO stop or a pilot restart during a coarse window makes another one due, and
the top discards the first (Langur-ALN filter, section 3.5).

A due coarse window also waits while the band's ``coef_pending`` is high, that
is while the step of its previous coarse window is still on its way from the
filter. The top holds the pin high from the cycle after it keeps a coarse
window until ``N + 64`` core cycles after the strobe that applies the step,
``N`` being the window length, and lowers it when it discards the window. A
FIFO restart or a pilot restart shortly after a coarse window therefore gets
its coarse window after that step has reached the band. The window is summed
at the new delay and moves it only by its own peak, so each whole-word step is
applied once, and a band that reads acquired lies within half a word of its
pilot.

Each partition input and output is registered inside the partition next to its
pin. No combinational path crosses the partition boundary.

1.4 Latency
-----------

A word popped from the FIFO reaches ``aln_data`` 14 core cycles later, counting
the pop, tap selection, 9 Farrow stages, 2 gain stages and the pin register. The
pilot offset P of the correlation sums is 24 core cycles, from the cycle in
which a generator gives a chip to the cycle in which the aligned word paired
with it on time leaves on ``aln_data``. The generators reload their seed on the
fifth core edge after the first edge that samples ``pilot_start`` high (two
synchronizer stages, the edge detector, the broadcast register and the
partition's pin register). The FIFO's own latency varies by one word from start
to start (section 3.2), and the testbench finds each band's total latency from
the data.

1.3 Top
-------

The top contains the units listed below.

==============  ================================================================
Unit            Function
==============  ================================================================
clk_ctrl        glitch-free clock mux, test muxes, aclk divider, drivers of
                ``clk_core_out`` and ``aclk_out``, reset synchronizers
rate_ctrl       rate switch sequence (section 2.3)
axi_regs        AXI4-Lite slave on aclk with the register map
corr_accum (4)  read-modify-write of each band's sums into its
                ``sram_2p_64x64`` (fakeregfile_64x64)
ekf             microcoded filter sequencer, measurement extraction,
                reciprocal seed table
fp32_fma        one pipelined FP32 fused multiply-add, round to nearest even
ekf memories    two ``sram_1p_256x32`` (fakeram7_256x32), covariance in one,
                state and constants in the other
coef_bcast      FP32 to fixed point, equal-latency broadcast of coefficients and
                pilot restart to the bands
pt_pipe         two register stages on the 257-bit pass-through bus
==============  ================================================================

A coefficient update must reach all four bands on the same sample within four
core cycles of the filter's strobe. coef_bcast registers the strobe and the
coefficients once and drives the same number of register stages to each band,
with pipeline registers placed in the channels where a route is long. Each band
applies its shadow coefficients a fixed number of cycles after the strobe, and
gain and delay change on the same output word.

The rising edge of ``pilot_start`` is synchronized into the core domain, and the
top then restarts the pilot generators of all four bands in one core cycle
through ``cfg_pilot_start``. The generators keep running through a band restart.
A core reset clears them, and a rate switch breaks their common count with the
pilot source, so ``pilot_start`` is raised again after either, and no band
acquires until it has been (section 1.2). Section 4 of the Langur-ALN
integration notes gives the latency that the pilot source must keep.

2 Clocks and modes
==================

2.1 Clocks
----------

The clocks carry the SDC names below in the three modes. A generated clock that
is not listed takes its master's name with a suffix and does not divide.

==============  ==============  ===============  ===============  ==========
SDC clock       Source          full_rate        reduced_rate     scan_shift
==============  ==============  ===============  ===============  ==========
clk_fast        port, PLL A     0.8889 ns, core  0.8889 ns, mux   none
clk_slow        port, PLL B     1.3333 ns, mux   1.3333 ns, core  none
adc_clk_0 to 3  deserializers   0.8889 ns        1.3333 ns        none
aclk            core clock / 2  1.7778 ns        2.6667 ns        none
aclk_out        output port     1.7778 ns        2.6667 ns        5.0 ns
clk_core_out    output port     0.8889 ns        1.3333 ns        5.0 ns
pt_clk          port            1.0 ns           1.0 ns           none
scan_clk        port            none             none             5.0 ns
==============  ==============  ===============  ===============  ==========

In the partition the clocks are ``clk_core`` and ``adc_clk`` on its ports, with
the core and adc periods of the mode and 5.0 ns in scan_shift.

The core clock passes one glitch-free mux (``u_clk_mux``, built from library
cells behind a wrapper) and then a test mux, which selects ``scan_clk`` when
``test_mode`` is 1. The mux gates each clock with a NAND gate whose enable
changes while that clock is low, and joins the two with a third NAND gate, so
that each clock edge passes one rising and one falling stage and the stages'
unequal rise and fall delays cancel. The three gates and the test mux are
placed by script beside the clk_fast pin and held from repair, and their cells
were chosen from their rise and fall delays at those places (run 9), so that
the mux output keeps the fast clock's pulses. The mux select comes from the
rate register through rate_ctrl, and a power-up reset forces it to clk_fast
(section 2.3). In each functional mode the SDC holds the idle branch's gate by
case analysis, so that one of clk_fast and clk_slow reaches the core registers
under its name and the other clocks only the mux's control registers. One core tree is built below
the test mux and serves both functional modes.

aclk is made by a clock gate on the core tree that passes every second core
pulse. Every aclk edge is therefore a core edge, and paths from core to aclk are
timed at one core period, as the generated clock gives by default. Two cycles
are allowed only for named registers that load on the enable aligned with aclk,
each with its reason in the constraints. Note that aclk is high for one core
high phase out of two core periods, a duty cycle of 25%. The divider's phase
register is reset only at power-up, so aclk keeps running through a reset of the
core domain alone. ``aclk_out`` is a leaf of the aclk tree, balanced with the
AXI4-Lite port registers, and clocks the fabric. ``clk_core_out`` is generated
from the root of the core tree, leaves as a leaf of that tree balanced with the
core registers (section 2.6), and feeds the reconstruction block, which balances
its tree to the insertion of this block.

Each adc_clk and pt_clk has a test mux beside its input pin. The pt_clk mux
selects scan_clk under test. Each adc_clk mux selects the core root instead,
which carries scan_clk under test, so that the core tree reaches a partition's
adc_clk and clk_core pins alike. In scan_shift all registers are clocked by
scan_clk, ``test_mode`` and ``scan_en`` are 1, and the functional ports are not
timed.

2.2 Crossings
-------------

The clock-domain crossings are listed below. No other signal crosses a clock
boundary.

==================  ===========  ==============================================
From                To           Signal and scheme
==================  ===========  ==============================================
adc_clk_b           core         FIFO write pointer, 5-bit Gray, two-stage
                                 synchronizer
core                adc_clk_b    FIFO read pointer, 5-bit Gray, two-stage
                                 synchronizer, for the writer's overflow check
adc_clk_b           core         FIFO words, read only where the synchronized
                                 write pointer shows them written
core                adc_clk_b    hold (``cfg_hold``, band disabled or core
                                 reset), level, two-stage synchronizer
adc_clk_b           core         hold acknowledge, the writer's restart state
                                 and the adc reset, levels, two-stage
                                 synchronizers
adc_clk_b           core         sticky overflow flag, two-stage synchronizer
core                aclk         synchronous, because aclk edges are core edges
clk_fast, clk_slow  mux control  synchronizers inside the mux
power-up reset      mux control  request flop set asynchronously, taken by the
                                 branch synchronizers and by the slow branch's
                                 six-stage clear chain on clk_fast
``pilot_start``     core         asynchronous input, two-stage synchronizer
reset inputs        its domain   asynchronous assertion, release through the
                                 domain's reset synchronizer (section 2.4)
pt_clk              none         the pass-through pipe talks to no other domain
==================  ===========  ==============================================

2.3 Rate switch
---------------

A rate switch runs in the order below. The rules seen at the ports are in the
Langur-ALN interface, section 9.

#. A write of RATE makes the requested rate differ from the current one.
#. rate_ctrl sets ``cfg_hold`` in all bands and waits until each band
   acknowledges from its adc domain or reports its adc side in reset.
#. ``adc_rate`` changes, telling the deserializers the new rate, and the clock
   mux is asked for the other clock.
#. The mux reports the new clock. After SETTLE further core cycles, in which the
   deserializers must reach the new rate, hold is released.
#. Each band restarts its FIFO. Its coarse acquisition window waits for the
   pilot restart that must follow the switch (Langur-ALN integration notes,
   section 4).

The requested rate is held in a register that only a power-up reset clears.
After a core reset, rate_ctrl checks whether a switch was left half-way or the
requested rate differs from the rate that the mux reports, and if so it
completes the switch before it releases hold. With no switch pending it releases
hold on the first core edge after the reset, so the bands see no ``cfg_hold``. A
core reset in the middle of a switch therefore cannot leave the deserializers
and the core at different rates. A reset of one domain alone never changes the
requested rate.

A power-up reset takes the mux to clk_fast through the same changeover as a
rate switch, so it cuts no pulse at whatever phase it arrives. The reset sets a
request flop beside the mux (``u_fast_force``) at once. The flop asks for
clk_fast until rate_ctrl, which takes the reset only on core clock edges,
selects clk_fast itself, so the request never falls back during a changeover,
however short the reset is. The slow branch turns off on a falling edge of
clk_slow. The fast branch turns on on a falling edge of clk_fast once it has
seen the slow branch's second stage and enable both off on three clk_fast
edges in a row. A reset can arrive just after the slow branch's first stage
has taken a turn-on, which reaches the second stage one clk_slow period later,
and the three looks span 1.78 ns, so that turn-on shows in one of them for a
clk_slow period of up to 1.7 ns. The second stage and the enable change on
opposite clk_slow edges, so the fast branch reads one signal that changes once
a changeover, and the first stage feeds only its own next stage. The fast
branch has no asynchronous set or reset.

A stopped clk_slow cannot turn its branch off, so the forced request also clears
the three slow flops asynchronously after a chain of six flops on the falling
edge of clk_fast. The clear comes 5 to 6 clk_fast periods (4.44 to 5.33 ns)
after the reset starts. For a power-up reset applied after power-on, a running
clk_slow with a period of up to 1.7 ns has turned its branch off within 2.5 of
its periods by then, so the clear changes nothing, and a stopped clock holds
its level, so the clear cuts none of its pulses. During the first 6 clk_fast
cycles of such a reset clk_slow must therefore be stopped at either level or
run with a period of at most 1.7 ns, with no stretched cycle. The clear is
released six clk_fast cycles after the request flop falls, when every slow flop
already holds its cleared value.

At power-on the branch enables and the clear chain, which have no reset, start
in unknown states. Both branches can then be on at once, and the chain can
clear the slow branch on a falling clk_fast edge while clk_slow is high. After
six falling clk_fast edges the chain holds the slow branch cleared for the rest
of the reset, so clk_slow must stay stopped until then (Langur-ALN
integration notes, section 5, step 2).

The latest times of the changeover, counted from the start of the reset, are
listed below.

=============================================  ==============================
Event                                          Latest
=============================================  ==============================
slow branch off, clk_slow running              2.5 clk_slow periods (3.33 ns)
slow branch cleared, clk_slow stopped          6 clk_fast periods (5.33 ns)
first clk_fast pulse at the mux output         10.5 clk_fast periods (9.33 ns)
=============================================  ==============================

A switch to a clock that does not run is left only by a power-up reset, because
the mux waits for an edge of the new clock.

Aligned output must resume within 64 core cycles of the new clock's first edge
at the mux output. The steps from that edge to the edge at which ``aln_valid``
rises in every band are listed below, with every word from the deserializers
valid. A total of n cycles means that ``aln_valid`` is registered high on the
n-th core edge after the first edge of the new clock.

==============================================================  =================
Step                                                            Core cycles
==============================================================  =================
mux status through the synchronizer into the current rate       2
WAIT_MUX to SETTLE, count loaded with SETTLE                    1
settling count                                                  SETTLE
SETTLE to RUN, ``cfg_hold`` falls                               1
``cfg_hold`` pin register and the band's hold state             2
round trip to the FIFO writer                                   8 or 9
first word popped into the window                               1
window fill until that word is the oldest with a tap            3 to 5
tap selection, 9 Farrow stages, 2 gain stages, pin register     13
Total                                                           SETTLE + 31 to 34
==============================================================  =================

Two steps carry the spread. The round trip passes hold through two adc-side
synchronizer stages, starts the writer, writes the 4 words of the start offset
and passes the write pointer back through two core-side stages. The adc edges
trail the core edges by a fixed fraction of a cycle, which the hold crossing
waits for and the pointer crossing gets back, so the round trip takes 8 core
cycles. It takes 9 when one of the two crossings samples its input within the
setup window of the other clock's change, which at a fixed phase can happen to
only one of them. The window fill takes ``5 - floor((16 - I) / 4)`` cycles,
with ``I`` as in the Langur-ALN interface, section 4.3: 3 for a delay above 4.0
samples up to 8.0, the reset value, 4 up to 12.0 and 5 up to 16.0. At a delay
of 4.0 samples or less it takes 1 or 2, and output resumes that much sooner.

At SETTLE's reset value of 16 the total is 47 to 50 cycles, and the rate switch
run on the routed netlist gives 48 (run 16). The 64-cycle bound therefore holds
while SETTLE is at most 30, and each further cycle of SETTLE can delay the
output one cycle past it.

The 64-cycle bound covers a rate switch that no reset interrupts. These are the
eight switches under traffic that the requirements name, and the bench judges
each of them against 64. A core reset during a switch is outside the bound. The
reset clears the core side of every band, so output can resume only after the
reset's release, when rate_ctrl has completed the switch and the bands have
acquired again, as after any core reset. The bench checks that such a switch
completes and that the bands are aligned again, not its cycle count. The rate
switch run on the routed netlist reports that count without judging it (66
cycles after the release in run 12).

2.4 Resets
----------

Each domain has a reset of its own, asserted asynchronously and released through
a synchronizer (``rst_sync``) clocked by that domain's clock. Behind each
synchronizer two flip-flops without asynchronous clear delay the reset, so that
assertion too reaches the functional registers on a clock edge and is covered by
static timing. Functional registers use synchronous resets, because ASAP7 has no
scan flip-flop with asynchronous reset. A reset therefore acts only while its
domain's clock runs.

The resets and their synchronizers are listed below. What each reset does alone
is specified in the Langur-ALN interface, section 8.

===============  ====================================  =========================
Reset            Domain                                Synchronizer clock
===============  ====================================  =========================
``core_rst_n``   core logic of the top and the bands'  core clock below the test
                 core sides                            mux, in the top
``aresetn``      AXI4-Lite slave and registers         aclk, in the top
``adc_rst_n_b``  adc side of band b                    adc_clk, in the partition
``pt_rst_n``     pass-through pipe                     pt_clk, in the top
power-up         requested rate, ``adc_rate``, clock   core clock, in the top,
                 mux request, aclk divider phase,      with the mux request set
                 while ``core_rst_n`` and ``aresetn``  asynchronously (section
                 are both low                          2.3)
===============  ====================================  =========================

The partitions receive the core reset already synchronized on their
``core_rst_n`` pins, with the same number of stages to each band.

The power-up reset holds the aclk divider's phase, so aclk passes every core
pulse until that reset ends. The AXI4-Lite synchronizer is therefore also
cleared while the synchronized power-up reset is asserted, and the AXI domain
leaves reset four aclk cycles after the divider starts, with every aclk cycle
two core periods long. Under test ``aresetn`` alone clears it, because the
power-up reset comes from a scan flip-flop there.

The core clock can stop for up to 10.5 clk_fast periods at the start of a
power-up reset while the mux changes over. The synchronizers, the divider phase
and the AXI4-Lite reset then need core edges inside the reset, so the minimum
length in the Langur-ALN integration notes, section 5, counts both.

2.5 Clock gating
----------------

Every register bank of eight or more flip-flops that holds its value under a
common enable is clocked through an integrated clock gate, and so is every
clock pin of the six SRAMs. A gate is the ``clk_gate`` wrapper around
ICGx1_ASAP7_75t_R, whose latch takes the enable while the clock is low, so that
the gated clock keeps the full pulses of the clock above it. Each gate's test
enable is ``scan_en``. Repair may size a gate up within the RVT flavour of the
flip-flops.

Each bank has a gate of its own, instantiated in the bank's module next to the
register. The placer puts the gate among
its registers by connectivity. The tree builder treats the gate's clock pin as a
sink of the tree above it, builds a tree of its own behind the gate, and
balances the gated branch against the ungated registers. The gate's clock pin
is therefore earlier than its registers by the gate's own delay and the tree
behind it. A bank of up to 32 flip-flops is driven by the gate alone or through
one buffer. The SRAM clock pins are taken off the tree before it is built, as in
section 3.5, and their gates are hung on the tree afterwards in the place of the
two inverters above a register leaf (section 2.6).

The gated banks of the partition are listed below. The cycle column says where
the enable comes from in the cycle before the edge that it opens.

=========================  ====  ========  ==================================  =======================
Bank                       Bits  Clock     Enable                              Enable known from
=========================  ====  ========  ==================================  =======================
FIFO words, one gate each  656   adc_clk   write of that word                  pointers, 12 levels
FIFO write pointer         10    adc_clk   word written, adc reset or hold     pointers, 12 levels
FIFO read pointer          10    clk_core  word read or FIFO flush             pointers, 12 levels
partial-sum bank           397   clk_core  window end or shipping              registers, 1 level
gain                       16    clk_core  coefficient load or core reset      load register
drift                      16    clk_core  coefficient load or core reset      load register
=========================  ====  ========  ==================================  =======================

The gated banks of the top are listed below. Banks in several instances are
counted once per instance.

=================================  =====  ========  ======================================  ========================
Bank                               Bits   Clock     Enable                                  Enable known from
=================================  =====  ========  ======================================  ========================
filter working registers, 64       2,048  clk_core  write-back or extraction to that word   registers, 5 levels
filter update counters             48     clk_core  update outputs loaded or core reset     registers, 3 levels
filter update maximum              16     clk_core  new maximum loaded or core reset        registers, 3 levels
FMA operands                       96     clk_core  operand valid                           register
extraction setup                   20     clk_core  setup state                             state register, 2 levels
extraction read word               64     clk_core  sum read returned                       registers, 3 levels
extraction sum and difference      131    clk_core  setup or fine accumulation, two gates   registers, 3 levels
extraction peak value and index    67     clk_core  setup or coarse accumulation            registers, 2 levels
coefficient shadows, 12 banks      244    clk_core  shadow select of that band and kind     register
band coefficient registers, 4      244    clk_core  manual or filter take, or core reset    registers, 1 level
accumulator guard, 4               48     clk_core  coarse step, guard running or reset     registers, 4 levels
accumulator window count, 4        32     clk_core  bank swap or core reset                 register
accumulator window state, 4        32     clk_core  input valid or core reset               register
rate switch counter                8      clk_core  switch sequence or core reset           registers, 6 levels
AXI write address                  12     aclk      write address taken                     ``s_axi_awvalid`` port
AXI write data and strobes         36     aclk      write data taken                        ``s_axi_wvalid`` port
AXI read address                   12     aclk      read address taken                      ``s_axi_arvalid`` port
AXI read data and response         34     aclk      read pending or AXI reset               register
SETTLE                             8      aclk      write to SETTLE or AXI reset            registers, 5 levels
manual coefficients, 12 words      244    aclk      write to that word or AXI reset         registers, 5 levels
SRAM clocks, 4 x read, 4 x write   macro  clk_core  read or write enable of the port        the macro's own enable
SRAM clocks, 2 x 256x32            macro  clk_core  chip enable                             the macro's own enable
aclk divider                       394    clk_core  aclk phase                              phase register
=================================  =====  ========  ======================================  ========================

The peak value is compared with each new sum while it accumulates, so its gate
opens for the whole coarse accumulation and the compare stays in the data mux,
off the enable path. A manual coefficient word opens on a write to any of its
bytes, and the byte strobes stay in the data mux. The AXI registers sit behind
a second gate below the aclk divider. The gain and the drift of a band are
loaded together but stand in two modules, so each has a gate of its own.

An SRAM clock gate stands where the SRAM's clock buffer stood, on the net two
inverters above a register leaf, and drives the clock pin alone. Its enable is the
port's own enable, which the macro already samples, so the SRAM's enable paths
lose the gate's setup and its delay, about 90 ps at SS. The gate is sized to
drive the pin within the slew limit.

An enable must reach its gate before the gate's clock pin, which leads the
registers by the gate and the tree behind it, about 70 ps at SS for 32
flip-flops and about 150 ps for the 394 of the aclk divider and the 397 of the
partial-sum bank, which need two buffer levels behind the gate. The gate's
setup time is 62 to 79 ps at SS. The budget of an enable path from a register
is therefore the core period less 3% uncertainty, the setup, the lead and
about 30 ps of OCV, at least 610 ps at full rate. The deepest enables, the
FIFO's 12 levels through its pointer compares, take about 350 ps. The AXI
enables from the valid ports have the aclk period less the 55% input delay, the
uncertainty, the setup and the lead, about 580 ps for two levels. Hold on an
enable is safer than on a register's data, because the gate's clock is early
and the enable is launched by registers behind the later clock.

A synchronous reset reaches registers behind a closed gate because every gate
of a bank with a reset takes that reset into its enable. The clocks keep
running while a domain is in reset, so the first reset edge opens the gate and
clears the bank, also when only that domain is reset. Banks without a reset
(the working registers, the shadows, the FMA operands and the extraction
datapath) are written before they are read, as without gates.

During a rate switch the core clock stops low at the mux while it changes
source. A gate's latch is transparent while its clock is low, and its enable
comes from core registers that do not change while the clock is stopped, so the
first gated edge follows the first edge of the new clock with a full pulse. A
reset that arrives while gates are closed opens them on the next core edge as
above.

In scan_shift ``scan_en`` is 1 and every gate is open, so every flip-flop of a
chain shifts. In capture ``scan_en`` is 0 and each gate follows its functional
enable, which scan flip-flops drive. The gate's latch itself is not scanned.

The banks below stay ungated, with the reason.

===================================================  =================================================
Registers                                            Reason
===================================================  =================================================
Farrow lanes, band gain, sample window, neighbour    load every cycle at four samples per cycle
and pilot correlators, band output, capture stage
delay accumulator's one-cycle loop and its stages    loads every cycle while the band runs, and
                                                     holds only while the band is stopped
partial-sum accumulators                             load every valid input
pass-through stages                                  load every pt_clk cycle
FMA stages 1 to 6, float conversion stages,          load every cycle from inputs that hold between
coefficient converter stages, accumulator pipes      operations, so their data does not toggle
filter fetch, tag and operand read stages            load every cycle
AXI handshakes, sticky and status history            load every aclk cycle
reset synchronizers and their plain stages           synchronizers must see every edge
two-stage synchronizers                              synchronizers must see every edge
clock mux control, rate select and ``adc_rate``      clock mux control, never gated
aclk divider phase                                   toggles every cycle and drives the aclk gate
banks under eight bits                               a gate costs about as much as it saves
===================================================  =================================================

2.6 Clock trees
---------------

Every clock tree of both levels is built of inverters, SLVT INVx4 to INVx13,
with an INVx13 at each root. A clock edge then passes rising and falling stages
in turn, and the unequal rise and fall delays of neighbouring stages cancel.
The buffer trees of release 1.2 had no such cancellation. Each buffer fell more
slowly than it rose, so that the low pulse shrank at every stage, as the
library's tables show at the planned loads and 20 ps input slew.

=========================  =================  =================
Cell                       SS fall - rise     FF fall - rise
=========================  =================  =================
BUFx12f, LVT, 18 fF        +1.1 ps            +0.9 ps
BUFx4, RVT, 6 fF           +5.5 ps            +1.3 ps
INVx4 to INVx13, SLVT      -2.5 ps            -1.7 ps
=========================  =================  =================

An inverter's own difference does not add up along a path, because it acts on
the rising input edge at one stage and on the falling one at the next. What
remains is the difference between neighbouring stages' loads and input slews.
The tree builder estimated it, on the placed layout, at -4.5 to +0.3 ps (SS) and
-1.5 to +0.5 ps (FF) from a partition pin to its registers, against -2.5 to
+7.9 ps and 0.0 to +3.3 ps for the buffer tree on the same placement.

The builder delivers the true clock at every sink, so the count of inverters
from a root to a sink is always even. Each level's boundary pins therefore
carry the true clock, and the levels compose as before.

==================================  =========================================
Sink                                Path from its root
==================================  =========================================
top and partition register pins     even count of tree inverters
clock gates' CLK pins               even count, and the gate takes the true
                                    clock, as its latch needs
registers behind a gate             the gate, then an even count
SRAM clock pins                     the SRAM's own buffer or gate, joined to
                                    the net two inverters above a register's
                                    leaf net, which carries the true clock
partitions' clk_core pins           even count in the top's tree, then the
                                    partition's own tree from its pin
partitions' adc_clk pins            the adc test mux, whose scan input is an
                                    even-count sink of the core tree
``aclk_out``                        the aclk gate, an even count, then
                                    ``u_aclk_out_buf``
``clk_core_out``                    an even count, then the inverting pair
                                    ``u_core_out_inv`` and ``u_core_out_drv``
==================================  =========================================

The flow checks the count at every sink after each tree is built, again after
repair and once more on the routed layout, and stops on an odd one. The test
mux's select pins take buffers after the tree. The clock mux, its control
flops' port buffers, ``scan_clk``'s path up to the test mux and the nets from
the pt_clk and adc_clk pins to their test muxes beside them are no part of any
tree. The aclk gate is a sink of the core tree and the root of the aclk tree
behind it.

``clk_core_out`` is a leaf of the core tree, balanced with the core registers,
so that the reconstruction block receives it with the insertion of the data
that this block launches. Its last two stages are inverters that stand by
script in the east strip on the row of its pin and are held from repair with
their nets, so no port buffer stands on it. The RTL names the pair's first
cells (INVx2 and INVx4, RVT). Where the path misses, every combination of
sizes x1 to x6 in the three flavours is timed at the held places on the routed
layout at SS and FF, as the clock mux's cells were, and the chosen pair is
swapped into the layout in the detailed route stage, on the same tree. The
aim is the fall 0 to 1 ps behind the rise over the path from clk_fast, with
the SDF's delays unrounded, as the rate switch run takes them at 1 fs
precision. A pair moves the SS figure five to ten times as far as the FF one,
so it cannot always bring both within that window. Release 1.3's pair is
INVx1 (RVT) and INVx2 (LVT), which leaves 0.1 ps at SS and 1.03 ps at FF (run
13). The tree's inverter that feeds the pair drives it alone, so it can be
chosen with the pair as a third stage: INVx6 (SLVT) in front of INVx1 and
INVx2 (RVT) leaves 0.10 ps and 0.92 ps, within the window at both corners
(run 13, section 7). The clock gates are not inverting and are not cancelled. Their share shows at the registers behind them and at
``aclk_out``, whose pulses the integration notes give.

The partition's timing views give the insertion from its pins to its
registers as built, and the top's tree balances each partition pin by that
insertion. On the same placement the builder gave the partition's clk_core
tree 159.7 to 165.1 ps with SLVT inverters, 147.8 to 162.5 ps with the LVT
buffers and 197.1 to 202.4 ps with LVT inverters, so SLVT inverters keep the
top's balance close to what it was. Its estimate of the registers' spread over
all edges with derates rose from 41.6 to 46.9 ps.

The top's trees are deeper than the buffer trees were, about twice as many
stages, and the builder balances the gated branches with chains of small
inverters. The spread between registers behind different gates therefore
grew, and with it the hold repair on short paths between them. At both
levels the scan chains are reordered along the built tree (section 5), so
that a shift hop rarely joins two gates. Hold repair may use the library's
delay cells (HB1xp67 to HB4xp67, RVT), which give about twice the delay of a
buffer of the same area, except on nets over 20 um.

Placement estimates read a chain of hold cells about 30 ps faster than the
global routes and the extracted layout do, so hold is repaired in four steps,
each on the parasitics that it can trust.

=========================  ==============================  ======================================
Step                       Parasitics                      Hold aim
=========================  ==============================  ======================================
after the tree (top only)  placement estimates             -15 ps, the global route's aim less
                                                           the estimates' 30 ps
global route               global routes                   15 ps; setup is repaired again after
                                                           it, hold cells kept
trim of the routed layout  extracted, coupling to ground   a hold cell goes where its paths keep
                                                           10 ps without it
routed repair              extracted, coupling to ground   5 ps, at ends that miss it alone
=========================  ==============================  ======================================

The trim times full_rate, reduced_rate, scan_shift and scan_capture at SS and
FF. It takes out a cell only where every worst hold path through it, for
either edge, keeps 10 ps without the cell's delay: the routed repair's 5 ps
and 5 ps for the nets that are routed again. Cells of one worst path count
each other's delays, a cell whose driver has less than 15 ps of setup slack
stays, and the layout is routed and extracted again after each round. Ends
that the rounds leave under 5 ps in any of the eight scenes are padded before
the stage ends. The routed repair then mends setup and the few hold ends under
5 ps in full_rate at both corners and in the scan views at FF, and an end
that it leaves gets a delay cell where its setup keeps 60 ps. Both stages
count the extracted coupling capacitance in the delays, as sign-off's reading
of the written parasitics does. Without it a hold cell's input net read
0.27 fF where sign-off reads 3.70 fF, and the path through it 25.9 ps of hold
slack against sign-off's 47.5 ps (run 16).

3 Sizes and margins
===================

3.1 Throughput
--------------

Each band delivers one word of four samples per core cycle. At full rate this
gives 4 x 1.125 GHz = 4.5 GS/s per band and 18 GS/s over the four bands. At
reduced rate it gives 3.0 GS/s per band and 12 GS/s in all. The FIFO's writer
and reader move one word per cycle on clocks of the same frequency, so the rate
holds without flow control. The workload run reports the lowest band's rate over
its measured window as ``samples_per_cycle``, which must be 4.0.

3.2 Band FIFO depth and start offset
------------------------------------

The depth and start offset follow the analysis of ring buffers between clocks of
bounded phase offset in the doctoral thesis on HEX and TRIX clock distribution
and multi-synchronous communication, Chapter 6 (Point-to-Point Communication in
Multi-Synchronous Architectures), Sections 6.3 and 6.4. In that analysis the
writer starts ahead of the reader by more than the reader can gain on it, and
the ring holds that offset plus what the writer can gain on the reader. In this
FIFO the two clocks have the same frequency in each mode and an unknown phase,
so either side can gain at most one word from the phase. Each side also sees the
other's pointer late, through the pointer register and two synchronizer stages,
and these 3 cycles are added to the phase bound on that side.

The reader starts when its synchronized copy of the write pointer shows the
start offset of 4 words. The bounds that follow are summed below in words.

================================================  ======  ===========
Term                                              Reader  Writer view
================================================  ======  ===========
start offset                                      4       4
write pointer crossing (register and two stages)  3       3
phase between the two clocks                      1       1
read pointer crossing, seen by the writer         0       3
Bound                                             8       11
================================================  ======  ===========

The reader's occupancy stays at or below 4 + 3 + 1 = 8 words. The writer sees
the read pointer up to 3 adc cycles late, so its view of the occupancy stays at
or below 8 + 3 = 11 words, and it flags overflow only at 16. The reader's view
cannot fall below 3 words once it has started, because it pops one word per
cycle while the writer stores one, so it does not underflow in steady state.

A Gray-coded ring needs a power-of-two depth for the wrap to change one bit, and
16 is the smallest such depth above 11. It leaves 5 words for what the bound
does not contain, which is the jitter and duty-cycle error of the forwarded
clock, an extra cycle of metastability resolution in either synchronizer, and
phase wander of the forwarded clock after a start. With a depth of 8 the writer
would see 8 or more words in steady state and flag overflow without a real one.

3.3 Filter update
-----------------

One filter update of all four bands must finish within 2,048 core cycles. The
filter interleaves the bands through the single FMA pipeline, one operation per
band in turn, and forwards each result to the next dependent operation.

The update is counted in port cycles, not only in FMA operations. Each
single-port SRAM serves one read or one write per cycle, so the update lasts at
least as long as the busiest SRAM's reads and writes over all four bands, and at
least as long as the longest dependent chain of one band. Each operation
therefore reads at most one word from each single-port SRAM, and the working
values of a band stay in a register file of its own, which the FMA writes
directly.

The count is given in the Langur-ALN filter document, section 7. An update
consists of the extraction of each band's sums, a program of 92 steps that
starts one operation per band in turn, and the broadcast. The worst case is four
bands in coarse acquisition with the longest sum-read latency, which takes 737
cycles and leaves 1,311 cycles (64%) of the limit. With four bands in fine
tracking the covariance memory is busy in 248 of the 377 cycles of the program
phase and the state memory in 104, so the memories do not limit the update. The
workload run reports the longest update as ``update_cycles``, and UPDATE_CYCLES
shows it in the registers.

3.4 Port budgets
----------------

The port budgets are derived below. The internal budget is the clock period less
the external delay and the setup uncertainty of 3% of the period. Budgets count
from the mean clock arrival at the port registers, except on the band inputs,
whose clock is forwarded with the data and whose budget counts from the clock
edge at the pin. Hold is checked with a minimum external delay of 0 and an
uncertainty of 8 ps. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs
drive 5 fF.

=======================  =========  ========  ===============  ===============
Ports                    Clock      External  Full rate (ns)   Reduced (ns)
                                              ext. / internal  ext. / internal
=======================  =========  ========  ===============  ===============
adc_data_b, adc_valid_b  adc_clk_b  40% in    0.356 / 0.507    0.533 / 0.760
aln_data_b, aln_valid_b  core       45% out   0.400 / 0.462    0.600 / 0.693
s_axi_*                  aclk       55% each  0.978 / 0.747    1.467 / 1.120
pt_in_*, pt_out_*        pt_clk     0.5 ns    0.500 / 0.470    0.500 / 0.470
=======================  =========  ========  ===============  ===============

On the band inputs the adc_clk insertion to the capture registers adds to the
setup budget, but the data path must also exceed that insertion plus 8 ps for
hold. The capture registers and the FIFO's write side are therefore placed next
to the west edge, and the adc tree is kept short.

In full_rate and reduced_rate ``scan_en`` is 0, the scan muxes take D, and
the scan inputs carry no data. Both levels hold ``scan_in`` at 0 by case
analysis there, since the top's ``scan_in`` ports drive the partitions'
pins. Scan inputs are timed in the scan views alone, with their budget of
section 5. The partition's timing views are written with that case analysis
lifted, so they keep the pins' arcs for the top's scan views. Until release
1.4.1 the partition timed its scan inputs at 65% of the core period in the
functional modes, which left the scan-shift hold path from ``scan_in[0]``
into the first register of chain 0, an adc_clk register, 12 to 14 ps of
full_rate setup, too little for the delay that its hold needs, and its
sign-off hold at +3.0 ps (run 16).

3.5 Clock insertion and skew
----------------------------

The core tree runs from the test mux output to the top's registers and to the
four partitions' ``clk_core`` pins, and each partition's tree continues from its
pin. Insertion from the clk_fast and clk_slow pins must be at most 600 ps, and
skew at most 100 ps over all core registers of the flat design, in both
functional modes with OCV. The insertion budget is divided as below, at SS.

=======================================  ======  ===========
Segment                                  Cells   Budget (ps)
=======================================  ======  ===========
pin to tree root                         4 SLVT  110
top trunk to the farthest partition pin          220
partition tree                                   180
Total, of 600                                    510
=======================================  ======  ===========

The root cells are the mux's branch gate and join (NAND gates chosen by their
rise and fall delays, section 2.1) and the test mux, then the tree's SLVT root
inverter. They take about 70 ps at SS, against about 170 ps for the RVT
buffers, AND and OR gates of the first plan. The 90 ps left above 510 ps covers the late derate of 5% on the
whole path (26 ps) with 64 ps to spare. Below the root the paths to two distant
registers have nothing in common, about 400 ps each by the budget and up to 450
ps with its margin. A derate of 5%, late on one path and early on the other,
opens 10% of that length, so 45 ps of the 100 ps of skew is kept for the derate
and 55 ps for the trees as built. The insertion is measured from the clk_fast
pin in full_rate and from the clk_slow pin in reduced_rate, and the two differ
only in the mux input.

Each adc_clk tree runs from its west pin through its test mux into its
partition, with insertion at most 550 ps and skew at most 80 ps per band.
Insertion and skew are measured from flat timing (section 6.3).

3.6 Area and die
----------------

The outline is derived from the synthesized netlists. Each flop is counted
with its scan twin, the growth that repair, hold buffers and the clock trees
added in the last routed layout is added, and each utilization is aimed half
a point above its target, because the growth moves a little with the
outline. The partitions span the die less their margins, four of them stand
over the south strip, and the die is 1.5 times as tall as wide. The
narrowest partition is taken whose stack leaves the strip tall enough for the
SRAM row and the top's free area large enough for its cells and SRAMs. Where
the partition's rows round its die past the outline goal of 7,782 um2, which
has been locked since RTL freeze, the partition gives up whole sites of width
until it fits. The derivation for the current RTL is given below.

=====================  ==================================================  =================
Item                   Derivation                                          Value
=====================  ==================================================  =================
Partition cells        synthesis, 25,913 cells                             3,777.1 um2
Partition scan growth  each flop against its scan twin                     363.3 um2
Partition core         (3,777.1 + 363.3) x 1.06 / 0.585                    7,502 um2
Top cells              synthesis with the partitions as boxes              4,034.5 um2
Top scan growth        each flop against its scan twin                     493.5 um2
SRAMs                  4 x (8.36 x 28) + 2 x (8.36 x 42)                   1,638.6 um2
Top free area          ((4,034.5 + 493.5) x 1.25 + 1,638.6) / 0.525        13,902 um2
Partition outline      narrowest stack, 3,105 sites by 166 rows            168.750 x 45.9 um
Partition die          168.750 x 45.900, against the goal of 7,782         7,745.6 um2
Die width              w + 4 + 1.08 um, on the site grid                   173.880 um
Die height             1.5 x width, on the row grid                        260.820 um
Die area               173.880 x 260.820, against the goal of 46,291       45,351 um2
Channels               below, between and above the partitions             4.05 um, and
                                                                           5.40 um between
                                                                           bands 0 and 1
South strip            what the stack leaves below band 0, 46 um needed    54.5 um
=====================  ==================================================  =================

The outline of RTL freeze was 170.532 x 45.630 um for the partition and
175.662 x 263.520 um for the die (46,291 um2). It was derived again after the
filter's second copy of the gain state was removed and the capture view's
output hold was corrected (runs 5 and 7), because the top's cells then fell
by 873 at synthesis and its growth to routing from 28% to 26%, which left the
top at 51.2% in the frozen outline. The growth figures, 6% for the partition
and 25% for the top, are those of the routed layouts. The sign-off layout
measured 58.8% in the partition and 53.0% at the top, with every SRAM
upright (run 8); after the clock mux's change the top measures 53.7% in the
same outline (run 10). Release 1.1 had a partition of 169.506 x 45.900 um and
a die of 174.636 x 262.170 um with 4.05 um channels. The clock gates of
release 1.2 took about 2,300 cells from the top's synthesis (the feedback
muxes of the gated banks), so the derivation
gives the narrower partition and die above, and the channel between bands 0
and 1 was widened to 5.4 um (section 4.4; run 11). The layout of release 1.2
measures 59.1% in the partition and 55.0% at the top (run 12), and that of
release 1.3 60.4% and 55.6% (run 13). Release 1.4 reorders the partition's
scan chains along the built tree and repairs its hold on global routes with
delay cells (section 2.6), which brings the partition's growth from 9.7% to
6.3% against the scan netlist; its layout measures 58.6% and the top's
55.2% (run 14). The same steps took the top's growth to about 29% on one
layout, and with that figure the derivation gives a partition of 169.452 um
and a die of 174.582 x 261.900 um, within both outline goals. On that
outline, and with those steps on the outline above, the top's global route
ran out of tracks in the west margin beside band 0, so the outline above
stands and the top keeps release 1.3's steps and a growth of 32.9%.

Release 1.5 removes most of the top's growth (run 16). The routed layout's
loose hold cells are taken out, hold is repaired after the tree with a
margin that allows for the estimates' error, the top's chains follow the
built tree, and its repairs leave out the router's buffering against
crosstalk, which no limit asks for. The top's growth fell to about 11%, and
it measures 47.9% in the outline above. Outlines derived from the measured
growth, 26% after the first two steps and 11% after all four, with the top
aimed at its target itself, did not route: the first overflowed in the
west margin, the second in the channel between bands 0 and 1 and in the
west margin. The outline above therefore stands, and the top lies under
its target. Release 1.6's top measures 49.0% in it (run 17), and release
1.7's 47.9% (run 18).

The top's own logic synthesizes to 28,342 cells and 4,178.6 um2 with the
partitions as boxes, against a first estimate of about 15,000 instances and
2,400 um2. The size by unit is listed below. The units were synthesized in
place in run 5, before the filter's register 9 was removed, and the filter's
row is that run's figure less the 873 cells and 103 um2 that the removal took
from the flow's synthesis. The estimate did not count the filter's
working registers, 64 words of 32 bits held in flip-flops with three read
ports, nor the inverter that stands behind most registers, because every
flip-flop the flow allows has an inverted output only (about 5,000
inverters, 23% of the cells but 7% of the area).

=====================  ======  ==========  ===============================================
Unit                   Cells   Area (um2)  Main content
=====================  ======  ==========  ===============================================
ekf with microcode     11,570  1,841       working registers, 4 x 16 x 32 bits
fp32_fma               4,950   705         79-bit alignment, addition and normalization
corr_accum (4)         3,586   519         64-bit read-modify-write and 40-bit stages
ekf_extract, int2fp    3,029   430         sums of 64 to 67 bits and the converter
coef_bcast             2,318   355         converter, shadows and band registers
axi_regs               1,677   240         register map and manual values
pt_pipe (2)            1,030   173         two 257-bit stages
clock, rate, glue      346     45
Flat optimization      -164    -129        logic merged across unit borders
Total                  28,342  4,179       synthesis of the flow
=====================  ======  ==========  ===============================================

Top utilization is the top's cell and SRAM area over the core less the partition
footprints. Partition utilization is cell area over the partition's core.

The size check allows the synthesized netlist 1.5 times the planned cells. The
planned size is set at twice each level's estimate (52,000 cells for the
partition and 30,000 for the top), because synthesis settings alone move the
count by half. The count is brought toward the estimate with ``CORR_LAGS``, and
the outline goal added at RTL freeze bounds the area.

3.7 Static IR drop
------------------

The static IR drop limit of 3% per rail is divided between the levels because
their drops add. A partition may drop 1% (7 mV at the typical 0.7 V) and the top
2% (14 mV). The partition's drop is computed with its sources where the top's M7
straps cross its M6 supply pins, so that the M6 stretch between crossings is
counted in the partition's share and not left out of both. The top counts each
partition at the power of its workload run, each 64x64 SRAM at 3 mW and each
256x32 SRAM at 2 mW.

3.8 Power
---------

Power is the sign-off command's figure at TT on the workload run, with
extracted parasitics, each partition at the power of its own run and each
SRAM at its view's power plus its fixed figure (3 mW per 64x64 and 2 mW per
256x32 macro). Release 1.1 drew 135.7 mW. Release 1.2 gates the clocks by the
plan of section 2.5, with the goal of at most 122.1 mW, 10% less, and release
1.3 builds the clock trees of inverters (section 2.6). The figures of runs 12
to 16, on the released layouts, are below, in mW.

==========================================  ===========  ===========  ===========  ===========  ===========
Part                                        Release 1.1  Release 1.2  Release 1.3  Release 1.4  Release 1.5
==========================================  ===========  ===========  ===========  ===========  ===========
Partition (one of four)                     17.12        17.65        17.85        17.17        17.06
Partition's clock                           2.45         3.01         2.78         2.76         2.68
Top's own logic                             20.16        15.13        15.51        14.61        12.33
Top's own clock                             4.63         3.50         4.08         4.27         3.44
SRAMs, views' power                         31.04        3.44         3.44         3.43         3.43
SRAMs, fixed figures                        16.00        16.00        16.00        16.00        16.00
Whole block                                 135.69       105.17       106.33       102.71       99.99
Whole block, SRAMs at fixed figures alone   104.65       101.73       102.89       99.28        96.56
==========================================  ===========  ===========  ===========  ===========  ===========

The goal is met. Most of the saving of release 1.2 is the SRAM views'
clock-pin power, which the SRAM clock gates stop between accesses; the fixed
figures stand for the arrays and do not change. Release 1.3 draws 1.1% more
than release 1.2. The partition's clock draws 0.23 mW less, since its leaves
are no longer sized up for one fast gated branch (run 13, section 4), but the
deeper inverter tree spreads the registers' clocks further, and about 1,000
more hold buffers add 0.24 mW of combinational power. Its registers draw
0.19 mW more (8.15 against 8.34 mW, the same 4,986 registers and the same
activity). Repair on global routes sized 855 of them anew, mostly up
(SDFHx4 from 36 to 250, SDFHx2 from 648 to 908), which adds 0.23 mW of
internal power; the inverter tree's slower clock edges at the registers
(22 against 17 ps) save 0.05 mW, since the flip-flops' clock-pin energy is
lowest between 20 and 40 ps, and the loads on their outputs add 0.01 mW
(run 14, section 3). The top's tree has about twice the cells of the buffer tree and draws
0.58 mW more. Release 1.4 draws 3.4% less than release 1.3. The partition's
combinational power fell by 0.46 mW with its hold cells (1,479 against
2,725) and its registers' by 0.20 mW, and the top's own logic by 0.90 mW,
while the top's tree, with clusters up to 35 um across, draws 0.19 mW more. Release 1.4.1
changes only the chain in front of ``clk_core_out`` (integration notes,
section 2.4; run 15): the whole block draws 102.83 mW
and 99.40 mW with the SRAMs at their fixed figures alone, 0.12 mW more
than release 1.4, the top's own logic 14.72 mW and its clock 4.28 mW.
Release 1.5 draws 2.8% less than release 1.4.1: the top's own logic fell
by 2.40 mW with its hold cells and repair buffers (0.84 mW of it in the
clock tree), and each partition by 0.11 mW (run 16, section 4). Release
1.6 draws 0.8% more, 100.79 mW, with the partition at 17.21 mW and the top's
own logic at 12.53 mW (run 17), and release 1.7 1.0% more again, 101.76 mW,
with the partition at 17.30 mW and the top's own logic at 13.13 mW (run
18).

4 Floorplan
===========

4.1 Outline and partitions
--------------------------

The die is a rectangle 1.5 times as tall as wide, estimated at 160 x 240 um
(section 3.6). The four partitions stand in a column, band 0 at the bottom, and
each copy is placed R0. Each spans the die's width less a margin of 2 um on
each side, beside the 0.54 um core margin, for the port buffers. The top's
logic and the six SRAMs lie in a strip along the south edge.

The margins' vertical tracks are listed below, with the most that the routed
top used in any 5 um of height, in an early layout of run 16 and in release
1.5's flow (rows 69 and 76 of the runs table). The west margin carries the
adc pins' nets and the repeaters of the climbs from the strip to bands 1 to
3. In row 69 it used
every M3 track that it has. A west margin of 3.078 um, which 84 M3 tracks
would give at the global route's 85%, did not route (row 73), because the
repeaters of the climbs filled it. Without the crosstalk buffering the
margins keep room on every layer.

======  ==========  ======  =================  =================  =================  ======
Margin  Width (um)  Row     M3 used / tracks   M5 used / tracks   M7 used / tracks   Cells
======  ==========  ======  =================  =================  =================  ======
West    2.592       69      71 / 71            42 / 53            25 / 40            888
West    2.592       76      49 / 71            43 / 53            18 / 40            603
East    2.538       69      47 / 69            37 / 52            12 / 40            403
East    2.538       76      41 / 69            16 / 52            5 / 40             312
======  ==========  ======  =================  =================  =================  ======

The regions from south to north are listed below, with their estimated heights.

=============  ===========  =================================================
Region         Height (um)  Contents
=============  ===========  =================================================
South strip    54.5         SRAMs, top logic, clock mux
Channel        4.05         coefficient and sum routes into band 0
Band 0         45.9
Channel        5.4          pass-through stage 2, coefficient registers and
                            clock gates for band 1, repeaters
Band 1         45.9
Channel        4.05         repeaters, coefficient registers
Band 2         45.9
Channel        4.05         pass-through stage 1
Band 3         45.9
North channel  4.05         pass-through input buffers
=============  ===========  =================================================

The heights are those of release 1.2's layout (run 11).

4.2 South strip and SRAMs
-------------------------

The six SRAMs sit in one row along the south core edge, upright, with their M4
pins facing the logic they serve and room beside the pins for hold buffers. The
EKF memories and the FMA lie near the middle of the strip, the four accumulators
west of them and the AXI4-Lite logic east, under its pins. The clock mux sits
beside the clk_fast and clk_slow pins near the middle of the south edge, so that
the tree root is central.

Only the orientations R0, R180, MX and MY are allowed for an SRAM. ASAP7 is a
FinFET process with one gate and fin direction, so an SRAM turned by 90 degrees
cannot be manufactured, although its LEF allows R90. A route check on the
abstract would not show this, because the abstract contains no transistors. The
orientation is checked like any other floorplan rule.

4.3 Pins
--------

Pins are placed by edge. The partition's pins are listed below.

=====  ==========================================================================
Edge   Pins
=====  ==========================================================================
West   ``adc_clk``, ``adc_rst_n``, ``adc_valid``, ``adc_data[39:0]``
East   ``aln_valid``, ``aln_data[47:0]``
North  ``nbr_in_valid``, ``nbr_in_data[11:0]``, from the band above
South  ``nbr_out_valid``, ``nbr_out_data[11:0]`` to the band below, ``clk_core``,
       ``core_rst_n``, ``coef_*``, ``cfg_*``, ``sum_*``, ``stat_*``,
       ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
=====  ==========================================================================

The top's ports are listed below. On the west and east edges band 0 is
southmost, and each band's ports lie level with its partition, so that the band
data runs straight from west to east.

=====  ===========================================================================
Edge   Ports
=====  ===========================================================================
West   ``adc_clk_b``, ``adc_rst_n_b``, ``adc_valid_b``, ``adc_data_b[39:0]`` for
       b = 0 to 3, ``adc_rate``
East   ``aln_valid_b``, ``aln_data_b[47:0]`` for b = 0 to 3, ``clk_core_out``
North  ``pt_in_valid``, ``pt_in_data[255:0]``
South  ``pt_out_valid``, ``pt_out_data[255:0]`` with each bit under its north pin,
       ``clk_fast``, ``clk_slow``, ``pt_clk``, ``scan_clk``, ``core_rst_n``,
       ``pt_rst_n``, ``aresetn``, ``pilot_start``, ``aclk_out``, ``s_axi_*``,
       ``test_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
=====  ===========================================================================

4.4 Channels and the pass-through bus
-------------------------------------

Channels between partitions and at the die's edges are at most 12 um wide, and 2
to 6 um is planned. The pass-through bus runs straight from north to south on M7
over the partitions. Stage 1 lies in the lower half of the 4.05 um channel
between bands 2 and 3, where its 257 scan flip-flops (1.35 um each) fill
three rows of 158 um at full density and about four at 60%. Stage 2 lies in
the lower half of the channel between bands 0 and 1, so that each stage
drives about 100 um of wire. The upper half of each channel holds the
registers, clock gates and repeaters that serve the south pins of the band
above. The channel between bands 0 and 1 is 5.4 um wide, the others 4.05 um:
with the gated RTL its west mouth overflowed in global route at 4 um, and
with every channel at 5.4 um the strip lost 6.8 um of height, its logic
spilled into that channel and the coefficient banks' gated clocks arrived up
to 100 ps late (run 11). Routes from the strip to bands 1 to 3 climb on M7
and drop into the channel under their band.

``nbr_in_valid`` and ``nbr_in_data`` of band 3 have no band above. The top ties
them to 0.

4.5 Routing layers
------------------

Partitions route signals on M1 to M6. The top routes signals on M1 to M7, and M8
and M9 carry only power.

4.6 Power grid
--------------

Each partition has M1 and M2 rails, M5 vertical and M6 horizontal straps, and
its supply pins on M6. The top has rails and straps of its own, M7 vertical
straps that join M8 to the partitions' M6 pins, and an M8 and M9 mesh fed by
bump points on M9. Each SRAM draws 2 to 3 mW through an outline 8.4 um wide,
which the top's straps crossed only once or twice, so it has a grid of its own
with dense M5 and M6 straps that reach the top's M7. The straps are listed
below, with the pitch between two VDD straps.

=========  ==========  ==========  ==========  ================================
Layer      Direction   Width (um)  Pitch (um)  Where
=========  ==========  ==========  ==========  ================================
M1, M2     horizontal  0.018       0.54        every row (rails)
M5         vertical    0.12        5.4         top rows and partitions
M6         horizontal  0.288       5.4         top rows and partitions
M5         vertical    0.12        1.08        over each SRAM
M6         horizontal  0.288       2.7         over each SRAM
M7         vertical    0.544       5.4         whole die
M8         horizontal  1.6         10.8        whole die
M9         vertical    1.6         10.8        whole die, bump layer
=========  ==========  ==========  ==========  ================================

A first grid with M7 at 10.8 um and the mesh at 21.6 um dropped 3.3% at the
SRAMs, against the top's 2%. The grid above is the one signed off.

5 Scan and test
===============

Every functional register is a scan flip-flop, and every clock gate is an ICG
whose test enable is driven by ``scan_en``, so that every gate is open in
shift (section 2.5). The gates' latches are not scanned; in capture each gate
follows its functional enable, which scan flip-flops drive. Each partition has four chains and
the top two, so the top has 18 scan inputs and 18 scan outputs, declared in the
RTL. Chains 4b to 4b + 3 run through band b, and chains 16 and 17 through the
top. They are stitched by location after the first global placement. At
both levels, once the clock trees are built, each run of a chain between
its scan input, a lockup latch and its scan output keeps its cells and its
first and last cell, and takes the others gate by gate and leaf by leaf,
nearest first, so that a shift hop seldom joins registers behind different
clock gates. At the top this took the hold cells on shift hops from 1,439
to 59 (run 16).

In scan_shift all domains run on scan_clk, but each through its test mux and
tree, and the trees of different domains are not balanced against each other. A
chain therefore stays within one clock domain or crosses to another through a
lockup latch. A chain never ends on a synchronizer's first stage, so that a
value captured from another domain settles in a following stage before it
reaches a scan output.

The registers below are not scanned.

==============================  ============================================
Registers                       Reason
==============================  ============================================
first two stages of each reset  they clear asynchronously, and ASAP7 has no
synchronizer                    scan flip-flop with asynchronous clear
clock mux control registers     they run on clk_fast and clk_slow, which are
                                not defined in test, and shifting them would
                                switch the functional clock
==============================  ============================================

The scan_shift constraints hold ``scan_en`` at 1, which blocks the functional
paths between domains, and the functional modes treat those paths as
asynchronous. Scan capture is therefore also timed, with ``scan_en`` at 0 and
all domains synchronous to scan_clk. In capture the unbalanced trees can give,
for example, 250 ps of insertion at the adc registers and 510 ps at the core
registers, and a write pointer bit would then reach its core synchronizer before
the capturing edge. Hold is repaired on these crossing paths in the same layout
that signs off the three modes.

The partition's FIFO paths between adc_clk and clk_core lie inside the
partition, where the top's constraints cannot reach them. The partition's scan
constraints therefore give them 60 ps of hold uncertainty on top of the 8 ps of
every clock, and the top keeps the two pins of each partition within 60 ps of
each other under test by feeding the adc test mux from the core root. The top's
capture view takes every functional input half a scan period after the capture
edge, which is when the tester drives them.

6 Test plan
===========

6.1 Testbench runs
------------------

The self-checking testbench drives ``langur_aln`` and compares each aligned
word, sum and register read with the reference model. Each run is selected with
``+test=NAME``, and the runs below cover the design. A run named with
``+also=NAME`` follows the first in the same simulation, and sign-off runs the
twelve entries of the design's bench list, six of them with further runs.

================  ================================================================
Run               What it covers
================  ================================================================
workload          sustained full rate on all bands with several filter updates,
                  reports ``samples_per_cycle`` and ``update_cycles``, and gives
                  the activity for power
reduced           the same traffic at reduced rate
axi               every register and field, reset values, ``wstrb``, DECERR, W1C,
                  and each case of the Langur-ALN interface, section 7
reset_core        ``core_rst_n`` alone in mid-traffic, with an access in the first
                  cycle after release
reset_axi         ``aresetn`` alone in mid-traffic, including just before an aclk
                  edge that loads a RATE write, with the rate unchanged and an
                  access in the first cycle after release
reset_adc         ``adc_rst_n_b`` of one band alone in mid-traffic, with a word in
                  the first adc cycle after release and alignment recovered
reset_pt          ``pt_rst_n`` alone in mid-traffic, with a word in the first
                  pt_clk cycle after release
valid_gaps        gaps in ``adc_valid`` of one band while the others stream, with
                  ``aln_valid`` low on exactly the words whose taps hold a gap,
                  and the filter stopped for 257 windows, with its registers
                  unchanged meanwhile and its estimates in bounds once it resumes
coef_update       delay updates that cross word boundaries in both directions,
                  with the assertion that gain and delay change on the same word
                  in all bands within 4 cycles of the strobe
rate_switch       eight switches under traffic and a core reset in the middle of
                  a switch, with no mux output pulse under 0.444 ns on
                  ``clk_core_out``, output resumed within 64 cycles, no FIFO
                  overflow, and the deserializer model switching at the edges of
                  the settling time
passthrough       the 257-bit bus with gaps and a latency of two pt_clk cycles
phases            several adc_clk phases against the core clock with the overflow
                  flag read back clear, a pilot offset by one and two whole words
                  either way from the start of the local generators, which
                  acquisition must find, once with lane 0 on a word edge, and two
                  band clocks paused, after which the underflow flag is set and
                  their latency drops by three words
power_reset       power-up resets at either rate at many phases of both clocks,
                  and out of a switch to a stopped clk_slow, with no
                  ``clk_core_out`` pulse under 0.444 ns, the mux ending on
                  clk_fast and no aligned word left over; after rate_switch
late_pilot        bands and filter enabled before the pilot starts, with no band
                  acquired off the on-time chip and every band on it after
                  ``pilot_start``; after phases
switch_pilot      ``pilot_start`` 0 to 1,200 cycles after a rate switch, with every
                  band within 0.08 word of the on-time chip; after rate_switch
pilot_loss        the pilot stopped under noise of 6 LSB for 20 updates, with gain
                  and delay following the drift prediction alone; after
                  valid_gaps
adc_reset_status  STATUS 11:8 clear a few cycles after each adc side leaves reset,
                  also with the band disabled; after reset_adc, and in the
                  partition bench for ``stat_adc_reset`` under hold
limit_rise        a delay-limit rise after a one-cycle drop, which sets its sticky
                  flag; after coef_update
coarse_restart    a second ``pilot_start`` just after the first coarse windows,
                  with every band a whole word early or late, and over six
                  updates each step applied once, no acquired band off the
                  on-time chip and no delay-limit flag; after phases
coarse_adc_reset  the same with every ``adc_rst_n_b`` low for 12 to 21 cycles in
                  place of the second ``pilot_start``; after reset_adc
coarse_pending    in the partition bench, a coarse window due while
                  ``coef_pending`` is high, which begins at the first window
                  boundary after it falls while fine windows go on
================  ================================================================

The rate_switch run is also the netlist test of the rate switch. The sign-off
command repeats it on the synthesized and final netlists without delays, where a
clean 0.444 ns pulse is seen as such. ``make rate-switch-sdf`` runs it on the
routed top with all four partitions and SDF delays at SS and FF, where the
limit is judged at the mux output; the pulses at ``clk_core_out``, at
``aclk_out`` and at the core registers' clock pins are reported beside it.
The monitor and the testbench also hold ``clk_core_out`` to 0.444 ns, which
that run meets at both corners (run 18), and the pulses that the neighbours
must accept stand in the integration notes, sections 2.4 and 2.5.

6.2 Coverage and mutants
------------------------

All runs together must reach 90% of the RTL's lines and of its branches. Of the
mutants drawn by the sign-off command the testbench must catch 26 of 30 over all
modules and 14 of 20 in control logic (state machines, counters, enables, resets
and one-bit outputs). Mutants count from the first landing whose testbench
passes and coverage from RTL freeze. A survivor is answered with a better test,
or with a proof that no run can observe it, whose assumptions are stated.
The twelve runs must finish within 40 seconds together.

6.3 Checks of the project
-------------------------

The sign-off command judges the testbench, gate simulation, coverage, mutants,
equivalence, crossings, timing with 5% OCV at each corner, port budgets,
electrical rules, layout, IR drop, DRC and LVS. Scripts of the project cover the
rest, as listed below.

=====================  =======================================================
Check                  Passes when
=====================  =======================================================
scan shift             a pattern shifted through each of the 18 chains of the
                       netlist returns unchanged after the chain's length
four-state simulation  no control output (``adc_rate``, ``aln_valid_b``, the
                       AXI4-Lite ready and valid outputs, ``pt_out_valid``) is
                       unknown after reset, from an unknown start, and
                       ``aclk_out`` runs at half the core clock once the AXI
                       slave leaves reset
flat timing            the hierarchy timed flat with each level's parasitics
                       has no negative slack in any mode at SS and FF
insertion and skew     from flat timing, core insertion at most 600 ps and
                       skew at most 100 ps, adc insertion at most 550 ps and
                       skew at most 80 ps per band
scan capture timing    the scan constraints with ``scan_en`` at 0 have no
                       negative hold slack at SS and FF
clock polarity         every register, SRAM and partition clock pin, clock
                       gate and forwarded clock port of both routed levels
                       sees an even count of inverters from its clock root
utilization, channels  partition and top utilization against 58% and 52%,
                       each channel at most 12 um wide
SLVT fraction          at most 32% of the cells are SLVT
floorplan and scan     SRAM orientations, keep-outs, pin sides, routing
rules                  layers, chain count per level, lockup latches at
                       domain changes, no chain ending on a synchronizer
gated share            every ungated bank of eight or more flip-flops of the
                       routed netlist has a reason in the project's list, no
                       bank is partly gated and no reason is stale; the share
                       of each level's flip-flops behind a gate is reported
clock gate timing      the enable of every class of clock gate meets setup
                       and hold at SS and FF in both functional modes, timed
                       flat on the routed layouts (path class check)
mutant proofs          each surviving mutant's proof against the real RTL ends
                       by induction, and its control job, without the
                       assumption that the proof rests on, ends with a
                       counterexample
=====================  =======================================================

Each check must be seen to fail once on a bad input. A check that cannot run
fails, whether a tool, file or report section is missing, a line is not parsed,
or the tool crashes or times out. A miss stands with its figure under a key of
its own in the pending list until it is mended.
