Closure layout, judged by a sign-off subset
===========================================

The layout of commit ``ad081a2`` carries every closure change of this round:
the macro clock gates (``runs/macro_power_ir.rst``), the array naming of
synthesis and the MAC's separate rounding registers (``runs/rtl_names.rst``),
the gated and buffered scan outputs, the M6 and M7 straps over the macros,
the 10 ps hold margin (``runs/hold_margin.rst``) and the SLVT and cloned clock
gates (``doc/clocking.rst``). It was built with ``make gds THREADS=8`` (17
minutes from synthesis to GDS). A build of ``28a210e``, which only removes
the unused trunk hook, from an empty folder gave a byte-identical final DEF
and netlist, so the figures hold for both.

It was judged by ``signoff run --only
rtl,equiv,crossings,slack,electrical,power,ir,routing,clocks,corners,parasitics,structure,placement,grid,macros,size,goals,sdc,constrained,exceptions,lvs,lock,design``
(own output folder, ``-j 3``), all three modes at SS, TT and FF. The whole
run with DRC, gatesim, coverage and mutants was not made on this layout.

Results
-------

Passed: lock, design, size, structure, placement, grid, lvs, equiv, rtl,
crossings, macros, electrical, parasitics, slack, corners, routing, power.
Not finished: clocks, goals, sdc, constrained, exceptions (see below).
The rtl and ir checks failed only on their own pending rows, under which
nothing failed, and the rows were removed::

    FAIL  rtl     fail pending/*: nothing fails under the pending row albacore_duc:rtl: remove the row
    FAIL  ir      fail pending/*: nothing fails under the pending row albacore_duc:ir: remove the row

The RTL comparison rests 1,407 of 83,354 points on 20,000 random cycles, as
on ``7751043``. The subset run still read the func constraints with a bound
on ``scan_out``, which the early run of CI had found matching no path once
the pin is gated. The file was corrected in ``bde13d3``, and the early run of
CI on the placed design of ``cfd8821`` passed exceptions, sdc and constrained
with it. The subset run was stopped before its clocks, goals, sdc,
constrained and exceptions checks ended, and a run of these five on the
routed layout of ``28a210e`` with the corrected file was started; its result
is not in this record.

=====================  ==================  ==================  ==================
figure                 func                shift               capture
=====================  ==================  ==================  ==================
setup, SS              +19.4 ps            +3771.7 ps          +19.4 ps
setup, TT              +291.4 ps           +4061.6 ps          +291.4 ps
setup, FF              +392.6 ps           +4217.2 ps          +392.0 ps
hold, SS               +25.1 ps            +25.1 ps            +25.1 ps
hold, TT               +14.5 ps            +14.5 ps            +14.5 ps
hold, FF               +9.1 ps             +9.1 ps             +9.1 ps
=====================  ==================  ==================  ==================

=============================  =================================================
figure                         ``ad081a2``
=============================  =================================================
static drop, VDD               1.95% (12.3 mV) at a clock root buffer at (2.6, 25.7)
static drop, VSS               1.53% (9.6 mV) at a gate copy's root buffer at (21.8, 42.1)
power, workload at SS          63.5 mW (macros 14.8 mW with the limits' figures)
router markers                 0 (routing check)
placed cells (no fill)         133,004, of which 6,598 hold buffers
SLVT share                     12.77% (``make vt-share``)
=============================  =================================================

Own checks on the same layout: clock tree passes in every mode at SS and FF
(tx 311.8 ps in func and capture and 349.8 ps in shift, derated; skew at most
52.3 ps; ``doc/clocking.rst``), scan shift 16 of 16 chains, floorplan and
scan 30 of 30 on the placed design, controller coverage 27,255 clock pins
with none outside the controllers, four-state reset on the netlist 3 of 3
seeds, and the hand-off views against the layout (``make handoff-check``,
largest difference 0.82 ps over the nine timing models, on the ``28a210e`` build).

Not run on this layout: DRC, gatesim, coverage, mutants (the last two ran in
CI on the same RTL), and the whole run with ``--record``, so
``runs/signoff.csv`` is still that of ``signoff_frozen``.
