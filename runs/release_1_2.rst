Release 1.2 run
===============

Release 1.2 is commit 22aa0ec. It proves two of the four mutants that
release 1.1's function runs left alive equivalent, catches a third at the
engine level with a new check, and times ``scan_en`` into the register
block's 91 ``pclk`` scan flops in shift mode, which release 1.1 held by
case analysis. The RTL and the limits are those of release 1.1. The top's
layout changed, because the scan clocks now run in phase and the ``pclk``
tree was delayed to match. ``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran
from a clean clone of 22aa0ec with an empty build folder, and the release
runs and ``make mutant-proofs`` followed on the same build.

Surviving mutants
-----------------

Release 1.1's function runs caught 28 of the 30 mutants drawn at each
level. The draw depends on the RTL's text alone, so it is the same here.
Each survivor was worked through the RTL and read in the mutated netlist
that the run simulates (``mutants/mutated.v``).

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - answer
   * - ``fsd_engine`` 10: ``in_valid`` stuck at 1 in the enable of
       ``g_descent[2].u_stage.u_cancel_gate``
     - The expander drives ``out_first`` high in every idle cycle
       (``branch`` rests at 0), so the mutant reloads layer 2's column
       register from ``tone_r`` while no candidate passes. The next valid
       first candidate reloads it before any candidate uses it, and the 16
       candidates of a tone are consecutive, so only the register's clock
       activity changes in mission mode.
     - proof, ``descent_cancel_gate`` (see below)
   * - ``fsd_engine`` 18: bit 0 of the constant 8 inverted in
       ``force_one`` of ``g_descent[3]``
     - The mutated netlist holds one comparison for each of the 15 bits,
       and the mutated one is bit 14's: ``14 < 9 - L/2`` instead of ``14 < 8 - L/2``.
       Both are false for every ``L`` from 2 to 16, so nothing changes.
     - proof, ``descent_force_one_bound``: EQUIVALENT
   * - ``fsd_top`` 10: the enable of ``g_engine[3].u_engine.u_llr_gate``
       stuck at 1
     - ``llr_data`` of that engine follows ``tone_llr`` in every cycle, so
       it shows the next tone's LLRs as the units write them lane by lane
       between two ``llr_valid`` cycles. The engine port shows it. At the
       top, the merge writes an engine's word only with its
       ``llr_valid``, or in reset after the engine's own reset has loaded
       the register in both designs, so no port of the top shows it.
     - test at the engine level: the interface document now defines
       ``llr_data`` as held between ``llr_valid`` cycles, and the engine
       testbench checks it; at the top, proof ``top_llr_gate`` (see
       below)
   * - ``fsd_top`` 23: bit 24 of ``1 << code`` stuck at 1 in
       ``force_one`` of ``g_engine[4].u_engine.g_descent[1]``
     - The mutated comparison is bit 10's:
       ``10 < 8 - (L/2 + 2^24)`` instead of ``10 < 8 - L/2``. Both are false
       for every ``L``.
     - proof, ``descent_force_one_shift``: EQUIVALENT

The two ``force_one`` mutants sit in comparisons that are constant in the
RTL, so no case can reach them, and the new slicer cases could not either.
The proofs run the equivalence check of the mutated engine, synthesized,
against the unchanged RTL, with ``scan_en`` and ``test_mode`` held at 0
as the function runs hold them (``make mutant-proofs``,
``tests/cases/survivors/survivors.json``).

The ``llr_data`` check was run by hand against the engine with the gate's
enable tied high, in both of the engine testbench's runs that the
configuration lists, and failed in the first cycle in which the next
word's lanes were written:

.. code-block:: text

   BENCH FAIL: engine_basic at 244.335 ns: llr_data changed without llr_valid:
     000000000000000000000000000000000000000180000000 after 000000000000000000000000000000000000000000000000
   BENCH FAIL: engine_backtoback at 232.505 ns: llr_data changed without llr_valid:
     0000000000000000000000000000000000000007c0000000 after 000000000000000000000000000000000000000000000000

The unchanged engine passes both runs and the four others of the engine
unit test. The equivalence check gives the same mutant, in the engine
alone, NOT-EQUIVALENT (``engine_llr_gate``), as the table expects.

The first proof of the cancel gate's mutant ran with ``scan_en`` free and
ended NOT-EQUIVALENT at ``llr_data[0]`` in frame 150. Its trace has no tone
read at all. ``scan_en`` switches every few cycles and opens every clock
gate, so the column reloaded in idle cycles reaches registers that only
valid data load in mission mode. Scan is no mission mode, and the function
runs hold ``scan_en`` at 0, so the proofs hold it off too.

``make mutant-proofs THREADS=4`` ran from the clean checkout of 22aa0ec
beside the sign-off runs, one entry after the other. A memory guard
stopped its first attempt when the two top sign-off runs reached 44 GB,
and the entries were started again later, at 3 and 2 threads.

.. list-table::
   :header-rows: 1

   * - entry
     - expected
     - verdict
     - time
   * - ``descent_force_one_bound``
     - equivalent
     - EQUIVALENT, certificate accepted
     - under a minute
   * - ``descent_force_one_shift``
     - equivalent
     - EQUIVALENT, certificate accepted
     - under a minute
   * - ``engine_llr_gate``
     - different
     - NOT-EQUIVALENT
     - 38 minutes
   * - ``descent_cancel_gate``
     - equivalent
     - INCONCLUSIVE, no relation between the registers found
     - 39 minutes
   * - ``top_llr_gate``
     - equivalent
     - INCONCLUSIVE, no relation between the registers found
     - 41 minutes, by hand

``make mutant-proofs`` therefore exits 1, and the two undecided entries
stay in the table as listed misses. Both mutants change only registers
that no port reads in mission mode, and the argument above says that no
port shows them, but an undecided proof is no result, so neither is
answered. The cancel gate's entry was also run by hand with ``mode:
reset`` and ``unset_registers: coupled``, which starts the paired
registers equal, and ended INCONCLUSIVE at 2,192 s. The top's entry ran
only by hand, from the flat top synthesized with the mutated engine in
every copy, with the same two keys and scan held off, and ended
INCONCLUSIVE at 2,430 s; an earlier run with scan free ended
INCONCLUSIVE after an hour.

The engine's release run, which counts the top testbench alone, also
leaves the control mutant ``u_ctrl.read_bank_closed`` stuck at 1
(``fsd_engine_ctrl.sv:138``) alive, 19 of 20 control mutants caught, within
its bar, as in release 1.1. It lets a tone start before its bank is closed,
which shows only when vectors wait in the ring ahead of their tile's end.
The engine testbench's early mode does that and catches it in the whole
runs, but the top never sends a vector ahead of its tile end.

Slicer cases
------------

The case ``clamp`` (``tests/cases``) holds six tiles, 192 tones and 384 LLR
words, at QPSK, 16, 64 and 256-QAM on all streams and at ``CFG_MOD`` 0xE4
and 0x1B. Half of each tile's tones lie far outside the constellation:
picked layers at the ends of the 16-bit field, vectors scaled by 4 to 16,
or a random R with diagonal entries of 1 to 32. It runs as the top
testbench's twelfth run, ``+test=modulations +case=clamp``, in 0.29 s of
simulation against 0.68 s for ``modulations``. The model's tests check
the slicer at and beyond both ends of the clamp for every modulation, and
that the case drives every layer past both ends at every modulation. That
test failed as it should on the case made without the far tones:

.. code-block:: text

   E       AssertionError: assert not ['q 1 layer 7 low']
   FAILED tests/test_model.py::test_clamp_case_reaches_both_ends

The existing ``modulations`` case already reaches both ends at every
modulation and layer, through the branches of wrong top-layer levels, in
6 to 16% of its slices. The new case raises that to 46 to 57%, and adds
fields at their ends (680 values against 3) and diagonals down to 1. A
scratch mutant with the upper clamp one level too high fails both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - mutants caught, all modules, engine and top
     - 28 of 30, 28 of 30
     - 28 of 30, 28 of 30; the four survivors are those above
   * - control mutants caught, engine and top
     - 20 of 20, 20 of 20
     - 20 of 20, 20 of 20
   * - lines and branches covered, both levels
     - 100%, 100%
     - 100%, 100%
   * - model tests
     - 45
     - 76, in 5 to 6 s

Scan enable into the ``pclk`` chain
-----------------------------------

The register block's chain shifts on ``pclk``, and ``scan_en`` is an input
timed against ``clk``. In release 1.1 the two clocks were asynchronous in
every mode, so ``scan_en`` reached the ``pclk`` flops across a crossing
whose bound (one core period, at most 0.909 ns by the limits) it cannot
meet after 3 ns of port budget. The specification now has the tester
drive both clocks in phase from one edge in scan test, and shift mode
times every path between them as synchronous.

Two other ways failed sign-off's constraint checks on the 1.1 layout first.
Giving ``scan_en`` a second input delay against ``pclk`` and cutting each
clock's launch into the other clock's flops left crossings without a
bound, which the constrained check fails; bounding them by one shift
period broke the limit on ``set_max_delay``:

.. code-block:: text

   FAIL  sdc          fail limits/shift: set_max_delay: 10 (at most 0.909)
   FAIL  constrained  fail crossings/shift: clk to pclk: no bound on the paths to
                      u_apb_regs.apb_prdata[0]$_DFFE_PP_/SE, ... and 89 more

In phase, the 1.1 layout missed hold in shift mode by up to 504 ps at
SS on 26 paths between the clocks, because ``pclk`` reached the register
block 78 ps after its pin and ``clk`` the core's registers 653 ps after:

.. code-block:: text

   Startpoint: u_apb_regs.status_ack$_DFF_P_
   Endpoint: u_apb_regs.u_status_ack_sync.stage[0]$_DFF_P_
     0.0785 ^ u_apb_regs.status_ack$_DFF_P_/CLK
     0.6527 ^ u_apb_regs.u_status_ack_sync.stage[0]$_DFF_P_/CLK
    -0.5036   slack (VIOLATED)

With hold timed between the clocks in the flow alone, repair could not pad
those paths at FF without breaking the crossing bound at SS (hold at FF
-93.7 ps after routing). Eight delay cells (HB4xp67) at the root of the
``pclk`` tree now bring the register block to the core's insertion
delay, and the flow repairs the rest. That layout passed slack,
constrained, exceptions, sdc, clocks and electrical before the clean run,
and the clean run built it again byte for byte.

The clean run's figures for ``scan_en`` in shift mode:

.. list-table::
   :header-rows: 1

   * - endpoints of ``scan_en``
     - setup at SS
     - hold at SS
     - hold at FF
   * - the 91 ``pclk`` scan flops, flat
     - +5,427.4 ps
     - +553.2 ps
     - +394.6 ps
   * - every scan flop, clock gate and engine pin, flat
     - +4,805.2 ps
     - +109.2 ps
     - +27.1 ps
   * - every endpoint of shift mode, the top's own run
     - +699.9 ps
     - +19.7 ps
     - +4.9 ps

The flat figures come from ``make flat-timing`` on the sign-off runs'
netlists and wires (``excerpts/flat_timing.txt``), the last row from the
top's sign-off run. The path from ``scan_en`` to the register block does
not enter an engine, so the top's own run times it on the same cells and
wires as the flat timing. The ECO revision gives the same figures, since
its top is the same layout. The register block's flops now see ``pclk``
767 ps after its pin at SS and 382 ps at FF, against 659 and 437 ps for
``clk`` at the port registers, and the top holds 2,458 hold cells against
release 1.1's 2,126.

Clean run of commit 22aa0ec
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - exit
   * - synthesis, engine layout and abstract
     - 03:04
     - 03:06
     - 0
   * - top layout
     - 03:06
     - 03:09
     - 0
   * - engine ECO round
     - 03:06
     - 03:06
     - 0
   * - ``fsd_engine`` sign-off
     - 03:06
     - 03:30
     - 0
   * - ``fsd_engine_eco`` sign-off
     - 03:09
     - 03:32
     - 0
   * - top ECO round (touched 0 cells)
     - 03:30
     - 03:31
     - 0
   * - ``fsd_top`` sign-off
     - 03:31
     - 04:36
     - 0
   * - ``fsd_top_eco`` sign-off
     - 03:32
     - 04:37
     - 1
   * - own checks, 1.10 GHz
     - 04:36
     - 04:38
     - 0
   * - own checks, 1.14 GHz
     - 04:37
     - 04:38
     - 0

.. code-block:: text

   SIGNOFF PASS fsd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fsd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL fsd_top_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
   ERROR frozen   error run: frozen.start is the final layout itself

The engine's layouts and figures are those of release 1.1 byte for byte.
The top's layout is the trial layout described above, built again. At
0.877 ns the ECO round found 38.0 ps of setup slack and 9.8 ps of hold slack before any change, more than
its 10 ps setup margin and its 8 ps hold threshold, so the round
changed no cell and wrote a DEF equal to the 1.10 GHz one:

.. code-block:: text

   start cells 29277
   added 0
   removed 0
   resized 0
   moved 0
   touched 0 (0.00%, limit 4.00%)

Sign-off's ``frozen`` check compares the ECO's final layout with that start
and stops when the two files are equal, taking it for a wrong
configuration. The row ``fsd_top_eco:frozen`` in ``signoff/pending``
(commit dca5139) records it as a limit of the command, with the touched
count as the stand-in. Every other check of the run passed, and the
engine's ECO netlist was proved EQUIVALENT again. The own checks printed
the figures of the README (``excerpts/``), among them flat timing, the IR
split (top 1.70% and 2.22%, ECO 1.74% and 2.29%), the SLVT shares, the
scan flush of both levels with the ``pclk`` chain of 91 flops and five
``clk`` chains of 1,703 and 1,704, and the four-state reset check.

Release runs
------------

``make release-lane-top SIGNOFF_JOBS=8`` and ``make release-lane-engine
SIGNOFF_JOBS=4`` ran side by side on the same build, from the checkout
moved on to commit dca5139, which adds the ``tool:`` row alone. The record
check compared each run's figures with the ``runs/signoff.csv`` that the
clean run wrote (``excerpts/*_release.txt``).

.. list-table::
   :header-rows: 1

   * - configuration
     - jobs
     - start
     - end
     - verdict
   * - ``fsd_top``
     - 8
     - 04:41
     - 05:42
     - SIGNOFF PASS, 30 passed, the record check passed
   * - ``fsd_top_eco``
     - 8
     - 05:42
     - 06:28
     - SIGNOFF FAIL, 30 passed, failed ``frozen`` alone (the ``tool:`` row cannot open an item at a release), the record check passed
   * - ``fsd_engine``
     - 4
     - 04:41
     - 05:09
     - SIGNOFF PASS, 29 passed, the record check passed
   * - ``fsd_engine_eco``
     - 4
     - 05:09
     - 05:40
     - SIGNOFF PASS, 30 passed, the record check passed

The engine's release run leaves the control mutant described above alive,
19 of 20 caught, within its bar.

CI
--

With the machine otherwise idle after the runs above, ``.ci/run`` ran from
a clean clone of commit 980ab03 with no HOME set. Its 15 steps passed in
499 s (8 min 24 s with the package installs), against 544 s for release
1.1. The top's function lane, which holds the new run, took 499 s against
540 s and the engine's 152 s against 174 s, so the new run adds less time
than the spread between two runs shows. It simulates in 0.29 s, and the
function runs repeat it once for each mutant that the runs before it
leave alive.

Not checked
-----------

- The top's ECO revision is not signed off, because ``frozen`` cannot run
  on a layout equal to its start (``fsd_top_eco:frozen``).
- Two surviving mutants have no decided proof (above).
- The count of eight delay cells at the ``pclk`` root was set from the
  latencies of the 1.1 layout, not derived by the clock script. ``pclk``
  ends 108 ps after the core's port registers at SS and 55 ps before them
  at FF, and hold repair covers the rest.
- The LLR buses from the engines took 758 hold cells, against about 400 in
  release 1.1 (``make top-clock-report``); why the balance at the engine
  pins moved was not looked into.
- ``make handoff`` was not run for this release.
