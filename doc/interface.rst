Pindus-FSD interface
====================

Pindus-FSD connects to the inner receiver's data spine through two
AXI4-Stream inputs (R load and received vectors) and one AXI4-Stream output
(LLRs), and to software through an APB4 register block. The data formats,
the detection and the framing rules are those of the Pindus-FSD
specification.

Top ports
---------

All stream ports are AXI4-Stream and are timed to ``clk``. The APB4 ports are
timed to ``pclk``. ``NUM_ENGINES`` is 6 unless the build says otherwise, and
``SCAN_CHAINS = 4 x NUM_ENGINES + 6``.

The budget of a port is its input or output delay, the share of its clock's
period taken outside the block. Delays are counted from the mean clock
arrival at the port registers, and every minimum delay is 0. Each budget
holds in both revisions, at 0.909 ns and at 0.877 ns.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous
     - core reset, active low, asynchronous at the pin
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - asynchronous
     - APB reset, active low, asynchronous at the pin
   * - ``s_rld_tdata``
     - in
     - 256
     - ``clk``
     - 50%
     - R load, two beats a tone
   * - ``s_rld_tvalid``
     - in
     - 1
     - ``clk``
     - 50%
     -
   * - ``s_rld_tready``
     - out
     - 1
     - ``clk``
     - 50%
     -
   * - ``s_rld_tlast``
     - in
     - 1
     - ``clk``
     - 50%
     - ends a tile
   * - ``s_rxv_tdata``
     - in
     - 128
     - ``clk``
     - 45%
     - received vectors
   * - ``s_rxv_tvalid``
     - in
     - 1
     - ``clk``
     - 45%
     -
   * - ``s_rxv_tready``
     - out
     - 1
     - ``clk``
     - 45%
     -
   * - ``s_rxv_tlast``
     - in
     - 1
     - ``clk``
     - 45%
     - ends a symbol
   * - ``m_llr_tdata``
     - out
     - 192
     - ``clk``
     - 40%
     - LLR words
   * - ``m_llr_tvalid``
     - out
     - 1
     - ``clk``
     - 40%
     -
   * - ``m_llr_tready``
     - in
     - 1
     - ``clk``
     - 40%
     -
   * - ``m_llr_tlast``
     - out
     - 1
     - ``clk``
     - 40%
     - ends a symbol
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 40%
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 40%
     -
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - ``pclk``
     - 40%
     - ``apb_pprot`` is ignored
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - 40%
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - ``clk``
     - 0 in ``func``, 30% in ``shift``
     - scan shift enable, test mode (1 throughout scan test)
   * - ``scan_in``, ``scan_out``
     - in/out
     - ``SCAN_CHAINS``
     - ``clk`` or ``pclk`` by chain
     - ``shift`` only
     - chains ``4e`` to ``4e+3`` are engine ``e``'s, the last six the top's

Pin placement
~~~~~~~~~~~~~

The three streams are on the south edge, which abuts the inner-receiver data
spine. Their order follows the port lists of the neighboring blocks on the
spine, with each bus in one contiguous group. The APB ports, the clocks, the
resets and the test ports are on the west edge. Every port of ``fsd_engine``
is on its south edge, which faces the top's strip.

Stream interfaces
-----------------

Each stream has ``tdata``, ``tvalid``, ``tready`` and ``tlast`` and no other
AXI4-Stream signal. A transfer takes place at a rising edge of ``clk`` at
which ``tvalid`` and ``tready`` are both high. The stream outputs
(``s_rld_tready``, ``s_rxv_tready`` and the ``m_llr_t*`` outputs) come from
registers, gated only by the synchronized reset, and depend on no input in
the same cycle. Once ``m_llr_tvalid`` is high it stays high, with
``m_llr_tdata`` and ``m_llr_tlast`` unchanged, until the word is taken or
``rst_n`` asserts. The sources must hold each offered beat in the same way,
and the detector does not check them for it.

Every interface can take one transfer a cycle. At full throughput the
detector takes 0.375 R beats, 0.375 received vectors and 0.375 LLR words a
cycle with six engines, and either side's ready may be low in any cycle.

R load
~~~~~~

A tone is two beats, beat 0 then beat 1. ``s_rld_tready`` can be low while
the engine that takes the next tone has no free bank and around the bus
cycle in which the deal sends a tile end. After a core reset it stays low
until the core is ready (``STATUS.CORE_READY``).

Received vectors
~~~~~~~~~~~~~~~~

Every symbol belongs to the oldest tile whose two symbols have not both
ended, and its vectors go to the engines only once that tile's R has ended.
The input takes up to two vectors ahead of that, which wait there, and
``s_rxv_tready`` then stays low until the tile's R has ended. After a
core reset ``s_rxv_tready`` rises with ``s_rld_tready`` once the core is
ready, so both are high while the detector is idle and no R has been sent.
``s_rxv_tready`` can also be low while the engine that takes the next vector
has no free ring entry, while the deal pads a short symbol, in the idle
cycles that keep two vectors to one engine apart, and for one cycle at the
start of each tile. Vectors beyond a symbol's length are accepted and
dropped up to and including the next ``s_rxv_tlast``, whether or not the
next tile's R has ended.

LLR output
~~~~~~~~~~

The words come in tone order, ``n`` to a symbol for a tile of ``n`` tones,
with ``m_llr_tlast`` on the last. ``m_llr_tready`` may stay low for any
time. Every engine then stops when its merge entries are full, and no word
is lost.

A tone's word is valid at the port at most 64 cycles after the edge that
accepts its received vector, provided that its tile's R ended before that
edge, every earlier word has been taken and ``m_llr_tready`` is high. The
bound is 62 cycles when the tile's last R beat was accepted at least three
cycles before that edge.

APB interface
-------------

The register block answers every access with no wait state. Byte strobes
apply to writes. An address outside the table reads 0, ignores writes and
answers with ``apb_pslverr`` high.

Only the six offsets in the register table are mapped. Every other value of
``apb_paddr``, including one whose two low bits are not 0, is outside the
table. Strobe ``apb_pstrb[i]`` enables bits ``8i+7 : 8i`` of a write. A write
to a read-only register is ignored and completes without an error. Reserved
bits read 0 and ignore writes. A read has no side effect.

``apb_pready`` is low while the synchronized ``presetn`` is low. An access
that starts in that time, including one in the first cycles after
``presetn`` rises at the pin, is held with wait states until the
synchronizer releases and then completes as usual.

Engine partition ports
----------------------

Every port of ``fsd_engine`` is timed to ``clk``, and every wide port is
registered inside the engine. Credits are one-cycle pulses. The input and
output delays are the engine port budgets of the specification.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in/out
     - 4
     - the engine's four scan chains
   * - ``rld_valid``, ``rld_data``
     - in
     - 1, 256
     - one R beat of this engine's next tone, beat 0 then beat 1
   * - ``rld_tile_end``
     - in
     - 1
     - closes the tile in the loading bank, never with ``rld_valid``
   * - ``rld_bank_credit``
     - out
     - 1
     - a bank was freed, two credits after reset
   * - ``rxv_valid``, ``rxv_data``, ``rxv_pad``
     - in
     - 1, 128, 1
     - one received vector, at least two cycles after the previous one
   * - ``rxv_credit``
     - out
     - 1
     - a ring entry was freed, 128 credits after reset
   * - ``llr_valid``, ``llr_data``
     - out
     - 1, 192
     - one LLR word
   * - ``llr_credit``
     - in
     - 1
     - a merge entry was freed, five credits after reset
   * - ``cfg_mod``, ``cfg_scale``, ``cfg_clip``
     - in
     - 8, 10, 5
     - the tile's configuration, sampled with ``rld_tile_end``
   * - ``eng_ready``
     - out
     - 1
     - out of reset and able to take a tile
   * - ``sts_perm_error``
     - out
     - 1
     - pulse for a tone whose ``perm`` is not a permutation

The deal sends the beats of an engine's tones in address order from 0, and
only into a bank for which it holds a credit of that engine. In the cycle
of ``rld_tile_end``, ``cfg_mod``, ``cfg_scale`` and ``cfg_clip`` carry the
configuration of the tile being closed, and in every other cycle they are
free. A padding
vector has ``rxv_pad`` high and ``rxv_data`` 0. ``llr_valid`` is high for
one cycle a word, in the engine's detection order (the tile's first symbol,
then its second, by address). ``llr_data`` holds that word until the next
``llr_valid``. After reset it holds a value of no meaning until the first
word. ``sts_perm_error`` pulses for every tone
with a bad ``perm``. The number of pulses for one tone is free, because
``ERR`` keeps one bit. ``eng_ready`` is low in reset.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46530001
     - identification
   * - 0x004
     - ``PARAM``
     - RO
     - ``NUM_ENGINES``, 64 in bits 15:8
     - ``[3:0]`` engines, ``[15:8]`` tones an engine holds in a tile
   * - 0x008
     - ``CFG_MOD``
     - RW
     - 0x000000FF
     - ``[2s+1:2s]`` modulation of stream ``s``
   * - 0x00C
     - ``CFG_LLR``
     - RW
     - 0x001F0100
     - ``[9:0]`` scale, ``[20:16]`` clip
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` CFG_BUSY, ``[1]`` CORE_READY
   * - 0x014
     - ``ERR``
     - RW1C
     - 0
     - ``[0]`` RLD_TLAST_ODD, ``[1]`` RLD_LONG, ``[2]`` RXV_SHORT,
       ``[3]`` RXV_LONG, ``[4]`` PERM

With six engines ``PARAM`` reads 0x00004006. The reset values of
``CFG_MOD`` and ``CFG_LLR`` select 256-QAM on every stream, a scale of 256
and a clip of 31.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ``CFG_MOD``
     - 1:0, 3:2, 5:4, 7:6
     - ``mod[0]`` to ``mod[3]``
     - 3 each
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - ``CFG_LLR``
     - 9:0
     - ``scale``
     - 256
     - LLR scale, unsigned
   * - ``CFG_LLR``
     - 20:16
     - ``clip``
     - 31
     - LLR magnitude limit

Reading either register returns the value last written, whether or not the
core holds it yet. Every write to either register starts a transfer of both
to the core, also a write whose strobes leave the value unchanged.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``CFG_BUSY``
     - 1 from a write to ``CFG_MOD`` or ``CFG_LLR`` until the core holds
       the values last written, and during the transfer that follows the
       release of either reset. The core takes new values only while no
       tile's first beat waits at the R input, so ``CFG_BUSY`` also stays 1
       while such a beat waits for free banks.
   * - 1
     - ``CORE_READY``
     - 1 while the core is out of reset, holds the configuration sent
       after its last reset, and every engine shows ``eng_ready``, which is
       when the stream readies may rise

Both bits follow the core up to eight ``pclk`` cycles late, because they
cross between the clocks.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``RLD_TLAST_ODD``
     - ``s_rld_tlast`` comes with beat 0 of a tone
   * - 1
     - ``RLD_LONG``
     - an R tile reaches ``64 x NUM_ENGINES`` tones without ``s_rld_tlast``
   * - 2
     - ``RXV_SHORT``
     - a symbol ends before the tile's length and is padded
   * - 3
     - ``RXV_LONG``
     - a symbol reaches the tile's length without ``s_rxv_tlast``
   * - 4
     - ``PERM``
     - a tone's ``perm`` is not a permutation of 0 to 3

A bit stays 1 until software writes 1 to it. Writing 0 leaves it unchanged.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one address
or resource, or says that their order is free.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - received-vector ring
     - the engine's read and a write from the deal in one cycle
     - The read goes first. The write waits one cycle in a holding register
       and goes in the next cycle, in which there is no read. The two-cycle
       spacing of vectors to one engine keeps the holding register free.
   * - R bank
     - a load and the detection of a tile
     - They never meet. The deal writes a bank only with that engine's bank
       credit, and the engine returns the credit after the bank's last read.
   * - engine R port
     - ``rld_tile_end`` and an R beat
     - Never in one cycle at the engine. At the top, ``s_rld_tlast`` with
       beat 1 ends the tile with that beat, which belongs to the tile it
       ends, and the deal sends the tile end in a later bus cycle.
   * - R stream
     - ``s_rld_tlast`` with beat 1 of tone ``64 x NUM_ENGINES - 1``
     - A normal end of a full tile. ``RLD_LONG`` is not set.
   * - configuration registers
     - an APB write during a configuration transfer
     - The register is updated at once and another transfer follows the one
       in progress. ``CFG_BUSY`` stays 1 until the core holds the values
       last written.
   * - configuration in the core
     - a new configuration and a tile's first beat in one cycle
     - The tile takes either the old or the new values as a whole, never a
       mix. A tile whose first beat is accepted after ``CFG_BUSY`` reads 0
       has the new values. Software that needs a given configuration for a
       tile waits for ``CFG_BUSY`` to read 0 before the tile's first beat.
   * - ``ERR``
     - a bit set and a write of 1 to it in the same cycle
     - The set wins and the bit stays 1.
   * - ``ERR``
     - a read in the cycle in which a bit is set
     - The order is free, so the read may return the bit as 0 or 1. A bit
       that reads 0 is set all the same and shows in the next read, and a
       clear of the bits read never clears it.
   * - ``ERR``
     - a second error of one kind before the first is cleared
     - The bit stays 1. The number of errors is not kept.
   * - ``ERR``
     - an error while ``presetn`` is low
     - The error is held in the core and sets its bit after the release.
   * - ``ERR`` and the LLR stream
     - an error and the LLR words of its tile
     - The order is free. The bit may show before the words leave, and
       shows at most 12 ``pclk`` cycles after the LLR word of the tone whose
       beat or vector caused it has left (for an R framing error, the
       tile's first word).
   * - credit counters
     - a returned credit and the use of a credit in one cycle
     - Both count, and the order is free.
   * - merge FIFO
     - a word from the engine and a read by the collection in one cycle
     - Both take place. The credits keep a full FIFO from a write.
   * - resets
     - ``rst_n`` and ``presetn`` together, released in either order
     - The order is free. After both releases the reset values of the
       registers are sent to the core, ``CFG_BUSY`` falls when they arrive,
       and the stream readies rise once every engine shows ``eng_ready``.

Framing errors at the end of a tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a tile of ``n`` tones, with tones and vectors numbered from 0, each
framing error behaves as follows when it meets the tile's last tone.

.. list-table::
   :header-rows: 1

   * - error
     - case
     - outcome
   * - ``RLD_TLAST_ODD``
     - ``s_rld_tlast`` with beat 0 of tone ``n - 1``
     - The ``tlast`` is ignored and the bit is set. The tile ends with that
       tone only if its beat 1 also carries ``tlast``. Otherwise the beats
       that follow join the tile, until ``tlast`` comes with a beat 1 or the
       tile reaches ``64 x NUM_ENGINES`` tones, which also sets
       ``RLD_LONG``.
   * - ``RLD_LONG``
     - beat 1 of tone ``64 x NUM_ENGINES - 1`` without ``s_rld_tlast``
     - The tile is closed with that beat and the bit is set. The next beat
       starts a new tile, which a later ``tlast`` ends as usual.
   * - ``RXV_SHORT``
     - ``s_rxv_tlast`` on vector ``n - 2``
     - Tone ``n - 1`` gets a padding vector and the bit is set. Its LLR word
       is 0 and carries ``m_llr_tlast``.
   * - ``RXV_LONG``
     - vector ``n - 1`` without ``s_rxv_tlast``
     - Vector ``n - 1`` closes the symbol and is detected as usual, and its
       LLR word carries ``m_llr_tlast``. The bit is set, and the vectors
       that follow are dropped up to and including the next
       ``s_rxv_tlast``, and the vector after that ``tlast`` starts the next
       symbol.

A ``PERM`` error on the tile's last tone has no effect on the framing.
