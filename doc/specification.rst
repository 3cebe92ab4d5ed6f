Albacore-DUC specification
==========================

Albacore-DUC is a sparse-band digital upconverter with adaptive leakage
cancellation. It takes two complex carriers at 250 MS/s, interpolates each by
four, mixes them to their offsets and sends a 1.0 GS/s composite to the
transmit SerDes, one 32-bit I/Q sample per ``tx_clk`` cycle. For each
protected band it builds an anti-signal from intermodulation terms of the
carriers, weights it with coefficients that an RLS engine learns from the
observation receiver, and adds it to the composite so that the transmitter's
own intermodulation in that band is cancelled.

The block is one flat level, ``albacore_duc``, in ASAP7 at 1.0 GHz. The
function, numbers and timing given here are the plan of record. The ports and
registers are given in ``doc/interface.rst``, the clocking and test modes in
``doc/clocking.rst``, the floorplan in ``doc/floorplan.rst`` and the
constraints in ``doc/constraints.rst``.

Software identifies the block by ``VERSION``: version 1 in bits 31:16,
``METAL_REVISION`` in 15:8 and ``NUM_BANDS`` in 7:0. ``METAL_REVISION`` is 0
on the base layers and 1 on metal fix 1, which is made over them with spare
cells (``doc/eco.rst``). With two bands the base reads 0x0001_0002 and the fix
0x0001_0102.

Rates and sizes
---------------

=========================  ==========================================
quantity                   value
=========================  ==========================================
``tx_clk``                 1000 ps, one composite sample per cycle
carrier beat               every 4 tx cycles (250 MS/s)
band sample                every 32 tx cycles, every 24 obs cycles
``obs_clk``                1333.3 ps, one observation sample per cycle
bands                      ``NUM_BANDS`` = 2 (2 to 3 allowed)
basis terms per band       8
RLS update                 each band at least once every 256 x ``NUM_BANDS`` cycles
carrier input to DAC       230 cycles on both paths
=========================  ==========================================

Logic at the carrier rate is shared four ways and logic at the band rate up to
32 ways. There are no divided clocks. Rate changes use clock enables, and slow
register banks sit behind clock gates.

Arithmetic conventions
----------------------

All samples are two's complement. A complex sample is written ``{Q, I}``
with I in the low half. A 16-bit sample is Q1.15, so 32767 is just under 1.0.

Two operators are used throughout:

* ``rs(v, s, W)`` is ``sat_W((v + 2^(s-1)) >>> s)`` for ``s > 0`` and
  ``sat_W(v)`` for ``s = 0``. The shift is arithmetic, so ties round towards
  plus infinity.
* ``sat_W(v)`` clips ``v`` to ``[-2^(W-1), 2^(W-1) - 1]``.

A complex product ``a * b`` is formed exactly (``re = ar*br - ai*bi``,
``im = ar*bi + ai*br``) and only then rounded. ``conj`` negates the
imaginary part. On a 16-bit sample ``-(-32768)`` saturates to 32767, and
``conj(P_ij)`` written to ``P_ji`` saturates ``-(-2^31)`` to ``2^31 - 1``.
The conjugates of ``w`` in the synthesizer and in step 2, of ``yr`` in the
probe, of ``ea`` in step 8 and of ``pi_j`` in step 9 are exact, so an
imaginary part of ``-2^23`` or ``-2^31`` becomes ``2^23`` or ``2^31``. A
real times a complex number rounds each component alone.

Numerically controlled oscillators
----------------------------------

Every NCO has a 32-bit phase accumulator and one table. The top 10 bits of
the phase, ``i``, address a quarter-wave table of 256 entries:

``T[a] = round(32767 * sin(2*pi*(a + 0.5) / 1024))`` for ``a = 0 .. 255``.

With ``q = i[9:8]`` and ``a = i[7:0]``, ``sin(i)`` is ``T[a]``,
``T[255 - a]``, ``-T[a]`` and ``-T[255 - a]`` for ``q`` = 0, 1, 2 and 3.
``cos(i) = sin((i + 256) mod 1024)``. The phasor is ``cos + j sin``. The
half-entry offset makes the folding exact. Phase truncation to 10 bits sets
the worst spur at about -60 dBc, which is below the DAC's own floor for a
16-bit composite carrying two carriers.

The carrier NCOs step once per 1 GS/s sample by the carrier word ``w0`` or
``w1``. Each band has an integer word ``k``. Its tx NCO steps by ``3k`` per
tx cycle and its obs NCO by ``4k`` per obs cycle, so both have the band
frequency ``3k * 1 GHz / 2^32``. ``k`` must keep the band within the
observation bandwidth, ``|3k| * 1 GHz / 2^32 < 375 MHz`` (``|k| < 2^29``).
The basis NCO of a band steps once per carrier beat by the shift word

``S = 4 * (m0 * w0 + m1 * w1 - 3k) mod 2^32``

where ``(m0, m1)`` belongs to the band's product (below).

An NCO restart sets the accumulator to zero on the restart sample and loads
the new frequency word, which applies from the next sample on. Until the first
sync every word is zero, so every phasor is ``32767 + j101`` (the table's
value at index 0, since the table is offset by half an entry) and product 0
is selected.

Carrier input
-------------

``car_tdata`` holds carrier 0 I in bits 15:0, carrier 0 Q in 31:16, carrier
1 I in 47:32 and carrier 1 Q in 63:48. There is no ready. The input is
sampled on every ``tx_clk`` edge.

The first beat with ``car_tvalid`` high after ``CONTROL.enable`` rises sets
the beat phase. From then on one slot in four is a beat slot. A slot with
``car_tvalid`` low is a missing beat, which is replaced by zeros, counted in
``MISSING_COUNT`` and flagged in ``STATUS``. A valid beat outside a beat
slot is an extra beat. It is dropped and flagged. Neither event moves the
phase, so the output stays one beat per four cycles.

While ``CONTROL.enable`` is low the input is ignored and the lock is lost.
Carrier beats are also ignored while ``tx_rst_n`` or its synchronized copy
holds the tx domain in reset. A loss of lock clears no history. After a
relock the half-band filters and terms 4 to 7 continue from the last beat
taken before it.

Sync
----

Frequency words (``CARRIER0_FREQ``, ``CARRIER1_FREQ``, each band's
``BAND_FREQ`` and ``product``) are double-buffered. Writes go to the
registers, and a sync copies them to the working set.

A write of ``CONTROL.sync`` sets a pending sync. It takes effect on the
first locked beat after it, which is beat ``n_s``. A request that arrives in
the cycle in which a beat is taken takes that beat, for example a write of
``enable`` and ``sync`` together that lands in the cycle of the locking
beat. A pending sync that is set before the input locks takes effect on the
locking beat itself. A request that arrives while a sync is being taken
stays pending and gives a second sync. A new lock needs a new sync, because
``STATUS.synced`` is cleared when the lock is lost.

On the sync beat:

* the band frame restarts. Band sample ``j`` covers beats
  ``n_s + 8j`` to ``n_s + 8j + 7``, and the band-sample index starts at 0.
* every tx NCO restarts when the sync beat reaches it, at the sample index
  given below, so that the carrier path and the anti-signal path change phase
  on the same output sample.
* the words that apply from then on are captured. A band whose captured band
  word, product or either carrier word differs from the previous capture has
  both weight banks cleared on its first anti-signal sample of the new frame.
  Its update in progress, if any, is discarded. The first sync after
  ``tx_rst_n`` has no previous capture and clears nothing, so weights written
  before it apply. A cleared bank stays zero until it is written again.
* both CIC stages of every band restart as after a reset: the decimator's
  integrators and combs are zero before the sync beat is added, and the
  interpolator's are zero before the new frame's first input at ``p_0``.
  Without this the interpolator's inputs would no longer be evenly spaced and
  its integrators would keep a residue that grows without end. A frame that
  the sync cuts short gives no decimator output.
* every band's correlation matrix is set to ``delta * I`` before its next
  update, and the loop-correction word of every band is marked stale.
* the tx side sends a restart to the observation side (see below).

A second sync request while the first is still travelling through the
pipeline waits until the last NCO of the first has restarted (230 cycles).

Carrier path
------------

Each carrier ``c`` passes two half-band interpolators, an NCO mixer and the
composite sum.

The first stage doubles the rate to 500 MS/s. For beat ``n`` it gives two
samples::

    v[2n]     = rs(3*x[n] - 25*x[n-1] + 150*x[n-2] + 150*x[n-3] - 25*x[n-4] + 3*x[n-5], 8, 16)
    v[2n + 1] = x[n-2]

The second stage doubles the rate to 1 GS/s::

    z[2m]     = rs(-v[m] + 9*v[m-1] + 9*v[m-2] - v[m-3], 4, 16)
    z[2m + 1] = v[m-1]

I and Q are filtered alike. Samples before the first beat after reset are zero.
The two stages are the maximally flat 11-tap and 7-tap half-band filters. Their
combined delay is 13 samples at 1 GS/s.

The mixer gives ``cm[q] = rs(z[q] * phasor(theta_c[q]), 15, 16)``. The
carrier NCO restarts at ``q = 4*n_s + 13``, the centre of the sync beat's
response.

Composite sum and DAC output
----------------------------

The composite sample with index ``p`` is::

    out[p] = sat_16(cm_0[p - 201] + cm_1[p - 201] + sum over enabled bands of a_b[p])

for I and Q separately. ``dac_data`` carries ``{out_Q, out_I}``. The sample
``out[p]`` leaves the DAC register on the edge ``E_0 + 16 + p``, where
``E_0`` is the ``tx_clk`` edge that sampled beat 0 at the port. Because
locked beats are four cycles apart, beat ``n`` is sampled on
``E_n = E_0 + 4n``. Before beat 0 the DAC register holds zero. Out of
reset it is zero until the first sample that a beat reaches.

Carrier latency is measured from the edge that samples a beat to the edge that
outputs the centre of its response. It is ``201 + 13 + 16 = 230`` cycles on
the carrier path and ``56 + 96 + 62 + 16 = 230`` cycles on the anti-signal
path, against the cap of 512. The carrier delay buffer makes up the carrier
path's difference (see Latency below).

Basis generator
---------------

Each band computes, for every beat ``n``, from ``x0`` (carrier 0) and
``x1`` (carrier 1)::

    g0 = rs(x0i*x0i + x0q*x0q, 15, 16)         magnitude squared of carrier 0
    g1 = rs(x1i*x1i + x1q*x1q, 15, 16)
    g01 = rs(g0 * g1, 15, 16)

and the base product selected by ``BAND_CONTROL.product``:

=======  ============  ========  ==================================================
product  frequency     (m0, m1)  base product ``b``
=======  ============  ========  ==================================================
0        2 f0 - f1     (2, -1)   ``t = rs(x0*x0); b = rs(t * conj(x1))``
1        2 f1 - f0     (-1, 2)   ``t = rs(x1*x1); b = rs(t * conj(x0))``
2        3 f0 - 2 f1   (3, -2)   ``t = rs(rs(x0*x0) * x0); s = rs(conj(x1)*conj(x1)); b = rs(t * s)``
3        3 f1 - 2 f0   (-2, 3)   ``t = rs(rs(x1*x1) * x1); s = rs(conj(x0)*conj(x0)); b = rs(t * s)``
=======  ============  ========  ==================================================

Every ``rs`` in this table is ``rs(., 15, 16)``. The product is shifted to
the band by the basis NCO, ``h[n] = rs(b * phasor(phi[n]), 15, 16)``,
whose phase restarts at ``n = n_s``. The terms are::

    u0[n] = h[n]
    u1[n] = rs(h[n] * g0[n], 15, 16)
    u2[n] = rs(h[n] * g1[n], 15, 16)
    u3[n] = rs(h[n] * g01[n], 15, 16)
    u4..u7[n] = u0..u3[n-1]

so terms 4 to 7 are the memory-depth-1 copies. Each term is then scaled by its
own left shift from ``BAND_TERM_SHIFT`` (4 bits per term, term 0 in bits
3:0): ``us_t = sat_16(u_t << shift_t)``, so that small terms reach a
magnitude comparable to the base product. Values before reset are zero.

Decimation by 8 is a fourth-order CIC decimator per term and component (16
channels per band) with 28-bit wrapping registers::

    I1[n] = I1[n-1] + us[n];  I2[n] = I2[n-1] + I1[n];  I3[n] = I3[n-1] + I2[n];  I4[n] = I4[n-1] + I3[n]

At each output beat ``n = n_s + 8j + 7`` the combs run::

    C1 = I4[n] - D1;  C2 = C1 - D2;  C3 = C2 - D3;  C4 = C3 - D4
    D1 = I4[n];  D2 = C1;  D3 = C2;  D4 = C3
    U[j] = rs(C4, 12, 16)

with each value taken as 28-bit signed. The integrators start from zero on the first beat after reset or on the sync
beat, and the comb registers ``D1`` to ``D4`` start from zero at the same
time (see Sync). The gain is exactly ``8^4 = 2^12`` and the delay 14 beats
(56 cycles). The first four outputs after a sync are settling values. Terms
4 to 7 take terms 0 to 3 of the previous beat across a sync as well.

``U[j]`` is written to the band's basis history at address ``j mod 256``:
history A holds terms 0 to 3 and history B terms 4 to 7, each term as 32 bits
``{Q, I}`` with the lowest term in bits 31:0. The vector also goes straight to
the cancellation synthesizer.

Cancellation synthesizer
------------------------

Each band holds two banks of eight complex weights, 24 bits per component in
Q4.20. One bank is active. For each basis vector ``U[j]``::

    y[j]  = sum over t of conj(w_t) * U_t[j]          exact, 44 bits
    ya[j] = rs(-y[j], 20, 16)                          anti-signal sample
    yr[j] = rs(y[j], 12, 24)                           applied value, 2^23 = 1.0

``ya[j]`` enters a fourth-order CIC interpolator by 32 with 32-bit wrapping
registers. Its combs run once per band sample on ``ya[j]`` as above, and the
comb output ``C4[j]`` is the integrator input at composite index
``p_j = 4*(n_s + 8j + 7) + 96``. At every other index the input is zero.
The four integrators run on every composite index, and
``iout[p] = rs(I4[p], 15, 16)``. The gain is ``32^3 = 2^15`` and the delay 62
samples. The mixer gives ``a[p] = rs(iout[p] * phasor(psi[p]), 15, 16)``
with the band NCO restarting at ``p = 4*n_s + 214``. While the band is
disabled ``a[p]`` is zero and the interpolator still runs.

The RLS or the host writes the idle bank and then requests a swap. The swap
takes effect on the next basis vector, so the eight weights of one sample
always come from one bank. A swap requested before the first sync after
``tx_rst_n`` takes effect at once.

For the RLS, ``yr[j]`` of every index with ``j mod 8 = 0`` is kept in a ring
of 16 entries per band, together with its index. The ring is cleared when
the new frame's first vector is written to it, so an entry of an earlier
frame never matches. ``yr[j]`` is written after ``U[j]`` enters the basis
history, so a pair that finds its ring entry also finds ``U[j]`` of the same
frame.

Observation front end
---------------------

The observation input is sampled on every ``obs_clk`` edge and extended to
Q1.15 by two zero bits (``xo = {obs_data, 2'b00}``). Each band mixes it down
with its obs NCO, ``o[t] = rs(xo[t] * conj(phasor(chi[t])), 15, 16)``, and
decimates by 24 with a fourth-order CIC of 35-bit wrapping registers and
combs as above. Its integrators and combs start from zero on obs sample 0 of
each restart. The output is ``e[i] = rs(C4, 11, 24)``. The gain from a
full-scale input is ``24^4 / 2^11 = 162`` in 16-bit units, which is 0.633 of
the 24-bit full scale, so a full-scale tone cannot overflow.

The obs frame and index follow the tx frame. On a sync, and on a realignment,
the tx side toggles a restart line at a tx band-sample boundary and holds the
band-sample index of that boundary and the band words beside it. The obs side
synchronizes the toggle. Four obs cycles after the synchronized
toggle changes, the obs frame restarts. That obs sample is the first of frame
``i``, where ``i`` is the held index. The obs NCOs restart with ``4k``, and
the decimator outputs on the last sample of each 24-sample frame. The obs
side then acknowledges with a toggle of its own. A reset of ``obs_rst_n``
alone makes the obs side request a realignment when it leaves reset. The tx
side answers at its next band-sample boundary, without a tx sync, so the tx
output does not change.

Each output ``e[i]`` is written to the band's error buffer at address
``i mod 128`` as ``{i[15:0], e_q, e_i}`` (index in bits 63:48). A Gray-coded
8-bit count of written entries crosses to the tx side.

The restart time on the obs side varies by one obs cycle with the
synchronizer, so the loop phase can differ from one restart to the next by up
to ``2*pi*f_b*1.33 ns``. The loop-correction word takes that out.

RLS engine
----------

One engine serves the bands round robin with one pipelined complex
multiply-accumulate unit. Its accumulator is a 40-bit saturating sum per
component. The sum is the one loop in the design that cannot be pipelined.

Pair selection
~~~~~~~~~~~~~~

An update of band ``b`` uses one pair: the basis vector ``u = U[j]`` and the
error ``e = e[k]`` with ``k = j + D``, where ``D`` is ``BAND_LOOP_DELAY``
(0 to 96 band samples). Only indices with ``j mod 8 = 0`` are used. Of those
whose error has arrived, the newest such ``j`` above every ``j`` used since
the last sync is taken. The band keeps the ``j`` of its last used pair, not
its error index, so a change of ``D`` never brings a used ``j`` back.
Indices are compared modulo 2^16, and the used ``j`` is forgotten once the
candidate is 2^14 band samples beyond it. The error entry must hold index
``k`` in its tag and must have been written after the obs side acknowledged
the latest restart, and the ring entry must hold ``yr[j]`` of this frame. A
pair that fails these checks is tried again once another error entry has
arrived. With ``D = 0`` the first update of a frame waits until
``yr[j]`` of that frame is written.

The band is held, with no update, while any of these is true:

* ``BAND_CONTROL.rls_enable`` is low, or the tx frame has not started.
* The loop-correction word has not been written since the last sync or
  realignment.
* Fewer than ``D + 8`` error entries have been written since the obs side
  acknowledged the latest restart. The 8 covers the settling of both
  decimators.
* ``j`` is below 8 in the current frame (basis settling).
* No new pair is ready. The newest ``j`` is not above the last used one, or
  its error or ring entry does not hold the pair's values yet.

``BAND_STATUS`` shows the hold and its reason.

Update
~~~~~~

With ``c`` the loop-correction word (Q4.12 per component), ``w`` the
active weights, ``P`` the band's correlation matrix (Q16.16), ``yr[j]`` from
the ring, and ``lambda`` from the table below:

1. ``ec = rs(c * e, 12, 24)``, the corrected error in anti-signal units.
2. ``yn = rs(sum over t of conj(w_t) * u_t, 12, 24)``, the value that the
   current weights would apply. The sum is exact, as for ``y``, so ``yn``
   equals ``yr`` while the weights have not changed.
3. ``ea = sat_24(ec + yr[j] - yn)``, the error that the current weights would
   leave. Errors measured with older weights are brought up to date this way,
   so the update does not overshoot when the loop delay is longer than the
   update interval.
4. ``pi_i = rs(acc, 7, 32)`` with ``acc = sum over t of (P_it * u_t) >>> 8``
   in the 40-bit saturating accumulator, adding in ascending ``t``. Each
   component of the exact product is floor-shifted by 8 before it is added.
5. ``alpha = lambda + rs(acc, 7, 32)`` with ``acc = sum over i of
   (ui_i*pi_i.re + uq_i*pi_i.im) >>> 8``, where the two real products of a
   term are summed before the shift. If ``alpha <= 0`` the update is skipped
   and ``BAND_UPDATE_COUNT`` does not advance.
6. ``r = min(floor(2^46 / alpha), 2^31 - 1)`` by a serial division.
7. ``k_i = rs(pi_i * r, 30, 32)`` (real times complex).
8. ``w_i = sat_24(w_i + rs(k_i * conj(ea), 19, 25))``, written to the idle
   bank, then a swap is requested.
9. For ``i <= j``: ``q = P_ij - rs(k_i * conj(pi_j), 16, 33)``, then
   ``q = q + (q >>> m)`` unless the largest diagonal real part of ``P`` at the
   start of the update is above ``BAND_P_BOUND``, and ``P_ij = sat_32(q)``.
   The diagonal's imaginary part is written as zero. ``P_ji`` is written as
   ``conj(P_ij)``.

The division is skipped only when the largest diagonal is strictly above the
bound. ``m`` is ``BAND_LAMBDA`` (4 to 12). The forgetting factor is defined
by ``1/lambda = 1 + 2^-m`` exactly, so step 9 divides by lambda with one
shift and add, and ``lambda = round(2^16 / (1 + 2^-m))`` in Q16.16 for
step 5.

=====  ==========  =======================
m      lambda      ``1/lambda``
=====  ==========  =======================
4      61681       1.0625
6      64528       1.015625
8      65281       1.00390625
10     65472       1.0009765625
12     65520       1.000244140625
=====  ==========  =======================

The other values follow the same formula.

Before its first update after ``tx_rst_n``, after its ``rls_enable`` rises
and after a sync, a band's ``P`` is written with ``BAND_DELTA`` on the
diagonal and zero elsewhere. The update, including the 64 writes of ``P``,
takes at most 256 cycles, so each band is updated at least once every
256 x ``NUM_BANDS`` cycles once its pairs are available.

``BAND_ERROR_POWER`` holds ``rs(ea_i^2 + ea_q^2, 16, 32)`` of the latest
update and ``BAND_UPDATE_COUNT`` counts updates.

Loop correction
~~~~~~~~~~~~~~~

The loop from the DAC through the transmitter, the observation receiver and
the obs NCO has an unknown complex gain ``G``. The correction word ``c``
should be ``1/G`` in anti-signal units. It is measured with the loop probe:
while ``BAND_CONTROL.probe_enable`` is high the engine, instead of updating,
accumulates over the next 64 pairs ``CORR = sum of e * conj(yr)`` and
``POWER = sum of |yr|^2`` (``BAND_PROBE_CORR_I``, ``_Q`` and
``BAND_PROBE_POWER``, each ``>>> 16``, then saturated to 32 bits). The
pairs are taken by the pair rule when the band's turn comes, so pairs are
skipped while other bands hold the engine.

The procedure after every sync or realignment:

1. Stop the band's updates and write a test weight ``+w_t`` to term 0 and zero
   to the others, then commit. ``w_t`` gives an anti-signal comparable with
   the leakage and keeps every probe register below saturation (``|yr|``
   below 2^20). Run the probe and read ``CORR1`` and ``POWER1``.
2. Write ``-w_t`` to term 0, commit, and probe again for ``CORR2`` and
   ``POWER2``.
3. The leakage's own correlation cancels in the sum, so
   ``G = -(CORR1 + CORR2) / (POWER1 + POWER2)``. Write ``c = 1/G`` (scaled to
   Q4.12 and to the 24-bit error units) to ``BAND_LOOP_CORR_I`` and ``_Q``.
   The write of the Q part marks the word valid.
4. Restore the weights and enable updates.

Latency
-------

Both paths are measured from the port edge of a beat to the DAC edge of the
centre of its response.

=======================================  ======  =======
stage                                    cycles  path
=======================================  ======  =======
decimator delay (14 beats)               56      anti
frame end to interpolator input          96      anti
interpolator delay                       62      anti
composite index to DAC register          16      both
carrier alignment (buffer and stages)    201     carrier
half-band delay                          13      carrier
total                                    230     both
=======================================  ======  =======

The carrier alignment of 201 cycles holds the port register, the input checks,
the delay buffer (whole beats), zero to three register stages and the
half-band and mixer pipeline. The reference model computes both totals from
the formulas above, and the testbench compares the DAC output with the model
sample for sample.

Memories
--------

Every memory is a kit macro behind a wrapper of its own.

=====================  ======================  ====  ===========================  ============
memory                 macro                   per   ports and clocks             access rate
=====================  ======================  ====  ===========================  ============
basis history A and B  fakeram_256x128         band  one read-write port, tx      written once per band sample, read for RLS updates
error buffer           fakeregfile_128x64      band  write obs, read tx           written once per band sample, read for RLS updates
correlation matrix P   fakeregfile_64x64       band  write tx, read tx            read and written during each update
carrier delay          fakeregfile_128x64      one   write tx, read tx            one write and one read per carrier beat
=====================  ======================  ====  ===========================  ============

Each wrapper passes a port's clock to the macro through a clock gate that the
port's enable opens, so a macro sees a clock edge only in a cycle that reads
or writes it. The reason is the macro models' power. The kit's Liberty puts
the macro's energy on its clock pins, for each rising and each falling edge
with no condition on the enables, so an ungated macro is charged as if it
were accessed every cycle. In the sign-off power report of the frozen layout
(``signoff_frozen``, commit ``4482ddb``) the nine macros took 48.5 of
98.1 mW. The gate leaves the function as it was, since a macro with its
enable low neither writes nor changes its read data.
The enable already met the macro's own setup, and it now meets the gate's.

Resets
------

=============  ==============================  ===================================================================
reset          minimum length                  effect of this reset alone
=============  ==============================  ===================================================================
``tx_rst_n``   32 ``tx_clk`` cycles            Clears the tx domain: lock, sync, frame, filters, NCOs, both weight
                                               banks and the bank select, RLS state. ``P`` is rewritten before the
                                               next update. Carrier beats are ignored. APB accesses to tx registers
                                               end with ``apb_slverr``. The block restarts with a sync.
``obs_rst_n``  24 ``obs_clk`` cycles           Clears the obs domain. RLS updates stop and the weights are held.
                                               On release the obs side asks for realignment and resumes. The tx
                                               output does not change. APB accesses to obs registers end with
                                               ``apb_slverr``.
``presetn``    4 ``pclk`` cycles               Clears the APB side and its handshake state. Configuration in the
                                               tx and obs domains is kept. An access cut off by the reset either
                                               completes in the far domain with its own data or does not happen.
=============  ==============================  ===================================================================

Each reset asserts asynchronously and releases through a two-stage
synchronizer in its own domain. The tx and obs minimums are 32 ns, three
``pclk`` periods, so that the APB side's two-stage synchronizer always sees
the far domain in reset and ends a cut-off access with ``apb_slverr``. The
``presetn`` minimum covers its own synchronizer and the handshake state. In
scan mode the synchronizers are bypassed.

Open numerical points
---------------------

The closed-loop convergence, the term shifts and the loop-correction scaling
are shown by the reference model and by the testbench's workload run. Both
state their figures.

RTL freeze
----------

The RTL is frozen. A change to it from here on needs a reason from a report, a
review or a failing test, and its commit names that reason. The last change
before the freeze gave each pi and k entry of the RLS sequencer a register of
its own, because the sign-off RTL reader could not map arrays whose entries
were written on different gated clocks. The first change after the freeze
gated each macro port's clock with its enable (see Memories above), because
of the sign-off power report.

The outline was fixed at the freeze from the measured cell and macro area.
A starting utilization of 53% over the core's L gives an L in a bounding box
of 263.52 x 263.52 um, a die area of 69,443 um2 as a bounding box (52,082 um2
of L). The derivation is in ``doc/floorplan.rst`` (Frozen outline).
