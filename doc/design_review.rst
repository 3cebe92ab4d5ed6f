Design review
=============

The plan was reviewed against the requirements in a review pass that had no
part in writing it and was given only the requirements and the plan. Each
finding came with a failing case worked through the plan, and its fix is now
in the specification. Bench runs are named by their plusargs, as in
``doc/verification.rst``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - One term, loop gain 1, leakage 1, u = 1, P0 = 128, m = 4: the first
       update gives w = 0.993 and the anti-signal adds to the leakage. With
       u = j it converges, so the direction depended on the basis phase.
     - serious
     - The anti-signal is ``-sum(conj(w) u)`` and the update is
       ``w += k conj(e)``, so the loop converges for every basis phase.
     - model test ``dr1_phases``; bench run ``test=loop`` (basis at four phases)
   * - DR2
     - The obs restart lands on one of several obs edges, so the loop phase
       moves by ``2 pi fb dT`` (108 degrees at 300 MHz), beyond what RLS
       tolerates.
     - serious
     - A per-band complex loop-correction word multiplies the error. It is
       measured by the loop probe and rewritten after every sync or
       realignment (specification, Loop correction).
     - bench run ``test=syncs`` (syncs at each of the four tx phases)
   * - DR3
     - A sync not tied to the carrier beat moved the basis NCO phase by the
       beat offset and the anti-signal latency by 1 to 3 cycles.
     - serious
     - A sync takes effect on the first locked beat. Frame and index start
       there, and a new lock needs a new sync.
     - carrier path unit test, bench open-loop run with a mid-traffic sync
   * - DR4
     - NCOs restarted at different pipeline depths, so for about 330 cycles
       the leakage and the anti-signal used different phases.
     - moderate
     - Each NCO restarts when the sync beat reaches it (carrier mixer at
       ``q = 4 n_s + 13``, basis NCO at ``n_s``, band NCO at
       ``p = 4 n_s + 214``). An obs-only reset realigns only the obs side.
     - bench open-loop run with a mid-traffic sync (bit exact), bench run
       ``test=resets`` (obs_rst_n alone leaves the DAC output unchanged)
   * - DR5
     - The first error after a sync was paired with a basis entry written
       under other NCO phases, or never written.
     - moderate
     - No update until ``D + 8`` error entries have arrived since the obs
       acknowledge, and none with a basis index below 8 in the frame.
     - RLS unit test (hold rules), bench run ``test=syncs``
   * - DR6
     - With one carrier off, ``u = 0`` and P grows by ``1/lambda`` every
       update until the accumulator clips.
     - serious
     - Per-term scale shifts, and the write-back skips the division when the
       largest diagonal of P exceeds ``BAND_P_BOUND``.
     - model test ``dr6_bound``, RLS unit test, bench run ``test=loop`` (carrier 1 off and back)
   * - DR7
     - Weights and P were undefined after ``tx_rst_n``, and a reset during
       the P write-back left P unsymmetric.
     - serious
     - ``tx_rst_n`` clears both weight banks and the bank select. P is
       written with ``delta I`` before the first update after a reset, a
       band enable or a sync.
     - gate simulation of the bench in sign-off (gatesim 18 of 18 in
       ``signoff_frozen``, commit ``4482ddb``), bench runs ``test=resets``
       and ``test=loop`` (tx_rst_n during updates)
   * - DR8
     - A reset cutting a handshake made a phantom write of zero to address
       zero, or completed a read with zero and no error.
     - moderate
     - Only request, acknowledge and state flops are reset. An access cut
       off by a reset completes with its own data or does not happen, and a
       far-side reset ends it with ``apb_slverr``.
     - register unit test, bench run ``test=resets``
   * - DR9
     - Four basis macros turned with pins north need 336 um against a
       195.5 um box.
     - serious
     - Upright mirrored pairs per band at the east end of the lower-left
       quarter, pins facing a shared channel.
     - floorplan script and its CI check
   * - DR10
     - The tx insertion delay in shift mode came to 367.5 ps derated.
     - serious
     - Controller 50 ps, scan_clk feed 40 ps on M7, SLVT tree 240 ps:
       346 ps derated.
     - ``make clock-tree`` on the routed layouts. It first ran in
       ``first_route`` (commit ``d0d878a``, 387 ps in shift), then in
       ``scan_feed`` (commit ``44517c6``, 358 ps), and passed in
       ``closure_subset`` (commit ``ad081a2``, 349.8 ps)
   * - DR11
     - The 880 ps stage budget missed by 60 to 90 ps at SS with OCV.
     - moderate
     - tx stages are planned for 800 ps of cell delay, obs stages for
       1,120 ps.
     - placed timing at SS (``runs/``)
   * - DR12
     - Three bands do not fit the lower-left quarter.
     - moderate
     - The third basis pair goes to the west end of the lower-right quarter.
       The macro script computes positions from ``NUM_BANDS``.
     - floorplan script with ``NUM_BANDS = 3`` (run only if three bands are
       chosen)
   * - DR13
     - A fallback die with blockages in the LEF leaves the notch pins
       unreachable.
     - serious
     - The hand-off LEF describes the L with OVERLAP shapes and no routing
       obstruction over the notch.
     - ``make handoff-check``: no obstruction but the OVERLAP shapes reaches
       into the notch, and every notch pin matches the final DEF (passed on
       the layout of 5e9445f)
   * - DR14
     - Chains by domain cannot balance: the pclk side is far shorter.
     - minor
     - The pclk flops join the head of one obs chain through a lockup latch.
     - scan stitch report and CI floorplan check, ``make scan-shift`` (all
       16 chains in ``routed``, ``signoff_frozen`` and ``closure_subset``)
   * - DR15
     - ``1/(1 - 2^-m)`` is not one shift and add.
     - minor
     - ``1/lambda = 1 + 2^-m`` by definition, and alpha uses
       ``lambda = 1/(1 + 2^-m)`` from a table.
     - model test ``dr15_lambda``, RLS unit test (bit exact)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2.1
     - Loop delay of 64 band samples against an update every 16: five
       updates in a row used errors measured with zero weights, and the
       weight reached 2.28 for a target of 1.
     - serious
     - The applied value ``yr`` of every eighth index is kept, and the update
       uses ``ea = ec + yr - yn``, the error that the current weights would
       leave.
     - model test ``long_loop_delay``; bench run ``test=delay``
   * - R2.2
     - The obs side kept its own frame and restarted only index and NCOs,
       so the basis-to-error delay changed by up to one band sample at each
       sync.
     - serious
     - The obs frame itself restarts exactly four obs cycles after the
       synchronized toggle, which the tx side sends on a band-sample
       boundary, also for an obs-only realignment.
     - register unit test (four-cycle restart), bench run ``test=syncs``
   * - R2.3
     - After an obs-only reset, updates resumed with the old correction word
       before the decimator had settled.
     - serious
     - Updates are held until the correction word has been written since the
       restart and ``D + 8`` new error entries have arrived.
     - RLS unit test, bench run ``test=loop`` (obs_rst_n on converged bands)
   * - R2.4
     - Whether a sync clears the weights was open, so old weights could drive
       a retuned band.
     - moderate
     - A sync that changes a band's word, product or a carrier word clears
       both banks at the new frame's first sample and discards the update in
       progress.
     - band path unit test, bench runs ``test=open`` (second_sync) and ``test=loop``
   * - R2.5
     - The flop counts measured at synthesis (``placement_balanced``), 24,601
       tx, 2,432 obs and 80 pclk, give the obs tree more than one chain's share and less than
       two. Chains kept inside one tree spread by 28.6% at best.
     - moderate
     - One chain runs from the obs tree into the tx tree through a second
       lockup latch, so all 16 chains have the same length to one flop.
     - floorplan check (scan crossings and balance)

Clock changes after the freeze
------------------------------

The macro clock gates, the clock trunk trial and the layout's clock gate
swap and cloning were reviewed the same way, against the requirements and
the changed ``doc/clocking.rst`` and specification, with timing queries and the
own checks run on the routed layout of ``ad081a2``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR1
     - The register files' write clock pins carry no register-clock flag in
       their timing views, so the controller coverage walk passed them by. With
       band 0's error buffer write gate moved onto the raw ``obs_clk``, the
       check still passed with no offender.
     - moderate
     - Every macro pin that a clock reaches is a sink of the coverage check,
       and its count is reported per tree (12 tx, 2 obs).
     - ``make controller-coverage-negative`` (moved write gate) and
       ``make controller-coverage`` on the final netlist
   * - CR2
     - The layout's swap made the two controller gates ICGx2 SLVT, while the
       plan said the controller gate stays ICGx1 RVT with a 49.3 ps budget.
     - minor
     - The plan now states the swap of every gate, the controllers' included,
       and its effect on the controller's delay.
     - ``make clock-tree`` on the final layout
   * - CR3
     - The swap and cloning of the clock gates were in the layout but not in
       the plan, and the plan's tree figures and open items were those of the
       frozen layout.
     - minor
     - ``doc/clocking.rst`` has a section on the clock gates in the layout
       with the measured trees, and ``signoff/pending`` follows the closure
       runs.
     - ``make clock-tree``, ``runs/closure_subset.rst``
   * - CR4
     - The trunk hook stayed in the flow, 701 lines, switched off after its
       trial.
     - minor
     - Removed. Commit ``0fb9818`` keeps it, and ``runs/clock_trunk.rst``
       records the trial.
     - rebuild of the layout after the removal, compared with the one before

These cases were worked through and held:

* A macro read in the cycle after its enable falls keeps its read data.
* The enables of the 14 macro gates had 576 to 1,051 ps of setup slack at SS
  and at least 70 ps of hold at FF.
* The macro pins arrive within the tx registers' spread.
* In shift the gates pass ``scan_clk`` through the test enable.
* An error buffer write gate stays closed while ``obs_rst_n`` is asserted.
* Each gate copy keeps the clock and test enable of the gate it copies, so it
  stays on one tree and shifts.
* SLVT was 12.8% of the cells (``closure_subset``).

The tx tree in shift met 350 ps by 0.2 ps (``closure_subset``), which leaves
no margin.


Scan clock feed and spare cells
-------------------------------

Release 1.1 changes the clock plan (lighter ``scan_clk`` feed buffers, and an
aim of 335 ps) and the floorplan (spare cell groups). A review pass with no
part in either change was given the requirements and the changed notes, and
worked cases through them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - The lighter feeds and 1,437 spare cells were in the flow with no whole
       sign-off run on them, and the clock notes showed the old layout's
       trees (349.8 ps, 0.2 ps of margin).
     - serious
     - One whole sign-off on the commit that holds both changes. The clock
       tables and the spare map are taken from that layout.
     - ``make signoff``, ``runs/signoff_1_1.rst``
   * - SR2
     - A spare DFFHQNx1 with its clock on a tie net is listed as unclocked
       by OpenSTA's ``check_setup``, which would fail the sign-off's check
       that nothing is unconstrained.
     - serious
     - None needed. The sign-off's constrained check passed 26 of 26 items
       with the 78 tied flops, and its structure check 7 of 7. No own check
       reads ``check_setup``.
     - ``runs/spares.rst``; ``make signoff``
   * - SR3
     - A polarity fix with an inverter 22 um away in x and in y adds about
       115 ps at SS in RVT, by hand from the Liberty tables, and the worst tx
       setup slack is about 20 ps.
     - moderate
     - The floorplan notes state the cost. A fix on a tx path with less slack
       takes the cells of the group nearest the path's cells, or resizes in
       place. The kit stays RVT. No trial fix was run.
     - not run; listed as open
   * - SR4
     - The synchronizers use flops with asynchronous clear and a tie-high.
       A kit had only DFFHQNx1 and TIELOx1, so a fix could not add a
       synchronized bit that a reset clears.
     - moderate
     - Each kit holds one DFFASRHQNx1, whose set and clear are held inactive
       by a TIEHIx1 of its group.
     - ``make floorplan-check`` (kit cells and their ties); ``make signoff``
   * - SR5
     - Four grid groups sit in the pin channels of the basis macros, which
       are the most crowded routing of the block.
     - minor
     - None. The router left the same markers as on the 1.0 layout, all on
       the notch pins.
     - routed DRC and the sign-off's routing check in ``make signoff``
   * - SR6
     - The APB group stands at the inner corner, far from the APB pins on
       the north edge.
     - minor
     - None. The group follows the placed APB registers, which the placer
       put near the inner corner. The map in the integration notes gives
       each group's place.
     - ``scripts/spare_map.py`` on the final DEF
   * - SR7
     - The claim that every cell lies within 22 um of a group is not
       checked.
     - minor
     - None. The floorplan check holds the count, kit, ties, fixed places
       and chains of the spares, and each named group's distance to its
       logic, not the grid's reach.
     - ``make floorplan-check``
   * - SR8
     - The notes gave the aim as 320 ps in one place and 335 in another,
       the feed length as 98, 120 and 123 um, and a BUFx16f feed as twice
       the pin's load.
     - minor
     - One aim of 335 ps with its reason, 123 um, and 2.3 against 3.4 fF.
       The 320 ps figure stays only in the 1.0 release notes, as that
       release's aim.
     - reading

Metal fix 1
-----------

Metal fix 1 (``doc/eco.rst``) was reviewed by a pass that had no part in it,
given the requirements, the fix's notes, the register map, the patch, the
layout and read-path scripts and the fix's sign-off configuration. We worked
the cases through the RTL of base and fix in the bench, through the final
netlists and DEFs of the variants ``base`` and ``metal1`` that
``make metal-fix`` builds, and with the router's timer on their extracted
layouts (``make metal-fix-timing``, and ``scripts/spare_eco_timing.tcl`` with
``TIMING_THROUGH`` on each input pin of the spare at FF in each mode).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MF1
     - The patch sets ``METAL_REVISION`` to 1 whatever ``NUM_BANDS`` is, and
       the fix exists only on the two-band layout, which no note said. The
       patched RTL with three bands reads 0x0001_0103 (register unit test,
       seed 4, three bands), a word that no layout gives, and the register
       table gave 0x0001_0002 and 0x0001_0102 with no band count.
     - minor
     - ``doc/eco.rst`` and the ``VERSION`` row of ``doc/interface.rst`` say
       that the fix is made on the two-band layout only, and what a
       three-band build of the patch would read.
     - reading; register unit test on the patched RTL with three bands
   * - MF2
     - The register unit test is run on the base RTL only, and it fails on
       the fix's: with the patched ``config_tx.sv`` it reports ``VERSION at
       000 read 00010102, expected 00010002`` (seed 1, 11,981 passed and 1
       failed, against 11,982 and 0 on the base). The patch changes only
       ``rtl/`` and ``tb/``, which are all that ``make eco-sources`` copies.
     - minor
     - None in the unit test, since the copy would have to take ``tests/``
       as well. ``doc/eco.rst`` says that the unit test covers the base RTL
       only. The bench run ``test=version`` checks ``VERSION`` on the RTL of
       both.
     - bench run ``test=version`` on base and fix
   * - MF3
     - ``doc/eco.rst`` gave the AO22 as the only spare that does the fix
       alone. An AOI22 with ``A1 = B1 = _119578_``, ``A2 = net3412`` and
       ``B2 = _076731_`` gives ``!(_119578_ & (net3412 | _076731_)) = D8 |
       (select & register zero)`` on D of ``read_data[8]`` by itself, and so
       does an OAI22 with ``net3412`` and ``_076731_`` on one pair and
       ``_119578_`` on the other. The ``configtx`` group has six AOI22 and
       four OAI22 free. Either would leave the output of ``_210138_`` open.
     - minor
     - The notes keep the AO22 for keeping ``_210138_`` in the path, and name
       the one-gate alternatives.
     - reading
   * - MF4
     - ``flow/metal_fix.tcl`` takes every router marker against an
       obstruction for a notch marker and checks neither the count of 34 nor
       the place, while the notes said that it stops on any other marker. The
       fix's own report with one marker more, a short between ``_119578_``
       and an obstruction on M2, passed the script's marker loop with
       ``Metal fix: 35 markers at the notch, 0 others``.
     - minor
     - ``flow/metal_fix.tcl`` compares every marker after the route with
       the markers of the base's last route, by type, nets and box, and
       stops on any new one. The fix's database came out byte-identical
       with the compare in place.
     - ``make metal-fix-markers-negative`` (the short above is found, a
       missing report stops the fix); routing and DRC checks of
       ``signoff/albacore_duc_metal1.toml``

These cases were worked through and held:

* A read of ``VERSION`` set up on the first ``pclk`` edge after
  ``tx_rst_n``, ``obs_rst_n`` and ``presetn`` alone, and after all three
  together, ends with the version word on base and fix (``test=version``,
  seed 1). After ``tx_rst_n`` alone the first read is refused with
  ``apb_slverr`` and zero data, and the next one completes. After the other
  two alone, and after all three together, the first read completes. Built
  from the base RTL with the fix's expectation, the run failed 31 checks,
  each on a read of 0x0001_0002.
* Back-to-back pairs of ``VERSION`` with ``CONTROL`` (0x004), ``LATENCY``,
  the misaligned and unmapped addresses of register number 0, a band above
  ``NUM_BANDS``, ``OBS_STATUS`` and the first and last ``BAND_CONTROL``
  with ``band_enable`` (bit 8) set and clear all give the register's own
  value. Writes to ``VERSION`` end with ``apb_slverr`` and zero data and
  leave it unchanged.
* The netlists of base and fix differ in three places only: the new net, the
  input of ``_210138_`` and the pins of ``spare_configtx_ao22_5``. Every
  other spare of ``configtx`` keeps each input on its group's tie nets, and
  no input of any spare is open. ``spare_configtx_tie_8_low`` still drives
  the clock and data pins of the four spare flops, and its extracted RC
  network joins the tie cell's output to all eight pins.
* The wires of the five nets change on M1 to M6 and V1 to V5 only, the tie
  net up to M6 and the branches up to M5, as the notes state.
* Hold at FF on the new inputs of the spare, to ``read_data[8]/D``: 114.51 ps
  through A2 (from ``decoded``), 88.80 ps through B2 (from
  ``decoded_register[1]``), 79.43 ps through A1 and 78.55 ps through B1, the
  same in func, shift and capture. The base had 65.47 ps at this endpoint,
  and the worst hold of the design stays 9.29 ps.
* The 12 cells behind ``net3412`` and ``_076731_`` end at the nine decode
  registers. The cone of the spare and ``_210138_``, simulated with the
  kit's cell models in all 1,024 states of the nine register outputs and
  ``_119578_``, gives ``D8 | (decoded & !write & !error & global & register
  == 0)`` in every state, those that the RTL can't reach included (global
  with a register number of 8 to 31). The same run with ``global`` left out
  of the expected term found the one state in which it matters.
* With ``decoded`` low after reset and the other decode registers unknown,
  the cone gives the inverse of ``_119578_``, so the fix adds no unknown.
  ``read_data`` holds an unknown value until the first read, on the base as
  well.
* ``read_data[8]`` is not clock gated: its own output is in its D cone, as
  the hold term of the load on ``decoded``. Its scan input, scan enable and
  output nets are the base's, and the cone holds no scan or test signal.
* The reset column of ``VERSION`` (0x0001_mmnn) names both fields in the
  row, and the model's ``version()`` forms the same words.

ASAP7's LEF holds no antenna rule, so the router's antenna repair, its
metal-only option and the sign-off's antenna check judge nothing on the
fix's nets, and nothing else checks them. The tie net was routed anew up to
M6 onto the gates of four flops.

The ten bench runs passed on both RTLs, in 65.1 s on the base
(``make bench``) and 57.1 s on the fix, one after another while other jobs
loaded the machine (load average 10 to 27), and ``test=version`` took 0.3 s
of that. Both totals are above the 40 s allowed. The bench was run on the
RTL only. Its gate simulation on the fix's netlist belongs to the sign-off
and was not run here, and ``test=version`` was not run in the four-state
simulator.
