Llanquihue-CFR interface
========================

This document gives everything that is seen at the ports and registers of
``cfr``. The arithmetic that produces the output samples is in the plan
(Llanquihue-CFR plan, Number formats), and the reference model computes it
bit-exactly.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 1474.56 MHz
   * - ``clk_cfg``
     - 1
     - in
     - 
     - register clock, 737.28 MHz, rising edges aligned with ``clk``
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``rst_cfg_n``
     - 1
     - in
     - async
     - register bank reset, active low
   * - ``grid_tdata``
     - 64
     - in
     - ``clk``
     - two tones of one antenna
   * - ``grid_tvalid``, ``grid_tlast``
     - 1
     - in
     - ``clk``
     - 
   * - ``grid_tready``
     - 1
     - out
     - ``clk``
     - 
   * - ``coef_tdata``
     - 32
     - in
     - ``clk``
     - one coefficient in bits 23:0, bits 31:24 ignored
   * - ``coef_tvalid``, ``coef_tlast``
     - 1
     - in
     - ``clk``
     - 
   * - ``coef_tready``
     - 1
     - out
     - ``clk``
     - 
   * - ``out_tdata``
     - 64
     - out
     - ``clk``
     - two time samples of one antenna
   * - ``out_tid``
     - 4
     - out
     - ``clk``
     - antenna of the beat
   * - ``out_tvalid``, ``out_tlast``
     - 1
     - out
     - ``clk``
     - 
   * - ``out_tready``
     - 1
     - in
     - ``clk``
     - 
   * - ``cfg_awaddr``, ``cfg_araddr``
     - 12
     - in
     - ``clk_cfg``
     - byte address
   * - ``cfg_awvalid``, ``cfg_wvalid``, ``cfg_bready``, ``cfg_arvalid``,
       ``cfg_rready``
     - 1
     - in
     - ``clk_cfg``
     - 
   * - ``cfg_wdata``
     - 32
     - in
     - ``clk_cfg``
     - 
   * - ``cfg_wstrb``
     - 4
     - in
     - ``clk_cfg``
     - byte strobes
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``,
       ``cfg_rvalid``
     - 1
     - out
     - ``clk_cfg``
     - 
   * - ``cfg_bresp``, ``cfg_rresp``
     - 2
     - out
     - ``clk_cfg``
     - always OKAY (0)
   * - ``cfg_rdata``
     - 32
     - out
     - ``clk_cfg``
     - 
   * - ``cfg_irq``
     - 1
     - out
     - ``clk_cfg``
     - level, high while an enabled interrupt status bit is set
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - 24
     - in
     - 
     - scan chain inputs
   * - ``scan_out``
     - 24
     - out
     - 
     - scan chain outputs, driven low until scan is stitched

The AXI4-Lite port has no ``cfg_awprot`` or ``cfg_arprot``, because the
register bank makes no use of them.

Streams
-------

Every stream follows AXI4-Stream. A beat moves in a cycle in which both
``tvalid`` and ``tready`` are high. Every ``tready`` and ``tvalid`` output is
low from the cycle after its domain's reset is seen at the aligned reset
flop until that domain has left reset (Llanquihue-CFR plan, Clocks, resets
and modes), and the core accepts nothing during that time.

Grid input
~~~~~~~~~~

A grid beat carries tones ``2t`` (bits 31:0) and ``2t + 1`` (bits 63:32)
of one antenna, each as I in the low and Q in the high half. A symbol is
2,304 beats, antenna 0 to 15, 144 beats an antenna, with ``grid_tlast`` on
the last beat. A symbol's first beat is accepted only while the enable bit
is set, the core-reset bit is clear and the previous symbol's final pass
has read its last grid word. The later beats are accepted whatever the
enable bit, but the first iteration starts only while it is set
(Registers).

Within a symbol, ``grid_tready`` is low in every cycle in which the lanes
hold the macro that the next tone is written to. The number of such cycles
in a row has no bound in this interface. It depends on the slot schedule,
on the lanes' reads and write buffers and on where the source's pauses
fall, and a source must be able to wait for any number of cycles. The rate
is a property of the schedule, which does not depend on the data. With a
complete coefficient set, the enable bit set, ``out_tready`` high and a
beat offered in every cycle, the 2,304 beats of a symbol take, from the
first beat taken to the last, both counted, the cycles below. A symbol
behind another is offered before the other's final pass releases the grid.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - from idle
     - behind another symbol
   * - 2
     - 4,526 cycles
     - 4,392 cycles
   * - 1
     - 4,209 cycles
     - 4,183 cycles

The first iteration thus leaves the input about one beat in two cycles,
and a source that cannot wait must buffer what it sends faster than that
(``make grid-rate``, run 027).

A ``grid_tlast`` on any beat but the 2,304th, or its absence on the
2,304th, is a framing error. The symbol is discarded, the grid framing
status bit is set, and the stream then discards beats up to and including
the next ``grid_tlast``, also when the failing beat carried ``grid_tlast``
itself. Each beat discarded after the failing beat is counted in
``GRID_DISCARD``. The beats of the discarded symbol are not. ``busy``
falls within a few cycles of the failing beat if the symbol's first
iteration has not started, and otherwise when its schedule stops at the
next slot boundary. It stays high while an earlier symbol is still in
flight.

Coefficient input
~~~~~~~~~~~~~~~~~

A coefficient beat carries one coefficient in bits 23:0 (I in 11:0, Q in
23:12). A set is 384 beats in antenna, group, user order (user fastest,
then group, then antenna), with ``coef_tlast`` on the last beat. A set is
written to the slot that ``active_slot`` does not name. A reset of ``clk``
empties both slots and makes slot 0 active. ``coef_tready`` waits
for ``coef_tvalid``: it rises no earlier than the cycle after ``coef_tvalid``
is first seen high, and it is low in a cycle whose previous cycle had
``coef_tvalid`` low, so each burst of beats starts one cycle after its
first valid. ``coef_tready`` is also low while no slot is free (one slot
active and the other holding a complete set that is waiting for the next
symbol), and while the core-reset bit is set.

A set becomes active at the start of a symbol's first iteration, which
comes at the earliest once antenna 0 is loaded. A set completed before
that start applies to that symbol, and a later one to the next symbol. If a second complete set arrives before the first is activated,
the stream waits (``coef_tready`` low) until the swap frees a slot. A
symbol whose iteration would start while no complete set has ever been
received waits with its grid loaded until one arrives.

A ``coef_tlast`` in the wrong place is a framing error: the partial set is
discarded, its slot stays free, the coefficient framing status bit is set,
and the stream discards beats up to and including the next ``coef_tlast``,
also when the failing beat carried ``coef_tlast`` itself. Each beat
discarded after the failing beat is counted in ``COEF_DISCARD``. The beats
of the partial set are not.

A stream that ``RESUME`` marks (Reset behaviour) counts each beat that it
discards in ``GRID_DISCARD`` or ``COEF_DISCARD`` and sets no framing bit.

Output
~~~~~~

An output beat carries time samples ``2t`` (bits 31:0) and ``2t + 1``
(bits 63:32) of the antenna in ``out_tid``, I low and Q high. Each antenna
gives 256 beats in time order, and ``out_tlast`` marks its last beat.
Beats of two antennas may interleave. The order within one antenna is
fixed. ``out_tdata``, ``out_tid`` and ``out_tlast`` stay stable while
``out_tvalid`` is high and ``out_tready`` low. Backpressure stalls the
whole core through the hold (Llanquihue-CFR plan, Hold) and loses nothing.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of unlisted addresses
return 0, and writes to them are ignored. Bits outside a register's fields
read 0. Write strobes apply per byte to read-write registers and to
``COMMAND``. Every write and read completes with
OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43465202
     - 31:8 ``0x434652``, 7:0 ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``enable``: symbols may start
   * - 0x008
     - ``COMMAND``
     - WO
     - 
     - 0 ``clear_core_reset``, 1 ``clear_status``, 2 ``inject``; writing 1
       to a bit issues that command, reads return 0; ``clear_core_reset``
       has no effect while ``core_reset`` is clear
   * - 0x00C
     - ``RESUME``
     - RW
     - 0
     - 0 ``grid_mid_packet``, 1 ``coef_mid_packet``: sampled by
       ``clear_core_reset``
   * - 0x010
     - ``STATUS``
     - RO
     - 
     - 0 ``core_reset``, 1 ``busy``, 2 ``slot_valid[0]``, 3
       ``slot_valid[1]``, 4 ``active_slot``, 5 ``grid_framing``, 6
       ``coef_framing``, 7 ``ded``, 8 ``symbol_done``
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 8:5 enables for ``STATUS`` bits 8:5, in the same positions
   * - 0x018
     - ``CLIP_LEVEL``
     - RW
     - 0xFFFF
     - 15:0 clip level ``C``
   * - 0x01C
     - ``RESIDUAL_GAIN``
     - RW
     - 5
     - 3:0 ``G``; values over 9 are taken as 9, and reads return the value
       written
   * - 0x020 + 8u
     - ``USER_MOD[u]``
     - RW
     - 0
     - 1:0 modulation code of user ``u`` (0 to 3)
   * - 0x024 + 8u
     - ``USER_PREF[u]``
     - RW
     - 0
     - 31:0 reference power of user ``u``
   * - 0x040
     - ``SEC_COUNT``
     - RO
     - 0
     - 15:0 corrected single-bit errors, saturating
   * - 0x044
     - ``DED_COUNT``
     - RO
     - 0
     - 15:0 double-bit errors, saturating
   * - 0x048
     - ``GRID_DISCARD``
     - RO
     - 0
     - 15:0 grid beats discarded, saturating
   * - 0x04C
     - ``COEF_DISCARD``
     - RO
     - 0
     - 15:0 coefficient beats discarded, saturating
   * - 0x050
     - ``SYMBOL_CYCLES``
     - RO
     - 0
     - 15:0 cycles of the last completed symbol, from the cycle of its
       first grid beat to that of its last output beat, both counted,
       saturating
   * - 0x054
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - 15:0 completed symbols, wrapping
   * - 0x058
     - ``INJECT``
     - RW
     - 0
     - 10:0 word, 12:11 macro (0 to 2), 14:13 lane mask, 20:15 first bit,
       26:21 second bit, 27 ``double``
   * - 0x05C
     - ``LIMITED_TONES``
     - RO
     - 0
     - 8:0 ``first``, 24:16 ``second``: tones of the last completed symbol
       whose tone scale was below 8 in the first (``s1``) and the second
       iteration (``s2``), each 0 to 288; from release 1.1

``STATUS`` bits 0 and 5 to 8 are sticky in the ``clk`` domain.
``core_reset`` is set by a reset of ``clk`` and cleared only by
``clear_core_reset``. Bits 5 to 8 are cleared by ``clear_status``, which
also clears the four event counters (``SEC_COUNT`` to ``COEF_DISCARD``) but
not ``SYMBOL_CYCLES``, ``SYMBOL_COUNT`` or ``LIMITED_TONES``. ``symbol_done`` is set when a symbol's last
output beat moves. ``busy`` is high from a symbol's first grid beat to its
last output beat, or to its discard after a framing error.
``slot_valid[i]`` is high while slot ``i`` holds a complete set, and
``active_slot`` names the slot in use. The swap at a symbol start clears
``slot_valid`` of the slot that it frees. ``cfg_irq`` is the
OR of ``STATUS`` bits 5 to 8 each ANDed with its enable.

``LIMITED_TONES`` counts, for each iteration of a symbol, the tones at
which the budget check chose a tone scale below 8 (Llanquihue-CFR plan,
Budget check and tone scale), so that software can see how often the EVM
budget limits the clipping that ``CLIP_LEVEL`` and ``RESIDUAL_GAIN`` ask
for. Both fields are loaded in the same ``clk`` cycle as ``SYMBOL_COUNT``
is incremented, one cycle after ``SYMBOL_CYCLES`` takes the new length,
when the symbol's last output beat has moved. A symbol that is discarded
after a framing error leaves the register unchanged. A read during a symbol returns the counts of the symbol before
it, and both fields of one read always belong to the same symbol. To pair
the counts with a symbol, software reads ``SYMBOL_COUNT`` before and after
``LIMITED_TONES`` and repeats the read if the two differ. The register
reads 0 after power-on and after a reset of ``clk``, and a reset of
``clk_cfg`` or ``clear_status`` leaves it unchanged.

A grid word holds the sample in bits 31:0 and the seven check bits of a
Hsiao (39,32) code in bits 38:32 (Llanquihue-CFR units, Grid words
and macros), and the bit numbers of ``INJECT`` count over these 39 bits. Every
read that corrects a word counts it in ``SEC_COUNT``, so a single error in
a working-grid word is counted once by each iteration.

``inject`` copies ``INJECT`` and arms a one-shot error injection in each
macro group of the lane mask (bit ``g`` selects group ``g``; group 0 holds
macros 0 to 2 and serves lane 0, group 1 macros 3 to 5 and lane 1): the
next write to that word of that macro of the group has the first bit (0 to
38) inverted, and also the second bit when ``double`` is set. A later write
of ``INJECT`` changes only the next injection. A new ``inject`` replaces
the armed injections of both groups. With ``LANES = 1``, antenna ``a``
uses group ``a mod 2`` with ``ai = a / 2`` in the word formulas
(Llanquihue-CFR plan, Memories), and its reorder buffer is buffer
``a mod 2`` of that group.

``CLIP_LEVEL``, ``RESIDUAL_GAIN``, ``USER_MOD`` and ``USER_PREF`` are
sampled by the core at the start of each symbol's first iteration, which
comes at the earliest once antenna 0 is loaded. A write completed before
that start applies to that symbol, and a later one to the next symbol.
A symbol's first beat and the start of its first iteration both need
``enable``. A symbol whose first iteration has started runs to its end
whatever ``enable`` does.

An event shows in ``STATUS`` and the counters within 8 ``clk`` cycles, and
a command acts within 8 ``clk`` cycles of its write's handshake.

Each command bit is a toggle in the register bank, inverted by a write of
1, and the core acts once on each change. A write to ``COMMAND`` with
several bits set issues each command once.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a grid input write and a lane access on one grid macro in one cycle
     - the lane access goes first; the input beat waits with ``grid_tready``
       low
   * - a lane write and a lane read on one grid macro
     - the read goes first; the write waits in the macro's write buffer,
       and a full buffer raises the hold
   * - a coefficient set completed during a symbol
     - it fills the slot that ``active_slot`` does not name and applies to
       that symbol if completed before its first iteration starts, else to
       the next symbol
   * - a register write during a symbol
     - it applies to that symbol if completed before its first iteration
       starts, else to the next symbol
   * - two SEC-DED events in one cycle (two lanes)
     - both are counted
   * - ``clear_status`` in the cycle of a counted event
     - the clear wins, and the event is not counted
   * - an AXI4-Lite write and read in the same cycle
     - both complete; the order between them is free
   * - a reset of ``clk`` during a transfer
     - see Reset behaviour
   * - a reset of ``clk_cfg`` during a transfer
     - see Reset behaviour

Reset behaviour
---------------

A reset of ``clk`` alone aborts the symbol in flight, discards the grid and
the output FIFO, returns both coefficient slots to empty and sets
``core_reset``. ``grid_tready`` and ``coef_tready`` stay low until software
issues ``clear_core_reset``. The command samples ``RESUME``: a stream whose
bit is set discards beats up to and including its next ``tlast``, and a
stream whose bit is clear takes its next beat as the first of a packet. An
output packet in progress ends without ``out_tlast``, and ``out_tvalid``
stays low from the reset on. The register bank is not affected and keeps
its settings. The counters, sticky bits and ``LIMITED_TONES`` in the ``clk`` domain
return to 0, so that ``STATUS`` reads 0x1 (``core_reset`` alone) after the reset, as
it does after power-on.

A reset of ``clk_cfg`` alone returns every register to its reset value,
drops any AXI4-Lite transaction in progress, and holds every AXI4-Lite
ready and valid output low until it ends. The core finishes a symbol in
flight with the configuration sampled at its start and starts no further
symbol until ``enable`` is set again. The stream ports are not affected.

While either domain is in reset, the core takes no command, and the reset
of one domain issues no command to the other.

Each reset input must be held low over at least two rising edges of its
clock. The aligned reset then lasts at least three edges after the unit
clock gates open (Llanquihue-CFR plan, Clocks, resets and modes).
