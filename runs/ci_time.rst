CI time
=======

CI on ``bf46cdc`` (``.ci/run`` in a fresh clone, with nothing else on the
machine) passed 7 of 7 steps in 21.8 minutes, over the aim of 20. Its two
groups were nearly equal: the RTL group took 1,295 s and the layout group
1,299 s, so both had to shrink.

Cause
-----

The step and file times of that run (build folder ``ci16``) show where the
time went.

* The sign-off command holds four cores for each of its three bench builds
  (plain, line coverage, mutated design) and starts a tool run only while one
  of its cores is free. At ``-j 7`` the bench and coverage builds held eight,
  so the mutant bench, elaborated at 01:17:02, did not start to build until
  01:23:11 and was built at 01:29:08. The proof model waited with it. The
  mutant runs then took 8.2 min on seven jobs.
* Each bench build spends about six minutes on one file, the testbench's
  9.7 MB of C++ (``Vbench_albacore_duc_tb__0.cpp``), at the sign-off
  command's own ``-O1``. The three builds differ, so nothing was built twice,
  but none of them can be split from the project's side.
* The layout group ran its steps in turn: placement 166 s, the floorplan
  check 16 s, the equivalence proof 143 s, then the early run 974 s. The
  floorplan check and the proof read only the placed design, yet held the
  early run back by 159 s.
* The early run had ``-j $(THREADS)``, eight jobs for nine timing sessions
  (three modes at three corners). The ninth, capture at FF, started when the
  first ended, and the audits behind all nine started at 01:25:00 instead of
  01:23:35.
* The early run's three audits take one thread each (func and shift 6.0 min,
  capture 8.9 min), and the sign-off command's own analysis for the
  constrained check then took another 3.5 min, from 01:33:54 to 01:37:26.

Fix
---

* ``mk/ci.mk`` (``d1de0a5``) starts the flow through placement, the RTL checks,
  the model and the controller test at once. Once placement has passed, the
  floorplan check, the equivalence proof and the early run start side by
  side. If it fails, they fail unrun. The RTL checks take 11 jobs, which lets
  the three bench builds start together (8 held, 3 free), and the early run
  takes 9, one per timing session. The flow keeps its pinned 8 threads, and
  every stage of the placement repeated bit for bit in all three runs below
  (the same database checksums as in ``ci16``).
* ``tools/flow.mk`` (``be07ab1``) writes each content stamp through a
  temporary file of its own. With one shared ``.new`` file, three makes that
  checked an unchanged stamp at once failed twice on the rename and rewrote
  the stamp once (tried on a 300 MB input), which would have redone the
  stage. The three placed steps of CI all pass through these stamps.

No check was dropped or narrowed. Every step runs the same targets, the
sign-off command the same checks with the same draw, and the results of all
three runs match ``ci16``: the same 30 and 20 mutant verdicts (27 of 30, 16
of 20), the same 7 survivors, 99.70% of lines and 99.47% of branches, the
same bench figures, 33 of 33 floorplan items, the placed netlist equal to the
RTL, and the early run's ``timed_endpoints=1.9523e+05 exceptions=60
excepted_endpoints=82330``. Only the run named as catching a mutant changes
between runs (``test=capture`` or ``test=registers``), because the command
tries the runs in the order of their measured time, and that order had
changed between ``ci15`` and ``ci16`` too.

Before and after
----------------

``env -i PATH=$PATH HOME= bash .ci/run`` in a fresh clone with its own empty
build folder, times in seconds as CI prints them. The before column is
``ci16``, with nothing else on the machine. The after runs are of
``d1de0a5`` and shared the machine with other work: a whole sign-off run at
``-j 3``, a place-and-route flow at 8 threads, later a second sign-off run,
and Verilator builds and timing sessions of other layouts. On average 7 to
10 processes of that work were busy (above 30% of a core, sampled every
15 s), and the load average, ours included, had a median of 16 to 22 and
peaks of 48.

======================  ===========  ===========  ===========  ===========
step                    ``bf46cdc``  after, 1     after, 2     after, 3
======================  ===========  ===========  ===========  ===========
ci-model                20           32           31           21
ci-occ                  0            1            1            1
ci-function             1,275        1,562        2,083        1,223
ci-place                166          330          333          229
ci-floorplan            16           34           36           26
ci-equiv                143          1,349        1,998        388
ci-early                974          1,548        2,093        1,417
RTL group               1,295        1,562        2,083        1,223
layout group            1,299        1,878        2,426        1,646
whole run               1,305        1,888        2,435        1,655
(minutes)               21.8         31.5         40.6         27.6
other busy processes    none         10.3         9.9          6.9
load average, median    not sampled  22           21           16
======================  ===========  ===========  ===========  ===========

In the after runs the groups are the RTL steps and the placement followed by
the longest placed step.

What this shows and what it does not
------------------------------------

None of the after runs was on a quiet machine, and none came under 20
minutes. The quietest, run 3, took 27.6 minutes, with placement 1.4 times and
the early run 1.6 times as long as on an idle machine. The verdicts did not
change with the load. On an idle machine the new order gives, from the step
times of ``ci16``, placement done at 173 s and an early run of 974 - 85 =
889 s, so about 1,060 s (17.7 minutes) for the layout path, and the
placed-design steps beside it may add some seconds to that. The RTL checks
alone at 13 jobs, beside other work that kept 6 to 9 processes busy, took
759 s (``signoff run signoff/albacore_duc.toml --only
lock,design,bench,mutants,coverage -j 13``, not a CI run), with the three
bench builds side by side from 02:30:25 to 02:36:30. CI runs them at 11
jobs. This estimate of about 18 minutes has not been measured as a whole CI
run, so the margin under the aim is about two minutes on paper.

What did not get faster:

* The early run is now the longest path. Its capture audit (8.9 minutes)
  runs on one thread, and the command's own analysis after it (3.5 minutes)
  on one more. The sign-off command sets both.
* The bench builds, about six minutes each for the testbench's one large
  file, are set by the sign-off command too.
* Placement keeps its pinned 8 threads, so that its result repeats.
* The equivalence proof was the step that suffered most from sharing the
  machine: 141 s of wall time and 572 s of processor time alone, 385 s and
  634 s in run 3, but 1,347 s and 1,465 s in run 1 and 1,993 s and 2,308 s
  in run 2, so under heavy load it did more work and used barely more than
  one core. Beside the early run's nine timing sessions it came close to
  being the longest path.

Measured on a quiet machine
---------------------------

``.ci/run`` on ``2d66f02`` in a fresh clone with an empty HOME and an empty
build folder, beside one testbench build of four threads and nothing else,
passed 7 of 7 steps in 713 s (11.9 minutes). The longest path was the RTL
checks (690 s); placement took 101 s and the early run 604 s after it.

==================  ======
step                time
==================  ======
``ci-model``        12 s
``ci-occ``          1 s
``ci-place``        101 s
``ci-floorplan``    12 s
``ci-equiv``        115 s
``ci-function``     690 s
``ci-early``        604 s
==================  ======

On ``eb5eb91``, in a fresh clone with an empty HOME beside a partial
sign-off run of the function checks at six jobs, CI passed 7 of 7 in 795 s
(13.3 minutes), with the RTL checks (752 s) as the longest path.

On ``330dff2`` and on ``a559efa``, in fresh clones with an empty HOME, each
beside a whole ``make signoff`` at eight threads and six sign-off jobs, CI
passed 7 of 7 in 16.4 and 17.9 minutes, with the RTL checks (884 s and
905 s) as the longest path. The third part of ``test=pairs`` adds about
3.6 s to one bench run; the sign-off's bench check measured 36.6 s of RTL
simulation for all 12 runs, against 28.0 s before it.

On ``d81e185``, which adds records only to ``a559efa``, in a fresh clone
with an empty HOME on an otherwise quiet machine, CI passed 7 of 7 in 730 s
(12.2 minutes), with the RTL checks (678 s) as the longest path.
