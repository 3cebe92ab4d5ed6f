Release run of 1.1
==================

``signoff run signoff/albacore_duc.toml --release --out build/signoff/release
-j 3`` on commit ``28dd492``, in the clone and build folder of
``signoff_1_1``. The commit adds notes and records to ``cae7d90``, whose
design, constraints, flow, checks and sign-off configuration it keeps. Before
the run, ``make gds handoff THREADS=8`` on ``28dd492`` rebuilt nothing up to
the GDS (the final DEF, netlist, SPEF and GDS kept their dates of
``signoff_1_1``) and wrote the hand-off views again, since their header names
the build. The run took 2 h 35 min, beside other work on the machine.

Verdict::

    PASS  mutants      2 of 2 items passed, 9300 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albacore_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of ``signoff_1_1`` passed again. ``record`` compared all 17
recorded figures with ``runs/signoff.csv`` and found each equal to its
recorded value, so none used any of its 2% tolerance:

==============================  ============
figure                          value
==============================  ============
``setup_slack_ns``              0.028038
``hold_slack_ns``               0.009221
``power_mw``                    62.946
``wire_length_um``              760,230
``cell_area_um2``               21,438
``synth_cells``                 117,100
``timed_endpoints``             195,730
``exceptions``                  60
==============================  ============

The mutant run left the same survivors as ``signoff_1_1``; they are argued in
``doc/verification.rst``. No project fault is listed, so ``faults`` is not
applicable.
