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
                          macros ``gen_p[B].u_p_matrix``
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
and the error index is ``k = j + D``. The error entry and the ring entry of
a new candidate may not have been written yet when it is first tried. The
engine reads the error entry at ``k mod 128``, the ring entry of ``j`` and
the basis history at ``j mod 256``. The pair is used only if the entry's tag
equals ``k`` and the ring reports a hit. A pair that fails this check is
tried again after the next error entry arrives. A pair that passes is marked
used, whether or not the update then completes.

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

Three short waits are not shown as holds. A band whose ``P`` has to be
written anew gets that job first, and a band waits for ``weight_swapped``
after its commit before its next update, so that it never writes a bank that
is about to become active. A band is also not ready in a cycle in which its
candidate register loads another pair, as after a write of ``D``. Its ready
flags are registered from the candidate, and the engine takes the pair from
that register when it starts the job, so the job always takes the pair for
which the band was found ready.

While ``probe_enable`` is high the band takes pairs for the probe instead of
updates, under holds 1 (frame only), 3, 4 and 5. ``rls_enable`` and the
loop-correction word do not hold the probe, because the probe runs before the
word exists and while the host owns the weights. The probe stops after 64
pairs. Its sums are cleared when ``probe_enable`` rises.

Arithmetic
----------

The multiply-accumulate unit forms one complex product of a 32-bit ``a`` and
a 17-bit signed ``b`` a cycle, as two sums of two 32 x 17 real products, one
for each component. Where ``b`` fits in 16 bits the product takes one pass.
Where it is wider the product takes a low pass with ``b[15:0]`` and a high
pass with ``b[31:16]``, issued back to back, and the high pass adds the low
one shifted right by 16 in the same sum. The low 16 bits of the low pass are
kept beside the sum, so that the product is exact. Only the products of
steps 7 to 9, the error power and the probe need two passes.

==================  ==========  ===============  ==========  ======  ===========  ==========
job                 operand a   operand b        form        passes  accumulator  rounding
==================  ==========  ===============  ==========  ======  ===========  ==========
step 4, ``pi_i``    ``P_it``    ``u_t``          a b         one     ``>>> 8``    rs 7, 32
step 5, ``alpha``   ``pi_i``    ``u_i``          a conj(b)   one     ``>>> 8``    rs 7, 32
step 1, ``ec``      ``e``       ``c``            a b         one     no           rs 12, 24
step 2, ``yn``      ``w_t``     ``u_t``          conj(a) b   one     exact        rs 12, 24
error power         ``ea``      ``ea``           a conj(b)   two     no           rs 16, 32
step 7, ``k_i``     ``pi_i``    ``r`` (real)     a b         two     no           rs 30, 32
step 8, ``w_i``     ``ea``      ``k_i``          conj(a) b   two     no           rs 19, 25
step 9, ``P_ij``    ``pi_j``    ``k_i``          conj(a) b   two     no           rs 16, 33
probe ``CORR``      ``e``       ``yr``           a conj(b)   two     no           exact
probe ``POWER``     ``yr``      ``yr``           a conj(b)   two     no           exact
==================  ==========  ===============  ==========  ======  ===========  ==========

Step 5 takes the real part of ``pi conj(u)``, which is that of
``conj(u) pi``. Steps 8 and 9 form ``conj(ea) k`` and ``conj(pi) k``, which
equal the specification's ``k conj(ea)`` and ``k conj(pi)``. The conjugate is
formed by the sign of the imaginary part of ``b`` on its way into each of the
four multipliers. A 17-bit slice keeps its range under that negation, so no
operand saturates.

The accumulator is 49 bits wide. Steps 4 and 5 add each product ``>>> 8`` and
saturate the sum to 40 bits after every term, as the specification asks.
Step 2 needs the exact sum of eight products, which takes up to 44 bits and
cannot overflow, so that sum runs without saturation. The sums run in
ascending term order, which matters once a sum saturates.

``alpha`` is ``lambda + rs(acc, 7, 32)`` in 34 bits, with ``lambda`` taken at
the start of the job from a 16-entry table of ``round(2^16 / (1 + 2^-m))``.
If it is zero or below, the update is skipped and the pair stays used. The
divider clips ``r`` to ``2^31 - 1`` at once for ``alpha <= 2^15``, and
otherwise forms 32 quotient bits of ``2^46 / alpha`` by restoring division,
two bits a cycle, of which the first is always zero.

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

An operation is issued with a tag that travels beside the data. A result can
be used by an operation issued six cycles after the one that formed it.

=====  ===========================================================
cycle  stage
=====  ===========================================================
0      issue, with the ``P`` word of step 4 read a cycle earlier,
       and ``b`` read from its source
1      choice of ``a`` and of the slice of ``b`` for the pass, into
       one register of ``a`` per component sum and one of ``b`` per
       multiplier, with the sign of the form
2      the two complex product sums, with the low pass added to
       a high pass
3      accumulator (add and saturate in one cycle), and the exact
       two-pass product for the probe
4      rounding constant, shift and saturate
5      ``pi``, ``k``, ``ec + yr``, ``ea``, ``alpha``, error power,
       weight write, and the ``P`` entry with ``1/lambda`` applied
6      ``P_ij`` write
7      ``P_ji`` write
=====  ===========================================================

The accumulator loop is the one path that is not pipelined. Each register of
an operand drives one multiplier only, so that no operand bit fans out to more
than one Booth encoder or one set of partial products. The selects of the
accumulator are held once for each quarter of each word for the same reason.

``b`` is read from its source in the issue cycle into a register of its own,
which the high pass of a two-pass product reuses. The band selects and the
multiplexer of ``b`` therefore lie a cycle ahead of the operand registers, and
only the slice for the pass and the sign of the form remain in front of them.
Each source of ``b`` is valid by the cycle in which its flag lets the
operation issue.

The error entry, the ring word and the tag check are registered in the cycle
in which the entry arrives, so that the band select of the pair ends at these
registers. The check then acts a cycle later. The basis vector is not copied
into the engine. Its source holds it from its arrival until the engine's next
request. ``P`` for step 4 goes from the macro's output straight to the
operand register. ``k`` lives in two entries. ``k_(i+1)`` is formed at the
start of row ``i`` of step 9 into the entry that ``k_(i-1)`` held. Registers
that load once per update or per pair sit behind ``clock_gate`` wrappers.
Their test enable is tied low, since the unit has no scan enable port, and
scan insertion rewires it.

Schedule
--------

One update takes these cycles, counted from the cycle in which the error
read leaves, for a basis that arrives six cycles after its request, the
latest. The figures were read from the unit test.

=======  ==========================================================
cycles   work
=======  ==========================================================
0-6      error, ring and basis reads, with the error entry and the
         ring word registered at cycle 2 and the tag check at cycle 3
7-70     step 4, 64 products
71-78    step 5, eight products
79-87    steps 1 and 2, nine products
84-100   step 6, 32 quotient bits from ``alpha``
93-94    step 3 and the error power product, two passes
101-207  steps 7 to 9 in two passes each, ``k_0`` and ``k_1``
         first, then each row ``i`` of step 9 with the weight of
         term ``i`` and with ``k_(i+1)`` formed at its start
115-211  the 64 writes of ``P``
131-213  the 8 writes of the weights
214      weight commit
=======  ==========================================================

The basis read returns two to six cycles after its request, and step 4
starts no earlier than the cycle after the tag check, so an update keeps the
engine busy for 211 to 214 cycles. Writing ``delta I`` into ``P``
is a job of its own of 66 cycles. It runs before a band's first update after
reset, after its ``rls_enable`` rises and after a sync. A probe pair takes 14
cycles, and a pair that fails its tag check 4. The engine waits two idle
cycles between jobs, so that the band state has taken the last job's result
before the next choice. Bands are chosen round robin among those with a job
ready.

With one band, the longest wait from a new pair to its commit is one update
and the wait for the swap of the band's previous commit. The swap comes at a
band-sample boundary, up to 32 cycles after the commit, so the wait stays
within 214 + 32 + 3 = 249 cycles. With more bands the wait is one job of each
band, 217 cycles with the idle cycles.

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
tag in every band, that a pair which failed its tag check is not tried again
before another entry, an acknowledge or a sync, a realignment of the obs
side, the probe sums over 64 pairs and, with a leakage model
``e = G (d - yr)``, convergence from zero weights for a basis of
phase 1, j, -1, -j and random phases and for eight random terms. It measures
the longest update and the longest wait from a new pair to its commit, and
fails above 256 and 256 x ``NUM_BANDS`` cycles. The run ``unit-rls-negative``
breaks the shift of step 9, and then makes the band control forget every
failed pair, and sees the test fail on each.

=====================================================  ============  ============  ============
figure (seed 1)                                        one band      two bands     three bands
=====================================================  ============  ============  ============
checks passed, failed                                  4038, 0       9409, 0       14559, 0
longest update, error read to commit                   214 cycles    214 cycles    214 cycles
longest wait from a new pair to its commit             243 cycles    434 cycles    651 cycles
limit, 256 x ``NUM_BANDS``                             256           512           768
least error power fall, term 0 only, 12 updates        50.1 dB       50.1 dB       50.1 dB
least error power fall, eight terms, 40 updates        49.6 dB       45.3 dB       48.3 dB
=====================================================  ============  ============  ============

The figures come from ``make unit-rls`` at seed 1, each row from the commit
that last measured it. The check counts and the falls with eight terms are
those of ``bb63f51``, the waits those of ``3218f67``, the longest update that
of ``df59ef4`` and the falls with term 0 those of ``d72148f``. A fall compares the mean error power of
the first four updates after ``rls_enable`` rises with that of the last four,
and the test asks for at least 30 dB in each convergence run. On ``df59ef4``
the test passed with seeds 2, 3 and 4 as well, with the same longest update. A
copy of the engine with the conjugate left out of step 8, run by hand with two
bands, fails every convergence run.

Synthesis of the unit alone with two bands (``make unit-rls-synth`` on commit
``3218f67``, slow corner, 1.0 GHz, ports with a quarter period for the wires
to the neighbours) gave these figures. The figures are from synthesis only,
and the macros' timing rests on their typical view.

==============================================  ==========================================
figure                                          value
==============================================  ==========================================
cells                                           17,221, of them 2,838 registers and 31
                                                clock gates
area with the two ``P`` macros                  2,891 um2
slack, synthesis estimate of the layout         +3 ps
the same for a 940 ps clock                     +3 ps, 17,508 cells
netlist without layout repair                   paths up to 134 ps late, the worst from the
                                                band configuration's port into the band's
                                                bound flag
accumulator loop, without layout repair         +0.5 ps
==============================================  ==========================================

Synthesis trades any spare time for area, so the slack stays small at either
clock. The netlist without layout repair leaves fan-outs and the port wires
unbuffered. The two product sums take a fifth of the area and the registers
more than a quarter. The engine before this design, with four 32 x 32
multipliers in 32 x 11 slices, took 24,719 cells and 4,769 registers in the
same synthesis on commit ``808207e``, and the same 24,719 cells in the chip's
synthesis of ``first_synthesis`` (commit ``31a6813``).

The whole chip was placed with this engine at the slow corner, with scan
flops (``make place`` on commit ``3218f67``). That is the separate placement
of the RLS change that the ``placement_balanced`` record names, and it gave
these slacks.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - path
     - slack (ps)
   * - into the ``b`` registers of the multiply-accumulate unit
     - +150
   * - into the register of ``b`` in the sequencer
     - +122
   * - from the pair's band copy
     - +246
   * - the engine's worst, the multiplier's own from an operand register
       into a product sum
     - +4

The same flow with the band select of the pair still in the path of ``b``
(``placement``, commit ``592b33d``) put the path from the pair's band copy
into ``b`` 47.5 ps late, the worst of the chip. The clock tree and routing were not run for these figures.

Open points
-----------

* The specification counts skipped updates (``alpha <= 0``), but the band
  status record has no field for that count, so the engine keeps none.
* The engine holds the update of a band while a weight commit of its own is
  waiting for its swap, but it cannot see a swap that a host commit left
  pending. The ``P`` write after ``rls_enable`` rises takes longer than any
  such wait.
* The engine takes ``sample_index`` as held between beats. It assumes no
  time at which ``U[j]`` and ``yr[j]`` are written. A pair goes ahead only
  once the ring holds ``yr[j]`` of the current frame, and ``yr[j]`` is
  written after ``U[j]``, so the basis history then holds ``U[j]`` of the
  same frame.
* The engine takes ``history_data`` as held by the basis generator from its
  arrival until the next request. It registers ``error_read_data``,
  ``ring_data`` and ``ring_hit`` two cycles after the read leaves, and takes
  the observation front end and the cancellation synthesizer as presenting
  the entry and the word of the new ``ring_index`` by then.
* The candidate is two band samples behind the running index. An obs side
  that lags by more than that makes the tag check fail until the entry
  arrives, which delays the update but takes no wrong pair.
