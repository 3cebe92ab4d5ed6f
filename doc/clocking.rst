Clocking and resets
===================

All clocks and resets of the upconverter enter through ``clock_control`` (instance ``u_clock_control``), which sits at the inner corner beside the tx_clk pin. It holds one on-chip clock controller for tx_clk and one for obs_clk, the pclk test mux and three reset synchronizers. Every tx and obs flop and macro is clocked from a controller output. The only flops on the raw fast clocks are the controllers' own pulse logic.

.. list-table:: Core clocks
   :header-rows: 1

   * - core clock
     - instance
     - func
     - shift
     - capture
   * - tx_clk_core
     - u_tx_occ
     - tx_clk
     - scan_clk
     - one or two tx_clk pulses when scan_occ_sel is 0
   * - obs_clk_core
     - u_obs_occ
     - obs_clk
     - scan_clk
     - one or two obs_clk pulses when scan_occ_sel is 1
   * - pclk_core
     - u_pclk_mux
     - pclk
     - scan_clk
     - scan_clk

The modes are func (scan_mode 0, scan_en 0), shift (scan_mode 1, scan_en 1) and capture (scan_mode 1, scan_en 0).

On-chip clock controllers
-------------------------

Each controller (``occ_controller``) passes its fast clock through one clock gate and one clock mux. The gate (``u_gate``) is enabled by ``~scan_mode | pulse_enable`` with its test enable tied low, and the mux (``u_mux``) selects scan_clk when ``scan_mode & scan_en``. In func mode the gate is always open. In scan mode it is closed except for the capture pulses, so the mux always switches between two low inputs.

The pulse logic runs on the raw fast clock and is cleared asynchronously while scan_mode is low. Its flops have an asynchronous clear and therefore stay out of the scan chains. A capture runs as follows:

1. ``scan_occ_trigger`` is synchronized to the fast clock (``u_trigger_sync``) and its rising edge is detected.
2. If ``scan_occ_sel`` names this domain, the controller arms.
3. scan_en, synchronized by ``u_scan_en_sync``, must then be low on four consecutive fast edges. The count restarts whenever scan_en is seen high.
4. ``pulse_enable`` is set for one cycle, or two with ``scan_occ_double``. The gate's latch takes it in the following low phase, so one or two whole fast pulses pass, one period apart.

The synchronizers add their own latency to the count. The first pulse comes at least seven fast periods after the trigger rises and at least six after scan_en falls. The capture constraints can therefore bound scan_en to every flop by four fast periods.

The tester must keep to these rules:

- scan_mode changes only while scan_en is low, and shift starts no earlier than three obs_clk periods (4 ns) after scan_mode rises. The gates then close before any mux switches.
- scan_en changes only while scan_clk is low.
- scan_occ_sel and scan_occ_double are set with the scan load and held until the pulses are out. They enter the controllers without a synchronizer.
- The trigger returns low before the next capture, because only a rising edge arms a controller.

In capture mode scan_clk still clocks the pclk domain through the test mux.

Kit cells
---------

The wrappers instantiate kit cells, so synthesis keeps the clock path as drawn.

.. list-table::
   :header-rows: 1

   * - wrapper
     - cells
     - reason
   * - clock_gate
     - ICGx1_ASAP7_75t_R, ICGx2_ASAP7_75t_SL in the layout
     - Latch-based gate with a test enable, so an enable change cannot cut a pulse. The layout swaps it before the tree (see Clock gates in the layout).
   * - clock_mux
     - AO22x2_ASAP7_75t_SL, INVx1_ASAP7_75t_R on the select
     - The kit has no mux cell. Each clock passes one non-inverting stage and keeps its sense. SLVT keeps the controller within its insertion budget.
   * - sync_cell
     - two flops a bit with asynchronous clear, from the RTL
     - The first stage is named ``stage1`` and feeds only ``stage2``.
   * - reset_sync
     - one sync_cell with its input tied high, and a bypass mux
     - Asserts asynchronously and releases on the second edge.

Macro clock gates
-----------------

Each macro clock pin sits behind a clock gate of its own in the memory
wrapper (``u_clock_gate`` in ``sram_256x128``, ``u_write_gate`` and
``u_read_gate`` in the register file wrappers), opened by that port's enable.
Nine macros have 14 clock pins, so there are 14 such gates. They were added
after the RTL freeze because the kit's Liberty charges a macro's energy to
every clock edge at its pins, enabled or not (see the specification,
Memories). The gates sit between the controller's tree and the macro, so the
macros stay behind their controllers and count as sinks of the controller
coverage and clock tree checks. The RTL ties each gate's test enable low,
and the layout's scan swap joins it to ``scan_en`` like that of every other
gate outside the controllers, so in shift the macros see ``scan_clk``. The
macros are not in the chains, and what they store during shift is not
used.

The gate adds its own delay to the macro's clock path. The tree builder
balances the gate's output pin against the registers as it does for the
other gates, and the macros' read paths are timed from the gated clock.

Insertion delay
---------------

The specification allows 350 ps of insertion from each clock pin to the flops in every mode, at SS with the 5% derate. Shift mode binds for tx, because scan_clk enters on the south edge and runs about 123 um to the controller at the inner corner.

.. list-table:: tx insertion budget, before derate
   :header-rows: 1

   * - part
     - budget (ps)
   * - controller (one gate and one mux)
     - 50
   * - scan_clk feed on M7
     - 40
   * - tree, SLVT buffers with M6 and M7 trunks
     - 240
   * - total
     - 330, or 346.5 derated

A trial synthesis of clock_control alone on commit ``394a206``, timed at SS without wires and with 3 fF on each core clock, gave 49.3 ps from tx_clk to tx_clk_core on the rising edge and 27.2 ps from scan_clk. The margin is small, so the layout swaps every clock gate, the controllers' included, to ICGx2 SLVT before the tree. The same trial estimated the controller at about 38 ps with an SLVT gate.

In func mode the case analysis holds the gate's enable at 1, and OpenSTA then passes no rising edge through an ICG. The flow's constraints must leave scan_mode free, or every register behind a controller goes untimed in the flow. Sign-off times each mode on its own.

Clock trees as built
--------------------

The tree builder makes one tree behind each controller's output, with SLVT
buffers (BUFx4 to BUFx16f) and leaves aimed at 50 ps of slew at SS. Its root
nets get a non-default rule. The macros' clock pins are sinks of the register
trees. The post-tree hook then replaces the builder's ``scan_clk`` feed. The
builder had balanced the three controllers' ``scan_clk`` inputs against each
other, which padded the short ones and gave the tx controller its input only
97 ps after the pin (``scan_feed``). Each controller input now has its own
buffer beside the ``scan_clk`` pin and one wire to it. In shift the three trees are not balanced
against each other. The chains cross between them only through the two
lockup latches, so that skew costs no hold margin.

The pin's driver sees the three feed inputs, so the feeds are kept light. The
tx feed is a BUFx12 (1.2 fF) and the obs and pclk feeds are BUFx4 (0.54 fF),
which puts 2.3 fF on the pin in place of the 7.0 fF of three BUFx16f. In shift
at SS the tx controller's input then comes 17 ps sooner
(``runs/scan_feed_load.rst``). We tried two more changes on that layout and kept
neither:

* A BUFx16f for the tx feed drives the 123 um wire faster, but its input
  raises the pin's load from 2.3 to 3.4 fF. Shift insertion went from 333.4 to 335.2 ps.
* Twice the width and spacing on the tx feed wire gave 333.0 ps. That gain
  of 0.4 ps did not justify a non-default rule on a hand-made net.

What is left of the feed (the buffer, about 14 ps of M7 wire and the
controller's mux) keeps the tx tree in shift about 21 ps above the same tree in
func, where ``tx_clk`` enters beside the controller. The aim for every tree is 335 ps at SS, which keeps
15 ps in hand against the neighbors' 350 ps, and 60 ps of skew. The own check
reports the aim beside the limits, and only a miss of a limit fails it.

The own clock tree check (``make clock-tree``, ``scripts/check_clock_tree.tcl``)
reads the final DEF and SPEF in each mode at SS and FF and measures each
controller's tree alone, registers and macro clock pins together. Insertion
is the latest arrival with the 5% late derate, skew the spread without it.
On the layout signed off by ``make signoff`` on commit ``330dff2`` (run
``signoff_ready_pair``), with the clock gates of the next section, the lighter
feeds and the sized trunks, at SS:

.. list-table::
   :header-rows: 1

   * - mode
     - tree
     - insertion (ps)
     - skew (ps)
     - depth (cells)
   * - func, capture
     - tx_clk
     - 319.6
     - 51.2 to 52.0
     - 8 to 10
   * - func, capture
     - obs_clk
     - 239.8
     - 32.4 to 33.3
     - 6 to 7
   * - func
     - pclk
     - 197.1
     - 20.2
     - 3
   * - shift
     - scan_clk through the tx controller
     - 339.9
     - 50.7
     - 8 to 10
   * - shift
     - scan_clk through the obs controller
     - 246.1
     - 31.7
     - 6 to 7
   * - shift, capture
     - scan_clk through the pclk test mux
     - 184.4
     - 19.2
     - 3

Every figure meets 350 ps and 80 ps, and the skew aim of 60 ps. The tx tree
in shift misses the insertion aim of 335 ps by 4.9 ps and keeps 10.1 ps in
hand against the 350 ps limit. On this layout the builder gave the tx tree
one level more than on the layout of ``1750e21`` (8 to 10 cells against 7
to 9), and its insertion rose by about 18 ps in every mode.

On the layout of ``7e7fe36`` (run ``signoff_1_2``) the tx tree in shift
came to 328.4 ps and kept 21.6 ps in hand, against 13.0 ps in release 1.1 and
0.2 ps in release 1.0. The feeds gained 16.4 ps on
the 1.0 placement (``runs/scan_feed_load.rst``). The spare cells of 1.1 then
cost about 7 ps in every mode (318.7 ps in func in 1.1, against 311.8 and
312.2 ps on the two builds without them). The spares are fixed before the
tree is built, so global placement, the leaf clusters and the tree's depth
(then 7 to 9 cells) all moved. We walked the tx tree level by level in func at
SS on both final layouts. The controller's output came 3 ps later (56.2
against 53.2 ps), and the builder gave the second level a BUFx8 where 1.0 had
a BUFx16f, on the same 40 um net into two BUFx16f of the third level. That
stage alone took 9 ps more. From commit ``7e7fe36`` on, ``flow/cts_finish.tcl`` gives
the top three levels below the tx and obs controllers BUFx16f after the
builder, ahead of timing repair (``runs/tree_trunk.rst``). On the layout of
``7e7fe36`` it swapped the first and second levels of the tx tree, and the tx tree came
10.7 ps earlier in func and 8.6 ps in shift.

At FF every tree is under 225 ps of insertion and 35 ps of skew.

.. list-table:: The same trees at FF
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
   * - tx_clk, func and capture
     - 205.3
     - 32.7 to 33.4
   * - scan_clk through the tx controller, shift
     - 222.2
     - 32.3
   * - obs_clk, func and capture
     - 154.0
     - 18.2 to 18.9
   * - scan_clk through the obs controller, shift
     - 158.1
     - 17.6
   * - pclk, and scan_clk through the pclk test mux
     - 118.9 to 133.2
     - 12.3 to 13.2

Release 1.0 (``signoff_closure``, commit ``ea2c2ad``) had tx 311.8 ps in
func and capture and 349.8 ps in shift at SS, and 227.1 ps in shift at FF.
Release 1.1 (``signoff_1_1``, commit ``cae7d90``) had 318.7 and 337.0 ps at
SS, and 219.0 ps in shift at FF.

Earlier layouts gave these tx figures:

* On the frozen layout (``signoff_frozen``, commit ``4482ddb``) the tx tree
  was 343.9 to 345.2 ps in func and capture and 365.8 ps in shift. By the
  check's count it was 8 to 9 cells deep (``clock_trunk``, on the
  same design built at ``5e9445f``). The tree builder's own report on
  ``4482ddb`` gave path depths of 10 to 13 buffers for it, which is the
  builder's count and not the check's.
* In a worst shift path of an earlier routed trial (``runs/scan_feed.rst``)
  the ``scan_clk`` feed took 84 ps from the pin to the tx controller's
  output, against 90 ps for the feed and the controller in the budget.

The plan's 240 ps for the tree assumed M6 and M7 trunks. The builder sizes
the tree with M5's wire values and leaves the layer to the router. A trunk of
fixed buffers on M6 and M7 down to the leaf clusters was tried (see Clock
trunks). It did not shorten the routed trees. What set the insertion was the
trees below the wide clock gates, which the next section shortens.

The check walks the clock network by structure from the clock pins. A
controller's output is the first net on its clock's way that ``scan_clk``
also reaches, and a tree's sinks are every register and macro clock pin
behind it, through buffers and clock gates, so a gate in front of a macro
clock pin changes nothing. The controllers' own pulse flops on the raw clocks
are no part of a tree. The data pins of gates and muxes are cut while the
arrivals are read, so that an arrival is the clock's alone. Depth counts the
cells from the controller's output to a sink, gates included.

``make clock-tree-negative`` takes the clock pin of one carrier input
register off its leaf net and joins it to the tx controller's output net, so
that register is clocked a whole tree early at a depth of 0. The check runs
on that DEF in func at SS with estimated wires and must fail on the tx skew
(see the own checks notes).

Clock gates in the layout
-------------------------

Before the tree, ``flow/clock_gates.tcl`` works on the clock gates that
synthesis left:

- Every ICGx1 RVT gate becomes ICGx2 SLVT (219 gates on ``ad081a2``, the
  two controller gates and the 14 macro gates included). A gate is a level
  of the tree like any buffer, so it takes the tree's Vt, and twice the
  drive for its load.
- Every gate with more than 96 registers is cloned: its registers are
  bisected by location, along the wider spread, into groups of at most 96,
  and each group gets a copy of the gate at its centre, with the same clock,
  enable and test enable. On ``ad081a2`` (``runs/closure_subset.rst``) 24
  gates got 124 copies. The decimators' 16 gates of 448 registers each had
  spread their registers over up to 120 um and hung a tree of their own
  below the main one, which took 107 to 133 ps at the tree stage of the
  ``clock_trunk`` trial (commit ``0fb9818``). With a copy at each cluster,
  the main tree reaches the clusters and the tree below each copy stays
  short.

Together these took the tx tree from 343.9 to 311.8 ps in func and from 365.8
to 349.8 ps in shift, from the frozen layout (``signoff_frozen``) to
``ad081a2`` (``closure_subset``). Its depth by the check's count stayed at 8
to 9 cells. The copies are proved as enables by the equivalence check like any
other gate, and SLVT stays at 12.8% of the cells (``make vt-share`` in
``closure_subset``). Each copy keeps its original's clock, so it stays on one
tree and behind its controller.

Clock trunks
------------

The trunk was built by a pre-tree hook, ``flow/clock_trunk.tcl``, which was
removed once the trial ended. Commit ``0fb9818`` holds it. With ``tx_clk``
and ``obs_clk`` named, it did the following:

- It found each controller's output by query, as the largest clock net reached
  from the clock pin, and split the net's loads into leaves. Registers are
  bisected into taps (a BUFx16f each) of at most 448 registers and 80 um of
  half perimeter, each macro gets a tap of its own, and each clock gate is a
  leaf of its own and moves to the centroid of its registers.
- It ran the tree builder on the leaf nets alone, with every leaf still on the
  controller's output, and times each leaf tree at SS.
- It built the trunk from the lowest level up, grouping the leaves of a level
  and the buffers of the level below by place, at most six to a BUFx24 SLVT.
  A leaf hangs one level higher for every 43 ps of tree latency that it has
  over the fastest, so that the slowest leaf trees hang two levels below the
  top, which stands beside the controller.
- Timed on the built trunk, late leaves move up a level and early ones move
  down or behind a pad buffer, until the leaves lie within 25 ps. The post-tree
  hook repeated this after detailed placement.
- Trunk nets get a rule of twice the width and spacing (``create_ndr``) and
  all clock nets that reach no register run on M6 and M7. The trunk cells and
  nets are kept from repair.

The controllers stay in their regions beside the pins. Moved to the centroid
of its registers, with a feed buffer at the pin, the obs tree came 34 ps later
in the trials of ``runs/clock_trunk.rst``, and the tx centroid lies 38 um west of the inner corner, which
lengthens both feeds. The pulse logic of an unmoved controller goes behind a
buffer of its own, so that the pin drives the gate and one buffer, as the
builder had arranged it.

The trial is recorded in ``runs/clock_trunk.rst`` (run ``clock_trunk``). At
global routing the tx tree came 20 ps earlier than the builder's, but routed
it was no earlier, and skew grew from 44 to 62 ps. The trunk's wires are
long, and its upper levels drive up to 90 fF. 34 more clock pins than before
broke the flow's 50 ps clock slew limit, with trunk inputs at up to 126 ps.
At SS a BUFx24 stage takes 25 ps before any load, so the trunk saves little
over the builder's BUFx16f levels of about 28 ps. The leaf trees of the
decimators' 16 gates of 448 registers each span up to 120 um and took 107
to 133 ps at the tree stage of that trial, and they set the insertion of the
tx tree either way.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - core reset
     - clock
     - instance
   * - tx_rst_n
     - tx_rst_core_n
     - tx_clk_core
     - u_tx_reset_sync
   * - obs_rst_n
     - obs_rst_core_n
     - obs_clk_core
     - u_obs_reset_sync
   * - presetn
     - prst_core_n
     - pclk_core
     - u_pclk_reset_sync

A core reset falls as soon as its pin falls and rises on the second rising edge of its core clock after the pin rises. With scan_mode high the synchronizer is bypassed and the core reset follows the pin, so the tester controls it.

Every flop of a domain outside clock_control, sync_cell and reset_sync uses a synchronous active-low reset from its core reset (``always_ff @(posedge clk) if (!rst_n) ...``). ASAP7's scan flops have no asynchronous reset, so only the synchronizers and the controllers' pulse logic use one, and they are not scanned.

Because the domain flops reset synchronously, a reset acts only while its clock runs. The synchronizer holds the core reset for at least two edges after the pin rises, which clears every register with a reset. The minimum length is set by the other domains, which see a reset through two-flop synchronizers and are only sure to catch a level that lasts two of their periods. The slowest observer is the pclk side, which ends an access with apb_slverr when the far domain was reset.

.. list-table:: Minimum reset length, with the clocks running
   :header-rows: 1

   * - pin
     - minimum low time
     - reason
   * - tx_rst_n
     - 32 tx_clk cycles (32 ns)
     - three pclk periods, so the pclk side always sees it
   * - obs_rst_n
     - 24 obs_clk cycles (32 ns)
     - three pclk periods, so the pclk side always sees it
   * - presetn
     - 4 pclk cycles (40 ns)
     - its own synchronizer and the handshake state, which is also many tx and obs periods

These are the figures of the specification's Resets section.

Controller testbench
--------------------

``tests/occ/occ_tb.sv`` drives clock_control with the kit's functional cell models and no delays. ``make occ-test`` runs it with ``OCC_SEED=1`` by default. It prints one line per capture, a summary ``occ: N passed, M failed``, and exits non-zero on any failure. ``make occ-test-negative`` runs the same bench against four broken copies made under ``build/occ/`` and passes only if each one fails for the expected reason.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - how
   * - pulse count
     - For each controller, single and double pulse, the trigger rises at each of 16 evenly spaced offsets within one fast period, after a shift with scan_clk at a random phase. The chosen core clock gives exactly the programmed count and the other gives none.
   * - pulse spacing
     - Double pulses are one fast period apart.
   * - pulse width
     - Every high and low phase of tx_clk_core and obs_clk_core lasts at least 45% of its fast period, in every mode and through the mode changes.
   * - scan_en wait
     - An assertion on each capture pulse. It must come at least four fast periods after scan_en fell and five after the trigger rose, since the trigger is seen no earlier than one period after it rises.
   * - trigger during shift
     - Four more captures with the trigger raised while scan_en is still high.
   * - shift
     - All three core clocks follow scan_clk, edge for edge.
   * - func
     - Each core clock follows its own clock, before and after scan mode.
   * - no trigger
     - No capture pulse in scan mode without a trigger.
   * - resets
     - Assertion reaches the core reset at once, in mid-cycle too. Release comes on the second core clock edge. In scan mode the core resets follow the pins.

.. list-table:: Broken copies in ``make occ-test-negative``
   :header-rows: 1

   * - copy
     - caught by
   * - three pulses where two are asked for
     - pulse count
   * - one waiting edge in place of four
     - scan_en wait assertion
   * - an AND gate in place of the latch-based gate
     - pulse width
   * - pclk test mux selected by scan_en
     - pclk follow check

On commit ``394a206`` the bench passed with 73 of 73 checks at seeds 1 to 20, and each broken copy was caught. CI on ``bcc627a`` gave the same 73 of 73 at the default seed. It runs without delays, so it cannot show a glitch from skew between a mux select and a clock, nor a synchronizer that resolves late. Those rest on the tester rules above and on the constraints. The netlist has not been simulated with this bench.
