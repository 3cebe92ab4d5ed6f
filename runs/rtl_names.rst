Netlist against RTL: register names, and builds that repeat
=============================================================

The whole run ``signoff_frozen`` (commit ``4482ddb``) failed the RTL
comparison::

    FAIL  rtl   fail registers: 954 of 18274 registers' next states differ from the RTL:
                gen_band[0].u_basis_generator.u_decimator.gen_vector[0].high_term_n[0], ...
                note: 9064 registers of the RTL have no partner:
                gen_band[0].u_basis_generator.u_decimator.gen_integrator[0].ring[3][110], ...

The subset run on ``395771a`` had passed the same check, with the same RTL
and synthesis.

Cause
-----

The decimators' integrator and comb rings are two-dimensional unpacked
arrays, ``ring[LANES][TERMS_PER_LANE]`` of 28-bit words. Synthesis named their
bits by element, ``ring[3][3][26]``, and the sign-off RTL reader by first
index and bit, ``ring[3][110]``. The names paired in neither build: where they
paired, it was the check's own matching of renamed registers that found the
partners, and on the ``4482ddb`` netlist it did not. Starting from unpaired
ring states, the integrators then differ, and so do the ``high_term_n``
registers that they feed.

Fixes
-----

1. Synthesis reads the RTL with ``read_rtl -arrays bits`` (``88da1d9``), which
   names array bits as the sign-off reader does. 117,110 cells against 115,621.
   ``signoff run --only rtl,...`` on ``f21d17c`` paired every ring register
   and failed on another array::

       fail registers: 33 of 27340 registers' next states differ from the RTL:
            u_rls_engine.u_mac.result_im[0], ...
            note: 5 registers of the RTL have no partner: u_rls_engine.u_mac.sum_round[1][3], ...

   ``sum_round [2]`` in ``rls_mac.sv`` is written only at constant indexes, so
   synthesis joined its two 5-bit rows into one row, ``sum_round[0][9:0]``,
   while the reader keeps ``sum_round[1][4:0]``.
2. The two rows became two named registers, ``sum_round_re`` and
   ``sum_round_im`` (``5952089``), with the same values. The bench passed 15
   of 15.

A side effect of the naming: a register that drives a module output straight
now takes the output's name, so the crossing entries for the released
resets (``u_release.q``) and the held APB words (``obs_address``,
``obs_write``, ``obs_write_data``) were renamed in ``signoff/albacore_duc.toml``
(``73da229``) after the crossings check on ``7751043`` found them matching
nothing.

Result
------

==========================  ======================  =====================  ======================
figure                      ``4482ddb``             ``f21d17c``            ``7751043``
==========================  ======================  =====================  ======================
RTL registers, no partner   9,064                   5                      0
next states that differ     954                     33                     0
points on random cycles     not reported            not reported           1,407 of 83,354
rtl check                   fail                    fail                   pass
==========================  ======================  =====================  ======================

On ``7751043`` the only item left failing was the pending row itself
(``nothing fails under the pending row albacore_duc:rtl: remove the row``),
and the row is removed. The 1,407 points that rest on 20,000 random cycles
are the basis products' complex sums, restructured by synthesis.

Builds that repeat
------------------

Two builds of ``5e9445f`` side by side on one machine, each from an empty
folder with ``make gds THREADS=8``, gave byte-identical synthesized netlists
and final DEFs. A build of ``28a210e`` from an empty folder gave a final DEF
and netlist byte-identical to those of ``ad081a2`` (the same flow with the
unused trunk hook still in place). The build of ``5e9445f``, whose layout inputs
are those of ``4482ddb``, also gave the same drop and slack figures to the
last digit as ``signoff_frozen``. The earlier difference, 149,807 against 150,234 cells for
``395771a``, was between two machines with the same tool versions; which part
of a machine the flow depends on is not known (``tools/README.rst``).
