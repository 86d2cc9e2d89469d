Release 1.1 run
===============

Release 1.1 is commit 59ce8e0. ``make signoff THREADS=8 SIGNOFF_JOBS=8``
ran from a clean clone of it with an empty build folder, from 21:35 to
22:57. It synthesized both levels, laid them out to GDS, ran the ECO rounds
at 0.877 ns, the four whole sign-off runs and the own checks of both
revisions, two steps at a time, and ended with exit 0: SIGNOFF PASS on all
four configurations and every own check passing. The release runs followed
on the same build. An earlier clean run, of commit 6f8054a, failed the
crossing check at the top; its record follows under `First clean run,
commit 6f8054a`_.

Clean run of commit 59ce8e0
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - exit
   * - synthesis, engine layout and abstract
     - 21:35
     - 21:37
     - 0
   * - top layout
     - 21:37
     - 21:39
     - 0
   * - engine ECO round
     - 21:37
     - 21:38
     - 0
   * - ``fsd_engine`` sign-off
     - 21:38
     - 21:54
     - 0
   * - ``fsd_engine_eco`` sign-off
     - 21:39
     - 21:56
     - 0
   * - top ECO round
     - 21:54
     - 21:55
     - 0
   * - ``fsd_top`` sign-off
     - 21:55
     - 22:54
     - 0
   * - ``fsd_top_eco`` sign-off
     - 21:56
     - 22:56
     - 0
   * - own checks, 1.10 GHz
     - 22:54
     - 22:56
     - 0
   * - own checks, 1.14 GHz
     - 22:56
     - 22:57
     - 0

.. code-block:: text

   SIGNOFF PASS fsd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fsd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The runs wrote their figures to ``runs/signoff.csv``, and the file came out
byte for byte as committed from the run of 6f8054a: the commits between
them change the constraints only on netlists without scan flops, the
crossing entries, a report target and records, so the layouts and every
figure below are those of both runs. The own checks printed the same
utilization, SLVT shares, IR split and flat timing
(``excerpts/flat_timing.txt``), and the ECO rounds touched the same 232
and 701 instances, with the changed engine netlist proved EQUIVALENT.
``excerpts/`` holds the four runs' check lists and main figures
(``fsd_engine_signoff.txt``, ``fsd_engine_eco_signoff.txt``,
``fsd_top_signoff.txt``, ``fsd_top_eco_signoff.txt``).

The function runs of both levels leave two surviving mutants each, within
the bar (28 of 30 caught, 20 of 20 in control logic):

.. code-block:: text

   fsd_engine: rtl/fsd_descent_stage.sv:52: g_descent[2].u_stage.in_valid stuck at 1 in
               'in_valid && in_first', in the logic of g_descent[2].u_stage.u_cancel_gate.enable
   fsd_engine: rtl/fsd_descent_stage.sv:119: bit 0 of a constant inverted in '8 - (1 << code)',
               in the logic of g_descent[3].u_stage.force_one
   fsd_top:    rtl/fsd_engine.sv:217: g_engine[3].u_engine.u_llr_gate.enable stuck at 1
   fsd_top:    rtl/fsd_descent_stage.sv:119: bit 24 of '1 << code' stuck at 1 in '8 - (1 << code)',
               in the logic of g_engine[4].u_engine.g_descent[1].u_stage.force_one

Two of them keep a clock gate's enable high on cycles that the RTL gates
off, and two change the clamp that holds a descent stage's branch count
between 8 - L/2 and 7 + L/2. Whether each changes an
output was not analyzed here; the run's own proof left them undecided. A
better test for each is open, since the testbench is locked in this
release.

Release runs
------------

``signoff run --release`` ran on each configuration on the same build,
with ``--out build/signoff/NAME.release``, each started by ``make
release-NAME`` with the jobs of the table (``SIGNOFF_JOBS``). All four passed, the record check comparing each
run's figures with ``runs/signoff.csv``
(``excerpts/*_release.txt``).

.. list-table::
   :header-rows: 1

   * - configuration
     - jobs
     - start
     - end
     - verdict
   * - ``fsd_top``
     - 8
     - 23:34
     - 00:24
     - SIGNOFF PASS, 30 passed, the record check passed
   * - ``fsd_top_eco``
     - 8
     - 00:26
     - 01:15
     - SIGNOFF PASS, 31 passed, the frozen and record checks passed
       (second attempt)
   * - ``fsd_engine``
     - 4
     - 23:50
     - 00:17
     - SIGNOFF PASS, 29 passed, the record check passed
   * - ``fsd_engine_eco``
     - 4
     - 00:17
     - 00:45
     - SIGNOFF PASS, 30 passed, the frozen and record checks passed

The first attempt, started at 22:57 with both tops side by side and the
engine's run at 8 jobs beside them, gave no verdict: used memory reached
the machine's 47 GB at 23:01, the machine stalled, and the three runs were
stopped at 23:33. Started again at 23:34, two top runs side by side
peaked at 46.6 GB within their first minutes, and the kernel killed
``fsd_top_eco``'s after its coverage check, which was then run again
beside ``fsd_engine_eco``'s alone. ``make release-runs`` now runs the two
tops one after the other in one lane, beside the engines in another. In
that form the target has not been run as a whole: its engine lane runs at
``SIGNOFF_JOBS`` (8 by default), while the engines here ran at 4 beside one
top, which peaked at 35.1 GB.

Hand-off
--------

``make handoff THREADS=8 SIGNOFF_JOBS=8`` in the same checkout, at 01:27,
found every layout, ECO round and sign-off run up to date, built nothing
and collected 114 files (2.8 GB) into ``build/handoff``: for each level and
revision the GDS, DEF and database, both netlists, SPEF at SS, TT and FF,
the SDC of both modes, setup and hold reports at each corner in each mode,
both IR reports and the sign-off report, the engine's LEF and three
Liberty views for each revision, and the ECO scripts with their
touched-instance counts.

CI
--

With the machine otherwise idle after the runs above, ``.ci/run`` ran from
a fresh clone of the project with the three-lane ``scripts/ci.py`` (commit
9e4a4a0) and an empty ``HOME``, from 01:16 to 01:25: 15 steps
passed, 0 failed, 544 s in all. The top's function sign-off run, 540 s with
its mutants, sets the time; the engine's took 174 s and the flow lane's
steps 340 s beside it. The last landing before, with both function runs in
one lane, recorded 1,255 s.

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

First clean run, commit 6f8054a
-------------------------------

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
