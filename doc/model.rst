Reference model
===============

The reference model is a bit-exact description of the open-loop datapath of
Albacore-DUC in Python 3.11 with numpy. It follows the specification block by
block with Python integers, and writes every rounding and saturation as the
specification does, with ``rs`` and ``sat``. It was written from the
specification and the register map alone, without the RTL. It gives the
expected DAC samples for the top-level testbench and checks the numbers that
the specification rests on: filter gains, latency, and the fixed-point RLS
update.

``make model-test`` runs the checks and ``make vectors`` rewrites the vector
files in ``tests/cases/``. On commit ``4dcd1c0`` they took about 10 s and
about 2 s. The checks run as a plain script, ``python3 model/test_model.py``,
because pytest is not part of the project's environment. The script prints its
figures, closes with ``N passed, N failed`` and exits non-zero on a failure.

What the model covers
---------------------

Each function stands for one block of the specification.

==============================  ============================================================
function                        block
==============================  ============================================================
``carrier_input``               lock on the first valid beat, missing beats as zeros, extra
                                beats dropped and listed
``halfband_first``,             the 11-tap and 7-tap half-band interpolators
``halfband_second``
``phasor``, ``nco_phase``       quarter-wave table, folding, 32-bit accumulator, restart
``carrier_path``                both half-bands and the carrier mixer, restart at
                                ``q = 4 n_s + 13``
``basis_terms``                 magnitudes, the four base products, basis NCO with shift
                                word S, terms 0 to 7, term shifts
``decimate_channel``            CIC decimator by 8 with 28-bit registers
``anti_sample``                 ``y``, ``ya`` and ``yr`` for one basis vector
``interpolate_band``,           CIC interpolator by 32 with its input at ``p_j``, band
``band_mixer``                  mixer with restart at ``p = 4 n_s + 214``
``simulate``                    syncs, weight banks, composite sum and saturation, ``out[p]``
``obs_frontend``                obs mixer, CIC decimator by 24, ``e[i]``
``rls_update``                  steps 1 to 9 of the update, lambda, the P bound
``latency``                     both path latencies from their terms
==============================  ============================================================

``python3 model/albacore_model.py`` prints both latencies from their terms,
``201 + 13 + 16 = 230`` cycles on the carrier path and
``56 + 96 + 62 + 16 = 230`` on the anti-signal path. The half-band, decimator
and interpolator terms are computed from the filter lengths.

Test vectors
------------

Each scenario has three files in ``tests/cases/``, named
``SCENARIO.config.hex``, ``SCENARIO.beats.hex`` and ``SCENARIO.expected.hex``.
Each holds one 32-bit word per line in hex for ``$readmemh``, after one
comment line that names the generator and its arguments. The first four
scenarios run 2,048 beats with ``NUM_BANDS = 2``, so each expected file holds
8,192 DAC samples. ``lock_sync`` runs a quarter of that, 512 beats and 2,048
samples.

=================  ====================================================================
scenario           content
=================  ====================================================================
``carriers_only``  carriers at +37.5 and -121.3 MHz, both bands configured with weights
                   but disabled
``products_0_2``   both bands enabled, products 0 and 2, random complex weights on all
                   eight terms, term shifts from 3 to 15
``products_1_3``   products 1 and 3 with other carrier and band words, weights and shifts
``second_sync``    products 0 and 3, and a second sync at beat 1029 (offset 5 in the
                   frame) that changes the band word of band 1 only
``lock_sync``      carriers at +29.3 and -63.8 MHz, band 0 alone enabled on product 0 at
                   125.7 MHz with a weight of 1.0 on term 4 only, band 1 all zero
=================  ====================================================================

Each of the first four scenarios has three missing beats with random data on
the bus, one extra beat between two beat slots, and three beats with
full-scale values (-32768) to reach the saturation corners of the products.
Their carriers are band-limited noise at -14 dBFS each, and the anti-signals
lie between -14 and -25 dBFS. ``lock_sync`` has a beat in every beat slot and
none between, carriers at -12 dBFS and an anti-signal at -23 dBFS. Its only
weight is on term 4, which is term 0 of the beat before, so the output
depends on whether that term is zero on the sync beat.

Configuration words
~~~~~~~~~~~~~~~~~~~

The configuration file lists, in this order, the values that the testbench
writes before it enables the input. The bit layout of ``BAND_CONTROL`` is not
fixed here, so its fields are given as separate words. A weight is a 24-bit
Q4.20 value, sign-extended to 32 bits.

==================  ===================================================================
word                content
==================  ===================================================================
0                   ``CARRIER0_FREQ``
1                   ``CARRIER1_FREQ``
2 + 20 b            band b ``BAND_CONTROL.band_enable``
3 + 20 b            band b ``BAND_CONTROL.product``
4 + 20 b            band b ``BAND_FREQ`` (k)
5 + 20 b            band b ``BAND_TERM_SHIFT``
6 + 20 b + 2 t      band b weight of term t, I
7 + 20 b + 2 t      band b weight of term t, Q
42                  beat on which a later sync takes effect, ``ffffffff`` for none
43, 44              ``CARRIER0_FREQ`` and ``CARRIER1_FREQ`` for the later sync
45 + 2 b, 46 + 2 b  band b ``product`` and ``BAND_FREQ`` for the later sync
==================  ===================================================================

``rls_enable`` and ``probe_enable`` stay low in every scenario. The testbench
writes the weights to the idle bank and commits them for each band, requests
a sync and then enables the input. A swap requested before the first sync
takes effect at once, and a sync that is pending when the input locks takes
effect on beat 0, so the weights apply from the first basis vector.

Words 43 to 48 are double-buffered. The testbench may write them at any time
after the first sync, and must then request the later sync so that it takes
effect on the beat given in word 42. In scenarios without a later sync they
repeat the first set.

Beats and expected samples
~~~~~~~~~~~~~~~~~~~~~~~~~~

The beats file holds three words per ``tx_clk`` cycle, starting from the first
cycle that the testbench drives after the enable. Word ``3c`` is
``car_tvalid`` of cycle c (0 or 1), word ``3c + 1`` is ``car_tdata[31:0]`` and
word ``3c + 2`` is ``car_tdata[63:32]``. Beat 0 is the first cycle with
``car_tvalid`` high, which is cycle 6 in every file. Missing and extra beats
are exactly as written, and the data of a cycle with ``car_tvalid`` low is
random. After the last cycle of the file the testbench holds ``car_tvalid``
low, which affects no compared sample.

The expected file holds ``out[p]`` as ``{Q, I}`` for ``p = 0`` to 8191, or to
2047 for ``lock_sync``. With
``E_0`` the ``tx_clk`` edge that samples beat 0 at the port, ``dac_data`` on
edge ``E_0 + 16 + p`` must equal word p. The anti-signal can reach the DAC
before the carriers, because the first band sample enters the interpolator at
``p = 124``.

Model checks
------------

``make model-test`` on commit ``4dcd1c0`` gave these figures. The model and
its checks have not changed since.

=====================  ===============================================================  ==========
check                  result                                                           fault
=====================  ===============================================================  ==========
``nco_folding``        the folded table equals the full 1024-entry sine                 nco
``nco_spur``           worst spur -60.1 dBc over seven frequency words                  nco
``carrier_input``      lock, one missing beat zero-filled, one extra beat dropped       input
``halfband``           impulse response equals the ideal taps, centre 13, unity gain    halfband
``carrier_tone``       a tone through the carrier path is within 0.98 LSB rms (1.96     restart
                       LSB peak) of the ideal, which fixes the restart at
                       ``4 n_s + 13``
``decimator``          gain 4096 (2^12), impulse response is the order-4 boxcar         decimator
``interpolator``       gain 32768 (2^15) per output phase, centre 62                    interpolator
``obs_decimator``      gain 162 (24^4 / 2^11), full scale gives 0.633 of the 24-bit     obs
                       range
``latency``            230 on both paths from the formulas, 230.000 on both measured    latency
                       from impulses
``alignment``          anti-signal against the product of the composite's own           restart
                       carriers, 2.0 % rms error before and after a mid-frame sync
``sync_restart``       peak anti-signal 2,847 before and 1,984 after a sync at frame    sync
                       offset 5
``dr1_phases``         w = 0.993 after the first update for u = 1, residual 0.0073,     rls_sign
                       0.0036, 0.0023 after 1, 2, 3 updates, at most 0.00055 after 10
                       over 12 basis phases
``dr1_closed_loop``    whole model with a leakage model, error power -48.8 dBFS open    rls_sign
                       and -78.2 dBFS closed (29.3 dB lower)
``dr15_lambda``        lambda table matches, lambda (1 + 2^-m) within 0.25 LSB of 1,    lambda
                       P without excitation becomes exactly ``P + (P >>> m)``
``dr6_bound``          largest diagonal 264.9 with a bound of 256, 32768.0 (the         bound
                       32-bit limit) without it
``long_loop_delay``    peak weight 1.000 with the a-priori correction and 3.012         apriori
                       without, for a target of 1
``vectors_current``    the files in ``tests/cases/`` equal the generator's output       vectors
=====================  ===============================================================  ==========

Each check was seen to fail with the fault in its row, which is set by
``MODEL_FAULT=NAME python3 model/test_model.py``. A fault changes one constant
or rule of the model (the table offset, the beat spacing, a half-band tap, a
CIC shift, the insertion delay of 96, the carrier restart index, the comb rule
at a sync, the lambda formula, the carrier alignment of 201) or one input of a
check (the sign of the anti-signal, the P bound, the a-priori correction).

The closed loop runs the whole model for 14,000 beats. The transmitter is an
amplifier with third- and fifth-order terms at 1 GS/s, and the observation
receiver scales, delays and resamples its output to 750 MS/s and quantizes it
to 14 bits. The carriers sit 62.5 and 125 MHz above the band, on nulls of the
observation decimator. The loop correction word comes from the probe
procedure of the specification with test weights of +0.5 and -0.5, which
measured a loop gain of 0.417 at 98.7 degrees (``make model-test``). The
loop delay is 7 band samples and lambda has m = 6. The closed-loop floor of
-78.2 dBFS is 6 dB above the error of the same loop with a distortion-free
amplifier, -84.3 dBFS in a run on commit ``4dcd1c0`` that is not part of
``make model-test``.

With a loop delay of 64 band samples and an update every 8, the first eight
updates see errors measured with zero weights. Without the a-priori
correction ``ea = ec + yr - yn`` each of them adds the full error again and
the weight reaches 3.012. With it the weight goes to 1.000 and stays there.

Points settled in the model
---------------------------

When the model was written, the specification left these points open or
contradicted itself on them. The model took the reading below, and the
specification took the same reading in commit ``5cef40e`` (the 44-bit sum in
commit ``42b0431``).

* The phasor at phase zero is ``32767 + j101``, because the table is offset
  by half an entry (``sin`` of index 0 is ``T[0] = 101``). The model follows
  the table, and so every phasor before the first sync is ``32767 + j101``.
  The specification before ``5cef40e`` gave ``32767 + j0`` there.
* A sync restarts both CIC stages of every band, as a reset does. The
  decimator's integrators and combs are zero before the sync beat is added,
  and the interpolator's are zero before the input at ``p_0`` of the new
  frame. The specification before ``5cef40e`` kept the integrators running
  and the comb registers across a sync. For a sync off the old frame grid
  that gives four decimator outputs of arbitrary size, and the
  interpolator's inputs are no longer evenly spaced, so its integrators keep
  a residue that grows without end and wraps. With that rule the model's
  anti-signal after a sync at frame offset 5 stayed at full scale (peak
  46,269 against 1,984), and the ``alignment`` error after the sync grew from
  2 % to over 10,000 % (``MODEL_FAULT=sync`` on ``4dcd1c0``).
* A later sync clears both weight banks of a band whose words changed. The
  first sync after reset has no previous capture to compare with, so it
  clears nothing and the weights written before it apply. A bank cleared this
  way stays zero until it is written again.
* A frame that a later sync cuts short gives no decimator output. The new
  frame starts on the sync beat.
* ``yn`` in step 2 is summed exactly, as ``y`` is (44 bits in the
  specification), so that it equals ``yr`` when the weights have not
  changed. A 40-bit saturating sum gives the same result while every partial
  sum stays within 2^39.
* ``conj`` saturates ``-(-32768)`` on 16-bit samples and ``-(-2^31)`` where
  ``conj(P_ij)`` is written to ``P_ji``. The conjugates of ``ea`` in step 8
  and of ``pi_j`` in step 9 are exact (``exact_conj``).
* The 40-bit accumulator adds terms in ascending index. In step 4 each
  component of the exact product is floor-shifted by 8 before it is added. In
  step 5 the two real products are summed before the shift.
* The forgetting step is skipped when the largest diagonal of P is strictly
  above ``BAND_P_BOUND``.
* Terms 4 to 7 take terms 0 to 3 of the previous beat across a sync as well.
* Before the first sync every word is zero, so product 0 is selected and the
  basis NCO does not turn.
* The decimator integrators start on the locking beat, because there are no
  beats before it. The obs decimator integrators start on obs sample 0.

What the model leaves out
-------------------------

* The time at which the obs frame restarts. The model takes the restart
  sample as an argument, so the one-cycle uncertainty of the synchronizer and
  the resulting loop-phase change are not modelled.
* The analog loop. The closed-loop check uses its own amplifier and receiver
  model, which the testbench does not share.
* The RLS sequencing: pair selection by arrival time, the hold rules, the
  256-cycle update time and round robin, the ring of ``yr`` values, the probe
  accumulators and the status and count registers. The closed-loop check
  applies an update as soon as its error has arrived.
* APB, resets, loss of lock, the 230-cycle wait between two syncs and host
  weight writes during traffic. In the model the weights of a band are fixed
  between syncs.
* Vectors for three bands. The model takes any number of bands, but the files
  are generated for two.
