RLS engine
==========

One engine learns the cancellation weights of every band. It takes one pair
of basis vector and error at a time, runs the nine steps of the update in the
Albacore-DUC specification (section "RLS engine") on one pipelined complex
multiply-accumulate unit, writes the new weights to the band's idle bank and
the new correlation matrix ``P`` to the band's register file, and then moves
on to the next band that has a pair. The arithmetic matches the
specification bit for bit.

========================  ===================================================
module                    function
========================  ===================================================
``rls_engine``            the unit, the frame inputs' registers and the ``P``
                          macros ``gen_p[B].u_p_matrix`` with the register
                          beside each
``rls_band_control``      one per band: pair choice, holds, error count,
                          ``P`` and weight bank state, probe sums and status
``rls_sequencer``         band choice, job sequence, operand choice, tags,
                          result registers and write-back
``rls_mac``               the complex multiply-accumulate and its rounding
``rls_divider``           the serial reciprocal of step 6
========================  ===================================================

Pair selection
--------------

Each band computes its candidate from the running band-sample index ``s``.
The basis index ``j`` is the newest multiple of 8 with ``j + D <= s - 2``,
and the error index is ``k = j + D``. The two samples of distance mean that
the basis history, the ring and the error buffer have all been written for a
whole band sample before the engine reads them. The engine reads the error
entry at ``k mod 128``, the ring entry of ``j`` and the basis history at
``j mod 256``. The pair is used only if the entry's tag equals ``k`` and the
ring reports a hit. A pair that fails this check is tried again after the
next error entry arrives. A pair that passes is marked used, whether or not
the update then completes.

The Gray count of each error buffer passes a ``sync_cell`` and is converted
to binary. A step of one counts as one new entry, and only after the latest
``obs_acknowledged``. Any other change of the count means that the obs side
was reset. The entries counted so far are then dropped, and counting starts
again at the acknowledge of the realignment. A sync also drops them and
waits for the next acknowledge.

Holds
-----

``BAND_STATUS`` shows the first reason in this order.

======  ==========================================================
reason  the band is held while
======  ==========================================================
1       ``rls_enable`` is low, or no sync has started a frame
2       the loop-correction word is not valid
3       fewer than ``D + 8`` entries have arrived since the
        acknowledge, or an acknowledge is due after a sync or
        after the obs side's reset
4       the candidate ``j`` is below 8 in the current frame
5       the candidate has been used, or its entry failed the tag
        check and no entry has arrived since
0       not held
======  ==========================================================

Two short waits are not shown as holds. A band whose ``P`` has to be written
anew gets that job first, and a band waits for ``weight_swapped`` after its
commit before its next update, so that it never writes a bank that is about
to become active.

While ``probe_enable`` is high the band takes pairs for the probe instead of
updates, under holds 1 (frame only), 3, 4 and 5. ``rls_enable`` and the
loop-correction word do not hold the probe, because the probe runs before the
word exists and while the host owns the weights. The probe stops after 64
pairs. Its sums are cleared when ``probe_enable`` rises.

Arithmetic
----------

Every product of the update fits one complex multiply of two 32-bit signed
operands. ``k`` times ``conj(pi)`` (step 9) and ``pi`` times ``r`` (step 7)
need all 32 bits on both sides, so the operands are 32 x 32 and the narrower
values are sign-extended.

=====================  ==============  ===============  ==========  ===========  ==========
job                    operand a       operand b        form        accumulator  rounding
=====================  ==============  ===============  ==========  ===========  ==========
step 1, ``ec``         ``c``           ``e``            a b         no           rs 12, 24
step 2, ``yn``         ``w_t``         ``u_t``          conj(a) b   exact        rs 12, 24
error power            ``ea``          ``ea``           a conj(b)   no           rs 16, 32
step 4, ``pi_i``       ``P_it``        ``u_t``          a b         ``>>> 8``    rs 7, 32
step 5, ``alpha``      ``u_i``         ``pi_i``         conj(a) b   ``>>> 8``    rs 7, 32
step 7, ``k_i``        ``r`` (real)    ``pi_i``         a b         no           rs 30, 32
step 8, ``w_i``        ``k_i``         ``ea``           a conj(b)   no           rs 19, 25
step 9, ``P_ij``       ``k_i``         ``pi_j``         a conj(b)   no           rs 16, 33
probe ``CORR``         ``e``           ``yr``           a conj(b)   no           exact
probe ``POWER``        ``yr``          ``yr``           a conj(b)   no           exact
=====================  ==============  ===============  ==========  ===========  ==========

The conjugate is formed inside the product sum (``re = ar br + ai bi`` and so
on), so it is exact and no operand saturates. The accumulator is 44 bits
wide. Steps 4 and 5 add each product ``>>> 8`` and saturate the sum to 40
bits after every term, as the specification asks. Step 2 needs the exact sum
of eight products, which takes up to 44 bits and cannot overflow, so that sum
runs without saturation. The sums run in ascending term order, which matters
once a sum saturates.

``alpha`` is ``lambda + rs(acc, 7, 32)`` in 34 bits, with ``lambda`` from a
16-entry table of ``round(2^16 / (1 + 2^-m))``. If it is zero or below, the
update is skipped and the pair stays used. The divider clips ``r`` to
``2^31 - 1`` at once for ``alpha <= 2^15``, and otherwise forms 31 quotient
bits of ``2^46 / alpha`` by restoring division, one bit a cycle.

Step 9 writes ``P_ij`` for ``i <= j`` and then ``conj(P_ij)`` to ``P_ji``
with ``-(-2^31)`` saturated to ``2^31 - 1``. The diagonal's imaginary part is
written as zero. The shift and add ``q + (q >>> m)`` is left out when the
largest diagonal real part at the start of the update is above
``BAND_P_BOUND``, both taken as signed Q16.16. The engine keeps that largest
diagonal per band, from ``BAND_DELTA`` at initialization and from the
diagonal it writes at each update. ``P`` entry ``(i, j)`` sits at address
``8 i + j`` as ``{im, re}``.

Pipeline
--------

An operation is issued with a tag that travels beside the data. The memory
reads leave early enough that their words meet the data: a ``P`` read for
step 4 leaves with the issue, one for step 9 six cycles later, and a weight
read one cycle before its word is used.

=====  ===========================================================
cycle  stage
=====  ===========================================================
0      issue, ``P`` read address for step 4
3      operand registers
4      partial products, each 32 x 32 product as three 32 x 11 slices
5      the four real products
6      complex sum in the chosen form, and the scaled term
7      accumulator (add and saturate in one cycle), and a copy of the
       product for the probe
8      rounding constant added
9      shift and saturate
10     result registers: ``pi``, ``k``, ``ec``, ``ea``, ``alpha``,
       weight write, ``q = P_ij - t``
11     ``P_ij`` write with ``1/lambda`` applied
12     ``P_ji`` write
=====  ===========================================================

The accumulator loop is the one path that is not pipelined. The multiplier
slices are 11 bits wide because a 32 x 16 slice left no margin at the slow
corner. The basis vector and each entry of ``pi`` and ``k`` load once per
update, so they sit behind ``clock_gate`` wrappers. Their test enable is tied
low, since the unit has no scan enable port, and scan insertion rewires it.

Schedule
--------

One update takes these cycles, counted from the cycle in which the error
read leaves. The figures were read from the unit test.

=======  ==========================================================
cycles   work
=======  ==========================================================
0-6      error, ring and basis reads; the tag check at cycle 3
7-70     step 4, 64 products
71-81    step 5, eight products, the last one waiting for ``pi_7``
82-90    steps 1 and 2, nine products
91-125   step 3 and ``alpha``; 31 quotient bits of step 6; the error
         power product in the divider's shadow
126-133  step 7, eight products
134-201  steps 8 and 9: 36 ``P`` products and 8 weight products in
         the 64 write slots of ``P``
202-213  the last writes land
214      weight commit
=======  ==========================================================

The basis read returns two to six cycles after its request, so an update
keeps the engine busy for 211 to 215 cycles. Writing ``delta I`` into ``P``
is a job of its own of 66 cycles. It runs before a band's first update after
reset, after its ``rls_enable`` rises and after a sync. A probe pair takes 18
cycles, and a pair that fails its tag check 4. The engine waits two idle cycles between jobs, so that the band
state has taken the last job's result before the next choice. Bands are
chosen round robin among those with a job ready.

A sync discards the job in progress at once, and so does ``rls_enable``
going low during an update or a ``P`` write. No commit follows, and the
band's ``P`` is written anew before its next update.

Results
-------

The unit test ``rls_engine_tb`` (``make -f tools/unit_rls.mk unit-rls``)
drives the engine with models of the basis history, error buffer, ring and
weight banks. It runs with one, two and three bands, and checks every update
against a model of steps 1 to 9 written in the testbench: the eight weight
writes, all 64 words of ``P``, the error power and the update count. It also
checks ``P`` after each initialization, the hold reasons and that no pair is
taken while a hold applies or from an entry written before the acknowledge,
the discard on a sync, ``P`` under the bound without excitation (``P00``
becomes exactly ``delta (1 + 2^-m)`` after one update, and stops growing once
above the bound), sums of steps 4 and 5 that saturate, ``r`` clipped at
``alpha <= 2^15``, skipped updates for ``alpha <= 0``, an entry with a wrong
tag, a realignment of the obs side, the probe sums over 64 pairs and, with a
leakage model ``e = G (d - yr)``, convergence from zero weights for a basis of
phase 1, j, -1, -j and random phases and for eight random terms. The run
``unit-rls-negative`` breaks the shift of step 9 and sees the test fail.

=====================================================  ============  ============  ============
figure (seed 1)                                        one band      two bands     three bands
=====================================================  ============  ============  ============
checks passed, failed                                  3918, 0       8792, 0       14198, 0
longest update, error read to commit                   215 cycles    215 cycles    215 cycles
longest wait from a new pair to its commit             237 cycles    436 cycles    654 cycles
limit, 256 x ``NUM_BANDS``                             256           512           768
least error power fall, term 0 only, 12 updates        50.1 dB       50.1 dB       50.1 dB
least error power fall, eight terms, 40 updates        53.3 dB       46.3 dB       50.6 dB
=====================================================  ============  ============  ============

A fall compares the mean error power of the first four updates after
``rls_enable`` rises with that of the last four, and the test asks for at
least 30 dB in each convergence run. A copy of the engine with the conjugate
left out of step 8, run by hand, fails every one of these runs.

Synthesis of the unit alone with two bands (``unit-rls-synth``, slow corner,
1.0 GHz, ports with a quarter period for the wires to the neighbours) gives
24,719 cells, 4,769 of them registers and 17 clock gates, and 4,172 um2 of
cells besides the two ``P`` macros. By the synthesis estimate of the layout
the clock is met with 4 ps to spare, on a multiplier slice. The accumulator
loop arrives at 836 ps against 940 ps required, 104 ps of slack. The four multipliers take a
quarter of the area and the registers a third. The figures are from
synthesis only, and the macros' timing rests on their typical view.

Open points
-----------

* The specification counts skipped updates (``alpha <= 0``), but the band
  status record has no field for that count, so the engine keeps none.
* The engine holds the update of a band while a weight commit of its own is
  waiting for its swap, but it cannot see a swap that a host commit left
  pending. The ``P`` write after ``rls_enable`` rises takes longer than any
  such wait.
* The engine takes ``sample_index`` as held between beats, and takes the
  basis history and the ring as holding ``U[j]`` and ``yr[j]`` one band
  sample after the last beat of sample ``j``.
* The candidate is two band samples behind the running index. An obs side
  that lags by more than that makes the tag check fail until the entry
  arrives, which delays the update but takes no wrong pair.
