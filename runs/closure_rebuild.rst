Closure rebuild
===============

Both levels were rebuilt from the frozen RTL at commit 2d2e8d0 with a new
engine outline, scan chains of the top ordered by clock gate, the port
clock gates one level nearer the root, M7 straps across every engine and a
smaller routing reserve on the top's horizontal layers. The ECO rounds at
0.877 ns ran on the new routed databases. The layouts and runs were made by
the make targets of ``make signoff`` in the working checkout, one level at a
time, not by one run of ``make signoff`` from a clean checkout.

Engine outline
--------------

The outline now comes from the routed cell area of the first full build
(8,748.6 um2 with taps) instead of the synthesized area with 15% growth.

.. list-table::
   :header-rows: 1

   * - engine
     - before (ced08b7)
     - after (2d2e8d0)
   * - die
     - 197.262 x 125.55 um, 24,766 um2
     - 196.128 x 124.74 um, 24,465 um2
   * - routed cell area (own check)
     - 8,748.6 um2
     - 8,733.5 um2
   * - utilization (own check)
     - 51.08%
     - 51.89%
   * - top die
     - 635.790 x 317.895 um, 202,116 um2
     - 632.736 x 316.368 um, 200,177 um2

The utilization check now fails outside 51.5 to 52.5% on the routed
engine. An outline 4% taller made it fail with ``FAIL utilization 0.4907
is more than 0.005 from 0.52``.

Top hold buffers and global route
---------------------------------

The first build's top held 24,595 hold buffers in 37,309 cells. Tracing each
buffer chain to its load gave 16,066 on the scan inputs of the merge FIFOs,
2,930 on the R load port registers and 822 on the merge FIFOs' data. The
scan chains, stitched by location, hopped between the branches of some
sixty clock gates; at the clock-tree stage 3,009 FIFO scan inputs missed
hold by up to 25 ps at FF. A chain now takes each gate's flops in one run.

The overflow was all horizontal, on M2, M4 and M6 in the strip's middle
240 um (x 240 to 480 um), densest in its upper half. The table gives the
global-route markers of each attempt.

.. list-table::
   :header-rows: 1

   * - layout
     - cells
     - hold buffers
     - markers
     - tightest area
   * - first build (ced08b7)
     - 37,309
     - 24,595
     - 1,299
     - 104% at (265.6, 39.9)
   * - chains by gate, serpentine of the whole
     - 30,976
     - n/a
     - 7,824
     - n/a
   * - chains by gate, serpentine of each gate
     - 32,785
     - n/a
     - 2,354
     - 107% at (311.2, 39.9)
   * - and a reserve of 0.15 on M2, M4, M6, new floorplan
     - 30,373
     - 6,206
     - 533
     - 112% at (295.3, 42.2)
   * - and a 3 um placement band under the south row
     - 30,849
     - n/a
     - 611
     - 112% at (393.3, 31.9)
   * - placement density 0.25, 0.28, 0.30, 0.45 (trials)
     - 29,042 to 33,492
     - n/a
     - 647, 661, 636, 500
     - 111 to 114%
   * - south pin pitch 0.72 and 0.96 um (trials)
     - 31,796 and 28,553
     - n/a
     - 577 and 634
     - 112 and 114%

The remaining markers sit where the engines' pins and the north row's
buses turn into the strip under the middle columns. No attempt cleared
them, so the overflow stays listed. The layout of the fourth row was
routed: detailed routing ended with 0 markers and setup at +41.8 ps in the
flow's estimate.

Top input paths
---------------

``s_rld_tdata[227]`` to ``u_rld_in.g_entry[0].storage[227]`` carried eight
hold buffers and a BUFx2 port buffer. At FF its reference pin arrived at
325.6 ps (early) and the capture register at 371.7 ps (late), 354 ps
nominal against a mean of 350 ps, so the input needed 59 ps of delay; the
derates on the unshared insertion delay gave 35 ps of it. The port clock
gates now hang one level nearer the root.

.. list-table::
   :header-rows: 1

   * - worst R load input path
     - before (ced08b7)
     - after (2d2e8d0)
   * - reference and capture clock at FF
     - 325.6 and 371.7 ps
     - 346.4 and 388.1 ps
   * - hold buffers on the path
     - 8
     - 6
   * - setup slack at SS, 0.909 ns
     - +25.3 ps (worst of the level)
     - +48.3 ps (worst of the level)

Power grid
----------

The frozen grid had dropped 2.53% on VSS at 1.14 GHz, worst at the middle
of ``g_engine[2].u_engine``. The analysis draws each engine's current at
the nodes of its M6 supply pins, and with M7 only over the SRAM columns the
middle node of each M6 strap was 68 um of 0.288 um M6 from the nearest M7
strap, about 10 mV of the 17.7 mV. M7 straps now cross every engine every
5.4 um, and the engine's pins keep out of a window under each.

.. list-table::
   :header-rows: 1

   * - top's grid (whole sign-off runs)
     - VDD
     - VSS
   * - 1.10 GHz, ced08b7
     - 2.44%
     - 2.47%
   * - 1.14 GHz, ced08b7 with 6b786f9
     - 2.50%
     - 2.53%
   * - 1.10 GHz, 2d2e8d0
     - 1.70%
     - 1.94%
   * - 1.14 GHz, 2d2e8d0 and its ECO round
     - 1.74%
     - 2.00%

The worst VSS node is now a cell of the strip's top row at (316.5, 42.1),
and the worst engine cell sees 2.04% on VDD with the engine's own 0.35%
(make ir-split at 1.10 GHz).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup
     - hold FF
   * - ``fsd_engine``
     - SIGNOFF PASS
     - +21.0 ps
     - +9.2 ps
   * - ``fsd_top``
     - SIGNOFF PASS
     - +48.3 ps
     - +11.4 ps
   * - ``fsd_engine_eco`` (232 cells resized, 0.43%)
     - SIGNOFF PASS
     - +14.2 ps
     - +9.0 ps
   * - ``fsd_top_eco`` (81 added and 8 resized, 0.27%)
     - SIGNOFF FAIL
     - +31.2 ps
     - +15.4 ps

The top's ECO run failed only its ``ir`` check, on the pending row of the
old VSS miss, which no longer failed (``nothing fails under the pending
row fsd_top_eco:ir:drop/VSS: remove the row``). Its frozen check passed,
since this round changed cells. Both rows were removed, and a second whole
run was started but had not ended when these records were written. The
own checks, flat timing and the ECO equivalence proof of this rebuild were
not run. All of them ran, and every sign-off run passed, in the release
run from a clean checkout (``release_1_0.rst``).
