.. ============================================================================
.. filter.rst : per-band Kalman filter of the top level
.. ============================================================================

=========================
Langur-ALN filter
=========================

1 Design
========

The filter ``ekf`` estimates four values per band from the accumulated
correlation sums: the gain, the delay, the gain drift and the delay drift. After
each update it broadcasts gain, delay and delay drift to the bands through
``coef_bcast``. Every band has its own state and covariance, and the four bands
run the same program, interleaved through one pipelined FP32 fused multiply-add
(``fp32_fma``) with one operation per band in turn.

The state and the constants sit in one ``sram_1p_256x32`` (``u_state_ram``) and
the covariance in another (``u_cov_ram``). Every operation reads at most one
word from each of them. Intermediate values stay in a working register file of
16 words per band, which the FMA writes directly, so a dependent operation
never waits for a memory round trip.

An update has three phases. The extraction phase reads the band's sums from
``corr_accum``, forms the measurements in integer arithmetic and converts them
to FP32. The program phase runs a fixed microcode of 92 steps, in which every
step dispatches one operation for each band. Every result written to a band's
gain state word or to its delay or delay drift register is passed to
``coef_bcast`` as it is written, and the broadcast phase ends the update with
``coef_strobe``. A whole update of all four bands takes at most 737 core
cycles.

2 Ports
=======

The ports of ``ekf`` are listed below. All are synchronous to the core clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the reset synchronizer
   * - ``enable``
     - in
     - 1
     - filter enable (CTRL bit 4)
   * - ``cfg_window``
     - in
     - 2
     - window length of ``256 << cfg_window`` core cycles (CTRL bits 9:8)
   * - ``acc_ready``
     - in
     - 4
     - band b's fill bank holds at least one complete window
   * - ``acc_coarse``
     - in
     - 4
     - band b's fill bank holds a coarse window
   * - ``acc_swap``
     - out
     - 1
     - one cycle: every ``corr_accum`` swaps its banks
   * - ``coarse_applied``
     - out
     - 4
     - one cycle with ``coef_strobe``: band b's coarse step is broadcast
   * - ``acc_windows``
     - in
     - 4 x 8
     - windows in band b's filter bank, frozen at the swap, saturating at 255
   * - ``acc_rd_en``, ``acc_rd_band``, ``acc_rd_index``
     - out
     - 1, 2, 4
     - read request for one sum: 0 early, 1 on time, 2 late, 3 + k lag k
   * - ``acc_rd_valid``, ``acc_rd_data``
     - in
     - 1, 64
     - signed sum of the filter bank, 2 to 14 cycles after the request
   * - ``coef_write``
     - out
     - 1
     - one cycle: ``coef_value`` is a new value for one band and kind
   * - ``coef_band``, ``coef_kind``
     - out
     - 2, 2
     - band of the value, and its kind: 0 gain, 1 delay, 2 delay drift
   * - ``coef_value``
     - out
     - 32
     - FP32 value, valid with ``coef_write``
   * - ``coef_strobe``
     - out
     - 1
     - one cycle: the last values of all bands and kinds are to be broadcast
   * - ``acquired``
     - out
     - 4
     - set by a coarse step of band b that found the pilot, applied while
       ``band_coarse[b]`` is 0 (section 3.4)
   * - ``band_coarse``
     - in
     - 4
     - ``stat_coarse`` of band b. Its rise clears ``acquired[b]``, and while
       it is 1 no coarse step sets it
   * - ``busy``
     - out
     - 1
     - initialization or an update in progress
   * - ``updates``
     - out
     - 32
     - completed updates, wrapping
   * - ``update_cycles_last``, ``update_cycles_max``
     - out
     - 16, 16
     - cycles of the last update and the longest since reset

3 Update sequence
=================

3.1 Start
---------

After initialization (section 8) the filter is idle. It starts an update in
the cycle after one in which it is idle, ``enable`` is 1 and at least one bit of
``acc_ready`` is 1. The first cycle of the update (cycle 0) asserts
``acc_swap`` and ``busy``. In cycle 0 the filter samples ``cfg_window`` as
``w`` and, for each band, ``coarse[b] = acc_coarse[b] & acc_ready[b]``.

Every band takes part in every update. A band whose filter bank holds no window
(``acc_windows[b]`` is 0) is only predicted, over a time of zero, so its state
and coefficients are broadcast unchanged. Clearing ``enable`` lets an update in
progress finish and prevents the next one. Windows that the accumulators hold
back (section 3.5) are neither counted in ``acc_windows`` nor make
``acc_ready`` true.

3.2 Extraction
--------------

Bands are extracted in the order 0, 1, 2, 3, one after the other. For band b
the filter reads ``W = acc_windows[b]`` and selects its sums as follows:

- coarse band (``coarse[b]`` is 1): indices 3, 4, 5, 6 and 7, in that order;
- fine band (``coarse[b]`` is 0 and ``W`` > 0): indices 0, 1 and 2, in that
  order;
- any other band: no read.

Each read raises ``acc_rd_en`` for one cycle with ``acc_rd_band`` = b and the
index, and waits for ``acc_rd_valid``. The data is taken in the cycle of
``acc_rd_valid``, accumulated in the next cycle, and the next request follows
in the cycle after that, so a read with latency ``L`` takes ``L + 2`` cycles.

For a fine band with early, on-time and late sums ``E``, ``O`` and ``L`` the
filter forms, exactly and in integer arithmetic:

.. code-block:: text

   T_int  = W << (8 + w)          core cycles covered by the windows
   S_int  = E + O + L             66-bit signed
   D_int  = 4 (E - L)             67-bit signed

For a coarse band with lag sums ``C0`` to ``C4`` (indices 3 to 7) it finds the
peak index ``k``, the smallest ``k`` whose sum is greater than or equal to every
other of the five (signed comparison). ``T_int`` is formed in every band, and
``S_int`` and ``D_int`` are 0 in a band whose early, on-time and late sums
are not read.

The measurement is valid (``fine[b]`` is 1) when the band is not coarse,
``W`` > 0 and ``S_int >= 8 T_int``. A coarse band finds its peak when ``W`` > 0
and the peak sum is at least ``8 T_int`` too. The fine test asks for a mean
pilot amplitude of at least 8 output steps, an eighth of ``A_REF``. The coarse
test asks for the same where the pilot lies on a lag, and for 16 output steps
where it lies half a word from the nearest lag (below). The neighbour lag sums
of a fine window are not read.

Three values are then converted to FP32 and written to the band's working
registers: ``T`` from ``T_int``, ``S`` from ``S_int`` and ``D4`` from
``D_int``. A coarse band also gets ``OFF``, the whole-word delay step of its
peak:

.. list-table::
   :header-rows: 1

   * - Peak ``k``
     - Lag
     - ``OFF`` (samples)
     - FP32
   * - 0
     - ``c(t - P + 2)``
     - +8
     - 0x4100_0000
   * - 1
     - ``c(t - P + 1)``
     - +4
     - 0x4080_0000
   * - 2
     - ``c(t - P)``
     - 0
     - 0x0000_0000
   * - 3
     - ``c(t - P - 1)``
     - -4
     - 0xC080_0000
   * - 4
     - ``c(t - P - 2)``
     - -8
     - 0xC100_0000

A peak at lag 0 or 1 means that the band's samples lead the pilot, so the delay
grows by 4 samples a word. ``OFF`` is 0 in bands that are not coarse and in
coarse bands whose peak is not found.

Extraction of one band takes 1 setup cycle, ``L + 2`` cycles per read and 8
conversion cycles.

The factor 8 of the validity tests lies between the weakest pilot that the gain
loop meets and the noise that a missing pilot leaves, and as a power of two it
keeps each test a shift. One converter step is ``4 g`` output steps at gain
``g`` (Langur-ALN interface, sections 4.4 and 4.5), so a pilot of ``a``
converter steps gives lane 0 the amplitude ``A = 4 g a``, and ``S_int = A
T_int`` (section 5.2). The loop drives ``A`` to ``A_REF`` whatever the pilot. At
the initial gain of 1.0 a pilot of 15 converter steps, the weakest in the
testbench, gives ``S_int = 60 T_int``. Because a measurement lags the state by
one correction (section 5.2), a large first correction is followed by one
undershoot, in which the testbench's windows fell to ``22 T_int``, and to
``16.2 T_int`` with gaps in the input. A window that fails leaves the gain to
the drift prediction, so a threshold inside such a dip could stop the loop for
good. The factor 8 leaves the fine test a margin of two below the deepest dip.

Without a pilot, ``S_int`` is a sum of ``T_int`` products of lane 0 noise with
the sum of three chips, whose square has a mean of 3, and a coarse lag sum is a
sum of ``T_int`` products with one chip. The noise of the testbench's
pilot-loss case is uniform over the integers -6 to +6 converter steps, 3.74
steps rms. At the gain of 1.07 that a 15-step pilot asks for it gives lane 0 at
most 16.0 output steps rms, because interpolation only lowers it. ``S_int`` then
has a standard deviation of ``16.0 √(3 T_int)`` and a coarse lag sum one of
``16.0 √T_int``. The margins of a bank of one window are listed below, with the
chance in the normal approximation that a window without a pilot passes.

=========  ========  ===========  ===========  =========  =============  ===========
``T_int``  σ(S_int)  ``8 T_int``  Fine margin  Fine pass  Coarse margin  Coarse pass
                                                                         (5 lags)
=========  ========  ===========  ===========  =========  =============  ===========
256        442       2,048        4.6σ         1.8e-6     8.0σ           2.7e-15
512        626       4,096        6.5σ         2.9e-11    11.3σ          < 1e-20
1,024      885       8,192        9.3σ         1.0e-20    16.0σ          < 1e-20
2,048      1,251     16,384       13.1σ        < 1e-20    22.7σ          < 1e-20
=========  ========  ===========  ===========  =========  =============  ===========

Without a pilot the fine windows therefore fail, so gain and delay follow the
drift prediction alone, and a coarse window finds no peak. A coarse window with
the pilot holds at least ``A T_int / 2`` at its peak, because the nearest lag
lies within half a word of the pilot, which is ``30 T_int`` at gain 1.0 with a
15-step pilot. At a half-word offset the coarse test therefore asks for ``A``
of at least 16. In the dip of ``16.2 T_int`` such a peak holds ``8.1 T_int``,
and less in a window that follows a FIFO start, whose first words are invalid.
That window can find no peak, and the band then stays not acquired until the
next ``pilot_start`` or until its enable bit is cleared and set. A pilot weaker
than 15 converter steps asks for a higher gain, which raises the noise and
shrinks the margins in proportion.

3.3 Program
-----------

The program of section 6.4 then runs once. Step ``s`` dispatches its operation for
band 0, 1, 2 and 3 in four consecutive cycles, and a step marked as having no
dispatch leaves its four cycles empty. The first step dispatches two cycles after
extraction ends. Each operation has a class:

- ``all``: executed for every band;
- ``fine``: executed only where ``fine[b]`` is 1;
- ``coarse``: executed only where ``coarse[b]`` is 1.

An operation that is not executed reads and writes nothing, so its band keeps
the values from before it. Within one band the program has the same result as
executing the steps one after the other in order.

3.4 Broadcast
-------------

Every write-back of the program to the state word ``XG`` of a band, or to its
working register ``XD`` or ``XDD`` (registers 4 and 5), also raises
``coef_write`` for one cycle with the band, the kind and the result. Register 4
holds ``XGD`` for the first steps, and the write of ``XD`` in step 6 replaces
it, so the last value of each band and kind is the content of the state word or
register at the end of the program. The last such write is dispatched in step
73, more than 70 cycles ahead of the strobe.

Nine cycles after the last dispatch ``updates`` increments, ``update_cycles_last``
takes the length of the update in cycles from cycle 0 to the strobe, both
included, and ``update_cycles_max`` takes the larger of itself and that length.
Both saturate at 0xFFFF. ``acquired[b]`` is set in the same cycle for every
band with ``coarse[b]`` = 1 whose peak was found, unless ``band_coarse[b]`` was
1 in the cycle before. ``coef_strobe`` is asserted in the next cycle, the
last cycle of the update, together with ``coarse_applied[b]`` for every band
with ``coarse[b]`` = 1, and ``busy`` falls in the cycle after it.

``acquired[b]`` is cleared in the cycle after ``band_coarse[b]`` rises, and by
reset. If both happen in one cycle, the clear wins.

``coef_bcast`` converts each value once, in one shared converter, into a
fixed-point shadow register of its band and kind six cycles after
``coef_write``. With CTRL bit 5 clear, the strobe copies the shadows of all
four bands into the band registers two cycles later, in the cycle in which
every band's ``coef_load`` rises. The band registers hold their values between strobes and reset to
0x4000, 0x0800_0000 and 0 (1.0, 8.0 and 0.0). The conversion rounds to nearest
with ties to even and saturates as listed below. A NaN converts to 0, and an
infinity saturates like any other value out of range.

.. list-table::
   :header-rows: 1

   * - Kind
     - Fixed-point format
     - Negative values
     - Range
   * - 0 gain
     - unsigned Q2.14, 16 bits
     - 0
     - 0 to 0xFFFF
   * - 1 delay
     - samples with 24 fraction bits, 29 bits
     - 0
     - 0 to 0x1000_0000 (16.0)
   * - 2 delay drift
     - two's complement, 2^-24 samples per core cycle, 16 bits
     - kept
     - 0x8000 to 0x7FFF

3.5 Windows held back
---------------------

The program takes every measurement as made at the predicted state. A window
summed before a FIFO start, or before a coarse step reached the band, breaks
that rule by a word or more and would undo the step, so each band's
``corr_accum`` keeps such windows out of the filter bank. It registers the
band's ``stat_coarse`` and its FIFO stop (``stat_hold_ack`` or
``stat_adc_reset``) once, and three rules apply to every band:

- A restart begins with a FIFO stop, with reset and whenever the registered
  ``stat_coarse`` is 1, and lasts until the registered ``stat_coarse`` falls.
  ``stat_coarse`` is 1 from a FIFO stop, FIFO start or pilot restart of the
  enabled band until the end of the coarse window that follows, however long
  that window waits for the pilot or for ``coef_pending`` (Langur-ALN
  specification, section 1.2), so
  no window summed before it reaches the filter bank. During a restart the
  fill bank counts as empty, also for a swap in its first cycle, and is
  emptied, and every window whose first sum arrives is discarded, coarse or
  fine. The registered ``stat_coarse`` is still 1 when a coarse window arrives
  only if another coarse window has become due since that one began, and the
  later window replaces it.
- In the cycle of ``coarse_applied[b]`` and the ``N + 63`` cycles after it,
  with ``N = 256 << cfg_window`` taken in that cycle, the fine windows in the
  fill bank are discarded, and so is every fine window whose first sum arrives.
  A coarse window is kept.
- At other times a coarse window restarts the fill bank, and a fine window is
  discarded while the fill bank holds a coarse window.

The band's delay takes the new value 4 cycles after the strobe, its sums use it
20 cycles later, and the first sum of a window reaches the accumulator 3 cycles
after the window's last cycle. A fine window is therefore summed entirely at
the new delay if its first sum arrives ``N + 26`` or more cycles after the
strobe, which leaves 38 cycles of margin. A change of ``cfg_window`` while the
filter runs makes ``T`` wrong for windows of the old length, and a longer
window can then pass the hold-back.

Holding windows back does not change the length of an update. The first fine
window after a coarse step reaches the fill bank at most ``2N + 64`` cycles
after the strobe. Reset ends the hold-back and begins a restart.

Each ``corr_accum`` also keeps the band from summing a coarse window before
its previous coarse step has taken effect, since the program adds ``OFF`` to a
delay that already holds that step (section 5.4). It drives the band's
``coef_pending`` from a register, high from the cycle after the fill bank
keeps a coarse window until the guard of the strobe that applies it has run
out, ``N + 64`` cycles after that strobe. The filter bank holds the window
from the swap that takes it until the strobe. A restart empties the fill
bank, so a kept coarse window that no update has taken lets
``coef_pending`` fall within two cycles of the band's next ``stat_coarse``.
A coarse window that falls due while ``coef_pending`` is high begins at the
first window boundary after it falls (Langur-ALN specification, section 1.2),
so it is summed entirely at the new delay, and the coarse step of each window
is applied once.

4 Number formats
================

4.1 Fused multiply-add
----------------------

Every computation after extraction is an IEEE 754 binary32 fused multiply-add
``a * b + c`` with one rounding, to nearest with ties to even. Subnormal inputs
and results are kept. Infinities follow IEEE 754. Every NaN result, including
the invalid cases (``inf * 0`` and the sum of opposite infinities), is the
quiet NaN 0x7FC0_0000. An exact zero sum is +0 unless both the product and
``c`` are -0. A result that rounds to zero keeps the sign of the exact value, and a
result that rounds beyond the largest finite number is an infinity of its
sign. No flags are kept.

An operand marked with a minus sign in the program has its sign bit inverted
before the operation. The constants 1 and 0 of the program are 0x3F80_0000 and
0x0000_0000, so ``-1`` is 0xBF80_0000 and ``-0`` is 0x8000_0000. A copy is
written as ``x * 1 + -0``, which returns ``x`` bit for bit except for NaN.

4.2 Integer conversion
----------------------

``T_int``, ``S_int`` and ``D_int`` are converted to FP32 by rounding to nearest
with ties to even. Zero converts to +0. No input can overflow.

4.3 Reciprocal seed
-------------------

The operand form ``seed(x)`` of a register ``x`` with sign ``s``, exponent
field ``E`` and fraction ``F`` is the FP32 word

.. code-block:: text

   seed(x) = { s, (253 - E) mod 256, R[F[22:17]], 15'b0 }

with the 8-bit table ``R[i] = floor((512 (127 - 2i) + 129 + 2i) / (2 (129 + 2i)))``,
which rounds ``256 (127 - 2i) / (129 + 2i)`` and is listed below (hexadecimal,
``i`` = 8 x row + column).

.. code-block:: text

   row 0   FC F4 ED E5 DE D7 D1 CA
   row 1   C4 BE B8 B2 AC A7 A1 9C
   row 2   97 92 8D 88 84 7F 7B 76
   row 3   72 6E 6A 66 62 5E 5B 57
   row 4   54 50 4D 49 46 43 40 3D
   row 5   3A 37 34 31 2E 2B 29 26
   row 6   23 21 1E 1C 19 17 15 12
   row 7   10 0E 0B 09 07 05 03 01

For a positive normal ``x`` the seed is within 2^-6.9 of ``1 / x``. Two Newton
steps follow in the program, each written as ``e = -x * r + 1`` and
``r' = r * e + r``, which leaves an error near 2^-24. The reciprocal is only
formed of values that are positive and normal in a valid measurement.

5 Filter
========

5.1 State and model
-------------------

The state of band b is ``x = (g, d, gd, dd)``: gain, delay in samples, gain
drift per core cycle and delay drift in samples per core cycle. The
covariance ``P`` is symmetric and stored as its ten entries ``Pij`` with
``i <= j``, indices 0 to 3 in the order of ``x``.

The time step of an update is ``T``, the core cycles covered by the windows in
the filter bank. The band integrates its drift while it runs, so the
prediction is

.. code-block:: text

   F = [ 1 0 T 0 ; 0 1 0 T ; 0 0 1 0 ; 0 0 0 1 ]
   x = F x
   P = F P F' + T diag(Q_G, Q_D, Q_GD, Q_DD)

``P23`` is not changed by the prediction.

5.2 Measurements
----------------

The pilot correlation of the band's lane 0 against the chip sequence is a
triangle one word wide on each side. With amplitude ``A`` per cycle and the
samples leading the pilot by ``tau`` words, ``E - L = A tau T`` and
``E + O + L = A T``. The filter therefore measures:

.. code-block:: text

   RS = 1 / S                       by seed and two Newton steps
   YD = D4 * RS                     delay error, samples
   YG = XG * (T * RS * A_REF - 1)   gain error

``YD`` is the delay to add and ``YG`` the gain to add to the predicted gain
``XG`` so that the pilot reaches the amplitude ``A_REF`` at the output. The
measurement functions are linearized at the predicted state, taken as the
state that the band applied during the windows, so each measurement observes
one state component (``H = [1 0 0 0]`` for gain, ``H = [0 1 0 0]`` for delay).

This holds exactly for the first fine update after a coarse step (section
3.5). When updates follow each other without a pause, the windows of an update
were summed while the previous one ran, at the coefficients broadcast before
it, so a measurement lags the state by one correction. The delay gain falls
with ``P11`` after the first fine update, which damps that lag.

5.3 Measurement update
----------------------

The two measurements are applied one after the other, gain first, as scalar
updates. For the measurement of component ``j`` with noise ``R`` and
innovation ``y``, with ``Cj`` the column ``j`` of ``P``:

.. code-block:: text

   V  = Pjj + R
   RV = 1 / V                       by seed and two Newton steps
   K  = Cj * RV
   x  = x + K y
   P  = P - K Cj'

Each entry ``Pik`` (``i <= k``) is updated as ``Pik - K[i] Cj[k]`` where
neither index is ``j``, and as ``Pik - K[j] Cj[m]`` where one index is ``j``
and ``m`` is the other (or ``j``). The program states every operand.

5.4 Coarse acquisition
----------------------

In a coarse band the predicted delay is moved by the whole-word step of the
peak (``XD = XD + OFF``), which is 0 where no peak was found. The delay
variance ``P11`` is set to ``P0_C`` in either case, and ``P01``, ``P12`` and
``P13`` are set to +0. The delay is not clamped in the state. The band clamps the broadcast value to 0 .. 16 samples.

5.5 Constants and initial values
--------------------------------

The constants below are written to the state memory of every band at
initialization. Each is a power of two, so its FP32 encoding is exact.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - FP32
     - Meaning
   * - ``A_REF``
     - 64
     - 0x4280_0000
     - pilot amplitude at the output, in output steps
   * - ``R_G``
     - 2^-13
     - 0x3900_0000
     - gain measurement variance
   * - ``R_D``
     - 2^-8
     - 0x3B80_0000
     - delay measurement variance, samples squared
   * - ``Q_G``
     - 2^-40
     - 0x2B80_0000
     - gain process noise per core cycle
   * - ``Q_D``
     - 2^-36
     - 0x2D80_0000
     - delay process noise per core cycle
   * - ``Q_GD``
     - 2^-100
     - 0x0D80_0000
     - gain drift process noise per core cycle
   * - ``Q_DD``
     - 2^-90
     - 0x1280_0000
     - delay drift process noise per core cycle
   * - ``P0_C``
     - 1
     - 0x3F80_0000
     - delay variance after coarse acquisition

The initial state and covariance are given in the next table. Entries of
``P`` that are not listed are +0.

.. list-table::
   :header-rows: 1

   * - Word
     - Value
     - FP32
   * - ``XG`` (gain)
     - 1
     - 0x3F80_0000
   * - ``XD`` (delay)
     - 8
     - 0x4100_0000
   * - ``XGD``, ``XDD``
     - 0
     - 0x0000_0000
   * - ``P00``
     - 2^-6
     - 0x3C80_0000
   * - ``P11``
     - 4
     - 0x4080_0000
   * - ``P22``
     - 2^-50
     - 0x2680_0000
   * - ``P33``
     - 2^-40
     - 0x2B80_0000

6 Microcode
===========

6.1 Word format
---------------

Each step is one 49-bit word, held as a constant table in the RTL. Its fields
are listed below.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Function
   * - class
     - 2
     - 0 all, 1 fine, 2 coarse, 3 no dispatch
   * - a, b, c source
     - 3 each
     - 0 register, 1 covariance read, 2 state read, 3 constant 1, 4 constant 0,
       5 seed of a register
   * - a, b, c register
     - 5 each
     - working register number
   * - a, b, c negate
     - 1 each
     - invert the operand's sign bit
   * - cov address
     - 4
     - covariance word read by the step
   * - state address
     - 4
     - state word read by the step
   * - register write
     - 1 + 5
     - enable and number of the working register written
   * - memory write
     - 2 + 4
     - 0 none, 1 covariance, 2 state, and the word written

6.2 Memory map
--------------

Band b owns addresses ``64 b`` to ``64 b + 15`` of each memory, and the word
numbers of the microcode are offsets in that range.

.. list-table::
   :header-rows: 1

   * - Offset
     - Covariance memory
     - State memory
   * - 0
     - P00
     - XG
   * - 1
     - P01
     - XD
   * - 2
     - P02
     - XGD
   * - 3
     - P03
     - XDD
   * - 4
     - P11
     - A_REF
   * - 5
     - P12
     - R_G
   * - 6
     - P13
     - R_D
   * - 7
     - P22
     - Q_G
   * - 8
     - P23
     - Q_D
   * - 9
     - P33
     - Q_GD
   * - 10
     - (unused, 0)
     - Q_DD
   * - 11
     - (unused, 0)
     - P0_C
   * - 12 to 15
     - (unused, 0)
     - (unused, 0)

6.3 Working registers
---------------------

Each band has 16 working registers. A register holds several values whose
lifetimes do not overlap, as listed below. ``T``, ``S``, ``D4`` and ``OFF``
are written by the extraction. ``XD`` and ``XDD`` hold the state from their
first write to the broadcast. The gain ``XG`` has no register and is kept in
the state memory alone, because the steps that read it (37, 44 and 71) come at
least 27 steps after its write and read no other state word. ``H22``,
``H23`` and ``H33`` are copies of covariance words, ``A0`` to ``A2`` are
partial sums of the prediction and ``C00`` to ``C13`` hold the covariance
columns used by the updates.

The register numbers are listed in the next table.

.. list-table::
   :header-rows: 1

   * - Register
     - Values
   * - 0
     - ``T``, ``YD``
   * - 1
     - ``S``, ``E1G``, ``U``, ``E2G``, ``KG0``, ``RVD``
   * - 2
     - ``D4``, ``W``, ``RVG``, ``VD``, ``KD0``
   * - 3
     - ``OFF``, ``A1``, ``C12``
   * - 4
     - ``XGD``, ``XD``
   * - 5
     - ``XDD``
   * - 6
     - ``H22``, ``C13``
   * - 7
     - ``H23``, ``E2S``, ``R1G``, ``KG1``, ``E1D``, ``E2D``, ``KD1``
   * - 8
     - ``H33``, ``C00``, ``KD2``
   * - 9
     - ``RS``, ``KG3``
   * - 10
     - ``C03``, ``KD3``
   * - 11
     - ``A0``, ``C11``
   * - 12
     - ``E1S``, ``VG``, ``YG``, ``R1D``
   * - 13
     - ``A2``, ``R1S``, ``KG2``
   * - 14
     - ``C02``
   * - 15
     - ``C01``

6.4 Program
-----------

The program is listed below. ``c.X`` is covariance word ``X`` of the band and
``s.X`` its state word, other names are working registers, and ``1`` and ``0``
are the constants. The result column gives the register written and the memory
word written, if any. Every step reads at most one covariance word and one
state word, and a step that writes a memory is never followed two steps later
by a step that reads the same memory, because that write uses the read port in
that step's dispatch cycles.

====  ======  ============================  ====================
Step  Class   Operation                     Result
====  ======  ============================  ====================
0     all     s.XGD * 1 + -0                XGD
1     all     s.XDD * 1 + -0                XDD
2     all     c.P22 * 1 + -0                H22
3     all     c.P23 * 1 + -0                H23
4     all     c.P33 * 1 + -0                H33
5     all     T * XGD + s.XG                s.XG
6     all     T * XDD + s.XD                XD, s.XD
7     all     T * H23 + c.P03               C03, c.P03
8     coarse  OFF * 1 + XD                  XD, s.XD
9     all     T * s.Q_GD + H22              c.P22
10    all     T * C03 + c.P01               A1
11    all     T * s.Q_DD + H33              c.P33
12    all     T * s.Q_G + c.P00             A0
13    fine    -S * seed(S) + 1              E1S
14    all     T * s.Q_D + c.P11             A2
15    all     T * c.P02 + A0                A0
16    all     T * c.P13 + A2                A2
17    all     T * H22 + c.P02               C02, c.P02
18    all     T * H33 + c.P13               C13, c.P13
19    all     T * C02 + A0                  C00, c.P00
20    all     T * C13 + A2                  C11, c.P11
21    coarse  s.P0_C * 1 + -0               c.P11
22    coarse  0 * 0 + 0                     c.P13
23    fine    seed(S) * E1S + seed(S)       R1S
24    fine    C00 * 1 + s.R_G               VG
25    all     T * c.P12 + A1                C01, c.P01
26    all     T * H23 + c.P12               C12, c.P12
27    coarse  0 * 0 + 0                     c.P01
28    coarse  0 * 0 + 0                     c.P12
29    fine    -S * R1S + 1                  E2S
30    fine    -VG * seed(VG) + 1            E1G
31    fine    R1S * E2S + R1S               RS
32    fine    seed(VG) * E1G + seed(VG)     R1G
33    fine    T * RS + -0                   U
34    fine    D4 * RS + -0                  YD
35    fine    U * s.A_REF + -1              W
36    fine    -VG * R1G + 1                 E2G
37    fine    s.XG * W + -0                 YG
38    fine    R1G * E2G + R1G               RVG
39    --      (no dispatch)
40    fine    C00 * RVG + -0                KG0
41    fine    C01 * RVG + -0                KG1
42    fine    C02 * RVG + -0                KG2
43    fine    C03 * RVG + -0                KG3
44    fine    KG0 * YG + s.XG               s.XG
45    fine    KG1 * YG + XD                 XD, s.XD
46    fine    KG3 * YG + XDD                XDD, s.XDD
47    fine    -KG1 * C01 + c.P11            C11, c.P11
48    fine    -KG1 * C02 + c.P12            C12, c.P12
49    fine    KG2 * YG + s.XGD              s.XGD
50    fine    C11 * 1 + s.R_D               VD
51    fine    -KG1 * C03 + c.P13            C13, c.P13
52    fine    -KG2 * C02 + c.P22            c.P22
53    fine    -VD * seed(VD) + 1            E1D
54    --      (no dispatch)
55    fine    -KG2 * C03 + c.P23            c.P23
56    fine    -KG3 * C03 + c.P33            c.P33
57    fine    seed(VD) * E1D + seed(VD)     R1D
58    --      (no dispatch)
59    fine    -KG0 * C00 + c.P00            c.P00
60    fine    -KG0 * C01 + c.P01            C01, c.P01
61    fine    -VD * R1D + 1                 E2D
62    --      (no dispatch)
63    fine    -KG0 * C02 + c.P02            c.P02
64    fine    -KG0 * C03 + c.P03            c.P03
65    fine    R1D * E2D + R1D               RVD
66    --      (no dispatch)
67    fine    C01 * RVD + -0                KD0
68    fine    C11 * RVD + -0                KD1
69    fine    C12 * RVD + -0                KD2
70    fine    C13 * RVD + -0                KD3
71    fine    KD0 * YD + s.XG               s.XG
72    fine    KD1 * YD + XD                 XD, s.XD
73    fine    KD3 * YD + XDD                XDD, s.XDD
74    fine    -KD0 * C01 + c.P00            c.P00
75    fine    -KD0 * C12 + c.P02            c.P02
76    fine    KD2 * YD + s.XGD              s.XGD
77    --      (no dispatch)
78    fine    -KD0 * C13 + c.P03            c.P03
79    fine    -KD2 * C12 + c.P22            c.P22
80    --      (no dispatch)
81    --      (no dispatch)
82    fine    -KD2 * C13 + c.P23            c.P23
83    fine    -KD3 * C13 + c.P33            c.P33
84    --      (no dispatch)
85    --      (no dispatch)
86    fine    -KD1 * C01 + c.P01            c.P01
87    fine    -KD1 * C11 + c.P11            c.P11
88    --      (no dispatch)
89    --      (no dispatch)
90    fine    -KD1 * C12 + c.P12            c.P12
91    fine    -KD1 * C13 + c.P13            c.P13
====  ======  ============================  ====================

6.5 Pipeline
------------

An operation dispatched in cycle ``n`` presents its memory addresses and reads its
working registers in cycle ``n``, selects its operands in cycle ``n + 1`` and
enters the FMA at the end of that cycle. The band and register number of each
operand are decoded in cycle ``n - 1``. The FMA has seven register stages. The
result is written to the working register and, if the word asks for it, to
memory in cycle ``n + 8``. An operation of the same band two steps later is
dispatched in that cycle and takes the result from the FMA output instead of the
register, so it sees the new value, and a memory read sees the new word three
steps later.

7 Cycle count
=============

The length of an update with sum-read latency ``L`` (2 to 14 cycles) is

.. code-block:: text

   cycles = 1 + sum over bands (9 + reads x (L + 2)) + 2 + 4 x 92 + 9 + 1

where ``reads`` is 5 for a coarse band, 3 for a fine band and 0 for a band
without windows. The first term is cycle 0, the last is the strobe cycle. The
port cycles of the worst case are counted below for four fine bands and for
four coarse bands.

.. list-table::
   :header-rows: 1

   * - Resource
     - Fine band
     - Coarse band
     - Four fine bands
     - Four coarse bands
   * - Sum reads from ``corr_accum``
     - 3
     - 5
     - 12 reads, 192 cycles
     - 20 reads, 320 cycles
   * - Extraction cycles
     - 57
     - 89
     - 228
     - 356
   * - FMA dispatches
     - 75
     - 26
     - 300 of 368 slots
     - 104 of 368 slots
   * - Covariance memory (reads + writes)
     - 33 + 29
     - 13 + 13
     - 248 of 377 cycles
     - 104 of 377 cycles
   * - State memory (reads + writes)
     - 16 + 10
     - 9 + 3
     - 104 of 377 cycles
     - 48 of 377 cycles
   * - Whole update at ``L`` = 14
     -
     -
     - 609 cycles
     - 737 cycles

The worst case is four coarse bands at the longest read latency, 737 cycles
against the limit of 2,048, which leaves a margin of 1,311 cycles (64%). The
memories never limit the update, because the program phase (377 cycles with
its drain) holds every access of both memories without a conflict.

8 Reset and initialization
==========================

Reset returns the filter to its initialization and clears ``acquired``,
``updates``, ``update_cycles_last``, ``update_cycles_max`` and ``coef_write``.
The band registers of ``coef_bcast`` take the values of section 3.4, and its
shadows are written again by the next update before its strobe. After reset
the filter writes offsets 0 to 15 of all four bands in both memories with the
values of section 5.5, one address of each memory per cycle, which takes 64
cycles with ``busy`` at 1. It then becomes idle. Neither
``enable`` nor ``cfg_window`` changes the memory contents, so a filter that is
disabled and enabled again continues from its last estimate.
