Wrangel-TLC specification
=========================

Wrangel-TLC cancels the cross-modulation that the duplexer's transmit
leakage and a strong jammer produce in one receive chain of an FDD LTE/NR
modem. The sample path, on clk_smp, tracks the jammer, builds the transmit
envelope and subtracts the modelled product from the received samples. The
estimator, on clk_est, solves for the eight complex coefficients of that
model by least squares over a sliding window of eight sub-blocks and hands
them back. Registers are on APB3 (pclk). The block is one flat level,
``wrangel_tlc``, with seven SRAMs.

The ports, registers and the order of events where requests meet are given
in the interface description. This document gives the function, the number
formats, the pipeline and the clocking that the RTL and the reference model
(``model/``) follow. Where the two disagree, this document is right.

Notation
--------

All arithmetic is on two's complement integers. The following operators are
used throughout, and the reference model implements exactly these.

.. list-table::
   :header-rows: 1

   * - Operator
     - Meaning
   * - ``rnd(v, s)``
     - ``(v + 2**(s-1)) >> s`` for s > 0 (arithmetic shift, so ties round
       towards plus infinity); ``v`` for s = 0
   * - ``satN(v)``
     - ``v`` clipped to the signed N-bit range [-2**(N-1), 2**(N-1)-1]
   * - ``usatN(v)``
     - ``v`` clipped to [0, 2**N-1]
   * - ``a * b`` on complex values
     - full-precision complex product, real and imaginary parts formed
       separately and then rounded as stated

A complex sample word carries I in bits [15:0] and Q in bits [31:16].

Slots and samples
-----------------

A slot counter divides clk_smp by four. Each slot carries at most one
receive sample. A slot with no sample carries zero with its valid bit low, so
the filter and delay lines keep moving and the pipeline drains during gaps.

The counter is idle after reset. The first accepted rx_in sample makes the
cycle in which it is registered a strobe, so slot 0 starts in the next cycle,
and from then on the counter runs free until the next reset of the sample
path. Every slot ends with a strobe cycle (``slot_strobe`` high), in which
configuration and the coefficient set may change. Normally the strobe comes in
every fourth cycle.

A sample on rx_in in cycle ``c`` is registered in cycle ``c + 1``. It is
accepted if it comes at least four cycles after the previous accepted sample.
Otherwise it is dropped and counted in ``RX_DROPS``, which saturates at
65,535. ``RX_SAMPLES`` counts accepted samples and wraps. An accepted sample
joins the slot that begins after the first strobe at or after cycle ``c + 1``.
If, in cycle ``c + 1``, no sample waits, neither the current slot nor the
eight slots before it carry a valid sample, and cycle ``c + 1`` is not the
first cycle of a slot, cycle ``c + 1`` is made a strobe. The slot in progress
then ends early, after two or three cycles, and the sample waits no cycle.
This is the only realignment, and it can shorten only slots that carry no
sample. Otherwise the sample waits up to three cycles for the regular
strobe.

A sample on tx_ref in cycle ``c`` belongs to the slot that an accepted rx_in
sample in the same cycle would join. ``t(n)`` is the newest tx_ref sample
that belongs to slot ``n``, or zero if none does. All tx_ref samples before
the start of slot 0 belong to slot 0, so ``t(0)`` is the newest of them.

In what follows, ``n`` counts slots from slot 0. ``r(n)`` is the receive
sample of slot ``n`` (zero if none), and ``v(n)`` its valid bit. ``r``,
``v``, ``t``, ``x`` and ``E`` of any slot before slot 0 are zero.

Sample path
-----------

The equations below define the sample path per slot. All state and delay
lines (transmit history, envelope line, NCO, FLL, filter taps, receive delay
line) update once per slot. Pipeline registers between them advance every
cycle with the valid bit.

Transmit history and envelope
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delayed transmit sample is ``td(n) = t(n - D)`` with ``D = TX_DELAY``
(0 to 1,023), and ``t`` of a slot before slot 0 reads as zero. The history
holds the samples as pairs, ``t(2p)`` in bits [31:0] and ``t(2p+1)`` in bits
[63:32] of word ``p``. Pair ``p`` sits in SRAM A for even ``p`` and in SRAM B
for odd ``p``, at address ``p >> 1`` (``p`` taken modulo 512). A pair is
written in the first cycle of its odd slot. In the first cycle of an even slot
``n``, one read per SRAM fetches ``td(n)`` and ``td(n+1)``, and ages 0 and 1
come from the registers that collect the pair. The odd slot therefore uses
the delay of the even slot before it, so ``D`` is the ``TX_DELAY`` of slot
``n`` for even ``n`` and of slot ``n - 1`` for odd ``n``.

The envelope is

``E(n) = usat16((td_I(n)**2 + td_Q(n)**2) >> ENV_SHIFT)``

with ``ENV_SHIFT`` from 0 to 15, an unsigned 16-bit value. The envelope line
holds ``E(n) .. E(n-7)``.

NCO and down-mixer
~~~~~~~~~~~~~~~~~~

The phase ``phi`` is 24 bits. It advances once per slot:

``phi(n+1) = (phi(n) + f(n)) mod 2**24``, ``f(n) = (NCO_BASE + corr(n-8)) mod 2**24``

where ``corr`` is the FLL correction (24-bit signed) of the FLL section, and
``corr(k) = 0`` for ``k <= 0``. The lag is fixed: the correction formed from
``d(m)`` enters the frequency word ``f(m+9)`` and first moves ``phi(m+10)``
(the lag ``K = 9`` slots in the reference model). ``NCO_BASE`` is the value
of slot ``n``. The accumulate, including the add of the frequency word,
completes in one clk_smp cycle. ``phi(0) = 0``, and the phase stays at zero
until slot 0 starts.

The local oscillator is looked up from ``a = phi[23:14]`` (10 bits):

``lo_c(a) = floor(32767 * cos(2*pi*(a + 0.5)/1024) + 0.5)``

``lo_s(a) = floor(32767 * sin(2*pi*(a + 0.5)/1024) + 0.5)``

from a quarter-wave table of 256 entries. The table is generated by
``model/gen_sincos.py``.

The down-mixed value is ``x(n) = r(n) * (lo_c - j*lo_s)``:

``x_I = sat16(rnd(r_I*lo_c + r_Q*lo_s, 15))``

``x_Q = sat16(rnd(r_Q*lo_c - r_I*lo_s, 15))``

Jammer filter
~~~~~~~~~~~~~

An 11-tap symmetric low-pass filter with six programmable signed 16-bit taps
``h0 .. h5`` (``FILTER_TAP0`` to ``FILTER_TAP5``, ``h5`` the centre tap)
isolates the jammer at baseband. Its output, centred on slot ``m``, is

``B(m) = sat16(rnd(sum(h_i * (x(m+5-i) + x(m-5+i)) for i in 0..4) + h5*x(m), 15))``

on I and Q alike. ``B(m)`` becomes available five slots after ``x(m)``, and
all sample-path values below are aligned to the centre slot ``m``. The same
equation holds for ``m = -1``, with ``x`` of slots before slot 0 taken as
zero. ``B(-1)`` therefore depends on ``x(0) .. x(4)``, and ``d(0)`` uses it.

FLL
~~~

The discriminator works on the baseband jammer, before any up-mix, so it
reads zero when the NCO sits on the jammer:

``d(m) = B_Q(m)*B_I(m-1) - B_I(m)*B_Q(m-1)`` (33-bit signed)

With ``FLL_ENABLE`` set and ``v(m)`` high:

``acc(m+1) = sat24(acc(m) + rnd(d(m), FLL_KI_SHIFT))``

``corr(m+1) = sat24(acc(m+1) + rnd(d(m), FLL_KP_SHIFT))``

The shifts are 0 to 31. They round to nearest, because a shift towards
minus infinity biases the loop by half a step, which holds the NCO about
150 LSB off the jammer in the settled state. With
``FLL_ENABLE`` clear, or ``v(m)`` low, ``acc`` and ``corr`` hold. Clearing
``FLL_ENABLE`` does not clear them, but a reset of the sample path does. The
new correction enters the phase with the lag given under NCO and down-mixer.

With a CW jammer of amplitude 10,000, ``FLL_KP_SHIFT`` 16 and
``FLL_KI_SHIFT`` 13, the settled correction stays within 100 LSB (1.5 kHz)
of the jammer's offset from ``NCO_BASE``. The remaining error is the loop's
answer to the local oscillator's 10-bit phase steps, each of which moves the
discriminator by up to ``|B|**2 * pi/1024``.

Canceller
~~~~~~~~~

The active coefficient set holds eight complex coefficients ``c_k`` (16-bit
I and Q) and one shift ``cs`` (5 bits). It is replaced as a whole between two
slots. With ``CANCEL_ENABLE`` set:

``F(m) = sum(c_k * E(m-k) for k in 0..7)`` (complex, 35 bits)

``Fs(m) = sat16(rnd(F(m), cs))``

``G(m) = sat16(rnd(Fs(m) * (lo_c(m) + j*lo_s(m)), 15))`` (complex product)

``P(m) = sat16(rnd(B(m) * G(m), 15))`` (complex product)

``y(m) = sat16(r(m) - P(m))`` on I and Q

and rx_out carries ``y(m)`` with ``rx_out_tvalid = v(m)``. With
``CANCEL_ENABLE`` clear, ``P = 0``. Each complex product forms its real part
as ``ac - bd`` and its imaginary part as ``ad + bc`` at full precision before
rounding. A coefficient ``c_k`` with shift ``cs`` stands for the model
weight ``a_k = c_k * 2**-(cs + 15)``, so that ``P`` approximates
``B*e**(j*phi) * sum(a_k*E(m-k))``.

Estimator feed
~~~~~~~~~~~~~~

Only valid receive samples feed the estimator. Every second valid sample
(counted from the sample path's reset or the estimator's, whichever ended
last) sends one 64-bit word into the FIFO:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - ``b_I = sat12(rnd(B_I(m), 4))``
   * - [23:12]
     - ``b_Q = sat12(rnd(B_Q(m), 4))``
   * - [35:24]
     - ``x_I = sat12(rnd(x_I(m), 4))``
   * - [47:36]
     - ``x_Q = sat12(rnd(x_Q(m), 4))``
   * - [55:48]
     - ``e0 = usat8(rnd(E(m), 8))``, this sample's envelope
   * - [63:56]
     - ``e1 = usat8(rnd(E(m'), 8))``, the envelope of the previous valid
       sample ``m'``

``x(m)`` here is the down-mixed value of the centre slot, so target and
regressors are aligned. The sample ``m'`` is the first sample of the pair,
which is the previous valid sample. The word is formed in cycle 31 of the
cycle table and offered with ``feed_valid`` in cycle 32. A word for which
``feed_full`` is high in cycle 31 is dropped and counted in
``FIFO_OVERFLOWS``, which saturates at 65,535. While the estimator is in
reset (``est_in_reset`` high in cycle 31) no word is written, none is counted
and the pairing starts again, so the first valid sample after the estimator
leaves reset is the first of a pair.

Pipeline timing
~~~~~~~~~~~~~~~

The table follows one sample ``m`` from rx_in to rx_out. Cycle 0 is the
cycle in which rx_in_tvalid is high, for a sample that waits no cycle. Slot
``m`` starts in cycle 2. A sample that waits ``w`` cycles (0 to 3) shifts
every row by ``w``. Each row names the registers loaded at the end of that
cycle and their enable. "Phase p" means the ``p``-th cycle of a slot,
counted from 0. Registers marked "every cycle" are pipeline registers that
advance every cycle, and the slot's valid bit travels in the receive delay
line beside them. The others update once per slot behind a clock gate. The
rows from cycle 14 to 21 form ``F(m)`` and ``Fs(m)`` well ahead of ``B(m)``,
because the envelope path runs ahead of the receive path.

.. list-table::
   :header-rows: 1
   :widths: 8 12 56 24

   * - Cycle
     - Slot, phase
     - Registers loaded
     - Enable
   * - 0
     - before ``m``
     - rx_in and tx_ref port registers
     - every cycle
   * - 1
     - ``m-1``, strobe
     - ``r(m)`` and ``v(m)``, ``t(m)``, NCO phase ``phi(m)`` and its address
       line, receive delay line, slot index
     - slot strobe
   * - 2
     - ``m``, 0
     - rotated ``r(m)``, history read selection; mixer oscillator of
       ``phi(m)``, SRAM read (even ``m``) or pair write (odd ``m``)
     - every cycle; phase 0
   * - 3
     - ``m``, 1
     - mixer half products of ``x_I``, ``td(m)``; ``td(m+1)`` for even
       ``m``
     - every cycle; phase 1 of even slots
   * - 4
     - ``m``, 2
     - sum of ``x_I``, mixer half products of ``x_Q``, half products of
       ``td_I(m)**2``
     - every cycle
   * - 5
     - ``m``, 3
     - saturated ``x_I``; sum of ``x_Q``, ``td_I(m)**2``, half products of
       ``td_Q(m)**2``
     - phase 3; every cycle
   * - 6
     - ``m+1``, 0
     - filter line takes ``x(m)`` (zero when ``v(m)`` is low); envelope power
     - phase 0; every cycle
   * - 7
     - ``m+1``, 1
     - envelope line takes ``E(m)``
     - fifth cycle of slot ``m``
   * - 13 to 16
     - ``m+2``, 3 to ``m+3``, 2
     - canceller operands ``E(m-k)`` and the coefficients of phases 1 to 3,
       one cycle ahead of their half products (phase 0 reads its
       coefficients from the active set)
     - every cycle
   * - 14 to 17
     - ``m+3``, 0 to 3
     - canceller half products ``c_k * E(m-k)``, two taps a cycle in the
       order ``k`` = 0 to 7; shift ``cs`` in cycle 17
     - every cycle; phase 3
   * - 16 to 19
     - ``m+3``, 2 to ``m+4``, 1
     - ``F(m)`` accumulators, cleared in phase 2
     - every cycle
   * - 20, 21
     - ``m+4``, 2 and 3
     - ``F(m)`` plus rounding constant; ``Fs(m)``
     - every cycle; phase 3
   * - 22 to 25
     - ``m+5``, 0 to 3
     - filter operands of the partial sum of ``B(m)``
     - every cycle
   * - 24
     - ``m+5``, 2
     - ``Fs(m)`` rotated by the quadrant of ``phi(m)``, canceller oscillator
       of ``phi(m)``
     - phase 2
   * - 25
     - ``m+5``, 3
     - filter tap ``h0`` held for the final product; first ``G`` half products
     - phase 3; every cycle
   * - 25 to 28
     - ``m+5``, 3 to ``m+6``, 2
     - filter partial sums of ``B(m)``, cleared in phase 3
     - every cycle
   * - 26
     - ``m+6``, 0
     - filter line takes ``x(m+5)``, final operands
       ``x(m+5) + x(m-5)``
     - phase 0; every cycle
   * - 27, 28
     - ``m+6``, 1 and 2
     - final half products and products of ``B(m)``; ``G_I(m)``, then
       ``G_Q(m)``
     - every cycle; phase 1, then phase 2
   * - 29
     - ``m+6``, 3
     - ``B(m)`` before rounding
     - every cycle
   * - 30
     - ``m+7``, 0
     - ``B(m)``, ``B(m-1)``, ``G(m)`` held for ``P``
     - phase 0
   * - 31
     - ``m+7``, 1
     - half products of ``P_I``, feed word
     - every cycle; second valid sample of a pair
   * - 32
     - ``m+7``, 2
     - sum of ``P_I``, half products of ``P_Q``; ``feed_valid``
     - every cycle
   * - 33
     - ``m+7``, 3
     - ``y_I(m)`` and ``CANCEL_ENABLE``; sum of ``P_Q``, FLL half products
       on the mixer multipliers
     - phase 3; every cycle
   * - 34
     - ``m+8``, 0
     - rx_out register with ``y(m)`` and ``v(m)``; ``d(m)`` in the mixer sum
       register
     - every cycle
   * - 35
     - ``m+8``, 1
     - FLL shifted steps and update flag; rx_out_tvalid is high in this
       cycle
     - phase 1
   * - 36
     - ``m+8``, 2
     - ``acc(m+1)``
     - phase 2 with ``v(m)`` and ``FLL_ENABLE``
   * - 37
     - ``m+8``, 3
     - ``corr(m+1)``, loaded at the same edge as ``phi(m+9)``, which still
       uses the previous correction
     - phase 3 with ``v(m)`` and ``FLL_ENABLE``
   * - 41
     - ``m+9``, strobe
     - ``phi(m+10)`` with ``corr(m+1)`` in its frequency word
     - slot strobe

The latency from rx_in_tvalid to rx_out_tvalid is therefore ``35 + w``
cycles, at most 38. rx_out_tvalid is high for exactly one cycle per accepted
sample, and rx_out_tdata is zero whenever rx_out_tvalid is low.

A configuration value or coefficient set applied at a strobe acts on sample
``m`` only if it is in place in the slot given here, counted from slot ``m``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Slot used for sample ``m``
   * - ``TX_DELAY``, ``ENV_SHIFT``
     - ``m`` (for odd ``m``, ``TX_DELAY`` of ``m - 1``), for ``E(m)``
   * - ``NCO_BASE``
     - ``n`` for ``f(n)``
   * - Coefficient set and ``cs``
     - ``m + 3``
   * - ``FILTER_TAP0`` to ``FILTER_TAP5``
     - ``m + 5``
   * - ``CANCEL_ENABLE``
     - ``m + 7``
   * - ``FLL_ENABLE``, ``FLL_KP_SHIFT``, ``FLL_KI_SHIFT``
     - ``m + 8``

When the realignment cuts a slot short, products of the slots around the
cut that carry no sample are not formed in full. None of them reaches a
valid sample, an FLL update or a FIFO word, because the realignment waits
until the eight slots before the new sample carry none.

Estimator
---------

Each FIFO word is one estimator sample. The estimator rebuilds the envelope
line ``e_0 .. e_7`` from the words: a word shifts in ``e1`` and then ``e0``,
so that ``e_0 = e0`` and ``e_1 = e1`` of the newest word.

A sample counter runs freely from reset through ``C = ceil(52/L)`` clk_est
cycles, where ``L`` is the lane count (``C`` is 6 to 9). A word is popped
only in cycle 0 of the counter, so you see at most one pop every ``C``
cycles, and a word that arrives in another cycle waits up to ``C - 1``
cycles. With words waiting, the estimator pops one every ``C`` cycles.

The steps of one word, counted from the clk_est cycle ``t`` in which it is
popped, are these:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``t``
     - word popped, envelope line shifted
   * - ``t + 1`` to ``t + 5``
     - ``P``, ``w_I`` and ``w_Q`` formed
   * - ``t + 7`` to ``t + 6 + C``
     - operands held in the lane pair registers
   * - ``t + 10`` to ``t + 9 + C``
     - products of lane cycles 0 to ``C - 1`` added to the accumulators

Pre-products
~~~~~~~~~~~~

``P = b_I**2 + b_Q**2`` (unsigned, 24 bits, since b = (-2048, -2048) gives 2**23)

``w = conj(b) * x``: ``w_I = b_I*x_I + b_Q*x_Q``, ``w_Q = b_I*x_Q - b_Q*x_I``
(signed, 25 bits)

Sums
~~~~

The model is ``x = c_c * b + b * sum(theta_k * e_k)``, with a constant term
``c_c`` so that the fit does not absorb the jammer itself into the envelope
coefficients. Its normal equations need 63 sums per sub-block, indexed as
follows. Indices 0 to 51 are formed by the MAC lanes, 52 to 62 by the
constant-term unit beside them.

.. list-table::
   :header-rows: 1

   * - Index
     - Sum over the sub-block
     - Width
   * - 0 to 35
     - ``R_kl = sum(P * e_k * e_l)`` for ``k <= l``, in the order
       (0,0), (0,1) .. (0,7), (1,1) .. (1,7), .. (7,7)
     - 49 bits, unsigned value
   * - 36 to 43
     - ``pI_k = sum(w_I * e_k)``, k = 0 .. 7
     - 49 bits, signed
   * - 44 to 51
     - ``pQ_k = sum(w_Q * e_k)``, k = 0 .. 7
     - 49 bits, signed
   * - 52
     - ``S_P = sum(P)``
     - 49 bits
   * - 53 to 60
     - ``S_Pk = sum(P * e_k)``, k = 0 .. 7
     - 49 bits
   * - 61, 62
     - ``S_wI = sum(w_I)``, ``S_wQ = sum(w_Q)``
     - 49 bits, signed

Every product is exact and every sum is a 49-bit two's complement
accumulator. No sum saturates or wraps, because a product is below 2**39 in
magnitude, so a sub-block sum stays below 2**47 and a window sum of eight
sub-blocks below 2**50.

MAC lanes
~~~~~~~~~

There are ``L`` lanes (the package parameter ``LANES``, 6 to 10 accepted).
``P``, ``w_I``, ``w_Q`` and the eight taps reach every lane in every cycle,
registered once for each pair of lanes. Each lane owns a fixed set of sums
from a schedule table, one for each ``L``, that places the 52 lane products
of a sample in ``ceil(52/L)`` cycles; lane ``j`` handles sum
``j + L*c`` in cycle ``c`` of a sample, while that index is below 52. The
estimator therefore takes one sample every ``ceil(52/L)`` clk_est cycles. An
elaboration-time assertion checks that the table covers every sum exactly
once within that many cycles.

The tables below give the sum index that lane ``j`` handles in lane cycle
``c``. An empty cell is an idle cycle of that lane. Operands follow from the
index as given in `Sums`_.

The constant-term unit has two sub-units of the same kind beside the lanes,
with their own pair registers. For every ``L``, sub-unit 0 handles sums 52
to 57 in cycles 0 to 5, and sub-unit 1 sums 58 to 62 in cycles 0 to 4.

Schedule for ``L`` = 6 (``C`` = 9):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Lane
     - Cycle 0
     - Cycle 1
     - Cycle 2
     - Cycle 3
     - Cycle 4
     - Cycle 5
     - Cycle 6
     - Cycle 7
     - Cycle 8
   * - 0
     - 0
     - 6
     - 12
     - 18
     - 24
     - 30
     - 36
     - 42
     - 48
   * - 1
     - 1
     - 7
     - 13
     - 19
     - 25
     - 31
     - 37
     - 43
     - 49
   * - 2
     - 2
     - 8
     - 14
     - 20
     - 26
     - 32
     - 38
     - 44
     - 50
   * - 3
     - 3
     - 9
     - 15
     - 21
     - 27
     - 33
     - 39
     - 45
     - 51
   * - 4
     - 4
     - 10
     - 16
     - 22
     - 28
     - 34
     - 40
     - 46
     -
   * - 5
     - 5
     - 11
     - 17
     - 23
     - 29
     - 35
     - 41
     - 47
     -

Schedule for ``L`` = 7 (``C`` = 8):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Lane
     - Cycle 0
     - Cycle 1
     - Cycle 2
     - Cycle 3
     - Cycle 4
     - Cycle 5
     - Cycle 6
     - Cycle 7
   * - 0
     - 0
     - 7
     - 14
     - 21
     - 28
     - 35
     - 42
     - 49
   * - 1
     - 1
     - 8
     - 15
     - 22
     - 29
     - 36
     - 43
     - 50
   * - 2
     - 2
     - 9
     - 16
     - 23
     - 30
     - 37
     - 44
     - 51
   * - 3
     - 3
     - 10
     - 17
     - 24
     - 31
     - 38
     - 45
     -
   * - 4
     - 4
     - 11
     - 18
     - 25
     - 32
     - 39
     - 46
     -
   * - 5
     - 5
     - 12
     - 19
     - 26
     - 33
     - 40
     - 47
     -
   * - 6
     - 6
     - 13
     - 20
     - 27
     - 34
     - 41
     - 48
     -

Schedule for ``L`` = 8 (``C`` = 7):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Lane
     - Cycle 0
     - Cycle 1
     - Cycle 2
     - Cycle 3
     - Cycle 4
     - Cycle 5
     - Cycle 6
   * - 0
     - 0
     - 8
     - 16
     - 24
     - 32
     - 40
     - 48
   * - 1
     - 1
     - 9
     - 17
     - 25
     - 33
     - 41
     - 49
   * - 2
     - 2
     - 10
     - 18
     - 26
     - 34
     - 42
     - 50
   * - 3
     - 3
     - 11
     - 19
     - 27
     - 35
     - 43
     - 51
   * - 4
     - 4
     - 12
     - 20
     - 28
     - 36
     - 44
     -
   * - 5
     - 5
     - 13
     - 21
     - 29
     - 37
     - 45
     -
   * - 6
     - 6
     - 14
     - 22
     - 30
     - 38
     - 46
     -
   * - 7
     - 7
     - 15
     - 23
     - 31
     - 39
     - 47
     -

Schedule for ``L`` = 9 (``C`` = 6):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Lane
     - Cycle 0
     - Cycle 1
     - Cycle 2
     - Cycle 3
     - Cycle 4
     - Cycle 5
   * - 0
     - 0
     - 9
     - 18
     - 27
     - 36
     - 45
   * - 1
     - 1
     - 10
     - 19
     - 28
     - 37
     - 46
   * - 2
     - 2
     - 11
     - 20
     - 29
     - 38
     - 47
   * - 3
     - 3
     - 12
     - 21
     - 30
     - 39
     - 48
   * - 4
     - 4
     - 13
     - 22
     - 31
     - 40
     - 49
   * - 5
     - 5
     - 14
     - 23
     - 32
     - 41
     - 50
   * - 6
     - 6
     - 15
     - 24
     - 33
     - 42
     - 51
   * - 7
     - 7
     - 16
     - 25
     - 34
     - 43
     -
   * - 8
     - 8
     - 17
     - 26
     - 35
     - 44
     -

Schedule for ``L`` = 10 (``C`` = 6):

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Lane
     - Cycle 0
     - Cycle 1
     - Cycle 2
     - Cycle 3
     - Cycle 4
     - Cycle 5
   * - 0
     - 0
     - 10
     - 20
     - 30
     - 40
     - 50
   * - 1
     - 1
     - 11
     - 21
     - 31
     - 41
     - 51
   * - 2
     - 2
     - 12
     - 22
     - 32
     - 42
     -
   * - 3
     - 3
     - 13
     - 23
     - 33
     - 43
     -
   * - 4
     - 4
     - 14
     - 24
     - 34
     - 44
     -
   * - 5
     - 5
     - 15
     - 25
     - 35
     - 45
     -
   * - 6
     - 6
     - 16
     - 26
     - 36
     - 46
     -
   * - 7
     - 7
     - 17
     - 27
     - 37
     - 47
     -
   * - 8
     - 8
     - 18
     - 28
     - 38
     - 48
     -
   * - 9
     - 9
     - 19
     - 29
     - 39
     - 49
     -

Sub-block close
~~~~~~~~~~~~~~~

After 256 estimator samples, all 63 accumulators are copied into a hold
register in one cycle and restart from zero, so the lanes never stall.

The sample count starts at zero after a reset or a restart and counts the
words taken. The close of a sub-block comes ``10 + C`` cycles after the pop
of its 256th word, in the cycle after its last product is accumulated.
``subblock_close`` is high in that cycle and ``EST_SUBBLOCKS`` counts it. The
first word of the next sub-block can be popped ``C`` cycles after the 256th,
and its first products reach the accumulators in the cycle of the close.

Window unit
~~~~~~~~~~~

The ring (two 256x64 SRAMs) holds eight sub-blocks of 64 words: slot ``s``
(0 to 7) starts at word ``64*s``, ring A holding slots 0 to 3 and ring B
slots 4 to 7, and sum ``i`` sits at word ``64*s + i``. The window SRAM
(128x64) holds the 63 window sums at words 0 to 62, each a signed 52-bit
value, sign-extended to 64 bits. For each new sub-block the window unit
computes ``window_i = window_i + new_i - oldest_i``, where ``oldest_i`` is
subtracted only once its ring slot holds a valid sub-block. The first
sub-block after a restart writes the window directly, so unwritten SRAM is
never read into a sum. Each updated window sum is passed to the solver as it
is written.

An update writes the new sub-block into one ring slot. The first update
after a reset or a restart uses slot 0, and each update moves on by one
slot, wrapping from 7 to 0. The slot therefore holds the oldest sub-block of
the window, which is subtracted from the ninth update after a restart on.
Bits 49 to 63 of a ring word hold the sign extension of its 49-bit sum.

The update begins in the cycle after the close and takes two cycles per
sum. Counted from the close in cycle ``K``, sum ``i`` (0 to 62) goes through
these steps:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``K + 1 + 2*i``
     - read ``oldest_i`` from the slot, once the ring is full, and
       ``window_i``, once the window holds a sub-block
   * - ``K + 2 + 2*i``
     - write ``new_i`` into the slot
   * - ``K + 3 + 2*i``
     - form the new window sum
   * - ``K + 4 + 2*i``
     - write window word ``i``, with ``sum_valid`` high, ``sum_index = i``
       and ``sum_data`` the new window sum

Window sums therefore leave in index order, one every two cycles, from
``K + 4`` to ``K + 128``, and ``window_done`` is high for one cycle in
``K + 129``. From the pop of a sub-block's 256th word to ``window_done``
takes ``139 + C`` cycles, at most 148.

Restart
~~~~~~~

The estimator restarts while ``smp_in_reset`` (the sample path's reset
status, synchronized to clk_est) is set or ``EST_ENABLE`` is clear. In every
cycle of a restart:

- words are still popped in cycle 0 of the sample counter and discarded, so
  the FIFO never fills while the estimator is off
- the envelope line is held at zero and the sample count at zero
- the partial sub-block is dropped, together with a sub-block whose 256th
  word was taken less than ``10 + C`` cycles before, whose close is
  cancelled
- a window update in progress stops without ``window_done``, and the ring
  and the window are marked empty.

The first word popped after the restart ends is sample 0 of a new
sub-block, with ``e_2 .. e_7`` zero. A reset of clk_est acts in the same way
and also clears ``EST_SUBBLOCKS`` and ``EST_FIFO_PEAK``, which a restart
keeps.

LDL solver
~~~~~~~~~~

The solver runs after every sub-block close once the window holds at least
one sub-block. It solves the 9x9 system ``A * u = q`` with index 0 the
constant term and indices 1 to 8 the envelope taps:

``A_00 = S_P``, ``A_0(k+1) = S_Pk``, ``A_(k+1)(l+1) = R_kl``,
``q_0 = S_w``, ``q_(k+1) = pI_k + j*pQ_k``

It adds ``lambda = (sum(A_kk for k in 1..8) / 8) * 2**-REG_SHIFT`` to the
diagonal entries 1 to 8, factors ``A = L*D*L**T``, and solves for the real
and imaginary right-hand sides. A pivot ``D_0`` that is not positive, or a
pivot ``D_k <= mean_diag * 2**-FLOOR_SHIFT`` for k from 1 to 8, fails the
solve and keeps the previous set. The solution ``u_1 .. u_8`` is
``theta_0 .. theta_7``; ``u_0`` is discarded.

The arithmetic of the solver is given in `Solver arithmetic`_.

Coefficient rounding
~~~~~~~~~~~~~~~~~~~~

The estimator works with ``b`` and ``x`` scaled by 2**-4 and ``e`` by 2**-8
against the sample path, so ``a_k = theta_k / 256``, and
``c_k = theta_k * 2**(cs + 7)``. The shift ``cs`` is the largest value in
0 to 31 for which every rounded ``c_k`` fits in 16 bits; the rounding is given
in `Solver arithmetic`_.

Solver arithmetic
~~~~~~~~~~~~~~~~~

The solver computes in a 32-bit floating-point format with a 24-bit
significand. It is laid out like IEEE 754 single precision, but it has no
infinities, NaNs or denormals, and every rounding truncates the magnitude
towards zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - sign ``s``
   * - [30:23]
     - exponent field ``E``
   * - [22:0]
     - fraction ``f``

A word with ``E = 0`` is zero, and the solver only ever produces zero as the
all-zero word. A word with ``E`` from 1 to 255 holds
``(-1)**s * (2**23 + f) * 2**(E - 150)``, so the largest magnitude is just
below ``2**129``. In the pseudo-code below a value is a triple ``(s, e, m)``
with ``e = E - 127`` (-126 to 128) and ``m = 2**23 + f``, or ``m = 0`` for
zero. It stands for ``(-1)**s * m * 2**(e - 23)``, so ``e`` is the position of
the leading bit. Python integers are unbounded, and ``>>`` on a non-negative
integer drops the bits shifted out.

Every result passes through ``norm``, which truncates to 24 bits, saturates
on overflow and flushes to zero on underflow. A window sum, a signed 52-bit
integer, is converted with ``norm`` as well. The multiply-add ``mad`` forms the
exact product, truncates it to 27 bits, aligns the smaller of product and
addend to the larger with truncation, adds exactly and normalises. A zero
operand takes no part. Multiplication alone is ``mad`` with a zero addend,
and addition alone is ``mad`` with ``ONE`` as one factor, since the product
with ``ONE`` is exact.

.. code-block:: python

   ZERO = (0, 0, 0)
   ONE = (0, 0, 2**23)

   def norm(s, v, x):          # (-1)**s * v * 2**x, v >= 0
       if v == 0:
           return ZERO
       n = v.bit_length() - 1
       m = v >> (n - 23) if n >= 23 else v << (23 - n)
       e = x + n
       if e > 128:
           return (s, 128, 2**24 - 1)
       if e < -126:
           return ZERO
       return (s, e, m)

   def convert(v):             # signed 52-bit window sum
       return norm(1 if v < 0 else 0, abs(v), 0)

   def scale(a, k):            # a * 2**-k, k >= 0
       s, e, m = a
       if m == 0 or e - k < -126:
           return ZERO
       return (s, e - k, m)

   def mad(c, a, b, sub):      # c + a*b, or c - a*b when sub = 1
       cs, ce, cm = c
       ps = a[0] ^ b[0] ^ sub
       if a[2] == 0 or b[2] == 0:
           return c
       p = a[2] * b[2]
       top = p >> 47
       pe = a[1] + b[1] + top
       pm = p >> (20 + top)    # 27 bits, value pm * 2**(pe - 26)
       if cm == 0:
           return norm(ps, pm, pe - 26)
       cm = cm << 3            # value cm * 2**(ce - 26)
       sp = -1 if ps else 1
       sc = -1 if cs else 1
       if pe >= ce:
           v = sp * pm + sc * (cm >> (pe - ce))
           x = pe - 26
       else:
           v = sc * cm + sp * (pm >> (ce - pe))
           x = ce - 26
       return norm(1 if v < 0 else 0, abs(v), x)

   def recip(d):               # d > 0
       return norm(0, 2**47 // d[2], -d[1] - 24)

   def passes(d, t):           # d > 0 and d > t
       if d[0] == 1 or d[2] == 0:
           return False
       return t[0] == 1 or t[2] == 0 or (d[1], d[2]) > (t[1], t[2])

The solve takes the 63 window sums ``S[0] .. S[62]`` and the shifts
``REG_SHIFT`` and ``FLOOR_SHIFT`` as they stand when the solve starts. It
returns the coefficient bank, or ``None`` when a pivot fails the floor. Only
the lower triangle of the symmetric matrix is held. ``A[i][k]`` with ``k <= i``
is read in place, and ``W`` is updated column by column over it. ``L[i][k]``
with ``k < i`` is the unit lower factor, ``R[j]`` the reciprocal of the pivot
``D[j] = W[j][j]``. The loops give the exact order of every operation.

.. code-block:: python

   def solve(S, reg_shift, floor_shift):
       # load the system
       A = [[None] * 9 for i in range(9)]
       A[0][0] = convert(S[52])
       for k in range(8):
           A[k + 1][0] = convert(S[53 + k])
           for l in range(k, 8):
               A[l + 1][k + 1] = convert(S[8 * k - k * (k - 1) // 2 + l - k])
       qr = [convert(S[61])] + [convert(S[36 + k]) for k in range(8)]
       qi = [convert(S[62])] + [convert(S[44 + k]) for k in range(8)]

       # mean diagonal, regularisation and floor
       acc = ZERO
       for k in range(1, 9):
           acc = mad(acc, A[k][k], ONE, 0)
       mean = scale(acc, 3)
       lam = scale(mean, reg_shift)
       floor = scale(mean, floor_shift)
       for k in range(1, 9):
           A[k][k] = mad(A[k][k], lam, ONE, 0)

       # factorise A = L * D * L**T
       W = A
       L = [[None] * 9 for i in range(9)]
       R = [None] * 9
       for j in range(9):
           for i in range(j, 9):
               acc = A[i][j]
               for k in range(j):
                   acc = mad(acc, W[i][k], L[j][k], 1)
               W[i][j] = acc
           if not passes(W[j][j], floor if j > 0 else ZERO):
               return None
           R[j] = recip(W[j][j])
           for i in range(j + 1, 9):
               L[i][j] = mad(ZERO, W[i][j], R[j], 0)

       # forward substitution, L * y = q
       yr = [None] * 9
       yi = [None] * 9
       for i in range(9):
           ar = qr[i]
           ai = qi[i]
           for k in range(i):
               ar = mad(ar, L[i][k], yr[k], 1)
               ai = mad(ai, L[i][k], yi[k], 1)
           yr[i] = ar
           yi[i] = ai

       # scale and back substitution, L**T * u = y / D
       ur = [None] * 9
       ui = [None] * 9
       for i in range(8, 0, -1):
           ar = mad(ZERO, yr[i], R[i], 0)
           ai = mad(ZERO, yi[i], R[i], 0)
           for k in range(8, i, -1):
               ar = mad(ar, L[k][i], ur[k], 1)
               ai = mad(ai, L[k][i], ui[k], 1)
           ur[i] = ar
           ui[i] = ai

       # round to the coefficient bank
       theta = []
       for k in range(8):
           theta += [ur[k + 1], ui[k + 1]]
       cs = 31
       for t in theta:
           if t[2] != 0:
               cs = min(cs, 7 - t[1])
       cs = max(cs, 0)
       bank = cs << 256
       for n, (s, e, m) in enumerate(theta):
           v = 0
           if m != 0:
               shift = e + cs - 16
               v = m << shift if shift >= 0 else m >> -shift
               v = min(v, 32767)
           c = -v if s else v
           bank |= (c & 0xFFFF) << (16 * n)
       return bank

Back substitution skips ``u_0``, which is discarded. ``D_0`` is the jammer
power, about 2**14 below the taps' mean diagonal, so it is tested only for
being positive, and the floor applies to ``D_1`` to ``D_8``. Note that both substitutions run their inner loop
in the order shown (ascending in the forward pass, descending in the back
pass), because truncation makes the sums depend on their order.

Each ``c_k`` is ``theta_k * 2**(cs + 7)`` truncated towards zero. A value with
leading bit ``e`` fits in 16 bits for every ``cs <= 7 - e``, so ``cs`` is the
largest shift for which no coefficient saturates. A coefficient saturates to
+-32,767 only when some ``|theta_k|`` is ``2**8`` or more and ``cs`` is 0. When
every ``theta_k`` is zero, ``cs`` is 31. The bank layout is that of the active
set: the real part of ``theta_k`` gives bits [32k+15:32k], the imaginary part
bits [32k+31:32k+16], and ``cs`` bits [260:256].

Coefficient handshake
~~~~~~~~~~~~~~~~~~~~~

The result goes into a next bank on clk_est (8 x 32 + 5 bits). A request
level crosses to clk_smp through a synchroniser. On a rising request the
sample path takes the whole bank between two slots and raises its
acknowledge; the request falls once the acknowledge is seen, and the
acknowledge falls once the request is seen low. A new result waits until the
handshake is idle. The estimator's reset holds the request low, and the
sample path ignores the request while the estimator's reset status is set.
After a reset of its own, the sample path takes a transfer only once it has
seen the request low, so a request left high from before the reset is not
taken as a new one.

A reset of the sample path abandons any transfer. A solve that was running
when the sample path's reset began still ends, but on a window of words
from before the reset, so its result is dropped. Results are sent again from
the first sub-block that closes after the restart.

Clocks, resets and modes
------------------------

The clocks, the OCCs, the three modes and what a reset of each domain alone
does are given in the clocking document, and the sequence that the tester
must follow in the integration notes, section OCC programming. The configuration apply, the post-reset fetch, the
status snapshot and their outcomes where requests meet are given in the
interface description.

Two rules there bind the design's function. Each domain's reset status is
caught asynchronously in the other two domains, and both of its edges then
pass two flops of the receiving clock before any logic uses it. In a capture
cycle, after both OCCs have given their two pulses and with scan_en still
low, the tester gives one scan_clk pulse, so that the pclk domain captures
as well.

Floorplan
---------

The core is 159.678 um by 239.49 um (2,957 sites by 887 rows), a 1.5:1
rectangle with the long edge west, and the die is 163.674 um by 245.43 um
(40,171 um2), with 1.998 um of die edge east and west and 2.97 um north and
south. Utilization is a floor of 56%, because a larger core costs die area
in each of the four copies. Release 1.0 had a core of 161.46 um by
242.19 um, which its routed cells, taps and SRAMs (run ``route9``,
22,055 um2) filled to 56.4%. Release 1.1 clocks its SRAMs and many
registers through gates and builds its clock trees with about 1,900 fewer
cells, so its core is 2.2% smaller to keep the same share.

Every SRAM is placed against a core edge with its pins facing the logic.
Places are in um from the core's south-west corner, and the flow finds the
north and east edges from the core, so the same script serves any outline.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Place
     - Pins face
   * - Transmit history A
     - fakeram_256x64
     - x 0 to 16.72, y 197.43 to 239.43
     - east (mirrored)
   * - Transmit history B
     - fakeram_256x64
     - x 0 to 16.72, y 155.33 to 197.33
     - east (mirrored)
   * - Estimator FIFO
     - fakeregfile_64x64
     - x 64.30 to 72.66, y 211.40 to 239.40
     - west
   * - Ring A
     - fakeram_256x64
     - x 142.86 to 159.58, y 197.43 to 239.43
     - west
   * - Ring B
     - fakeram_256x64
     - x 142.86 to 159.58, y 155.33 to 197.33
     - west
   * - Window sums
     - fakeram7_128x64
     - x 142.86 to 159.58, y 133.64 to 155.24
     - west
   * - Solver workspace
     - fakeram7_128x64
     - x 142.86 to 159.58, y 59.24 to 80.84
     - west

Stacked SRAMs keep 0.096 um, two M4 tracks, between them. The lowest
read-data pin lies 0.048 um above a macro's edge, and the neighbour's M4
obstruction counts as wide metal, which needs 0.072 um of space. Each SRAM
has a 1 um halo, and along its pin edge a channel of 5 um under a soft
blockage, room for about five hold buffers an input.

The logic regions follow the SRAMs. After global placement no region may
be over 65% dense.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um from the core's south-west corner)
     - Density, ``route9``
   * - Sample path, around the history SRAMs
     - x 0 to 64, y 19 to 239
     - 46.9%
   * - MAC lanes, pre-products, hold register, window unit
     - x 64 to 134, y 77 to 239
     - 56.4%
   * - LDL solver, coefficient handshake
     - x 64 to 134, y 19 to 77
     - 47.7%
   * - Registers, under the APB pins
     - x 39 to 116, y 0 to 19
     - 44.9%

Pins are on M4 on the west edge and on M5 on the north and south edges,
each on a track, spread evenly over its segment. Segments are in um along
the die edge from its south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Segment
     - Ports
   * - West
     - 10 to 51
     - rx_in_tdata[31:0], rx_in_tvalid
   * - West
     - 54 to 64
     - clk_smp, rst_smp_n
   * - West
     - 67 to 123
     - rx_out_tdata[31:0], rx_out_tvalid
   * - North
     - 28 to 64
     - tx_ref_tdata[31:0], tx_ref_tvalid
   * - North
     - 95 to 100
     - clk_est, rst_est_n
   * - South
     - 10 to 36
     - test_mode, scan_en, scan_in[15:0]
   * - South
     - 39 to 59
     - psel, penable, pwrite, paddr[11:0]
   * - South
     - 62 to 67
     - pclk, presetn
   * - South
     - 69 to 118
     - pwdata[31:0], prdata[31:0], pready, pslverr, irq
   * - South
     - 118.5 to 120.5
     - scan_clk
   * - South
     - 121 to 159
     - scan_out[15:0]

Each fast clock port sits beside its domain: clk_smp on the west edge
between the receive pins, clk_est on the north edge over the MAC lanes.
scan_clk sits on the south edge under the estimator's OCC, whose tree is
the later of the two in shift. Each OCC is placed at the centroid of its
domain's registers, and the trunk of each fast tree starts beside the OCC
mux and bisects the domain's sinks at their median, so its taps follow the
placement and need no coordinates of their own (see the clocking document,
Clock trees).

Signals route on M2 to M7, and clock nets above the leaves on M6 and M7.
The power grid has rails on M1 and M2, straps on M5 (5.4 um pitch) that
also tie the SRAMs' M4 supply pins, and a mesh of 1.6 um straps on M8 and
M9 at an 8 um pitch, whose M9 straps are the block's supply pins.

Size
----

The requirements estimated about 52,000 cells. The first synthesis, at
eight MAC lanes, gave 126,239, and every lane count from 6 to 10 stays far
above the estimate, so L is 6, the count nearest to it (run record
``synth1_lane_count``). The estimate was low for three reasons. ASAP7 maps
adders to plain gates, so each lane's 25x16 multiply and its accumulators
take about 4,500 cells where 1,900 were planned. The sample path's 46
products a slot need twelve two-stage multipliers. The eleven constant-term
sums cost about one more lane pair.

The table gives the synthesized netlist at L = 6 (run ``route9``, the RTL
of the freeze with its one later change), counted per unit from the kept
module hierarchy, without the seven SRAMs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (cells)
     - Synthesized (cells)
     - Flops
   * - Sample path
     - 22,000
     - 45,589
     - 3,294
   * - FIFO and pre-products
     - 2,500
     - 3,937
     - 504
   * - MAC lanes (6) and constant-term sums
     - 15,200
     - 41,673
     - 5,846
   * - Hold register, window unit, sequencer
     - 3,800
     - 7,904
     - 3,389
   * - LDL solver and coefficient handshake
     - 6,000
     - 16,575
     - 2,310
   * - Registers, configuration ports, OCCs, resets
     - 2,500
     - 6,111
     - 1,541
   * - Total
     - 52,000
     - 121,789
     - 16,884

Sign-off's setting ``cells`` is 104,000, and the command holds the
synthesized count to 1.5 times that setting (156,000). Scan, the clock
trees and repair raise the count to about 133,000 cells in the routed
design.

Known limitations
-----------------

The estimator fits the envelope taps against the filtered jammer ``B``,
which also carries the part of the cross-modulation that falls inside the
jammer filter's passband. The constant term absorbs that part, so the
fitted taps model the envelope less its low-passed part. In the model's
workload case the cross-modulation in the desired channel (DC +-9 MHz)
falls from -47.1 dBFS with cancellation off to -59.7 dBFS with the solved
set, against -70.1 dBFS with the weights that generated the signal.
These figures come from the reference model, not from a run of the
design, whose outputs equal the model's bit for bit in that case.

With cross-modulation on the jammer, the FLL correction moves more than in
the CW cases: -209 to +370 LSB over the last 2,048 samples of the workload
case with the exact base word.
