First whole sign-off run
========================

``signoff run signoff/albacore_duc.toml`` in full, ``-j 3``, on the layout of
commit ``d0d878a`` (the ``first_route`` record) with the RTL, bench and
configuration of the working tree between ``d0d878a`` and ``44517c6``. All
three modes were timed at SS, TT and FF with extracted parasitics. The run
took 2 h 15 min, most of it in the gate-level runs of the bench and in DRC.

The verdict was ``SIGNOFF FAIL``: 11 checks passed outright, and 12 failed only
because their ``signoff/pending`` rows, written before the layout existed, had
nothing under them (structure, LVS, crossings, equivalence, parasitics,
corners, coverage, power, clocks, gate simulation, mutants, DRC). Those rows
were removed. What remained open::

    OPEN  rtl          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    OPEN  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_enable, apb_sel
    OPEN  slack        fail hold/shift/FF: -0.000573 ns (at least 0), obs_data_i[11] to u_obs_link.obs_sample[11]$_SDFF_PP0_/D
    OPEN  ir           fail drop/VDD: 7.2152 % (at most 3), 45.5 mV at u_carrier_delay.u_buffer.u_macro (5.422, 150.864)
                       fail drop/VSS: 4.7917 % (at most 3), 30.2 mV at u_carrier_delay.u_buffer.u_macro (5.422, 150.48)
    OPEN  routing      fail rules/Metal_Spacing/M4: 2 ... _028105_ and inst:gen_band[1].u_obs_frontend.u_error_buffer.u_macro
    OPEN  record       error run: runs/signoff.csv has no row for albacore_duc: run once with --record, and commit it

Figures of the run: setup slack +27.5 ps (worst over modes and corners), hold
-0.6 ps, power 96.8 mW in the workload, 115,610 synthesized cells, 21,312 um2
of placed cells, 758,710 um of signal wire, 62 exceptions.

Diagnosis and fixes
-------------------

* rtl: Yosys's memory mapping refused the ``pi`` and ``k`` arrays of
  ``rls_sequencer``, whose entries were written each on its own gated clock
  ("write clock 1 is incompatible with other clocks"), so the reader was left
  with memories. Each entry is now a register in its generate block and the
  arrays only read them. This was the last RTL change before the freeze; the
  RLS unit test passed bit exact on it (13,868 checks).
* electrical: repair before the tree had removed the port buffers of
  ``apb_sel`` and ``apb_enable``. The post-tree hook puts a buffer behind every
  bare input port. A later subset run found repair removing those two again,
  so they are ``dont_touch`` now.
* slack: the layout constraints timed the functional ports on their own
  clocks only, not on ``scan_clk`` in shift. ``flow.sdc`` now adds the shift
  budget of every functional port.
* routing: the three markers stood at one pin of band 1's error buffer. The
  route ECO stage reroutes such nets with an M5 keep-out over the macro's
  edge.
* ir: the median cell dropped 1.6%, the worst 1% of cells more than 3.3% and the worst cell 5.0%, and
  the register-file macros 7.2%. The power density of the workload, 96.8 mW
  over the L's 0.052 mm2 or 1.9 W/mm2, is above the 1.6 W/mm2 that the grid
  was sized for, and the sizing left out via resistance. The grid was changed
  afterwards (``signoff_frozen.rst``).
* record: no run with ``--record`` has been made.

Not judged here: DRC ran the deck on 146 of the die's 729 windows, as the
command draws them; the other windows were not checked. The own checks were
run apart; their figures are in ``routed.rst`` and ``signoff_frozen.rst``.
