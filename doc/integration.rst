Pindus-FSD integration notes
============================

Pindus-FSD is delivered as the hardened top ``fsd_top`` with six copies of
the hardened partition ``fsd_engine`` inside it, in two revisions with the
same pins, outline and power grid. The base revision is signed off at
1.10 GHz (0.909 ns) and the ECO revision at 1.14 GHz (0.877 ns). The chip
takes one of them, and either fits the same place on the floorplan. The
figures below come from the sign-off runs of release 1.1 (commit 59ce8e0),
and those of the clocks from release 1.4.

Hand-off views
--------------

``make handoff`` collects the views of both revisions into
``build/handoff/base`` and ``build/handoff/eco``, one folder a level. It
builds through make whatever is missing (layouts, ECO rounds and sign-off
runs), and a sign-off run that fails still hands on its reports.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``NAME.gds`` (the top's stream holds the engine's), ``NAME.def``,
       ``NAME.odb``
   * - netlist
     - ``NAME.v``, and ``NAME.pg.v`` with supply connections
   * - parasitics
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
   * - constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``, as sign-off read them
   * - engine abstract, each revision
     - ``fsd_engine.lef``, ``fsd_engine_slow.lib``,
       ``fsd_engine_typical.lib``, ``fsd_engine_fast.lib``
   * - reports
     - setup and hold at SS, TT and FF in each mode, static IR drop on VDD
       and VSS, and the sign-off report (``reports/signoff.json``)
   * - ECO revision only
     - the round script and its settings, and ``touched.txt`` with the
       touched-instance count

The engine's Liberty views are written from its routed database with
extracted wires, one corner in each session and from constraints without
a driving cell on the inputs, so the fast view carries the fast corner's
clock-to-output and hold at the top is judged on it.

The SRAMs (``fakeram7_64x256`` and ``fakeram7_128x64``) have a typical
Liberty view only, which serves every corner with 10% derates. Their
delays, power and the IR drop that rests on them are therefore estimates,
and the chip must time the block again once characterized views exist.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 632.736 x 316.368 um, origin at the south-west corner
   * - engines
     - six of 196.128 x 124.74 um in two rows of three, all R0, engine 0
       at (10.176, 44.736) um, pitch 208.128 um across and 136.704 um up
   * - signal layers
     - M1 to M7 (the engines M1 to M6)
   * - supply layers
     - M8 and M9 straps over the whole die, and M7 straps across each
       engine every 5.4 um
   * - supply pins
     - the M9 straps, 1.6 um wide, one of each net every 10.8 um

The three streams are on the south edge, on M5 at a pitch of 0.48 um, in
the order of the receiver spine's port lists, each bus in one group and
bit 0 first from the west.

.. list-table::
   :header-rows: 1

   * - south edge group
     - pins
     - x range (um)
   * - R load, ``s_rld_tdata[0]`` to ``s_rld_tlast``
     - 259
     - 161.34 to 285.18
   * - received vectors, ``s_rxv_tdata[0]`` to ``s_rxv_tlast``
     - 131
     - 285.66 to 348.06
   * - LLR output, ``m_llr_tdata[0]`` to ``m_llr_tlast``
     - 195
     - 348.54 to 441.66

The west edge holds 154 pins on M4 at a pitch of 0.24 um beside the strip,
from south to north: the APB ports (y 2.508 to 23.388 um), ``pclk``,
``presetn``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``,
then ``rst_n`` and ``clk`` at the top of the group (y 39.228 um). The
exact place of every pin is in the DEF.

Power
-----

The block is fed from flip-chip bumps on M9 in a checkerboard of 12 x 6
bumps on a 54 um pitch, VDD where the column and row numbers add up to an
even number. Bump centers lie at x = 16.58 + 54 c um (c = 0 to 11) and
y = 23.184 + 54 r um (r = 0 to 5). Each 16 um pad lands on the M9 strap of
its own net, 2.7 um east of its center for VDD and 2.7 um west for VSS.
Another bump array, or a feed through a chip grid, needs a new drop
analysis at the block's current.

The static IR drop of 3% a rail is shared as 2.5% for the top's grid and
0.5% inside each engine, so the two levels' drops add.

.. list-table::
   :header-rows: 1

   * - static IR drop
     - 1.10 GHz
     - 1.14 GHz
   * - engine, on its own pins
     - 0.35%
     - 0.36%
   * - top grid, VDD and VSS
     - 1.70%, 2.10%
     - 1.74%, 2.17%
   * - worst engine cell, both levels
     - 2.10%
     - 2.17%

Each ``fakeram7_64x256`` is taken at 2.0 mW and each ``fakeram7_128x64`` at
1.0 mW, so these drops are estimates.

Clocks and timing
-----------------

``clk`` and ``pclk`` are asynchronous to each other. ``clk`` enters on the
west edge and runs on a trunk along the strip to a tap under each engine
column. A tap drives the trees of its column's strip and, through a driver
of its own for each, that column's two engine clock pins. Delay cells
before each column's tree and before each engine pin, derived by the flow
from the engine's timing views at SS and FF, balance the engines'
registers with the strip's. ``pclk`` serves only the register block at the
strip's west end, and delay cells at its root bring it near ``clk`` for
scan test, where both clocks run in phase.

The figures come from release 1.4's routed top with extracted wires, and
hold for both revisions, since the ECO keeps the tree. Sign-off's clocks
check gives the mean arrival at the port registers without derates, from
which the port budgets count, and the flow's clock report the late arrival
with the 5% derate.

.. list-table::
   :header-rows: 1

   * - clock figure
     - SS
     - FF
   * - ``clk`` at the port registers, mean (sign-off)
     - 546.2 ps
     - 349.1 ps
   * - farthest port register from that mean (sign-off)
     - 23.9 ps
     - 21.1 ps
   * - ``pclk`` at the register block, mean (sign-off)
     - 549.1 ps
     - 317.8 ps
   * - skew between registers (sign-off)
     - 52.8 ps
     -
   * - ``clk`` at every top register, least to most (clock report)
     - 553.1 to 605.4 ps
     - 342.9 to 393.9 ps
   * - ``clk`` at the engine clock pins (clock report)
     - 327.2 to 356.5 ps
     - 209.8 to 250.5 ps
   * - engine insertion delay, shortest and longest clock tree path (timing
       views)
     - 206 to 252 ps
     - 127 to 154 ps
   * - engine insertion delay at its port registers, mean (sign-off)
     - 240 ps
     - 147 ps

In release 1.3 ``clk`` reached the port registers at 658.8 ps (SS) and
436.5 ps (FF), and ``pclk`` the register block at 766.6 ps and 381.6 ps.
The engine and its abstract are unchanged. The specification derives the
latency budget and gives its parts.

Each input and output budget is a share of its clock's period, counted
from the mean arrival of the clock at the port registers, and every
minimum delay is 0. The chip's clock tree must deliver ``clk`` at the pin so
that this arrival meets the neighbors' registers within their own
budgets.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - at 0.909 ns
     - at 0.877 ns
   * - R load
     - 50% of ``clk``
     - 454.5 ps
     - 438.5 ps
   * - received vectors
     - 45% of ``clk``
     - 409.1 ps
     - 394.7 ps
   * - LLR output
     - 40% of ``clk``
     - 363.6 ps
     - 350.8 ps
   * - APB
     - 40% of ``pclk``
     - 2.0 ns
     - 2.0 ns
   * - scan ports, ``shift`` only
     - 30% of 10 ns
     - 3.0 ns
     - 3.0 ns

Resets
------

``rst_n`` and ``presetn`` are active low, asynchronous at the pins, and
synchronized inside the block for assertion and release. ``rst_n`` must be
held for at least 16 ``clk`` cycles and ``presetn`` for at least 8
``pclk`` cycles. After ``rst_n`` is released the configuration is sent
again from the register block to the core, and ``s_rld_tready`` and
``s_rxv_tready`` rise only once that transfer is done and every engine is
ready. After ``presetn`` the registers' reset values are sent to the core.
Either reset alone leaves the other domain usable. The R source, the
received-vector source and the LLR sink must be reset with ``rst_n``, and
both input streams start again with the first beat of a new tile. The
rules in full are in the Pindus-FSD specification (Resets).

Test
----

The design is full scan with muxed-D flops. ``test_mode`` is held at 1
throughout scan test, and ``scan_en`` is the shift enable and the clock
gates' test enable. In scan test both clocks run at 100 MHz in phase from
one tester edge, for shift and capture. The register block's chain (24)
shifts on ``pclk`` and every other chain on ``clk``. The block times
``scan_en`` against ``clk`` with 30% of the shift period outside it, into
the flops of both clocks, and times every path between the clocks as
synchronous in that mode.

In scan test ``clk`` may reach its pin at most 19 ps after ``pclk``, and
``pclk`` at most 89 ps after ``clk``. Each limit is the worst hold slack in
shift mode of the paths that a late capture clock shortens, with the 8 ps
hold uncertainty kept. From ``pclk`` to ``clk`` these run from the register
block's configuration snapshot to its copies on ``clk`` (+19.4 ps at FF,
+173.9 ps at SS), and from ``clk`` to ``pclk`` the slack is +89.7 ps at FF
and +90.6 ps at SS. Setup slack between the clocks is over 5.6 ns at the
100 MHz shift clock. The figures come from flat timing of the routed
levels in shift mode, with the same slacks in both revisions (release
1.4 rebuild, ``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - clock
     - flops each
     - inverted
   * - 0 to 23, four an engine
     - engines
     - ``clk``
     - 2,999
     - yes
   * - 24
     - register block
     - ``pclk``
     - 91
     - yes
   * - 25 and 27
     - top strip
     - ``clk``
     - 1,703
     - yes
   * - 26, 28 and 29
     - top strip
     - ``clk``
     - 1,704
     - no

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and chain ``4e+k``
runs through chain ``k`` of engine ``e``. SDFHx1 has an inverted output
only, so whether a chain inverts depends on the flops and inverters along
it. The table gives what the scan shift simulation found when it shifted
all 30 chains through the routed top netlist with the routed engine
netlist in each engine's place, in both the 1.10 GHz and the 1.14 GHz
revision. The 16 flops of the eight two-stage synchronizers
(the two resets, and the six handshake and level crossings of the register
block) are not scanned. The longest chain shifts in about 30 us at 100 MHz.
