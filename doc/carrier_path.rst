Carrier path
============

The carrier path takes each locked beat from the port through
``carrier_input``, the delay buffer in ``carrier_delay`` and the two lanes of
``carrier_upconverter`` to the DAC register. Beat ``n``, sampled on edge
``E_n``, leaves its composite samples ``4n`` to ``4n + 3`` on edges
``E_n + 217`` to ``E_n + 220``. With ``E_n = E_0 + 4n`` this is the
specification's rule that ``dac_data`` holds ``out[p]`` after edge
``E_0 + 16 + p``. The centre of the beat's response, sample ``4n + 13``, is
the second sample of beat ``n + 3`` and leaves on ``E_n + 230``.

The shared arithmetic blocks ``nco`` and ``complex_multiplier`` belong to the
path. The NCO gives the phasor of a sample two cycles after its ``advance``
and resets to phase zero, so that every product with a phasor is known from
reset on. The multiplier forms the exact complex product from 16 x 8 partial
products, adds them with the rounding constant and saturates, three cycles
after its inputs.

Carrier input
-------------

The port register samples ``car_tdata`` and ``car_tvalid`` on every edge and
holds no valid beat while the tx domain is in reset. The check stage decides
on the next edge and the outputs follow on the edge after, so every output
named in the contract is loaded at ``E_n + 2``.

==========================  ==========================================================
rule                        behaviour
==========================  ==========================================================
lock                        the first valid port sample while ``enable`` is high
beat slot                   every fourth cycle after the last beat while locked
missing beat                a slot without ``car_tvalid``, sent as a zero beat
extra beat                  a valid sample outside a slot, dropped and flagged
sync                        a pending request takes the first beat, the locking beat
                            included, whose port edge is at least 230 cycles after
                            the previous sync beat's
loss of lock                ``enable`` low, which clears ``synced``, stops the frame
                            and holds ``sample_index`` until the next sync
==========================  ==========================================================

The 230 cycles are the carrier latency, after which every NCO of the previous
sync has restarted. With beats four cycles apart the second sync beat comes at
least 232 cycles after the first. A new lock also waits until four cycles
have passed since the last beat, so that beats stay at least four cycles apart
when ``enable`` drops and returns within one beat. The upconverter's schedule
relies on that spacing.

Pipeline
--------

The table gives the edge that loads each register for sample ``k`` of beat
``n``. A channel ``c`` counts from 0 for carrier 0 I to 3 for carrier 1 Q.

===========================  ======================================  ===============================
register                     edge                                    unit
===========================  ======================================  ===============================
port register                ``E_n``                                 ``carrier_input``
check stage                  ``E_n + 1``                             ``carrier_input``
beat outputs                 ``E_n + 2``                             ``carrier_input``
buffer write                 ``E_n + 3``                             ``carrier_delay``
buffer read request          ``E_n + 201``                           ``carrier_delay``
macro output register        ``E_n + 202``                           ``carrier_delay``
first half-band, four ranks  ``E_n + 203 + c`` to ``E_n + 206 + c``  ``halfband_first``
history shift                ``E_n + 206``                           ``carrier_upconverter``
second half-band samples     ``E_n + 207 + c``                       ``halfband_second``
channel stream               ``E_n + 208 + c + k``                   ``halfband_second``
aligned stream and phasor    ``E_n + 211 + k``                       ``halfband_second`` and ``nco``
mixer, three ranks           ``E_n + 212 + k`` to ``E_n + 214 + k``  ``complex_multiplier``
corner registers             ``E_n + 215 + k``                       ``composite_sum``
sum                          ``E_n + 216 + k``                       ``composite_sum``
DAC register                 ``E_n + 217 + k``                       ``composite_sum``
===========================  ======================================  ===============================

The composite sum adds carrier sample ``4n + k`` at index
``p = 4n + k + 201``. Its mixer output is loaded at ``E_0 + 13 + p``, the same
edge after which ``anti_signal`` holds ``a[p]``, and both enter the corner
registers together.

Delay buffer
------------

The upconverter needs fifteen register stages from its input register to the
DAC for sample 0 of a beat, so its input register must load beat ``n`` at
``E_n + 202``. ``carrier_input`` presents the beat at ``E_n + 2``, which leaves
200 cycles to the buffer. The beat is written on ``E_n + 3``. The read request
is ``beat_valid`` delayed by 198 cycles and is sampled on ``E_n + 201``, and
the register next to the macro loads the word on ``E_n + 202``. The 198 cycles
are 49 whole beats and two cycles. No register stage sits between the macro
register and the upconverter, so the path uses none of the zero to three
stages that the alignment allows.

At most 50 beats are in flight, against the 128 entries of the register file.
The read request comes from a 198-stage copy of ``beat_valid`` rather than from
later writes. A beat therefore leaves 200 cycles after it arrived even when
the lock is lost behind it, and the carrier latency holds for every beat.
``frame_start`` travels as a count of 200 cycles, since syncs are at least 232
cycles apart and only one can be in flight.

Half-band stages
----------------

Both half-band stages are shared by the four channels. The first stage takes
channel ``c`` in the ``c``-th cycle of a beat, forms the three symmetric pair
sums, then ``3 a - 25 b`` and ``150 c + 128``, then their sum, and rounds and
saturates in its fourth rank. The history shifts after the last channel has
been read, so the second stage sees ``x[n-2]`` to ``x[n-4]`` of the beat for
four cycles whatever the next beat does.

The second stage takes channel ``c`` one cycle after its ``v[2n]`` leaves the
first stage and computes ``z[4n]`` and ``z[4n+2]`` in one rank from the
history, ``v[2n]`` and the channel's held ``v[2n-2]``. Each channel holds its
four samples ``z[4n]``, ``x[n-3]``, ``z[4n+2]`` and ``v[2n]``, and the last of
them is ``v[2n-2]`` for the next beat. A channel streams its samples one per
cycle, zero between beats, and three, two, one and zero alignment registers
put the four channels on the same cycle.

NCOs and mixers
---------------

Each carrier has its own NCO and mixer. The NCOs advance on every sample of
the stream. Sample ``4 n_s + 13`` reaches the NCOs 20 cycles after the delayed
``frame_start``, and the restart loads ``CARRIER0_FREQ`` and ``CARRIER1_FREQ``
from ``tx_config`` in that cycle. The register block captures the working
words one cycle after ``frame_start``, and the next sync beat is at least 232
cycles later, so the words read at the restart are the ones captured at the
sync. If the lock is lost within three beats of a sync the restart falls on
another sample, and the next lock needs a new sync in any case.

Composite sum and DAC output
----------------------------

``composite_sum`` sits at the inner corner. Its first rank registers both lanes
and every anti-signal, since each arrives over a long wire from the west edge
or from the synthesizers. The second rank holds the 19-bit sums of I and Q, and
the third saturates them to 16 bits into the DAC register, which resets to
zero. The stream and alignment registers and the NCO pipeline reset, so the
lanes are zero and known four cycles into a reset, and ``dac_data`` is never
unknown after it.

Verification
------------

The unit bench in ``tests/unit/carrier_path`` drives ``carrier_input``,
``carrier_delay`` and ``carrier_upconverter`` as the top level joins them, with
``anti_signal`` from the bench. A model inside the bench applies the
specification's lock, beat and sync rules and its half-band, NCO and mixer
formulas, and the bench compares every beat output, status pulse and DAC
sample. The runs cover reset with beats on the port, a disabled input, an
impulse for the latency, traffic with missing and extra beats, sync requests
on all four cycles of a beat and two requests 40 cycles apart, a loss of lock
with a sync requested while disabled and taken on the locking beat, a tx reset
in traffic and saturation in both half-band stages, the mixers and the sum.
A second bench checks the NCO at every table index and the multiplier against
random and extreme operands for three parameter sets.

``make unit_carrier`` on commit ``cb88464`` gave these results.

=======================================  ==========================================
run, seed 1                              result
=======================================  ==========================================
arithmetic bench                         8,349 checks, no error
carrier path bench, two bands            5,142 DAC samples and 1,255 beats, no
                                         error, 902 saturated sums
carrier path bench, three bands          5,142 DAC samples, no error
measured carrier latency                 230 cycles, impulse centre 19,999 for
                                         20,000 at the port
=======================================  ==========================================

Seeds 1 to 12 passed with two and with three bands on the same commit. Altered
copies of the RTL with one fault each failed the bench. The faults were an NCO
restart a cycle early, a read delay one beat short, a short sync hold, a wrong
half-band coefficient, wrong rounding in the second stage, a wrong frame flag,
a wrong saturation limit, a wrong frame start count, a missing history or NCO
reset, the wrong restart word and an extra beat flagged while disabled.

Synthesis at the slow corner with a 1,000 ps clock, 30 ps of uncertainty and a
5% late derate (``make unit_carrier_synth``) gave these figures, the
upconverter alone on commit ``4eaa620`` and the whole path on ``8f77474``.

=============================================  ========  =========  ===========
block                                          cells     registers  area (um2)
=============================================  ========  =========  ===========
``carrier_upconverter``                        12,877    1,834      1,762.5
``carrier_input``, ``carrier_delay`` and the   14,070    2,357      2,237.6
upconverter, with the register file
=============================================  ========  =========  ===========

Both meet the clock. The latest stage is the mixers' 16 x 8 partial products
from the NCO output register. Synthesized again on ``4eaa620`` for shorter
clocks, the upconverter alone still met a 650 ps clock and missed a 600 ps
clock by 56 ps with the same stage latest, so that stage takes about 656 ps
with estimated wires, clock to output included.

Gate-level simulation and layout of the path alone were not run.
