Release 1.1 run
===============

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran from a clean clone of commit
6f8054a with an empty build folder, from 15:57 to 18:46. It synthesized both
levels, laid them out to GDS, ran the ECO rounds at 0.877 ns, the four
whole sign-off runs and the own checks of both revisions, two steps at a
time. It ended with exit 2, because the two top runs failed one check.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - exit
   * - synthesis, engine layout and abstract
     - 15:57
     - 16:01
     - 0
   * - top layout
     - 16:01
     - 16:07
     - 0
   * - engine ECO round
     - 16:01
     - 16:02
     - 0
   * - ``fsd_engine`` sign-off
     - 16:02
     - 16:44
     - 0
   * - ``fsd_engine_eco`` sign-off
     - 16:07
     - 16:49
     - 0
   * - top ECO round
     - 16:44
     - 16:45
     - 0
   * - ``fsd_top`` sign-off
     - 16:45
     - 18:38
     - 1
   * - ``fsd_top_eco`` sign-off
     - 16:49
     - 18:43
     - 1
   * - own checks, 1.10 GHz
     - 18:38
     - 18:42
     - 0
   * - own checks, 1.14 GHz
     - 18:43
     - 18:46
     - 0

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fsd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fsd_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL fsd_top_eco (not signed off): 29 passed; failed: crossings; not applicable: antenna, rebuilt, faults, record

Both top runs failed the crossing check in shift mode alone:

.. code-block:: text

   fail unlisted/shift: 2 crossings with no [[crossing]] entry: presetn (asynchronous) to
   u_reset_ctrl.u_apb_sync.stage[0] (pclk), rst_n (asynchronous) to u_reset_ctrl.u_core_sync.stage[0] (clk).

With ``scan_en`` held at 1, shift mode had no path from the reset pins into
the synchronizers' first stages that the check counted, so their two
``reset`` entries named functional mode only. With ``scan_en`` timed in shift
mode, the same two synchronizers are crossings there too. The entries in
``signoff/fsd_top.common.toml`` now name both modes, and ``signoff run
--only crossings`` on the same build then passed for both configurations
(``excerpts/fsd_top_crossings.txt``, ``excerpts/fsd_top_eco_crossings.txt``).
The whole runs were not repeated, so the top is not signed off in release
1.1, and the ``crossings`` row of ``signoff/pending`` says so. Every other
check of both top runs passed. None of the release runs
(``signoff run --release``) was started.

The lesson is that the checks run on the candidate layouts before the
clean run (slack, electrical, clocks, sdc, constrained and exceptions) left
out crossings, which the change of a mode's case analysis also moves.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top, 1.1
     - top, 1.0
     - top ECO, 1.1
     - top ECO, 1.0
   * - setup WNS, SS
     - +60.0 ps
     - +48.3 ps
     - +36.9 ps
     - +31.2 ps
   * - hold WNS, SS and FF
     - +37.2, +9.1 ps
     - +38.4, +11.4 ps
     - +41.1, +13.8 ps
     - n/a, +15.4 ps
   * - mean clock arrival at the registers, SS
     - 651 ps
     - 586 ps
     - 651 ps
     - 586 ps
   * - clock skew, port skew
     - 68.9, 40.5 ps
     - 37.9, 26.4 ps
     - 68.9, 40.5 ps
     - 37.9, 26.4 ps
   * - placed own cells
     - 26,671
     - 30,374
     - 27,269
     - 30,455
   * - own cell area
     - 5,114 um2
     - 5,431 um2
     - 5,162 um2
     - 5,438 um2
   * - power on the workload, all, own, clock
     - 217.97, 11.51, 3.11 mW
     - 218.15, 11.70, 2.79 mW
     - 223.48, 12.04, 3.22 mW
     - 223.54
   * - static IR drop, VDD and VSS
     - 1.70%, 2.10%
     - 1.70%, 1.94%
     - 1.74%, 2.17%
     - 1.74%, 2.00%
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - ECO cells added and resized
     - n/a
     - n/a
     - 598 and 103 (2.42%)
     - 81 and 8 (0.27%)

Own power is the run's power less that of the six engines by their views.
The engines' runs repeated release 1.0's figures, since their layouts are
the same, except that shift mode now times ``scan_en`` (63,086 timed
endpoints instead of 50,958, and one exception fewer).

The ECO round touched more of the top than in release 1.0 (701 cells
against 89), within the 4% cap; which paths took the added cells was not
read.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 1.10 GHz
     - 1.14 GHz
   * - engine utilization
     - 51.89%
     - 51.90%
   * - SLVT share, engine and top
     - 7.17%, 12.39%
     - 7.41%, 11.94%
   * - IR split, worst engine cell
     - 2.10% (VSS)
     - 2.17% (VSS)
   * - flat timing, setup at SS and hold at FF
     - +20.8 ps, +9.1 ps
     - +13.4 ps, +13.0 ps
   * - ``scan_en`` in shift mode, flat, setup and hold (SS; FF)
     - +4,684.9, +101.4 ps; +5,701.7, +26.9 ps
     - +4,684.3, +101.1 ps; +5,702.1 ps setup at FF
   * - scan shift, engine and top chains
     - 4 and 6 chains shifted
     - 4 and 6 chains shifted
   * - four-state reset check, engine unit test
     - pass, 6 of 6
     - (RTL, same)
   * - equivalence of the ECO engine netlist
     - n/a
     - EQUIVALENT
   * - touched instances
     - n/a
     - 232 (0.43%) and 701 (2.42%)

Each check's test on a bad input failed as it should. ``excerpts/flat_timing.txt``
has the flat timing summaries.

Not done in this run
--------------------

- The whole top runs with the shift-mode reset entries, and the release
  runs of all four configurations. A release run of ``fsd_top``
  (``signoff run --release -j 12``) on the same build, with the new
  entries, started at 19:07. By 19:54 it had passed 29 checks, crossings
  among them, with its DRC deck at about half of its 410 windows; it was
  stopped there to land, so it gives no verdict.
- The hand-off (``make handoff``) of release 1.1 was not collected.
- CI was not timed on an idle machine here. The landing of release 1.0's
  last commit recorded 1,105 s for the whole CI.
- Commit 7ce9936, after 6f8054a, guards the shift-mode case analysis so
  that a netlist without scan flops (the synthesized top of CI's early run)
  gets none. On the released top, the effective shift-mode constraints
  written with the constraints of both commits are identical (2,343 lines,
  91 case analyses). The other later commits change records, documents, a
  report target and the crossing entries.
