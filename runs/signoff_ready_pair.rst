Sign-off of the ready-flag mend
===============================

A raise of ``BAND_LOOP_DELAY`` that reached the band in the tx cycle before
the RLS engine started an update still made the engine take used pairs
again, on the two-band and the three-band design, in about one of 80 to 200
raises whose landing was swept across the start of an update.

``rls_band_control`` registered ``update_ready`` and ``probe_ready`` from
the holds of the pair in its candidate register, and ``rls_sequencer`` took
``job_j``, ``job_k``, the error read address and the ring index from that
register in the cycle in which it saw the flag. When the register loaded
another pair at the same edge as the flag, the job started with a pair for
which the flag had not been computed. After a raise that pair was the one of
the new delay, whose ``j`` lay at or below the last used one, and every
``j`` up to the last used one was taken again.

Mend (commit ``6cba684``): both flags are loaded low whenever the candidate
register's next pair differs from the one it holds, so a flag that the
sequencer sees always belongs to the pair beside it. In steady state the
flag is low at that edge anyway, since the old pair has been used, so the
update timing is unchanged. The RLS unit bench passed with one, two and
three bands (4,038, 9,421 and 14,605 checks, longest update 214 cycles).

Bench runs
----------

The third part of ``test=pairs`` (commit ``cd20092``) raises the delay by 40
from 2 and from 7, 24 times in each frame, with each write reaching the band
on its own tx cycle from 13 cycles before to 10 after the start of an
update (``doc/verification.rst``).

=====================  =============================  ==========================
RTL                    ``test=pairs``, third part     ``make bench``
=====================  =============================  ==========================
``67346a0``, before    fails: the raise landing 2     not run
                       cycles before the start gives
                       3 updates before the
                       lowering, and pairs 376, 384,
                       392, 400 follow 408 (both
                       frames, seeds 1 to 4);
                       179 checks passed, 10 failed
``6cba684``, after     passes, 183 checks, updates    12 of 12
                       ``000000000000111111111111``
                       in both frames (seeds 1 to 5)
=====================  =============================  ==========================

The part adds 60,869 tx cycles to ``test=pairs`` (32,649 to 93,518), about
3.6 s in Verilator. On the design before the mend the run takes 15 s, since
the pair search then tries more sequences.

Layout and sign-off
-------------------

The mend changes the RTL, so the layout was made anew by the unchanged
flow. ``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran first on commit
``6cba684`` in a fresh clone with an empty build folder: synthesis to GDS,
the views, every own check and ``signoff run signoff/albacore_duc.toml
--record -j 6``, 2 h 15 min in all (CI ran beside it for 16 minutes). It
ended ``SIGNOFF PASS``, 28 passed, with every own check passing. The third
part of ``test=pairs`` came after it, so the same clone was brought to
commit ``330dff2``, which changes only the testbench, the pair case file
and documents, and ``make signoff`` ran again there. Its flow stages found
their inputs unchanged and were not run again; the views, the own checks
and the whole sign-off run were (run ``signoff_ready_pair``), 2 h 27 min
in all. Both runs gave the same ``runs/signoff.csv``, and every figure below
is the same in both but the RTL comparison's count of proved registers.

Verdict::

    SIGNOFF PASS albacore_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks and sign-off failed: none

=====================================  ===========================  ===========================
figure                                 ``1750e21``                  ``330dff2``
=====================================  ===========================  ===========================
synthesized cells (size check)         116,585                      117,225
placed standard cells                  134,428                      134,484
global route overflow at the end       43 tracks on 43 gcell edges  61 tracks on 60 gcell edges
router markers                         34 (notch pins)              34 (notch pins)
flow's final setup slack               +14.5 ps                     +12.3 ps
setup, worst                           +20.5 ps (SS)                +18.0 ps (SS, func and capture)
hold, worst, FF                        +5.3 ps                      +7.5 ps (every mode)
hold, worst, TT                        +16.7 ps                     +16.5 ps
hold, worst, SS                        +27.1 ps                     +23.5 ps
cells named ``hold*`` in the DEF       7,150                        6,588
tx insertion, shift, SS                320.1 ps                     339.9 ps
tx insertion, func and capture, SS     301.8 ps                     319.6 ps
tx tree depth (cells)                  7 to 9                       8 to 10
skew, worst tree                       50.4 ps                      52.0 ps
static drop                            VDD 1.76%, VSS 1.66%         VDD 1.52%, VSS 1.37%
power, workload at SS                  64.59 mW                     63.09 mW
SLVT share                             12.90%                       11.32%
utilization at placement               54.3%                        54.6%
wire                                   768,597 um                   767,380 um
DRC stock markers                      128,245 (16 rules)           121,142
LVS                                    0 opens of 144,474 nets      0 opens of 144,521 nets
views against flat timing              0.97 ps                      0.83 ps
coverage, lines and branches           99.60%, 99.34%               99.60%, 99.34%
mutants, all and control               26 of 30, 18 of 20           26 of 30, 18 of 20
=====================================  ===========================  ===========================

Every limit is met. The tx tree came out one level deeper than on the
layout of ``1750e21``, and its insertion in shift, 339.9 ps, misses the
project's aim of 335 ps while meeting the 350 ps limit by 10.1 ps. The flow
and the tree settings are unchanged; the tree builder's first report gave
tx latencies of 279.1 to 307.7 ps against 261.3 to 291.4 ps before. The
synthesis estimate missed the clock by 57 ps against 26 ps before, on a
path of the first halfband filter that the mend does not touch, and the
layout still closed with +18.0 ps.

Worst setup is a band 1 cancellation synthesizer's mixer input
(``interpolated[3]`` to ``mixed_i[29]``) at SS in func and capture. Worst
hold at FF is +7.5 ps in every mode, from the sequencer's
``error_read_address[6]`` to an error buffer's read address pin (a
typical-only macro view, so an estimate), after the 8 ps uncertainty. Bench 18 of 18 items (12 runs, 36.6 s of RTL simulation
against 28.0 s in the first run), gate-level bench 24 of 24 (the synthesized
and the final netlist), equivalence 6 of 6, the RTL comparison 25,997 of
27,411 registers' next states proved (25,964 of 27,363 in the first run) and
no difference in 64 random runs, DRC 0 violations beyond the stock class.

Mutants
-------

The draw holds the same 50 mutants as that of ``1750e21``'s sign-off, with
the lines of ``rls_band_control.sv`` moved by the mend, and the six survivors
are the same
(``basis_products.sv:230``, ``cancel_synth.sv:317``, ``apb_regs.sv:87``,
``rls_divider.sv:48``, and in control ``rls_sequencer.sv:1065`` and
``handshake_target.sv:50``): 26 of 30 and 18 of 20 in both runs and in CI.
No mutant of the draw lies in the ready flags or the candidate register,
so the third part of ``test=pairs`` is not measured by this check.

Own checks
----------

All passed in both runs: floorplan and scan 33 of 33, scan shift 16 of 16
chains on the final netlist, clock tree in every mode at SS and FF with
every limit met and the aim missed for the tx tree in shift (339.9 ps
against 335), clock controllers 73 of 73, four-state reset on the RTL (three
seeds and three bands) and on the final netlist (3 of 3 seeds), views
against the layout (largest difference 0.83 ps), stand-alone constraints
read back in the router and in OpenROAD (at most 0.53 ps optimistic, 21.3 ps
pessimistic), SLVT share 11.32% of 134,484 standard cells, controller
coverage 27,271 clock pins with none outside.

Not run
-------

``signoff run --release`` on this layout. The unit benches of the carrier
path and the band path were not run again; the RLS unit bench was run by
hand, not by ``make signoff``.
