The frozen design to GDS
========================

Commit ``fa66807``: the frozen RTL, the frozen outline, and the layout fixes
that the first whole sign-off run called for, ``NUM_BANDS = 2``, 8 threads,
from synthesis to GDS in a build folder of its own. Three layouts were made on
the way, each judged by a subset of sign-off (``--only``, each with its own
output folder) and by the own checks.

==========================================  ===========  ===========  ===========
figure                                      ``6729595``  ``33a7507``  ``fa66807``
==========================================  ===========  ===========  ===========
setup, flow's final report, SS              +19.9 ps     +14.6 ps     +16.0 ps
hold misses in sign-off, shift, FF          10 (-15.2)   6 (-6.9)     see README
ports without a buffer (electrical)         2            0            0
router markers after the route ECO          34, notch    34, notch    34, notch
hold buffers, tree and global route         not kept     5,633/2,691  23,518/1,758
standard cells in the final DEF             133,138      133,288      150,234
SLVT share                                  11.73%       11.84%       10.51%
tx insertion, func, SS, derated             340.5 ps     341.5 ps     343.1 ps
tx insertion, shift, SS, derated            364.7 ps     365.2 ps     367.1 ps
==========================================  ===========  ===========  ===========

The first of these layouts (commit ``6729595``, the route ECO with its M5
keep-out) still had ``apb_sel`` and ``apb_enable`` unbuffered and hold misses
in shift from ``scan_in`` to the chain heads::

    fail hold/shift/FF: -0.015235 ns (at least 0), scan_in[13] to
      gen_band[0].u_basis_generator.u_decimator.gen_comb[2].ring[0][0][1]$_DFF_P_/SI;
      10 of 55744 endpoints miss, by 0.04937 ns in all

The layout's reference register for the mean clock arrival is picked at the
tree and sign-off's came later, so ``flow.sdc`` asks 30 ps more hold on
``scan_in``, and the port buffers became ``dont_touch`` after repair removed
two of them again (``33a7507``). That layout passed the electrical check and
missed hold in shift at FF on six paths between two trees::

    fail hold/shift/FF: -0.006865 ns (at least 0), u_apb_regs.held_address[8]$_DFFE_PP_/QN
      to u_config_obs.access_address[8]$_DFFE_PP_/D; 6 of 55744 endpoints miss, by 0.01919 ns in all

and sign-off's netlist reader stopped on it, because each hand-wired buffer
had a net of its own name::

    ERROR: Cannot add cell `\port_buffer_apb_addr_0_' because a signal with the same name was already created

In ``fa66807`` those nets end in ``_out`` and the flow repairs hold with 25 ps
in hand instead of 10. That margin cost 23,518 hold buffers after the tree,
about 18,000 more than at ``33a7507``, since it pads every path that met hold by less
than 25 ps at either corner. A margin on the paths between trees alone would
cost far less and is the next step for this figure.

Own checks on the final layout of ``fa66807``: all 16 chains shift (1,704 and
1,705 cycles), 27,250 register clock pins behind the controllers with no
offender, SLVT 10.51%, the clock tree check as in ``clocking.rst`` with the tx
tree in shift 17 ps over. The sign-off subset on it is in the table of
``README.rst``; the whole run of record is still ``signoff_first``.
