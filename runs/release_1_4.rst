Release 1.4 run
===============

Release 1.4 is commit 5fd5e32. It rebuilds the top's clock distribution
on release 1.3's RTL, limits and engine (``runs/top_clock_balance.rst``):
the engine clock pins leave the tree builder's taps and are joined after
the tree by drivers and delay cells that the flow derives from the
engine's timing views at SS and FF, ``pclk`` is brought to ``clk`` the
same way, the strips are balanced once more on the routed wires, and hold
is repaired once more after routing. ``make signoff THREADS=8
SIGNOFF_JOBS=8`` ran from a clean clone of 5fd5e32 with an empty build
folder, and ``make handoff`` followed on the same build. The release runs
ran on a rebuild from a clean checkout of commit f11d5fc, whose layout
inputs are those of 5fd5e32 (below). The engine's DEF is byte for byte release 1.3's, and the top's DEF
that of the trial build from which the specification's clock figures come.

Clean run of commit 5fd5e32
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - exit
   * - synthesis, engine layout and abstract
     - 16:49
     - 16:51
     - 0
   * - top layout
     - 16:51
     - 16:54
     - 0
   * - engine ECO round (232 cells touched)
     - 16:51
     - 16:51
     - 0
   * - ``fsd_engine`` sign-off
     - 16:51
     - 17:09
     - 0
   * - ``fsd_engine_eco`` sign-off
     - 16:54
     - 17:10
     - 0
   * - top ECO round (3 cells resized)
     - 17:09
     - 17:09
     - 0
   * - ``fsd_top`` sign-off
     - 17:09
     - 17:57
     - 0
   * - ``fsd_top_eco`` sign-off
     - 17:10
     - 17:58
     - 0
   * - own checks, 1.10 GHz
     - 17:57
     - 17:58
     - 0
   * - own checks, 1.14 GHz
     - 17:58
     - 17:59
     - 0

.. code-block:: text

   SIGNOFF PASS fsd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fsd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The engine's DEF is byte for byte release 1.3's, so its figures stand.
The top's ECO round at 0.877 ns now resizes 3 cells (setup +1.4 ps before
it), so ``frozen`` runs on a layout that differs from its start and
passes, and the ``tool:`` row that release 1.3 kept for it is gone. The
top's figures, from ``report.json`` of each run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fsd_top``
     - ``fsd_top_eco``
   * - setup, hold at SS, hold at FF
     - +44.1, +49.1, +15.0 ps
     - +23.4, +49.1, +15.0 ps
   * - ``clk`` and ``pclk`` at the port registers, SS
     - 546.2, 549.1 ps
     - the same
   * - ``clk`` and ``pclk`` at the port registers, FF
     - 349.1, 317.8 ps
     - the same
   * - skew between registers
     - 52.8 ps
     - 52.8 ps
   * - IR drop, VDD and VSS
     - 1.70%, 1.87%
     - 1.74%, 1.92%
   * - power, clock power
     - 217.2, 2.53 mW
     - 222.5, 2.62 mW
   * - placed own cells, cell area
     - 26,988, 5,089 um2
     - the same, 3 cells resized

The own checks passed in both revisions: the floorplan and scan targets
on the routed layouts, SLVT 7.17% and 5.58% (7.41% in the engine's ECO
revision), the IR split, flat timing (``excerpts/flat_timing.txt``: setup
+20.8 ps at SS and hold +13.0 ps at FF, +13.4 ps and +13.0 ps in the ECO
revision), the four-state reset check, the scan flush of both levels, the
engine unit test, and the ECO's touched counts (232 cells in the engine,
3 in the top) with the ECO engine netlist proved EQUIVALENT. Each check's
own failing case failed as it must. The sign-off excerpts are in
``excerpts/``.

Two earlier clean runs of release 1.4 candidates were stopped or failed.
Commit d9fd962 signed off the engine and the top at 1.10 GHz, but flat
timing missed hold by 16.7 ps at FF on the paths from ``scan_in`` into
engine 0, and the top's ECO revision missed setup by 7.5 ps from engine
5's ``llr_valid`` into the merge. Commit c0b31df fixed both (flat hold
+13.0 ps, ECO setup +23.4 ps) and passed every own check, but the delay
cells that padded the engines' scan inputs drove the 158 um of M7 to the
north row themselves, and both top runs failed the electrical check on
them (slew 0.578 ns against 0.314 ns, 24 pins). Commit 5fd5e32 puts a
BUFx4f before each engine scan input (``top_clock_balance.rst``).

Hand-off
--------

``make handoff`` built nothing and collected 114 files: 29 for the engine
and 25 for the top at 1.10 GHz, 32 and 28 at 1.14 GHz, with the ECO
scripts and their touched counts (232 cells, 0.43%, in the engine and 3,
0.01%, in the top).

Rebuild of commit f11d5fc and release runs
------------------------------------------

The build folder of the run above did not survive a change of machine.
``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran again from a clean clone of
commit f11d5fc into an empty build folder on a machine of the same kind
(15 cores, 47 GB). Its layout inputs are those of 5fd5e32, since the
commits between them change only documents and merge two copies of flow
code. The own checks and ECO checks ran from commit 4e41906, pulled into
the clone before they started, with the top's shift through all 30 chains
(``top_scan_shift.rst``) and the shift-mode slacks between ``clk`` and
``pclk`` in flat timing added; they change no layout input.

The four whole runs passed with the same counts as above, and every
figure and every excerpt line of the four runs came out as those of
5fd5e32 (``excerpts/``). The base top's first run was killed by the
kernel (its process held 10.9 GB) six minutes after both tops' runs had
started side by side; it ran again alone, and ``make signoff`` has since run the ECO top's run
after the base top's. The own checks that followed the killed run failed
on its missing reports (IR split and flat timing) and ran again after the
second run. The own checks passed in both revisions, with the
flat timing of 5fd5e32 to the tenth of a picosecond.

The flat timing script's three report loops then became one procedure
(commit 5c4dee8). ``make own-checks`` and ``make eco-checks`` ran again
whole from commit 56a5aeb on the same build folder. Both passed, and the
flat timing of both revisions wrote every line of
``excerpts/flat_timing.txt`` again.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - result
   * - layouts, abstracts and both ECO rounds
     - 00:57
     - 01:23
     - exit 0 (the top's ECO round waited for a free lane)
   * - ``fsd_engine``, ``fsd_engine_eco`` whole runs, side by side
     - 01:00
     - 01:25
     - SIGNOFF PASS, 28 and 29 passed
   * - ``fsd_top`` whole run, beside ``fsd_top_eco``'s
     - 01:23
     - 01:29
     - killed by the kernel (out of memory), exit 137
   * - ``fsd_top_eco`` whole run
     - 01:25
     - 02:23
     - SIGNOFF PASS, 30 passed
   * - ECO checks
     - 02:23
     - 02:25
     - pass, the ECO engine netlist proved EQUIVALENT
   * - ``fsd_top`` whole run, alone
     - 02:28
     - 03:32
     - SIGNOFF PASS, 29 passed
   * - own checks
     - 03:32
     - 03:35
     - pass
   * - ``fsd_engine`` release run, 4 jobs
     - 02:17
     - 02:50
     - SIGNOFF PASS, 29 passed, the record check passed
   * - ``fsd_engine_eco`` release run, 4 jobs
     - 02:50
     - 03:29
     - SIGNOFF PASS, 30 passed, the record check passed
   * - ``fsd_top`` release run, 8 jobs
     - 03:33
     - 04:42
     - SIGNOFF PASS, 30 passed, the record check passed
   * - ``fsd_top_eco`` release run, 8 jobs
     - 04:10
     - 05:23
     - SIGNOFF PASS, 31 passed, ``frozen`` and the record check included

The top's ECO release run started while the base top's was in its DRC
step, which holds about 11 GB, so that the two never peaked together
(36 GB at most). The release runs draw the same mutants as release 1.3's:
28 of 30 caught at each level, with the same survivors, answered by the
engine unit test (``release_1_3.rst``), and at the engine 19 of 20 control
mutants, where ``read_bank_closed`` stuck at 1 survives as before. The
top's release run read 1.87% of VSS drop where release 1.3's read 2.22%,
and setup +44.1 ps against +57.3 ps, as its whole run does.

The ECO top's release run passed ``frozen`` as its whole run does, where
release 1.3's had failed it alone, since that round changed no cell.
``make handoff`` then built nothing and collected the 114 files listed
above in 9 s.

CI
--

``.ci/run`` ran from a clean clone of commit 890548d (c0b31df and a
comment; the flow files that CI runs are those of 5fd5e32)
with no HOME set, at a lower priority beside the engine's sign-off runs of
the clean run above, and its 17 steps passed in 694 s (700 s with the
package installs), against 540 s for release 1.3 on an idle machine. The
top's function lane set the time, and no step was added.

On the rebuild's machine, ``.ci/run`` ran from a clean clone of commit
d0122ef (the check and document commits above) with no HOME set: 17 steps
passed in 774 s, beside the top's ECO release run with 8 jobs. A first
run from commit 4e41906 took 1,211 s, beside the base top's whole run and
an engine release run, over the 20 minutes that CI is allowed, since the
top's function lane waited for cores. The later commits change documents
and run records only.

Not checked
-----------

- The aims that this third attempt still misses stand in
  ``signoff/pending``: ``clk`` latency 546.2 ps against 450, ``pclk``
  31.3 ps before ``clk`` at FF against 30, 2,732 hold cells against
  2,000, 26,988 own cells against 24,100 and 2 markers against none.
- The balance reads the engine's insertion delay at the sharpest input
  slew, and the north-row engine pins see up to 127 ps of slew in
  sign-off's extraction. The padding of the engines' scan inputs rests on
  the view's spread, checked afterwards by flat timing, not measured flat
  in the flow.
