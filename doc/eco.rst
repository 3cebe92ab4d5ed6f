Metal fix 1
===========

Metal fix 1 adds a metal revision to ``VERSION``, so that software can tell a
metal-fix layout from the base layers. Bits 15:8 become ``METAL_REVISION``,
which reads 0 on the base layers and 1 on the fix. Bits 31:16 (version 1) and
7:0 (``NUM_BANDS``) are unchanged, so with two bands the base reads
0x0001_0002 and the fix 0x0001_0102 (``doc/interface.rst``). The fix is made
on the two-band layout only. The patch sets ``METAL_REVISION`` to 1 whatever
``NUM_BANDS`` is, so a three-band build of the patched RTL would read
0x0001_0103 with no layout behind it.

Metal fix 1 belongs to the layout of commit ``7e7fe36`` only. The RTL has
changed since, and the design has a new layout, so the fix is neither built nor
signed off by ``make signoff`` or CI. Its files stay in the tree, and the make
rules that run them (``eco/metal1/*.mk`` and ``tools/eco/metal_fix.mk``) are not
read by the ``Makefile``. Everything below runs as described at commit
``5bcbaa5``.

The base layers are the signed-off layout of commit ``7e7fe36`` (run
``signoff_1_2``). The fix changes no cell. One spare gate of the ``configtx``
group is connected with metal and vias on M1 to M6, and every other layer is
left as on the base.

How the fix is built
--------------------

The base's RTL, testbench and scripts were not touched, so ``make`` built the
base database as before. We rebuilt it from a fresh clone of ``3ffeb8a``
and compared it with the ``signoff_1_2`` build of ``7e7fe36``: the final DEF,
the final netlist and the synthesized netlist are byte-identical. The GDS files
differ, as the merge writes the time of the run into them.

================================  ==============================================
step                              file
================================  ==============================================
RTL and testbench change          ``eco/metal_revision.patch``, applied by
                                  ``make eco-sources`` to a copy of ``rtl/`` and
                                  ``tb/`` in ``build/eco/metal1/src``
design file of the fix            ``build/eco/metal1/design.json``, written by
                                  ``scripts/eco_design.py``
synthesis of the patched RTL      ``make eco-synth``, the reference of the
                                  fix's equivalence check
read path of the base netlist     ``scripts/eco_read_path.py``
layout edit and route             ``flow/metal_fix.tcl``, run by
                                  ``make metal-fix`` as the flow variant
                                  ``metal1``
sign-off configuration            ``signoff/albacore_duc_metal1.toml``
================================  ==============================================

``make metal-fix`` copies the base's final database into the variant's folder,
edits it, and writes the result as the variant's fill stage. The final report
and the GDS merge then run on it as on the base.

The patched copy holds the bench, whose run ``test=version`` reads ``VERSION``
after each reset and beside its neighbours in the decode. The register unit
test (``tests/unit/registers``) is not in the copy and still expects
``METAL_REVISION`` = 0, so it runs on the base RTL only. On the patched RTL it
fails at ``VERSION`` alone (seed 1, and seed 4 with three bands).

Logic
-----

``VERSION`` is read through the configuration block's read-data register
``u_config_tx.read_data``, which loads on ``decoded``::

    read_data <= (decoded_write || decoded_error) ? 0
                 : (decoded_global ? global_value : band_value);

With ``METAL_REVISION`` = 1, bit 8 of ``global_value`` becomes 1 where the
register number is 0. The next state of ``read_data[8]`` then gains one term::

    D8' = D8 | (decoded & !decoded_write & !decoded_error & decoded_global
                & decoded_register == 0)

In the base netlist, D of ``read_data[8]`` comes from the inverter
``_210138_``, whose only load it is, and the inverter's input ``_119578_`` is
the AND5 of the read mux, the complement of ``D8``. ``scripts/eco_read_path.py``
computes the truth table of every net whose cone ends at the nine decode
registers and finds two terms of the new select already built:

================  ==================================================  ==========
net               function                                            loads
================  ==================================================  ==========
``_056123_``      ``!(decoded & !write & !error & global)``, NAND2     3
``net3412``       the same, buffered                                  17
``_076731_``      ``!(decoded_register == 0)``, INVx4                 10
================  ==================================================  ==========

No net gives the whole select, but the term fits one AO22 in front of the
existing inverter::

    metal_fix_version = (_119578_ & net3412) | (_119578_ & _076731_)
    D8' = !metal_fix_version = D8 | (!net3412 & !_076731_)

We chose the AO22 because it takes both inverted terms and the AND5 output at
once and keeps the inverter ``_210138_`` in the path, so no cell is left with
an open output. An AOI22 with the same four inputs, or an OAI22 with the two
select nets on one pair and ``_119578_`` on the other, would also do the fix
alone, but it would drive D of ``read_data[8]`` itself and leave the output of
``_210138_`` open. A NOR2 for the select and a NOR2 with an inverter behind
the inverter would have used three spares.

``flow/metal_fix.tcl`` takes the free AO22 nearest the inverter,
``spare_configtx_ao22_5`` of the ``configtx`` group, 4.1 um away. Of the two
nets with the select, it takes the one whose driver lies nearer the spare
(``net3412``). The script stops if the plan's nets are not where it expects
them, if no AO22 is free and tied, if the cell count changes, or if the router
leaves a marker that the base's last route did not leave, compared by type,
nets and box (``flow/markers.tcl``). The base leaves 34 markers between
notch-edge pins and the notch, and so does the fix. The routing and DRC
checks of the sign-off judge the final layout.

Routing and mask set
--------------------

Five nets change:

=============================  ====  ==============  ==============  ===========================
net                            pins  wire before     wire after      routing
=============================  ====  ==============  ==============  ===========================
``_119578_``                   3     0.05 um         4.39 um         routed anew
``net3412``                    19    59.26 um        64.76 um        branch added
``_076731_``                   12    71.88 um        72.35 um        branch added
``spare_configtx_tie_8_low``   9     24.57 um        19.78 um        routed anew
``metal_fix_version`` (new)    2                     3.87 um         routed anew
=============================  ====  ==============  ==============  ===========================

The two nets that only gain a pin keep their wires, and the router adds a
branch to the spare. The first run destroyed all five nets' wires. The router
then routed ``net3412`` and ``_076731_`` again up to M7 and moved a neighbour
(``_094900_``) on M2 and M3. The branches alone change nothing above M5.

The tie net loses the spare's four inputs and is routed anew. Its old wire
reached a spare 11 um away over M4 to M6, so those layers lose shapes, and the
mask set is M1 to M6 with V1 to V5. We tried two ways to keep the tie net below
M4. Leaving its wire in place made the router route it anew all the same. The
AO22 ``spare_configtx_ao22_1``, whose tie net lies on M1 to M3 only, stands
farther from the inverter. With it the fix needed 77 um of wire in place of
9.4 um, and its new nets reached M6 all the same (``runs/metal_fix_1.rst``).

The fix's mask set is therefore:

- metal M1, M2, M3, M4, M5 and M6,
- vias V1, V2, V3, V4 and V5.

M7, M8 and M9, V6 to V9 and the pad layer stay as on the base, with every
front-end layer. The sign-off configuration holds them in ``[frozen]``.

Sign-off configuration
----------------------

``signoff/albacore_duc_metal1.toml`` includes the locked limits and the setup
that the base uses (``signoff/albacore_duc_setup.toml``), so the modes,
corners, limits, ports and exceptions are the base's. It names the patched
design file, the synthesis of the patched RTL and the fix's layout.

``[frozen]`` starts at the base's final DEF and keeps:

- ``base_layers`` and ``placement``: every cell, fill and tap stays where it
  was.
- ``ports``, ``pins``, ``pin_order`` and ``outline``: the block's abstract
  stays the base's.
- ``clock_tree``: clock buffers, their places and sinks.
- ``layers`` V6, M7, V7, M8, V8, M9, V9 and Pad: the layers outside the mask
  set.

Its own targets are no cell added, removed or moved, and at most five nets
rerouted: the five nets above, of which none can be left out, since the
spare's four inputs and its output each need a net.
