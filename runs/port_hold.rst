Hold at the APB outputs in shift
================================

On the signed-off layout (commit ``ea2c2ad``) three timing sessions read
hold at the APB outputs in shift at FF differently: sign-off passed it, the
read-back session of ``make handoff-readback`` gave -5.55 ps on
``apb_slverr``, and the flow's final report gave -3.96 ps on the same
endpoint, which is also its worst hold of the whole layout. ``apb_slverr`` is
the worst APB output in all three. The flow's -9.5 ps of
``runs/hold_margin.rst`` was read on ``7751043``, not on this layout.

Cause
-----

In ``shift.sdc`` every functional port counted from ``at_mean_arrival
scan_clk``. That mean is set by the 27,000 registers of the tx tree, so the
reference pin is a basis decimator register on that tree. The APB registers
sit behind the pclk test mux on a tree of their own, which scan_clk reaches
about 110 ps earlier at FF. Hold at the APB outputs then rested on the two
hold buffers that the flow had put on ``apb_slverr`` and on how each session
reads a reference pin on another tree:

* The sessions pick different reference registers. Sign-off's helper ranks
  the registers on the routed layout with its own parasitics. The router's
  session has no ``set_input_delay_cmd`` and runs the helper's simpler
  ranking, which picks another register. The flow reads the pick that it
  wrote before routing, in the constraints carried from the clock tree stage
  to the final report.
* Sign-off's timer takes the reference pin at its early arrival for a hold
  check, and the router's timer at its late arrival. With the 5% derates
  that alone is about 20 ps on a 190 ps clock path.
* No session credits common-path pessimism, because the pclk and tx
  branches share nothing below the ``scan_clk`` port.
* The data path reads within 0.7 ps alike in all three, so the parasitics
  (sign-off's own extraction, the hand-off SPEF, the flow's
  ``6_final.spef``) are not the cause.

Fix
---

In shift every scan flop, in the block and in the top, takes its scan input.
The tester holds the functional inputs and reads no functional output, so no
value crosses a functional port. The ports still keep a shift budget, so that
they stay clocked with a hold check (sign-off keeps hold on a clocked port)
and their wires stay bounded. That budget should then count from the tree of
the registers that drive and take each port, as it does in mission mode.

``shift.sdc`` now names the pclk test mux output as a generated clock,
``scan_pclk`` (``-divide_by 1 -combinational`` from ``scan_clk``, with
``scan_clk``'s uncertainty), and the APB ports count from ``at_mean_arrival
scan_pclk``. In OpenSTA a clock defined on a pin replaces the clocks that
arrive there, so beyond the mux only ``scan_pclk`` is seen; its latency
still starts at the ``scan_clk`` port, and paths between the two clocks,
such as the lockup latch from the pclk chain head into the obs flops, are
timed as before with the common source. ``flow.sdc`` has both ``pclk`` and
``scan_clk`` on that branch, so it gets no new clock. There the APB ports'
shift budget counts from ``scan_clk`` at the register that ``at_mean_arrival
pclk`` picks. ``capture.sdc`` is unchanged, because in capture ``scan_clk``
reaches only the pclk branch and its mean is already that branch's.

Paths
-----

``apb_slverr``, hold in shift at FF on the 1.0 layout, before the change. Times
in ps. The launch is the same in all three sessions: ``scan_clk_feed_2``, the
pclk test mux, ``clkbuf_0__028191_``, ``clkbuf_leaf_6__028191_``, the
register (clock pin at 81.2 to 82.2), then two hold buffers and the output
buffer.

=====================  ==========================  ===========================  ============================
                       sign-off                    read-back session            flow final report
=====================  ==========================  ===========================  ============================
timer                  sign-off's, one corner      the router's, one corner     the router's, slow and fast
constraints            ``shift.sdc``               ``shift.sdc``                ``6_final.sdc`` (``flow.sdc``
                                                                                written after the tree)
parasitics             sign-off's FF extraction    hand-off ``albacore_duc_     ``6_final.spef``
                                                   ff.spef``
reference register     ``gen_comb[2].ring[1][16]`` ``history_data[227]``        ``gen_comb[3].ring[1][40]``
reference arrival      184.74, early (0.95)        210.59, late (1.05)          208.51, late (1.05)
data arrival           213.20                      213.05                       212.55
CRPR credit            0                           0                            0
uncertainty            8                           8                            8
slack                  +20.46                      -5.55                        -3.96
=====================  ==========================  ===========================  ============================

The registers are in ``gen_band[1].u_basis_generator`` (``u_decimator`` for
the two ``gen_comb`` ones). Sign-off's timing folder holds the same +20.46 in
its ``sta.tsv``. The read-back line was timed again with a full clock report
on the files of the release build, and the flow's line is that of
``6_finish.rpt``, reproduced to the 0.01 ps in a session of the router on
``6_final.odb`` and ``6_final.spef``. Sign-off's worst hold, +9.09 ps, is a
tx shift link (``shifted_a_n[20]``), which all three sessions read alike.

After
-----

The changed constraints on the same 1.0 layout, not rebuilt. The hold buffers
of ``apb_slverr`` are still in it. Hold in ps at FF unless marked.

==========================================  ============  ============
figure                                      before        after
==========================================  ============  ============
sign-off, ``apb_slverr``, shift FF          +20.46        +123.35
sign-off, worst hold, shift FF              +9.09         +9.09
read-back, ``apb_slverr``, shift FF         -5.55         +120.91
read-back, worst input hold, shift SS       +71.21        +72.04
read-back, worst input hold, shift FF       +24.70        +25.02
flow session, ``apb_slverr`` on scan_clk    -3.96         +123.15
flow session, worst hold                    -3.96         +9.66
==========================================  ============  ============

Sign-off ran ``signoff run --only slack,clocks,sdc,constrained,exceptions``
on the 1.0 layout with the new constraints (own output folder). ``slack``
passed, 66 of 66 items, and read ``apb_slverr`` at +123.35 ps in func,
shift and capture at FF. Sign-off now picks
``u_apb_regs.u_obs_source.u_far_sync.stage1[1]`` as the reference of
``scan_pclk`` at FF (89.2 ps), and its timing session lists ``scan_pclk`` as
a clock derived through the mux cell. ``clocks`` (30 of 30), ``constrained``
(26 of 26), ``exceptions`` (3 of 3) and ``crossings`` (13 of 13) passed in a
second subset run. ``sdc`` failed one item::

    fail uncertainty/shift: scan_pclk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.3])

The sign-off configuration now holds ``scan_pclk`` to the limits of
``scan_clk`` (commit ``cae7d90``).

Not done on the 1.0 layout
--------------------------

* The layout was not rebuilt there. The rebuilt layout of release 1.1, with
  these constraints, is judged in ``runs/signoff_1_1.rst``.
* The other sign-off checks were not run on the 1.0 layout with the new
  constraints.
