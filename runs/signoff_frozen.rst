Whole sign-off run on the frozen design
=======================================

Two runs on the frozen RTL and outline, both from a clean build folder, 8
threads, synthesis to GDS in 7 minutes:

* commit ``395771a``, the layout flow of ``routed.rst`` built again, judged by
  ``signoff run --only slack,electrical,rtl,routing,ir`` (its own output
  folder, ``-j 3``, 66 minutes);
* commit ``4482ddb``, the same with the denser top mesh below, judged by
  ``signoff run signoff/albacore_duc.toml --record -j 3``, all checks, all
  three modes at SS, TT and FF with extracted parasitics, which wrote
  ``runs/signoff.csv``.

The rebuild of ``395771a`` did not repeat the layout of ``routed.rst`` exactly
(149,807 standard cells against 150,234, SLVT 9.56% against 10.51%, setup in
the flow's final report +6.1 ps against +16.0 ps). The thread count was the
same; the machine was not.

Subset on ``395771a``
---------------------

Slack, electrical, rtl and routing passed, and their rows in
``signoff/pending`` had nothing left under them. Hold, which missed by 6.9 ps
in shift at FF before the 25 ps repair margin, was met everywhere::

    figures: setup_slack_ns=0.0144 hold_slack_ns=0.019312 router_violations=0

The drop was still over the limit::

    fail drop/VDD: 7.2292 % (at most 3), 45.5 mV at u_carrier_delay.u_buffer.u_macro (5.422, 150.864)
    fail drop/VSS: 4.8117 % (at most 3), 30.3 mV at u_carrier_delay.u_buffer.u_macro (5.422, 150.48)

Diagnosis from ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` of that run:

* Over all 322,121 instances (fill, decap and taps included) the median
  dropped 1.6%, the 99th percentile 3.4%, and 14,226 more than 3%. In 20 um tiles the
  worst cells of the lower-right quarter dropped 3 to 3.5% away from any
  macro. There each 16 um bump pad lay over one M9 strap of its net, since
  M9 had one strap a net every 10.8 um, and one feed point stood on it.
* At the carrier delay macro the current left the M7 strap 2.3 um east of the
  macro along three M6 straps, 3.5 mA in each. The macro's power in the drop
  analysis was 6.53 mW: sign-off adds the limits' 1.0 mW to the kit Liberty's
  placeholder energies (1.345 per clock edge on each port's clock), so each
  register file counts 5.8 to 6.5 mW and each 256x128 macro 4.3 mW, 48.5 mW
  of the block's 97.8 mW, against 11 mW for the nine macros in the
  specification's figures.

Fix in ``4482ddb``: M8 and M9, which carry no signals, get one strap a net
every 5.4 um, so three straps of each net lie under every pad, and
``scripts/bump_sources.py`` writes five feed points 3.2 um apart along each
strap under a pad (315 for VDD, 240 for VSS, against 31 and 25). Nothing
below M8 changed.

Whole run on ``4482ddb``
------------------------

The run took 3 h 53 min at ``-j 3`` (the CI run went beside it for 35
minutes), most of it in DRC, the mutants and the gate-level bench. Verdict::

    SIGNOFF FAIL albacore_duc (not signed off): 26 passed; failed: rtl; open: ir;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.025168 hold_slack_ns=0.021261 power_mw=98.136
      cell_area_um2=22586 wire_length_um=7.6064e+05 timed_endpoints=1.9519e+05 exceptions=62

Passed: lock, size, placement, structure, design, lvs, grid, crossings,
bench (15 of 15), equiv, macros, coverage (99.70% of lines, 99.47% of
branches), power, electrical, parasitics, slack (every mode at SS, TT and
FF), corners, routing (no marker, open or short), gatesim (18 of 18),
clocks, exceptions, sdc, constrained, drc, mutants, goals. ``record`` wrote
17 figures to ``runs/signoff.csv`` and compared none.

Open and failed::

    FAIL  rtl   fail registers: 954 of 18274 registers' next states differ from the RTL:
                gen_band[0].u_basis_generator.u_decimator.gen_vector[0].high_term_n[0], ...
                note: 9064 registers of the RTL have no partner:
                gen_band[0].u_basis_generator.u_decimator.gen_integrator[0].ring[3][110], ...
    OPEN  ir    fail drop/VDD: 5.0206 % (at most 3), 31.6 mV at u_carrier_delay.u_buffer.u_macro

* rtl: the subset on ``395771a`` passed this check with the same RTL, the
  same synthesis and the same register names (the decimators'
  ``high_term_n`` flops keep their RTL names in both netlists), with 1,372 of
  83,400 compare points resting on random runs. Here the check paired none of
  the decimators' integrator rings, whose registers synthesis renamed, and
  the random runs found the ``high_term_n`` next states different. The same
  run's equiv check passed (final netlist against the synthesized one), and
  the flow's equivalence proof of the placed netlist against the RTL passed
  in CI on ``b26750a``. The row stays open; listing the decimators under
  ``[[retimed]]`` is the next step and has not been run.
* ir: VDD 5.02% at the carrier delay register file and 4.10% at band 1's P
  matrix; VSS 2.62%. Five cells beside the carrier delay macro drop more than
  3% (3.09% at most). The macros are counted at 48.5 of the 98.1 mW, as
  above.

Notes of the run: DRC ran the deck on 146 of the die's 729 windows, and
118,443 markers in 16 rules that stock blocks break too were not judged;
LVS traced metal and vias to the cells' pins, with no device extraction and
the macros as their LEF pins. Mutant survivors: of all 30, three
(``basis_products.sv:230``, ``apb_regs.sv:87``, ``rls_divider.sv:48``); of the
20 in control logic, five (``handshake_target.sv:44`` and ``:50``,
``rls_sequencer.sv:1063``, ``obs_link.sv:79``, ``rls_band_control.sv:157``).
The bars of 26 and 14 are met; the survivors have no better test yet.

Figures before and after the grid change:

===============================================  ===========  ===========
figure                                           ``395771a``  ``4482ddb``
===============================================  ===========  ===========
VDD drop, worst (carrier delay macro)            7.23%        5.02%
VSS drop, worst (carrier delay macro)            4.81%        2.62%
VDD drop, median instance                        1.61%        0.53%
VDD drop, 99th percentile of instances           3.37%        1.21%
instances over 3% on VDD, macros aside           14,226       5
setup slack, worst over modes and corners        +14.4 ps     +25.2 ps
hold slack, worst over modes and corners         +19.3 ps     +21.3 ps
standard cells in the final DEF                  149,807      149,117
SLVT share                                       9.56%        10.65%
===============================================  ===========  ===========

Own checks on the final layout of ``4482ddb`` (``make vt-share``,
``make controller-coverage``, ``make clock-tree``, ``make scan-shift``,
``make floorplan-check``): SLVT 10.65% of 149,117 standard cells; 27,250
register clock pins behind the controllers, no offender; all 16 chains shift
(1,704 and 1,705 cycles); utilization 0.541 of the core L; the clock trees as
in ``doc/clocking.rst``, with scan_clk through the tx controller in shift at
365.8 ps against 350 ps, the only miss. The flow repaired hold with 22,858
buffers after the tree.
