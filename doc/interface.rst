Albacore-DUC interface
======================

The block has three clock domains. ``tx_clk`` runs the carrier path, the
anti-signal path, the RLS engine and every configuration register.
``obs_clk`` runs the observation front ends and three status registers.
``pclk`` runs only the APB slave, which holds no configuration. Each APB access
crosses to the domain that owns the register through a request and
acknowledge handshake, so a reset of one domain leaves the registers of the
others as they are. Function, arithmetic and timing of the signal paths are in
the specification.

Ports
-----

All ports are scalars or packed vectors. A clock of "async" means the port
may change at any time.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``tx_clk``
     - in
     - 1
     -
     - Transmit clock, 1000 ps. One composite sample per cycle.
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - Reset of the tx domain, active low.
   * - ``obs_clk``
     - in
     - 1
     -
     - Observation clock, 1333.3 ps, with no phase relation to ``tx_clk``.
   * - ``obs_rst_n``
     - in
     - 1
     - async
     - Reset of the obs domain, active low.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, with no phase relation to the other clocks.
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the APB side, active low.
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan clock, 10 ns. Shifts every chain and clocks the APB side in
       scan mode.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable.
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. Bypasses the reset synchronizers and puts ``scan_clk`` on
       the APB side.
   * - ``scan_occ_sel``
     - in
     - 1
     - static
     - Domain of an at-speed capture, 0 for tx and 1 for obs.
   * - ``scan_occ_double``
     - in
     - 1
     - static
     - Two capture pulses instead of one.
   * - ``scan_occ_trigger``
     - in
     - 1
     - async
     - A rising edge asks for the capture pulses.
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs. Low until the chains are stitched.
   * - ``car_tdata``
     - in
     - 64
     - ``tx_clk``
     - Carrier beat. Carrier 0 I in 15:0, carrier 0 Q in 31:16, carrier 1 I
       in 47:32, carrier 1 Q in 63:48, each Q1.15.
   * - ``car_tvalid``
     - in
     - 1
     - ``tx_clk``
     - The beat on ``car_tdata`` is valid. There is no ready.
   * - ``dac_data``
     - out
     - 32
     - ``tx_clk``
     - Composite sample ``{Q, I}``, I in 15:0. Zero from reset until the
       first sample that a beat reaches.
   * - ``obs_data_i``
     - in
     - 14
     - ``obs_clk``
     - Observation sample, I. Sampled on every edge, ignored in reset.
   * - ``obs_data_q``
     - in
     - 14
     - ``obs_clk``
     - Observation sample, Q.
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - Byte address. Bit 11 selects the obs registers.
   * - ``apb_sel``
     - in
     - 1
     - ``pclk``
     - APB select.
   * - ``apb_enable``
     - in
     - 1
     - ``pclk``
     - APB access phase.
   * - ``apb_write``
     - in
     - 1
     - ``pclk``
     - High for a write.
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - Write data.
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - Read data with ``apb_ready``. Zero for a write and for an access that
       ends with an error.
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - High for one cycle at the end of an access, low otherwise.
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - With ``apb_ready``, the access ended with an error and changed
       nothing.

Register access
---------------

The APB side takes an access in its first access-phase cycle
(``apb_sel`` and ``apb_enable`` high) and holds ``apb_ready`` low until the
owning domain has answered. An access to a tx or obs register takes six
``pclk`` cycles, counting the setup cycle, so ``apb_ready`` is sampled on the
fifth edge after the setup edge. That is four wait states. Accesses are
served one at a time.

Reserved bits read as zero and ignore writes, apart from the refused values
below. The access types are these.

======  ====================================================================
type    meaning
======  ====================================================================
RW      Read and write.
RO      Read only. A write ends with ``apb_slverr``.
W1C     Read. Writing 1 clears the bit and writing 0 leaves it.
WC      Read. Any write clears the register and ends without error.
WO      Write only. A read returns zero and ends without error.
======  ====================================================================

An access ends with ``apb_slverr`` and changes nothing when

* its address is not in the map below, is not a multiple of four, or names a
  band at or above ``NUM_BANDS``,
* it writes a read-only register,
* it writes a value that the register refuses (``BAND_LOOP_DELAY`` above 96,
  ``BAND_LAMBDA`` outside 4 to 12, a weight write of I or Q or a commit
  while the band's ``rls_enable`` is 1),
* or the domain that owns the register is in reset, or was reset during the
  access (see Resets).

The whole written word is compared, so a ``BAND_LOOP_DELAY`` or
``BAND_LAMBDA`` write with a legal field and a reserved bit set is refused.

Registers
---------

tx registers
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 7 14 45

   * - address
     - register
     - bits
     - type
     - reset
     - meaning
   * - 0x000
     - ``VERSION``
     - 31:0
     - RO
     - 0x0001_mmnn
     - Version 1 in 31:16, ``METAL_REVISION`` (mm) in 15:8, ``NUM_BANDS`` in
       7:0. ``METAL_REVISION`` reads 0 on the base layers and 1 on metal
       fix 1, which is made on the two-band layout only, so with two bands
       the base reads 0x0001_0002 and the fix 0x0001_0102.
   * - 0x004
     - ``CONTROL``
     - 0
     - RW
     - 0
     - ``enable``: carrier input on.
   * -
     -
     - 1
     - WO
     - 0
     - ``sync``: writing 1 requests a sync. Reads as 0.
   * - 0x008
     - ``STATUS``
     - 0
     - RO
     - 0
     - ``locked``: the input holds a beat phase.
   * -
     -
     - 1
     - RO
     - 0
     - ``synced``: a sync has taken effect since the lock.
   * -
     -
     - 2
     - W1C
     - 0
     - ``missing``: a beat slot had no valid beat.
   * -
     -
     - 3
     - W1C
     - 0
     - ``extra``: a valid beat came outside a beat slot.
   * - 0x00C
     - ``MISSING_COUNT``
     - 31:0
     - WC
     - 0
     - Missing beats since the last write, saturating at 0xFFFF_FFFF.
   * - 0x010
     - ``CARRIER0_FREQ``
     - 31:0
     - RW
     - 0
     - Carrier 0 word ``w0``. Applies from the next sync.
   * - 0x014
     - ``CARRIER1_FREQ``
     - 31:0
     - RW
     - 0
     - Carrier 1 word ``w1``. Applies from the next sync.
   * - 0x018
     - ``SYNC_COUNT``
     - 31:0
     - RO
     - 0
     - Syncs that took effect since the tx reset, wrapping.
   * - 0x01C
     - ``LATENCY``
     - 31:0
     - RO
     - 230
     - Carrier input to DAC output, in ``tx_clk`` cycles.

The registers of band ``b`` start at ``0x100 + 0x100 b``. Offsets from 0x80
to 0xFC of a band are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 7 14 43

   * - offset
     - register
     - bits
     - type
     - reset
     - meaning
   * - 0x00
     - ``BAND_CONTROL``
     - 1:0
     - RW
     - 0
     - ``product``, 0 to 3 as in the specification. Applies from the next
       sync.
   * -
     -
     - 8
     - RW
     - 0
     - ``band_enable``: the anti-signal is added.
   * -
     -
     - 9
     - RW
     - 0
     - ``rls_enable``: the RLS updates the weights.
   * -
     -
     - 10
     - RW
     - 0
     - ``probe_enable``: the loop probe accumulates.
   * - 0x04
     - ``BAND_FREQ``
     - 31:0
     - RW
     - 0
     - Band word ``k``. Applies from the next sync.
   * - 0x08
     - ``BAND_TERM_SHIFT``
     - 31:0
     - RW
     - 0
     - Left shift of each term, 4 bits per term, term 0 in 3:0.
   * - 0x0C
     - ``BAND_LOOP_DELAY``
     - 7:0
     - RW
     - 0
     - ``D``, 0 to 96 band samples. A write of more ends with
       ``apb_slverr``.
   * - 0x10
     - ``BAND_LOOP_CORR_I``
     - 15:0
     - RW
     - 0
     - Loop-correction word, I, Q4.12.
   * - 0x14
     - ``BAND_LOOP_CORR_Q``
     - 15:0
     - RW
     - 0
     - Loop-correction word, Q, Q4.12. A write marks the word valid.
   * - 0x18
     - ``BAND_LAMBDA``
     - 3:0
     - RW
     - 8
     - ``m``, 4 to 12. A write of another value ends with ``apb_slverr``.
   * - 0x1C
     - ``BAND_DELTA``
     - 31:0
     - RW
     - 0x0080_0000
     - Start value of the diagonal of P, Q16.16 (128.0).
   * - 0x20
     - ``BAND_P_BOUND``
     - 31:0
     - RW
     - 0x4000_0000
     - Largest diagonal of P above which the division by lambda is skipped.
   * - 0x24
     - ``BAND_STATUS``
     - 0
     - RO
     - 0
     - ``loop_corr_valid``: the correction word was written since the last
       sync or realignment.
   * -
     -
     - 3:1
     - RO
     - 1
     - ``hold_reason``: 0 none, 1 ``rls_enable`` low or no frame, 2
       correction word stale, 3 fewer than ``D + 8`` error entries since the
       acknowledge, 4 basis index below 8, 5 no new pair. It shows the holds
       of an update, also while the band probes.
   * -
     -
     - 4
     - RO
     - 1
     - ``holding``: the band is held with no update.
   * - 0x28
     - ``BAND_UPDATE_COUNT``
     - 31:0
     - RO
     - 0
     - Updates of the band.
   * - 0x2C
     - ``BAND_ERROR_POWER``
     - 31:0
     - RO
     - 0
     - ``rs(ea_i^2 + ea_q^2, 16, 32)`` of the latest update.
   * - 0x30
     - ``BAND_PROBE_CORR_I``
     - 31:0
     - RO
     - 0
     - Loop probe correlation, I.
   * - 0x34
     - ``BAND_PROBE_CORR_Q``
     - 31:0
     - RO
     - 0
     - Loop probe correlation, Q.
   * - 0x38
     - ``BAND_PROBE_POWER``
     - 31:0
     - RO
     - 0
     - Loop probe power.
   * - 0x3C
     - ``BAND_WEIGHT_COMMIT``
     - 31:0
     - WO
     -
     - Any write asks for a bank swap at the next basis vector.
   * - 0x40 + 8t
     - ``BAND_WEIGHT`` I, term ``t``
     - 31:0
     - RW
     - 0
     - Write: stages I from 23:0. Read: I of the active bank, sign-extended,
       and keeps Q of the same weight for the next Q read.
   * - 0x44 + 8t
     - ``BAND_WEIGHT`` Q, term ``t``
     - 31:0
     - RW
     - 0
     - Write: writes ``{Q, staged I}`` to the idle bank, Q from 23:0. Read:
       the Q kept by the latest I read, sign-extended.

The registers from 0x24 to 0x38 show the RLS engine's values at the read, and
their reset values are the engine's after a tx reset.

One staged I and one kept Q serve every term and every band. A Q write pairs
with the most recent I write, and a Q read returns the Q of the most recent I
read, so software writes and reads a weight as I then Q with no other weight
access between them.

obs registers
~~~~~~~~~~~~~

Every obs register is read only.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 7 10 51

   * - address
     - register
     - bits
     - type
     - reset
     - meaning
   * - 0x800
     - ``OBS_STATUS``
     - 0
     - RO
     - 0
     - ``aligned``: the obs frame has restarted since the obs reset.
   * - 0x804
     - ``OBS_INDEX``
     - 15:0
     - RO
     -
     - Band-sample index of band 0 on the obs side.
   * - 0x808
     - ``OBS_SAMPLE``
     - 31:0
     - RO
     - 0
     - Latest observation sample, Q in 31:16 and I in 15:0, each
       sign-extended from 14 bits.

Sync and working copies
-----------------------

``CARRIER0_FREQ``, ``CARRIER1_FREQ`` and each band's ``BAND_FREQ`` and
``product`` are double-buffered. The datapath uses working copies that are
taken from the registers on the sync beat, so a register write between syncs
changes nothing that the datapath sees. A band's words count as changed when
this sync's band word, product or either carrier word differs from the
previous sync's. Before the first sync every working copy is zero. All other
fields act on the datapath and on the RLS as soon as they are written. An
update in progress may take the old or the new value of ``BAND_LOOP_DELAY``,
``BAND_LAMBDA`` and the loop-correction word.

A sync marks every band's correction word stale, and so does the
acknowledge of a realignment (see Clock-domain crossings). The loop probe
procedure in the specification then writes it again.

Clock-domain crossings
----------------------

Every synchronized bit goes through ``sync_cell``. Words cross only as held
data beside a level or toggle, and are stable from at least one source cycle
before the level or toggle changes until the far side has taken them.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - signal
     - from, to
     - kind
     - rule
   * - APB request, one per domain
     - pclk, tx or obs
     - level
     - Raised with the held address, write flag and write data, lowered when
       the access ends. The far side makes one request pulse for each rise.
   * - held address, write flag, write data
     - pclk, tx and obs
     - held words
     - Loaded on the edge that raises the request. Not reset.
   * - APB acknowledge
     - tx or obs, pclk
     - level
     - Raised with the held read data and error, lowered once the request
       has fallen.
   * - held read data and error
     - tx or obs, pclk
     - held words
     - Loaded on the edge that raises the acknowledge. Not reset.
   * - far start
     - tx or obs, pclk
     - level
     - High from the far reset until 64 far cycles after its release. The
       far side takes no request meanwhile, and the APB side ends a request
       in flight with ``apb_slverr``.
   * - far core reset
     - tx or obs, pclk
     - level
     - A new access to a domain seen in reset ends with ``apb_slverr``.
   * - restart toggle
     - tx, obs
     - toggle
     - Changes two ``tx_clk`` cycles after a band-sample boundary, on a sync
       and when a realignment is pending.
   * - restart index and band words
     - tx, obs
     - held words
     - The boundary's band-sample index (0 for a sync) and the working band
       words, loaded one cycle before the toggle changes. Not reset.
   * - realignment request toggle
     - obs, tx
     - toggle
     - Reset to 0 and changed once, three ``obs_clk`` cycles after the obs
       side leaves reset.
   * - restart acknowledge toggle
     - obs, tx
     - toggle
     - Changes once for each restart that the obs side places.

The obs side takes the restart index and words on the edge after its
synchronized toggle changes, and raises ``obs_restart`` for one cycle exactly
four ``obs_clk`` edges after the edge on which the synchronizer output
changed. The observation port register loads on that edge too, so sample 0 of
the new frame is the sample captured on the edge that raises ``obs_restart``.
That edge comes 11.7 to 13.0 ns after the ``tx_clk`` edge that samples the
first beat of the boundary's band sample at the port, and one ``obs_clk``
cycle later when the synchronizer resolves late. The obs side then changes its
acknowledge toggle, and the tx side gives ``obs_acknowledged`` for the latest
restart, with ``realigned`` as well when that restart answered a realignment
request. A realignment request that arrives while a restart is outstanding
cancels it, because the obs side was reset meanwhile, and the restart that
answers the request replaces it. For three ``obs_clk`` cycles after its reset
the obs side follows the restart toggle without acting on it, since a change
it saw in reset cannot be placed in time.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - resource
     - requests
     - outcome
   * - weight banks of a band
     - APB weight write or commit, RLS update
     - While ``rls_enable`` is 1 the APB write or commit ends with
       ``apb_slverr`` and changes nothing. The write that clears
       ``rls_enable`` also makes the engine abandon an update of that band
       in progress, so from the next APB access on only the APB writes the
       banks. APB reads are served at any time.
   * - weight readback
     - APB read of I, bank swap
     - The I read and the Q kept with it come from the bank that is active
       in the cycle in which the read reaches the bank. A Q read after a swap
       still returns the Q of that weight. A swap takes effect at the next
       basis vector, or at once before the first sync after ``tx_rst_n``.
   * - weight banks of a band
     - APB weight write before the first basis vector of a new frame, sync
       that changed the band's words
     - The sync clears both banks at the new frame's first basis vector, so
       the write is lost. Weights are written after that vector.
   * - RLS update
     - sync
     - The update in progress is discarded. P of every band is written with
       ``delta I`` before the band's next update.
   * - frequency registers
     - APB write, sync, in the same ``tx_clk`` cycle
     - The sync takes the register as it was before the write. The written
       value applies from the next sync.
   * - ``STATUS`` 3:2
     - W1C write, new beat event, in the same cycle
     - The event wins and the bit stays set.
   * - ``MISSING_COUNT``
     - write, missing beat, in the same cycle
     - The count becomes 1.
   * - ``BAND_LOOP_CORR_Q``
     - write, sync or realignment, in the same cycle
     - The word is written and marked stale, since it was measured before
       the restart.
   * - ``CONTROL.sync``
     - write, beat, in the same cycle
     - The beat is the sync beat. This holds for the locking beat too, when
       one write sets ``enable`` and ``sync``. A write that arrives while a
       sync is being taken stays pending and gives a second sync.
   * - ``CONTROL.sync``
     - write, sync still travelling through the pipeline
     - The second sync waits until the last NCO of the first has restarted,
       230 cycles after the first sync beat.
   * - obs frame
     - sync or realignment less than 32 ``tx_clk`` cycles after the previous
       restart was sent
     - The restart is sent at the next band-sample boundary with that
       boundary's index. No two restarts leave the tx side within 32 cycles.
   * - two-port register file (error buffer, P, carrier delay)
     - read and write of one address in one cycle
     - The read returns the old word.
   * - basis history RAM
     - read and write of one address in one cycle
     - Cannot happen. A write cycle reads the old word, and the generator
       serves reads only in cycles without a write.
   * - APB side
     - access to tx and access to obs
     - One access at a time. A new access waits, with ``apb_ready`` low,
       until the previous domain has released its acknowledge.

Resets
------

Each reset asserts at once and is released through a two-stage synchronizer
of its own clock, so each domain leaves reset two of its cycles after the pin
rises. The minimum lengths are the specification's. The tx and obs minimums
are 32 ns, so the APB side always sees the far reset.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 24 24

   * - reset
     - minimum length
     - effect of this reset alone
     - APB access during it
     - APB access right after it
   * - ``tx_rst_n``
     - 32 ``tx_clk`` cycles
     - Clears the tx domain: lock, sync, frame, filters, NCOs, every tx
       register, both weight banks and the bank select, RLS state. Carrier
       beats are ignored. The block restarts with a sync.
     - An access to a tx register reaches nothing. Its ``apb_ready`` and
       ``apb_slverr`` are sampled on the second ``pclk`` edge after its
       setup edge. An access in flight when the reset asserts ends with
       ``apb_slverr``, unless the tx side had already answered it. Either
       way the reset clears what it wrote. obs registers are served as
       usual.
     - The APB side sees the release two to three ``pclk`` cycles after the
       tx domain leaves reset. An access decided before then ends with
       ``apb_slverr``. A later one waits until the tx side takes requests,
       64 ``tx_clk`` cycles after its release, and completes.
   * - ``obs_rst_n``
     - 24 ``obs_clk`` cycles
     - Clears the obs domain and the observation port register. RLS updates
       stop and the weights are held. On release the obs side asks for
       realignment, and the tx side restarts the obs frame at its next
       band-sample boundary without a sync. The tx output does not change.
     - As for ``tx_rst_n``, for the obs registers.
     - As for ``tx_rst_n``, with 64 ``obs_clk`` cycles.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Clears the APB side and its handshake state. Configuration in the tx
       and obs domains is kept.
     - The access in progress is cut off and gets no ``apb_ready``. It either
       completes in the far domain once with its own address and data, or
       does not happen.
     - The first access waits two ``pclk`` cycles for the synchronizers and
       completes as usual.

A tx reset alone can restart the obs frame once at an arbitrary time with the
index and words of the last restart, because the restart toggle returns to
its reset value. The RLS is in reset then, and the sync that follows restarts
the obs frame properly.

Verification
------------

The register unit test (``tests/unit/registers``) runs the four register and
link units with models of the synthesizer's weight banks, the carrier input's
frame signals and the RLS status. It runs in these settings:

* the three clock periods with three phase relations,
* ``obs_clk`` at 1337 ps, so that the phase drifts,
* three bands,
* tx and obs resets of eight cycles, to show the margin below the minimum
  lengths,
* ``pclk`` at 2 GHz with ``presetn`` still held for 40 ns. At the nominal
  clocks both far sides take the held words and answer within one ``pclk``
  cycle, which would hide a held word or an acknowledge that changes too
  early.

The test checks every
register's reset value and access type, the refused values, unmapped
addresses and bands, the sync capture and ``words_changed``, weight staging,
commit and pair reads across a swap, and every request that reaches a
register block against the access that was issued.

Each reset is asserted
alone, for its minimum length, in every cycle of its own clock over an access
and beyond its end, with a write and with a read, and is followed by an
access on the next ``pclk`` edge. Obs resets in every ``tx_clk`` cycle of two
band samples check the realignment, and every obs restart is checked for the
four-cycle delay, its index and words, and its acknowledge, which must not
reach the tx side before the obs side has placed the restart. Broken copies of
the units show that the test fails on each fault it is meant to catch.

The test simulates the RTL only. Synchronizer metastability, gate-level
timing and the constraints of the crossings are not covered by it.
