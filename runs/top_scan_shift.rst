Top scan shift through every chain
==================================

The top's scan shift simulation used to read the top's routed netlist with
every ``fsd_engine`` replaced by an empty module, and traced only the chains
of the top's own stitch record (24 to 29). Chains 0 to 23 run from
``scan_in[4e+k]`` through the top's input buffers, repair cells, the
BUFx4f and HB4xp67 padding before each engine scan input, then engine
``e``'s chain ``k``, and back out through the top to ``scan_out[4e+k]``.
No check shifted data along them at the top. The engine's own shift ran on
the engine netlist alone, and equivalence holds ``scan_en`` at 0. A
swapped, cut or inverted engine chain connection in the top would have
shown only in the chip's ATPG rule checks.

The chain trace now reads the engine's routed netlist beside the top's
(``--block``), follows each top chain into the engine pin it reaches,
traces the engine's chain from that pin, and goes on from the engine's
matching scan output. Every bit of ``scan_in`` is a chain, each engine
chain must serve the top chain that the port order gives it (``4e+k``,
engines taken in name order), and the flop count takes in every engine
copy. The simulation loads the six engine netlists and the SRAM models in
place of the empty modules and shifts all 30 chains at once. The base top
is shifted with the base engine and the ECO top with the ECO engine, as
``make own-checks`` and ``make eco-checks`` run them.

Results
-------

Both revisions were shifted by ``make own-checks`` and ``make eco-checks``
of commit 4e41906, on the release 1.4 rebuild (``release_1_4.rst``),
whose layouts are those of commit 5fd5e32. Each chain shifted 257 bits or
more past its length with none wrong (``excerpts/scan_top.txt``).

.. list-table::
   :header-rows: 1

   * - chains
     - path
     - flops each
     - inverted
     - base
     - ECO
   * - 0 to 23
     - top, engine ``e`` chain ``k``, top
     - 2,999
     - yes
     - pass
     - pass
   * - 24
     - register block (``pclk``)
     - 91
     - yes
     - pass
     - pass
   * - 25 and 27
     - top strip
     - 1,703
     - yes
     - pass
     - pass
   * - 26, 28 and 29
     - top strip
     - 1,704
     - no
     - pass
     - pass

The trace counted 80,585 scan flops in each revision (8,609 in the top
and 11,996 in each of the six engines), all on the 30 chains. Each shift
took about 5 s in the simulator.

Bad inputs
----------

``make scan-top-test`` writes two copies of the top's netlist with one
engine connection changed and shifts them. Both fail as they must.

.. list-table::
   :header-rows: 1

   * - change at the top
     - trace
     - shift
   * - engine 2's scan input 1 tied low
     - chain 9 reaches no scan input
     - ``SCAN FAIL: 1 of 30 chains`` (chain 9, 126 of 257 bits wrong)
   * - engine 2's scan inputs 1 and 2 swapped
     - chains 9 and 10 end at the other's ``scan_out``
     - ``SCAN FAIL: 2 of 30 chains`` (124 of 257 bits wrong each)

Not checked
-----------

- The shift runs without timing (``-nospecify``), so it shows the chains'
  connections and inversion, not their hold at the tester's edges, which
  sign-off and flat timing judge in shift mode.
- No capture cycle is simulated, and no ATPG was run.
- A chain swapped consistently at both ends of one engine would still be
  a working chain. The port-order rule above catches it, and the
  hand-off's chain table gives that order.
