Metal fix 1
===========

Metal fix 1 sets ``METAL_REVISION`` in ``VERSION`` to 1 with one spare AO22
over the base layers of commit ``7e7fe36`` (``doc/eco.rst``). The base was
rebuilt from a fresh clone of ``3ffeb8a`` with ``make gds handoff THREADS=8``
(17 minutes to GDS), and the fix was made on it with
``make eco-sources eco-synth metal-fix THREADS=4``. The patched synthesis took
about a minute and the fix's layout step 15 s, of which the detailed route
took 5 s.

Base rebuilt
------------

``make base-compare`` against the build of run ``signoff_1_2``::

    PASS 1_2_yosys.v equal
    PASS 6_final.def equal
    PASS 6_final.v equal
    PASS gds compare: 18977068 records, 269 differ in their dates only, 0 faults

``make base-compare-negative`` compares the base with the fix, which must fail,
and fails on a missing GDS::

    FAIL 18977068 records against 18977301
    FAIL gds compare: 18977068 records, 269 differ in their dates only, 15306524 faults
    FAIL gds compare: [Errno 2] No such file or directory: 'tests/cases/no_such_layout.gds'

Routing of the fix
------------------

The first run destroyed the wires of all five changed nets before the detailed
route. The router then routed the select net ``net3412`` and the register-zero
net ``_076731_`` again up to M7, and moved the wire of a neighbour
(``_094900_``) on M2 and M3, so six nets and seven metal layers changed. The
script now keeps the wires of the nets that only gain a pin, and the router
adds a branch to the spare. Trials on copies of the database decided the
rest:

===============================================  ============  =========  ==========
trial                                            nets changed  top layer  wire added
===============================================  ============  =========  ==========
all five wires destroyed, nearest AO22           6             M7         9.9 um
branches kept, nearest AO22 (``ao22_5``), used   5             M6         9.4 um
all destroyed, AO22 with a low tie (``ao22_1``)  5             M7         77.1 um
===============================================  ============  =========  ==========

A fourth trial also kept the tie net's wire in place. It made no difference,
since the router routes a net anew once its pins change. The M6 change is the
tie net's old hop to a spare 11 um away, which is removed. The detailed route of the kept version ended its
second pass with no violation and left the 34 markers at the notch that the
base has as well::

    Metal fix: spare spare_configtx_ao22_5 of group configtx, 4.1 um from the inverter
    Metal fix: select net3412, register zero _076731_
    Metal fix: 34 markers at the notch, 0 others

The sign-off command's frozen check on the fix (``--only lock,frozen,goals``,
own folder) passed with the mask set held::

    PASS  frozen       15 of 15 items passed, 307 s
    pass nets_rerouted: 5 (at most 5)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

Timing of the changed paths
---------------------------

``make metal-fix-timing`` extracts both layouts as the hand-off views are and
times the paths through the output of ``_210138_`` in the router's timer, with
derates. The endpoint is D of ``u_config_tx.read_data[8]``. The slacks are the
same in func and capture, and shift differs only in its longer period.

=======  ======  =====  ===============  ==========  ==========
mode     corner  check  base (ps)        fix (ps)    change (ps)
=======  ======  =====  ===============  ==========  ==========
func     SS      setup  127.88           73.13       -54.75
func     SS      hold   162.23           192.03      +29.80
func     FF      setup  540.43           511.89      -28.54
func     FF      hold   65.47            78.55       +13.08
shift    SS      setup  8,857.88         8,803.13    -54.75
shift    SS      hold   162.23           192.03      +29.80
shift    FF      setup  9,270.43         9,241.89    -28.54
shift    FF      hold   65.47            78.55       +13.08
capture  SS      setup  127.88           73.13       -54.75
capture  SS      hold   162.23           192.03      +29.80
capture  FF      setup  540.43           511.89      -28.54
capture  FF      hold   65.47            78.55       +13.08
=======  ======  =====  ===============  ==========  ==========

The spare adds 54.4 ps to the arrival at the inverter's output at SS and
28.3 ps at FF. The worst slack of the design does not move in any mode or
corner (func SS setup +14.53 ps, FF hold +9.29 ps in this timer). Hold on the
new path rises because the path through the AO22 is longer than the one it
replaces.

Views and own checks of the fix
-------------------------------

The fix's own checks and views ran on copies of this build, whose stamps
showed that make rebuilt nothing of the base or the fix:

=======================================  ==========================================================
make rule                                result
=======================================  ==========================================================
``metal-fix-floorplan-check``            33 passed, 0 failed; ``spare_configtx_ao22_5`` in use,
                                         every other spare tied
``metal-fix-floorplan-check-negative``   the spare put back on its tie: ``FAIL spare cells in
                                         use``, 5 faults
``metal-fix-scan-shift``                 16 of 16 chains matched, 27,274 scan flops, 16 shifted
``metal-fix-clock-tree``                 every tree passes; worst insertion 328.4 ps, worst skew
                                         50.9 ps at SS, as on the base
``metal-fix-handoff-check``              ``PASS views``; nine models within 0.70 ps of the layout
``metal-fix-handoff-readback``           ``PASS sdc readback``; +0.00 to -10.30 ps in the router,
                                         +0.27 to -8.50 ps in OpenROAD
``metal-fix-lef-compare``                ``PASS lef compare``: 252 pins, 361 shapes, 250 pin-order
                                         rows, byte-identical to the base's LEF
``metal-fix-markers-negative``           a planted short on ``_119578_`` is found
=======================================  ==========================================================

Each negative rule above, and those of the scan shift, clock tree, views and
LEF compare, failed on its bad input as intended (``doc/own_checks.rst``).

Sign-off of the fix
-------------------

The whole run ``signoff run signoff/albacore_duc_metal1.toml --record -j 3``
on this build, from commit ``618b3f6``, did not end. A first start at 02:41
was ended by the kernel's out-of-memory killer after 47 minutes, beside other
runs, and left no verdict. The second, started at 03:38, had passed 22 checks
after three hours, with 27 of its 146 DRC windows and the gate-level runs
still to go at about ten minutes a window. We stopped it at 06:40 and judged
the checks that it had not reached in partial runs with folders of their own,
on the same build. The verdict of each partial run is ``SIGNOFF PARTIAL``, so
the fix is not signed off. Every check that was run passed:

===========  ========  ============================  ==========================================================
check        items     run                           figure
===========  ========  ============================  ==========================================================
frozen       15 of 15  whole run, and ``-rest``      base layers, placement, ports, pins, pin order, outline,
                                                     clock trees and the layers V6 to Pad unchanged
equiv        6 of 6    whole run                     the fix's netlist equals the synthesis of the patched RTL
rtl          7 of 7    whole run                     the fix's netlist against the patched RTL
lvs          7 of 7    whole run                     every pin and port on its net
routing      6 of 6    whole run                     no marker, open or short
slack        66 of 66  whole run                     setup +21.9 ps (func and capture, SS); hold +9.0 ps (FF),
                                                     +16.7 ps (TT), +28.3 ps (SS), as on the base
ir           2 of 2    whole run                     VDD 1.58% (9.9 mV), VSS 1.76% (11.1 mV), as on the base
drc          3 of 3    ``-drc``, ``-j 6``, 42 min    0 beyond the stock class; 123,719 stock markers in 17
                                                     rules, as on the base
bench        16 of 16  ``-function`` (``813eaf9``)   ten runs on the patched RTL, ``test=version`` among them
coverage     4 of 4    ``-function`` (``813eaf9``)
gatesim      20 of 20  ``-function`` (``813eaf9``)   the ten runs on the patched synthesis and on the fix's
                                                     final netlist; ``test=version`` reads 0x0001_0102
mutants      2 of 2    ``-function`` (``813eaf9``)   27 of 30, 18 of 20 in control logic
clocks       30 of 30  ``-rest``
sdc          32 of 32  ``-rest``
constrained  26 of 26  ``-rest``
exceptions   3 of 3    ``-rest``
goals        8 of 8    ``-rest``                     cells added, removed and moved 0, nets rerouted 5, and the
                                                     four locked goals (1,000 samples, 230 cycles, 245 cycles,
                                                     69,443 um2)
===========  ========  ============================  ==========================================================

The same partial run on the base's configuration and build (its own folder)
passed bench 16 of 16, coverage 4 of 4, gatesim 20 of 20 and mutants 2 of 2, so the new
runs read 0x0001_0002 on the base's final netlist. The whole run also passed lock, size, structure, placement, grid, design,
crossings, power, parasitics, electrical, corners and macros, and found
antenna N/A (the kit has no antenna rules); ``levels`` is N/A (no hardened
block). The record check needs a whole run and has not been judged. The
fault of the fix's configuration puts the base's layout under the fix's
bench. Its item had no verdict yet when this was written, but its
gate-level runs on the base's final netlist had already failed as intended,
``test=version`` with 31 failures and ``test=registers`` with 3 (seed 1)::

    BENCH FAIL VERSION: 0x000 reads 0x00010002, error 0, expected 0x00010102
    BENCH FAIL VERSION kept: 0x000 reads 0x00010002, error 0, expected 0x00010102
    BENCH FAIL VERSION read, BAND_CONTROL read with band_enable: first access to 0x000 gave 0x00010002, error 0

The DRC deck runs on 146 of the die's 729 windows, drawn at random, and we did not check that one of them
covers the fix's 15 by 5 um.
