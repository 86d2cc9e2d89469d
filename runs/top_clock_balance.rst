Top clock balance
=================

Release 1.3's top clocked its port registers 658.8 ps after the ``clk`` pin
at SS (sign-off's mean), 72% of the period, and carried 2,458 hold cells
and 27,005 placed cells of its own. Its clock report showed why: the trunk
reached the taps at 279 ps, the tree builder put each engine's clock pin
four levels below its tap (86 ps) behind three hand-set BUFx12f (49 ps),
and every other branch of the tap's tree was padded down to the engines'
own 206 to 252 ps. ``pclk`` came 108 ps after ``clk`` at SS and 55 ps
before it at FF behind eight hand-set HB4xp67.

The runs below rebuilt the engine's tree once and the top's clock
distribution several times on the unchanged RTL, constraints and limits.
Runs C to L ran on the trial engine tree described first, runs M to Q on
release 1.3's engine.
Each top run went from the clock tree to the finished, extracted top,
about three minutes at eight threads. Figures are from the layout stages'
reports and ``make top-clock-report``, whose arrivals are late arrivals
with the 5% derate (SS) or the fast corner's late arrival (FF); sign-off's
mean has no derate and reads about 4% lower.

Engine tree
-----------

The engine's registers sat six to eight cells from the pin, and the ICGx1
gate that synthesis instantiates cost 41 ps at SS. Trials from the
engine's placed database, each carried to the finished engine:

.. list-table::
   :header-rows: 1

   * - trial
     - mean, least, most at SS
     - setup, hold SS, hold FF
     - result
   * - release 1.3 settings
     - 250.0, 239.5, 268.4 ps
     - +15.3, +34.6, +9.1 ps
     - baseline
   * - every gate ICGx2 in LVT
     - 222.6, 209.9, 235.4 ps
     - +15.0, +28.1, +8.3 ps
     - gates fixed by hand
   * - gates sized freely, BUFx24 in the tree
     - 217.7, 206.7, 232.4 ps
     - +17.8, +22.8, +7.9 ps
     - hold at SS 12 ps worse
   * - gates sized in LVT, BUFx24 in the tree
     - 221.6, 210.3, 231.3 ps
     - +16.4, +33.8, +11.5 ps
     - best, then withdrawn (below)
   * - the same, sink clusters at most 60 um across
     - 232.2, 223.4, 247.0 ps
     - +20.4, +18.0, +6.7 ps
     - rejected

These means are over every register, not only the port registers that
sign-off takes. Wire layer, skew limit and buffer spacing settings left
the tree as it was. With the best change, sign-off's clocks check on the
engine read 225.3 ps at the port registers at SS (240.0 before), 19.5 ps
of skew (28.3) and a clock slew of 33.9 ps, the engine passed its sign-off
(+22.4 ps setup, +10.2 ps hold at FF) and its ECO round touched 290 cells,
and eqcheck proved the netlist with its LVT gates EQUIVALENT. Its timing
views gave the top 194 to 226 ps of insertion delay at SS.

The change was withdrawn before release. The smaller tree and its fewer
hold buffers left 166 um2 less cell area (8,511.8 against 8,677.2 um2), so
the routed engine fell to 50.91% utilization, outside the 52% (within
0.5%) that its outline is sized for, and the floorplan check failed on it.
A smaller outline would move the top's floorplan, its pins and its grid,
so release 1.4 keeps release 1.3's engine, byte for byte. Each register of
that engine is six to eight cells from the pin, at 29 to 41 ps a level at
SS, and the ICGx1 gate alone costs 41 ps.

Top clock
---------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - port registers SS
     - hold cells
     - own cells
     - markers
     - routed hold FF
     - result
   * - 1.3
     - release 1.3
     - 686.7 ps
     - 2,458
     - 27,004
     - 5
     - +9.8 ps
     - baseline
   * - A
     - engine pins off the taps, joined after the tree by a driver each and
       delay cells derived on placement estimates; trunk stages up to 210 um
     - 535.6 ps
     - 2,517
     - 26,660
     - 1
     - +8.9 ps
     - engine pins 302 to 352 ps after routing, against 242 to 302 ps
       estimated
   * - B
     - A with a buffer of its own for each branch at the middle
     - 549.0 ps
     - 2,479
     - 26,762
     - 4
     - +3.7 ps
     - rejected
   * - C
     - A with the new engine tree and trunk wires three times M6's width
     - 500.6 ps
     - 2,122
     - 26,775
     - 3
     - +8.8 ps
     - middle column's engines 45 ps early after routing
   * - D
     - C with two-stage branches, so that the middle one has its detour
     - 587.9 ps
     - 1,919
     - 26,291
     - 139
     - -2.5 ps
     - the detour crowded the strip; rejected
   * - E
     - C with the balance read on global routes
     - 502.8 ps
     - 2,004
     - 26,426
     - 4
     - -4.0 ps
     - hold misses on the paths from ``pclk`` to ``clk``
   * - F
     - E with ``pclk`` aimed between the port registers and the register
       block's ``clk`` registers
     - 506.1 ps
     - 2,018
     - 26,359
     - 5
     - +2.7 ps
     - sign-off hold in shift mode at FF -15.2 ps
   * - G
     - E with ``pclk`` aimed at the register block's ``clk`` registers, its
       cells set 6 um apart
     - 503.7 ps
     - 1,610
     - 26,053
     - 2
     - -10.3 ps
     - sign-off hold -23.1 ps (shift) and -6.2 ps (deal scan paths)
   * - H
     - G with a hold margin of 25 ps and ``pclk`` 30 ps later at FF
     - n/a
     - about 5,900
     - 30,314
     - 1,547
     - -21.4 ps
     - rejected
   * - I
     - G with hold repaired again on the routed wires, to 10 ps
     - 503.7 ps
     - 2,100
     - 26,543
     - 2
     - +15.1 ps
     - sign-off slack passed; ``pclk`` 75 ps before ``clk`` at SS, as the
       spaced chain's global-route estimate was 105 ps too slow
   * - J
     - I with one trunk stage of 314 um to the middle, BUFx24 and LVT gates
       at the top
     - 524.4 ps
     - 2,627
     - 27,009
     - 9
     - +16.3 ps
     - read 24 ps faster on global routes and came out 21 ps slower;
       rejected
   * - K
     - I with the hold margin before routing at 8 ps
     - 497.9 ps
     - 2,253
     - 26,779
     - 3
     - +16.3 ps
     - rejected
   * - L
     - I with ``pclk``'s chain unspaced and grown at its input, so that a
       buffer drives its loads
     - 489.4 ps
     - 2,212
     - 26,641
     - 3
     - +16.1 ps
     - clean build of commit fbcf6cb stopped, when the engine change was
       withdrawn
   * - M
     - L on release 1.3's engine
     - 521.2 ps
     - 2,620
     - 27,129
     - 1
     - +15.2 ps
     - clean build of commit d9fd962: the top signed off, but flat hold
       missed by 16.7 ps at FF and the ECO revision's setup by 7.5 ps
   * - N
     - M with a second buffer below each engine pin, so that no delay cell
       drives the way up to it
     - 531.2 ps
     - 2,533
     - 26,738
     - 2
     - +15.0 ps
     - flat hold still -17.5 ps
   * - O
     - N with each column's strip balanced again after routing, on the
       extracted wires
     - 560.5 ps
     - 2,737
     - 26,944
     - 2
     - +15.0 ps
     - flat hold -15.3 ps, all on the paths from ``scan_in`` into the
       engines
   * - P
     - O with the top's paths into the engines' scan inputs padded by the
       spread of the engine view's clock tree paths at FF
     - 560.7 ps
     - 2,732
     - 26,964
     - 2
     - +15.0 ps
     - flat hold +13.0 ps, the ECO revision's setup +23.4 ps; the clean
       build of commit c0b31df failed the electrical check, as the delay
       cells drove the north-row engines' scan inputs (slew 0.578 ns
       against 0.314 ns)
   * - Q
     - P with a BUFx4f driving each engine scan input, the delay cells
       ahead of it
     - 560.4 ps
     - 2,732
     - 26,987
     - 2
     - +15.0 ps
     - released (commit 5fd5e32)

Hold cells count what hold repair inserted before and after routing.
Markers are the global route's, before detailed routing. Routed hold FF is
the flow's figure after the last detailed route. Every run ended with no
DRC marker.

What each run showed:

- The tree builder balances each tap's tree alone. Without the engines'
  insertion delay to pad to, the three columns' strips came out 335 to
  500 ps at SS, so the balance brings every column to the latest of them
  too, with cells before each column's tree.
- Clock wires on M6 came out about 40 ps slower after routing than the
  placement estimate had them, and a short chain set out in 6 um steps
  came out 105 ps faster than its global-route estimate. From run E on
  the balance is read on global routes, and from run L every chain is
  compact.
- A delay cell that drives a chain's loads is slow in a way that a probe
  between two cells of its kind does not show. Run L grows each chain at
  its input, so a buffer drives the loads, and adds or removes cells until
  the chain is within 8 ps at SS.
- Routing moved the arrivals at the crossings between ``pclk`` and ``clk``
  and in the deal by 10 to 25 ps, which a larger hold margin before routing
  could not buy without thousands of cells. Hold is now repaired once more
  on the routed top's extracted wires, with only the new cells' nets routed
  again: 569 cells in run L.
- In runs L and M the engines' registers sit after the strip's. The
  balance read them within 10 ps of each other on global routes, but after
  routing the engine pins came 20 to 30 ps later and the strip trees about
  30 ps earlier. Setup keeps its margin and hold is repaired, so the
  released top keeps this offset, and the specification gives it.
- Run M is run L with the slower engine: every part of the top's clock
  moved later by the engine's 19 ps more of insertion delay. Its clean
  build signed off the top at 1.10 GHz, but flat timing missed hold by
  16.7 ps at FF on the paths from ``scan_in`` into engine 0, and the ECO
  revision missed setup by 7.5 ps from engine 5's ``llr_valid`` into the
  merge, because the middle column's strip, where the port registers and
  the merge stand, came out 38 ps before the engines after routing.
- Run O balances the strips once more on the extracted wires, which fixed
  the ECO's setup but cost 30 ps of latency at the port registers. Flat
  hold on the ``scan_in`` paths into the engines stayed short, because the
  engine's view times them against a single clock arrival. Run P pads
  them, 25 HB4xp67 cells in all, and passes, but the cells drove the
  158 um to the north-row engines' scan inputs themselves, which the clean
  build's electrical check failed. Run Q puts a BUFx4f before each engine
  scan input and the 24 delay cells ahead of it.

Trunk stage length, judged on global routes at the clock tree stage (late
arrival at the east tap, SS): 284 ps with stages up to 105 um, 284 ps up
to 130 um, 286 ps up to 160 um, 276 ps up to 210 um and 248 ps with one
stage of 314 um to the middle, which run J then showed to be slower after
routing. BUFx24 trunk cells read 1 to 2 ps slower than BUFx16f at 210 um,
and trunk widths of twice and four times M6's width within 3 ps of three
times.

Repair cells by class
---------------------

From ``scripts/buffer_classes.tcl`` on the finished top:

.. list-table::
   :header-rows: 1

   * - class
     - hold, 1.3
     - hold, run Q
   * - stream inputs
     - 802
     - 794
   * - deal
     - 521
     - 940
   * - engine outputs to the merge FIFOs
     - 758
     - 524
   * - scan inputs and scan input ports
     - 158
     - 165
   * - register block
     - 43
     - 63
   * - output ports
     - 0
     - 85
   * - crossings and resets
     - 33
     - 18
   * - other
     - 143
     - 143
   * - total
     - 2,458
     - 2,732

The 24 HB4xp67 cells before the engines' scan inputs are not counted
here. The engines' outputs need fewer hold cells than before (758 to 524),
because the engines' registers no longer stand ahead of the strip's at FF.
The deal's own paths take more (521 to 940): its registers stand under all
three taps, whose trees the tree builder built apart. The first cells of
each class are in ``make top-clock-report``'s ``buffer_classes.txt``.

Ten worst hold paths at FF
--------------------------

From ``scripts/hold_paths.tcl`` on the finished top, with the clock split
into the part that launch and capture share and the parts that each has
alone (ps):

.. code-block:: text

   release 1.3
   endpoint                                               slack  shared launch+ capture+ removed
   u_merge.skid_valid$_SDFFE_PP0P_/D                       11.4   263.2   142.2   147.8    0.0
   u_merge.g_fifo[5].g_entry[0].storage[69]$_DFF_P_/SI     13.5   351.0    40.3    52.1   52.9
   u_merge.g_fifo[1].g_entry[3].storage[103]$_DFF_P_/SI    13.9   349.4    47.8    58.8   51.9
   u_apb_regs.mod_q[0]$_DFFE_PP_/D                         14.0   332.8    19.2    22.1    0.0
   u_apb_regs.scale_q[5]$_DFFE_PP_/D                       14.1   350.9     1.1     1.3    0.0
   u_apb_regs.mod_q[5]$_DFFE_PP_/D                         14.2   332.8    19.2    22.4    0.0
   u_apb_regs.scale_q[3]$_DFFE_PP_/D                       14.4   332.8    19.2    22.2    0.0
   u_apb_regs.mod_q[4]$_DFFE_PP_/D                         15.1   332.8    19.2    22.1    0.0
   u_merge.g_fifo[2].g_entry[3].storage[74]$_DFF_P_/SI     15.2   354.0    48.5    57.9   53.9
   u_merge.g_fifo[4].g_entry[0].storage[159]$_DFF_P_/SI    15.3   364.3    34.5    43.4   54.2

   release 1.4 (run Q)
   endpoint                                               slack  shared launch+ capture+ removed
   u_apb_regs.mod_q[7]$_DFFE_PP_/D                         15.0   295.7     1.1     1.3     0.0
   u_apb_regs.scale_q[7]$_DFFE_PP_/D                       15.5   295.7     1.1     1.3     0.0
   u_rld_in.g_entry[0].storage[49]$_DFF_P_/SI              16.1   282.0    22.3    27.3    43.7
   u_merge.g_fifo[2].g_entry[3].storage[189]$_DFF_P_/SI    16.6   288.6    20.0    28.7    44.3
   u_merge.skid_data[12]$_DFF_P_/SI                        16.7   282.8    28.0    33.9    43.3
   u_apb_regs.clip_q[4]$_DFFE_PP_/D                        17.0   277.9    18.9    22.7     0.0
   u_apb_regs.clip_q[0]$_DFFE_PP_/D                        17.0   277.9    18.9    22.7     0.0
   u_rld_in.g_entry[1].storage[26]$_DFF_P_/SI              17.1   281.8    22.1    26.2    43.7
   u_apb_regs.cfg_snapshot[12]$_DFFE_PP_/SI                17.3   277.9    18.6    22.8    39.3
   u_merge.g_fifo[2].g_entry[1].storage[78]$_DFF_P_/SI     17.4   296.3    16.4    22.2    45.0

The worst hold paths are now the register block's configuration
registers, whose launch and capture share all but 1 to 23 ps of the tree,
and scan paths in the stream inputs and the merge, which share 278 to
296 ps and differ by 20 to 35 ps below it. All ten end at 15 to 17 ps,
the margins that the two hold repairs aim at.
