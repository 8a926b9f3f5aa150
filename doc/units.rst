Llanquihue-CFR units
====================

This document gives the boundaries between the units of ``cfr``, so that
each can be built and tested on its own. The arithmetic is in the plan
(Llanquihue-CFR plan, Number formats) and the port behaviour in the
interface specification. Every unit is clocked by ``clk`` unless it says
otherwise and takes a synchronous active-high reset ``rst`` from the
aligned reset flop of its domain. ``en`` is the inverse of the hold: a unit
that takes ``en`` advances none of its pipeline while ``en`` is low.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - notes
   * - ``u_rst_core``, ``u_rst_cfg``
     - ``cfr_reset_sync``
     - synchronizer kit cells ``sync_0`` and ``sync_1``, then the aligned
       flops ``aligned_0`` and ``aligned_1``
   * - ``u_cg_seq``, ``u_cg_macs``, ``u_cg_budget``, ``u_cg_coef``,
       ``u_cg_lane[l].u_cg``
     - ``cfr_clock_gate``
     - one gate a unit beside the clock root, ``u_icg``
       (``ICGx1_ASAP7_75t_R``) inside
   * - ``u_csr``
     - ``cfr_csr``
     - register bank, ``clk_cfg``
   * - ``u_status``
     - ``cfr_status``
     - command edge detection, sticky status and counters in ``clk``
   * - ``u_seq``
     - ``cfr_grid_seq``
     - owns ``u_grid_mem[0..5]`` through ``cfr_sram_2048x39``
   * - ``u_lane[l].u_core``
     - ``cfr_lane``
     - ``u_lane`` is the generate loop over the lanes; ``u_fft`` (``cfr_fft``, with ``u_delay256`` and ``u_delay128``),
       ``u_clip`` (``cfr_clip``)
   * - ``u_macs``
     - ``cfr_mac_array``
     - ``u_mac[0..3]`` (``cfr_mac``), ``u_coef_rf`` (``cfr_coef_rf``),
       ``u_acc_cur[0..1]`` through ``cfr_sram_256x128``
   * - ``u_budget``
     - ``cfr_budget``
     - owns ``u_acc_cum[0..1]`` and the tone-scale table
   * - ``u_coef``
     - ``cfr_coef_load``
     - owns ``u_coef_mem``

Macro wrappers
--------------

Each wrapper has the macro's own pins under the names ``ce``, ``we``,
``addr``, ``wdata`` and ``rdata`` (``cfr_sram_2048x39``,
``cfr_sram_256x128``), or ``wen``, ``waddr``, ``wdata``, ``ren``,
``raddr``, ``rdata`` (``cfr_regfile_128x64``, ``cfr_regfile_64x64``), and
the instance inside is named ``u_ram``. Read data appear on ``rdata`` after
the rising edge that follows the read, and stay until the next read. A
single-port macro reads and writes in one cycle only by writing; its read
data are then undefined. The wrapper's ``wmask`` pins on the register files
are tied high. Each wrapper also has an input ``scan_en``, wired to the
port of that name, which holds ``ce`` (or ``wen`` and ``ren``) low while it is
high, so that scan shift never writes a macro. The models in ``models/`` replace the kit's, whose
single-port write ORs the new word into the old one and whose register-file
models have the wrong ports.

``cfr_lane``
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``en``
     - in
     - 1
     - hold inverse
   * - ``scan_en``
     - in
     - 1
     - scan shift, passed to the wrappers of both delay memories
   * - ``in_valid``
     - in
     - 1
     - a sample enters the engine
   * - ``in_data``
     - in
     - 32
     - sample, I in 15:0 and Q in 31:16
   * - ``in_inverse``
     - in
     - 1
     - 1 for an inverse frame, 0 for a forward frame; constant within a
       frame
   * - ``in_clip``
     - in
     - 1
     - 1 for an inverse frame of an iteration, whose output goes to the
       clipper; constant within a frame
   * - ``clip_level``, ``gain``
     - in
     - 16, 4
     - the symbol's ``C`` and ``G``, stable during a symbol
   * - ``out_valid``
     - out
     - 1
     - an engine output sample, in natural order
   * - ``out_index``
     - out
     - 9
     - its bin (forward) or time (inverse) index
   * - ``out_inverse``, ``out_clip``
     - out
     - 1
     - the flags of the frame the sample belongs to
   * - ``out_data``
     - out
     - 32
     - inverse frame: the transform output; forward frame: the distortion
       ``sat16(F * 2^(9 - G))``
   * - ``res_valid``
     - out
     - 1
     - a gained residual, for frames with ``in_clip``
   * - ``res_index``
     - out
     - 9
     - its time index
   * - ``res_data``
     - out
     - 32
     - the gained residual ``sat16(r * 2^G)``

Every frame is exactly 512 valid samples. The engine's position counters
start at 0 after reset and count valid samples, so no frame marker is
needed. Gaps of any length may fall between or inside frames. The lane has
a fixed pipeline depth: a sample that enters in a cycle with ``en`` high
leaves ``P`` such cycles after the engine's inherent delay, and the sum of
the engine's and the clipper's pipeline depths is at most 48 cycles.

The engine is 19 cycles deep and the clipper 21. Element ``j`` of a frame
leaves on ``out_*`` 19 cycles with ``en`` high after element ``j + 511`` of
the input stream entered, and its residual leaves on ``res_*`` 40 such
cycles after it (lane unit testbench, with and without gaps and holds).
``out_valid`` and ``res_valid`` are high only in cycles with ``en`` high,
and the other outputs hold their values while ``en`` is low. The 511
outputs that follow a reset come from the empty delays and are never marked
valid, so the first valid output is element 0 of the first frame. The lane
registers ``clip_level`` and ``gain`` before use, so a change takes effect
two cycles later.

``cfr_grid_seq``
----------------

It owns the symbol and slot counters, the grid input, the six grid macros
and their write buffers, SEC-DED, the hold and the output FIFO and merge.
It drives both lanes, writes residuals into the reorder buffers, writes
each in-band distortion sample into the distortion grid and passes it to
the MAC array. The grid and output streams are the ports of ``cfr`` under
the same names.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``LANES``
     - parameter
     - 
     - 1 or 2, default 2
   * - ``scan_en``
     - in
     - 1
     - passed to the six macro wrappers
   * - ``reg_enable``, ``reg_clip_level``, ``reg_gain``
     - in
     - 1, 16, 4
     - ``enable``, ``clip_level`` and ``gain`` of the register bank
   * - ``core_reset``, ``cmd_clear_core_reset``, ``reg_resume_grid``
     - in
     - 1
     - from ``cfr_status``: the sticky bit, the clear pulse and ``resume``
       bit 0
   * - ``cmd_inject``, ``reg_inject``
     - in
     - 1, 28
     - the inject pulse and the ``INJECT`` fields
   * - ``busy``
     - out
     - 1
     - a symbol in flight, from its first accepted grid beat to its last
       output beat
   * - ``symbol_done``
     - out
     - 1
     - pulse three cycles after the last output beat of a symbol moves
   * - ``symbol_cycles``
     - out
     - 16
     - length of the last completed symbol, saturating
   * - ``grid_framing``, ``grid_discard``
     - out
     - 1
     - pulses: a framing error, and one grid beat discarded
   * - ``sec_events``, ``ded_events``
     - out
     - 2
     - corrected and double-bit errors found in the cycle, 0 to 3
   * - ``lane_in_valid``, ``lane_in_inverse``, ``lane_in_clip``
     - out
     - ``LANES``
     - ``in_valid``, ``in_inverse`` and ``in_clip`` of lane ``l`` in bit
       ``l``
   * - ``lane_in_data``
     - out
     - ``32 * LANES``
     - ``in_data`` of lane ``l`` in bits ``32l + 31 : 32l``
   * - ``clip_level``, ``gain``
     - out
     - 16, 4
     - the symbol's ``C`` and ``G`` for both lanes
   * - ``lane_out_valid``, ``lane_out_inverse``, ``lane_out_clip``,
       ``lane_res_valid``
     - in
     - ``LANES``
     - the lanes' flags, lane ``l`` in bit ``l``
   * - ``lane_out_index``, ``lane_res_index``
     - in
     - ``9 * LANES``
     - lane ``l`` in bits ``9l + 8 : 9l``
   * - ``lane_out_data``, ``lane_res_data``
     - in
     - ``32 * LANES``
     - lane ``l`` in bits ``32l + 31 : 32l``
   * - ``dist_*``
     - out
     - 
     - distortion stream to ``u_macs``, below
   * - ``iter_start``, ``symbol_start``
     - out
     - 1
     - pulses to the loader; ``symbol_start`` also to the budget unit
   * - ``window_start``, ``window_lane``, ``window_antenna``
     - out
     - 1, 1, 4
     - pulse and the lane and global antenna of the window that begins
   * - ``coef_ready``
     - in
     - 1
     - the loader holds a complete set
   * - ``scale_addr``
     - out
     - 18
     - tone read by lane ``l`` in bits ``9l + 8 : 9l``, from a register;
       lane 1's bits are 0 with one lane
   * - ``scale_data``
     - in
     - 8
     - its tone scale in bits ``4l + 3 : 4l``
   * - ``budget_done``
     - in
     - 1
     - the last tone scale of the iteration is written
   * - ``hold``
     - out
     - 1
     - registered; ``en = !hold`` for the lanes, the MAC array, the budget
       unit and the sequencer's own schedule

Distortion stream to ``u_macs``:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - ``dist_valid``
     - 1
     - an in-band distortion sample of one antenna and tone
   * - ``dist_data``
     - 32
     - the sample ``D``
   * - ``dist_tone``
     - 9
     - tone ``k``
   * - ``dist_antenna``
     - 4
     - global antenna
   * - ``dist_lane``
     - 1
     - lane that produced it (0 with one lane)
   * - ``dist_first``, ``dist_last``
     - 1
     - antenna 0 (write the current error) and antenna 15 (pass the
       result to the budget unit)
   * - ``dist_iter``
     - 1
     - 0 in the first iteration, 1 in the second

The stream comes from registers that advance with ``en``, so a sample is
taken in a cycle with ``dist_valid`` and ``en`` high, as the MAC array
expects. The two lanes never give a sample in the same cycle, which an
assertion checks. ``iter_start``, ``symbol_start`` and ``window_start``
are pulses of one cycle whatever the hold. ``iter_start`` marks the start
of both iterations but not of the final pass. ``window_start`` rises two
cycles after the cycle that takes bin 0 of the antenna's forward frame from
the lane, one cycle after that bin appears on ``dist_valid``. ``clip_level``
and ``gain`` are loaded from the register bank in the cycle after
``symbol_start``, and ``gain`` is taken as given, limited to 9 by the
register bank.

Lanes and schedule
~~~~~~~~~~~~~~~~~~

The schedule is the slot table of the plan (Llanquihue-CFR plan,
Schedule), with one position counter for both lanes that advances with
``en``. A slot is 16 cycles with ``lane_in_valid`` low, then 512 samples.
Idle and drain slots feed zeros as inverse frames with ``in_clip`` low. At
each boundary of the first iteration the hold stays high until every
antenna that the slot reads is loaded. Antennas are loaded in order, so
the loaded flags are kept as a count.

The lanes' outputs are taken only in cycles with ``en`` high. The
sequencer keeps a record of each frame it feeds and classifies the lane's
output by ``out_index`` and ``res_index`` (a new frame at index 0), not by
its own slot timing, so any lane depth is followed. Outputs with no record,
such as those of the frame before the first after a reset, are dropped.

Reads run ahead of the held lanes. Each lane has a queue of seven samples
between its reads and its ``in_data`` register; a read leaves its command
register the cycle after it is issued, the sample is in the queue six
cycles after the issue and reaches ``in_data`` when the schedule needs it.
The reads of a slot start only when the schedule has entered the slot, and
the credit of the queue keeps them at most seven samples ahead. A
reorder word must be written before the forward frame reads it, which
leaves the lanes a combined depth of engine and clipper of at most 51
cycles (sequencer unit testbench, basic run at 51 and 52 cycles). An
assertion checks every read of a reorder word against a write of it since
its last read.

Grid words and macros
~~~~~~~~~~~~~~~~~~~~~

A grid word holds the sample in bits 31:0 and seven check bits in 38:32.
The code is a Hsiao (39,32) code. Its 32 data columns are the columns of
weight 3 over the seven check bits but for those of rows 0, 1 and 2, rows
3, 4 and 5, and rows 0, 1 and 6, taken for data bits 0 to 31 in
lexicographic order of their rows (bit 0 has rows 0, 1 and 3, bit 31 rows
4, 5 and 6). A syndrome of odd weight counts as a corrected error
and corrects the data bit whose column it equals; a nonzero syndrome of
even weight counts as a double error and the data are used as read. Every
word is encoded at its macro's port, and each lane decodes two words a
cycle, so up to four events can fall in one cycle; ``sec_events`` and
``ded_events`` give at most three and carry the rest to the next cycles.

Each macro has a command register in front of its pins and an output
register after them. A read request wins the macro, then the macro's write
buffer, then the grid input. The write buffer holds four writes, taken from
three sources of the lane that owns the macro: residuals, distortion and
the write-back of ``X'``. The hold is raised when a buffer's writes, with
those of the present cycle and those that the lanes' present outputs make
in the next cycle, could exceed four.

An injection armed by ``cmd_inject`` applies to macro groups rather than
lanes (group 0 holds macros 0 to 2, group 1 macros 3 to 5), so that with one
lane the lane mask still selects a group. A new injection replaces the one
armed before, in both groups.

Grid input and output
~~~~~~~~~~~~~~~~~~~~~

The grid stream has a two-beat pipeline in front of the macros. The two
tones of a beat are written as soon as each one's macro is free.
``grid_tready`` is low for one cycle after every beat with ``grid_tlast``,
so that the next packet is accepted under the state that the last one
leaves. The first beat of a symbol needs ``reg_enable`` and a grid that the
previous symbol's final pass has released, which happens as the final pass
enters its drain slot. A framing error discards the symbol, and the stream
then drops beats up to and including the next ``grid_tlast``; each dropped
beat gives a ``grid_discard`` pulse, while the beats of the discarded
symbol itself give none. If the symbol has started its first iteration, the
schedule stops at the next slot boundary and the lanes' outputs of its
frames are dropped.

The output FIFO holds five beats, one of them in the output registers.
Lane 0's beats enter as they complete, and lane 1's wait a cycle when both
complete together. The hold is raised when the FIFO could be full in the
next cycle.

``symbol_cycles`` counts the cycles from the one in which the first grid
beat of the symbol moves to the one in which its last output beat moves,
both included. It is valid when ``symbol_done`` rises.

``cfr_mac_array``
-----------------

For each distortion sample it reads the four coefficients of the antenna's
group from the register file, forms the four users' products and
accumulates them into ``u_acc_cur``. For an antenna with ``dist_last`` it
passes the four users' completed current errors, the tone and
``dist_iter`` to the budget unit.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``en``
     - in
     - 1
     - hold inverse
   * - ``scan_en``
     - in
     - 1
     - holds the accumulator macros' chip enables low
   * - ``dist_*``
     - in
     - 
     - the distortion stream of ``cfr_grid_seq``
   * - ``rf_we``
     - in
     - 2
     - register file write enables, port 0 and port 1
   * - ``rf_waddr0``, ``rf_waddr1``
     - in
     - 7
     - entry written by each port; port 0 takes even entries only and
       port 1 odd entries only
   * - ``rf_wdata0``, ``rf_wdata1``
     - in
     - 24
     - coefficient written by each port
   * - ``pre_valid``
     - out
     - 1
     - a ``cur_valid`` follows exactly three cycles with ``en`` high later
   * - ``pre_tone``, ``pre_iter``
     - out
     - 9, 1
     - its tone and iteration
   * - ``cur_valid``
     - out
     - 1
     - the completed current errors of one tone
   * - ``cur_tone``, ``cur_iter``
     - out
     - 9, 1
     - its tone and ``dist_iter``
   * - ``cur_error``
     - out
     - 128
     - the four users' current errors, user ``u`` in bits
       ``32u + 31 : 32u``, I low

A sample is taken in a cycle in which both ``dist_valid`` and ``en`` are
high, so the sequencer holds a sample on the stream while ``en`` is low.
The same rule holds for ``cur_*`` into the budget unit: ``cur_valid`` and
``pre_valid`` are register outputs that stay high while ``en`` is low.
Counted in cycles with ``en`` high, a sample taken in cycle 0 loads the
register file's address registers, reads its coefficients in cycle 1,
reads its word of ``u_acc_cur`` in cycle 2, writes it back in cycle 5 and
appears on ``cur_*`` in cycle 5. The write-back latency is therefore three
active cycles, and the macro chip enables are gated with ``en``.

Register file entry ``e = 48 * lane + 24 * bank + 4 * group + user``, with
``bank = (antenna / LANES) mod 2``. Each of the four read ports serves one
user and has its own address register, which loads on every sample taken.
The loader writes two entries a cycle, one even and one odd. A bank is
written only by the fill that its window announced, so ``window_start`` of
antenna ``a`` must come after the last sample of antenna ``a - LANES`` was
taken and ``en`` has been high once since. An assertion checks that no
write lands on the bank of a sample that waits for its coefficient read,
and one that no accumulator macro is read and written in one cycle.

``cfr_budget``
--------------

It takes ``cur_*`` from the MAC array, reads the cumulative error from
``u_acc_cum`` (zero when ``cur_iter`` is 0), computes the tone scale and the
new cumulative error, writes both, and raises ``budget_done`` after the
last tone of the iteration (bin 511, tone 143, arrives last).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``en``
     - in
     - 1
     - hold inverse
   * - ``scan_en``
     - in
     - 1
     - holds the cumulative macros' chip enables low
   * - ``symbol_start``
     - in
     - 1
     - samples ``user_mod`` and ``user_pref`` and starts the budgets
   * - ``user_mod``
     - in
     - 8
     - ``USER_MOD[u]`` in bits ``2u + 1 : 2u``
   * - ``user_pref``
     - in
     - 128
     - ``USER_PREF[u]`` in bits ``32u + 31 : 32u``
   * - ``pre_*``, ``cur_*``
     - in
     - 
     - from the MAC array
   * - ``scale_addr``
     - in
     - ``9 * LANES``
     - tone read by lane ``l`` in bits ``9l + 8 : 9l``, from a register
   * - ``scale_data``
     - out
     - ``4 * LANES``
     - its tone scale in bits ``4l + 3 : 4l``, combinational
   * - ``budget_done``
     - out
     - 1
     - pulse of one cycle, in the cycle after tone 143's scale is written

The budgets ``B`` are computed one bit of ``K`` a cycle and are ready 45
cycles after ``symbol_start`` rises. An assertion checks that no tone arrives
before then. Counted in cycles with ``en`` high from the cycle that takes
``cur_valid`` (cycle 0), the unit registers ``cur_*`` at its input, reads
the word of ``u_acc_cum`` in cycle -1 on the announcement of
``pre_valid``, writes the tone scale at the end of cycle 4 and the
cumulative error in cycle 6. The write-back latency is therefore seven
active cycles. Only the first iteration skips the read. Assertions check
that each tone arrives as it was announced and that no cumulative macro is
read and written in one cycle.

The read ports are a multiplexer of 288 entries behind the sequencer's
address register. Synthesis estimates it at about 350 ps at SS, so the
sequencer registers ``scale_data`` before it uses it. An address above 287
reads an undefined value.

``cfr_coef_load``
-----------------

It takes the coefficient stream, writes sets into the free slot of
``u_coef_mem`` (word ``96 * slot + 6 * antenna + group``, user ``u`` in
bits ``24u + 23 : 24u``), keeps the slot state, swaps at ``symbol_start``,
and fills the register file on ``iter_start`` and ``window_start``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``coef_*``
     - 
     - 
     - the coefficient stream of the interface
   * - ``tvalid_seen``
     - in
     - 1
     - ``coef_tvalid`` of the previous cycle, from a register of the top on
       the free ``clk``; ``coef_tready`` is the loader's ready and this bit
   * - ``core_reset``
     - in
     - 1
     - the sticky core-reset bit of ``cfr_status``; ``coef_tready`` stays
       low while it is set
   * - ``clear_core_reset``, ``resume``
     - in
     - 1
     - the clear command and ``RESUME`` bit 1 as sampled by it; with
       ``resume`` set the stream discards up to its next ``coef_tlast``
   * - ``symbol_start``, ``coef_ready``
     - in, out
     - 1
     - swap and its condition, as in ``cfr_grid_seq``
   * - ``iter_start``, ``window_start``, ``window_lane``,
       ``window_antenna``
     - in
     - 1, 1, 1, 4
     - register file fills, as in ``cfr_grid_seq``
   * - ``coef_busy``
     - out
     - 1
     - high from the cycle after a fill request until its last entry is
       written
   * - ``rf_*``
     - out
     - 
     - the register file write ports of ``cfr_mac_array``
   * - ``framing``, ``discard``
     - out
     - 1
     - pulses to ``cfr_status``: a framing error, and one beat discarded
   * - ``slot_valid``, ``active_slot``
     - out
     - 2, 1
     - the slot state for ``STATUS``
   * - ``active``
     - out
     - 1
     - enable of the unit's clock gate, high in every cycle in which the
       loader changes state or one of its inputs asks it to

Sets are written to the slot that is not active. A slot counts as
complete from the cycle after its 384th beat, and ``coef_ready`` is high
while either slot is complete. ``symbol_start`` makes the other slot
active if it is complete and frees the old one. ``coef_tready`` is low
while the other slot is complete, during a core reset, and for a fourth
beat that would find the word buffer full. A core reset empties both
slots and makes slot 0 active.

A framing error drops the set and discards every later beat up to and
including the next ``coef_tlast``, also when the failing beat carried
``coef_tlast`` itself. Each beat dropped in this way, or after a clear
with ``resume`` set, gives one ``discard`` pulse. The beats of the
dropped set give none.

``iter_start`` fills bank 0 of lane 0 with antenna 0 and bank 0 of lane 1
with antenna 1 (with one lane, antenna 0 alone) from the active slot, after
a swap in the same cycle. ``window_start`` of antenna ``a`` on lane ``l``
fills the lane's other bank with antenna ``a + LANES`` if it exists. A
fill reads one memory word every second cycle and writes its four entries
in the next two cycles, so ``coef_busy`` stays high for 17 cycles after
the request of one antenna and 29 after that of two.
Reads of ``u_coef_mem`` win over the stream's writes, which wait in a
one-word buffer.

``cfr_status`` and ``cfr_csr``
------------------------------

``cfr_csr`` holds the registers in ``clk_cfg`` and inverts a command toggle
on each command write. ``cfr_status`` edge-detects the toggles in ``clk``,
keeps the sticky bits and counters, and passes them back as levels. Both
reset rules of the plan (Clocks, resets and modes) apply to the toggles.

``cfr_status`` takes every event as a pulse of one ``clk`` cycle, counted
once for each cycle in which it is high. A unit whose clock gate can close
must therefore keep its activity high in each cycle in which one of these
outputs is high, so that the pulse ends.

.. list-table::
   :header-rows: 1

   * - port
     - from
     - width
     - function
   * - ``busy``
     - ``u_seq``
     - 1
     - level, a symbol in flight, passed to ``STATUS``
   * - ``symbol_done``
     - ``u_seq``
     - 1
     - the last output beat of a symbol moves
   * - ``symbol_cycles``
     - ``u_seq``
     - 16
     - level, wired straight to ``SYMBOL_CYCLES``
   * - ``grid_framing``, ``grid_discard``
     - ``u_seq``
     - 1
     - a grid framing error, and a discarded grid beat
   * - ``sec_events``, ``ded_events``
     - ``u_seq``
     - 2
     - the number of corrected and of double-bit errors in the cycle, 0 to
       3
   * - ``framing``, ``discard``
     - ``u_coef``
     - 1
     - a coefficient framing error, and a discarded coefficient beat
   * - ``slot_valid``, ``active_slot``
     - ``u_coef``
     - 2, 1
     - levels, passed to ``STATUS``

It drives these back to the core:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - function
   * - ``core_reset``
     - 1
     - level, set by the ``clk`` reset and cleared the cycle after
       ``clear_core_reset``
   * - ``clear_core_reset``
     - 1
     - pulse
   * - ``resume``
     - 2
     - ``RESUME`` as sampled with the last ``clear_core_reset`` (bit 0
       grid, bit 1 coefficients)
   * - ``inject``
     - 1
     - pulse, with the ``INJECT`` fields as a level from ``cfr_csr``

The register bank gives ``enable``, ``clip_level``, ``gain`` (already
limited to 9), ``user_mod`` (8 bits, user ``u`` in bits ``2u + 1 : 2u``)
and ``user_pref`` (128 bits, user ``u`` in bits ``32u + 31 : 32u``) as
levels in ``clk_cfg``.

Each unit clock gate opens on the activity of its unit or on the aligned
reset. ``u_coef`` gives ``active``, which comes from registers only: the
port's ``coef_tready`` needs ``tvalid_seen``, so a beat is taken only in a
cycle whose gate is already open, and no stream input reaches the gate. The lanes, the MAC array and the budget
unit open on ``busy`` of ``u_seq`` until they give an activity of their
own. The gate of ``u_seq`` stays open until the sequencer gives an
``active`` that also covers its idle handshakes, its command pulses and the
cycle after each event pulse.

Release 1.2 ports
-----------------

The ECO of release 1.2 (plan, Release 1.2 ECO) adds these ports, in the
patched RTL only.

.. list-table::
   :header-rows: 1

   * - unit
     - port
     - dir
     - width
     - function
   * - ``cfr_budget``
     - ``limited_tones``
     - out
     - 18
     - tones with a tone scale below 8 in the last completed pair of
       iterations, first in bits 8:0 and second in bits 17:9, a register
       loaded by the second ``budget_done`` pulse of a symbol
   * - ``cfr_budget``
     - ``limited_toggle``
     - out
     - 1
     - inverted whenever ``limited_tones`` is loaded
   * - ``cfr_status``
     - ``limited``, ``limited_toggle``, ``limited_tones``
     - in, in, out
     - 18, 1, 18
     - the budget unit's output and toggle, and the register loaded from
       the head of a two-entry queue on ``symbol_done``, cleared by the
       ``clk`` reset
   * - ``cfr_csr``
     - ``limited_tones``
     - in
     - 18
     - level, read at 0x05C as bits 8:0 and 24:16

The budget unit's gate is open whenever it counts, since it opens on
``busy``. Its output and toggle keep their values with the gate closed,
and ``cfr_status``, on the free clock, sees each change of the toggle once
and queues the output that came with it.

In the patched RTL, ``slot_ready`` of ``cfr_seq_sched`` is a registered pulse, high in
the cycle after the schedule starts counting a slot's gap. A feed starts
the slot's reads on it and no longer tests the loaded antenna count
itself. ``clear_core_reset`` of ``cfr_status`` pulses only while
``core_reset`` is set.
