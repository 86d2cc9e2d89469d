Release run
===========

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran from a clean clone of commit
56013ee with an empty build folder. It synthesized both levels, laid them
out to GDS, ran the ECO rounds at 0.877 ns, the four whole sign-off runs
and the own checks of both revisions, two steps at a time. It took 3 h 21
min. Every step ended with exit 0.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - synthesis, engine layout and abstract
     - 03:50
     - 03:53
   * - top layout
     - 03:53
     - 03:57
   * - engine ECO round
     - 03:53
     - 03:54
   * - ``fsd_engine`` sign-off
     - 03:54
     - 04:33
   * - ``fsd_engine_eco`` sign-off
     - 03:57
     - 04:40
   * - top ECO round
     - 04:33
     - 04:34
   * - ``fsd_top`` sign-off
     - 04:34
     - 06:57
   * - ``fsd_top_eco`` sign-off
     - 04:40
     - 07:07
   * - own checks, 1.10 GHz
     - 06:57
     - 07:07
   * - own checks, 1.14 GHz
     - 07:07
     - 07:11

The top's runs took over two hours because they ran side by side with each
other and, from 05:54, with the engines' release runs. Their deck ran on
410 windows each.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fsd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fsd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure that the runs recorded equals the row that the runs of commit
2d2e8d0 had left in ``runs/signoff.csv``, so the file did not change and the
README's table stands as it was. The layouts repeat exactly at eight
threads. The ECO rounds touched the same cells (232 in the engine, 81
added and 8 resized in the top).

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - top
     - engine, 0.877 ns
     - top, 0.877 ns
   * - setup WNS, SS
     - +21.0 ps
     - +48.3 ps
     - +14.2 ps
     - +31.2 ps
   * - hold WNS, FF
     - +9.2 ps
     - +11.4 ps
     - +9.0 ps
     - +15.4 ps
   * - static IR drop
     - 0.35%
     - 1.70% VDD, 1.94% VSS
     - 0.36%
     - 1.74% VDD, 2.00% VSS
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - bench throughput
     - 413 Mtones/s
     - 413 Mtones/s
     - 428 Mtones/s
     - 428 Mtones/s
   * - power on the workload
     - 34.41 mW
     - 218.15 mW
     - 35.24 mW
     - 223.54 mW

The excerpts are ``excerpts/fsd_engine_signoff.txt``,
``excerpts/fsd_top_signoff.txt``, ``excerpts/fsd_engine_eco_signoff.txt``
and ``excerpts/fsd_top_eco_signoff.txt``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 1.10 GHz
     - 1.14 GHz
   * - engine utilization (52% within 0.5 points)
     - 51.89%
     - 51.90%
   * - SLVT share, engine and top
     - 7.17%, 4.61%
     - 7.41%, 4.60%
   * - IR split, worst engine cell of both levels
     - 2.04% (VDD)
     - 2.10% (VDD)
   * - flat timing, setup at SS and hold at FF
     - +20.8 ps, +11.4 ps
     - +13.4 ps, +13.0 ps
   * - scan shift, engine and top chains
     - 4 and 6 chains shifted
     - 4 and 6 chains shifted
   * - four-state reset check
     - pass
     - (RTL, same)
   * - engine unit test
     - 6 of 6 runs pass
     - (RTL, same)
   * - equivalence of the ECO engine netlist
     - n/a
     - EQUIVALENT
   * - touched instances
     - n/a
     - 232 (0.43%) and 89 (0.27%)

Each check's test on a bad input failed as it should: an all-SLVT engine,
a turned macro, an outline 4% taller, a pin under a strap, ten times the
engine's drop, a setup uncertainty of 400 ps in flat timing, an
``rxv_credit`` register without reset, a cut scan chain, and ECO rounds that
touch too many cells or move a strap.

Flat timing finds the worst setup path inside an engine
(``u_list_llr.shift_errors`` to ``u_list_llr.square``, +20.8 ps, where the
engine's own run reads +21.0 ps) and the worst hold at FF in the top
(+11.4 ps). The R load input path that set the top's slack before the
rebuild now has +48.3 ps in sign-off. ``excerpts/flat_timing.txt`` has
both paths.

Release runs
------------

``signoff run --release`` ran on each configuration after its whole run,
on the same build, with ``--out build/signoff/NAME.release``. They were
started by hand as soon as room was free, with the commands that
``make release-runs`` gives.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``fsd_engine``
     - SIGNOFF PASS, 29 passed, the record check compared with
       ``runs/signoff.csv`` and passed
   * - ``fsd_engine_eco``
     - SIGNOFF PASS, 30 passed, the record check passed
   * - ``fsd_top``
     - SIGNOFF PASS, 30 passed, the record check passed (second attempt)
   * - ``fsd_top_eco``
     - SIGNOFF PASS, 31 passed, the frozen and record checks passed

The first release run of ``fsd_top`` was killed by the kernel for want of
memory (exit 137) after its placement check, at 07:33, while it ran beside
``fsd_top_eco``'s and ``fsd_engine_eco``'s release runs: three sign-off runs
side by side need more than the machine's 48 GB, which is why
``make signoff`` and ``make release-runs`` run two at a time. It was
started again at 07:36 beside ``fsd_top_eco``'s alone.

Hand-off
--------

``make handoff`` in the same checkout found every layout, ECO round and
sign-off run up to date, built nothing and collected 114 files (2.8 GB)
into ``build/handoff`` in 14 s: for each level and revision the GDS, DEF
and database, both netlists, SPEF at SS, TT and FF, the SDC of both modes,
setup and hold reports at each corner in each mode, both IR reports and
the sign-off report, the engine's LEF and three Liberty views for each
revision, and the ECO scripts with their touched-instance counts.

Not done in this run
--------------------

The checkout was of commit 56013ee. The commits after it up to the release
change CI, the ``release-runs`` target, the engine unit test's build
folder, documents and run records; none of them is an input of synthesis,
a layout, an ECO round or a sign-off run. The top still starts detailed
routing with 533 global-route markers (``signoff/pending``,
``top-overflow``). CI's flow lane passed from a clean clone of the
release's documents commit in 606 s, beside a release run; CI as a whole
was not timed on an idle machine.
