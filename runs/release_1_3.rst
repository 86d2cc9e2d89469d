Release 1.3 run
===============

Release 1.3 is commit 1f75fff. It answers the two surviving mutants that
release 1.2 left without a decided proof, by a check of the clock gating
itself, and completes the release's hand-off. The RTL, the limits and the
layouts are those of release 1.2: the clean build below wrote engine and
top DEFs byte for byte equal to release 1.2's. ``make signoff THREADS=8
SIGNOFF_JOBS=8`` ran from a clean clone of 1f75fff with an empty build
folder, and the release runs and ``make handoff`` followed on the same
build.

Clock-gate checks
-----------------

Both survivors defeat a clock gate: the registers behind it load in cycles
that the RTL gates off. The specification now has a table of all 168
gates (132 in each engine, 36 in the top), with the register group behind
each, the condition under which it loads, and whether the gate only saves
power. Both testbenches check it: across every clock edge that ends a cycle
in which the bench's own view of a group's load condition is false, every
register of the group must keep its value. The bench forms the condition
from the ports, the pipeline's valid, first and count signals and its own
state, never from a gate's enable (``tb/README.rst``).

The engine's checks run in the engine unit test and the top's in
``scripts/top_tests.py``, which defines ``GATE_CHECKS``. The sign-off runs
both benches on netlists as well, where these names do not exist, so its
builds leave the probes out (``PORTS_ONLY`` for the engine bench, no
``GATE_CHECKS`` for the top bench). The sign-off's function runs therefore
still count 28 of 30 mutants caught at each level, and the two survivors
are caught by the engine unit test instead.

Each gate's enable was held at 1 in turn, in copies of the RTL, and the
engine unit test or the top test run on the copy. The table's purpose
column rests on this: the gates marked power only pass, and every other
gate fails.

.. list-table::
   :header-rows: 1

   * - gate, enable held at 1
     - runs failing
     - first failure
   * - ``u_tile_buffer.u_hold_gate``
     - 4 of 6 (the two ``b2b`` runs hold ``rxv_data`` constant)
     - ``clock gate u_tile_buffer.u_hold_gate: vector_hold changed without a received vector in the port register``
   * - ``u_tile_buffer.g_bank[b].u_config_gate``
     - 6 of 6
     - ``clock gate u_tile_buffer.g_bank[0].u_config_gate: config_held changed without a tile end for bank 0``
   * - ``u_tile_buffer.u_vector_gate``
     - 6 of 6
     - ``clock gate u_tile_buffer.u_vector_gate: config_q changed without a tone read``
   * - ``g_descent[l].u_stage.u_slice_gate``
     - 6 of 6
     - ``clock gate g_descent[3].u_stage.u_slice_gate: magnitude changed without a first candidate in the next cycle``
   * - ``g_descent[l].u_stage.u_cancel_gate``
     - 6 of 6
     - ``clock gate g_descent[3].u_stage.u_cancel_gate: column changed without a first candidate``
   * - ``u_list_llr`` gates (capture, list, rescore R, best, 64 minima,
       finish, best copy, counter, 32 LLR lanes)
     - 6 of 6 each
     - for example ``clock gate u_list_llr.g_lane[0].g_value[0].u_minimum_gate: value_minimum changed without a first, new or lower candidate of its value``
   * - ``u_llr_gate``
     - 6 of 6
     - ``clock gate u_llr_gate: llr_data changed without llr_valid``
   * - top stream skid entries, LLR FIFO entries, output and skid registers
     - 12 of 12 top runs each
     - for example ``clock gate u_merge.g_fifo[0].g_entry[1].u_gate: storage changed without llr_valid of engine 0 writing entry 1``
   * - pad flags, R read register, the six SRAMs, the expander's tone
       registers (power only)
     - none
     - the group keeps its value when it loads in every cycle

The checks that no held enable can trip were shown to work on copies that
also break the group's own qualification: an SRAM model that reads without
its chip enable fails ``rd_out changed without an access``, and a pad flag
written without its ``vector_pending`` fails ``pad_flags changed without a
waiting vector``. While the checks were written, the table's condition for
the configuration gate was found to miss an empty tile, whose tile end
loads the bank's configuration without closing the bank, and the
specification was corrected.

Survivors
---------

``make survivor-tests`` writes each survivor that the survivors table
gives to a test from the table's own text, runs the engine unit test on it,
and fails unless the test fails with the failure that the table names. On
the release build it printed:

.. code-block:: text

   descent_cancel_gate: caught, 6 of 6 runs fail
         BENCH FAIL: engine_basic at 179.725 ns: clock gate g_descent[2].u_stage.u_cancel_gate: column changed without a first candidate
   engine_llr_gate: caught, 6 of 6 runs fail
         BENCH FAIL: engine_basic at 216.125 ns: clock gate u_llr_gate: llr_data changed without llr_valid: 0000...0180000000 after 0000...0000000000
   top_llr_gate: caught, 6 of 6 runs fail
         BENCH FAIL: engine_basic at 216.125 ns: clock gate u_llr_gate: llr_data changed without llr_valid: 0000...0180000000 after 0000...0000000000

The unchanged RTL passes the same test (6 of 6 runs, ``make engine-test``)
and the top test (12 of 12). The target was seen to fail on a table entry
whose line is left unchanged (``survivor-tests: unchanged_llr_gate passed
the engine unit test``).

.. list-table::
   :header-rows: 1

   * - entry
     - answer
   * - ``descent_cancel_gate`` (engine mutant 10)
     - engine unit test, clock-gate check of
       ``g_descent[2].u_stage.u_cancel_gate``
   * - ``top_llr_gate`` (top mutant 10)
     - engine unit test, ``llr_data`` hold check (the same RTL line as
       ``engine_llr_gate``)
   * - ``engine_llr_gate``
     - NOT-EQUIVALENT at the engine, as expected, and the same hold check
   * - ``descent_force_one_bound`` (engine mutant 18)
     - EQUIVALENT
   * - ``descent_force_one_shift`` (top mutant 23)
     - EQUIVALENT

``make mutant-proofs THREADS=4`` now takes only the entries with a verdict.
It ran at commit 9ace1ba, whose RTL and proof inputs are those of the
release, and exited 0 after 39 minutes: both force_one entries EQUIVALENT
within a minute each, ``engine_llr_gate`` NOT-EQUIVALENT after 37
minutes. The INCONCLUSIVE proofs of the two other entries stay in
``release_1_2.rst`` as what was tried.

Clean run of commit 1f75fff
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - exit
   * - synthesis, engine layout and abstract
     - 08:26
     - 08:27
     - 0
   * - top layout
     - 08:27
     - 08:29
     - 0
   * - engine ECO round (232 cells touched)
     - 08:27
     - 08:28
     - 0
   * - ``fsd_engine`` sign-off
     - 08:28
     - 08:42
     - 0
   * - ``fsd_engine_eco`` sign-off
     - 08:29
     - 08:44
     - 0
   * - top ECO round (0 cells touched)
     - 08:42
     - 08:42
     - 0
   * - ``fsd_top`` sign-off
     - 08:42
     - 09:28
     - 0
   * - ``fsd_top_eco`` sign-off
     - 08:44
     - 09:30
     - 0
   * - own checks, 1.10 GHz
     - 09:28
     - 09:30
     - 0
   * - own checks, 1.14 GHz
     - 09:30
     - 09:31
     - 0

.. code-block:: text

   SIGNOFF PASS fsd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN fsd_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   OPEN  frozen
           error run: frozen.start is the final layout itself

The engine and top DEFs are byte for byte those of release 1.2's clean
run, and ``runs/signoff.csv`` came out unchanged, so every layout figure of
the README stands as in release 1.2. The top's ECO round again touched no
cell, because the top meets 0.877 ns as built. ``frozen`` was tried again,
alone, on release 1.2's build before this run and stopped the same way.
Because ``signoff/pending`` now carries its ``tool:`` row, the run reports
the item as open instead of failed, and the verdict is SIGNOFF OPEN: not
signed off, with every other check passing. Its excerpts are in
``excerpts/``.

The own checks passed: utilization 51.89% in the engine, SLVT 7.17% and
11.64% (7.41% and 11.64% in the ECO revision), the IR split, flat timing
(``excerpts/flat_timing.txt``, the same figures as release 1.2), the
four-state reset check, the scan flush of both levels, the engine unit test
with its new checks, and the ECO's touched-cell counts with the ECO
netlist proved EQUIVALENT. Each check's own failing case failed as it must.
On the same build ``make survivor-tests``, ``make engine-test`` (6 of 6)
and ``make top-test`` (12 of 12) passed, and ``make top-clock-report`` gave
the clock figures that the specification now quotes.

Release runs and hand-off
-------------------------

``make release-lane-top SIGNOFF_JOBS=8`` and ``make release-lane-engine
SIGNOFF_JOBS=4`` ran side by side on the same build and checkout, and then
``make handoff``.

.. list-table::
   :header-rows: 1

   * - configuration
     - jobs
     - start
     - end
     - verdict
   * - ``fsd_top``
     - 8
     - 09:31
     - 10:15
     - SIGNOFF PASS, 30 passed, the record check passed
   * - ``fsd_top_eco``
     - 8
     - 10:15
     - 11:03
     - SIGNOFF FAIL, 30 passed, failed ``frozen`` alone, since a release
       run leaves no item open; the record check passed
   * - ``fsd_engine``
     - 4
     - 09:31
     - 09:55
     - SIGNOFF PASS, 29 passed, the record check passed
   * - ``fsd_engine_eco``
     - 4
     - 09:55
     - 10:20
     - SIGNOFF PASS, 30 passed, the record check passed

The release runs draw the same mutants as before: 28 of 30 caught at each
level, with the survivors answered above, and 19 of 20 control mutants at
the engine, where ``read_bank_closed`` stuck at 1 survives as in releases
1.1 and 1.2, and 20 of 20 at the top.

``make handoff`` built nothing, since every layout, ECO round and sign-off
run was in place, and collected 114 files in 7 s: 29 for the engine and 25
for the top at 1.10 GHz, 32 for the engine and 28 for the top at 1.14 GHz.
They are the database, DEF, GDS, netlists with and without power pins,
SPEF at three corners, SDC of both modes, setup and hold reports for both
modes at three corners, both IR reports and ``signoff.json`` of each level
and revision, the engine's LEF and three Liberty views in each revision,
and the ECO scripts with their touched counts (232 cells, 0.43%, in the
engine and 0 in the top).

CI
--

CI gained two steps in its flow lane: ``make survivor-tests`` and
``scripts/top_tests.py``. With the machine otherwise idle after the runs
above, ``.ci/run`` ran from a clean clone of commit 96a4206 with no HOME
set, and its 17 steps passed in 540 s (9 min 6 s with the package
installs), against 499 s for release 1.2. The two new steps took 31 s and
52 s, and the engine unit test with its new checks 21 s. They run in the
flow lane, which ends well before the top's function lane (540 s here,
499 s in release 1.2), so the spread between runs of that lane, not the
new steps, sets the difference.

Not checked
-----------

- The top's ECO revision is not signed off, because ``frozen`` cannot run
  on a layout equal to its start (``fsd_top_eco:frozen``).
- The sign-off's function runs cannot carry the clock-gate probes, so their
  counts stay at 28 of 30, and the two survivors are caught only by the
  engine unit test, outside the sign-off.
- No value check can see the enable of a power-only gate held open. The
  check of the 32 LLR lane gates allows every rescore cycle for every lane,
  and the top's checks count the reset span from the pin.
- The count of delay cells at the ``pclk`` root and before the engine clock
  pins, and the 758 hold cells on the LLR buses, stand as in release 1.2.
