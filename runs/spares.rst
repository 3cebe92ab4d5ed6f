Spare cells for metal-only fixes
================================

Release 1.0 had no spare cells, so a fix after tape-out could not be made in
metal alone. Commit ``52d48ce`` adds 33 groups of them in the global
placement hook (``flow/spares.tcl``, sized in ``doc/floorplan.rst``). The
layout was built with ``make gds THREADS=8`` from synthesis in a build folder
of its own. Synthesis and the floorplan gave files byte-identical to those of
the release build (``signoff_release``), so every difference below comes
from the spare cells and what placement and repair did around them. A second
build after a change that left the placement's result the same gave a
byte-identical placed database.

Spare cells
-----------

``make floorplan-check`` on the placed design passed all 33 items, the three
new ones among them::

    PASS spare cell count: 1437 spare cells in 33 groups, 1.09% of 132404 standard cells, limits 0.75% to 1.25%
    PASS spare groups: 33 groups, 9 on the upper arm, 15 on the east arm, named groups up to 6.7 um from their logic, limit 15.0, 0 faults
    PASS spare cells apart: 1437 fixed at kit size, inputs on their group's ties, outputs open, none in a chain, 0 faults

``make floorplan-check-negative`` failed the bad input on each of its five
faults, the spare flop on a clock net among them::

    FAIL spare cells apart: 1437 fixed at kit size, inputs on their group's ties, outputs open, none in a chain, 2 faults {spare_apb_dff_0/CLK shares _028191_ with u_clock_control.u_pclk_reset_sync.u_release.stage1$_DFF_PN0_} {spare_apb_dff_0/CLK is not on a tie of its group}

The release's placed design fails all three spare items. In the final DEF
every one of the 1,437 spare cells stands where placement fixed it, of the
kit's size, and the 189 tie nets hold only spare pins, with no spare output
on a net. So repair neither resized nor buffered a spare, and no clock tree
reaches one. The group map is in ``doc/integration.rst``.

Figures
-------

====================================  =====================  =====================
figure                                release build          ``52d48ce``
====================================  =====================  =====================
synthesized cells                     117,110                117,110
placed standard cells, no taps        123,427                124,864
final standard cells, no taps, fill   133,004                134,372 (1,437 spare)
SLVT share, final                     12.77%                 10.01%
utilization over the core's L, placed 54.3%                  54.5%
flow's final report, setup worst      +14.8 ps               +10.8 ps
flow's final report, hold worst       -4.0 ps                -26.8 ps
router markers                        34, the notch pins     34, the notch pins
====================================  =====================  =====================

The sign-off's cell bar, 156,000, is judged on the synthesized netlist, which
the spare cells do not change. The final count rises by 1,368, 69 less than
the spare cells, since repair placed fewer cells of its own. The worst hold
path of the flow's report is the port hold of ``apb_rdata[14]`` in shift
against the mean tx arrival, the class that was ``apb_slverr`` at -4.0 ps in
the release build. The flow times all modes at once, and sign-off judges
hold per mode.

Sign-off subsets
----------------

``signoff run --only design,structure`` passed both checks (14 and 7 items).
The structure check found no constant output, unread input or undriven net
in the spare cells, so ``signoff/albacore_duc.toml`` needs no entry for them.
An entry that matches no finding fails that check, so none was added.

``signoff run --only constrained,slack -j 3`` passed both, slack with 66 of
66 items and constrained with 26 of 26, in all three modes at SS, TT and FF.
The tied clock pins of the spare flops raised no item. Its figures::

    figures: period_ns=1 setup_slack_ns=0.024307 hold_slack_ns=0.008837 timed_endpoints=1.9573e+05

That is +24.3 ps of setup and +8.8 ps of hold at worst, against +19.4 ps and
+9.1 ps in ``signoff_closure``.

The project's own equivalence proof (``make equiv``, the placed netlist
against the RTL with ``scan_en`` held low) ended ``EQUIVALENT``. The proof
does not pair registers one to one, and the spare flops drive nothing.

Not run
-------

The whole sign-off run, and of its checks lock, bench, coverage, mutants,
gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing, antenna,
power, ir (for lack of time), drc, lvs, clocks, electrical, sdc, exceptions
and goals. The hand-off
views and the own checks other than the floorplan and SLVT share checks were
not run on this layout.
