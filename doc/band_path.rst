Band path
=========

Each protected band has three units. The basis generator turns every carrier
beat into eight intermodulation terms and decimates them to one basis vector
per band sample. The cancellation synthesizer weights that vector,
interpolates the result back to the composite rate and mixes it up to the
band. The observation front end mixes the observed signal down, decimates it
to the same band-sample rate and writes indexed errors for the RLS engine.
The first two run on the tx clock and the front end on the obs clock, with
the read port of its error buffer on the tx clock.

All tx times below count from ``E_n``, the edge on which the carrier input
samples beat ``n`` at the port. A value "at stage k" of beat ``n`` is held in
a register loaded on edge ``E_n + k`` and is seen in cycle ``k``, the cycle
after that edge. The carrier input delivers each beat at stage 2.

Basis generator
---------------

Beats arrive every four cycles, so each of the three multipliers does one
operation in each of four slots. The complex multiplier forms ``a * b``, the
squarer pair ``s1^2 + s2^2`` or ``s1^2 - s2^2``, and the scaler the two
components of a complex factor times a real one, each rounded alone. An
operation whose operands are loaded at stage ``k`` has its exact sum in
cycle ``k + 1`` and its rounded result in cycle ``k + 2``, and a hold register
keeps it for the four cycles until the next beat overwrites it. The schedule
is the same for all products. The primary carrier ``p`` is ``x0`` for products
0 and 2 and ``x1`` for products 1 and 3, and ``q`` is the other one, with
``c = conj(q)``.

=====  =====  =====================  ===================  ===================
stage  slot   complex multiplier     squarer pair         scaler
=====  =====  =====================  ===================  ===================
7      3      ``p * p``
8      0                             ``|x0|^2``
9      1                             ``|x1|^2``
11     3                             ``Re(c * c)``
12     0      ``t * p``
14     2                             ``g0 * g1``          ``Im(c * c)``
17     1      base product ``b``
22     2      ``b * phasor``
27     3                                                  ``h * g0``
28     0                                                  ``h * g1``
29     1                                                  ``h * g01``
=====  =====  =====================  ===================  ===================

The magnitudes are ``xi^2 + xq^2`` on the squarer pair. The real part of
``c * c`` is ``ci^2 - cq^2`` there too, and the scaler forms its imaginary part
as ``ci`` times ``2 cq``. The squarer pair forms ``g0 * g1`` as
``((g0 + g1)^2 - (g0 - g1)^2) / 4``, which is exact. Every result is therefore
the one that the specification's complex products give. For products 0 and 1
the operations on ``c * c`` and the slot at stage 12 are computed and not used,
and the base product takes ``x * x`` and ``conj(q)`` from hold registers. For
products 2 and 3 it takes the imaginary part of ``c * c`` straight from the
scaler in cycle 16.

The product is read from ``band_config`` in cycle 6 of each beat and travels
with the beat. The configuration block loads the captured words on the edge
after ``frame_start``, so they are seen from cycle 3 of the sync beat, and the
old words are seen until then. Any capture seen by cycle 6 of the sync beat
gives the same result, and the bench runs both cycle 3 and cycle 6. The shift
word ``S`` is formed from registered copies of the words in three stages.
The basis NCO advances in cycle 18 of every beat and restarts in cycle 18 of
the sync beat. It has a single quarter-wave table, which gives the cosine in
cycle 19 and the sine in cycle 20, so the phasor of beat ``n`` reaches the
operands of the band shift at stage 22.

The terms ``u0`` to ``u3`` of a beat enter the term stream in cycles 29 to 32,
one per cycle. A four-entry delay on this stream gives ``u4`` to ``u7``, the
same terms of the previous beat, with zero before the first beat. Each cycle
then carries four real channels: I and Q of term ``t`` and of term ``t + 4``.

======  ==================================================================
cycle   step
======  ==================================================================
29+t    ``u_t`` and ``u_(t+4)``
30+t    term shifts and saturation
31+t    integrators 1 to 4, one per cycle, up to 34+t
35+t    combs 1 to 4 on the frame's last beat, up to 38+t
39+t    rounding into the vector register
43      ``basis_valid`` and ``basis_index``, vector complete since cycle 42
======  ==================================================================

The sixteen channels share four adders per CIC stage. Each lane keeps the
four terms' states in a ring of four registers that turns once per term, so
the head always belongs to the term being added. The integrator rings turn
on every beat, and the comb rings turn only on the last beat of a band
sample, ``n_j = n_s + 8j + 7``. Each ring level turns through its own clock
gate and has no reset.

The sync beat carries a flag down the pipeline, so
each integrator adds it to zero instead of its old state. A second flag marks
the last beat of the frame's first band sample, on which the combs subtract
zero. Together they restart the decimator as a reset would, while ``u4`` to
``u7`` still take the previous beat's terms. The first beat after reset
restarts the integrators in the same way and takes zero for ``u4`` to ``u7``,
and the first output after reset runs the combs against zero, so the rings
need no reset. A beat that comes less than four cycles after the previous
accepted one is dropped, because it would misalign the rings and the
multiplier slots. Locked beats are always four cycles apart.

Each term is rounded into its own place of the vector register. The vector
is complete in cycle 42 and held until edge ``E_(n_j) + 71``, where the first
term of the next vector can be loaded, since band samples are at least eight
beats apart, even across a sync. It is written to ``u_history_a`` (terms 0 to
3) and ``u_history_b`` (terms 4 to 7) at address ``j mod 256`` on the edge
after ``basis_valid``. A read request is registered and reads both macros in
the next cycle unless the write takes the port, in which case it waits one
cycle. ``history_valid`` is high with the registered data 3 cycles after the
request, or 4 when it meets a write.

Cancellation synthesizer
------------------------

The synthesizer counts cycles from the one in which ``basis_valid`` is high,
which is cycle 43 of beat ``n_j``.

=====  ==================================================================
cycle  step
=====  ==================================================================
0      vector index captured
15     vector start: a pending swap or a clear takes effect
16-23  terms 0 to 7 and the active bank's weights selected, one per cycle
18-25  the products of each term accumulated
26     sum of the eight terms complete
30     ``ya`` and ``yr``
31     ring entry readable
31-34  interpolator combs
59     comb output is the integrator input
=====  ==================================================================

The terms are read from the generator's vector register in cycles 16 to 23,
before the first term of the next vector can be loaded at cycle 28. The comb
output waits 25 cycles, which is less than the shortest spacing of 32 cycles
between vectors, so one register holds it. The first vector of a frame, the
first with index 0 after ``frame_start``, runs the combs against zero, and
each integrator adds its input to zero at ``p_0``, one level per cycle as the
value moves down the pipeline. The comb registers have no reset, and the
first vector after reset runs the combs against zero as well.

The insertion cycle follows from the output timing. ``anti_signal`` holds
``a[p]`` after edge ``E_0 + 13 + p``. The mixer sums its exact products in one
cycle, and the rounded and saturated result is the output register, so the
sum for ``p`` is loaded on edge ``E_0 + 12 + p``, the interpolator output on
``E_0 + 11 + p``, ``I4`` on ``E_0 + 10 + p`` and ``I1`` on ``E_0 + 7 + p``. For
``p_j = 4 n_j + 96`` the comb output must be the integrator input in cycle
``E_(n_j) + 102``, which is cycle 59 after ``basis_valid``.

The band NCO advances on every cycle. The phasor for index ``p`` must reach
the mixer in cycle ``E_0 + 11 + p``, so its advance is in cycle
``E_0 + 9 + p``. For the restart index ``4 n_s + 214`` that is cycle
``E_(n_s) + 223``, and the restart is ``frame_start`` delayed by 221 cycles.
The word ``3k`` is formed from a registered copy of ``band_freq``.

Each term of the weighting takes three real products. With ``w = a + jb``
and ``U = c + jd``, the products ``k1 = c (a - b)``, ``k2 = a (d - c)`` and
``k3 = b (c + d)`` give ``Re(conj(w) U) = k1 + k3`` and
``Im(conj(w) U) = k1 + k2``. The differences and sums are formed before the
operand registers, the products are registered in the next cycle, and both
parts are accumulated in the cycle after. The sum is kept exactly in 44 bits,
as the specification gives it. Fewer bits cannot hold the corner in which
every weight is ``-2^23`` and every basis component ``-2^15``, whose real part
is ``2^42``. The sum stays until the next vector's first product, so ``ya``
and ``yr`` are rounded from it directly. The interpolator combs keep 20-bit registers, which hold
every comb value of a 16-bit input and so equal 32-bit wrapping ones.

Weight banks
~~~~~~~~~~~~

Writes from the RLS engine and from the register interface go to the idle
bank, and each entry loads through its own clock gate. A commit from either
side sets a pending swap in the next cycle. The swap takes effect at the next
vector start, or in the cycle after the commit while no frame has started
since reset, and ``weight_swapped`` is high in the following cycle. All eight
weights of a vector are read after the vector start, so a vector does not
mix banks. The three read ports share one selection of the active bank and
each picks its term from it.

A write in the cycle of the swap lands in the bank that becomes active. A
write from each side in the same cycle keeps the RLS write, which cannot
happen while the interface refuses writes under ``rls_enable``.

Every ``frame_start`` after the first one since reset arms a clear. At the
vector start of the frame's first vector, both banks are cleared if
``band_config.words_changed`` is high, so ``ya[0]`` of the new frame is
already zero. The first sync after reset has no earlier capture, so weights
loaded before it stand whatever ``words_changed`` says. A pending swap still
takes effect at a clear. ``tx_rst_n`` clears both banks and the bank
select.

Ring
~~~~

Every ``yr[j]`` with ``j mod 8 = 0`` is written to entry ``(j >> 3) mod 16``
with ``j[15:7]`` as its tag, which with the entry number gives the whole index.
Each entry sits behind its own clock gate, since it is written once in 256
cycles. ``ring_hit`` and ``ring_data`` are registered one cycle after
``ring_index``. ``ring_data`` is zero for an entry that was never written
since reset.

Observation front end
---------------------

The front end counts obs cycles from the one in which a sample is in the port
register. ``restart`` marks sample 0 of frame ``restart_index``.

=======  ================================================================
cycle    step
=======  ================================================================
t        sample and restart, NCO advance
t+1      frame position and index of the sample, ``obs_index``
t+3      sample and conjugated phasor at the mixer
t+4      exact products summed
t+5      mixed sample rounded and saturated
t+6      mixed sample at the decimator
t+10     ``I4``
t+10     comb start on the last sample of a frame, ``C4`` in t+14
t+15     error and its index registered
t+16     error buffer written on this edge
t+17     Gray count moves on this edge
=======  ================================================================

Entry ``e[i]`` is written at address ``i mod 128``. The Gray count moves one
obs cycle after the write, so the entry is in the macro before the tx side
can see the new count. A read enabled in tx cycle ``c`` has its data in the
register next to the macro in cycle ``c + 2``.

The frames run only after the first restart since reset, and ``obs_index``
shows the frame in progress, zero until then. The restart flag follows the
sample to the decimator, where each integrator adds sample 0 to zero and the
first output after the restart runs the combs against zero. The comb
registers have no reset, and the first output after reset runs the combs
against zero too.

Assumptions at the ports
------------------------

* Locked beats are at least four cycles apart, and ``frame_start`` pulses are
  at least 221 cycles apart, which the 230-cycle rule for a second sync
  gives.
* Beats that are in the pipeline together are a multiple of four cycles
  apart, as locked beats are. A relock at another beat phase less than about
  30 cycles after the last beat mixes the multiplier slots of the beats in
  flight.
* Resets last at least their specified minimum, 32 tx cycles and 24 obs
  cycles, which flushes every pipeline register that has no reset.
* The captured words, ``product`` and ``words_changed`` are seen by cycle 6
  of the sync beat.

Verification
------------

The benches in ``tests/unit/band_path`` drive the units from vectors that
``band_vectors.py`` computes from the formulas of the specification and the
timing above. The tx bench chains the basis generator into the cancellation
synthesizer and compares every output on every cycle from the end of reset:
``anti_signal``, the basis vector with its index and cycle, ``weight_swapped``,
both weight read ports, the ring and the history reads. The obs bench
compares ``obs_index`` and the Gray count on every obs cycle and reads every
written entry back through the tx port. Each run compares four-state values,
so an unknown output fails.

================  =============================================================
vectors           content
================  =============================================================
impulse           product 0, one nonzero beat, fixed weights, so the decimator
                  and interpolator impulse responses appear in the output
products          six syncs with products 0, 1, 1, 2, 3 and 0, random carriers,
                  term shifts, APB and RLS writes and commits at random cycles,
                  the band disabled for a while, and one sync with unchanged
                  words
extremes          products 2, 3 and 1 with most samples at full scale, shifts
                  of 15 and 0, weights at full scale
late_capture      as products, with the captured words seen only in cycle 6
first_beat_sync   products 3 and 1, with the first sync on the first beat after
                  reset, so that ``u4`` to ``u7`` of the sync beat are zero
obs               six restarts, one mid-frame and one wrapping the 16-bit
                  index, random samples with full-scale ones
================  =============================================================

``make -f tools/unit_band.mk unit_band`` runs them, and ``unit_band_negative``
shows each bench failing on a changed expected value. Changes to the RTL were
also seen to fail: the insertion delay, the vector start, the band NCO
restart, the saturation of ``conj``, the stage of the product select, the ring
tag, the ring entry select, the term shift select, the clear condition, each
of the CIC restarts at a sync, the zero for ``u4`` to ``u7`` after reset, the
difference and quarter modes of the squarer pair, the factor ``2 cq`` of the
scaler, the cosine offset and restart of the basis NCO, a sign of the
weighting, the accumulator restart, a sign of the mixer, the place of a term
in the vector, the bank select of the read ports, the obs NCO word, the obs
conjugate, the obs sample alignment, the obs frame length, the obs comb
restart and the Gray count. Not covered are a relock at another beat phase,
a reset in traffic, the comb restarts after reset, which only a vector
without a sync since reset would show, the 44-bit corner of the sum and an
exact tie in the obs rounding.

Synthesis
---------

Each unit was synthesized alone at the slow corner, with the SDCs in the
bench folder (``make unit_band_synth`` on commit ``4abbcaf``). Their setup
uncertainty is 30 ps above the chip's, so a unit that meets them keeps 30 ps
to spare at the chip's uncertainty.

=================  ======  =========  ==========  ================================================
unit               cells   registers  area (um2)  latest stage
=================  ======  =========  ==========  ================================================
basis_generator    18,588  6,183      5,903       operand register to the sum of the complex
                                                  multiplier, 911 of 914 ps
cancel_synth       14,384  3,068      2,203       interpolator output to the sum of the mixer,
                                                  914 of 914 ps
obs_frontend       6,623   1,178      1,209       decimator integrator to the next level,
                                                  1,323 of 1,343 ps
=================  ======  =========  ==========  ================================================

The stages are timed with an estimate of the layout and meet the clock in all
three units. Synthesis trades spare time for area, so every unit ends within
a few picoseconds of its period with the added uncertainty. Before
buffering, with ideal clocks, the same runs found the worst stages late by
77 ps and 222 ps (the reset fan-out to the NCO accumulators of the two tx
units) and by 46 ps (the obs mixer's sum).

The library's flip-flops have only an inverted output, and synthesis keeps
the stored polarity of every register. A register that copies another one,
or that a port reads, therefore holds the complement wherever that saves an
inverter, and a register that loads only now and then does so through a
clock gate rather than a hold multiplexer. Each multiplier forms its exact
sum in one cycle. Two thirds of the basis generator's registers are the CIC
state that the specification fixes: sixteen channels with eight 28-bit
registers each, 3,584 bits.
