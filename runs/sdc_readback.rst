Stand-alone constraints read back on the signed-off layout
==========================================================

``make handoff-readback`` on the build of ``signoff_closure`` (commit
``ea2c2ad``; script of ``542ccb9``). Each mode was timed at SS and at FF on
the final layout and its parasitics, once under the project's constraints in
``constraints/`` and once under the stand-alone file of the hand-off. This
session is not the sign-off's: its worst register-to-register setup at SS is
+14.77 ps, where sign-off read +19.4 ps.

Results
-------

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
---------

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

Not done: the stand-alone files were not changed. A top that times the
block's ports from them should add about 40 ps of margin to the port setup
checks at SS and 31 ps to the port hold checks at FF, or use the
project's constraints with the helper.
