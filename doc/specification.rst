Tarqeq-RXDSP specification
==========================

Tarqeq-RXDSP is the receive DSP of a coherent PON ONU. The optical front end
beats the downstream wavelength against an offset local oscillator on one
balanced photodiode pair, and a converter outside the block delivers sixteen
8-bit real samples per ``clk_adc`` cycle (7.5 GS/s). The block equalizes the
two polarization tributaries of this heterodyne signal in the frequency
domain, recovers the carrier, combines Alamouti pairs and sends 4-bit soft bits
to the FEC decoder. It is built in ASAP7 and runs at 1.0 GHz.

This document is the specification. The port and register behaviour that a
testbench checks is in the interface description (``doc/interface.rst``), and
the bit-accurate reference model in ``model/`` follows the equations given
here. Where the model and this text disagree, this text is corrected.

Data flow
---------

A round is 32 ``clk_core`` cycles. In a round each of the eight engines takes
one 64-sample overlap-save block, 32 samples of which are new, so a dealt
round consumes 256 new samples, or 8 per cycle. The converter supplies 7.5 per
cycle. The dealer starts a round only when all 32 words of that round are in
the input memories, and otherwise holds the round idle with the regional
clock gates closed. At the nominal rate one round in sixteen is idle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Rate
   * - converter FIFO
     - top
     - 128 bits per ``clk_adc`` cycle in, one 64-bit word per ``clk_core`` cycle out
   * - input memories
     - top
     - at most one write and two reads of 64 bits per cycle
   * - deal
     - top to engines
     - two samples per engine per cycle
   * - real FFT (64 points)
     - engine
     - one block per 32 cycles
   * - split at the bin offset
     - engine
     - 16 bins per tributary
   * - 2x2 equalizer
     - engine
     - one bin pair per cycle in a 16-cycle burst
   * - inverse FFT (16 points per tributary)
     - engine
     - 8 of 16 samples kept per tributary
   * - gradient signs
     - engine to top
     - four coefficients of one bin per cycle in a 16-cycle burst
   * - engine output
     - engine to top
     - 16 samples per block, one every other cycle
   * - output collector and reorder
     - top
     - 64 symbol centres per round, one word per cycle
   * - carrier recovery, Alamouti combining, demapping
     - top
     - 32 symbol times per round, 16 Alamouti pairs
   * - soft-bit stream
     - top
     - 16 words of four 4-bit soft bits per round

Block length
~~~~~~~~~~~~

The FFT block length ``FFT_LENGTH`` (N) sets every size above. It is 64,
the length within 64 to 256 that brings the synthesized engine nearest its
estimate of 26,000 instances (31,166 cells at 64 against 45,035 at 128, see
the sizing record in ``runs/``). The RTL takes every size and schedule
constant from N in ``rxdsp_pkg``, and the reference model does the same.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - At N = 64
   * - round, cycles
     - N / 2
     - 32
   * - new samples of a block (a chunk)
     - N / 2
     - 32
   * - band bins per tributary, coefficient words
     - N / 4
     - 16
   * - kept samples per tributary and block
     - N / 8
     - 8
   * - symbol times per block
     - N / 16
     - 4
   * - bin offset range
     - +-(N / 16 - 1), in log2(N) - 3 bits
     - -3 to +3, 3 bits
   * - one bin of frequency per symbol, ``bin_step``
     - 2^20 x 8 / N
     - 2^17
   * - input words (eight samples) per round
     - N / 2
     - 32

The four input memories keep four rounds, as at any length, and so use half of
their 64 words. The coefficient memories keep one word per band bin and use 16
of their 32 words. The reorder memories hold 64 words each, which at N = 64 is
two rounds apiece, so the collector keeps four rounds in them (see Output
collector). No macro is dropped.

Frozen datapath
~~~~~~~~~~~~~~~

Every register from the engines' input ports to the soft-bit output
register, together with the coefficient store's schedule, advances only in a
dealt round. The engines are clocked through their regional gates, and the
top's datapath registers through clock gates that open and close on exactly
the same cycles. The part of the design that keeps running in an idle round is
the converter FIFO, the input writer, the dealer, the configuration block, the
sleep control, the AXI side of the coefficient store and the soft-bit output
register.

Because the frozen datapath is one synchronous machine that simply stops in
idle rounds, its outputs depend only on the sequence of dealt rounds. Every
latency below is therefore counted in dealt rounds, and idle rounds change
nothing but the timing of the soft-bit stream. The reference model works in
dealt rounds for the same reason.

Number formats
~~~~~~~~~~~~~~

All datapath values are two's-complement integers. Two operations appear
throughout:

* ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s`` with an arithmetic (floor) shift,
  and ``rnd(v, 0) = v``. Ties round upwards.
* ``sat(v, w)`` clamps ``v`` to ``[-2**(w-1), 2**(w-1) - 1]``.

``sgn3(v)`` is -1, 0 or +1. For a complex value ``csgn3(a + jb) = sgn3(a) +
j sgn3(b)``. ``conj`` is the complex conjugate. Twiddle factors are integers
``round(cos(t) * S)`` and ``round(sin(t) * S)`` to the nearest integer, with
the scale ``S`` given at each use; no twiddle value lies on a tie.

Engine
------

The engine, ``rxdsp_engine``, is hardened once and placed eight times. Engine
``e`` processes block ``b = 8 r + e`` of dealt round ``r``. The block holds
samples ``x[0..63]``: chunk ``e-1`` (the overlap) followed by chunk ``e``,
where chunk ``-1`` is chunk 7 of the previous round.

Schedule
~~~~~~~~

Engine cycle 0 of block ``b`` is the cycle in which ``ctl_start`` and the
first sample pair are on the engine's input ports. Cycle ``c`` of round
``b + k`` means engine cycle ``32 k + c``. The engine is built so that these
port timings hold exactly.

.. list-table::
   :header-rows: 1

   * - Port
     - Block b occupies
     - Content
   * - ``deal_data``
     - cycles 0 to 31 of round b
     - ``{x[2n+1], x[2n]}`` in cycle n
   * - ``ctl_start``, ``ctl_offset``
     - cycle 0 of round b
     - block start and the bin offset ``o_b`` for this block
   * - ``coef_data``
     - cycles 0 to 15 of round b+3
     - coefficients of band bin ``j = q ^ 8`` in cycle q
   * - ``out_data``, ``out_offset``
     - round b+4, cycle ``2 s + 2 d + 2`` for sample s = 0 to 15
     - output sample s, with ``d`` = ``ctl_slot``
   * - ``grad_data``
     - cycles 8 to 23 of round b+5
     - gradient signs of band bin ``j = q ^ 8`` in cycle ``8 + q``

Input values on ``coef_data`` are captured at the end of the stated cycle.
Output values are on the port (the output of the engine's port register)
during the stated cycle, and ``out_valid`` and ``grad_valid`` are high in
exactly those cycles once the engine has seen a ``ctl_start`` for block b.
``ctl_slot`` is a static strap that the top ties to ``e mod 4``; it spaces the
engines' output so that the collector never receives more than two complete
words at once. The last samples of a block fall in cycles 0 to ``2d`` of round
b+5. Once started, ``ctl_start`` must come every 32 engine cycles; a start at
another phase restarts the count and corrupts the blocks in flight.
``ctl_radius`` is unsigned.

The output starts two cycles later in the round than the slot spacing needs.
The engine's output store keeps each kept sample for at most one round, and
because the inverse FFT delivers the kept samples in bit-reversed order, this
holds only when its first output falls in engine cycle ``4R - N/8`` or the
cycle after it (R is the round length), with the output at ``2 s + 2 d``. At
N = 64 that is cycle 120 or 121, but the inverse FFT's first output is in
cycle 123. Moving the output two cycles later moves both cycles by two and
keeps the output on even cycles.

Real FFT
~~~~~~~~

The 64 real samples are packed into 32 complex samples ``z[n] = x[2n] + j
x[2n+1]`` and transformed by a 32-point radix-2 decimation-in-frequency FFT.
Stage ``s`` (1 to 5) has span ``h = 32 >> s``. For each group it forms, from
``a = v[i]`` and ``c = v[i+h]`` with ``i`` the index within the group (0 to
``h-1``)::

    out[i]   = a + c
    out[i+h] = rot((a - c), m),  m = i << (s - 1)

``rot(d, m)`` multiplies by ``W32^m = exp(-j 2 pi m / 32)`` with twiddles of
scale 256 (``wr = round(256 cos(2 pi m/32))``, ``wi = round(-256 sin(2 pi
m/32))``)::

    re = rnd(dr * wr - di * wi, 8)
    im = rnd(dr * wi + di * wr, 8)

This is exact for ``m = 0`` and ``m = 8``, so an implementation may replace
those rotations by wiring. No stage scales, and stage ``s`` output parts fit
``9 + s`` bits (the input parts are 8 bits, and a stage at most doubles the
magnitude). ``Z[k]`` is the result in natural order, with 14-bit parts.

The real split forms, for ``k = 0`` to 32 (``Z[32] = Z[0]``)::

    A = Z[k] + conj(Z[(32 - k) mod 32])
    B = Z[k] - conj(Z[(32 - k) mod 32])
    C = rot64(B, k) * (-j)
    X[k] = rnd(A + C, 1)

where ``rot64`` uses ``W64^k`` with scale 256 and the same rounding as
``rot``, and multiplying by ``-j`` maps ``(re, im)`` to ``(im, -re)``. ``X[k]``
then has 15-bit parts and equals the 64-point DFT of ``x`` at bin ``k`` to
within rounding.

Splitter
~~~~~~~~

The two tributaries sit in bands centred on bins 8 and 24. With bin offset
``o`` (-3 to +3), band bin ``j`` (0 to 15) of tributary x is ``X[o + j]`` and
of tributary y is ``X[16 + o + j]``. A bin index outside 0 to 32 reads as zero.
Each selected bin is scaled to 12 bits::

    Xx[j] = sat(rnd(X[o + j], 2), 12)
    Xy[j] = sat(rnd(X[16 + o + j], 2), 12)

applied to each part. The offset is the ``ctl_offset`` value that came with
the block's ``ctl_start``.

Equalizer
~~~~~~~~~

For each band bin ``j`` the equalizer applies the four broadcast coefficients
``hxx, hxy, hyx, hyy`` (10-bit parts, unity is 128)::

    Yx[j] = sat(rnd(hxx * Xx[j] + hxy * Xy[j], 7), 12)
    Yy[j] = sat(rnd(hyx * Xx[j] + hyy * Xy[j], 7), 12)

with full complex products, rounding and saturation applied to each part of
the sum. Bins are processed in the order of the inverse FFT input,
``q = 0..15`` with ``j = q ^ 8``, one pair per cycle.

Inverse FFT
~~~~~~~~~~~

Each tributary's 16 equalized bins are put in inverse-FFT order (``U[q] =
Y[q ^ 8]``, so baseband frequency ``j - 8`` sits at index ``q``) and
transformed by a 16-point radix-2 decimation-in-frequency pipeline with the
conjugate twiddles ``exp(+j 2 pi m / 16)`` at scale 256, rounded as in the
forward FFT. Stage ``s`` (1 to 4) has span ``16 >> s`` and twiddle index ``m =
i << (s-1)``. No stage scales, so stage ``s`` output parts fit ``13 + s``
bits. Of the 16 results ``u[n]``, overlap-save keeps ``n = 8..15``, and each
kept sample is reduced to 8 bits::

    y[i] = sat(rnd(u[8 + i], 2), 8),  i = 0..7

Output order
~~~~~~~~~~~~

The kept samples of both tributaries leave the engine as 16 output samples
``s = 4 m + p`` (``m = 0..3``), one every other cycle:

.. list-table::
   :header-rows: 1

   * - p
     - sample
   * - 0
     - ``yx[2m]`` (symbol centre, tributary x)
   * - 1
     - ``yy[2m]`` (symbol centre, tributary y)
   * - 2
     - ``yx[2m+1]``
   * - 3
     - ``yy[2m+1]``

``out_data`` carries ``{Q[7:0], I[7:0]}`` and ``out_offset`` the block's bin
offset. Four consecutive samples ``4m..4m+3`` form one 64-bit word at the
collector, which is symbol time ``m`` of the block.

Gradient
~~~~~~~~

The constant-modulus error sign is taken at the symbol centres only, the even
kept samples. For tributary ``a`` and ``m = 0..3``::

    eps_a[m] = sgn3(R - |ya[2m]|^2) * csgn3(ya[2m])

where ``R`` is ``cma_radius`` and ``|y|^2 = I^2 + Q^2``. The error is placed at
positions ``8 + 2m`` of a 16-point vector whose other entries are zero. Its
16-point DFT at index ``q`` is ``(-1)^q F[q mod 8]`` with::

    F[k] = sum over m of eps[m] * W8^(m k),  k = 0..7

computed exactly with twiddles of scale 64 (``W8^t = round(64 cos(2 pi
t/8)) - j round(64 sin(2 pi t/8))``). The gradient sign of coefficient
``h_ab`` (output tributary a, input tributary b) at band bin ``j`` (``q = j ^
8``) is::

    E_a  = (-1)^q F_a[q mod 8]
    G_ab[j] = csgn3(csgn3(E_a) * conj(csgn3(Xb[j])))

Each part of ``G`` is -1, 0 or +1, and zero is carried as zero. This is the
sign-sign update of Lavery et al. (Reduced Complexity Equalization for
Coherent Long-Reach PON, section III.B.2) carried into the frequency domain.
``grad_data`` holds, for one bin, eight 2-bit parts in the order re and im of
``hxx, hxy, hyx, hyy`` from bit 0 upwards; each part is coded 00 for 0, 01 for
+1 and 11 for -1 (10 does not occur).

Top
---

Converter FIFO
~~~~~~~~~~~~~~

The FIFO holds eight 128-bit entries with Gray-coded pointers and
two-register synchronizers in each direction. The write side takes
``adc_data`` on every ``clk_adc`` rising edge while the read side accepts
converter data, unless the FIFO is full or a reset is asserted on either
side. The read side pops one 64-bit word per
``clk_core`` cycle whenever one is present, the low half of an entry first,
so the FIFO never fills in operation. Sample ``i`` of an entry is
``adc_data[8i+7:8i]``, and sample 0 is the earliest.

Whether a converter word is used is decided on the read side, in the
``clk_core`` domain: the input writer drops popped words while ``enable`` is
low, while the block is asleep or waking, and when the input memories hold
four rounds that have not been dealt. This accept level reaches the write
side through a two-register synchronizer. The first word used after a
restart is the next 64-bit word that the read side pops once the restart has
taken effect in the ``clk_core`` domain, and it can be either half of an
entry. It comes 4 to 15 ns after the end of sleep or of ``rst_adc_n``, 7 to
26 ns after ``enable`` is set, and 23 to 28 ns after ``rst_core_n`` ends,
which includes the 16-cycle gate hold. When ``rst_adc_n`` falls or
``enable`` is cleared, the dealer first finishes the round that it is
fetching, for up to 34 ``clk_core`` cycles, and the read side accepts
converter data again only after that. After a short ``rst_adc_n`` pulse or a
short clear of ``enable``, the first word can therefore come up to 41.4 ns
after ``rst_adc_n`` falls, or up to 43.4 ns after the write that clears
``enable`` is accepted when no earlier access is still open in the AXI4-Lite
slave.

Input memories
~~~~~~~~~~~~~~

A chunk is the 32 new samples of one engine, and a word holds eight
samples, so a round is 32 words in eight chunks of four words. The four
64x64 memories form two pairs. Round ``r`` (counted from the last restart)
goes to pair ``(r >> 1) & 1``, even chunks into the first macro of the pair
and odd chunks into the second, at address ``16 (r & 1) + 4 (c >> 1) + w`` for
word ``w`` of chunk ``c``. A pair therefore holds two rounds and the four
memories hold four. Four rounds are what the dealer needs (the round being
dealt, the chunk still needed from the round before, and the lead of the fill
rule), so addresses 32 to 63 of every input memory are not used.

Dealer
~~~~~~

Engine ``e`` needs chunk ``e-1`` in the first 16 cycles of its block and
chunk ``e`` in the last 16. The dealer keeps two words of staging for each
engine and fetches in a fixed four-cycle rotation, engines ``2i`` and ``2i+1``
in cycle ``4k + i``. Their chunks always differ in parity, so each macro sees at
most one read and one write per cycle.

A round starts only when all 32 of its words are written. Because the dealer
tests this before the round boundary, the decision is taken a fixed number of
cycles ahead of the first deal, and the round-start flop sits near the spine
centre and drives all eight regional gates and the top's datapath gates in
the same cycle. After a restart the first dealt round has no previous round,
so engine 0 gets zeros for its overlap chunk.

The memories are never overrun: a round is written only into a slot whose
round has finished dealing, and the writer drops words (and counts them) if
the converter runs ahead of four rounds of capacity. With the converter
slower than the engines, which is the normal case, that never happens.

Coefficient store
~~~~~~~~~~~~~~~~~

Each band bin has four complex coefficients with 11-bit parts and a hold bit
each. Two 32x46 memories hold them, word ``j`` holding bin ``j`` (0 to 15, so
words 16 to 31 are not used): the first macro ``hxx`` and ``hxy``, the second
``hyx`` and ``hyy``, each coefficient as ``{hold, im[10:0], re[10:0]}`` in 23
bits. The broadcast carries bits 10 to 1
of each part, 80 bits per bin, in the order re and im of ``hxx, hxy, hyx,
hyy`` from bit 0 upwards.

The read port serves the broadcast for 16 cycles of each dealt round and
the update's read-modify-write for the other 16. Bin ``q ^ 8`` is read in
cycle ``c`` with ``q = (c + 3) mod 16``: for the broadcast from cycle 29 to
cycle 12, and for the update from cycle 13 to cycle 28, which writes it back
a cycle later. In round ``r`` the update
adds the gradient signs of the blocks dealt in round ``r - 5``, summed over
the eight engines, so each part of the sum ``S`` lies in -8 to +8::

    h = sat(h + (S << mu_shift), 11)   unless the coefficient's hold bit is set

The broadcast that follows sees the new value, so the coefficients used for
the blocks of dealt round ``r`` include every update of gradients from rounds
up to ``r - 3``. Gradients from blocks whose output is discarded after a
restart are not added.

An AXI write of a coefficient takes effect between update writes. If the
update of the same bin has not yet read it in the current round, that
coefficient is left out of the update once, so the written value stands. An
AXI read is answered from the update's read of that bin in a dealt round, or
from a free read slot when no round is being dealt, so it waits at most about
one round.

Output collector
~~~~~~~~~~~~~~~~

The collector keeps the two symbol centres of each symbol time, ``yx[2m]``
and ``yy[2m]``, and drops the odd samples, which nothing downstream uses.
Engines ``e`` and ``e+4`` complete a symbol time in the same cycle and the
other pairs two, four and six cycles later, so the collector writes one word
and holds at most one. A collector round runs two cycles behind the dealt
round, as the engines' output does, and the last words of engines 3 and 7
complete in cycle 1 of the next collector round.

A round of output is 32 words, and each 64x64 reorder memory holds two, so
the collector keeps four rounds. Consecutive collector rounds take slots 0 to
3 in turn, and slot ``s`` starts at word ``32 (s >> 1)`` of memory ``s mod
2``. The word for symbol time ``m`` of engine ``e`` goes to
word ``4 e + m`` of the slot, so the readout in address order is in time
order. Each round also records the bin offset that its blocks carry.

The readout of the blocks dealt in round ``r`` starts in round ``r + 5`` at
cycle 20 and ends in round ``r + 6`` at cycle 19, one word per cycle. The
carrier recovery takes ten cycles from a symbol to its soft-bit word, so the
last word of a round leaves before the round ends, and nothing of a round is
left in the frozen datapath when the next round is idle, the block sleeps or
a restart begins. The readout window follows that latency: if the carrier's
pipeline changes, the window moves with it.

The readout cannot start in round ``r + 4``, the round that collects the
blocks: its words of engine 0 at cycle 20 onward would need symbol time 3 of
engine 0 in cycle 23, and that word is written only in cycle 30. The readout
therefore waits a round, and three slots of the reorder memories are in use
at a time (the round being collected, the round being read, and the round
read next). The soft-bit output register drops words while fewer than six
rounds have been dealt since a restart; those can only be leftovers of
discarded rounds.

Carrier recovery and combining
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout delivers the symbol times of a round in order, ``t = 0..31``,
one per cycle, with the symbol centres ``u`` (tributary x) and ``v``
(tributary y) and the block's engine index ``e = t >> 2`` and offset tag
``o_b``. The odd samples are read with them and not used further. The stream
index ``n`` counts symbols since the last restart. For each symbol, in this
order:

1. **Tag change.** If ``o_b`` differs from the previous symbol's tag by
   ``D = o_b - o_prev``, then ``nu = sat(nu - D * 2^17, 20)`` and ``phi = phi
   + (D mod 2) * 2^19``. A shift of the split by one bin lowers the baseband
   frequency by one bin (``2^17`` per symbol), and since the first symbol of a
   round starts 32 converter samples into a 64-sample period, the phase
   reference turns by half a turn. The first symbol after a restart takes its
   tag as ``o_prev``.
2. **Block sign.** If ``o_b`` and ``e`` are both odd, ``u`` and ``v`` are
   negated. Blocks start 32 samples apart, so a shift by ``o_b`` bins turns
   block ``b`` by ``(-1)^(o_b b)``, and ``b`` has the parity of ``e``.
3. **Derotation.** With ``k = phi[19:10]``, ``c = round(127 cos(2 pi k/1024))``
   and ``s = round(127 sin(2 pi k/1024))``::

       x = rnd(u * (c - js), 7)      y = rnd(v * (c - js), 7)

   each part rounded separately, giving 9-bit parts.
4. **Pair metric.** For the previous symbol (``x1, y1``) and this one (``x2,
   y2``), when ``n >= 1``, ``g = x1 y2 - y1 x2``. Its magnitude estimate
   ``|re g| + |im g|`` is added to ``M_cur`` if the previous symbol started a
   pair, and to ``M_alt`` otherwise.
5. **Pairing.** A symbol either starts a pair, ends one, or is dropped. After
   a restart the first symbol starts a pair; a symbol that follows a starting
   symbol ends the pair, and the symbol after that starts the next.
6. **Combining.** When this symbol ends a pair, ``a1 = x1 + conj(y2)`` and
   ``a2 = y1 - conj(x2)`` (10-bit parts), rotated by the differential phase
   ``psi`` (16 bits, 2 pi = 2^16; ``k = psi[15:6]``, same table)::

       b1 = rnd(a1 * (c - js), 7)    b2 = rnd(a2 * (c + js), 7)

   giving 11-bit parts. The soft-bit word is emitted (step 9).
7. **Loop errors.** For a pair ending at symbol ``n``: ``ep = sgn3(im g)``
   and ``ed = sgn3(im(b1 conj(csgn3 b1))) - sgn3(im(b2 conj(csgn3 b2)))``.
   Both take effect from symbol ``n + 8``: after symbol ``n + 7`` is
   processed, ``phi`` gains ``ep << kp_shift``, ``nu`` gains ``ep <<
   ki_shift`` (saturated to 20 bits) and ``psi`` gains ``ed << kd_shift``.
   The common loop locks ``g`` to the positive real axis, so the two
   tributaries' phases sum to zero and combining cannot cancel the signal. The
   differential loop removes the phase that remains between ``b1`` and the
   conjugate of ``b2``.
8. **Advance.** After the symbol, ``phi = phi + nu`` modulo 2^20, using
   ``nu`` before the loop corrections of step 7 that fall due at the same
   time; ``phi``, ``psi`` wrap and ``nu`` saturates.
9. **Soft bits.** Each of ``b1.re, b1.im, b2.re, b2.im`` becomes ``sat(rnd(v,
   sb_shift), 4)``; a positive value means the bit is more likely 0. The
   16-bit word is ``{b2.im, b2.re, b1.im, b1.re}`` from bit 15 down.

At the end of every round, after its last symbol, the pair phase is
compared: if ``M_alt > M_cur + (M_cur >> 2)`` the first symbol of the next
round is dropped, which moves the pairing by one symbol. If that symbol
would have ended a pair, the pair is abandoned and no word is emitted for
it. Both sums then
restart at zero. A dropped symbol is derotated and takes part in the pair
metric as a symbol that did not start a pair.

A residual QPSK rotation by a multiple of 90 degrees, common to ``b1`` and
the conjugate of ``b2``, remains, as in any blind QPSK receiver; framing in
the FEC decoder resolves it.

Acquisition has two limits that software must respect. The equalizer must
start near the identity: with 20 degrees of leakage, starts with a random
deviation of 0.25 rms converged in every trial of the model, while one in 24
starts at 0.3 rms stayed in a mixed solution. The common phase loop pulls in
only about 0.1 bin around ``freq_init``, so ``freq_init`` must hold the
fractional frequency offset to that accuracy; the tracker then follows
drift and takes whole-bin steps.

Frequency tracker
~~~~~~~~~~~~~~~~~

At the end of each round's readout (after step 8 of its last symbol) the
tracker compares ``nu`` with ``track_threshold``. If ``nu`` exceeds it the bin
offset steps up by one, and if ``nu`` is below its negative the offset steps
down. At +3 or -3 the offset stays and the sticky status bit
``offset_limit`` is set. The blocks dealt from the next round boundary carry
the new offset, so the decision at the end of the readout of the blocks of
round ``r`` is carried by the blocks of round ``r + 7``.

The frequency loop is counted from the cycle ``c`` in which the readout
presents the last address of a round, which is cycle 19 of dealt round
``r + 6``. Every stage of the loop is a register. The table gives the first
cycle in which each one holds its part of the decision.

.. list-table::
   :header-rows: 1

   * - Register
     - Valid in cycle
   * - output-buffer read data
     - ``c + 1``
   * - symbol register (``sym_last``)
     - ``c + 2``
   * - carrier recovery input register
     - ``c + 3``
   * - tracker comparison
     - ``c + 4``
   * - tracker offset register (``offset_next``)
     - ``c + 5``
   * - dealer's control register, loaded in cycle 30 with the block start
     - ``c + 12``
   * - gate-site register, the engine's ``ctl_offset`` pin in cycle 0 of
       round ``r + 7``
     - ``c + 13``
   * - engine port register
     - ``c + 14``
   * - splitter register
     - ``c + 15``

The loop therefore takes 15 cycles from the read to the splitter register of
every engine, three more than its 12-cycle budget. The round boundary sets
this count, not the pipeline or the round length, so the 32-cycle round of
N = 64 leaves it at 15. The engine takes ``ctl_offset`` only with
``ctl_start`` in cycle 0 of a block, and the readout has to end at least 13
cycles before that, because the carrier recovery needs ten cycles to bring out
the last soft-bit word of a round before the round ends (see Output
collector). A 12-cycle loop would need the readout to end 10 cycles before
the boundary, which leaves the soft-bit words of the last three symbol times
of a round in the frozen datapath over an idle round, a sleep or a restart.
The new offset waits in the tracker's register until the dealer takes it in
cycle 30. The tracker must register its decision by the end of cycle
``c + 7``. Counted in dealt cycles the loop is the same when idle rounds
follow round ``r + 6``, because the dealer takes the offset in cycle 30 of
the round just before each dealt round.

After a step the tracker takes no further step until a complete round tagged
with the new offset has been read and measured, so the first decision that
can step again is the one at the end of that round. The tag change of step 1
above then corrects ``nu`` and ``phi``. An offset written over AXI is loaded
into the tracker's offset register and clears the lockout at once. The dealer
takes it with the next block start, so it is carried from the next round
boundary, or from the one after that if the write reaches the tracker in the
last two cycles before the boundary. A decision taken after the write and
before the dealer has taken the written value is dropped: it neither steps
nor sets ``offset_limit``, and the lockout stays clear, so the decisions
after that may step from the written value.

Restart and discard
~~~~~~~~~~~~~~~~~~~

A restart is the end of ``rst_core_n`` or ``rst_adc_n``, the end of sleep,
or the setting of ``enable``. The input side then begins empty and the first
dealt round after it is ``r = 0``. Engine 0's block of that round has no
overlap data, so outputs and gradients of blocks dealt before round 1 are
discarded: they produce no symbols, change no carrier or tracker state and
add nothing to the coefficients. These include the blocks of the last five
rounds dealt before the restart, whose gradients the coefficient store had
not yet added. The frozen datapath is not reset by a wake,
only by ``rst_core_n``; it resumes where it stopped. On ``rst_core_n`` the
offset is loaded from the ``offset`` register, ``nu`` from ``freq_init``, and
``phi``, ``psi``, the pair state, the lockout and the pending loop
corrections are cleared. At any other restart the carrier state is kept.
When the datapath froze, the readout of the round after the last dealt one had begun:
symbols ``t = 0`` to 9 of it change ``phi``, ``nu`` and ``psi`` (those still
in the carrier pipeline once it runs again), and the rest of that round is
dropped. Of the loop corrections of the pairs that end among those symbols,
those that fall due by symbol ``t = 9`` (pairs that end at ``t = 2`` or
earlier) are made, some after the restart, with the loop shifts in force
when they are made; those of the pairs that end at ``t = 3`` to 9 would fall
due after symbols that are dropped, and are not made. The pairing
starts again with a starting symbol, ``M_cur`` and ``M_alt`` start again at
zero, and the stream index starts again at 0.

Latency in dealt rounds
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From the deal of the blocks of round r
     - Dealt round
   * - equalizer burst
     - r + 3
   * - engine output, collection
     - r + 4
   * - readout, carrier recovery, soft bits
     - end of r + 5 to r + 6
   * - gradient at the coefficient store, update
     - r + 5
   * - offset decided at the end of that readout, carried by blocks of
     - r + 7

The coefficients used for the blocks of dealt round ``r`` include every
update from gradients of rounds up to ``r - 3``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk_core``
     - port at the southwest corner
     - 1.0 ns
     - top registers and SRAMs, and every engine through its regional gate
   * - ``gclk_eng[0:7]``
     - regional gate at each engine's clock pin
     - 1.0 ns
     - one engine each
   * - ``clk_cfg``
     - ``clk_core`` divided by 2 in the spine
     - 2.0 ns
     - AXI slave and register file
   * - ``clk_adc``
     - port on the west edge
     - 2.13333 ns
     - converter FIFO write side
   * - ``clk_scan``
     - port at the southwest corner
     - 10 ns
     - every register in shift mode

``clk_cfg`` is timed both ways against ``clk_core``; ``clk_adc`` is
asynchronous to both. ``cfg_phase`` is a ``clk_core`` output that is high in
the ``clk_core`` cycle that starts with a ``clk_cfg`` rising edge, so that an
AXI master on ``clk_core`` can act at the ``clk_cfg`` rising edges.

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously at its pin and
released through a two-register synchronizer. Other registers reset
synchronously from the synchronizer's output, or not at all, since the kit's
scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves
   * - ``rst_core_n``
     - FIFO pointers (both sides), writer, dealer, engines, collector,
       carrier recovery, tracker and bin offset, coefficient store schedule,
       soft-bit output, sleep control
     - coefficient memory contents, configuration registers, ``clk_cfg``
   * - ``rst_adc_n``
     - FIFO pointers (both sides); the dealer restarts as after a wake
     - everything else
   * - ``s_axi_aresetn``
     - AXI slave, configuration registers, the ``clk_cfg`` divider
     - the datapath

While ``rst_core_n`` is low, or for ``rst_min_cycles`` = 16 ``clk_core``
cycles after it rises, every regional gate is held open, so that the engines'
synchronous reset reaches every register behind its registered ``rst_n``
port. A ``rst_core_n`` pulse must be at least 4 ``clk_core`` cycles long (the
synchronizer and the engine's registered reset path). While either FIFO
reset is asserted, writes are dropped; the read side sees an empty FIFO.

An AXI access during ``s_axi_aresetn`` is not accepted (``awready``,
``wready`` and ``arready`` are low). During ``rst_core_n`` alone the AXI slave
answers every register; a coefficient access waits until the core reset has
ended.

Modes
~~~~~

There are two modes, ``func`` and ``shift``. A scan clock mux at the root of
``clk_core``, ``clk_cfg`` (after the divider) and ``clk_adc`` selects
``clk_scan`` when ``scan_mode`` is 1. In ``shift``, ``scan_mode`` is 1 by
case analysis on its port, ``scan_en`` is 1 by case analysis on every scan
flop's ``SE`` pin, and only ``clk_scan`` is defined. The regional gates and
every clock gate take ``scan_en`` on their test enable; the constraints leave
that pin free, because with it held at 1 the kit's clock gate model keeps only
a falling clock arc and no register behind a gate would be timed. Chains
never cross a clock tree, and no chain holds a synchronizer's flop. Each
engine has four chains and the top four of its own (``clk_core`` twice,
``clk_cfg``, ``clk_adc``), stitched by location after the first global
placement (``runs/scan.rst``).

Sleep
~~~~~

Sleep is entered at a round boundary after ``sleep_req`` rises: at the next
boundary if ``sleep_req`` is sampled high at least 10 ``clk_core`` cycles
before it, else at the one after. The dealer then stops dealing, closes all
eight gates and drops converter data, the top's datapath gates close, and
``sleep_ack`` rises 2 cycles after the boundary. When ``sleep_req``
falls, ``sleep_ack`` falls and the block restarts (see Restart and discard):
the input memories begin empty, converter data is accepted again, and the
frozen datapath resumes where it stopped, keeping the coefficients, the bin
offset and the carrier state. A coefficient access over AXI during sleep
opens the coefficient store's clock gate until it is answered.

Floorplan
---------

The engines stand in two rows of four, portrait, around a central spine that
holds the SRAMs and the top's logic. The south row is placed R0 and the north
row MX, so every engine's pin edge faces the spine.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - First estimate
     - Frozen with the RTL
   * - engine core
     - cell area / 0.60, width to height 1:1.4
     - 65 x 91 um
     - 79.06 x 110.70 um (engine outline 80.784 x 112.860 um)
   * - channels between engines
     - at most 12 um
     - 12 um
     - 11.664 um
   * - west and east margins
     - trunk, converter bus, soft-bit pins
     - 9 um
     - 9.072 um
   * - spine
     - SRAM height 28 um plus halos
     - 32 um
     - 32.4 um
   * - north and south margins
     - pins and rings
     - 5 um
     - 5.4 um
   * - die
     - width 4w + 3c + 2m, about 1.4 times the height
     - 314 x 224 um
     - 376.272 x 268.920 um (101,187 um2, 1.40:1)

The outline is computed by the floorplan scripts from the synthesized
engine's cell area by this table, each figure rounded onto the grid that
keeps the engines' pins on track. At the RTL freeze, with ``FFT_LENGTH`` 64,
the engine's cell area is 5,251 um2 with its scan flops; the die outline in
the last column enters the sign-off configurations as goals, so that a later
change that grows it fails sign-off.

Below the input memories, between the south engine row's edge and the
memories, a band of 2.2 um runs along the spine. Each input memory has its 64
read-data pins in the lowest 6.1 um of its pin edge, so their nets enter that
band, and the first routed tops left most of their router violations there.
The band's M2 and M4 tracks under the input memories are held back from the
global router, so that it takes the read nets up to M6 beside each memory;
the detailed router may still use them to reach pins.

The dealer's even lane reads input memories 0 and 2 and its odd lane
memories 1 and 3. The input memories therefore stand in two pairs by lane,
memories 0 and 2 west of centre facing east (MY) and memories 1 and 3
facing west (R0), across a 30 um gap of the spine that holds the lanes'
muxes and staging registers: the read buses of memories 1 and 2 reach
them without crossing a memory, and those of memories 0 and 3 cross only
their lane partner. Over a memory M6 is the only horizontal
signal layer; with all four memories facing east, 192 bus bits crossed
each of memories 0 to 2, and the routed tops left hundreds of violations
over their lower part (runs T14, T15 and T17 in the run record); with the
pairs, run T18's detailed routing left 9.

Clock trunk
-----------

``clk_core`` enters at the southwest corner, passes its scan mux, rises on M7
in the west margin to the spine, runs east on M6 along the spine centre to the
die centre and then splits as a symmetric tree on M6 and M7 to the four engine
columns. Each column point feeds the two regional gates of the engines above
and below it. The gates sit in the spine at their engines' clock pins.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS, before derate
   * - pin to gate clock pin
     - 240 ps
   * - gate
     - 30 ps
   * - engine clock pin to its flops
     - 265 ps
   * - total, and with the 5% late derate
     - 535 ps, 562 ps
   * - margin to the 600 ps limit
     - 38 ps

The round-start flop at the spine centre must reach all eight gate enables
in one cycle. The gates see the clock about 300 ps before the flop does, so
after clock-to-output, the gate's enable setup, uncertainty and derate about
520 ps remain for about 150 um of buffered wire.

Trunk build
~~~~~~~~~~~

The trunk is built by ``flow/cts_rxdsp.tcl`` before the clock tree builder
runs, from the procedures in ``flow/trunk_rxdsp.tcl``. Every site follows
from the placed engines and the rows, so the trunk moves with the floorplan.
Its cells are placed at the free row site nearest each point and fixed there
(status FIRM).

.. list-table::
   :header-rows: 1

   * - Element
     - Cell
     - Site
   * - scan mux ``u_clocking.u_core_mux``
     - AO22x2, SLVT
     - nearest the ``clk_core`` pin
   * - root buffer ``clk_trunk_root``
     - BUFx12f, SLVT
     - middle of the west margin, in the bottom row
   * - repeaters ``clk_trunk_spine_N``
     - BUFx12f, SLVT
     - evenly along the route from the root to the tree centre, at most
       ``trunk_repeater_pitch`` (140 um) apart; the last stands at the centre
   * - tree centre
     - (the last spine repeater)
     - the mean of the four clock pin columns, at the spine's middle height
   * - branch buffers ``clk_trunk_west_1``, ``clk_trunk_east_1``
     - BUFx12f, SLVT
     - midway between columns 0 and 1, and between columns 2 and 3
   * - column buffers ``clk_trunk_columnC_1``
     - BUFx12f, SLVT
     - at each column's clock pin, at the spine's middle height
   * - regional gates ``engine_column[C].u_column.u_gate_south``, ``u_gate_north``
     - ICGx4, SLVT
     - at the engine's clock pin, in the first row inside the spine
   * - top tap ``clk_top_tap``
     - BUFx12f, SLVT
     - at the tree centre, on the net that the branch buffers share
   * - divider buffer ``clk_trunk_divider``
     - BUFx12f, SLVT
     - at the tree centre, on the same net

A site that falls on a memory, a tap cell or another trunk cell moves along
the rows to the nearest free one. A run is cut into equal segments when it
is longer than the pitch. At ``FFT_LENGTH`` 64 the route from the mux to the
tree centre is 318 um long and takes three repeaters, and the tree's runs
(90 um to each branch point, 49 um to each column) need none.

The global router keeps the clock layer range (``min_clock_layer`` M6 to M7)
for every clock net that drives only buffers and gates, which holds the
trunk and the upper levels of the top's tree on M6 and M7. Leaf nets, which
drive registers, use every layer. No clock net gets a non-default rule: over
the memories M1 to M4 are blocked, M6 is the only horizontal layer, and the
via stacks from the M5 straps to the M8 straps take M6 under every M8 strap,
so the rules of twice the width and spacing overflowed the spine's M6 in
global routing. Before routing, the trunk's stage and the arrival check
estimate clock wires on M6 and M7.

The spine's M6 is crowded by the buses that run along it. Routed together
with them, the trunk and the top's upper tree detoured around it: in run T4
the net after the second spine repeater carried 60 fF against 20 fF estimated
at the tree (349 um of wire for a run of about 105 um), and hold at FF fell
to about -200 ps on the top's registers. Running the trunk's horizontal legs
over the south engine row removed the trunk's own detours in a trial but left
the top's register tree spread by more than 100 ps (run T5).

The clock nets are therefore routed first. At the end of the clock tree stage
``flow/clock_route_rxdsp.tcl`` holds every other signal net back, routes the
clock nets alone, globally and in detail, and gives the other nets back
unrouted. Global routing then counts the clock wires as taken and routes
every other net around them, and detailed routing keeps them. In a trial on
run T4's tree every trunk net came out within a few microns of its straight
run (105 um for each spine segment), and the routed lengths of each run are
written to ``reports/clock_route_trunk.txt``.

A scan flop's input on the ``clk_cfg`` divider's net gets a buffer of its own
and delay buffers until it meets hold at both corners, since the divider is
clocked about 400 ps ahead of the top's tree and repair leaves its net
untouched. The top's hold repair runs in the ECO on extracted parasitics, not
at global route.

Top tree, clk_cfg and clk_adc
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other ``clk_core`` sink hangs on the top tap, and the tree builder runs
below it only. The memories' clock pins are held back while the tree is
built, so that the builder does not put them on a separate macro tree. Each
memory then gets a buffer of its own beside its clock pins, fed one level
above the nearest ungated leaf buffer, so that it is clocked a little ahead
of that leaf's registers. The ``clk_cfg`` divider, its inverter and the
``clk_cfg`` mux stand at the tree centre, and the divider is clocked by its
own trunk buffer, ahead of the top's tree. The divider is a clock source, not
a sink, and is left out of the skew. Synthesis merges the divider with the
``cfg_phase`` register, so the ``cfg_phase`` port gets a buffer of its own,
and the divider's net stays untouched by repair. ``clk_adc`` has its own tree
from its mux at the converter FIFO's write side.

After the tree is built, delay buffers balance the two groups at SS. A buffer
after the top tap delays the top's registers and memories; a buffer ahead of
the two branch buffers delays all eight gates alike. Each is kept only if it
narrows the spread over all ``clk_core`` sinks and keeps every one within
600 ps. The ``clk_cfg`` tree is then delayed until the middle of its
registers meets that of the ``clk_core`` registers, within 715 ps.

Arrival check
~~~~~~~~~~~~~

``make clock-arrival-top`` runs ``scripts/check_clock_arrival.tcl`` on the
top's database at SS and at FF, each corner in a session of its own. It
measures the late arrival of the rising edge, with the constraints' derates,
at each gate's clock pin, at each engine's flops (the gate's output plus the
engine's clock tree latency, earliest and latest, from its Liberty view at
that corner), at every register and memory clock pin of the top, and at every
``clk_cfg`` register. It fails when a target below is missed, when it does
not find eight regional gates, or when a figure cannot be read.
``make clock-arrival-selftest`` moves one gate to the die's corner, and then
disconnects one engine from its gate; the check must fail on both.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Sinks
   * - gate spread
     - 30 ps
     - the eight regional gates' clock pins
   * - ``clk_core`` insertion
     - 600 ps
     - every ``clk_core`` sink, the engines' flops included
   * - ``clk_core`` skew
     - 100 ps
     - the same sinks
   * - ``clk_cfg`` insertion
     - 715 ps
     - every ``clk_cfg`` register

The figures measured on each database are in ``runs/clock_trunk.rst``.

Power
-----

There is one supply. The engine grid uses M1 and M2 rails with M3 and M5
straps and supply pins on M5; the top grid uses M8 and M9 over the whole die,
stacked down to the engines' M5 pins and the spine's rails. The static drop
limit of 2.5% per rail is shared as 2.0% at the top and 0.5% inside the
engine. Each SRAM counts 3 mW. Asleep, the trunk up to the gates, the top's
ungated tree, the configuration block, the sleep and dealer control, the
``clk_adc`` tree and leakage remain.
