Stand-alone constraints read back on the signed-off layout
==========================================================

The layout is the build of ``signoff_closure`` (commit ``ea2c2ad``), the one
released as 1.0. Each mode was timed at SS and at FF on the final layout and
its parasitics, once under the project's constraints in ``constraints/`` and
once under a stand-alone file of the hand-off. This session is not the
sign-off's: its worst register-to-register setup at SS is +14.77 ps, where
sign-off read +19.4 ps.

The first read-back (script of ``542ccb9``) compared the 1.0 files by worst
slack per direction. The second, on the scripts of ``001ed68``, wrote new
files from the same layout and compared every port, 1.0 files included.

Release 1.0
-----------

Worst slack in ps; inputs are paths from the input ports, outputs paths to
the output ports.

=======  ======  ==============  ===========  ============
mode     corner  figure          project      stand-alone
=======  ======  ==============  ===========  ============
func     SS      setup, all      14.77        14.77
func     SS      setup, inputs   261.26       299.80
func     SS      setup, outputs  338.41       325.64
func     FF      hold, all       9.66         9.66
func     FF      hold, inputs    14.20        17.32
func     FF      hold, outputs   59.09        68.30
capture  SS      setup, inputs   231.84       231.84
capture  FF      hold, inputs    13.52        17.02
shift    FF      hold, all       -5.55        9.66
shift    FF      hold, outputs   -5.55        25.15
shift    SS      hold, inputs    71.21        -25.23
=======  ======  ==============  ===========  ============

Diagnosis
~~~~~~~~~

* Inside the block both files give the same worst paths, at both corners.
* At the ports the stand-alone file is up to 38.5 ps optimistic in setup
  (``car_tdata`` at SS) and up to 30.7 ps in hold (``apb_slverr`` in shift at
  FF). The project's constraints take each budget from the arrival at one
  register's clock pin near the mean (``-reference_pin``), which the timer
  derates early or late and delays through the clock port's driving cell.
  The stand-alone file writes one mean a corner as a number, measured in the
  views' sessions without the driving cell and without derate.
* The negative hold at SS under the stand-alone file is the known effect of
  its FF mean in the early figures (``doc/integration.rst``).
* Under the project's constraints this session reads ``apb_slverr`` in shift
  at FF at -5.55 ps. The sign-off's own timing of the same layout and file
  passed output hold in every mode and corner. We have not found why the two
  sessions differ there.

Reference registers per corner
------------------------------

The project's constraints take each budget from ``at_mean_arrival``, the
register clock pin nearest the mean arrival, and every timing session picks
its own. Read with the mode's constraints, driving cells included, one
corner a session, the router picked a different register at SS, TT and FF
for every clock of every mode. For ``tx_clk`` in func:

==========  ===========================================================================  =============  =============
corner      register picked                                                              at SS (ps)     at FF (ps)
==========  ===========================================================================  =============  =============
SS          ``gen_band[1].u_basis_generator.u_products.term[20]``                        254.8 - 295.8  164.1 - 188.8
TT          ``gen_band[1].u_basis_generator.u_products.scale_a_q[15]``                   254.5 - 295.7  164.0 - 188.8
FF          ``gen_band[0].u_cancel_synth.u_weights.gen_bank[1].gen_entry[0].entry[37]``  260.7 - 301.9  164.5 - 189.0
==========  ===========================================================================  =============  =============

The FF register is 6 ps late at SS, so no one of the three serves every
corner. The sign-off's own sessions picked yet other registers (for
``tx_clk`` in func at SS ``u_carrier_delay.valid_line[174]``), since they
extract afresh and run the other branch of the helper.

Fix
---

* A session per mode and corner (``flow/handoff_references.tcl``) reads the
  mode's constraints as sign-off does and writes the picked register, the
  early and late rising arrival of every register clock pin, the clock tree
  as driver and parent, and the registers that launch to each output.
* ``scripts/write_handoff_sdc.py`` names a ``-reference_pin`` for each port
  delay. It takes the register pin nearest the pick that is never
  optimistic at SS, TT and FF: late arrival no earlier for maximum input
  delays, early arrival no later for minimum ones. For output delays it adds
  the common clock path with each launching register, which the timer gives
  back on output checks. A first trial that left it out was up to 7.5 ps
  optimistic in setup at the DAC outputs at SS. The second delay on a port
  carries ``-add_delay``.
* Generated clocks are written on their resolved pins. A trial copy of the
  shift constraints with ``scan_pclk`` at the pclk test mux output, the APB
  ports counted from its mean, gave
  ``create_generated_clock ... [get_pins {u_clock_control.u_pclk_mux.u_cell/Y}]``
  and passed the check in shift at SS and FF.
* ``make handoff-readback`` is now a check (``scripts/check_sdc_readback.py``).

After
-----

``make handoff-sdc`` and ``make handoff-readback`` on hard links of the
release build ended ``PASS sdc readback``. ``make handoff-readback-negative``
on the 1.0 files ended with 1,277 faults, among them::

  FAIL func SS: setup car_tdata[0] is 303.97 ps stand-alone, 265.44 ps under the project's constraints, 38.53 ps optimistic
  FAIL shift FF: hold apb_slverr is 25.14 ps stand-alone, -5.55 ps under the project's constraints, 30.69 ps optimistic
  FAIL sdc readback: 1277 faults

Stand-alone less project slack in ps, over the three modes at SS and FF. The
1.0 column is the most optimistic port, the others the least and the most
pessimistic port of the new files. A figure above +1.0 fails.

==========================  ======  =============  =============  =============
ports                       check   1.0            new, highest   new, lowest
==========================  ======  =============  =============  =============
carrier in                  setup   +58.57         -0.01          -0.22
carrier in                  hold    +4.34          -0.01          -0.32
DAC out                     setup   +81.53         -1.10          -2.69
DAC out                     hold    +125.78        -0.74          -2.69
observation in              setup   +58.57         -0.01          -0.41
observation in              hold    +3.50          -0.02          -0.32
APB in                      setup   +58.57         0.00           -0.22
APB in                      hold    +1.82          -0.01          -0.32
APB out                     setup   +89.12         -0.01          -4.52
APB out                     hold    +148.27        0.00           -4.55
scan in                     setup   +58.57         0.00           -0.22
scan in                     hold    -0.57          -0.02          -0.32
scan out                    setup   +89.12         0.00           -91.72
scan out                    hold    +148.27        -0.04          -15.98
resets and test controls    setup   0.00           0.00           0.00
==========================  ======  =============  =============  =============

The largest 1.0 figures are at SS for hold and at FF for setup, where the
1.0 files carried the other corner's mean by design. In shift the scan
outputs are launched from all three trees, and one reference pin for the 16
ports must be early enough for the tail that shares most of its tree with
each corner's pick, which costs up to 91.7 ps in setup against a 5.0 ns
budget.

Not done
--------

* ``make signoff`` and ``make handoff`` were not run. The new targets ran
  on copies of the release build's final database, SPEF and netlist.
* The check holds the files to the project's constraints as the router's
  sessions read them. Against the sign-off's own picks they may differ by
  the spread between two registers near the mean, which was not measured.
* ``apb_slverr`` in shift at FF reads -5.55 ps in hold under the project's
  constraints in these sessions and the same under the new file, where the
  sign-off's timing passed. The cause was not looked into.
* OpenSTA read the three new files on the final netlist and SPEF without an
  unresolved name, but found no path on ``tx_clk`` or ``scan_clk`` there,
  so flat timing of the netlist outside the router was not compared.

Read back in OpenROAD on the layout of 1.1
------------------------------------------

The check of release 1.1 ran in the router's timer only. In run
``sdc_readback_1_1`` we ran the same sessions in OpenROAD, the timer of the sign-off, on the final DEF and the
hand-off SPEF of ``signoff_1_1`` (commit ``cae7d90``, released as
``28dd492``), from a folder of links to that build, with the scripts of
``d1125e5`` and ``ad8c272``. The sign-off's own results were not touched.

Two causes made OpenROAD read the files of 1.1 differently:

* The kit's SEQ Liberty gives each ICG cell a CLK to GCLK fall arc with the
  condition ``(ENA) + (!ENA * SE)``. Where a case analysis holds SE or ENA at
  1, OpenSTA disables the arc set and passes no rising edge to GCLK, so the
  gated registers have no clock arrival. In shift the ICGs have SE at 1, and
  the port delays of the 1.1 shift file that count from a gated register
  (``gen_integrator[1].ring[3][53]`` for the inputs) were dropped: 131 ports
  had no path at SS and at FF, 633 faults in all. This is also why OpenSTA
  found no path on the netlist in the first read-back above.
  ``scripts/clock_gate_liberty.py`` writes copies of the SEQ files without
  that one condition, and OpenROAD's sessions read them. It refuses a file
  without clock gates.
* With the copies, 355 faults remained, up to 5.6 ps optimistic at
  ``scan_out`` in setup. OpenROAD keeps one reference pin for the two delays
  of a port and clock, the last one read, so the maximum output delay counted
  from the pin picked for the minimum::

    -300.000 10021.14   clock uncertainty       (capture at lane[1][12], the minimum's pin)
    -5000.00  5021.14   output external delay

  The router keeps both pins. Each timer also picks its own register nearest
  the mean, a few ps apart.

Fix: ``flow/handoff_references.tcl`` runs in both timers, and
``scripts/write_handoff_sdc.py`` takes one pin for both delays of a port
group, the one with the least pessimism over both timers at SS, TT and FF.
Where that pin is early or late for one delay, the budget of that delay is
widened by the shortfall, rounded up to 0.1 ps (for example
``set_output_delay -clock scan_clk -max 5005.5``, ``-min -5.7`` at
``scan_out``). A first trial that kept two pins and required both timers
left 192 faults, up to 6.4 ps optimistic, for the reason above.

Stand-alone less project slack in ps, most optimistic and most pessimistic
port over the three modes at SS and FF, with the files of ``d1125e5``:

========================  ======  ===============  ===============  ===============  ===============
ports                     check   router, highest  router, lowest   OpenROAD, high.  OpenROAD, low.
========================  ======  ===============  ===============  ===============  ===============
carrier in                setup   -0.09            -1.16            -0.01            -0.54
carrier in                hold    -0.07            -1.13            -0.09            -0.77
DAC out                   setup   -0.92            -11.18           -0.52            -7.51
DAC out                   hold    -0.36            -11.19           -0.52            -6.89
observation in            setup   -0.23            -0.46            -0.35            -0.54
observation in            hold    -0.11            -0.32            -0.14            -0.77
APB in                    setup   -0.10            -0.18            0.00             -0.14
APB in                    hold    -0.05            -0.21            -0.07            -0.21
APB out                   setup   +0.13            -4.34            -0.16            -4.26
APB out                   hold    +0.15            -4.32            -0.09            -4.18
scan in                   setup   0.00             -0.28            0.00             -0.54
scan in                   hold    -0.11            -0.32            -0.37            -0.77
scan out                  setup   0.00             -8.78            0.00             -6.61
scan out                  hold    -0.05            -8.83            -5.38            -6.16
========================  ======  ===============  ===============  ===============  ===============

Both checks ended ``PASS sdc readback``. Under the project's constraints the
two timers agree on the worst slack of the design within 0.1 ps: setup
+18.9 ps (router) and +19.0 ps (OpenROAD) at SS, hold +8.95 and +8.94 ps at
FF, in every mode. ``make readback-floor-negative`` failed the check on the
cases in ``tests/cases/sdc_readback`` (a negative worst hold, an APB output
5 ps optimistic) and the clock gate copy on a file without clock gates.

We repeated it from a fresh clone of ``ad8c272`` with an empty build folder.
``make gds handoff THREADS=8`` took 15 min and gave a final DEF, netlist and
SPEF byte-identical to those of ``signoff_1_1``. ``make handoff-readback``
passed in both timers with the figures above, ``make
handoff-readback-negative`` failed the 1.0 files with 1,399 faults and the
cases as expected, and ``make handoff-check`` passed.

Not done: the read-back compares the files with the project's constraints in
each timer, and the sign-off's own sessions, which extract afresh, were not
compared. The new files were not read by any top-level flow.

On the layout of 1.2
--------------------

``make signoff`` on commit ``7e7fe36`` (run ``signoff_1_2``) wrote the files
for the layout with the sized trunks and ran the read-back in both timers as
an own check. Both ended ``PASS sdc readback``. Stand-alone less project
slack in ps, over the three modes at SS and FF:

========================  ======  ===============  ===============  ===============  ===============
ports                     check   router, highest  router, lowest   OpenROAD, high.  OpenROAD, low.
========================  ======  ===============  ===============  ===============  ===============
carrier in                setup   -0.27            -0.94            -0.06            -1.17
carrier in                hold    -0.22            -0.78            -0.03            -0.90
DAC out                   setup   -0.09            -10.30           -0.15            -8.50
DAC out                   hold    -0.04            -10.03           -0.53            -8.21
observation in            setup   -0.31            -0.97            -0.07            -0.45
observation in            hold    -0.09            -0.76            -0.03            -0.31
APB in                    setup   -0.05            -0.17            0.00             -0.03
APB in                    hold    -0.07            -0.19            -0.08            -0.10
APB out                   setup   -0.07            -0.13            +0.01            -0.10
APB out                   hold    -0.14            -0.35            -0.10            -0.18
scan in                   setup   0.00             -0.61            0.00             -0.13
scan in                   hold    -0.37            -0.47            -0.03            -0.31
scan out                  setup   0.00             -5.39            +0.27            -3.37
scan out                  hold    -3.32            -10.19           -3.36            -5.57
========================  ======  ===============  ===============  ===============  ===============

The most optimistic figure is +0.27 ps, at ``scan_out`` in setup at SS in
OpenROAD, within the 1 ps bar. The APB outputs, 4.3 ps pessimistic on 1.1,
are now within 0.4 ps. We have not traced that change to its cause.
