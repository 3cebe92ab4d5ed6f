Sign-off of the sync and pair mends
===================================

Three faults of the RTL were found at the ports against the specification,
each with the same result on the two-band layout with metal fix 1 and on the
three-band RTL:

* A sync requested in the cycle of a beat took the next beat. ``lock_beat``
  used ``tx_config.enable`` in the cycle in which the write landed, while
  ``sync_beat`` used ``sync_pending``, which loaded the request only at the
  end of that cycle. One write of ``CONTROL = enable | sync`` therefore
  locked on beat B0 and synced on B1, so B0 left before the frame with the
  old NCO phase, and its terms 0 to 3 became terms 4 to 7 of the sync beat.
* With ``BAND_LOOP_DELAY = 0`` the first update after a sync took the
  applied value that the previous frame had written for the same ``j``. The
  candidate is two band samples behind the running index, and the engine
  read the ring before this frame's ``yr[j]`` was written. The ring's tag
  check could not tell the two frames apart, since ``ring_filled`` was
  cleared only by reset and the index restarts at 0 on a sync.
* After a change of ``BAND_LOOP_DELAY`` the engine took pairs that it had
  used. The band kept the used pair by its error index ``k``, and any
  change of ``D`` gives an old ``j`` a new ``k``.

Mends (commit ``7d1115a``): a request takes the beat of its own cycle, and
a second request that lands while a pending one takes its beat stays
pending; the first vector of a frame clears every other ring entry; the band
keeps the ``j`` of its last used pair (from the sequencer's new ``job_j``)
and takes only a newer one until the next sync. The unit benches of the
carrier path and the band path follow the new rules (0 errors; the old
carrier path model gives 327 errors on the new RTL).

Bench runs
----------

=====================  =============================  ==========================
run                    RTL before the mends           RTL of ``7d1115a``
=====================  =============================  ==========================
``test=lock_sync``     fails in phase 0: 1,877 of     passes, 0.9 s
                       2,048 DAC samples differ
``test=pairs``,        fails: frame B's weights are   passes, 0.3 s
frame A and frame B    those of pair 8 with frame
                       A's ``yr[j]`` and ``U[j]``
``test=pairs``,        fails: pairs 40, 48, 56 taken  passes, 1.0 s
changes of the delay   again after a raise of the
                       delay, 48 twice after a raise
                       by 8, 48 to 64 again in a
                       second run with a delay of 96
=====================  =============================  ==========================

``test=lock_sync`` was in the bench of the sign-off run below.
``test=pairs`` came after it (``66ce0e7``, first as two runs, then joined as one
because the sign-off's design check allows at most 12 runs); the times are single runs
of each part on the RTL of ``7d1115a``.

Layout and sign-off
-------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6`` on commit ``1750e21`` in a fresh
clone with an empty build folder. The flow is unchanged, and so is its
place in the layout: an earlier build of the same RTL gave the same final
DEF and synthesized netlist (same checksums). The make command built
synthesis to GDS and the views, ran every own check on the final layout and
then ``signoff run signoff/albacore_duc.toml --record -j 6``, in 2 h 3 min
altogether, of which the sign-off run took 1 h 25 min. It wrote
``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS albacore_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks and sign-off failed: none

=====================================  ===========================  ===========================
figure                                 ``7e7fe36``                  ``1750e21``
=====================================  ===========================  ===========================
synthesized cells (size check)         117,101                      116,585
placed standard cells                  133,572                      134,428
global route overflow at the end                                    43 tracks on 43 gcell edges
router markers                         34 (notch pins)              34 (notch pins)
flow's final setup slack               +14.5 ps                     +14.5 ps
setup, worst                           +21.9 ps (SS)                +20.5 ps (SS, func and capture)
hold, worst, FF                        +9.0 ps                      +5.3 ps (every mode)
hold, worst, TT                        +16.7 ps                     +16.7 ps
hold, worst, SS                        +28.3 ps                     +27.1 ps
cells named ``hold*`` in the DEF                                    7,150
tx insertion, shift, SS                328.4 ps                     320.1 ps
tx insertion, func and capture, SS     308.0 ps                     301.8 ps
skew, worst tree                       50.9 ps                      50.4 ps
static drop                            VDD 1.58%, VSS 1.76%         VDD 1.76%, VSS 1.66%
power, workload at SS                  62.67 mW                     64.59 mW
SLVT share                             9.44%                        12.90%
utilization at placement               54.5%                        54.3%
wire                                   763,375 um                   768,597 um
DRC stock markers                      123,719                      128,245 (16 rules)
LVS                                    0 opens of 143,426 nets      0 opens of 144,474 nets
views against flat timing              0.70 ps                      0.97 ps
coverage, lines and branches           99.70%, 99.47%               99.60%, 99.34%
mutants, all and control               27 of 30, 18 of 20           26 of 30, 18 of 20
=====================================  ===========================  ===========================

Worst setup is a basis product's square sum. Worst hold at FF is
a basis decimator integrator's shift path, +5.3 ps against the 8 ps
uncertainty already taken off. Bench 11 of 11 runs and gate-level bench 22
of 22 (the synthesized and the final netlist), equivalence 6 of 6, the RTL
comparison 25,965 of 27,361 registers' next states proved and no difference
in 64 random runs, DRC 0 violations beyond the stock class on 146 of the
729 windows.

Mutants
-------

The draw changed with the RTL. Four of 30 survived:
``basis_products.sv:230``, ``apb_regs.sv:87`` and ``rls_divider.sv:48`` of
the earlier draw, and a new one at ``cancel_synth.sv:317``, bit 9 of
``ring_write`` inverted in the clear of the ring at a frame's first vector.
That mutant leaves entry 9 (``j`` = 72) marked full after a sync, which
only an update that reads ``j`` = 72 of a new frame before the frame has
written it can see. ``test=lock_sync`` runs no update, and the bench of this
commit has no run with two syncs fewer than 128 band samples apart and a
loop delay of 0. Of 20 in control, ``rls_sequencer.sv:1065`` and
``handshake_target.sv:50`` survived, as before.

The bench after the run
-----------------------

The commits after ``1750e21`` change the testbench (``test=pairs``), the
bench list of ``design.json``, the CI model check and documents, not the RTL
or the layout. On ``eb5eb91``, with the build of this run,
``signoff run signoff/albacore_duc.toml --only
design,bench,coverage,mutants,gatesim -j 6`` passed design 14 of 14, bench
18 of 18 items (12 runs), coverage 4 of 4 and gate-level simulation 24 of 24
(12 runs on the synthesized and the final netlist). CI on the same commit
passed the mutants check with 26 of 30 and 18 of 20 and the same six
survivors, so ``test=pairs`` does not catch ``cancel_synth.sv:317``.

Own checks
----------

All passed on the same build: floorplan and scan 33 of 33, scan shift 16 of
16 chains on the final netlist, clock tree in every mode at SS and FF with
every aim met, clock controllers 73 of 73, four-state reset on the RTL and
the final netlist (3 of 3 seeds), views against the layout (largest
difference 0.97 ps), stand-alone constraints read back in the router and in
OpenROAD, SLVT share 12.90% of 134,428 standard cells, controller coverage
27,271 clock pins with none outside.

Not run
-------

``signoff run --release`` on this layout. The unit benches of the changed
units were run by hand (carrier path, band path, RLS), not by ``make
signoff``.
