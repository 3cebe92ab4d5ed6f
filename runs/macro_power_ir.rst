Macro power and the drop at the macros
======================================

The whole run ``signoff_frozen`` left the static drop open at 5.02% on VDD,
at the carrier delay register file, against 3%. We took it in two steps on
the same synthesis and flow, each judged by
``signoff run --only power,ir`` in its own output folder:

=========  ===========  ====================================================
layout     commit       change
=========  ===========  ====================================================
base       ``5e9445f``  the frozen layout, rebuilt (same figures as ``signoff_frozen``)
gated      ``f21d17c``  a clock gate in front of each macro clock pin
grid       ``1aeda9f``  M6 and M7 straps over each macro, joined to M8
=========  ===========  ====================================================

The base run read::

    OPEN  ir    fail drop/VDD: 5.0206 % (at most 3), 31.6 mV at u_carrier_delay.u_buffer.u_macro (5.422, 150.864)
    figures: power_mw=98.136

Macro power
-----------

The kit's Liberty puts each macro's energy on its clock pins, 1.345 per
rising and per falling edge of each clock pin, with no condition on the
enables. Every macro was therefore charged as if it were accessed on every
cycle, while the carrier delay buffer is accessed once per carrier beat and
the history and error buffers once per band sample. Each wrapper now passes
a port's clock through a clock gate opened by that port's enable (the
specification's Memories section gives the reason, ``doc/clocking.rst`` the
gates). The bench passed 15 of 15 on the change with the same figures, and
the equivalence check of the final against the synthesized netlist passed.

Power of each macro at SS in the workload run, from the power check's
``instances.tsv``. Sign-off adds the limits' macro_mw (1.5 mW for each
256x128 macro, 1.0 mW for each register file) to these figures.

===========================================  ==========  ==========
macro                                        base (mW)   gated (mW)
===========================================  ==========  ==========
basis history A and B, band 0 and 1 (each)   2.821       0.216
error buffer, band 0 and 1 (each)            4.837       0.219
carrier delay                                5.535       1.478
P matrix, band 0                             5.511       0.517
P matrix, band 1                             5.511       0.509
nine macros, Liberty only                    37.51       3.80
nine macros, with macro_mw                   48.51       14.80
whole block                                  98.14       63.28
===========================================  ==========  ==========

The 14 new gates draw 6 uW together.

Drop
----

==========================================  ========  ========  ========
figure                                      base      gated     grid
==========================================  ========  ========  ========
VDD, worst instance                         5.02%     1.98%     1.89%
VSS, worst instance                         2.62%     1.50%     1.62%
VDD at the carrier delay macro              5.02%     1.97%     0.27%
VDD at the worse P matrix                   4.10%     0.99%     0.30%
instances over 3% on VDD                    8         0         0
power (mW)                                  98.14     63.28     62.04
==========================================  ========  ========  ========

With the gates the worst VDD instance moved from the carrier delay macro to
a hold buffer at the north-west corner (1.3, 240.6), and on the grid layout
to a port buffer on the west edge (1.3, 199.0). The worst VSS instances are
a clock leaf buffer at (126.6, 223.6) and a logic cell at (44.1, 32.9).

Current at the carrier delay macro
----------------------------------

The macro stands flush with the west edge (x 1.24 to 9.60 um, y 133.9 to
167.5 um), so nothing feeds it from the west. In the base grid its current
left the M7 strap at x = 11.92 um, east of the macro, along three M6 straps
into 0.12 um M5 straps at 2.16 um. ``scripts/strap_currents.py`` sums the
via currents into a box round the macro and gives the largest segment
current of each M6 and M7 strap in it, from the drop analysis' VDD currents:

====================================  ========  ========  ========
VDD, box x 0 to 12, y 132.8 to 168.6  base      gated     grid
====================================  ========  ========  ========
M4 to M5 vias (mA)                    10.37     3.93      3.93
M6 straps over the macro              3         3         18
largest M6 segment in the box (mA)    3.73      1.45      0.29
M7 straps over the macro              0         0         3
largest M7 segment in the box (mA)    0.98      0.42      0.35
====================================  ========  ========  ========

The grid step gave each macro M6 straps at 2.16 um and three M7 straps
joined to the M8 mesh, so the current comes down at the macro and no M6
strap carries more than 0.29 mA. The drop at the macro fell from 1.97% to
0.27%. Elsewhere the two layouts differ by their placement, which moved the
worst VSS instance up by 0.12 points.

Both rows of ``signoff/pending`` for the drop had nothing left under them
(``fail pending/*: nothing fails under the pending row albacore_duc:ir:
remove the row``), and the row is removed.

Not checked: the drop at TT and FF, and the current limits of the straps
and vias, since the ASAP7 technology LEF gives none. The macro power rests
on the kit's typical-only views and is an estimate.
