First full synthesis
====================

Commit ``31a6813``, ``NUM_BANDS = 2``, synthesis of the whole design at the slow
corner with the flow's synthesis script (``make synth``).

The first synthesis of the complete RTL gave 162,002 cells, 32,259 of them
registers, and 30,290 um2 with the nine macros. That is about three times the
52,000 cells of the estimate, and above the 156,000 that the size check allows
(1.5 times the planned 104,000). Synthesis also reported the clock missed by
72 ps on the RLS multiplier's partial products::

    [FLOW-040] 162002 cells, 32259 of them registers, area 30289.8; the clock
    of 1000 ps is missed by 72 ps, at tx_clk
    [FLOW-046] the latest path runs from u_rls_engine.u_mac.operand_b_re[12]
    to u_rls_engine.u_mac.ir_parts[84]

The registers of each unit showed where the size was. A band took about
55,600 cells (basis generator 28,800, cancellation synthesizer 18,700,
observation front end 8,200) against the plan's 14,000, and the RLS engine
24,700 against 6,000. The band path's CIC state alone is 3,584 bits per band,
which the specification fixes.

Two bands are kept: the range is 2 to 3 and two already exceed the estimate,
so two is the value nearest 52,000 cells.

The fix was in the RTL, with no function taken out:

* The RLS engine moved to one 32 x 17 complex multiplier pass, with two
  passes for the wide products, and each multiplier got its own operand
  registers, which removed the fanout of 52 on the failing path.
* The band path used fewer real multipliers per beat, stored the complement
  in registers that copy another register (the kit's flops have only an
  inverted output), and moved slow registers behind clock gates.

=======================  ==========  ==========
figure                   first       after
=======================  ==========  ==========
cells                    162,002     115,288
registers                32,259      27,197
area with macros (um2)   30,290      24,611
RLS engine (unit)        24,719      16,828
one band (unit)          55,602      39,595
estimated tx_clk slack   -72 ps      -46 ps
=======================  ==========  ==========

The later figures are from commit ``592b33d``. The synthesis estimate is a
guide only, so placement was the next judge (see ``placement.rst``).
