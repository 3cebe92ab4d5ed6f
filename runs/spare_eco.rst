Spare cell trial fix
====================

Release 1.1 holds 1,470 spare cells in 33 groups (``doc/floorplan.rst``,
Spare cells), but no fix had been made with them. This trial makes one metal
fix on a copy of the final layout of release 1.1 (``signoff_1_1``, commit
``cae7d90``), with ``make spare-eco-trial`` on commit ``75dbeda``. The copy
holds the database, DEF, netlist and constraints of the sign-off build. The
trial runs as a flow variant of its own beside the build, so ``make gds``
and every later stage read none of its files.

Fix
---

Two spare inverters go in series into the net from the tx read-data holding
register ``u_apb_regs.u_tx_target.held_data[5]`` to its functional load, the
inverter ``_134117_``. That inverter feeds the APB read-data mux and the
register's own hold mux. The net also carries the scan input of the next flop
in the chain, which stays on the register, so the chain keeps its wire.

``flow/spare_eco_trial.tcl`` finds the spare group whose inverters lie nearest
the mean place of the APB interface's cells (``apb``, 1.2 um from it) and takes
the two tied-off inverters of that group nearest the load. It cuts their
inputs from the tie net, connects them, and routes the four changed nets again
with an incremental global route and a detailed route. Antennas may be cured
with metal only. The script fails if the cell count changes, or if the router
leaves a marker other than the 34 at the notch-edge pins that the release
layout has as well (``tools/README.rst``).

To see how the cost grows with distance, we made the same fix a second time
with the inverters of the ``configtx`` group, about 20 um from the register
(variant ``spare_eco_far``). The commands were::

    make spare-eco-trial THREADS=4 SPARE_ECO_BASE=<copy of the release results>
    make spare-eco-trial THREADS=4 SPARE_ECO_BASE=<copy of the release results> \
        SPARE_ECO_GROUP=configtx SPARE_ECO_VARIANT=spare_eco_far \
        SPARE_ECO_NETS="_000038_ spare_configtx_tie_0_low spare_eco_inverted spare_eco_restored"
    make spare-eco-metal-negative
    make spare-eco-equiv-negative THREADS=4

``spare-eco-trial`` runs the fix (``spare-eco``), the metal-only check
(``spare-eco-metal``), the equivalence proof (``spare-eco-equiv``), the
extraction of both layouts (``spare-eco-parasitics``) and the timing
(``spare-eco-timing``). Each trial took about 75 s. The near trial was run
again on ``d3bc121``, which passes the router's metal-only antenna option from
the make include, with the same figures.

Checks
------

The metal-only check (``scripts/check_metal_only.py``) found every component
of the DEF unchanged and the four expected nets changed::

    net _000038_ (changed): +spare_apb_inv_11/A -_134117_/A
    net spare_apb_tie_0_low (changed): -spare_apb_inv_10/A -spare_apb_inv_11/A
    net spare_eco_inverted (new): +spare_apb_inv_10/A +spare_apb_inv_11/Y
    net spare_eco_restored (new): +_134117_/A +spare_apb_inv_10/Y
    PASS metal only: 302043 components equal, 4 nets changed, all expected

On the hand-written pair of ``tests/cases/`` the check failed on the moved
cell, the added cell and the net that joins it, and it failed on a missing
file::

    FAIL component eco_buffer added: BUFx2_ASAP7_75t_R PLACED ( 6480 1080 ) N
    FAIL component load_0 moved: PLACED ( 4320 1080 ) N to PLACED ( 4536 1080 ) N
    FAIL net eco_buffered (new): +eco_buffer/A +held_0/D +load_0/Y, not expected
    FAIL metal only: 3 faults

The far trial, first run with the near trial's list of nets, failed on its
own tie net, which was not on the list, and passed with the list above.

The equivalence proof compares the ECO netlist with the release netlist
register by register, with every pin of every register equal, so the scan
chains are inside it. It ended equivalent (exit 0) for both trials. On the bad
input of ``spare-eco-equiv-negative``, whose load takes the net between the
two spares, one inversion short, it ended not equivalent (exit 1) and named
the register's net.

The detailed route of the changed nets ended its first pass with no
violation. Its closing check listed the 34 notch markers and nothing else, no
other net's wire changed length, and the four nets have no antenna violation.

Results
-------

Slack and delays are from the router's timer on the extracted layouts, in
func, with derates. Both layouts were extracted as the hand-off views are; the
extraction of the release layout is byte-identical to its hand-off SPEF. The
read-data path runs from the register to ``u_apb_regs.apb_rdata[5]`` under the
10 ns bound of the tx to pclk crossing, which has no hold check. The hold loop
runs from the register through its hold mux back to its own D on tx_clk.

===============================================  =============  ==============  ===================
figure                                           release 1.1    ``apb`` spares  ``configtx`` spares
===============================================  =============  ==============  ===================
cells, with fill and taps                        302,043        302,043         302,043
spare inverters in use                           0              2               2
nets with changed connections                                   4 (2 new)       4 (2 new)
spares from the register (straight line)                        about 4 um      about 20 um
wire added                                                      11.3 um         45.4 um
wire of the design                               760,235 um     760,246 um      760,280 um
read-data path delay, SS                         215.8 ps       252.7 ps        329.4 ps
read-data path delay, FF                         103.5 ps       119.7 ps        151.0 ps
read-data path slack, SS                         9,757.7 ps     9,720.8 ps      9,644.0 ps
hold loop setup slack, SS                        731.1 ps       695.4 ps        634.2 ps
hold loop setup slack, FF                        859.2 ps       842.6 ps        813.2 ps
hold loop hold slack, SS                         132.7 ps       163.5 ps        231.3 ps
hold loop hold slack, FF                         55.5 ps        69.0 ps         96.3 ps
design, worst setup at SS, worst hold at FF      +18.9, +8.95   unchanged       unchanged
===============================================  =============  ==============  ===================

The fix adds 36.9 ps to the read-data path at SS and 16.2 ps at FF with the
``apb`` spares, and 113.7 ps and 47.4 ps with the ``configtx`` spares. Shift
gives the same changes within 0.2 ps, and there the read-data path's hold
slack rises by 30.6 ps at SS. The worst slack of the design does not move,
except setup at FF in the far trial by 0.05 ps, from the coupling of its
longer wire. At SS the near fix is made up as follows:

- the two inverters take 21.9 ps and 20.5 ps,
- the register's output is 6.5 ps later, since it drives 13.5 um of wire in
  place of 8.0 um,
- the load inverter is 10.8 ps faster, since a spare drives its input with a
  sharper edge than the register did.

In the far fix the register's output is 20.7 ps later on 26.6 um of wire, the
inverters take 25.4 ps and 50.2 ps (the second drives 26.8 um back) and the
load inverter is 10.7 ps slower on the slow edge of that wire.

Before this trial, ``doc/floorplan.rst`` gave a hand estimate that priced one inverter 22 um away
with its two wires at about 115 ps at SS. The far trial lands close to it at
113.7 ps, though the two count different things: the trial has two inverters,
and it counts the slower register output and the changed edge at the load.
The near trial costs a third of that, because the ``apb`` group stands beside
the APB registers and the cost of a spare is mostly its wires.

Not run
-------

- The sign-off command, on either ECO layout. Its routing, antenna, DRC, LVS,
  electrical and slack checks have not judged the fix, and no GDS was
  written for it.
- Timing at TT and in capture.
- The hand-off views and the own checks on the ECO layout. The floorplan and
  scan check reads the placed design and stops on the wiring of a final DEF.
  Its spare item holds every spare to the ties of its group, so a real fix
  will need it to know the spares in use.
- A fix that changes function, such as a polarity change with one spare
  inverter. The block implementation specification (Verification and
  sign-off) has such a change made as an ECO with an RTL patch in ``eco/``
  and a sign-off configuration of its own, and no change of function has been
  asked for. The trial exercises the same cut, connect and route steps.
