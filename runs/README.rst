Runs
====

One row per run that decided something. Timing is setup at the slow corner
unless the stage says otherwise, with ideal clocks before the clock tree.
Area is cells and macros after synthesis. Each record names its commit.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``first_synthesis``
     - 31a6813
     - synthesis
     - -72 (estimate)
     - 
     - 
     - 
     - 
     - 30,290
   * - ``placement``
     - 592b33d
     - detailed placement
     - -47.5
     - -200
     - -8.5
     - 9 gcells
     - not routed
     - 24,611
   * - ``placement_balanced``
     - c389813
     - detailed placement
     - 0 (worst +7.8)
     - 0
     - -7.7
     - 30 tracks
     - not routed
     - 24,611

   * - ``combined``
     - 789e52d
     - detailed placement
     - 0 (worst +8.4)
     - 0
     - -8.3
     - 26 tracks
     - not routed
     - 24,669
   * - ``first_route``
     - d0d878a
     - GDS
     - 0 (worst +20.1)
     - 0
     - met in the flow
     - 20 tracks
     - 37 router, 3 sign-off
     - 24,669
   * - ``scan_feed``
     - 44517c6
     - GDS (trial)
     - 0 (worst +20.1)
     - 0
     - met in the flow
     - 
     - 34 router (notch pins), 0 other
     - 24,669
   * - ``signoff_first``
     - d0d878a layout
     - whole sign-off run
     - setup met, all modes
     - 0
     - -0.6 (shift, FF)
     - 
     - see record
     - 24,669
   * - ``routed``
     - fa66807
     - GDS, frozen RTL
     - 0 (worst +16.0)
     - 0
     - met in the flow
     - 
     - 34 router (notch pins), 0 other
     - 24,669

   * - ``signoff_frozen``
     - 4482ddb
     - whole sign-off run, ``--record``
     - 0 (worst +25.2)
     - 0
     - +21.3 (worst, all modes)
     - 
     - 0 router; DRC passed (146 windows)
     - 24,669

   * - ``clock_trunk``
     - 0fb9818, trunks on
     - GDS (trial)
     - 0 (worst +5.6)
     - 0
     - -32.0 (APB output, FF)
     - 
     - 34 router (as ``routed``)
     - 24,669

   * - ``rtl_names``
     - f21d17c, 7751043
     - sign-off subset
     - 0 (worst +23.7, 7751043)
     - 0
     - +8.0 (FF)
     - 
     - not run
     - 24,807
   * - ``macro_power_ir``
     - f21d17c, 1aeda9f
     - sign-off subset (power, ir)
     - 0 (worst +14.2, 1aeda9f)
     - 0
     - +8.7 (FF, 1aeda9f)
     - 
     - not run
     - 24,807
   * - ``hold_margin``
     - d3515f5 (routed on 7751043)
     - sign-off subset (slack)
     - 0 (worst +23.7)
     - 0
     - +8.0 (FF)
     - 
     - not run
     - 24,807
   * - ``closure_subset``
     - ad081a2 (28a210e repeats it)
     - GDS, sign-off subset
     - 0 (worst +19.4)
     - 0
     - +9.1 (FF)
     - 
     - 0 router; DRC not run
     - 24,807
   * - ``signoff_closure``
     - ea2c2ad
     - ``make signoff``, whole run, ``--record``: ``SIGNOFF PASS``
     - 0 (worst +19.4)
     - 0
     - +9.1 (FF)
     - 
     - 0 router; DRC 0 beyond the stock class
     - 24,807
   * - ``signoff_release``
     - 085bda5 (build of ea2c2ad)
     - ``--release``: ``SIGNOFF PASS``
     - 0 (worst +19.4)
     - 0
     - +9.1 (FF)
     - 
     - 0 router; DRC 0 beyond the stock class
     - 24,807
   * - ``sdc_readback``
     - ea2c2ad build; check of 001ed68
     - constraints read back, check passes
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``scan_feed_load``
     - 19a76ad (trial)
     - GDS, own clock tree check
     - 0 (worst +17.5, flow)
     - 0
     - +5.1 (flow)
     - 
     - not run
     - 24,807
   * - ``spares``
     - 52d48ce
     - GDS, sign-off slack and constrained
     - 0 (worst +24.3)
     - 0
     - +8.8
     - 
     - not run
     - 24,807
   * - ``port_hold``
     - ea2c2ad build; constraints of 2310c24
     - sign-off slack, clocks, sdc, constrained, exceptions, crossings
     - 
     - 
     - +9.1 (FF)
     - 
     - not run
     - 24,807
   * - ``tree_trunk``
     - d9fa5ce (trial, reverted)
     - GDS, own clock tree check
     - 0 (worst +14.5, flow)
     - 0
     - 0 violations (flow)
     - 
     - not run
     - 24,807
   * - ``signoff_1_1``
     - cae7d90
     - ``make signoff``, whole run, ``--record``: ``SIGNOFF PASS``
     - 0 (worst +28.0)
     - 0
     - +9.2 (FF)
     - 
     - 0 router; DRC 0 beyond the stock class
     - 24,807
   * - ``signoff_release_1_1``
     - 28dd492 (build of cae7d90)
     - ``--release``: ``SIGNOFF PASS``
     - 0 (worst +28.0)
     - 0
     - +9.2 (FF)
     - 
     - 0 router; DRC 0 beyond the stock class
     - 24,807
   * - ``sdc_readback_1_1``
     - layout of cae7d90; scripts of d1125e5, ad8c272
     - constraints read back in the router and in OpenROAD, both checks pass
     - 0 (worst +18.9 router, +19.0 OpenROAD)
     - 0
     - +8.95 router, +8.94 OpenROAD (FF)
     - 
     - 
     - 
   * - ``spare_eco``
     - 75dbeda (trial on the layout of cae7d90)
     - metal-only fix on a copy of the final layout; metal-only check, equivalence, extracted timing
     - 0 (worst +18.9, router's timer, func)
     - 0
     - +8.95 (FF, router's timer, func)
     - 
     - 34 router markers, the notch pins, as in the release
     - 24,807
   * - ``signoff_1_2``
     - 7e7fe36
     - ``make signoff``, whole run, ``--record``: ``SIGNOFF PASS``
     - 0 (worst +21.9)
     - 0
     - +9.0 (FF)
     - 
     - 0 router; DRC 0 beyond the stock class
     - 24,807
   * - ``metal_fix_1``
     - 618b3f6 (base 7e7fe36)
     - metal fix on the routed base; whole sign-off run stopped, partial runs pass
     - 0 (worst +21.9)
     - 0
     - +9.0 (FF)
     - 
     - 0 router; DRC 0 beyond the stock class
     - 24,807
   * - ``signoff_sync_pairs``
     - 1750e21
     - ``make signoff``, whole run, ``--record``: ``SIGNOFF PASS``
     - 0 (worst +20.5)
     - 0
     - +5.3 (FF)
     - 43 tracks at global route
     - 0 router; DRC 0 beyond the stock class
     - 24,766
   * - ``signoff_ready_pair``
     - 330dff2 (first on 6cba684)
     - ``make signoff``, whole run, ``--record``: ``SIGNOFF PASS``
     - 0 (worst +18.0)
     - 0
     - +7.5 (FF)
     - 61 tracks at global route
     - 0 router; DRC 0 beyond the stock class
     - 24,808
   * - ``ci_time``
     - d1de0a5 (before: bf46cdc)
     - CI, 7 of 7 steps: 27.6 to 40.6 min beside other work (21.8 before, alone)
     - 
     - 
     - 
     - 
     - 
     - 

The layout picture ``placed.png`` is drawn by ``make picture`` from the placed
DEF of the ``placement_balanced`` row, and ``routed.png`` by
``make routed-picture`` from the final DEF of the ``signoff_ready_pair`` row, and
``clock_trunk.png`` by ``make trunk-picture`` from that of the ``clock_trunk``
row. From
``first_route`` on, WNS and TNS are the flow's final report at SS with
extracted parasitics, and hold is judged by the sign-off run where one was
made.
