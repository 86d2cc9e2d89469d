Runs
====

Each row is one run of a level's flow that decided something. Slacks are
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27.3 ps of setup
uncertainty, at 0.909 ns, and at 0.877 ns for the ECO rows. Hold is judged from the clock tree on, so placed
runs have none. Overflow is the global-route estimate in edges over
capacity. The commit is the one whose files made the run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - commit
   * - first synthesis
     - both
     - synthesis
     - 0 (estimate, 877 ps aim)
     - 0
     - n/a
     - n/a
     - n/a
     - 6,867 engine, 3,931 top
     - ccaaf29
   * - eight-engine placement
     - engine
     - detailed placement
     - +15.4
     - 0
     - n/a
     - 0
     - n/a
     - 8,112
     - 5b9e417
   * - eight-engine placement
     - top
     - detailed placement
     - -444
     - -5,999
     - n/a
     - 3,051
     - n/a
     - n/a
     - 5b9e417
   * - six-engine placement
     - engine
     - detailed placement
     - +16.2
     - 0
     - n/a
     - 3
     - n/a
     - 8,037
     - 5f94473
   * - six-engine placement
     - top
     - detailed placement
     - +59.1
     - 0
     - n/a
     - 336
     - n/a
     - 4,758
     - 5f94473
   * - engine first route
     - engine
     - detailed route
     - +12.1
     - 0
     - +8.7
     - 2
     - 2
     - 8,599
     - work tree on 69b98e5
   * - engine sign-off, SRAMs on other gates
     - engine
     - sign-off
     - +23.8
     - 0
     - +10.2
     - 4
     - 0
     - 8,676
     - work tree on 69b98e5
   * - engine sign-off
     - engine
     - sign-off
     - +18.8
     - 0
     - +9.6
     - 3
     - 0
     - 8,616
     - work tree on 69b98e5
   * - top first route, placed engine views
     - top
     - detailed route
     - +6.7
     - 0
     - +8.9
     - 1,476
     - 0
     - 6,502
     - work tree on 69b98e5
   * - top first route
     - top
     - detailed route
     - +36.0
     - 0
     - +8.8
     - 1,555
     - 0
     - 6,701
     - work tree on 69b98e5
   * - top sign-off, first layout
     - top
     - sign-off
     - -2,765 (shift, pclk chain)
     - -2,765
     - +11.0
     - 1,555
     - 845
     - 6,635
     - work tree on 69b98e5
   * - top route with port buffers and six-row stacks
     - top
     - detailed route
     - +15.6
     - 0
     - +8.5
     - 1,160
     - 0
     - 6,948
     - work tree on 69b98e5
   * - top sign-off
     - top
     - sign-off
     - +6.9
     - 0
     - +8.4
     - 1,160
     - 0
     - 6,882
     - work tree on c540faa
   * - engine sign-off, 35 fF outputs
     - engine
     - sign-off
     - +32.9
     - 0
     - +12.5
     - 0
     - 0
     - 8,692
     - ced08b7
   * - top sign-off, 35 fF engine outputs
     - top
     - sign-off
     - +25.3
     - 0
     - +13.4
     - 1,299
     - 0
     - 7,079
     - ced08b7
   * - engine ECO trial, hold margin 15 ps
     - engine
     - ECO route
     - +4.9
     - 0
     - +15.1
     - 0
     - 0
     - n/a
     - work tree on ced08b7
   * - engine ECO, SRAMs left movable
     - engine
     - sign-off
     - +12.7
     - 0
     - +12.5
     - 0
     - 0
     - 8,692
     - 4e7c1f0
   * - engine ECO
     - engine
     - sign-off
     - +12.7
     - 0
     - +12.5
     - 0
     - 0
     - 8,692
     - 6b786f9
   * - top ECO, first engine layout
     - top
     - sign-off
     - +9.3
     - 0
     - +13.4
     - 1,299
     - 0
     - 7,079
     - 4e7c1f0
   * - top ECO, run before the engine's ended
     - top
     - sign-off, stopped checks
     - +9.3
     - 0
     - +13.4
     - 1,299
     - 0
     - 7,079
     - 6b786f9
   * - top ECO
     - top
     - sign-off
     - +9.3
     - 0
     - +13.4
     - 1,299
     - 0
     - 7,079
     - 059b92c
   * - closure rebuild
     - engine
     - sign-off
     - +21.0
     - 0
     - +9.2
     - n/a
     - 0
     - 8,677
     - 2d2e8d0
   * - closure rebuild
     - top
     - sign-off
     - +48.3
     - 0
     - +11.4
     - 533
     - 0
     - 5,431
     - 2d2e8d0
   * - closure ECO, 0.877 ns
     - engine
     - sign-off
     - +14.2
     - 0
     - +9.0
     - n/a
     - 0
     - 8,678
     - 2d2e8d0
   * - closure ECO, 0.877 ns
     - top
     - sign-off
     - +31.2
     - 0
     - +15.4
     - n/a
     - 0
     - 5,438
     - 2d2e8d0
   * - release, clean checkout
     - engine
     - sign-off
     - +21.0
     - 0
     - +9.2
     - n/a
     - 0
     - 8,677
     - 56013ee
   * - release, clean checkout
     - top
     - sign-off
     - +48.3
     - 0
     - +11.4
     - 533
     - 0
     - 5,431
     - 56013ee
   * - release ECO, 0.877 ns
     - engine
     - sign-off
     - +14.2
     - 0
     - +9.0
     - n/a
     - 0
     - 8,678
     - 56013ee
   * - release ECO, 0.877 ns
     - top
     - sign-off
     - +31.2
     - 0
     - +15.4
     - n/a
     - 0
     - 5,438
     - 56013ee
   * - clock rebuild, run I
     - top
     - detailed routing
     - +56.3
     - 0
     - +7.2
     - 8
     - 0
     - n/a
     - 322c51a
   * - release 1.1, clean checkout
     - engine
     - sign-off
     - +21.0
     - 0
     - +9.2
     - n/a
     - 0
     - 8,677
     - 6f8054a
   * - release 1.1, clean checkout
     - top
     - sign-off, crossings failed
     - +60.0
     - 0
     - +9.1
     - 8
     - 0
     - 5,114
     - 6f8054a
   * - release 1.1 ECO, 0.877 ns
     - engine
     - sign-off
     - +14.2
     - 0
     - +9.0
     - n/a
     - 0
     - 8,678
     - 6f8054a
   * - release 1.1 ECO, 0.877 ns
     - top
     - sign-off, crossings failed
     - +36.9
     - 0
     - +13.8
     - n/a
     - 0
     - 5,162
     - 6f8054a
   * - release 1.1, clean checkout
     - engine
     - sign-off
     - +21.0
     - 0
     - +9.2
     - n/a
     - 0
     - 8,677
     - 59ce8e0
   * - release 1.1, clean checkout
     - top
     - sign-off
     - +60.0
     - 0
     - +9.1
     - 8
     - 0
     - 5,114
     - 59ce8e0
   * - release 1.1 ECO, 0.877 ns
     - engine
     - sign-off
     - +14.2
     - 0
     - +9.0
     - n/a
     - 0
     - 8,678
     - 59ce8e0
   * - release 1.1 ECO, 0.877 ns
     - top
     - sign-off
     - +36.9
     - 0
     - +13.8
     - n/a
     - 0
     - 5,162
     - 59ce8e0
   * - release 1.2 trial, scan clocks in phase, hold timed between them
     - top
     - finish
     - +19.6
     - 0
     - -93.7
     - 1
     - 0
     - n/a
     - fe0d96c, without the pclk delay cells
   * - release 1.2 trial, eight delay cells at the pclk root
     - top
     - finish
     - +54.0
     - 0
     - +9.8
     - 5
     - 0
     - n/a
     - fe0d96c
   * - release 1.2, clean checkout
     - engine
     - sign-off
     - +21.0
     - 0
     - +9.2
     - n/a
     - 0
     - 8,677
     - 22aa0ec
   * - release 1.2, clean checkout
     - top
     - sign-off
     - +57.3
     - 0
     - +4.9
     - 5
     - 0
     - 5,126
     - 22aa0ec
   * - release 1.2 ECO, 0.877 ns
     - engine
     - sign-off
     - +14.2
     - 0
     - +9.0
     - n/a
     - 0
     - 8,678
     - 22aa0ec
   * - release 1.2 ECO, 0.877 ns
     - top
     - sign-off, frozen could not run
     - +25.3
     - 0
     - +4.9
     - n/a
     - 0
     - 5,126
     - 22aa0ec
   * - release 1.3, clean checkout
     - engine
     - sign-off
     - +21.0
     - 0
     - +9.2
     - n/a
     - 0
     - 8,677
     - 1f75fff
   * - release 1.3, clean checkout
     - top
     - sign-off
     - +57.3
     - 0
     - +4.9
     - 5
     - 0
     - 5,126
     - 1f75fff
   * - release 1.3 ECO, 0.877 ns
     - engine
     - sign-off
     - +14.2
     - 0
     - +9.0
     - n/a
     - 0
     - 8,678
     - 1f75fff
   * - release 1.3 ECO, 0.877 ns
     - top
     - sign-off, frozen open (``tool:`` row)
     - +25.3
     - 0
     - +4.9
     - n/a
     - 0
     - 5,126
     - 1f75fff

   * - release 1.4 trial A, engine pins joined after the tree, balance on placement estimates
     - top
     - finish
     - +63.9
     - 0
     - +8.9
     - 1
     - 0
     - n/a
     - working copy before 37e667c
   * - release 1.4 trial B, a buffer for each branch at the middle
     - top
     - finish
     - +59.0
     - 0
     - +3.7
     - 4
     - 0
     - n/a
     - working copy before 37e667c
   * - release 1.4 trial C, trial engine tree, trunk at three times M6's width
     - top
     - finish
     - +64.9
     - 0
     - +8.8
     - 3
     - 0
     - n/a
     - working copy before 37e667c
   * - release 1.4 trial D, two-stage branches
     - top
     - finish
     - +39.3
     - 0
     - -2.5
     - 139
     - 0
     - n/a
     - working copy before 37e667c
   * - release 1.4 trial E, balance on global routes
     - top
     - finish
     - +68.5
     - 0
     - -4.0
     - 4
     - 0
     - n/a
     - working copy before 37e667c
   * - release 1.4 trial F, pclk between port and register block
     - top
     - finish
     - +54.3
     - 0
     - +2.7
     - 5
     - 0
     - n/a
     - working copy before 37e667c
   * - release 1.4 trial G, pclk at the register block, spaced chain
     - top
     - finish
     - +64.1
     - 0
     - -10.3
     - 2
     - 0
     - n/a
     - working copy before 37e667c
   * - release 1.4 trial H, hold margin 25 ps
     - top
     - finish
     - +38.5
     - 0
     - -21.4
     - 1,547
     - 0
     - n/a
     - working copy before 37e667c
   * - release 1.4 trial I, hold repaired again after routing
     - top
     - finish
     - +64.1
     - 0
     - +15.1
     - 2
     - 0
     - n/a
     - 37e667c
   * - release 1.4 trial J, one 314 um trunk stage, LVT gates at the top
     - top
     - finish
     - +80.9
     - 0
     - +16.3
     - 9
     - 0
     - n/a
     - 37e667c with the change
   * - release 1.4 trial K, hold margin 8 ps before routing
     - top
     - finish
     - +59.8
     - 0
     - +16.3
     - 3
     - 0
     - n/a
     - 37e667c with the change
   * - release 1.4 trial L, compact pclk chain grown at its input
     - top
     - finish
     - +77.2
     - 0
     - +16.1
     - 3
     - 0
     - n/a
     - fbcf6cb
   * - release 1.4 trial M, release 1.3's engine
     - top
     - finish
     - +53.2
     - 0
     - +15.2
     - 1
     - 0
     - n/a
     - d9fd962
   * - release 1.4 trial N, a buffer below each engine pin
     - top
     - finish
     - +39.4
     - 0
     - +15.0
     - 2
     - 0
     - n/a
     - working copy after d9fd962
   * - release 1.4 trial O, strips balanced again after routing
     - top
     - finish
     - +33.7
     - 0
     - +15.0
     - 2
     - 0
     - n/a
     - working copy after d9fd962
   * - release 1.4 trial P, engine scan inputs padded
     - top
     - finish
     - +33.4
     - 0
     - +15.0
     - 2
     - 0
     - n/a
     - c0b31df
   * - release 1.4 trial Q, a buffer before each engine scan input
     - top
     - finish
     - +33.7
     - 0
     - +15.0
     - 2
     - 0
     - n/a
     - 5fd5e32
   * - release 1.4, clean checkout
     - engine
     - sign-off
     - +21.0
     - 0
     - +9.2
     - n/a
     - 0
     - 8,677
     - 5fd5e32
   * - release 1.4, clean checkout
     - top
     - sign-off
     - +44.1
     - 0
     - +15.0
     - 2
     - 0
     - 5,089
     - 5fd5e32
   * - release 1.4 ECO, 0.877 ns
     - engine
     - sign-off
     - +14.2
     - 0
     - +9.0
     - n/a
     - 0
     - 8,678
     - 5fd5e32
   * - release 1.4 ECO, 0.877 ns
     - top
     - sign-off, frozen passed
     - +23.4
     - 0
     - +15.0
     - n/a
     - 0
     - 5,089
     - 5fd5e32
   * - release 1.4 rebuild, release runs
     - both, both revisions
     - sign-off and release runs
     - +21.0, +44.1, +14.2, +23.4
     - 0
     - +9.2, +15.0, +9.0, +15.0
     - 2 (top)
     - 0
     - 8,677, 5,089, 8,678, 5,089
     - f11d5fc
The records of these runs are ``first_synthesis.rst``,
``eight_engine_placement.rst``, ``six_engine_placement.rst``,
``engine_first_route.rst``, ``engine_signoff.rst``,
``top_first_route.rst``, ``top_signoff.rst``, ``output_load_rebuild.rst``,
``eco_1140.rst``, ``closure_rebuild.rst``, ``release_1_0.rst``, ``top_clock_rebuild.rst``, ``release_1_1.rst``, ``release_1_2.rst``, ``release_1_3.rst``, ``top_clock_balance.rst``, ``release_1_4.rst`` and ``top_scan_shift.rst``. The closure rows' overflow, and that of the release 1.4 trials, is
the top's marker count of the global-route report. The release 1.4 trials'
slacks are the flow's at the finished top, on extracted wires. From the clock tree on, hold is the worse of SS
and FF, overflow counts edges over the router's adjusted capacity, and DRC
is the router's marker count or, for a sign-off run, the deck's.

