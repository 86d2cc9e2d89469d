Top clock rebuild
=================

Release 1.0 reached sign-off at the top with 6,206 hold buffers, 5,906
setup buffers and 1,876 slew buffers beside its 8,625 flops, so that 15,084
synthesized cells became 30,374 placed ones. Its clock reached the top's
registers 586 ps after the pin at SS (sign-off's mean arrival), through a
tree whose levels below the root were mostly single buffers that balanced
the strip against the engines. The runs below rebuilt the top's clock
distribution and hold repair on the unchanged engine, RTL and limits. Each
was judged at global and detailed routing of the whole top, about four
minutes a run at eight threads. Figures come from the layout stages'
reports, from ``make top-clock-report`` on the finished top with its
extracted wires, and, for release 1.0, from the same scripts run on the
finished databases of commit 56013ee.

Buffers by what they connect
----------------------------

``scripts/buffer_classes.tcl`` follows each repair buffer's chain back to the
first cell or port that drives it and on to the cells and ports that it
reaches. In release 1.0 three classes held most of the cells:

- hold buffers between the engines' LLR outputs and the merge FIFOs
  (2,867), because the engines' registers were clocked up to 100 ps ahead
  of the FIFOs at FF;
- hold buffers on the stream inputs (2,224), whose delay counts from the
  mean arrival with the 5% derates on the whole latency and no pessimism
  removal across the input delay;
- setup buffers on the engines' input buses (2,862) and output buses
  (1,401), which timing-driven global placement inserted with ideal clocks
  and which later stages kept, although the built tree met most of these
  paths by more than 100 ps.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - own cells
     - hold cells
     - markers
     - setup, hold FF at routing
     - result
   * - 1.0
     - stock tree over the whole top, port gates one level up, hold cap 60%
     - 30,374
     - 6,206
     - 533
     - +41.8, +5.7 ps
     - release 1.0
   * - A
     - trunk to a tap under each column, trees under the taps in one call
     - 29,851 at the tree
     - n/a
     - n/a
     - hold -191 ps at SS
     - gated branches not balanced: the taps' trees took the clock gates
       as plain sinks, and the FIFOs came 230 ps late
   * - B
     - trees behind the gates first, then under the taps; placement for
       wire length; no port gate move; stock hold cap
     - 28,904
     - 4,528
     - 983
     - +50.0, +6.1 ps
     - registers within 22 ps at the tree; setup buffers 7,653 to 1,305,
       slew buffers up to 6,566
   * - C
     - B with equal wire lengths on every branch and three or two buffers
       before each engine's clock pin
     - 27,879
     - 3,310
     - 908
     - +51.9, +9.5 ps
     - LLR bus hold cells 1,699 to 410
   * - D
     - C with the port gates two levels up
     - 27,708
     - 3,218
     - 992
     - +37.1, +1.1 ps
     - input hold cells 2,052 to 924, but the deal took 1,385; rejected
   * - E
     - C with a horizontal reserve of 0.05
     - 27,858
     - 3,398
     - 4
     - +41.2, +8.5 ps
     - 0 DRC
   * - F
     - C with BUFx16f in the trunk
     - 28,100
     - 3,533
     - 666
     - +57.0, +10.8 ps
     - 24 ps less latency at the tree
   * - G
     - C, E and F
     - 28,243
     - 3,704
     - 2
     - +63.0, +6.0 ps
     - 0 DRC
   * - H
     - G with the kit's delay cells free for every repair
     - 27,499
     - 2,036
     - 2
     - +55.5, +12.6 ps
     - 1,830 delay cells went into setup and slew repair; rejected
   * - I
     - G with the delay cells free for hold repair alone
     - 26,670
     - 2,126
     - 8
     - +56.3, +7.2 ps
     - release 1.1
   * - K
     - I with the engine pins on a tap of their own beside each strip
       tap, outside the tree builder
     - 26,914
     - 2,810
     - 5
     - +60.7, +1.2 ps
     - strip at 577 ps, but ungated registers 200 ps early (241 ps of
       skew); rejected

Hold cells count the buffers and delay cells that hold repair inserted.
Run A went no further than the tree.

Clock
-----

The trunk (``flow/clock_trunk.tcl``) runs from a root beside the west pin
through three BUFx16f stages 105 um apart to the middle column, and from
there in branches of two stages to a tap under each column. Every branch has
the wire length of the longest, 208 um, so the middle column's branch runs
104 um east and back. A tap drives its column's clock gates, ungated
registers and two engine pins, and the tree builder builds the trees behind
the 36 clock gates first and then those under the three taps, which it
balances against the gated trees and the engines' insertion delay. After the
tree three BUFx12f before each south-row engine pin and two before each
north-row pin delay the engines, which the builder balances at SS but whose
own trees are relatively faster at FF.

.. list-table::
   :header-rows: 1

   * - figure, late arrival on extracted wires
     - release 1.0
     - release 1.1
   * - top's registers at SS, mean (least to most)
     - 614.9 ps (585.4 to 629.8)
     - 684.5 ps (644.1 to 716.1)
   * - top's registers at FF, mean (least to most)
     - 387.0 ps (367.9 to 397.4)
     - 447.3 ps (407.7 to 472.9)
   * - port registers at SS, spread
     - 29.5 ps
     - 10.7 ps
   * - port registers at FF, spread
     - 24.3 ps
     - 9.8 ps
   * - engine clock pins at SS
     - 310.7 to 338.2 ps
     - 382.2 to 466.7 ps (north 382 to 416, south 433 to 467)
   * - clock cells
     - 617
     - 746 (10 trunk, 15 engine delay, 721 tree)

The registers came closer together at the ports, but the whole tree is
later, not earlier: the tree builder puts the engine pins four or five
levels below each tap, about 130 ps, and pads every other branch to the
engines' 206 to 252 ps of their own, on top of a trunk of 280 ps to the
taps. The latency aim of 450 ps at the top's registers is missed. Run K,
which took the engine pins out of the tree builder's hands, brought the
strip to 577 ps but left its ungated registers unbalanced against its gated
ones.

Ten worst hold paths at FF
--------------------------

``scripts/hold_paths.tcl`` splits each path's clock into the part up to the
last clock pin that launch and capture share and the part that each has
alone. Release 1.0's worst hold paths were scan and FIFO paths inside the
strip, sharing 218 to 313 ps and with 21 to 122 ps alone on the launch side.
In release 1.1 the worst are the stream inputs, whose launch is the
reference register of the mean arrival. They share 256 ps of tree with the
port register, but the timer removes no pessimism across an input delay,
so the derates act on all of the 390 ps at FF.

.. code-block:: text

   endpoint                                           slack  launch capture  shared launch+ capture+ removed
   u_rxv_in.g_entry[0].storage[128]$_DFF_P_/D           9.3   389.6   437.7   255.8   133.8   144.4    0.0
   u_rld_in.write_pointer$_DFF_P_/D                    12.1   389.6   439.9   255.8   133.8   146.6    0.0
   u_merge.out_valid$_DFFE_PP_/D                       12.2   389.6   440.8   255.8   133.8   147.5    0.0
   u_merge.g_fifo[5].g_entry[1].storage[67]$_DFF_P_/SI 13.7   393.4   458.5   344.0    49.4    61.7   52.7

Repair cells by class
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - hold, 1.0
     - hold, 1.1
     - setup, 1.0
     - setup, 1.1
     - slew, 1.0
     - slew, 1.1
   * - engine output to merge FIFO
     - 2,867
     - 371
     - 1,401
     - 464
     - 807
     - 1,704
   * - stream inputs
     - 2,224
     - 935
     - 16
     - 1
     - 7
     - 18
   * - deal
     - 874
     - 520
     - 527
     - 64
     - 101
     - 399
   * - merge, other than the engine outputs
     - 3
     - 138
     - 30
     - 14
     - 27
     - 9
   * - scan inputs and scan input ports
     - 188
     - 139
     - 95
     - 16
     - 128
     - 174
   * - engine inputs
     - 0
     - 4
     - 2,862
     - 460
     - 740
     - 3,696
   * - scan enable
     - 0
     - 0
     - 434
     - 213
     - 8
     - 234
   * - output ports
     - 26
     - 0
     - 52
     - 14
     - 37
     - 74
   * - other
     - 24
     - 19
     - 489
     - 116
     - 21
     - 344

Placement for wire length took most setup buffers off the engine buses,
and repair then buffered the same long wires for slew: the slew cells on
the engine inputs grew from 740 to 3,696. The own-cell aim of 24,100 is
missed by 2,570 cells, nearly all of them repeaters on the 150 to 600 um
buses of the strip and the north row, where no cell can stand over the
south-row engines. The hold aim of 2,000 is missed by 126 cells, most of
them on the stream inputs (935) and inside the deal (520).

Global route
------------

The horizontal layers of the strip kept a reserve of 0.15. Release 1.0
routed the strip without a DRC marker where the global estimate ran to 112%
of what that reserve leaves, about 95% of the tracks, so the reserve is now
0.05 on M2, M4 and M6. Runs E and G then left 4 and 2 markers of one track
each, and the released run I leaves 8, all of one track, at the strip's
upper edge under the middle column (x 262 to 347 um, y 33 to 40 um), where
the engines' pins and the north row's buses turn into the strip. Detailed
routing ends with no DRC marker. The ``top-overflow`` row of
``signoff/pending`` stays open with these figures.

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:28 usage:29 congestion:1
           bbox = (343.7100, 33.0600) - (344.2800, 33.6300) on Layer -

Scan enable
-----------

The sign-off constraints held ``scan_en`` at 0 in functional mode and at 1
in shift mode, so its net was timed in neither. Shift mode now leaves it
free at both levels with its budget of 30% of the 10 ns shift period, so
its assertion ahead of the first shift edge and its release ahead of the
capture edge are timed into every ``clk`` scan flop and clock gate, and
into each engine's ``scan_en`` pin by its timing view. The register
block's 91 scan flops shift on ``pclk``, and ``scan_en`` reaches them across
the ``clk`` to ``pclk`` crossing, whose bound of one core period the scan
enable tree (about 1.2 ns at SS, built for the shift period) cannot meet. A
first try timed ``scan_en`` against ``pclk`` as well and cut the launch
against the other clock by two false paths; sign-off then failed its
crossing check, which requires a bound on every ``clk`` to ``pclk`` path. A
second try budgeted ``scan_en`` at 5% of the shift period so that it would
keep that bound, and missed it by 1.56 ns at SS. In the released
constraints those 91 scan enables are held at the shift value in shift
mode, and the tester asserts ``scan_en`` many shift periods ahead of that
chain's first shift edge. Their assertion and release are not timed.

The flat timing of shift mode reports the worst setup and hold slack from
``scan_en`` (``runs/release_1_1.rst``).
