Release run
===========

``signoff run signoff/albacore_duc.toml --release --out build/signoff/release
-j 3`` on commit ``085bda5``, in the clone and build folder of
``signoff_closure``. The commit has the design, constraints, flow, checks and
sign-off configuration of ``ea2c2ad`` (``mk/ci.mk`` aside) and adds
``runs/signoff.csv`` and notes. The run built nothing and took 2 h 19 min.

Verdict::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albacore_duc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of ``signoff_closure`` passed again with the same figures, and
``record`` compared all 17 recorded figures with ``runs/signoff.csv``. Each
figure equalled its recorded value, so none used any of its 2% tolerance.
No project fault is listed (``faults`` is not applicable).
