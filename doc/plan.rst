Llanquihue-CFR plan
===================

Llanquihue-CFR is the crest-factor reduction block of the baseband ASIC in a
16T16R massive-MIMO radio unit. It takes one precoded OFDM symbol as a
frequency-domain grid of 16 antennas by 288 tones, clips the time-domain
peaks of every antenna in two iterations while holding the error that each
of four users receives within the EVM budget of its modulation wherever the
16-bit arithmetic does not saturate (Budget check and tone scale), and
streams the symbol out in the time domain. The block is hardened as one flat ASAP7
macro. The level and the top module are both named ``cfr``.

The carrier is one 10 MHz NR carrier at 30 kHz subcarrier spacing (24
resource blocks, 288 tones) on a 512-point FFT at 15.36 Msps. The core clock
runs at 96 times the sample rate.

This document is the specification. The register map, port behaviour and
every rule that a testbench needs to check the block from its pins are in
the interface specification (Llanquihue-CFR interface, all sections). The
reference model in ``model/`` implements the arithmetic below bit-exactly,
and the RTL matches it.

Sizing
------

The sizing parameter is ``LANES``, the number of transform lanes, with a
range of 1 to 2. The block is built with ``LANES = 2``. Every figure in this
document is for two lanes unless it says otherwise.

``LANES`` stays at 2 because one lane takes 45,249 cycles a symbol in the
reference model's schedule, against the goal of 26,000 (two lanes take
25,190). At ``LANES = 2`` synthesis gives 147,778 cells, 28,956 of them
registers, against the early estimate of 84,000. The limits cap the planned
count at 168,000, and sign-off's size check allows 1.5 times that. The cells
by unit (synthesis of the frozen RTL, run 013):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops and clock gates
     - area (um2)
   * - ``u_lane[0]``, ``u_lane[1]`` (each)
     - 37,174
     - 8,706
     - 5,806
   * - ``u_budget``
     - 40,004
     - 6,714
     - 5,799
   * - ``u_seq``
     - 14,961
     - 4,586
     - 2,517
   * - ``u_macs`` without the register file
     - 12,861
     - 1,476
     - 1,858
   * - ``u_macs.u_coef_rf``
     - 2,923
     - 2,712
     - 795
   * - ``u_coef``, ``u_csr``, ``u_status``, resets and top
     - 2,665
     - 917
     - 398
   * - total
     - 147,762
     - 33,817
     - 22,980

The table counts the synthesized netlist as the flow reads it, with the
4,862 clock gates among the sequential cells, so its total differs by a few
cells from synthesis's own count. The outline (Floorplan derivation) is
derived from the cell area of this netlist.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk``
     - 678.168 ps (1474.56 MHz)
     - chip clock root
     - datapath, memories, grid, coefficient and output streams
   * - ``clk_cfg``
     - 1356.336 ps (737.28 MHz)
     - the same root divided by two in the chip's clock controller, rising
       edges aligned with ``clk``
     - AXI4-Lite port and the register bank

Both clocks enter on their own ports and are timed against each other as
synchronous clocks. Paths between the register bank and the core are
ordinary single-cycle paths of ``clk``, and no synchronizer sits between
them. Because a ``clk_cfg`` flop samples only every second ``clk`` edge, no
one-cycle pulse crosses in either direction. Event counters, sticky status
bits and the symbol cycle count live in the ``clk`` domain and are read by
the register bank as stable values. Commands from the register bank are
toggles, which the core edge-detects in ``clk``.

The skew between the two clock ports at the macro boundary must stay within
30 ps (integration notes, Clocks). The constraints add this figure to the
setup and hold uncertainty of every path between the two clocks, in both
directions.

Each domain has its own asynchronous active-low reset, ``rst_n`` for ``clk``
and ``rst_cfg_n`` for ``clk_cfg``. Each passes through a reset synchronizer
of two flops (asynchronous assertion, release after two edges of its clock)
and then through two more flops of its clock. Assertion and release of the
last flop are both aligned to the clock. Every synchronous reset, every
clock-gate override and every ready and valid mask is driven from that last
flop, so a reset of one domain changes no handshake or level that the other
domain or a neighbour samples inside its setup window. Every other flop is
reset synchronously, because the ASAP7 scan flop has no reset pin.

The unit clock gates are forced open while the aligned reset is asserted,
and the aligned reset lasts at least three edges after the gates open, so
gated flops see their reset.

A reset of ``clk`` alone aborts the symbol in flight, discards the grid and
the output FIFO, and returns both coefficient slots to empty. An output
packet in progress ends without ``out_tlast``. The core sets its sticky
core-reset bit, which keeps ``grid_tready`` and ``coef_tready`` low and
stops new symbols until software clears it. The clear command also states,
for each input stream, whether its source was left in the middle of a
packet. A stream marked so discards beats up to and including its next
``tlast`` and counts them. A stream not marked so takes its next beat as the
first beat of a packet. The register bank keeps its settings.

A reset of ``clk_cfg`` alone returns the registers to their reset values and
drops any AXI4-Lite transaction in progress. The core finishes the symbol in
flight with the configuration that it sampled at that symbol's start, and
starts no further symbol until software enables it again, because the enable
bit resets to 0.

While either domain is in reset, the core's edge detectors load the present
value of every command toggle, so the reset of one side never creates or
loses a command on the other.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - clocks
     - case analysis
   * - ``func``
     - ``constraints/cfr_func.sdc``
     - ``clk``, ``clk_cfg`` as above
     - ``scan_en = 0``
   * - ``shift``
     - ``constraints/cfr_shift.sdc``
     - ``clk`` and ``clk_cfg`` both driven by the tester at 5.0 ns
       (200 MHz), in phase
     - ``scan_en = 1``

Number formats
--------------

Samples are 16-bit two's complement I and Q, coefficients 12-bit two's
complement I and Q with 11 fractional bits. A sample word holds I in bits
15:0 and Q in bits 31:16. A coefficient word holds I in bits 11:0 and Q in
bits 23:12.

Every arithmetic step rounds half up and saturates. Rounding a value ``v``
by ``n`` bits is ``floor((v + 2^(n-1)) / 2^n)``, which is an arithmetic
right shift after adding half. Saturation to 16 bits clamps to
[-32768, 32767]. Where this document writes ``sat16(...)`` it means
saturation of the exact integer inside.

Tone and bin mapping
~~~~~~~~~~~~~~~~~~~~

Tone ``k`` (0 to 287) is FFT bin ``(k + 368) mod 512``. Tones 0 to 143 are
bins 368 to 511 and tones 144 to 287 are bins 0 to 143. The other 224 bins
are out of band. They are zero at the inverse FFT input and dropped at the
forward FFT output. Precoding group ``g`` of tone ``k`` is ``k / 48`` (six
groups of four resource blocks).

Transform
~~~~~~~~~

One engine serves both directions. It takes the 512 input samples in
bit-reversed order and gives the output in natural order. Input sample
``n`` of a frame (in time) is element ``br(n)`` of the transform input,
where ``br`` reverses the nine bits of the index.

The arithmetic is a radix-2\ :sup:`2` decimation-in-time transform in nine
radix-2 stages, ``s = 0`` to ``8``, with span ``h = 2^s``. The array ``a``
holds the frame in arrival order (bit-reversed). Each stage does, in order:

1. Twiddle multiply, before stages 2, 4, 6 and 8 only. Before stage
   ``s`` = 2, 4 or 6, element ``i`` with ``r = i mod 4h``, quarter
   ``q = r / h`` and ``k = r mod h`` is multiplied by ``W(m)`` with
   ``m = e * 128 / h`` and ``e`` = 0, ``2k``, ``k`` and ``3k`` for
   ``q`` = 0, 1, 2 and 3. Before stage 8, element ``i`` with
   ``i >= 256`` is multiplied by ``W(i - 256)``.
2. Trivial rotation, in stages 1, 3, 5 and 7 only. The lower element ``i``
   of a pair (``i mod 2h >= h``) whose offset ``(i mod 2h) - h`` is at
   least ``h/2`` is multiplied by ``W(128)``.
3. Butterfly. For every ``i`` with ``i mod 2h < h``, with ``u = a[i]`` and
   ``v = a[i + h]``, ``a[i] = sat16(round1(u + v))`` and
   ``a[i + h] = sat16(round1(u - v))``, where ``round1(x)`` is
   ``floor((x + 1) / 2)``, applied to I and Q apart.

After stage 8, ``a`` holds the output in natural order, scaled by 1/512.

``W(m)`` for ``m`` = 0 to 511 is ``exp(-2 pi j m / 512)`` for the forward
transform and ``exp(+2 pi j m / 512)`` for the inverse one. Four values are
exact and take no multiplier:

- ``m = 0``: the sample passes unchanged.
- ``m = 256``: both parts are negated, with saturation (``-(-32768)`` gives
  32767).
- ``m = 128``: forward ``(I, Q) -> (Q, sat16(-I))``, inverse
  ``(I, Q) -> (sat16(-Q), I)``.
- ``m = 384``: forward ``(I, Q) -> (sat16(-Q), I)``, inverse
  ``(I, Q) -> (Q, sat16(-I))``.

Every other ``m`` uses a table of 16-bit constants
``c(m) = floor(32768 cos(2 pi m / 512) + 0.5)`` and
``s(m) = floor(32768 sin(2 pi m / 512) + 0.5)``, computed in IEEE double
precision. The twiddle is ``(wr, wi) = (c(m), -s(m))`` forward and
``(c(m), s(m))`` inverse, and the product is

- ``I' = sat16(round15(I * wr - Q * wi))``
- ``Q' = sat16(round15(I * wi + Q * wr))``

with ``round15(x) = floor((x + 2^14) / 2^15)``. The table is generated by
the model (``model/twiddle.py``) into ``rtl/cfr_twiddle.vh``. The hardware
table holds the first octant only, ``m`` = 0 to 64; every other angle is
folded into it by the quadrant turn and the mirror ``c(128 - m) = s(m)``, so
the entries for ``m`` above 64 are never read.

Clipper
~~~~~~~

For each time sample ``x = (I, Q)`` of an inverse transform in an iteration:

- ``P = I^2 + Q^2`` (unsigned, 32 bits) and ``mag = isqrt(P)``, the floor of
  the square root.
- If ``mag <= C``, the clip level, the sample is unchanged and the residual
  is zero.
- Otherwise ``scale = floor((floor(C * 2^16 / mag) + 1) / 2)``, the clip
  scale with 15 fractional bits, and the clipped sample is
  ``y = (sat16(round15(I * scale)), sat16(round15(Q * scale)))``.
- The residual is ``r = y - x`` per part, and the gained residual is
  ``sat16(r * 2^G)`` per part.

``C`` is the 16-bit clip level and ``G`` the residual gain (0 to 9, default
5), both sampled at the start of the symbol.

Distortion
~~~~~~~~~~

The forward transform of the gained residual gives bins ``F``. Each in-band
bin is returned to grid scale as ``D = sat16(F * 2^(9 - G))`` per part and
is the distortion of its tone for that antenna.

Projection
~~~~~~~~~~

For user ``u``, antenna ``a`` and tone ``k`` in group ``g``, with
coefficient ``c = c[a][g][u]``:

- ``pI = DI * cI - DQ * cQ`` and ``pQ = DI * cQ + DQ * cI``
- ``t = (sat16(round11(pI)), sat16(round11(pQ)))`` with
  ``round11(x) = floor((x + 1024) / 2048)``

The current error of user ``u`` on tone ``k`` is accumulated over the
antennas in order 0 to 15: the first antenna writes ``e = t``, and each
later one ``e = sat16(e + t)`` per part.

Budget check and tone scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget of user ``u`` is ``B = floor(Pref * K / 65536)``, where ``Pref``
is the user's 32-bit reference power and ``K`` is 2007, 1024, 419 or 80 for
modulation code 0 (QPSK, 17.5% EVM), 1 (16QAM, 12.5%), 2 (64QAM, 8%) and 3
(256QAM, 3.5%). Both are sampled at the start of the symbol.

Once the current error ``e`` of all four users on tone ``k`` is complete,
with ``m`` the user's cumulative error (zero in the first iteration):

- ``A = mI^2 + mQ^2``, ``X = mI * eI + mQ * eQ`` and ``E = eI^2 + eQ^2``
- scale ``s`` (0 to 8, in eighths) passes for the user when
  ``64 A + 16 s X + s^2 E <= 64 B``, an exact integer test of
  ``|m + (s/8) e|^2 <= B``
- the tone scale is the largest ``s`` that passes for all four users, and
  0 if none does
- the cumulative error becomes ``m' = sat16(m + round3(s * e))`` per part,
  with ``round3(x) = floor((x + 4) / 8)``

The tone scale of the first iteration is ``s1`` and of the second ``s2``.

The test bounds each user's error on the grid that goes out wherever no
error sum, cumulative error or grid update saturates. Grid values near full
scale can exceed the budget, because the test then works on the saturated
error and not on the error that the output carries.

Grid update
~~~~~~~~~~~

The next pass reads the working grid ``X`` and the distortion grid ``D``
and applies ``X' = sat16(X + round3(s * D))`` per part before the inverse
transform. The second iteration writes ``X'`` back to the working grid. The
first iteration reads no distortion grid and uses ``X`` unchanged. The final
pass applies ``s2`` and ``D2`` and streams the inverse transform of the
result out without clipping.

Data flow and units
-------------------

A symbol runs two iterations and a final pass. In each iteration every
antenna goes through an inverse FFT, the clipper and a forward FFT, which
gives its distortion on the 288 tones. The MAC lanes project that
distortion onto the four users as it leaves the FFT. The budget unit
follows the last antenna tone by tone.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - function
   * - grid sequencer
     - ``cfr_grid_seq``
     - 1
     - slot schedule, grid input writes, grid macro arbitration and write
       buffers, SEC-DED, hold, output merge
   * - transform lane
     - ``cfr_lane`` (``cfr_fft``, ``cfr_clip``)
     - ``LANES``
     - 512-point radix-2\ :sup:`2` single-path delay feedback engine for both
       directions, clipper
   * - user-error MAC lane
     - ``cfr_mac``
     - 4
     - one complex multiply-accumulate per cycle, one lane per user
   * - coefficient register file
     - ``cfr_coef_rf``
     - 1
     - 96 entries of 24 bits, four read and two write ports, standard cells
   * - budget check and rescale unit
     - ``cfr_budget``
     - 1
     - one tone per cycle for all four users, tone-scale table
   * - coefficient loader
     - ``cfr_coef_load``
     - 1
     - coefficient stream into the two slots of the coefficient memory,
       slot swap, register file loading
   * - register bank
     - ``cfr_csr``
     - 1
     - AXI4-Lite registers in ``clk_cfg``

The engine takes its input in bit-reversed order and gives natural order.
The inverse transform therefore reads the working grid at bit-reversed bin
addresses and streams natural time order to the clipper, and the final pass
streams natural order to the output. The forward transform needs
bit-reversed time order, so the clipper's residual is written to a 512-word
reorder buffer and read back at bit-reversed addresses. Because the forward
transform works on the residual, its in-band output is the distortion
itself, and the original grid is not read again.

The engine tolerates gaps in its input. Each stage moves its delay line and
its position counter only on a valid input sample, while the pipeline
registers between stages run freely. A gap at the input therefore leaves
the engine as a gap of the same length, P cycles later, where P is the
engine's pipeline depth. The second half of a frame leaves the last stage
only while the next frame's first half enters it, so idle and drain slots
feed the engine 512 zero samples, whose output is discarded.

Schedule
~~~~~~~~

A slot is ``512 + 16`` cycles: a gap of 16 cycles in which the lanes read
nothing, then 512 reads. The gap lets the last residual of an inverse
transform reach the reorder buffer before the forward transform that follows
two slots later reads it, whatever the pipeline depths of the engine and
the clipper up to 64 cycles. Because the gap is even, consecutive in-band
bins still reach the accumulators in cycles of opposite parity.

Each lane runs its eight antennas ``a0`` to ``a7`` (global antennas
``2 * ai + lane``) in this order, one entry a slot:

.. list-table::
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - ...
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - lane 0
     - I a0
     - I a1
     - F a0
     - I a2
     - F a1
     - ...
     - I a7
     - F a6
     - idle
     - F a7
     - drain
     -
   * - lane 1
     -
     - I a0
     - I a1
     - F a0
     - I a2
     - ...
     - F a5
     - I a7
     - F a6
     - idle
     - F a7
     - drain

``I`` is an inverse transform read from the grid and ``F`` a forward
transform read from a reorder buffer. A lane's distortion leaves the engine
in the slot after its ``F``, so lane 0 feeds the MAC lanes in odd slots and
lane 1 in even slots, and the MAC lanes see global antennas 0 to 15 in
order. An iteration takes 19 slots (10,032 cycles). The budget step follows
the last distortion tone by tone. The next iteration starts once the budget
unit has written the last tone scale.

The final pass has no forward transform and no MAC traffic, so both lanes
run it together: ``I a0`` to ``I a7`` and a drain, nine slots.

The first iteration starts once antenna 0 is loaded, the active coefficient
slot is complete and the enable bit is set. Before each slot of the first
iteration, both lanes wait at the slot boundary until every antenna that
the slot reads is completely written, so a grid input slower than one beat
a cycle never lets a lane overtake it. The next symbol's first beat is
accepted once the final pass has read the last grid word of the current
symbol. The next symbol's first iteration starts once the final pass has
drained.

With no holds a symbol takes about 25,200 cycles from its first grid beat
to its last output beat (47 slots of 528 cycles, the 144 cycles that load
antenna 0, the read and lane depths after each iteration and the final
pass, two budget tails and the output pipeline), against the limit of
26,000. The reference model computes the figure exactly for its schedule
(``model/schedule.py``). With a read depth of 3, a lane depth of 48, a
budget tail of 32 and an output depth of 8 cycles it gives 25,185 cycles.

With one lane, lane 0 runs all sixteen antennas in the same pattern with an
iteration of 34 slots, and a symbol takes about 45,200 cycles (45,249 in
the reference model's schedule with the same depths).

Hold
~~~~

One registered hold, decided a cycle ahead, freezes both lanes, the MAC
lanes and the accumulator read-modify-write together. It is raised when a
write buffer of a grid macro or the output FIFO could overflow in the next
cycle, and while the lanes wait at a slot boundary for input. The lanes'
MAC windows therefore never overlap, and the odd write-back latency of the
accumulators is counted in active cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - contents
   * - ``u_grid_mem[0..5]``
     - ``fakeram7_2048x39``
     - 6
     - macros 0 to 2 serve lane 0 (even antennas) and 3 to 5 lane 1 (odd
       antennas); with one lane, lane 0 uses both groups
   * - ``u_acc_cur[0..1]``
     - ``fakeram_256x128``
     - 2
     - current error of even and odd tones, four users of 16-bit I/Q a word
   * - ``u_acc_cum[0..1]``
     - ``fakeram_256x128``
     - 2
     - cumulative error of even and odd tones, same format
   * - ``u_coef_mem``
     - ``fakeram_256x128``
     - 1
     - two coefficient slots, four users' coefficients of one antenna and
       group a word
   * - ``u_lane[l].u_delay256``
     - ``fakeregfile_128x64``
     - 1 a lane
     - engine delay of 256 samples, two samples a word
   * - ``u_lane[l].u_delay128``
     - ``fakeregfile_64x64``
     - 1 a lane
     - engine delay of 128 samples, two samples a word

Grid words are 32-bit samples with a (39,32) SEC-DED code. A single-bit
error is corrected and counted, and a double-bit error is counted and
flagged, and its data bits are used as read. In grid macro ``m`` of a lane,
the working grid holds tones with ``k mod 3 = m`` (word
``96 * ai + k / 3``) and the distortion grid tones with
``(k + 1) mod 3 = m`` (word ``768 + 96 * ai + ((k + 1) / 3) mod 96``), so the two reads of one tone fall in
different macros. The two reorder buffers of 512 words are striped over the
three macros by time index (macro ``n mod 3``, word
``1536 + 171 * b + n / 3`` for buffer ``b``). Writes wait in a write buffer
of four entries per macro for a free cycle. Reads have priority, because
they feed the engine on a fixed schedule. Input writes from the grid stream
take any cycle left free and hold ``grid_tready`` low otherwise.

The current-error words are read and written once per in-band distortion
sample. Consecutive in-band bins alternate between the even and the odd
macro, and the write-back latency is odd, so no single-port macro is read
and written in the same cycle. The budget unit uses the same scheme on the
cumulative macros. The tone-scale table (288 entries of 4 bits, two read
ports) is flops in the budget unit. Every macro output is registered before
any logic.

The coefficient register file holds, for each lane, the current and the
next antenna's 24 coefficients (six groups by four users). It is loaded
from the coefficient memory at two entries a cycle while the current
entries are read. Entries for the first antennas of a symbol are loaded
only after the slot swap at that symbol's start. Each read port serves one
user and takes exactly one cycle from its address register to the MAC
operand register.

All macros use the kit's views, which are typical only. Timing through them
carries the 10% derate that sign-off applies, and macro timing and power in
these documents are estimates. The project writes its own behavioural
models of ``fakeregfile_128x64`` and ``fakeregfile_64x64``, whose shipped
models have the wrong ports.

Floorplan
---------

The outline is a rectangle with a width to height ratio of 1.5, sized so
that the standard cells of the synthesized netlist and all macros fill 63%
of the core. The macros take about 28,400 um2 (six grid macros of 20.3 by
166.6 um, five 256x128 macros of 16.7 by 84.0 um and four register files
of 8.4 by 33.6 or 28.0 um). The fixed flops alone (8,128 in the engine
delays, 2,304 in the register file, 1,152 in the tone scales and about
1,100 at macro outputs) take about 4,600 um2 as scan flops, so about
14,500 um2 of cells give a core near 320 um by 213 um. The first synthesis
fixes the figure (Floorplan derivation below is updated from it).

Every macro has all its signal pins on one vertical edge on M4. Macros keep
R0 or MY so that those pins stay horizontal. The floorplan is a row of
columns from west to east.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - lane 0 memories
     - ``u_grid_mem[0]`` (MY) and ``u_grid_mem[1]`` (R0) with their pin
       edges facing one shared channel, then ``u_grid_mem[2]`` (MY) facing
       the lane
   * - lane 0 logic
     - engine with its two delay macros, clipper, lane addressing and
       SEC-DED
   * - west accumulators
     - ``u_acc_cur[0]`` above ``u_acc_cum[0]``, MY, pins facing the MAC
       array
   * - centre
     - ``u_coef_mem`` and the coefficient loader at the north edge under
       the coefficient pins, register bank beside them, then
       ``cfr_coef_rf`` in one fenced region with the four MAC lanes around
       it, the budget unit and the sequencer below
   * - east accumulators
     - ``u_acc_cur[1]`` above ``u_acc_cum[1]``, R0, pins facing the MAC
       array
   * - lane 1 logic and memories
     - mirror image of lane 0, with ``u_grid_mem[3..5]`` at the east edge

Each channel's width is derived from its pin count, its hold buffers (up to
five for each macro input, since the macros need 50 ps of hold) and its
output registers, and is at least 14 um so that its rows get taps. The grid
input enters on the west edge beside lane 0, and its writes to lane 1's
macros cross the core on a registered bus. The output merge sits at the
east edge, and lane 0's samples reach it the same way. Signals cross macros
on M5 to M7.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
   * - ``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``
     - north, centre
   * - ``grid_*``
     - west
   * - ``coef_*``, ``cfg_*``
     - north
   * - ``out_*``
     - east
   * - ``scan_*``
     - south

Signal routing uses M1 to M7. M8 and M9 carry only power.

Clock, power and test
---------------------

The clock enters at the centre of the north edge and reaches a root buffer
at the core centre. Each unit (each lane, the MAC array with the register
file, the budget unit, the sequencer and the loader) has one clock gate next
to the root. Every gate but the sequencer's is off whenever its unit is
idle, and the sequencer's gate stays open. Register enables below
that become clock gates in synthesis. Together they put at least 90% of
flops behind a gate. Insertion delay must stay within 380 ps (450 ps for
``clk_cfg``) and skew within 60 ps. ``clk_cfg`` is balanced to ``clk``
within 60 ps at the registers that exchange data. The SRAM clock pins hang
on the register tree.

The power grid uses the M1 and M2 rails, sparse straps on the intermediate
layers to reach them and the macros' M4 pins, and a mesh on M8 and M9. The
four FFT delay register files draw about ten times the current density of
the logic on an 8.36 um wide macro, so each has a grid of its own: M7 and
M6 straps at 2.16 um pitch under the M8 mesh and M5 straps at 1.08 um pitch
down to every M4 pin.
Static drop is held to 3% per rail at the workload's power, with 3.0 mW per
grid macro, 2.0 mW per 256x128 macro and 1.0 mW per two-port macro added.
The feed points are a regular bump array on the M9 straps. Flops use LVT,
SLVT is used only on paths that need it and stays below 35% of cells, and
RVT serves where slack allows. The clock tree is built from SLVT buffers,
and the delay chains of ``clk_cfg`` and the memories from LVT buffers
(Flow).

Scan uses 24 chains, balanced by flop count and stitched by placement after
the first global placement. The ``clk_cfg`` flops form their own chain, and
a lockup latch sits where a chain changes clock. The reset synchronizers are
not scanned, no chain ends on a synchronizer stage, and clock gates take
``scan_en`` on their test enable, which is buffered as a tree. SRAM chip
enables are held off while ``scan_en`` is high. The flow repairs hold with
``scan_en`` left free, because a gate whose test enable is held at 1 passes
no edge in the timer and would hide its flops from shift-mode repair.

Timing
------

The block is one flat level, so sign-off's own timing is its flat timing.
Timing is closed at SS (0.63 V, 100 C) for setup and at FF for hold, with 5%
OCV derates on cells and nets, 10% on the macros whose views are typical
only, 20 ps of setup and 8 ps of hold uncertainty, and the port budgets of
the interface (grid inputs 45%, coefficient inputs 50%, AXI4-Lite inputs 50%
of the ``clk_cfg`` period, ``out_tready`` 45%, outputs 40% of their clock's
period), counted from the mean clock arrival at the registers. Paths between
``clk`` and ``clk_cfg`` carry 30 ps more uncertainty in both directions for
the skew allowed between the two clock ports.

Floorplan derivation
--------------------

The figures below come from the layout flow's reports of run 014 (runs
table), whose floorplan equals that of run 013. The cell area is that of the synthesized netlist with every plain
flop counted as its scan twin (25,091 um2), and the macros take 28,374 um2.
At 63% utilization and a width to height ratio of 1.5 the core is
356.778 by 237.870 um (84,867 um2), on whole sites and rows, and the die
adds a margin of 2.16 um (eight rows) on each side, 361.098 by 242.190 um
(87,454 um2). After the ECO the standard cells take 28,175 um2, and cells,
taps and macros fill 67.0% of the core.

The die must stay within the outline frozen with the RTL, 87,500 um2 (a goal
of the limits), because chip integration plans against it. The floorplan
stage stops when the derived die is larger, so a change that adds cell area
must fit at a higher utilization inside the same outline.

The columns are set from west to east. The grid memories take their own
widths and the accumulator columns the width of a 256x128 macro. The rest
of the width is shared by the two lane columns and the centre in proportion
to the cell area of each (the lanes with their delay macros, the centre
with everything else and the coefficient memory), except that the centre
never gets less than the coefficient memory plus a tapped channel on each
side.

.. list-table::
   :header-rows: 1

   * - column
     - west edge (um)
     - width (um)
     - cell area (um2)
   * - lane 0 memories
     - 2.160
     - 82.806
     -
   * - lane 0 logic
     - 84.966
     - 39.204
     - 6,321
   * - west accumulators
     - 124.170
     - 16.720
     -
   * - centre
     - 140.890
     - 79.318
     - 12,772
   * - east accumulators
     - 220.208
     - 16.720
     -
   * - lane 1 logic
     - 236.928
     - 39.204
     - 6,321
   * - lane 1 memories
     - 276.132
     - 82.806
     -

The channel between the facing pin edges of two grid memories must turn
182 signal pins up to M5. At half of the M5 tracks that takes 17.47 um,
against 0.66 um for the output flops and five hold buffers for every
memory input. With a pin-edge halo of 2.16 um on each side the channel is
21.82 um wide, which leaves rows of more than 14 um for taps. The delay
memories stand on the south edge of each lane column, stacked, with their
backs to the accumulator column and their pins facing the lane. The
coefficient memory stands in the middle of the centre. The accumulators
and the coefficient memory stand 2.16 um (``north_channel``) below the north
core edge rather than flush with it: flush, the core margin above them left
only M6 and the margin's 2.4 um for the horizontal wires that the register
port's pins over them need, and global routing of run 013 ended with 7
gcell edges over capacity at the north end of ``u_macs.u_acc_cur[0]``
(run 014 of the runs table).

A memory whose M4 pins would lie between M4 tracks is moved down by less
than one track (0.048 um), because the router reaches those pins only on
tracks. In run 008 the accumulators and the coefficient memory moved by
0.042 um and the two smaller delay memories by 0.006 um. Lane 0's larger
delay memory stands one site (0.054 um) west of the column edge, where the
router could not reach its pins, and the back-to-back grid memories stand
one site apart, since a gap under a site leaves their M4 shapes too close.

Every memory has a halo of 2.16 um on its pin edge and 1.08 um on the
other edges. Rows are cut around the macros by the 1.08 um halo, and row
pieces shorter than 14 um are dropped, so no cell lands where no tap can
reach it. A gap narrower than 14 um between two macros that overlap
vertically is covered by a placement blockage.

The coefficient register file is fenced in an exclusive region of its cell
area at a density of 0.55, centred in the centre column just below the
coefficient memory (41.9 um square in run 006).

The pins follow the interface table. Side edges carry their pins on M4 and
the north and south edges on M5, the lowest layers that run across each
edge above the rails and the cells' own M1 to M3 shapes. Each interface is
spread evenly over the parts of its span that no memory near its edge
covers: on the north and south edges a memory closer to the core edge than
``channel_min`` keeps the pins out of its width and its pin halo on either
side. The grid and output streams lie above the
grid memories, the register port west of the north centre and the
coefficient stream east of it, the scan ports along the south edge between
the two memory blocks.

The power grid has M1 and M2 rails, M5 straps (0.12 um at 5.4 um) that
reach the rails and cross the memories' M4 supply pins, M6 straps
(0.288 um at 10.8 um), M7 straps (0.544 um at 21.6 um) and an M8 and M9
mesh of 1.6 um straps at 10.8 um, with supply pins on M9. The V6 and V8
cut pitches are 0.078 and 0.114 um. The bumps form a 40 um square array of
alternating VDD and VSS over the M9 straps, each feeding its net's straps
under a 16 um pad (sign-off's power sources).

Flow
----

The flow is run by make from the repository root, and every stage reads
the database of the stage before and writes its own, with a DEF beside it.
A stage is redone when the content of one of its inputs changes. The tools
and their options are named in ``tools/``, whose README says which tool
runs each step.

Synthesis and every layout stage run on 8 threads, a count that the tools
include pins and that make's command line cannot change, in CI and in
``make signoff`` as anywhere else. Rebuilds from empty folders at 4 and at 8
threads gave the same DEF at every stage (run 014), so the layout does not
depend on the count; it is pinned so that it never can, and 8 is the
fastest count that leaves room on the machine for a second run beside it.
The moves of run 013's figures with unchanged settings came from inputs,
not from the thread count or from what ran before: the grid over the
register files changed what placement repair does from its first buffering
step on, since repair reads the supply rails, and the scan stitch change
between runs 010 and 011 changed one chain's last two flops and with them
the first repair step (run 014).

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - synthesis
     - ``tools/synth.tcl``
     - SS Liberty of LVT, RVT and SLVT, registers kept as written, unit
       hierarchy kept in the names, clock gates on enables
   * - floorplan
     - ``flow/floorplan.tcl``
     - core from the cell and macro area, rows and tracks
   * - macros
     - ``flow/macros.tcl``
     - columns, macro places and orientations, halos, blockages, taps
   * - pins
     - ``flow/pins.tcl``
     - ports by interface and edge
   * - power grid
     - ``flow/pdn.tcl``
     - rails, straps, mesh, supply pins and the bump report
   * - scan swap
     - ``flow/scan_swap.tcl``
     - plain flops become scan flops, inferred clock gates take ``scan_en``
   * - global placement
     - ``flow/global_place.tcl``
     - timing-driven placement with the register file fenced
   * - scan stitching
     - ``flow/scan_stitch.tcl``
     - 24 chains by location, lockup latch, end inverters
   * - placement
     - ``flow/place.tcl``
     - port buffers, design and setup repair, legal placement, reports
   * - clock tree
     - ``flow/cts.tcl``
     - unit gates at the core centre, both trees, memory clocks and
       ``clk_cfg`` balanced to the ``clk`` registers, port budgets read
       again, setup and hold repair
   * - global route
     - ``flow/route_global.tcl``
     - M2 to M7, repair on routed wires, antenna check, route guides
   * - detailed route
     - ``flow/route_detail.tcl``
     - eight threads, violation report
   * - finish
     - ``flow/finish.tcl``
     - fill around the taps, extraction and final timing at SS and FF
   * - GDS
     - ``flow/gds.py``
     - the finished DEF merged with the cells' own layouts

``make synth floorplan place`` runs the stages through placement and
``make picture`` draws the placed layout. ``make cts``, ``route_global``,
``route``, ``finish`` and ``gds`` take it on to the GDS, ``make congestion``
routes the placed layout globally and draws the router's congestion map,
and ``make clock-check`` (``clock-check-routed`` on the extracted layout)
measures both trees at SS, TT and FF against the limits of Clock, power and
test. ``make equivalence`` proves the
placed netlist equal to the RTL with ``scan_en`` held at 0
(``equivalence-routed`` the routed one), ``make check``
holds the layout to the floorplan and scan targets, ``make early`` runs
sign-off's constraint and tap checks on the placed layout, and ``make ci``
runs all that CI runs. The flow reads ``constraints/cfr_func.sdc`` with
``scan_en`` left free (``cfr_scan_free``), so that placement and repair
time the shift paths through open clock gates too.

Every plain flop but the reset synchronizers' becomes its scan twin after
the power grid, and the test enables of the clock gates that synthesis
inferred are joined to ``scan_en``. The chains are stitched after global
placement. Flops of both clocks are ordered along a Hilbert curve over the
die, the ``clk`` flops are cut into 23 chains of consecutive flops, and the
``clk_cfg`` flops form the last chain, topped up with the ``clk`` flops
nearest its end behind a lockup latch (``DLLx1``, open while the
``clk_cfg`` clock is low). Every scan flop drives its scan output from
``QN``, so each stage inverts. A chain with an odd number of flops gets an
inverter before its ``scan_out``, and every chain then shifts out what it
was given. No chain ends on a reset synchronizer. The chains are listed in
``build/flow/reports/scan_chains.txt`` for the tester and the scan flush.
``scan_en`` gets its buffer tree from the placement repair.

The six unit clock gates are moved to the core centre before the tree is
built, and the tree is built from the two clock ports with buffers of
``BUFx4`` to ``BUFx16f`` (``BUFx24`` at the root) and clock wires estimated
on M5. The memory clock
pins are taken off their nets while the tree is built, because the builder
would otherwise give the memories a tree of their own. Each memory then gets
a buffer of its own fed one level above the register leaf nearest to it, and
``BUFx8`` buffers are added in front of it until it arrives with the mean of
the ``clk`` registers. ``clk_cfg`` gets a chain of ``BUFx2`` at its port
until its registers arrive with the ``clk`` registers, since the builder
times the two trees apart.

A gate at the root closes its enable almost a whole insertion delay before
the registers that launch it, so every unit gate's enable starts at
registers. The coefficient stream reaches ``u_cg_coef`` only through a
register of ``coef_tvalid`` on the free clock (run 008 showed the direct
path 56 ps short at SS). The setup repair that follows may delay unit gates
a little for their enables.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the built tree, and setup and then hold are repaired
with ``scan_en`` free and 5 ps of hold margin at FF. Global routing uses M2
to M7 with capacity held back by 15% on M3 and 10% on the other layers, the
figures that left no overflow after the tree (runs 007 and 008), and it
stops the stage if any edge overflows. The technology LEF has no antenna rules, so
the antenna check finds nothing by construction.

After detailed routing an ECO stage extracts the wires and repairs setup
and hold at SS, TT and FF together, with 3 ps of setup and 10 ps of hold
margin, and routes the changed nets again; fill follows in the finish
stage. Sign-off extracts on its own and, on run 008, saw hold misses of up
to 15 ps that the flow's own timing did not show. LVT tree buffers gave
407 ps of insertion delay at SS on run 010 against 380 ps, hence the SLVT
tree.

RTL freeze
----------

The RTL is frozen at commit e828591 (coefficient gate enable from
registers only, twiddle table cut to its first octant). A later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a
failing test, written in its commit message and in the record of the run
that shows it.

Release 1.2 ECO
---------------

Release 1.2 is release 1.0's layout with one functional ECO, which adds
``LIMITED_TONES`` (Llanquihue-CFR interface, Registers) and repairs four
faults of the frozen RTL. The RTL of release 1.0 stays frozen.
``eco/rtl.patch`` (functional ECO 1) and then ``eco/rtl_repair.patch``
change a copy of it that make builds under ``build/eco/src``.

Functional ECO 1:

- The budget unit counts the tones whose tone scale is below 8 (no user
  passes scale 8) as each scale is written to the tone-scale table. The end
  of an iteration (``budget_done``) moves the first iteration's count to a
  holding register, and the end of the second moves both counts to an
  18-bit output and inverts a toggle. A symbol start clears the count, so a
  symbol that is aborted between its iterations leaves nothing behind.
- The status unit queues each pair of counts from the toggle to the
  symbol's ``symbol_done`` in two entries and loads ``LIMITED_TONES`` from
  the head of the queue in the same cycle as ``SYMBOL_COUNT``. Two entries
  are needed because the next symbol can finish both iterations while the
  last beats of the previous one wait in the output FIFO under
  backpressure. A third cannot arrive, because the symbol after that one
  starts its first iteration only once the next symbol's final pass has
  drained, which needs the previous symbol's last beat to have moved. An
  assertion checks both bounds. Only a reset of ``clk`` clears the queue
  and the register.
- The register bank reads it at word address 0x017 like the other
  ``clk`` counters, as a stable value.

Repairs:

- The status unit issues ``clear_core_reset`` only while ``core_reset``
  is set. The coefficient loader, which acts on every pulse, then cannot
  restart its beat count or start a discard under a set in progress.
- The schedule tells the feeds when to start a slot's reads (``slot_ready``,
  now a registered pulse) in the cycle after it starts counting the slot's
  gap, instead of letting each feed test the loaded antenna count a cycle
  later. A framing error that clears the count in the gap's first cycle
  then leaves a slot whose reads were issued, and the abort at the next
  slot start discards it as before.
- An iteration has ``2 * N + LANES + 1`` slots (``N = 16 / LANES``): 19
  with two lanes as before, and 34 with one lane, which has no second lane
  one slot behind. The ``LANES = 2`` netlist does not change.

The ECO adds 96 registers (55 for ``LIMITED_TONES``, 40 for its queue and
the toggle, one for ``slot_ready``) and moves no existing one.

The ECO takes release 1.0's finished database (``build/flow/13_finish``)
through five stages of its own in ``build/eco``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - cones
     - ``eco/cones.py``
     - both synthesized netlists simulated on the same 8,192 random words
       per net, with every register, macro and input port given a word of
       its name; a register whose data or clock-gate enable differs, or
       whose new data cone reads a new register, is changed; the fan-in
       cones of the changed and new registers, and the new enables of the
       clock gates in front of changed registers, are written from the
       patched netlist, up to registers, macros and ports
   * - patch
     - ``eco/patch.tcl``
     - fillers out and every other cell held, the cones built with new flops
       as scan flops, changed registers and clock gates moved to their new
       data and enables, the old
       cones swept once nothing reads them, every new load on a signal of
       the start taken from the nearest copy of it behind buffers and
       inverter pairs, scan enables from the nearest branch, the new flops
       of each unit joined to the chain after the nearest ``clk`` flop, and
       only new cells legalized; a new flop's clock pin joins the leaf net
       of a kept flop of its unit and a new clock gate the net of a kept
       gate, and new gates that would be more than half a leaf net's kept
       loads take a clock buffer of their own on that leaf buffer's input
       net, so that their flops stay within the tree's skew
   * - route
     - ``eco/route.tcl``
     - wires cleared on the nets whose pins changed, incremental global
       route, detailed route
   * - repair
     - ``eco/repair.tcl``
     - extraction at SS, TT and FF and the router's repair loop with the
       margins of release 1.0 (3 ps setup, 10 ps hold), every start cell
       and every start net but those the patch changed held
       (``dont_touch``)
   * - finish
     - ``eco/finish.tcl``
     - fill, final netlist and database

The GDS, the views and the project's checks are then built from
``build/eco/13_finish`` as for release 1.0.

Sign-off compares the ECO's final netlist with an ECO netlist
(``eco/netlist.py``, ``build/eco/netlist/cfr.v``): release 1.0's
synthesized netlist with the same patch, its new cells and nets, boundary
nets joined to the old nets that they name, clock pins to their peers'
clock nets, reconnected pins moved and the logic that they leave unread
swept. Outside the cones it is release 1.0's netlist, whose structure the
layout keeps, and it is proved equal to the patched RTL (``make
eco-netlist-equivalence``). A resynthesized netlist builds the budget
unit's carry-save logic afresh in another structure, which sign-off's
solver could not decide against the unchanged layout (run 023).

The ECO's own targets are goals of its sign-off configuration on the
frozen check's figures. No start cell may move (``cells_moved`` at most 0).
The patch brings in 653 cells (650 from the cones, two scan inverters and
one clock buffer),
and repair of the new paths may add up to half as many again, so
``cells_added`` is at most 1,000. The patch changes the pins of 988 nets.
Each repair buffer splits a net in two, and the incremental router may
move a few neighbours around congestion, so ``nets_rerouted`` is at most
2,200, a little over twice that.
