Top-level verification
======================

The top-level testbench ``albacore_duc_tb`` (``tb/``) drives Albacore-DUC
through its ports only. It was written from the specification, the interface
document and the port list of ``albacore_duc``, and it checks the DAC output,
the register responses and the behaviour of the closed loop against them. The
reference model supplies the expected DAC samples of the open-loop
scenarios. Everything else the bench works out itself.

The same binary serves every run. A run is chosen by its plusargs, and the
sign-off adds ``+period_ns=1`` for the ``tx_clk`` period. ``obs_clk`` and
``pclk`` follow from it at 4/3 and 10 periods. Each run prints one
``BENCH FAIL`` line for each check that fails and ends with ``BENCH PASS``
only when every check passed and at least one ran. A watchdog ends a run that
stops making progress, and a run that cannot reach a check fails.

Testbench
---------

The bench has these parts, all in the top module and its include files.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - function
   * - clocks
     - The three clocks are placed from absolute times, so ``obs_clk`` keeps
       exactly four periods to three of ``tx_clk``. Their phases are drawn
       from the seed and no two edges come within 5% of a ``tx_clk`` period.
       ``pclk`` can be stretched by whole ``tx_clk`` periods, which lets the
       bench put an APB setup edge on a chosen ``tx_clk`` cycle.
   * - APB host
     - Drives every input on falling edges and reads on falling edges. It
       records the ``tx_clk`` cycle of each setup edge and the number of
       ``pclk`` cycles to ``apb_ready``. A second form of the access stops
       when ``presetn`` cuts it off.
   * - carrier source
     - Plays a vector file cycle by cycle, sends constant, impulse or
       multi-tone beats on a grid of one beat in four cycles, or sends
       nothing. Cycles without a valid beat carry random data.
   * - transmitter and receiver
     - ``y = x + a3 x |x|^2`` on each DAC sample (``a3 = -0.4 + 0.15j``),
       held for one ``tx_clk`` period. The receiver takes ``y`` after a
       fixed delay of 36 cycles on every ``obs_clk`` edge, applies a gain of
       0.8 at 0.9 rad and quantizes it to 14 bits.
   * - in-band meters
     - Mix ``y``, and separately its distortion term alone, down by each
       band's frequency and filter it with four 32-sample boxcars in real
       arithmetic. The distortion alone is the leakage that the band would
       carry without cancellation, so the depth is measured on the same
       samples as the output.
   * - monitors
     - Compare ``dac_data`` with the model sample by sample, find the
       restart of a carrier NCO in the DAC output, record an impulse
       response, count DAC samples and zero samples.

The closed loop puts band 0 on product 0 at 40 MHz and band 1 on product 1 at
227.5 MHz. Carrier 0 sits at 102.5 MHz and carrier 1 at 165 MHz, each
-12 dBFS and made of three tones within 0.5 MHz of its centre. Every carrier,
product and image of the loop then falls on a multiple of 31.25 MHz from both
bands, where the decimators and the meters have nulls. The term shifts are
3, 7, 7 and 11 for terms 0 to 3 and again for 4 to 7, ``BAND_P_BOUND`` is
256.0 and the loop delay register is set from the bench's delay, ``D = 8``.

The loop-correction word comes from the procedure of the specification on
both bands at once: a test weight of +0.5 and then -0.5 on term 0, 64 probe
pairs each, ``G = -(CORR1 + CORR2) / (POWER1 + POWER2)`` and ``c = 1/G`` in
Q4.12. A probe has no done flag, so the bench reads ``BAND_PROBE_POWER``
until two reads 300 cycles apart agree.

Sync timing
~~~~~~~~~~~

The vector files ask for a later sync on a given beat. A sync takes the first
locked beat after the write reaches the tx side, and that time is fixed for a
given phase of ``pclk`` against ``tx_clk``. Each open-loop run measures it
first. With constant beats on carrier 0 it switches the carrier word between
0 and half a turn and writes ``CONTROL.sync`` with its setup edge on each of
the four ``tx_clk`` cycles of a beat. The first DAC sample of the new word
shows the sync beat ``n_s`` on edge ``E_0 + 231 + 4 n_s``. The four offsets
from setup edge to sync beat must be four consecutive numbers, and the
smallest is the latency that later syncs are aimed with. The sync of
``second_sync`` can then be set up on any of the four cycles that reach beat
1029.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - checks
     - covers
   * - ``+test=open``
     - Sync timing, then the four scenarios of ``tests/cases/`` from a reset
       each, ``second_sync`` four times with its later sync set up on each
       of the four cycles that reach beat 1029: every DAC sample from
       ``E_0 + 16`` on equals ``out[p]``, ``LATENCY``, ``STATUS``,
       ``MISSING_COUNT`` and ``SYNC_COUNT`` after the file, and after the
       later sync the weights of the band whose word changed read zero and
       the other band's read as written.
     - every case, DR3, DR4, R2.4
   * - ``+test=workload``
     - Carrier latency from an impulse, in-band power with zero weights, the
       correction procedure, 48 updates on both bands, depth over the next
       8,192 cycles, update intervals by polling.
     - DR1, DR2 (one sync), figures
   * - ``+test=resets +seed=1``
     - Random start, then a short exact check. ``obs_rst_n`` and ``presetn``
       alone in mid-traffic of an exact scenario, ``tx_rst_n`` alone in
       mid-traffic, the restart after it, each reset over each cycle of an
       access, and all three together.
     - DR4, DR7, DR8
   * - ``+test=restarts +seed=2``
     - The same from another random start and other clock phases, without
       the resets across an access.
     - DR4, DR7
   * - ``+test=registers``
     - Reset values, access types, refused values, unmapped addresses and
       bands, refused weight writes, pair reads across a swap, access length,
       the ``obs_clk`` edge that an ``OBS_SAMPLE`` read takes.
     - interface
   * - ``+test=version``
     - Random start, then a ``VERSION`` read set up on the first ``pclk``
       edge after ``tx_rst_n``, ``obs_rst_n`` and ``presetn`` alone and after
       all three together, repeated while refused. Then pairs of accesses
       with no idle cycle between them: ``VERSION`` with ``CONTROL``,
       ``LATENCY``, writes to ``VERSION``, the misaligned and unmapped
       addresses of register number 0, a band above ``NUM_BANDS``, the
       first and last band's ``BAND_CONTROL`` with ``band_enable`` (bit 8) set
       and clear, and ``OBS_STATUS``.
     - interface, metal fix 1 review
   * - ``+test=syncs``
     - Four locks on grids that move by 1, 30 and 31 cycles, so that the
       sync beat takes all four ``tx_clk`` phases and the later restarts land
       one cycle after, two before and one before a band-sample boundary of
       the previous obs frame. Each sync: holds and first update, the
       correction procedure and convergence after 48 updates. Then two locks
       on grids that move by 26 cycles, each with one timed read of band 0's
       ``BAND_STATUS``.
     - DR2, DR5, R2.2
   * - ``+test=loop``
     - With fixed weights and no observation input, every update error is
       zero and the weights stay. With zero beats and a tone of 2,048 on
       each band's frequency at the observation input, the error power is
       within 1% of ``rs((162 * 4 * 2048)^2, 16, 32)``. Then, with
       ``m = 4``, the run checks convergence from zero weights for the basis
       turned to 0, 90, 180 and 270 degrees, carrier 1 off for at least 85
       updates and back, ``obs_rst_n`` on converged bands, ``tx_rst_n`` while
       both bands update and convergence after it, and a sync that retunes
       band 1 while it updates alone.
     - DR1, DR6, DR7, DR15, R2.3, R2.4
   * - ``+test=delay``
     - A loop delay of 64 band samples: correction procedure and convergence,
       with the output never above the leakage in any 1,024-cycle block.
     - R2.1
   * - ``+test=capture``
     - Band 0 alone with a loop delay of 0, then with an ``alpha`` at or
       below 0 and with one below ``2^15``. Band 1 probing alone with a loop
       delay of 0 shows reason 5 between a failed try and the pair's entry.
       Then capture mode: the pulse count, spacing and delay of each clock
       controller, the obs frame after obs pulses, and ``tx_rst_n`` over one
       capture pulse.
     - RLS steps 5 and 6, pair retry, clocking, scan capture
   * - ``+test=lock_sync``
     - Lock timing, then ``lock_sync`` four times after ``tx_rst_n``, with
       beats running before one write of ``CONTROL`` with enable and sync,
       and the locking beat in each of the four ``tx_clk`` phases against
       the write: every DAC sample from ``E_0 + 16`` to ``E_0 + 2063``
       equals ``out[p]``, ``STATUS``, ``MISSING_COUNT`` and ``SYNC_COUNT``.
     - Sync, a pending sync on the locking beat
   * - ``+test=pairs``
     - First band 0 with a loop delay of 0: one update after a sync (frame
       A), then a second sync with the same words fewer than 128 band
       samples later and one update of frame B, whose weights and
       ``BAND_ERROR_POWER`` must match the update with frame B's ``U[j]``
       and ``yr[j]``. Then updates while ``BAND_LOOP_DELAY`` is raised by 24
       and by 8, lowered by 1 and by 3, and raised to 96 between two runs
       of one frame. The pair of each update is found from the weights and
       error powers read back, and the pairs since the sync must rise
       strictly. Last, 48 raises of the loop delay by 40 from 2 and from 7,
       each reaching the band on its own tx cycle near the start of an
       update, and ``BAND_UPDATE_COUNT`` may advance at most once before
       each lowering three pair periods later.
     - RLS update step 3 across a sync, pair selection

Open-loop scenarios
~~~~~~~~~~~~~~~~~~~

The bench programs the configuration words, writes and commits the weights
of both banks, writes ``CONTROL`` with enable and sync and then plays the
beats file, so that the pending sync takes effect on the locking beat, which
is beat 0. After the last cycle of the file it keeps sending zero beats on
the grid, which changes no compared sample and keeps ``MISSING_COUNT`` at the
file's count.

Sync written with the enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``test=lock_sync`` the beats already run when one write of ``CONTROL``
sets enable and sync, so the lock cannot come before the request and the
sync must take the locking beat. The bench first measures which beat locks.
With constant beats on carrier 0 and both bands off, it makes the same write
after ``tx_rst_n`` with its setup edge at a fixed distance from each of the
four grid positions. The first nonzero DAC sample is ``out[201]`` on edge
``E_0 + 217``, and its carrier NCO phase is zero whichever beat takes the
sync, so it shows the locking beat alone. The four offsets from setup edge to
locking beat must be four consecutive numbers. The phase of a position is its
offset less the smallest, so phase 0 is the earliest beat that the write can
lock on.

Each position then gets ``tx_rst_n``, the configuration words and weights of
``lock_sync`` and sixteen beats of random data on the grid before the file's
beat 0, which the bench puts on the locking beat that the measurement gave.
The comparison of 2,048 samples covers the band frame, the basis, band and
carrier NCO restarts and the first anti-signal samples, which all count from
the sync beat. Term 4 of the sync beat, which is zero after ``tx_rst_n``,
carries the only weight. Terms 5 to 7 carry none and are not seen. The run
checks that each of the four phases was run.

The run fails on the RTL before the sync mend (``runs/signoff_sync_pairs.rst``).

Pair checks
~~~~~~~~~~~

All three parts of ``test=pairs`` drive band 0 with constant beats and a
constant observation input, so the error of every pair is one known value.
The bench cannot see which pair an update took, so it carries a bit-exact
copy of the model's update and searches for the sequence of pairs whose
results match the weights and ``BAND_ERROR_POWER`` read back. The basis
vectors of each frame come from ``tests/cases/pairs.basis.hex``, which
``model/make_pair_vectors.py`` writes with the reference model and CI
checks. The search takes pairs up to 40 band samples older than the newest
possible one, and further back by as much as the loop delay rose while the
update can have run. A power read between two equal update counts belongs to
the last update; where no sequence fits that, a second search lets it belong
to the next one.

The third part raises the loop delay across the start of an update. Band 0
updates once per pair period, with ``D = 2`` in one frame and ``D = 7`` in
the next. An update starts one cycle after its error arrives, and a write
reaches the band 16 cycles after its setup edge, so the bench sets up each
raise by 40 on a chosen tx cycle by stretching ``pclk``. The 24 raises of a
frame reach the band from 13 cycles before to 10 cycles after the start of
the update of pair ``j``, one tx cycle apart, and the second frame repeats
them with ``pclk`` moved by part of a tx period. Since the pair period is 6
modulo the ``pclk`` period, ``pclk`` edges alone would reach every other
cycle. The window keeps ten cycles of margin around the start, against the
cycle or two by which the arrival of an error can move with the obs restart.

The delay is lowered again 771 cycles after the start, just after pair
``j + 24`` is due, which the band then takes at once. That update ends before
pair ``j + 32``, on which the next raise is timed. We check that

* ``BAND_UPDATE_COUNT`` advances at most once between a raise and its
  lowering, which allows for an update that had already started,
* the raises that reach the band before the start see no update and the later
  ones see one, so the window holds the start,
* the weights and error powers read back after each frame fit one sequence of
  pairs that rises strictly.

Over each hold the weights stay the same, so the update at the lowering has
the same error power whichever pair it takes. The bench therefore reads term 0
of the weights once in each hold, and the search keeps only the pairs that
give it. A read across the count of an update may hold the weights before or
after that update.

These checks have limits. The search pins ``j`` but not the error index, so
an update that used the right ``j`` with a wrong error entry would pass. The
basis is close to rank one. The ``BAND_STATUS`` reason 5 read after a raise
of the delay does not tell a good design from a bad one. A lowering of the
delay by 1 to 7 during updates retakes no pair even with the pair kept by its
error index, since the next pair is due before the engine is free, so that
case is covered only by the raise by 8. The raises across the start of an
update are placed from the timing of the frame, not from what the ports
show, so they rely on the start cycle given above. They cover updates of one
band with one size of raise, not probe pairs or an engine shared with
another band. Each raise meets an update that starts as its error arrives,
not one whose pair has waited for the engine to finish another job.

The first two parts fail on the RTL before the pair mends
(``runs/signoff_sync_pairs.rst``), and the third on the RTL before the
ready-flag mend (``runs/signoff_ready_pair.rst``).

Closed-loop checks
~~~~~~~~~~~~~~~~~~

The workload must show at least 20 dB between the leakage and the output on
the same 8,192 samples after 48 updates of each band. The review runs ask
15 dB on 4,096 samples after 48 updates as the sign that a loop has
converged. The workload also checks that the output with zero weights equals
the leakage within 0.5 dB, which validates the meters.

===================================================================  =====  ==================  ================================
loop                                                                 limit  depth measured      run
===================================================================  =====  ==================  ================================
workload, seeds 1 to 3                                               20 dB  24.0 to 33.9 dB     bench on ``620a2c3``
review runs                                                          15 dB  18.6 to 37.7 dB     bench on ``7575dba``
a loop that does not converge, or converges the wrong way as in DR1         near or below 0 dB  bench on ``7575dba``
band-limited noise carriers of 1 MHz                                        11 to 28 dB         bench trial on ``620a2c3``
the reference model's closed loop                                           29.3 dB             ``make model-test``, ``4dcd1c0``
===================================================================  =====  ==================  ================================

The limit is the basis filtering. The basis passes the decimator and the
anti-signal the interpolator, and across the product's bandwidth their droop
is a filter that eight weights on two beats cannot follow. That is why the
carriers are narrow groups of tones rather than band-limited noise.

The loop gain that the probe measured on ``620a2c3`` is 0.31 to 0.37, below
the 0.51 that the gains of the two paths give, because the receiver samples
the held DAC output and the pair sees the spread of both decimators. The
correction word takes it out, so it does not limit the depth.

Observation sample timing
~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the register run the bench puts its own ``obs_clk`` cycle
count on ``obs_data_i`` and the complement on ``obs_data_q``, so the value
of an ``OBS_SAMPLE`` read names the edge that took it. The request passes
two synchronizer edges on the obs side, the handshake target raises its
request to the register block on the third and the block reads on the
fourth. Each of eight reads must therefore return the sample of the fourth
``obs_clk`` edge after the ``pclk`` edge that takes the access. ``pclk`` is
stretched by one ``tx_clk`` period before each read, so the reads see
different phases of ``obs_clk``. The wait states cannot show an early read,
because the obs side answers within one ``pclk`` cycle either way.

Entry hold after a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~

An error entry counts toward the ``D + 8`` of the hold only when it was
written after the obs side acknowledged the latest restart. The last two
syncs of ``test=syncs`` start their grids 26 cycles after a multiple of 32
from the grid before, which brings an entry of the old obs frame six or seven
cycles after the restart toggle, before the acknowledge can come back. With
``D = 8`` the hold of band 0 ends 37 or 38 cycles after
``sync_edge + 32 (D + 8)``. A read set up 6 cycles after that point takes the
status 21 cycles after it and must show the hold with reason 3. Had the old
entry counted, the hold would end 32 cycles sooner, 5 cycles after that
point. These times come from a scratch copy of the bench with a monitor
inside the design, which is not part of the bench. Two syncs are used so that
the restarts meet the acknowledge toggle at both of its values.

Resets
~~~~~~

Each reset is held for exactly its minimum of the specification, 32
``tx_clk``, 24 ``obs_clk`` or 4 ``pclk`` rising edges, and released at a
random point of the next low phase. The first access after a reset starts on
the next ``pclk`` edge. An access to the reset domain may end with
``apb_slverr`` until the far side takes requests, with read data zero, and is
repeated until it completes. Six more pulses of ``tx_rst_n`` and six of
``obs_rst_n`` are each followed, 10 to 60 cycles of their clock after the
release, by a read of an unmapped address with bit 7 set (0x188 and 0x888).
Such a read may wait for the far side to take requests, and it must still
end with ``apb_slverr``, so the held address did not change while it waited.

From the setup edge of an access to beyond its end, the bench asserts one
reset in each cycle: ``tx_rst_n`` in each of 75 ``tx_clk`` cycles over a
write and a read of ``BAND_TERM_SHIFT`` of band 1, and ``obs_rst_n`` in each
of 57 ``obs_clk`` cycles over a read of ``OBS_SAMPLE`` while the observation
input is constant. ``presetn`` is asserted in each ``tx_clk`` cycle of the
first 25, in which the request crosses to the tx side, and in every fifth
cycle after that, over the same write and read. After a far reset the
register reads its reset value, and a read that completed returned the old
value or the reset value. After ``presetn`` the register holds the old or
the written value, ``CARRIER0_FREQ`` and ``CONTROL`` hold theirs, so no
access wrote anything else, and a read that completed returned the old
value.

Capture run
~~~~~~~~~~~

The beats are constant, with carrier 0 at 0.25 of full scale and 62.5 MHz and
carrier 1 at 0.5 and 0 MHz, and band 0 sits on product 0 at 125 MHz. Its
basis NCO then turns by -4 in 2^32 a beat, so its phasor stays on one table
entry and every basis term is constant.

Band 0 first updates alone with ``BAND_LOOP_DELAY`` at its reset value of 0.
The error entry of each new pair then arrives after the pair's first try, and
the band must still take seven of the eight pairs in 2,048 cycles. From
``P = delta I`` the first update has ``alpha = lambda + delta |u|^2 / 2^30``,
with ``|u|^2`` taken over the eight terms from the specification's formulas.
The bench sets ``BAND_DELTA`` for an ``alpha`` of -32,768 and then of 16,384,
each time with ``rls_enable`` rising so that ``P`` is written anew. The first
must leave ``BAND_UPDATE_COUNT`` still for 2,048 cycles, and the second must
update within 1,024 cycles with the reciprocal clipped. A search on
``BAND_DELTA`` outside the bench, recorded in commit ``fbef568``, found the
real threshold within 5 of the computed ``alpha``.

Band 1 then probes alone, also with a loop delay of 0. A pair that fails its
tag check may only be tried again when another entry arrives, and until then
the band has no new pair. Its candidate moves on 69 cycles after each
multiple of 256 from the sync beat, the idle engine tries the new pair
within six cycles and fails, and the pair's entry arrives 32 cycles after the
move. Four reads, each in a later pair period, take ``BAND_STATUS`` 14, 18,
22 and 26 cycles after a move, and each must show the hold with reason 5. A
band that tries the failed pair in every free slot of the engine shows no
hold there.

The run then sets ``scan_mode`` with ``scan_en`` low, so that the tx and obs
domains see only the pulses of their clock controllers. ``scan_clk`` stays
low, because the design description gives it no period, and with it
``pclk_core``, so no APB access is made in capture mode. ``scan_mode`` changes
while ``pclk`` is low. Each trigger rises a quarter of a ``tx_clk`` period
after a falling edge and stays high for 24 cycles.

Carrier 0 moves the DAC output in every tx cycle, so the bench counts the tx
pulses on the DAC. A single tx capture must give one pulse, a double one two
pulses on consecutive edges, and the first pulse must come at least seven
periods after the trigger and on the same edge every time. Obs captures and a
wait without a trigger must give the tx domain no pulse.

The obs pulses are counted through ``OBS_INDEX``, which steps once every
24 ``obs_clk`` cycles, 32 ``tx_clk`` cycles. Reads set up on each offset of a
32-cycle grid find the offset at which the index steps, before and after
capture mode. The obs domain misses every gated ``obs_clk`` edge but its
pulses, and the bench leaves capture mode when that count is a multiple of
three, so the step must move by exactly four cycles for each three missed
edges. With one single and two double obs captures the bench expects five
pulses.

Last, both banks of both bands are written with nonzero weights and
``tx_rst_n`` is held low over the rising edge of one tx pulse and released
while the pulse is high. In scan mode the pin reaches the tx flops directly,
so that edge alone must clear the domain. The DAC output must read zero after
it, and ``CARRIER0_FREQ``, ``CONTROL`` and all 32 weights must read zero
afterwards, in the active bank and after a commit in the other.

Figures
-------

The workload prints these figures.

=================================  ==================================================================
figure                             method
=================================  ==================================================================
``dac_samples_per_kcycle``         DAC samples that differ from the previous one, per 1,000 cycles,
                                   over the last window of the run
``carrier_latency_cycles``         energy centre of the DAC response to one impulse beat on carrier
                                   0, less its port edge, rounded
``rls_update_cycles_per_band``     largest interval between two changes of ``BAND_UPDATE_COUNT``
                                   seen by polling each band for 4,096 cycles, divided by
                                   ``NUM_BANDS``. Each read takes about 80 cycles.
``cancellation_depth_db``          the smaller depth of the two bands, rounded down
=================================  ==================================================================

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - finding
     - how the bench shows it
   * - DR1
     - ``test=loop``: convergence from zero weights with the basis at four
       phases 90 degrees apart, and in every other closed-loop run.
   * - DR2
     - ``test=syncs``: a sync at each of the four ``tx_clk`` phases of the
       beat grid, each with the correction procedure and convergence. The
       measured loop phase is printed for each.
   * - DR3
     - ``test=open``: the later sync of ``second_sync`` requested on each of
       the four cycles of its beat, bit exact each time.
   * - DR4
     - ``test=open``: bit exact across a mid-traffic sync.
       ``test=resets``: ``obs_rst_n`` in mid-traffic leaves every DAC
       sample equal to the model and the weights unchanged.
   * - DR5
     - ``test=syncs``: from each sync beat until the first update, band 0
       shows a hold of reason 2 to 5, reason 2 or 3 in every read before
       ``32 (D + 8)`` cycles, when fewer than ``D + 8`` error entries can have
       arrived, and the hold is not released before then. After two more
       syncs that bring an entry of the old obs frame just after the restart,
       band 0 must still show reason 3, see Entry hold after a restart.
   * - DR6
     - ``test=loop``: carrier 1 off for at least 85 updates with ``m = 4``,
       which would take a diagonal of P from the bound of 256.0 past the
       limit of its 32 bits if the bound were not applied. With the carrier
       back the bands cancel again within 48 updates.
   * - DR7
     - ``test=resets``: the weights read zero after ``tx_rst_n``.
       ``test=loop``: ``tx_rst_n`` at a random point while both bands update,
       which lands in the write-back of P about one time in three, and
       convergence afterwards.
   * - DR8
     - ``test=resets``: each reset over each cycle of an access.
   * - DR15
     - ``test=loop`` runs every convergence with ``m = 4``, the largest
       forgetting step.
   * - R2.1
     - ``test=delay``.
   * - R2.2
     - ``test=syncs``, locks two to four.
   * - R2.3
     - ``test=loop``: after ``obs_rst_n`` the update counts do not move and
       ``BAND_STATUS`` shows reason 2 until the correction word is written,
       and the depth holds meanwhile.
   * - R2.4
     - ``test=open`` (second_sync) for the clear at the new frame's first
       sample, bit exact. ``test=loop``: a sync that changes band 1's word
       while its updates run alone leaves its weights zero 800 and 1,600
       cycles later, so no update in progress was written back. Band 0's
       weights stay.

Build and run
-------------

``make bench`` builds the bench with Verilator as the sign-off does and runs
every line of ``tb/runs.txt`` with ``+period_ns=1``, printing each run's time
and figures. ``make bench-sim`` runs the same lines in the four-state
simulator, which builds the design anew for each run. Logs go to
``build/bench/``. The nine runs before ``test=version`` pass in the
four-state simulator as they do in Verilator. ``test=version`` has been run
in Verilator only.

Results
-------

The runs below are those of the sign-off's bench check on the RTL of commit
``bb63f51``, made one after another in Verilator while other jobs loaded the
machine. The nine runs took 29.3 s of the 40 s allowed. An earlier set with
``make bench`` on commit ``fbef568``, under a heavier load and before the
observation sample timing was added to the register run, took 37.3 s.

=========================  ======  =========  =======  ==================================================
run                        result  tx cycles  seconds  figures and notes
=========================  ======  =========  =======  ==================================================
``test=open``              pass    94,397     2.5      seven scenario runs bit exact, sync latency 17
``test=workload``          pass    87,069     2.4      1000 samples, 230 cycles, 245 cycles, 24 dB
``test=registers``         pass    24,717     0.5      four wait states, eight samples of the fourth edge
``test=resets +seed=1``    pass    140,048    3.8      1,255 checks
``test=restarts +seed=2``  pass    54,888     1.4
``test=syncs``             pass    286,834    8.2      loop phase of each sync printed
``test=loop``              pass    299,979    8.1
``test=delay``             pass    79,714     1.9      largest block 0.0 dB above the leakage
``test=capture``           pass    20,336     0.5      tx pulse 8 edges after the trigger
=========================  ======  =========  =======  ==================================================

The status checks of commit ``362f8ce`` (see Mutants caught at the ports)
lengthen ``test=syncs`` to 288,344 tx cycles and ``test=capture`` to 23,377,
4,551 cycles or 0.4% more over the nine runs. The sign-off's bench check on
that commit (``signoff run signoff/albacore_duc.toml --only design,bench``)
passed all nine runs in 38.6 s, at a load average of about 16 on the 15
cores. The same check on commit ``fa387bb``, which lacks them, run just after
at a load average of about 19, took 45.4 s, so both figures are set by the
load and not by the added cycles.

The figures of ``test=workload`` (1000 samples, 230 cycles, 245 cycles and
24 dB) are also those of CI on ``bcc627a`` and of ``runs/signoff.csv``, which
the whole run ``signoff_closure`` wrote.

The register run counts the wait states of an access to a tx or obs
register and expects the four that the interface gives (``apb_ready`` sampled
on the fifth ``pclk`` edge after the setup edge).

Each check was seen to fail on a faulty design. Earlier states of the RTL
left the anti-signal out of the DAC output after weights loaded before the
first sync, cleared a band's weights at a sync that kept its words and
accepted a weight I write while the RLS owned the weights, and the open-loop
and register runs failed on them. Copies of the RTL with one fault each were
also run by hand. With the hold for ``D + 8`` entries and the basis settling both
shortened, ``test=syncs`` failed on the reason shown before the entries could
arrive, and with the obs phasor's conjugate stuck, ``test=loop`` measured a
quarter of the expected error power. A copy whose held APB address loses
bit 7 after one ``pclk`` cycle passed every run. In every access the bench
makes, also those that wait after a far reset, the far side takes the held
words within one ``pclk`` cycle of the request. The capture run failed on
eight more copies: an obs controller that never arms (the obs frame moved by
the gated edges alone), a tx controller that also takes obs captures, one
waiting edge in place of four, a double capture that gives one pulse, the
clock of one weight entry's gate inverted (that entry kept its weight through
the reset over one pulse), a failed pair that is not tried again when the
next error entry arrives (band 0 made no update with a loop delay of 0), an
update that is not skipped at ``alpha <= 0`` and a divider that never
finishes below ``2^15``. The bench's own faults were found the same way. A
beat grid left running across a reset made a scenario lock early, and the
reset run failed on it.

Coverage
--------

The sign-off's coverage check merges the nine runs of this bench in
Verilator. In the whole run ``signoff_closure`` (commit ``ea2c2ad``) they
reached these figures, each against a bar of 90%. The RTL of commit
``fbef568`` gave the same percentages, on 1,997 of 2,003 lines.

==========  =======  ==================
measure     figure   points
==========  =======  ==================
lines       99.70%   1,995 of 2,001
branches    99.47%   749 of 753
==========  =======  ==================

The capture run raised them from 98.35% and 97.09% (the eight runs before
it, as recorded in commit ``fbef568``), when the clock
controllers' arming and pulse logic, the pair retry of the RLS and the
reciprocal's clip were not reached.

One exclusion in ``signoff/albacore_duc.toml`` leaves out two points.

================  =============================================  ==================================================
module            point                                          reason
================  =============================================  ==================================================
``obs_frontend``  ``(sine == 16'h8000) ? 16'h7fff``, the         The obs NCO's sine is 0 after reset and otherwise
                  saturating arm of the obs phasor's conjugate   plus or minus a quarter-wave table entry of at most
                                                                 32,767, so it never reads 0x8000.
================  =============================================  ==================================================

These points of ``rls_sequencer`` are not reached.

=========  ==========================================  ==========================================================
line       point                                       reason
=========  ==========================================  ==========================================================
354        no valid ``pi_i`` for the next step 5       The products of step 4 run in order of ``i``, and the
           product                                     last ``pi`` is ready six cycles after its last product,
                                                       before step 5 reaches it. No input changes that schedule.
454        the fetch gives up after nine cycles        The basis arrives at most six cycles after its request
                                                       (RLS engine, Schedule).
469        no step 5 product issued in a cycle         Only a discard, by a sync or by ``rls_enable`` falling,
                                                       in the eight cycles of step 5 does this. The bench's
                                                       syncs and disables do not fall there.
530        the default of the state case               No input leads to one of the six unused state codes.
=========  ==========================================  ==========================================================

Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when a run fails or hangs. On the RTL of
commit ``bb63f51`` the nine runs caught 27 of 30, against a bar of 26, and 16
of 20, against a bar of 14 (CI on ``bcc627a``). The whole run
``signoff_closure`` (commit ``ea2c2ad``) gave the same counts. The capture run caught the obs
controller that never arms and the weight entry whose gate takes an inverted
clock, and the observation gain check of ``test=loop`` caught the obs phasor's
conjugate stuck at its saturated value. The observation sample timing of
``test=registers`` catches an obs handshake target that raises its request to
the register block in every idle cycle (``handshake_target.sv:44``). The block
then reads on every edge, and the target takes the answer that was under way
when the real request came, so the read returns the sample of the second
``obs_clk`` edge after the access edge instead of the fourth.

Two more survivors of that draw, ``obs_link.sv:79`` and
``rls_band_control.sv:157``, were caught only by the unit tests until the
checks of Entry hold after a restart and of the capture run's failed pair
were added. Both are now caught at the ports, see Mutants caught at the
ports below.

The other five survivors are listed below. Two are equivalent at the
specification's clocks and are caught by the register unit test with a
faster ``pclk``. Three are equivalent. The arguments follow the table.

===============================  ==============================================================================
mutant                           where it is caught
===============================  ==============================================================================
``apb_regs.sv:87``               Equivalent at the specification's clocks, see below. The register unit test's
                                 run with ``pclk`` at 2 GHz catches it.
``handshake_target.sv:50``       Equivalent at the specification's clocks, see below. The register unit test's
                                 run with ``pclk`` at 2 GHz catches it.
``basis_products.sv:230``        Equivalent, see below.
``rls_divider.sv:48``            Equivalent, see below.
``rls_sequencer.sv:1063``        Equivalent, see below. Line 1065 from commit ``7d1115a`` on.
``cancel_synth.sv:317``          Not caught, see above.
===============================  ==============================================================================

Mutants caught at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant was applied by hand to a copy of the RTL in ``build/``, and the
whole bench was run on it with the bench's own make target, for example::

    make bench BENCH_RTL="build/scratch/rtl_a/albacore_pkg.sv ... models/*.sv" \
      BENCH_BUILD=build/mutant_a

The same tb files were built on the unchanged RTL with ``make bench``, where
all nine runs passed.

``obs_link.sv:79``, ``acknowledge_seen`` stuck at 1. The tx side then takes
an acknowledge one cycle after every restart that it launches while the
synchronized acknowledge toggle reads 0, which is every other restart, about
ten cycles before the obs side has placed it. An error entry of the old obs
frame that reaches the tx side in those cycles counts toward the ``D + 8`` of
the hold. The copy sets ``acknowledge_arrived`` to
``acknowledge_delayed != 1'b1``. Only ``test=syncs`` failed, on the fifth
restart of the run (sync 4), where the old entry came seven cycles after the
restart toggle::

    287582  sync 4 at tx phase 1: BAND_STATUS 0x19 before the entries of the new frame are in
    BENCH FAIL sync 4 at tx phase 1: BAND_STATUS 0x19, the hold for D + 8 error entries ended early

On the RTL the same read gives ``0x17``, reason 3. Sync 5 passed with the
mutant, since its restart met the toggle at 1. In the first four syncs no
entry of the old frame came in those ten cycles, so their checks saw no
change. The nearest, after sync 2, came two cycles after the restart toggle,
in the cycle in which the early acknowledge reached the band and cleared its
count.

``rls_band_control.sv:157``, the value after ``failed_valid <= 1'b0`` stuck
at 0 in band 1. The band never keeps a failed pair, so it tries the pair again
in every free slot of the engine until the entry arrives, and it shows no
hold meanwhile. The mutant acts in band 1 alone, so the copy gives
``rls_band_control`` a band parameter from ``rls_engine`` and keeps
``failed_valid`` at 0 in band 1. Only ``test=capture`` failed, on all four
reads of the failed pair::

    BENCH FAIL band 1 BAND_STATUS 0x01 14 cycles after its candidate moved, hold reason 5 expected
    BENCH FAIL band 1 BAND_STATUS 0x01 18 cycles after its candidate moved, hold reason 5 expected
    BENCH FAIL band 1 BAND_STATUS 0x01 22 cycles after its candidate moved, hold reason 5 expected
    BENCH FAIL band 1 BAND_STATUS 0x01 26 cycles after its candidate moved, hold reason 5 expected

On the RTL the four reads give ``0x1b``. No update differs with the mutant,
since every try before the entry gives the same failure, but the status does,
because it shows the hold reason of every cycle.

The sign-off's mutants check, run on commit ``813eaf9`` with the bench of
ten runs (``signoff run signoff/albacore_duc.toml --only
design,bench,coverage,mutants,gatesim``), passed 2 of 2 items with five
survivors: three of all (``basis_products.sv:230``, ``apb_regs.sv:87``,
``rls_divider.sv:48``) and two in control logic (``rls_sequencer.sv:1063``,
``handshake_target.sv:50``). The two catches above raise the control count
from 16 to 18 of 20; all mutants stay at 27 of 30. The same check on the
fix's configuration gave the same five survivors.

The mends of commit ``7d1115a`` changed the RTL and so the draw. The whole
run ``signoff_sync_pairs`` (commit ``1750e21``) caught 26 of 30 and 18 of 20,
and so did ``signoff_ready_pair`` (commit ``330dff2``), whose draw holds the
same mutants.
Five survivors are those above (``rls_sequencer.sv:1063`` is now line 1065).
The sixth, ``cancel_synth.sv:317``, inverts bit 9 of ``ring_write`` in the
clear of the ring at a frame's first vector, so entry 9 (``j`` = 72) stays
marked full into the new frame. It is not caught. Only an update that reads
pair 72 of a frame before that frame has written ``yr[72]``, while the ring
still holds the ``j`` = 72 entry of a frame that began fewer than 128 band
samples before, can see it. ``test=pairs`` reads pair 8 in that way, not
pair 72, and the mutants check of CI on ``231a35f`` left the mutant alive
with it. A run with such a pair 72 is still to be written.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

The sign-off's proof did not replace these five, so they stay survivors in
its report. The arguments follow the RTL step by step.

``basis_products.sv:230``, bit 14 of the squarer's sum stuck at 1 in
``value > 32767``:

#. ``square_result`` is ``saturate16`` of the 20-bit value
   ``v = square_sum[34:15]``. The mutant sets bit 14 of ``v`` at the input
   of the first comparison only. The second comparison and the returned
   bits take ``v`` unchanged.
#. 32767 is 2^15 - 1, so ``v > 32767`` holds exactly when bit 19 (the sign)
   is 0 and one of bits 18 to 15 is 1. Bit 14 takes no part in that.
#. With bit 19 at 0 and bits 18 to 15 at 0, ``v`` is at most 32767 whether
   bit 14 is set or not, so the comparison stays false. In every other case
   bits 19 to 15 decide it alone.
#. The function's result is therefore the same for every input, which a
   script also checked for all 2^20 values. Driving the squarer into
   saturation, with carriers near full scale, does not help, because there
   bit 15 or above is already set, and the result is 0x7fff either way.

``rls_divider.sv:48``, the bound of ``ready`` at a start raised from 32,768
to 32,832:

#. For a divisor up to 32,768 nothing changes. For one of 32,769 to 32,832
   ``busy`` and the quotient follow the unchanged bound, so the division runs
   as before, and only ``ready`` is high in the cycle after the start.
#. From the next cycle ``ready`` is ``remaining == 0`` while ``busy`` is
   high, as before, and a flush clears both in either design.
#. Only the sequencer reads ``ready``, in its reciprocal state with the power
   product issued. The division starts when ``alpha_valid`` rises with the
   last alpha product, and the power product needs the error products, which
   come after the alpha products through the same pipeline in order. A monitor
   added to a copy of the RLS unit test (commit ``bb63f51``) found, over 1,114
   divisions with one, two and three bands, that the first cycle in which the
   sequencer could take ``ready`` came at least 10 cycles after the start.
#. So the sequencer takes the same ``ready`` and the same quotient in every
   update.

``rls_sequencer.sv:1063``, bit 0 of the P write kind set in a cycle in which
no P write is set up:

#. ``p_write_enable`` is cleared in every cycle and set only in the three
   branches that set up a write, and each of them also sets ``write_kind``.
   The mutant acts only when none of them applies, so ``p_write_enable`` is
   all zero in the next cycle.
#. ``write_kind`` is read only by ``p_write_data`` and by the condition of
   the mirror write, which also needs ``p_write_enable`` of the job's band.
   The register file takes ``p_write_data`` only with its write enable.
#. The next write that is set up sets ``write_kind`` again. So every write
   to the ``P`` memories carries the same address and data, and only the
   data pins change while no write is enabled.
#. The RLS unit test, which compares all 64 words of ``P`` after every
   update, passed with the mutant for two and three bands.

``apb_regs.sv:87``, bit 7 of the held address cleared at each ``pclk`` edge
that starts no access, so one ``pclk`` period after the start:

#. The far side takes the held address on the fourth edge of its clock after
   the ``pclk`` edge that starts the access: two synchronizer edges, the
   handshake target's request edge and the register block's capture edge.
   That is at most 4 ns on ``tx_clk`` and 5.3 ns on ``obs_clk``, and the next
   ``pclk`` edge is 10 ns after the start. The bench only ever stretches
   ``pclk``.
#. A far side that is still busy does not delay this. ``pclk`` starts an
   access only when its synchronized view shows the far side idle, and the
   far side raises its acknowledge only in answer to a request. A far reset
   during the access ends it with an error within four ``pclk`` cycles, long
   before the 64 cycles in which the far side takes no request, so a request
   is never taken late.
#. So no register block sees the changed bit at the specification's clocks.
   In capture mode the APB side runs on ``scan_clk``, which the bench must
   hold low because the design description gives it no period.

``handshake_target.sv:50``, the obs target's ``acknowledge`` set while it
waits for the register block:

#. The acknowledge rises on the edge after the request to the block instead
   of with the answer two edges later. ``held_data`` and ``held_error``
   still load with the answer.
#. That answer comes on the sixth ``obs_clk`` edge after the ``pclk`` edge
   that starts the access, at most 8.0 ns after it. ``pclk`` first samples the
   acknowledge on its next edge, 10 ns after the start, and takes the held
   words one edge after its synchronizer passes it on.
#. So the acknowledge and the held words are final before ``pclk`` first
   looks at them, and every access ends on the same edge with the same
   response. An obs reset in that window clears the acknowledge in either
   design before ``pclk`` samples it.

What is not checked
-------------------

* Shift mode. The bench holds ``scan_en`` and ``scan_clk`` low, since the RTL
  has no scan chains and the design description gives ``scan_clk`` no
  period. No APB access is made in capture mode, where ``pclk_core`` follows
  ``scan_clk``.
* Metastability. The synchronizers resolve in the cycle that the RTL gives.
* Collisions in one ``tx_clk`` cycle between an APB write and a sync or a
  beat event, which the bench cannot place from the bus. The register unit
  test covers them.
* Three bands. The vectors are for two bands. The bench reads ``NUM_BANDS``
  from ``VERSION`` and checks the register map for it, but the loop uses
  bands 0 and 1 only.
* The skipped-update count of the specification, which no register holds.
  The bench sees only that a skipped update leaves ``BAND_UPDATE_COUNT``.
* The value of the reciprocal. With the loop open the update error is zero,
  so an update with ``alpha`` up to ``2^15`` changes no weight.
* The probe's 64-pair count exactly: the bench only sees the sums settle.
