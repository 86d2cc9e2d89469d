Pindus-FSD specification
========================

Pindus-FSD is the soft-output list fixed-complexity sphere detector of a 4x4
LTE/NR handset modem. It takes per-tone R factors of the MMSE-regularized,
sorted QR decomposition and received vectors already rotated by Q^H, detects
each tone in the real-valued 8-layer form, and emits 6-bit max-log LLRs for
QPSK to 256-QAM in a fixed stream order. It is built in ASAP7 for a core clock
of 1.10 GHz, with a timing ECO revision at 1.14 GHz.

The design has two levels. ``fsd_top`` holds the stream interfaces, the deal
of tones to the engines, the in-order LLR merge and the APB register block.
``fsd_engine`` is hardened once and placed ``NUM_ENGINES`` times. Each engine
detects one tone every 16 cycles.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - hardened
     - cells (estimate)
     - SRAMs
   * - top
     - ``fsd_top``
     - flat, with the engines as blocks
     - 17,000 of its own
     - none
   * - engine partition
     - ``fsd_engine``
     - once, placed ``NUM_ENGINES`` times
     - 28,000
     - 6
   * - whole design, 8 engines
     -
     -
     - about 241,000
     - 48

``NUM_ENGINES`` is a parameter of ``fsd_top``. ``fsd_engine`` has no
parameter that the top overrides, so one master serves every copy. The cell
counts, flop counts, areas and outlines in this document are estimates, and
the first synthesis and placement replace them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - period in ``func``
     - period in ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - core, both levels
     - 0.909 ns (1.10 GHz), ECO 0.877 ns (1.14 GHz)
     - 10 ns
     - 27.3 ps in both revisions
     - 8 ps
   * - ``pclk``
     - APB, top only, asynchronous to ``clk`` in ``func``
     - 5.0 ns
     - 10 ns
     - 150 ps
     - 8 ps

Both levels have the modes ``func`` and ``shift``. The setup uncertainty is
3% of the period. The ECO revision keeps the 27.3 ps of the base, which is
tighter than 3% of 0.877 ns (26.3 ps). In ``shift`` both clocks run at
100 MHz with 300 ps of setup uncertainty, in phase (see Scan). Setup is timed at SS (0.63 V,
100 C) and hold at SS and FF, with 5% on-chip variation.

Data formats
------------

All values are two's complement integers unless stated otherwise. R and the
received vector share one unit (the LSB of a received value), and the QR
unit folds each stream's constellation normalization into the columns of R,
so that the transmitted points of every stream are odd integers in every
real dimension.

Layers and streams
~~~~~~~~~~~~~~~~~~

The complex 4x4 system is written in real form with eight layers, numbered 1
to 8. Layer 8 is detected first. Complex column ``c`` (0 to 3) of the sorted
R gives layer ``2c+1`` (real part) and layer ``2c+2`` (imaginary part), so the
two real layers of a stream are always adjacent. Column ``c`` carries stream
``perm[c]``, which the QR unit sends in the R word.

R word
~~~~~~

One tone's R is 512 bits, sent as two 256-bit beats (beat 0 carries bits 255
to 0, beat 1 bits 511 to 256).

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``14e+13 : 14e``, e = 0 to 35
     - entry ``R(i,j)``, 14-bit signed, ``1 <= i <= j <= 8``, in row order:
       row 1 holds e = 0 to 7 (j = 1 to 8), row 2 holds e = 8 to 14, and so
       on to row 8, which holds e = 35 alone
   * - ``505+2c : 504+2c``, c = 0 to 3
     - ``perm[c]``, the stream number (0 to 3) of complex column ``c``

The entry index of ``R(i,j)`` is ``e = (i-1)(18-i)/2 + (j-i)``. The diagonal
must be positive. ``perm`` must be a permutation of 0 to 3. A tone whose
``perm`` is not a permutation is still detected as defined below and raises
the ``PERM`` error.

Received vector
~~~~~~~~~~~~~~~

128 bits, eight 16-bit signed values. Bits ``16i-1 : 16i-16`` hold ``z_i``,
the rotated received value of layer ``i`` (1 to 8).

LLR word
~~~~~~~~

192 bits, 32 LLRs of 6 bits (two's complement, -31 to +31). LLR ``n`` is in
bits ``6n+5 : 6n``, with ``n = 8s + k`` for stream ``s`` and bit ``k`` of
that stream's modulation symbol. Bit labels follow the modulation mapper of
3GPP TS 38.211, section 5.1 (the same as TS 36.211, section 7.1). A positive
LLR favors bit value 0. Positions ``k >= 2q`` of a stream with ``2q`` bits a
symbol are 0.

The sorted QR orders each tone's columns differently, so the layers of a
tone do not say which stream they carry. The engine places every stream's
LLRs by the ``perm`` field of the tone's R word, which lets the decoder
read the word in the same stream order for every tone.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``mod[s]``, s = 0 to 3
     - 2 each
     - modulation of stream ``s``: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - ``scale``
     - 10
     - LLR scale, unsigned
   * - ``clip``
     - 5
     - LLR magnitude limit, 0 to 31

For a stream with modulation code ``m``, each real dimension carries
``q = m + 1`` bits and ``L = 2^q`` PAM levels, the odd integers from
``-(L-1)`` to ``L-1``. The modulation of layer ``i`` is that of stream
``perm[(i-1) div 2]``.

The modulation is held per stream because an LTE transmission of four layers
carries two codewords, each with its own modulation. A tile can therefore
mix modulations, and every tone selects them for its layers through its own
``perm``.

PAM levels and bit labels
~~~~~~~~~~~~~~~~~~~~~~~~~

A real dimension with ``q`` bits ``c_0`` to ``c_(q-1)`` has the level

``v = (1-2c_0) (2^(q-1) - (1-2c_1) (2^(q-2) - ... - (1-2c_(q-2)) (2 - (1-2c_(q-1)))))``

which for ``q = 1`` is ``v = 1-2c_0``. The real part of a stream's symbol
(odd layer) takes the stream's even bits, ``c_j = b_(2j)``, and the
imaginary part (even layer) takes the odd bits, ``c_j = b_(2j+1)``. For
example, 16-QAM with ``b = 0,0,0,0`` is ``1 + 1j`` and with ``b = 0,0,1,1``
is ``3 + 3j``.

Detection
---------

Every tone is detected exactly as below. The reference model
(``model/fsd_model.py``) is the executable form of this section, and the RTL
is bit-exact to it.

Metric
~~~~~~

For a candidate ``s = (s_1 ... s_8)`` of odd integers, the error of layer
``i`` is ``e_i = z_i - sum(j = i to 8) R(i,j) s_j``, computed exactly (21
bits cover every input). Its metric contribution is

``d_i = (sat16(e_i))^2 >> 8``

where ``sat16`` clamps to -32767 to +32767, so ``d_i`` has 22 bits. The path
metric is ``min(sum d_i, 2^24 - 1)``, unsigned 24 bits. Because every ``d_i``
is non-negative, saturating the running sum at each layer gives the same
value.

Branches
~~~~~~~~

Each tone has 16 branches, numbered 0 to 15 in the order in which they enter
the descent. Branch ``n`` takes the top layer's level
``s_8 = 2 (n mod L_8) - (L_8 - 1)``, so every level of layer 8 is taken at
least once, and a level is repeated when ``L_8 < 16``.

Descent
~~~~~~~

For layers ``i = 7`` down to 1, the branch slices
``b_i = z_i - sum(j = i+1 to 8) R(i,j) s_j`` to
``s_i = 2k + 1``, where ``k`` is the number of ``m`` in ``-7 to 7`` with
``b_i >= 2m R(i,i)``, less 8, then clamped to ``-L_i/2 to L_i/2 - 1``.
A value equal to a threshold goes to the upper level.

Candidate list and best candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16 finished branches are the candidates. The best candidate is the one
with the least path metric, the lowest branch number on a tie. For every
valid bit (stream ``s``, bit ``k < 2q_s``) and value ``v``, ``M[s,k,v]`` is
the least metric over candidates whose bit has value ``v``, or missing if no
candidate has it.

Counter-hypotheses
~~~~~~~~~~~~~~~~~~

A valid bit whose value in the best candidate is ``v`` has a missing
counter-hypothesis when ``M[s,k,1-v]`` is missing. Of these bits, the first
eight in ascending LLR index ``n = 8s + k`` are rescored: bit ``k`` of stream
``s`` is flipped in the best candidate, which changes the level of one layer
(the column holding stream ``s``, real or imaginary part by the parity of
``k``), and ``M[s,k,1-v]`` becomes the path metric of that changed candidate.
A rescore fills only its own bit. A bit that stays missing is clipped.

LLR
~~~

For a valid bit with both values, ``D = M[s,k,1] - M[s,k,0]`` (25 bits signed)
and

``t = (D * scale + 2^15) >>> 16``  (arithmetic shift, 35-bit product)

``LLR = max(-clip, min(clip, t))``

A clipped bit takes ``+clip`` when the best candidate's bit is 0 and
``-clip`` when it is 1. Invalid positions are 0. The stream ``s`` whose
LLRs fill positions ``8s`` to ``8s+7`` is taken from column ``c``, the lowest
column with ``perm[c] = s``. A stream that no column carries has no valid
bits, so it gets 0 LLRs and takes no rescore.
Every LLR of a tone whose received vector was padded (see Framing) is 0.

Tiles, symbols and framing
--------------------------

A tile is a run of tones whose R is held in the engines at once, at most
``64 x NUM_ENGINES`` tones. Each tile's R serves two OFDM symbols, so the
tile's received vectors come as two symbols of the tile's length each.

R stream
~~~~~~~~

Two beats make a tone. ``s_rld_tlast`` with beat 1 of a tone ends the tile.
``s_rld_tlast`` with beat 0 is ignored and sets ``RLD_TLAST_ODD``. A tile
that reaches ``64 x NUM_ENGINES`` tones without ``tlast`` is closed there and
sets ``RLD_LONG``. The beats that follow start the next tile.

Tone ``n`` of a tile (from 0) goes to engine ``n mod NUM_ENGINES`` at bank
address ``n div NUM_ENGINES``. At the tile's end every engine is told in the
same cycle, and each closes the tile with its own count (0 to 64).

The configuration in force for a tile is the one held in the core when the
tile's first beat is accepted. It stays with the tile through both symbols.

Received-vector stream
~~~~~~~~~~~~~~~~~~~~~~

The received-vector stream is a sequence of symbols, each ended by
``s_rxv_tlast``. Symbols ``2k`` and ``2k+1`` belong to tile ``k``. With tile
length ``n``:

- A symbol of exactly ``n`` vectors, ``tlast`` on the last, is normal.
- A symbol that ends after fewer than ``n`` vectors is padded to ``n`` with
  zero vectors marked as padding, whose LLRs are 0, and sets ``RXV_SHORT``.
- A symbol whose ``n``-th vector has no ``tlast`` is closed there, and the
  vectors after it are dropped up to and including the next ``tlast``.
  This sets ``RXV_LONG``.

Vector ``n`` of a symbol goes to engine ``n mod NUM_ENGINES``. A symbol's
vectors go to the engines only once its tile's R has ended. A whole missing
symbol cannot be told from the next tile's first symbol when the tile
lengths are equal, so it is not detected.

Engine order
~~~~~~~~~~~~

An engine detects a tile's tones in address order for the first symbol, then
again in address order for the second symbol, and then moves to its other
bank. A tile with no tone in an engine is closed and freed there at once.

LLR stream
~~~~~~~~~~

For every symbol the LLR stream carries exactly ``n`` words, in tone order,
with ``m_llr_tlast`` on the last.

Data flow
---------

The top, not the engines, owns the framing. The deal counts the tones of the
R stream, sends each tone's two beats to its engine and bank address, and
sends the tile end to every engine in one bus cycle, without data. It writes
each tile's length into a small FIFO. The received-vector stream is checked
against that length, and each vector goes to its engine's ring in arrival
order. The merge takes the LLR words back from the engines in the order in
which the tones were dealt, counts each symbol's words from the same FIFO and
places ``m_llr_tlast``. The configuration of a tile is captured when its
first beat is accepted and travels with the tile's R to the engines, where
each bank keeps its own copy and every tone carries it through the descent
and the finish.

Throughput
~~~~~~~~~~

An engine starts one tone every 16 cycles, because the 16 branches of a
tone enter the descent one a cycle, so the top detects ``NUM_ENGINES / 16``
tones a cycle. With the six engines of this build it handles the following
rates at full throughput.

.. list-table::
   :header-rows: 1

   * - quantity
     - per ``clk`` cycle
     - at 1.10 GHz
     - at 1.14 GHz
   * - tones detected
     - 0.375
     - 412.5 M/s
     - 427.5 M/s
   * - R beats (each tile's R serves two symbols)
     - 0.375
     - 412.5 M/s
     - 427.5 M/s
   * - received vectors
     - 0.375
     - 412.5 M/s
     - 427.5 M/s
   * - LLR words
     - 0.375
     - 412.5 M/s
     - 427.5 M/s

With eight engines the same figures are 0.5 a cycle, 550 M/s and 570 M/s.
The R of tile k+1 loads while tile k is detected. A full tile needs 128
beats an engine, 768 cycles at the top for six engines at one beat a cycle,
while its detection takes 2 x 64 x 16 = 2,048 cycles, so a tile switch
costs no cycle.

Credits
~~~~~~~

All flow control between the top and an engine uses one-cycle credit
pulses, so no ready signal or level crosses the strip within a cycle and no
loop depends on the number of pipeline stages in the strip.

.. list-table::
   :header-rows: 1

   * - credit
     - returned by
     - counted by
     - credits after reset
     - one credit is
   * - ``rld_bank_credit``
     - engine
     - deal
     - 2
     - an R bank, freed when the engine no longer needs its tile
   * - ``rxv_credit``
     - engine
     - deal
     - 128
     - a ring entry (the 128 entries hold both symbols of a full tile)
   * - ``llr_credit``
     - merge
     - engine
     - 5
     - an entry of the engine's LLR FIFO in the merge

Every engine closes every tile, so the deal spends one bank credit of every
engine on each tile, whatever the tile's length.

The LLR credit loop runs from the start of a tone in the engine through the
engine's latency ``L``, the way out to the merge FIFO and the credit's way
back. The part outside the engine is about 5 cycles plus 2 for each strip
stage. An engine that starts a tone every 16 cycles and holds ``C`` credits
keeps full rate while the loop is at most ``16 C`` cycles. Five credits give
80 cycles, which cover the 64-cycle latency bound with up to 16 cycles
outside the engine. Four credits would give 64 cycles, which with the
least outside delay of 5 cycles caps the engine near 59 cycles. The merge
therefore holds 5 entries for each engine.

Received-vector spacing
~~~~~~~~~~~~~~~~~~~~~~~

The ring has one port and reads take priority, so a vector that meets an
engine's ring read waits one cycle in a holding register. The deal sends two
vectors to one engine at least two cycles apart, which keeps the holding
register free for the next vector. Within a symbol consecutive vectors go
to different engines, so the deal inserts an idle cycle only at a symbol
boundary where the engine that takes the first vector also took the previous
one, and one at the start of every tile, while it reads the tile's length.
The first happens when the tile's length is 1 more than a multiple of
``NUM_ENGINES``, including every tile of one tone. Neither costs throughput,
because an engine takes a vector only every 16 cycles.

Engine partition
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - memories
   * - tile buffer ``fsd_tile_buffer``
     - R ping-pong in two banks of two SRAMs (beat 0 and beat 1 of a tone at
       the same address), the bank's configuration, and received vectors in
       a 128-entry ring whose low and high halves are in the two small SRAMs
     - 4 x ``fakeram7_64x256``, 2 x ``fakeram7_128x64``
   * - top-layer expander ``fsd_expander``
     - enumerates the 16 PAM levels of layer 8, one branch a cycle, forms
       the squared error of layer 8 and cancels its symbol from layers 1
       to 7
     -
   * - descent ``fsd_descent_stage`` x 7
     - one stage a layer (7 down to 1), which slices the layer against
       precomputed multiples of ``R(i,i)``, adds the squared error to the
       path metric and cancels the new symbol from the lower layers
     -
   * - list and LLR ``fsd_list_llr``
     - per-bit minimum metrics (32 bits, two values each), best candidate,
       up to eight rescores of missing counter-hypotheses, clip, scale and
       quantize to 6 bits, and the reorder to stream order
     -
   * - control ``fsd_engine_ctrl``
     - tile and symbol counting, bank state, start of a tone, credits
     -

The SRAMs are instantiated behind ``fsd_sram_64x256`` and
``fsd_sram_128x64``, clock gates behind ``fsd_clock_gate`` (ICGx1 with its
test enable), and synchronizers behind ``fsd_sync`` and ``fsd_reset_sync``.
The R SRAMs of one bank are written only while the bank loads and read only
while it is detected, and the bank credits keep the two apart. The
received-vector ring is never read in two consecutive cycles, so a write
held for one cycle always goes in the next.

Pipeline structure
~~~~~~~~~~~~~~~~~~

Each descent stage takes two cycles, so at every tone boundary a stage holds
branch 15 of one tone and branch 0 of the next. Every stage therefore has
two row registers, one for each half, loaded one cycle apart. Each stage
loads its part of R, from a 504-bit broadcast out of the SRAM read
registers, into its own row register at its own offset in the tone slot. The
read register holds a tone for 16 cycles and the last stage loads its rows
about 17 cycles after the read, so a descent longer than seven stages of
two cycles needs the broadcast pipelined along the stages.

Every new path metric goes to 32 compare-selects in one cycle. The metric
register is duplicated so that each copy drives eight bit lanes. Finishing a
tone overlaps the next tone's candidates, so the minima are copied to a
finishing set at the end of each tone. The rescores of tone t fall after
tones t+1 and t+2 have been read, so the finish either keeps a three-deep
copy of R and the received vector or reads them again from a bank that is
held until then.

Engine tone interface
~~~~~~~~~~~~~~~~~~~~~

Inside ``fsd_engine``, ``fsd_tile_buffer`` and ``fsd_engine_ctrl`` present
one tone at a time to the detection pipeline (``fsd_expander``, seven
``fsd_descent_stage`` and ``fsd_list_llr``), which has a fixed latency and
never stalls. The engine starts a tone only when it holds an LLR credit, so
the pipeline's output always has room.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``tone_start``
     - 1
     - first cycle of a tone, at most once in 16 cycles
   * - ``tone_r``
     - 504
     - R entries, as in the R word
   * - ``tone_perm``
     - 8
     - ``perm[3:0]``, as in the R word
   * - ``tone_z``
     - 128
     - received vector
   * - ``tone_pad``
     - 1
     - the vector is padding
   * - ``tone_mod``
     - 8
     - ``mod[s]`` in bits ``2s+1 : 2s``
   * - ``tone_scale``, ``tone_clip``
     - 10, 5
     - LLR scale and clip
   * - ``tone_llr_valid``, ``tone_llr``
     - 1, 192
     - the tone's LLR word, one cycle, in tone order, ahead of the port
       register

Every ``tone_*`` input is valid from the cycle of ``tone_start`` and held for
the following 15 cycles at least.

The candidates of a tone reach ``fsd_list_llr`` on 16 consecutive cycles, in
branch order, on its inputs ``cand_valid``, ``cand_metric`` (24 bits) and
``cand_levels`` (40 bits, the signed 5-bit level of layer ``i`` in bits
``5i-1 : 5i-5``).

Latency
~~~~~~~

From the cycle in which the tile buffer reads a tone's R to the cycle in
which its LLR word is at ``llr_data`` of the engine, at most 64 cycles.

The design was planned with the budget below, which leaves 9 cycles for the
fixes that timing needs. The latency measured on the RTL replaces these
figures.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - SRAM read and read register
     - 2
   * - R rows and received vector to the stages
     - 1
   * - expander
     - 2
   * - last of 16 branches enters
     - 15
   * - descent, 7 stages of 2
     - 14
   * - metric completion behind the decision
     - 2
   * - per-bit minimum update
     - 2
   * - counter-hypothesis choice
     - 1
   * - 8 rescores, one a cycle, in a 4-stage pipeline
     - 11
   * - rescored minima
     - 1
   * - LLR difference, scale, clip and quantize
     - 3
   * - port register
     - 1
   * - total
     - 55

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``fsd_stream_in``
     - registered AXI4-Stream slaves for R and received vectors, with skid
       buffers
   * - ``fsd_deal``
     - tone counter, engine select, tile-length FIFO, framing checks, a
       pipelined bus east and west along the strip, and the bank and ring
       credits of every engine
   * - ``fsd_merge``
     - an LLR FIFO of 5 entries for each engine, credit return, in-order
       collection along the strip counted from the tile-length FIFO, and a
       registered AXI4-Stream master
   * - ``fsd_apb_regs``
     - APB4 register block in ``pclk``, the configuration and status
       handshakes, and the sticky error bits
   * - ``fsd_reset_ctrl``
     - reset synchronizers and the reset pipeline to the engines

Configuration and status transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CFG_MOD`` and ``CFG_LLR`` live in the ``pclk`` domain. A write to either
starts a transfer of both to the core by a four-phase request and acknowledge
handshake, and ``CFG_BUSY`` is 1 from the write until the core holds the
values last written. A write during a transfer updates the register at once,
and another transfer follows, so the core always ends with the latest
values. The core takes both registers in one cycle, so a tile never sees a
mix of old and new values. A tile whose first beat is accepted after
``CFG_BUSY`` reads 0 uses the new values.

Error pulses from the deal and the engines are collected in the core and
carried to ``ERR`` by a second four-phase handshake, where each bit is set
until software writes 1 to it. A bit set in the same cycle as its clear stays
set.

Two levels cross beside the handshakes, each through a synchronizer. The
core's ready state (out of reset, configured, every engine ready) reaches
``pclk`` as ``CORE_READY``, which therefore falls after a core reset asserts
although the reset stops the status transfer. The register block's
configuration-busy state reaches ``clk``, and after a core reset the stream readies rise only once the core
holds a configuration received since its reset and this level shows no
transfer pending or running, so the core starts with the values last
written. The status transfer carries the error bits and whether the core
holds a configuration, which makes the register block send the
configuration again after a core reset. The data of a transfer is held stable from the request
until the acknowledge, so only the request and the acknowledge are
synchronized. Unlike a toggle handshake, a four-phase handshake returns to
its idle state when either side is reset, and the transfers that follow the
release of either reset (see Resets) bring both sides back to the same
values.

Clock and reset structure
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``pclk`` enter on the west edge. Each reset pin goes to a reset
synchronizer in its own domain, inside ``fsd_reset_ctrl``. The synchronized
core reset resets the top's core logic and reaches every engine's ``rst_n``
through a pipeline of registers along the strip. No register has an
asynchronous reset, because the kit's scan flops have none. The control
registers have a synchronous reset. The synchronizers have none, and the
data registers take none, since their valid flags do. The clock gates of the
buffer and port registers are forced on while their domain is in reset, so
those registers load a known value (see Clock gating).

Resets
~~~~~~

``rst_n`` resets the core: the deal, the engines, the merge and the core's
copy of the configuration. ``presetn`` resets the register block. Both are
asynchronous at the pin, and both are synchronized in their own domain for
assertion and for release, so every change takes effect at a clock edge.
Each reset synchronizer has two stages.
``s_rld_tready``, ``s_rxv_tready`` and ``m_llr_tvalid`` (or ``apb_pready``
for ``presetn``) fall right after the first clock edge at which the
synchronized reset is low, and the logic is reset at the next edge. A
transfer that completes on the edge where they fall is discarded with
everything else in the core, and no transfer completes after that edge
until the block is ready again.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it
   * - ``rst_n``
     - 16 ``clk`` cycles
     - discards every tile, vector and LLR word in the core. Errors not yet
       in ``ERR`` may be lost. After release, the status and the
       configuration run across again, and the stream readies rise once the
       core holds the configuration and every engine shows ``eng_ready``
   * - ``presetn``
     - 8 ``pclk`` cycles
     - returns the registers to their reset values. After release those
       values are sent to the core (tiles already started keep theirs) and
       the core's pending errors are sent to ``ERR``

The R source, the received-vector source and the LLR sink must be reset
with ``rst_n``. After a core reset both input streams start with the first
beat of a new tile and its first symbol. The detector cannot tell a source
that resumed in mid-tile from a correct one.

The minimum lengths cover every stage that a reset must pass. The 16 ``clk``
cycles cover the synchronizer, the edge at which the ports close, the edge
at which the top's logic resets, the reset pipeline to the engines and the
engines' own reset edge, with margin for the depth of that pipeline. The 8
``pclk`` cycles cover the synchronizer, the edge at which ``apb_pready``
falls and the register block's reset edge. Each reset clears only its own
side of the two handshakes, whose flops return to idle at the reset edge,
so neither length depends on the other clock.

Clock gating
------------

Every wide register group is clocked through an ``fsd_clock_gate``: 132 in
each engine and 36 in the top. In mission mode a group holds its value in
every cycle in which its load condition is false. ``scan_en`` opens every
gate, so every gated register shifts. A gate marked as power only guards a
group whose value no later cycle reads differently when the group loads in
every cycle, and the engine unit test passes with that gate's enable held
at 1. Every other gate is needed by the function.

.. list-table:: Clock gates of ``fsd_engine``
   :header-rows: 1

   * - gate
     - registers
     - the group loads when
     - purpose
   * - ``u_tile_buffer.u_hold_gate``
     - ``vector_hold``, ``pad_hold``
     - a received vector is in the port register (the cycle after
       ``rxv_valid``), or in reset
     - function: a vector waits there while its ring write meets a tone read
   * - ``u_tile_buffer.g_bank[b].u_config_gate`` (2)
     - bank ``b``'s configuration
     - the cycle after ``rld_tile_end`` while bank ``b`` is the bank being
       loaded (an empty tile leaves it so), or in reset
     - function
   * - ``u_tile_buffer.u_pad_gate``
     - the ring's 128 pad flags
     - a received vector waits for its ring write, or in reset
     - power only: each flag's write is also qualified
   * - ``u_tile_buffer.u_beat0_gate``, ``u_beat1_gate``
     - R read register (``beat0_q``, ``beat1_q``)
     - the cycle after a tone read, or in reset
     - power only: the SRAM outputs change only at a read
   * - ``u_tile_buffer.u_vector_gate``
     - ``vector_q``, ``pad_q``, ``config_q``
     - the cycle after a tone read, or in reset
     - function
   * - ``u_clock_gate`` of each ``fsd_sram_64x256`` and ``fsd_sram_128x64`` (6)
     - the SRAM
     - a read or write of that SRAM
     - power only: the macro's chip enable also qualifies the access
   * - ``u_expander.u_tone_gate``
     - ``z``, ``code``, ``column``
     - ``tone_start``
     - power only: every ``tone_*`` input holds for the tone's 16 cycles
   * - ``g_descent[l].u_stage.u_slice_gate`` (7)
     - multiples of ``R(l,l)``, ``code``
     - the cycle before a tone's first candidate reaches the stage
     - function
   * - ``g_descent[l].u_stage.u_cancel_gate`` (7)
     - ``column``
     - a tone's first candidate is at the stage's input (``in_valid`` and
       ``in_first``)
     - function
   * - ``u_list_llr.u_capture_gate``
     - ``held_config``, ``held_r``
     - the 16th cycle of a tone, counted from ``tone_start`` as cycle 1
     - function
   * - ``u_list_llr.u_list_gate``
     - ``list_config``
     - the cycle before a tone's first candidate reaches the list
     - function
   * - ``u_list_llr.u_rescore_r_gate``
     - ``rescore_r``
     - a tone's 14th candidate
     - function
   * - ``u_list_llr.u_best_gate``
     - ``best_metric``, ``best_levels``, ``best_errors``
     - a tone's first candidate, or a candidate whose metric is below the
       best of the tone so far
     - function
   * - ``u_list_llr.g_lane[n].g_value[v].u_minimum_gate`` (64)
     - the minimum of lane ``n`` for bit value ``v``
     - a candidate in the list register whose lane ``n`` has value ``v``,
       and which is the tone's first, the tone's first with that value, or
       below that minimum
     - function
   * - ``u_list_llr.u_finish_gate``
     - ``finish_map``, ``finish_scale``, ``finish_clip``, ``finish_pad``
     - a tone's 16th candidate
     - function
   * - ``u_list_llr.u_best_copy_gate``
     - ``finish_best_metric``, ``finish_best_levels``, ``finish_best_errors``
     - a tone's 16th candidate is in the list register
     - function
   * - ``u_list_llr.u_counter_gate``
     - ``held_minimum``, ``held_present``, ``held_best_bits``,
       ``held_scale``, ``held_clip``, ``held_pad``
     - the cycle after that
     - function
   * - ``u_list_llr.g_llr[n].u_llr_gate`` (32)
     - LLR ``n`` of the word (``llr_q``)
     - a present or rescored LLR of lane ``n`` is written
     - function
   * - ``u_llr_gate``
     - ``llr_data``
     - ``tone_llr_valid`` (the cycle before ``llr_valid``), or in reset
     - function: ``llr_data`` holds between ``llr_valid`` pulses

A tone's candidates reach a stage on 16 consecutive cycles, so the 14th
and 16th candidates are counted from the tone's first. The list register
is the stage of ``fsd_list_llr`` one cycle behind its input.

.. list-table:: Clock gates of the top
   :header-rows: 1

   * - gate
     - registers
     - the group loads when
     - purpose
   * - ``u_rld_in.g_entry[i].u_gate``, ``u_rxv_in.g_entry[i].u_gate`` (2 each)
     - skid entry ``i`` of the stream
     - a beat is accepted (``tvalid`` and ``tready``) into entry ``i``, or
       in reset
     - function
   * - ``u_merge.g_fifo[e].g_entry[i].u_gate`` (30)
     - entry ``i`` of engine ``e``'s LLR FIFO
     - engine ``e``'s ``llr_valid`` writes entry ``i``, or in reset
     - function
   * - ``u_merge.u_out_gate``
     - ``m_llr_tdata``
     - the output register takes a word, or in reset
     - function
   * - ``u_merge.u_skid_gate``
     - ``skid_data``
     - a word leaves the FIFOs, or in reset
     - function

The entries of a skid buffer and of an LLR FIFO are written in turn from
entry 0 after reset.

Scan
----

The design is full scan with muxed-D flops (SDFHx1, whose only output is
inverted). The flops of the eight two-stage synchronizers (the two resets,
and the six handshake and level crossings of the register block) are the
only unscanned flops. The clock gates' test enable is ``scan_en``, so every
gated register shifts. Chains are stitched by location after a first
placement, four in each engine and six in the top's strip, so
``SCAN_CHAINS = 4 x NUM_ENGINES + 6`` (30 with six engines). In the top, a chain takes the flops of one clock gate in a
run, with the runs in the order of their place along the strip, because a
hop between two gates' branches is a hold path across their skew. No chain crosses a partition boundary or changes clock, so
the register block's ``pclk`` flops have a chain of their own among the
top's six (chain 24 with six engines). No chain ends on a synchronizer's first stage. ``test_mode`` is
held at 1 throughout scan test.

In scan test the tester drives ``clk`` and ``pclk`` in phase from one tester
edge at 100 MHz, for shift and capture alike. ``clk`` may reach its pin at
most 19 ps after ``pclk``, and ``pclk`` at most 89 ps after ``clk``. The
``clk`` chains shift on ``clk`` and the register block's chain on ``pclk``.
A chain of eight delay cells at the root of the ``pclk`` tree brings the
register block's flops to the core's insertion delay, so that the paths
between the two clocks meet hold at the tester's common edge. Shift mode
times every path between them as synchronous. ``scan_en`` is timed against
``clk`` with 30% of the 10 ns shift period outside the block, so that its
assertion ahead of the first shift edge and its release ahead of the capture
edge reach every scan flop and clock gate of both clocks, and each engine's
``scan_en`` pin, within a shift period, for setup and hold.

The chains are balanced within each level. An engine's 12,000 flops give
four chains of about 3,000, and the top's 8,700 (with six engines) give
five ``clk`` chains of about 1,700 beside the short ``pclk`` chain. At
100 MHz the longest chain shifts in about 30 us.

Floorplan
---------

Engine outline
~~~~~~~~~~~~~~

Partition utilization is the standard-cell area (taps, clock and repair
buffers included, fill and decap excluded) over the core area less the
macros. It is 52% on the routed engine. The project's own script measures
it, because the sign-off report's utilization counts the macros too.

The outline is derived from the routed engine. The first full build of
the engine (commit ced08b7) held 8,748.6 um2 of standard cells, taps
included, and the six SRAMs take 6,947 um2 (4 x 33.25 x 46.8 um and
2 x 16.72 x 21.6 um). At 52% the core is therefore 23,777 um2. An outline
taken from the synthesized area with 15% growth (8,900 um2) had given
51.1%. The top sets the engine's shape (see Top outline), and with rows of
0.27 um, sites of 0.054 um and a core margin of 1.08 um the outline is as
follows. The project's floorplan check holds the routed engine to 52%
within half a point either way.

.. list-table::
   :header-rows: 1

   * - engine
     - value
   * - die
     - 196.128 x 124.74 um (24,465 um2)
   * - core
     - 193.968 x 122.58 um
   * - SRAM columns, each
     - 33.25 um wide, 115.2 um of macros
   * - gap between the two SRAMs of a stacked pair
     - 0.096 um
   * - core height between a stacked pair and its ring SRAM
     - 7.38 um

The data flows from north to south between two columns of R SRAMs. Beat 0
of both banks is on the west edge (MY, pins east) and beat 1 on the east
edge (R0, pins west), each pair stacked from the north edge of the core.
The two SRAMs of a pair stand 0.096 um apart, because when they abut, the
lowest pin of the upper SRAM has no M4 access clear of the lower SRAM's
obstruction. The ring SRAMs stand in the south corners, the low half west
(MY) and the high half east (R0). The 7.38 um between a pair and its ring SRAM holds the
two 2 um halos and about 12 rows. Beside the pin edge of every SRAM, 2.5 um
from the macro, a soft placement blockage 3 um wide and as high as the
macro keeps global placement out, so that the hold buffers of the SRAM
inputs find room there later. The expander is at the north, the descent
stages follow southward with each stage's row registers beside it, and the
list-and-LLR unit lies along the south band next to the LLR pins. The
received-vector SRAMs and the port registers are in the south band. The
engine routes on M1 to M6.

.. image:: pictures/fsd_engine_routed.png
   :width: 500
   :alt: the routed engine, R SRAM pairs in the north corners, ring SRAMs in
         the south corners, signal layers M2 to M6

Top outline
~~~~~~~~~~~

The top is a 2:1 rectangle, with its long south edge against the
inner-receiver data spine. The six engines stand in two rows of three, all
in R0 so that every engine's ports face south. Engines ``2c`` and ``2c+1``
share column ``c`` (0 to 2), the even one in the south row, as the deal and
the merge expect. The channels between columns and between the rows are at
most 12 um wide, and the margins at the west, east and north edges are at
least 10 um. The top's own logic lies in a strip along the south edge,
between the south row and the die edge, so no partition is more than 12 um
from its neighbor. The top routes on M1 to M7, and M8 and M9 carry power.

With an engine outline of We x He and a strip of height S above the 10 um
south margin,

``W = 3 We + 2 x 12 + 2 x 10 = 3 We + 44``

``H = 2 He + 12 + 2 x 10 + S = 2 He + 32 + S``

and ``W = 2 H`` gives ``We = (4 He + 20 + 2 S) / 3``, so the engine is wider
than tall. For the engine's area and S = 35 um this gives the engine outline
above. The engine origins lie on a 0.192 um step, which is common to the M5,
M6 and M7 tracks, so the channels come out at 12 um or a little under and
S a little under 35 um. The outline is 200,176 um2.

.. list-table::
   :header-rows: 1

   * - top
     - value
   * - die
     - 632.736 x 316.368 um
   * - core
     - 630.576 x 314.208 um
   * - engine pitch, columns and rows
     - 208.128 um and 136.704 um
   * - channels, between columns and between rows
     - 12.000 um and 11.964 um
   * - origin of engine 0
     - (10.176, 44.736) um
   * - margins, west, east and north
     - 10.176, 10.176 and 10.188 um
   * - strip S
     - 34.736 um

S must be 33 to 36 um. The strip carries about 600 horizontal wires at any
point (384 of the deal bus, 192 of the LLR collection, and the
configuration) on M2, M4 and M6. At 33 um these layers have about 2,100
tracks (pitches of 36, 48 and 64 nm), so the buses take under a third of
them. The strip's rows reach from the core edge to the halo of the south
row, about 41 um, and the top's own cells fill about a fifth of them. The
channels and the area above the strip have no rows, so every cell of the
top, its buffers included, is placed in the strip.

The north row's buses, about 620 wires an engine, reach the strip on M7
straight across the south-row engine below, whose layout ends at M6. The
engine's south-edge pins are on M5 and ordered so that these wires run on
straight M7 tracks. The runs are about 140 um and need no repeaters. The
top's M7 supply straps cross every engine at a pitch of 5.4 um, VDD and VSS
in turn, and the engine's pins leave a window under each strap, so these
tracks stay clear.

.. image:: pictures/fsd_top_routed.png
   :width: 600
   :alt: the routed top, signal layers M2 to M7

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - content
   * - top
     - south
     - 585
     - R load (259), received vectors (131), LLR output (195), in the
       neighbors' order with each bus in one group
   * - top
     - west
     - 154
     - APB (88), clocks and resets (4), ``scan_en`` and ``test_mode`` (2),
       scan ports (2 x ``SCAN_CHAINS`` = 60)
   * - engine
     - south
     - 621
     - every port, the clock pin at the center of the edge

The top's south pins are on M5 at a pitch of 0.48 um, a group of 281 um
around the middle of the edge. Its west pins are on M4 at 0.24 um, beside
the strip. The engine's pins are on M5 at 0.192 um, every fourth M5 track,
in a group of 140 um between the ring SRAMs. No pin stands within 0.4 um of
the center of one of the top's M7 straps (3.0 um from the engine's west
edge and every 5.4 um on), which leaves out four pin places in 28. Each pin
then lies within 12 nm of an M7 track of the top, and the north row's
buses take one M7 track in three over the south row between the straps. At 0.096 um they would take two tracks
in three, which the route estimate puts above what detailed routing can fill
in these corridors, where M7 is the only signal layer.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The engine's port budgets follow from the top's floorplan. Every path
between an engine and the strip has a register at both ends, with only
buffered wire of up to about 350 um between them. At the slow corner a top
register's clock-to-output takes 75 ps, 350 um of wire with three BUFx4
repeaters on M4 and M5 takes 341 ps, and setup at the far register 37 ps,
so 453 ps of the 909 ps period lie outside the engine on the longest path.
Inside the engine, the port buffer, local wire and setup of an input take
about 100 ps, and the clock-to-output and output buffer of an output about
150 ps. Every data port is therefore given 60% of the period outside the
engine (545 ps at 0.909 ns, 526 ps at 0.877 ns) and 40% inside, with
minimum delays of 0. The scan ports take 30% of the shift period.

Every engine output drives a load of 35 fF in the engine's constraints. A
north-row engine's outputs cross the south-row engine on about 140 um of M7
before the top can buffer them, and these wires extract at 26 to 27 fF. The
rest covers the far buffer's pin and the resistance of the long wire, which
slows the far end's transition beyond what a lumped load shows. With the
5 fF first assumed, the drivers were sized too small and the far ends of
five scan outputs reached 343 ps against the slew limit of 320 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside the engine (of ``clk``)
   * - ``rld_valid``, ``rld_data``, ``rld_tile_end``
     - in
     - 60%
   * - ``cfg_mod``, ``cfg_scale``, ``cfg_clip``
     - in
     - 60%
   * - ``rxv_valid``, ``rxv_data``, ``rxv_pad``
     - in
     - 60%
   * - ``llr_credit``
     - in
     - 60%
   * - ``rst_n``
     - in
     - 60%
   * - ``llr_valid``, ``llr_data``
     - out
     - 60%
   * - ``rld_bank_credit``, ``rxv_credit``
     - out
     - 60%
   * - ``eng_ready``, ``sts_perm_error``
     - out
     - 60%
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - in, out
     - 30% of the shift period

Clock tree
~~~~~~~~~~

The engine's tree is built on M5 from BUFx12f and BUFx16f LVT buffers
under a BUFx24 root, with a skew target of 30 ps. Each SRAM has a clock
gate of its own that is a sink of the register tree, so the SRAMs are
balanced with the flops around them instead of forming a macro tree of
their own. In release 1.3's sign-off run (the engine's layout is that of
release 1.1, and release 1.4 keeps it) the clock reaches the engine's port
registers 240 ps after the pin at SS, 180 ps at TT and 147 ps at FF
(sign-off's mean), with 28.3 ps of skew between registers and a clock slew
of at most 32.3 ps. The engine's timing views give the top 206 to 252 ps
of insertion delay at SS and 127 to 154 ps at FF.

The top's ``clk`` enters on the west edge and runs on a trunk of BUFx16f
stages along the strip, on M6 and M7 at three times the width and twice the
spacing: two stages of 157 um to the middle column, and from there a branch
of one 208 um stage to a tap under each outer column. The middle column's
tap stands at the middle. A tap drives the trees of its column's strip,
which the tree builder builds behind the top's 36 clock gates first and
then below the tap. The engines' clock pins are kept out of these trees,
because the tree builder put them four or five levels below a tap. After
the tree each engine pin is joined to its tap by a BUFx16f driver at the
tap and a second BUFx16f at the top of the strip below the pin, which
drives the way up to it, so that no delay cell ever drives it. The way is
about 3 um to a south-row pin and 158 um of M7 to a north-row pin, whose
slew at SS is 55 to 79 ps in the flow's extraction and came out up to
127 ps in sign-off's.

The taps and the engines are then balanced by delay cells whose count and
kind ``flow/clock_balance.tcl`` derives, with the clock wires on their
global routes, at SS (late arrival) and FF (early arrival):

#. The engine's insertion delay is read from its timing views, as the mean
   of the shortest and longest clock tree path (229.1 ps at SS, 140.5 ps at
   FF).
#. The target is the latest of the three columns' strip registers (mean
   arrival) and the six engines' registers (pin arrival plus insertion
   delay), at each corner.
#. A chain of delay cells before each column's strip tree and before each
   engine's pin buffer brings it to the target. The kinds are BUFx12f
   (LVT), BUFx4f (SLVT) and HB2xp67, whose delays grow by different factors
   from FF to SS, and the counts are those that come closest to the need at
   both corners. Each kind's delay is measured in place as a link of a
   chain, cells are added while a chain falls short by more than 8 ps at SS
   and taken out while it runs over by more than half a cell, and the log
   gives every need, count and result.
#. ``pclk`` gets a chain of BUFx4f cells (RVT and SLVT) and HB4xp67 at its
   root in the same way, aimed at the register block's own ``clk``
   registers, which its registers meet in scan test.

After detailed routing the strips came out earlier than their global-route
estimate had them, the middle one by 38 ps. On the extracted wires the
detailed-routing stage therefore brings each column's strip once more to
the latest engine's registers (``flow/clock_rebalance.tcl``), with BUFx4f
cells whose delay it reads from a cell already in a strip chain, before
hold is repaired once more.

In the released layout the columns' strips took 34 delay cells (13, 7 and
14 from west to east, two of the middle's after routing), the engines 11
and ``pclk`` 24. The top's clock network holds 762 cells (724 buffers, two
delay cells and the 36 gates) against 790 in release 1.3, and each
engine's 633.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the top's port
registers, so the chip's tree must deliver ``clk`` at the pin that much
ahead of the neighbors' registers. The port registers are balanced to the
engines' registers, so the latency is the way from the pin to the farthest
engine's registers: about 524 um of trunk along the strip to the east
column and 158 um of M7 up to the north-row engine's pin, then the engine's
own tree. The aim of at most 450 ps at SS, on sign-off's mean without
derates, shares out as follows:

.. list-table::
   :header-rows: 1

   * - part
     - budget at SS
     - basis
   * - pin, input slew and trunk root
     - 45 ps
     - as built
   * - trunk to the outer taps, 524 um
     - 160 ps
     - 0.30 ps/um, against 0.33 ps/um for the trunk's lightly loaded first
       stage of 157 um
   * - tap to a north-row engine pin, 158 um of M7
     - 35 ps
     - two drivers and 0.10 ps/um on M7
   * - engine tree
     - 210 ps
     - six cells from the pin at 29 to 41 ps each
   * - engines' and port registers
     - 450 ps
     -

The budget leaves no margin, and three of its parts are not met by this
release. The engine's tree takes 229 ps (timing view, mean): a trial that
sized its clock gates in LVT reached 210 ps but freed 166 um2 of cells, which
left the routed engine at 50.9% utilization, outside the band that its
outline is sized for, so the engine keeps release 1.3's layout. The trunk
and the way up to the north row run slower than their budget, as the table
below shows. At FF the same parts come to about two thirds of their SS
delay.

The measured parts of the released layout, from the flow's clock report
on extracted wires (late arrival with the 5% derate, at SS and at FF), are:

.. list-table::
   :header-rows: 1

   * - part
     - SS
     - FF
   * - pin, input slew and trunk root
     - 46.5 ps
     - 23.7 ps
   * - two trunk stages to the middle column
     - 127.1 ps
     - 90.9 ps
   * - branch to the outer taps (west, east)
     - 102.0 ps, 111.3 ps
     - 78.7 ps, 86.7 ps
   * - engine clock pins (tap, drivers, delay cells and wire)
     - 327.2 to 356.5 ps
     - 209.8 to 250.5 ps
   * - engine tree (timing view)
     - 229.1 ps
     - 140.5 ps
   * - engines' registers (pin and tree)
     - 556.3 to 585.6 ps
     - 350.3 to 391.0 ps
   * - port registers, mean (least to most)
     - 560.4 ps (553.1 to 578.4)
     - 349.5 ps (342.9 to 361.5)
   * - every top register, mean (least to most)
     - 576.9 ps (553.1 to 605.4)
     - 364.7 ps (342.9 to 393.9)
   * - ``pclk`` registers, mean
     - 591.1 ps
     - 339.8 ps

The trunk takes about 70 ps more than its budget at SS, because the middle
station drives all three branches (76 ps for its 157 um against 51 ps for
the first) and the 208 um branch stage on M6 costs 111 ps. The way from
the east tap to the north-east engine's pin takes 70 ps against 35. The
engines' registers lie 4 ps before to 25 ps after the port registers'
mean at SS. Longer
stages read faster on global routes but slower after detailed routing, and
a buffer of its own for each branch at the middle made the routed top
later, not earlier (``runs/top_clock_balance.rst``).

Sign-off's clocks check measures the mean arrival at the port registers
without derates, and the port budgets count from it. On the routed top of
release 1.4 it gives:

.. list-table::
   :header-rows: 1

   * - clock figure (sign-off)
     - SS
     - TT
     - FF
   * - ``clk`` at the port registers, mean
     - 546.2 ps
     - 419.4 ps
     - 349.1 ps
   * - ``pclk`` at the register block's port registers, mean
     - 549.1 ps
     - 399.2 ps
     - 317.8 ps
   * - skew between registers, and port skew
     - 52.8 ps, 31.7 ps
     -
     -

Release 1.3's top gave 658.8 ps and 436.5 ps for ``clk``, and 766.6 ps and
381.6 ps for ``pclk``, at SS and FF. ``pclk`` now lies 2.9 ps after ``clk``
at SS, 20.2 ps before it at TT and 31.3 ps before it at FF: its delay cells
slow down more from FF to SS than the ``clk`` tree, whose trunk is mostly
wire. The farthest port register lies 23.9 ps from the mean at SS and
21.1 ps at FF, against sign-off's 45.5 ps.

The engine's timing view times hold at its scan inputs against one clock
arrival, while flat timing takes the late derate on the engine's own tree
and the early one on the top's port reference. Flat timing read the paths
from the top's ``scan_in`` ports into the engines 30 ps worse than the
view, so before the hold repair after routing each of them gets a BUFx4f that
drives the way to the engine's pin and, ahead of it, HB4xp67 cells until
the path is padded by the spread of the view's clock tree paths at FF with
those derates (1.05 x 153.8 ps less 0.95 x 127.2 ps, 40.7 ps; 24 cells).

Hold at an input port register counts from the mean clock arrival with the
5% derates on the whole insertion delay, since no pessimism is removed
across an input delay. Hold repair pads these inputs, and the other hold
paths, with the kit's delay cells (HB1xp67 to HB4xp67), which the dont-use
list keeps from every other repair. Routing moved the clock arrivals by up
to 25 ps from their global-route estimates, so hold is repaired once more
on the routed top's extracted wires, to a margin of 10 ps, and only the new
cells' nets are routed again.

The channels between the engines hold no cells, because repair buffers
placed there pulled the north row's buses off their straight M7 tracks.
The top's clock, delay and reset buffers therefore stand in the strip, and
the north row's clock pins are reached over about 158 um of M7 from it.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The engine's grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top has M8 and M9 straps over the whole die and the engine's grid
style in the strip. M7 straps 0.544 um wide cross every engine at a pitch of
5.4 um, VDD and VSS in turn, and join the engine's M6 pins to M8. The block is fed from flip-chip bumps
on M9 in a regular array of 12 x 6 bumps on a 54 um pitch, VDD and VSS
alternating as a checkerboard (72 bumps). The pitch is five M9 strap
pitches, so every 16 um pad covers one strap of its own rail in the same
way.

Static IR drop is limited to 3% per rail. The drops of the two levels add,
so the limit is shared as 0.5% inside the engine and 2.5% in the top's grid.
The top's drop is computed with the bumps at their real positions as the
power sources. For the analysis each ``fakeram7_64x256`` is taken at 2.0 mW
and each ``fakeram7_128x64`` at 1.0 mW at full load, 10 mW of SRAM an
engine. At 1.10 GHz the signed-off engine drops 0.35% and the top, fed from
the bumps, 1.70% on VDD and 2.10% on VSS, 2.10% in all at the worst engine
cell. At 1.14 GHz the same grid drops 1.74% and 2.17% in the top, 2.17% in all at
the worst engine cell (sign-off runs and own checks of commit 59ce8e0,
release 1.1). In release 1.0, whose top had more repair cells and a
different clock tree, the top's VSS drop was 1.94% and 2.00%. With M7
only over the SRAM columns, an earlier grid dropped 2.53% on VSS at
1.14 GHz, most of it along the engines' M6 straps to the middle of each
engine. These figures rest on the SRAM powers above and are estimates.

Cells, Vt and ECO
-----------------

Engine count
~~~~~~~~~~~~

``NUM_ENGINES`` is planned at 8, and 6 to 8 are accepted. The count of the
first synthesis sets it to the value whose design comes nearest 241,000
cells (8 x 28,000 + 17,000 by the estimates). The first synthesis of the
full RTL gave the counts below, at the slow corner with every register kept.

.. list-table::
   :header-rows: 1

   * - first synthesis
     - cells
   * - ``fsd_engine``
     - 42,732 (11,996 flops)
   * - ``fsd_top``, own cells with 6, 7 and 8 engines
     - 14,275, 16,627 and 18,350
   * - whole design with 6, 7 and 8 engines
     - 270,667, 315,751 and 360,203
   * - ``NUM_ENGINES`` chosen
     - 6

The engine is about 1.5 times its estimate. Its flops come to 12,000
against 8,700, mostly in the list-and-LLR unit (5,300), which keeps the
best candidate's per-layer errors and two copies of R for the rescores.
ASAP7's flip-flops have an inverted output only, and each register with its
polarity kept brings an inverter, which adds about 10,000 cells an engine
that the estimate did not count. Six engines come nearest 241,000 cells
(12% over), so ``NUM_ENGINES`` is 6. Throughput scales with the count, to
412.5 Mtones/s at 1.10 GHz and 427.5 Mtones/s at 1.14 GHz, and the
floorplan below is derived for six engines. Neither the engine nor the top
is padded or cut to reach a size.

The requirements' size of about 241,000 cells is the estimate for eight
engines (8 x 28,000 + 17,000). As built at six engines, the netlists
synthesize to 43,147 engine cells and 15,084 of the top's own, and the
routed layouts place 52,623 cells in each engine and 26,671 of the top's
own (sign-off runs of commit 59ce8e0, release 1.1; 30,374 in release 1.0).

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells are at most 28% of the cells at each level in both revisions. The
base revision stays at or under 20%, which leaves room for the ECO. Its setup
margin is set after the first full pass from the number of endpoints that
meet 0.909 ns but would fail at 0.877 ns.

Timing ECO to 1.14 GHz
~~~~~~~~~~~~~~~~~~~~~~

After netlist freeze the RTL, clock trees, macros, pins, outlines and power
grid are frozen. The ECO rounds work on the routed databases and may resize
cells, swap their Vt within the SLVT limit, insert buffers or move cells.
They touch at most 4% of the instances at each level, fill cells aside
(about 2,200 in the engine and 2,000 in the top as routed). The engine
master is changed once, for every copy. Each round is proved equivalent to
the frozen RTL and signed off again.

A round (``eco/eco.tcl``, run by ``make eco``) reads the routed database,
extracts its wires and times it at 0.877 ns at SS and FF. It removes the
fill, repairs setup with a margin of 10 ps and keeps every buffer of the
frozen layout, so that each change is a new size or a new cell. Hold is
repaired only where the round leaves it under 8 ps, because the hold
repair also pads paths that already meet hold. Only new and resized cells
may move in legalization. The nets on those cells are routed again, and
the fill is put back. ``scripts/eco_touched.py`` then compares the final
DEF with the start, counts the added, removed, resized and moved cells
against the 4% cap and fails if the power grid's special nets differ. The
engine round runs first, and the top's round times the top with the
changed engine's views.

Freeze
~~~~~~

The RTL is frozen at commit dbca0e3 and the netlists at commit ced08b7,
whose flow built the signed-off 1.10 GHz layouts of both levels. A later
change to the RTL or to the flow's stages needs a reason from a report, a
review or a failing test, and a new sign-off of both revisions.

Verification
------------

The reference model is the executable form of Detection, and the test
cases in ``tests/cases`` are generated from it. The case ``clamp`` holds
tiles at every modulation in which received values lie far outside the
constellation (fields at their 16-bit ends, vectors scaled by 4 to 16,
diagonals of R down to 1), so that every layer's count passes both ends of
the clamp of Descent. The model's own tests check the slicer at and beyond
both ends for every modulation, and that the case reaches them.

Two behaviors of the engine ports are checked beside the LLR values:
``llr_data`` holds its word from one ``llr_valid`` to the next, and a
tone's LLR word reaches ``llr_data`` at most 64 cycles after its R is read.

The clock-gating table of Clock gating is checked in both testbenches: in
every cycle in which a group's load condition is false, every register of
the group keeps its value. The engine's checks run in its unit test and the
top's in the top bench's own RTL runs, since neither set of names exists in
a netlist.

Constants that no input can reach leave mutants that no port shows, and so
can a gate that loads a group in cycles in which nothing reads it. Each
such survivor of the sign-off's function runs is listed in
``tests/cases/survivors/survivors.json`` with the change it makes and its
answer. ``make mutant-proofs`` synthesizes each entry that has a verdict and
proves it equivalent to the unchanged RTL, or shows that it differs where a
test at another level catches it. ``make survivor-tests`` runs each entry
that names a failure through the engine unit test, which must fail with it.
