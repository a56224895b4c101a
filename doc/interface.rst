.. ============================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ============================================================================

=========================
Langur-ALN interface
=========================

Langur-ALN aligns the four frequency bands of one oscilloscope channel. This
document specifies everything that is seen at the ports of the top level
``langur_aln`` and of the band partition ``aln_band``, fully enough to verify
the design from. The architecture and budgets are in the specification.

1 Conventions
=============

Bit 0 is the least significant bit. Samples are two's complement. A word of
four samples carries lane 0 in its lowest bits, and lane 0 is the oldest
sample in time. Active-low resets end in ``_n``. All registers of a clock
domain reset synchronously from that domain's reset synchronizer, except where
a power-up reset is stated. Power-up reset means ``core_rst_n`` and
``aresetn`` both low.

2 Top-level ports
=================

The ports of ``langur_aln`` are listed below. ``b`` runs from 0 to 3, band 0
being the lowest frequency band.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_fast``
     - in
     - 1
     - (clock)
     - south
     - 1.125 GHz full-rate core clock from PLL A
   * - ``clk_slow``
     - in
     - 1
     - (clock)
     - south
     - 750 MHz reduced-rate core clock from PLL B
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset, asserted asynchronously
   * - ``adc_clk_b``
     - in
     - 1
     - (clock)
     - west
     - forwarded clock of band b's deserializer
   * - ``adc_rst_n_b``
     - in
     - 1
     - async
     - west
     - band b's adc-side reset
   * - ``adc_valid_b``
     - in
     - 1
     - adc_clk_b
     - west
     - word valid
   * - ``adc_data_b``
     - in
     - 40
     - adc_clk_b
     - west
     - four 10-bit samples
   * - ``adc_rate``
     - out
     - 1
     - core
     - west
     - rate for the deserializers: 1 full rate, 0 reduced rate
   * - ``aln_valid_b``
     - out
     - 1
     - core
     - east
     - aligned word valid
   * - ``aln_data_b``
     - out
     - 48
     - core
     - east
     - four 12-bit aligned samples
   * - ``clk_core_out``
     - out
     - 1
     - (clock)
     - east
     - core clock for the reconstruction block
   * - ``pilot_start``
     - in
     - 1
     - async
     - south
     - pilot sequence start, wired also to the pilot source
   * - ``aclk_out``
     - out
     - 1
     - (clock)
     - south
     - AXI4-Lite clock, core clock divided by two
   * - ``aresetn``
     - in
     - 1
     - async
     - south
     - AXI4-Lite reset
   * - ``s_axi_*``
     - in/out
     - see 2.1
     - aclk
     - south
     - AXI4-Lite slave
   * - ``pt_clk``
     - in
     - 1
     - (clock)
     - south
     - 1.0 GHz pass-through clock
   * - ``pt_rst_n``
     - in
     - 1
     - async
     - south
     - pass-through reset
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 256
     - pt_clk
     - north
     - pass-through bus in
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 256
     - pt_clk
     - south
     - pass-through bus out, two pt_clk cycles later
   * - ``scan_clk``
     - in
     - 1
     - (clock)
     - south
     - 200 MHz scan clock
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 selects scan_clk for every register
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - scan_clk
     - south
     - chains 4b to 4b+3 run through band b, 16 and 17 through the top

2.1 AXI4-Lite ports
-------------------

The AXI4-Lite slave has the ports below, all on aclk, which the fabric
receives as ``aclk_out``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports (width)
   * - write address
     - ``s_axi_awaddr`` (12) and ``s_axi_awvalid`` in, ``s_axi_awready`` out
   * - write data
     - ``s_axi_wdata`` (32), ``s_axi_wstrb`` (4) and ``s_axi_wvalid`` in,
       ``s_axi_wready`` out
   * - write response
     - ``s_axi_bresp`` (2) and ``s_axi_bvalid`` out, ``s_axi_bready`` in
   * - read address
     - ``s_axi_araddr`` (12) and ``s_axi_arvalid`` in, ``s_axi_arready`` out
   * - read data
     - ``s_axi_rdata`` (32), ``s_axi_rresp`` (2) and ``s_axi_rvalid`` out,
       ``s_axi_rready`` in

3 Band partition ports
======================

Every input and output of ``aln_band`` is registered inside the partition next
to its pin, the ``stat_*`` outputs included. The core-side inputs come from the
top's core clock domain and are synchronous to ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``adc_clk``
     - in
     - 1
     - (clock)
     - west
     - forwarded band clock
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - west
     - adc-side reset
   * - ``adc_valid``, ``adc_data``
     - in
     - 1, 40
     - adc_clk
     - west
     - band input
   * - ``aln_valid``, ``aln_data``
     - out
     - 1, 48
     - clk_core
     - east
     - aligned output
   * - ``nbr_in_valid``, ``nbr_in_data``
     - in
     - 1, 12
     - clk_core
     - north
     - lane 0 of the band above
   * - ``nbr_out_valid``, ``nbr_out_data``
     - out
     - 1, 12
     - clk_core
     - south
     - lane 0 of ``aln_data`` and ``aln_valid`` in the same cycle, to the
       band below
   * - ``clk_core``
     - in
     - 1
     - (clock)
     - south
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - clk_core
     - south
     - synchronous core reset from the top's synchronizer. Like every input
       it is registered at the pin, so the core side leaves reset one cycle
       after the pin rises and ignores a ``coef_load`` or
       ``cfg_pilot_start`` in that cycle, which the top never drives then
   * - ``coef_load``
     - in
     - 1
     - clk_core
     - south
     - coefficient strobe, one cycle
   * - ``coef_gain``, ``coef_delay``, ``coef_drift``
     - in
     - 16, 29, 16
     - clk_core
     - south
     - coefficients, valid with coef_load
   * - ``coef_pending``
     - in
     - 1
     - clk_core
     - south
     - a coarse step of the band is on its way from the filter. A due coarse
       window waits until it is low (Langur-ALN specification, section 1.2)
   * - ``cfg_enable``
     - in
     - 1
     - clk_core
     - south
     - band runs when 1
   * - ``cfg_hold``
     - in
     - 1
     - clk_core
     - south
     - flush request from the rate controller
   * - ``cfg_window``
     - in
     - 2
     - clk_core
     - south
     - correlation window of 256 x 2^cfg_window words
   * - ``cfg_pilot_start``
     - in
     - 1
     - clk_core
     - south
     - restarts the pilot generator, one cycle
   * - ``sum_valid``, ``sum_first``, ``sum_coarse``, ``sum_data``
     - out
     - 1, 1, 1, 40
     - clk_core
     - south
     - partial sums of a window, one per cycle
   * - ``stat_hold_ack``
     - out
     - 1
     - clk_core
     - south
     - the adc side has seen hold and stores nothing, 2 to 3 core cycles
       after the adc side, through a two-stage synchronizer and the pin
       register
   * - ``stat_adc_reset``
     - out
     - 1
     - clk_core
     - south
     - the adc side is in reset. Its synchronized reset passes one adc_clk
       register and then has the delay of ``stat_hold_ack`` (section 8)
   * - ``stat_overflow``
     - out
     - 1
     - clk_core
     - south
     - the writer found the FIFO full since its last start
   * - ``stat_underflow``
     - out
     - 1
     - clk_core
     - south
     - the reader found the FIFO empty since its last start
   * - ``stat_coarse``
     - out
     - 1
     - clk_core
     - south
     - high while a coarse acquisition window is due or running (Langur-ALN
       specification, section 1.2). It rises two cycles after a FIFO stop, a
       FIFO start or a pilot restart of the enabled band makes one due (three
       after ``cfg_pilot_start`` at the pin), stays high through the window's
       cycles, 4 + floor(CORR_LAGS/2) cycles behind their words on
       ``aln_data``, and is low from the third cycle after ``cfg_enable`` or
       ``core_rst_n`` falls at the pins
   * - ``stat_delay_limit``
     - out
     - 1
     - clk_core
     - south
     - the delay accumulator has reached 0 or 16 samples (section 4.2)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static, clk_core
     - south
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - clk_core
     - south
     - scan chains

4 Band data path
================

4.1 FIFO
--------

The FIFO word is ``{adc_valid, adc_data}``, 41 bits. The depth is 16 and both
pointers are 5-bit Gray counts. After the band's adc reset ends, and while
``hold`` is low, the writer stores one word every adc cycle whatever
``adc_valid`` is. The writer compares its pointer with its synchronized copy of
the read pointer. When that view shows 16 words the word is dropped and the
sticky overflow flag is set.

The reader is held with its pointer at 0 while ``hold`` is set, while the band
is disabled, and from an adc reset until the writer has started again. After
release it starts when its synchronized copy of the write pointer shows at
least 4 words (the start offset), and then pops one word every core cycle. If its view shows an empty
FIFO it produces an invalid word, keeps its pointer and sets the sticky
underflow flag. Both flags clear at the next FIFO start. Before a start both
pointers return to 0. The reader never reads past the write pointer, so words
left from before a start are never read.

``hold`` in the adc domain is the synchronized OR of ``cfg_hold``, not
``cfg_enable``, and the core side's own reset. ``stat_hold_ack`` is the
synchronized copy of the writer's hold state and ``stat_adc_reset`` that of the
adc side's own reset, so a writer held past the end of its adc reset shows
``stat_hold_ack`` alone.

4.2 Delay accumulator
---------------------

The delay ``A`` is a 29-bit unsigned number of samples with 24 fraction bits:
word offset ``A[28:26]``, lane offset ``A[25:24]`` and fraction ``A[23:0]``.
Its range is 0 to 16.0 samples (``0x1000_0000``). In every core cycle in which
the band runs, ``A`` becomes ``A + sext(drift)``, clamped to that range. A
coefficient load sets ``A`` to ``coef_delay`` (clamped), the drift to
``coef_drift`` and the gain to ``coef_gain``. A core reset sets ``A`` to 8.0
samples (``0x0800_0000``), the drift to 0 and the gain to 1.0 (``0x4000``).
``stat_delay_limit`` is high in the cycle after each cycle in which ``A`` sits at
either end of its range.

4.3 Sample window and taps
--------------------------

The window holds the last six FIFO words, 24 samples ``h[0]`` to ``h[23]``,
with ``h[23]`` the newest, and the valid bit of each word. It shifts by one
word every core cycle, taking an invalid word when the reader produces none.

For a delay ``A``, let ``F = A[23:0]``, ``I = 4 A[28:26] + A[25:24] + (F != 0)``
and ``mu = (2^24 - F) mod 2^24``. Lane ``j`` uses the four taps
``h[k-1], h[k], h[k+1], h[k+2]`` with ``k = 17 + j - I``. The result is the
input signal at ``h[17 + j]`` delayed by ``A / 2^24`` samples. The output word
is valid only if every window word that holds one of its 16 taps was valid,
which is words ``floor((16 - I) / 4)`` to ``floor((22 - I) / 4)``.

4.4 Farrow interpolator
-----------------------

With taps ``a = h[k-1]``, ``b = h[k]``, ``c = h[k+1]``, ``d = h[k+2]`` and
``m = mu[23:12]`` (12 bits, unsigned), each lane computes the cubic Lagrange
interpolant in the integers below. ``>>>`` is an arithmetic shift, which
rounds toward minus infinity.

.. code-block:: text

   C3 = -a + 3b - 3c + d
   C2 = 3a - 6b + 3c
   C1 = -2a - 3b + 6c - d
   t2 = C2 + ((C3 * m) >>> 12)
   t1 = C1 + ((t2 * m) >>> 12)
   v  = 6b + ((t1 * m) >>> 12)
   y  = (v * 2731 + 2048) >>> 12

``y`` is the interpolated sample in quarters of an input step.

4.5 Gain
--------

The gain ``g`` is unsigned Q2.14 (``0x4000`` is 1.0). The output sample is
``sat12((y * g + 8192) >>> 14)``, saturated to -2048 and 2047. At unit gain a
full-scale input of -512 gives -2048.

Gain and delay change on the same output word. Each output word is computed
with the delay and the gain held in the cycle in which its taps were selected.

4.6 Latency and alignment
-------------------------

The core-side pipeline from the FIFO read to ``aln_data`` has a fixed latency,
given in the specification. The FIFO's own latency is fixed only to within one
word at each start, so every FIFO stop and start and every pilot restart make a
coarse acquisition window due, which begins as the Langur-ALN specification,
section 1.2, gives.

5 Correlation and partial sums
==============================

5.1 Pilot
---------

The pilot is a PRBS of degree 15 (``x^15 + x^14 + 1``), one chip per core word.
Each band has its own generator, which advances every core cycle, whatever the
band is doing. Its bit sequence is ``b(n) = b(n-14) xor b(n-15)``, and
``cfg_pilot_start`` restarts it at ``b(0) .. b(14) = 1``, so the first 15 chips
after a restart are ``-1``. The chip is ``+1`` for a bit of 0 and ``-1`` for
1. The top restarts all four generators
in the same core cycle, at a fixed number of cycles after the synchronized
rising edge of ``pilot_start``.

5.2 Sums
--------

Only lane 0 of each valid aligned word takes part. ``x(t)`` is lane 0 as it
leaves on ``aln_data`` in cycle t, and ``n(t)`` is ``nbr_in_data`` at the pins
in cycle t. Windows follow each other while the band is enabled, each taking
``N = 256 x 2^cfg_window`` core cycles from ``cfg_window`` at its start, and a
disable or a core reset ends the window in progress without sums. Over a
window each band accumulates, in 40-bit signed sums:

- pilot early, on time and late: ``x(t) * c(t - P + 1)``, ``x(t) * c(t - P)``
  and ``x(t) * c(t - P - 1)``, with ``c`` the local chip and ``P`` the fixed
  pipeline offset given in the specification.
- neighbour lags ``k = 0 .. CORR_LAGS - 1``: ``x(t) * n(t - k + CORR_LAGS/2)``,
  with ``n`` lane 0 of the band above, counted only while ``nbr_in_valid`` is
  1.

In a coarse window the first five lag sums hold the pilot at
``c(t - P + 2)`` to ``c(t - P - 2)`` instead, and the others are 0.

At the end of each window the sums are shipped on ``sum_data``, one per cycle
with ``sum_valid``, in the order early, on time, late, lag 0 to lag
CORR_LAGS - 1. The first sum leaves ``5 + floor(CORR_LAGS/2)`` core cycles
after the window's last cycle on ``aln_data`` (7, 9 and 10 cycles for
``CORR_LAGS`` of 5, 8 and 10). ``sum_first`` marks the first and
``sum_coarse`` marks every sum of a coarse window.

6 Registers
===========

The AXI4-Lite slave decodes a 12-bit byte address. Accesses are 32-bit, and
bits 1:0 of the address are ignored, so every access reaches its aligned word.
``wstrb`` is honoured per byte on every writable field, read-write, W1C and
write-only alike, so a COEF_STROBE write needs ``wstrb[0]``. A write's latency
is counted from the aclk edge that takes the later of its address and its data.
A word that is not in the table returns ``DECERR`` and writes nothing.
Read-only fields ignore writes, and write-only and unused bits read as 0. A
sticky STATUS flag is set on every rise of its band's condition, also where the
condition is high for one core cycle or rises again after a drop of one core
cycle. Each rise is found on the core clock and held for two core cycles, and
exactly one aclk edge takes it. A write of 1 clears the flag even while the
condition lasts. A rise that its aclk edge takes while the AXI domain is in
reset sets nothing, so a condition that rises during an AXI reset or lasts
across it leaves its flag at 0 after the reset until the condition rises
again.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x4C41_4C4E
     - design identifier
   * - 0x004
     - CTRL
     - 3:0
     - RW
     - 0
     - band enable, one bit a band. The bands act on a write from the fourth
       core edge after it, and an AXI reset clears the bits on the third aclk
       edge after ``aresetn`` falls
   * -
     -
     - 4
     - RW
     - 0
     - filter enable
   * -
     -
     - 5
     - RW
     - 0
     - manual coefficients: the filter broadcasts nothing
   * -
     -
     - 9:8
     - RW
     - 0
     - correlation window, 256 x 2^n words
   * - 0x008
     - RATE
     - 0
     - RW
     - 1 (power-up)
     - requested rate: 1 full, 0 reduced
   * -
     -
     - 8
     - RO
     - 1
     - current rate, as the clock mux reports it
   * -
     -
     - 9
     - RO
     - 0
     - rate switch in progress
   * - 0x00C
     - SETTLE
     - 7:0
     - RW
     - 16
     - settling time after a rate switch, core cycles
   * - 0x010
     - STATUS
     - 3:0
     - RO
     - 0
     - band acquired, set when the filter applies a coarse step that found the
       pilot and cleared when ``stat_coarse`` rises (Langur-ALN filter,
       section 3.4)
   * -
     -
     - 7:4
     - W1C
     - 0
     - FIFO overflow seen, sticky
   * -
     -
     - 11:8
     - RO
     - --
     - adc side in reset (``stat_adc_reset``, section 8)
   * -
     -
     - 15:12
     - RO
     - 0
     - coarse acquisition due or running (``stat_coarse``)
   * -
     -
     - 19:16
     - W1C
     - 0
     - FIFO underflow seen, sticky
   * -
     -
     - 23:20
     - W1C
     - 0
     - delay limit reached, sticky
   * -
     -
     - 24
     - RO
     - 1
     - filter busy: an update, or the 64-cycle memory initialization that
       follows a core reset
   * - 0x014
     - UPDATES
     - 31:0
     - RO
     - 0
     - completed filter updates
   * - 0x018
     - UPDATE_CYCLES
     - 15:0
     - RO
     - 0
     - core cycles of the last update of all bands
   * -
     -
     - 31:16
     - RO
     - 0
     - longest such update since reset
   * - 0x01C
     - COEF_STROBE
     - 0
     - WO
     - --
     - writing 1 broadcasts the manual coefficients to all bands, which take
       them 6 core cycles after the write
   * - 0x040 + 0x10 b
     - BAND_GAIN
     - 15:0
     - RW
     - 0x4000
     - manual gain of band b
   * - 0x044 + 0x10 b
     - BAND_DELAY
     - 28:0
     - RW
     - 0x0800_0000
     - manual delay of band b
   * - 0x048 + 0x10 b
     - BAND_DRIFT
     - 15:0
     - RW
     - 0
     - manual drift of band b
   * - 0x080 + 0x10 b
     - APPLIED_GAIN
     - 15:0
     - RO
     - 0x4000
     - gain last broadcast to band b
   * - 0x084 + 0x10 b
     - APPLIED_DELAY
     - 28:0
     - RO
     - 0x0800_0000
     - delay last broadcast to band b
   * - 0x088 + 0x10 b
     - APPLIED_DRIFT
     - 15:0
     - RO
     - 0
     - drift last broadcast to band b

6.1 Coefficient conversion
--------------------------

The filter's FP32 coefficients reach the bands through one converter, which
rounds to nearest with ties to even and saturates. The gain becomes unsigned
Q2.14 (0 to ``0xFFFF``), the delay is multiplied by 2^24 and clamped to 0 to
``0x1000_0000``, and the drift is multiplied by 2^24 and saturated to a signed
16-bit value. A NaN converts to 0. Manual coefficients are taken as written.

7 Where requests meet
=====================

The outcome of every pair of requests that can meet on one address or resource
is given below.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write and read of the same register in the same aclk cycle
     - the read returns the value from before the write
   * - AXI write address and write data in different cycles
     - either order is accepted, and the write takes effect when both are
       held
   * - a new write while a write response is outstanding, or a new read while
       read data is outstanding
     - not accepted (``awready`` and ``wready``, or ``arready``, low) until the
       response is taken. The write and read channels are independent, so a
       read is served while a write response waits, and the other way round
   * - W1C write to a sticky flag in the cycle in which its condition rises
     - the flag stays set
   * - filter broadcast and a COEF_STROBE write in the same cycle
     - cannot meet: with CTRL bit 5 set the filter broadcasts nothing, and
       with it clear COEF_STROBE writes are ignored
   * - RATE write during a rate switch
     - the requested rate is stored. The switch in progress completes, and a
       new one starts at once if the requested rate then differs
   * - corr_accum accumulation and the filter's read of the same band's sums
     - cannot meet: the accumulator writes one bank while the filter reads the
       other, and the banks swap when an update starts
   * - coefficient load and drift on the delay accumulator in one cycle
     - the load wins, and the drift acts from the next cycle

8 Resets
========

Each reset is asserted asynchronously and released through a synchronizer of
its own domain. Behind each synchronizer two more flip-flops without an
asynchronous clear delay the reset, so that assertion too reaches functional
registers on a clock edge. A domain's synchronized reset is therefore
asserted from the second edge of its clock after its reset input falls until
the fourth edge after it rises. Its registers take their reset values on the
third edge, and its ports accept no transfer while the synchronized reset is
asserted.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``core_rst_n``
     - bands' core sides, correlators, filter, corr_accum, coef_bcast and
       rate_ctrl return to reset. Every band is held (no FIFO write), aligned
       outputs are invalid, and after release each enabled band's coarse
       window waits for the next ``pilot_start`` taken after the reset
       (Langur-ALN integration notes, section 4). The rate,
       ``adc_rate``, the clock mux and the aclk divider are unchanged. If a
       rate switch was interrupted, rate_ctrl completes it after release. A
       COEF_STROBE write taken while ``core_rst_n`` is low broadcasts
       nothing, and one taken after it rises is broadcast once the domain
       leaves reset.
   * - ``aresetn``
     - the AXI4-Lite slave, the sticky STATUS flags and every read-write
       register except RATE return to reset values. The read-only fields that
       show the state of the core domain (UPDATES, UPDATE_CYCLES, APPLIED_*
       and the live STATUS bits) keep their values. ``awready``, ``wready`` and ``arready`` are low and
       ``bvalid`` and ``rvalid`` are low while it lasts. The rate is unchanged.
   * - ``adc_rst_n_b``
     - band b's capture registers and FIFO writer return to reset, the reader
       is held, ``aln_valid_b`` falls, and after release the FIFO restarts with
       its start offset and a coarse window follows, once a coarse step still
       on its way has reached the band (``coef_pending``). ``stat_adc_reset`` reads
       1 from the third or fourth core edge after the third or fourth
       ``adc_clk`` edge after the fall, and 0 from the third or fourth core
       edge after the fifth or sixth ``adc_clk`` edge after the rise. The
       later edge applies where a synchronizer's input changes within its
       setup window. A read of STATUS returns the pin's value from before the
       aclk edge that registers its read data, which is the edge after the one
       that takes its address. A change of the pin on core edge n therefore
       reaches STATUS bit 8 + b on the first aclk edge after n, one or two
       core edges later.
   * - ``pt_rst_n``
     - both pass-through stages clear their valid bits. ``pt_out_valid`` is
       low while the pass-through domain is in reset and until the first word
       taken after it has passed both stages.
   * - power-up (``core_rst_n`` and ``aresetn``)
     - everything above, and also the requested rate (full), ``adc_rate``
       (full), the clock mux (clk_fast) and the aclk divider phase. The mux
       changes over to clk_fast through its synchronizers at either rate, also
       out of a switch to a clock that does not run, and ``clk_core_out``
       gives no pulse shorter than 0.444 ns. At power-on this holds only while
       clk_slow stays stopped until clk_fast has given six falling edges
       (Langur-ALN integration notes, section 5, step 2). The core clock can
       stop for up to 9.33 ns at the start of the reset, and aligned words
       held in the bands when it stopped can still leave on its first edges. Until the reset
       ends ``aclk_out`` runs at the core clock's rate. The AXI4-Lite slave
       stays in reset until four ``aclk_out`` cycles after the divider starts,
       so every cycle in which it can take a transfer is two core periods long.

9 Rate switch
=============

A write of RATE that makes the requested rate differ from the current one starts
a switch, as does a core reset that ended one half-way. The rate controller sets
``cfg_hold`` on every band and waits until each band acknowledges from its adc
domain or reports its adc side in reset. It then changes ``adc_rate``, requests
the clock mux to change, and waits for the mux to report the new clock. After
SETTLE further core cycles it releases hold, and each band restarts its FIFO,
with its coarse window waiting for the next ``pilot_start``. Aligned output
resumes within 64 core cycles of the new clock's first edge at the mux output
while SETTLE is at most 30 (Langur-ALN specification, section 2.3). Each FIFO
restart can move a band by one word, so the bands are aligned with each other
again only once STATUS 3:0 shows every enabled band acquired. A switch to a
clock that does not run is left only by a power-up reset.
