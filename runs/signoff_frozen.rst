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

RESULTS

Figures before and after the grid change:

===============================================  ===========  ===========
figure                                           ``395771a``  ``4482ddb``
===============================================  ===========  ===========
VDD drop, worst (carrier delay macro)            7.23%        5.02%
VSS drop, worst (carrier delay macro)            4.81%        2.62%
VDD drop, median instance                        1.61%        0.53%
VDD drop, 99th percentile of instances           3.37%        1.21%
instances over 3% on VDD, macros aside           14,226       5
setup slack, worst over modes and corners        +14.4 ps     SETUP
hold slack, worst over modes and corners         +19.3 ps     HOLD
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
