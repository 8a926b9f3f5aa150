Llanquihue-CFR integration
==========================

``cfr`` is delivered as one flat ASAP7 macro with its signal pins on M4 and
M5 at the die edge and its supply pins on M9. This document gives what the
chip around it needs to place, power and time it. Figures come from the
layout of run 014 (runs table), released as 1.0 and signed off whole by
run 019 (release notes); its outline is frozen with the RTL.

Release 1.2
-----------

Release 1.2 is release 1.0's layout with one functional ECO (runs 022 to
026). It adds the read-only register ``LIMITED_TONES`` at 0x05C
(Llanquihue-CFR interface, Registers), which software reads over the
register port, and repairs four faults of release 1.0's RTL that the
interface description now states as rules: ``clear_core_reset`` has no
effect while ``core_reset`` is clear, ``LIMITED_TONES`` holds the counts of
the last completed symbol under any output backpressure, a grid framing
error is handled as specified in every cycle of a slot, and the one-lane
configuration has 34 slots an iteration. Nothing else changes at the
ports: the outline, the pins, the supply straps, the bump array and the
port budgets are those of release 1.0, which sign-off's frozen check holds
against release 1.0's finished database (ports, pins, pin order, outline
and placement). Every figure of this document is release 1.0's unless this
section gives another.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
   * - LEF abstract
     - ``views/eco2/cfr.lef``, the same file as release 1.0's
   * - Liberty, SS and FF
     - ``views/eco2/cfr_SS_nldm.lib``, ``views/eco2/cfr_FF_nldm.lib``,
       written from the ECO layout as for release 1.0; the ports and their
       arcs are the same, with figures from the ECO's extraction
   * - GDS, netlist, SPEF and SDC
     - ``build/eco/cfr.gds`` and ``build/eco/views/`` (``make eco-gds
       eco-views``)
   * - scan chains
     - chain 10 holds 1,302 flops (38 of the budget unit's, one of the
       sequencer's and 57 of the status unit's new flops, the last two
       groups each followed by an inverter that keeps the chain's
       polarity), the other chains 1,206 or 1,207 as in release 1.0,
       29,048 flops in all; the listing is
       ``build/eco/reports/scan_chains.txt``
   * - clock insertion
     - latest ``clk`` arrival with the sign-off derates 343.3 ps at SS,
       263.5 ps at TT and 221.6 ps at FF, skew 49.4, 35.3 and 29.2 ps;
       ``clk_cfg`` 324.0, 239.9 and 193.0 ps (``make eco-clock-check``,
       run 026); the Liberty views give the insertion for balancing

Outline and orientation
-----------------------

The die is 361.098 by 242.190 um (87,454 um2, within the frozen outline of
87,500 um2), with its origin at the lower left corner. The core is inset by
2.16 um on every side, and the rows are horizontal at the kit's 0.270 um
row height.

The macro is placed in R0 only. Every flip or turn moves an interface off
the edge that the plan gives it (grid stream west, output stream east,
register port and coefficient stream north, scan south), puts the M4 and
M5 pins across their layers' direction when turned, and moves the M9
straps off the bump array that the drop analysis assumed.

Pins
----

Every port has one pin at the die edge, 0.024 um wide and reaching
0.084 um into the die, on the track grid of its layer. Positions are the
pin centres along the edge, from the die's origin (``views/cfr.lef`` has
each pin's shape).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span along the edge (um)
   * - north
     - ``cfg_*`` (AXI4-Lite register port, 107 pins)
     - M5
     - x 85.260 to 169.692, clear of the accumulator memory below
   * - north
     - ``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``
     - M5
     - x 179.052, 180.060, 181.068 and 182.028, within 2 um of the
       centre line
   * - north
     - ``coef_*`` (coefficient stream, 35 pins)
     - M5
     - x 191.436 to 217.596
   * - west
     - ``grid_*`` (grid stream, 67 pins)
     - M4
     - y 171.420 to 239.532, above the grid memories
   * - east
     - ``out_*`` (output stream, 71 pins)
     - M4
     - y 171.420 to 239.532, above the grid memories
   * - south
     - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - M5
     - x 88.860 (``scan_en``), 92.172 to 180.540 (``scan_in``), 183.804
       to 272.172 (``scan_out``)

Blockages and routing over the macro
------------------------------------

The abstract obstructs M1 to M8 over the whole die, except the pin access
at each signal pin on M4 and M5, and M9 everywhere but the supply straps,
with a keep-out around each strap. M9 is the kit's top metal, so the chip
routes no signal over the macro: every chip wire goes around it and meets
the pins at the edges. The macro needs no placement halo beyond its own
2.16 um margin; the chip's cells may abut the die edge where its own
router can still reach the pins.

Power
-----

The supply is one VDD and one VSS at 0.7 V typical (0.63 V at SS). The
macro's grid has M1 and M2 rails, M5, M6 and M7 straps, and an M8 and M9
mesh of 1.6 um straps at 10.8 um per net. Its supply pins are its 33 M9
straps for each net, which run from y 2.151 to 240.039 um: VDD centred at
x = 9.56 + 10.8 k um and VSS at x = 4.16 + 10.8 k um, k from 0 to 32.

The drop analysis of sign-off fed the grid from a bump array over the
macro, and the chip's bumps must stand where it assumed: a square array of
40 um pitch, 9 columns by 6 rows, centred on the die (first bump at
x 20.549, y 21.095 um), VDD and VSS alternating as a checkerboard with VDD
at the lower left, each 16 um pad feeding the M9 straps of its own net
that run under it. The 117 feed points of each net are listed under
``[power] sources`` in ``signoff/cfr_common.toml`` (written by
``scripts/bumps.py`` from the grid).

Fed so, the macro's own static drop at the workload is 2.42% of the
supply on VDD and 2.51% on VSS (runs 017 and 019, sign-off's ir check on the
finished layout, with the register files' own grid), against a limit of
3% per rail. The drops of the chip's grid and the macro's add, so the
chip's own grid and bumps may take only the remaining 0.58% on VDD and
0.49% on VSS down to these feed points to stay within 3% overall.

Clocks
------

``clk`` (1474.56 MHz) and ``clk_cfg`` (737.28 MHz) come from one root, the
second divided by two with rising edges aligned with the first. The two
clock ports must be skewed by 30 ps at most at the macro boundary, because
paths between the two domains are timed as synchronous with only that
allowance: the constraints add 30 ps of uncertainty between the clocks in
both directions on top of the 20 ps setup and 8 ps hold uncertainty within
each. Each clock is driven at its pin by a cell no stronger than
``BUFx2_ASAP7_75t_R``.

Insertion delay from each clock pin to the register and memory clock pins,
as the Liberty views give it for balancing the chip's tree (10 ps slew at
the pin, without on-chip variation), and the latest arrival with the
sign-off derates as ``make clock-check-routed`` measured it (run 014):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` Liberty min to max (ps)
     - ``clk_cfg`` Liberty min to max (ps)
     - ``clk`` latest derated (ps)
     - ``clk_cfg`` latest derated (ps)
   * - SS
     - 253.4 to 307.6
     - 277.0 to 296.6
     - 337.8
     - 322.6
   * - TT
     - no view
     - no view
     - 261.9
     - 238.8
   * - FF
     - 170.2 to 205.3
     - 168.9 to 179.8
     - 221.5
     - 192.3

``clk_cfg`` is balanced to ``clk`` inside the macro, so the chip balances
the two ports to each other and the pair to its own registers that talk to
the macro.

Port budgets count from the mean clock arrival at the registers inside the
macro. Inputs may arrive up to 45% of the ``clk`` period after the edge
(grid stream and ``out_tready``), 50% (coefficient stream) or 50% of the
``clk_cfg`` period (register port). Outputs are valid at most 40% of their
clock's period after the edge. Every port sees a load of 4 fF.

Resets
------

``rst_n`` (``clk`` domain) and ``rst_cfg_n`` (``clk_cfg`` domain) are
asynchronous and active low. Each enters its own synchronizer, so the chip
may assert and release them at any time; the wire from each port to its
synchronizer is bounded at 600 ps.

At power-on the chip starts both clocks, holds both resets low over at
least two rising edges of each clock, and releases them in either order.
The register bank then holds its reset values and ``STATUS`` reads 0x1
(``core_reset``). Software writes the configuration over the register
port, issues ``clear_core_reset``, which opens ``grid_tready`` and
``coef_tready``, and sets ``enable``. A later reset of one domain alone
acts as the interface description's Reset behaviour section says.

Test
----

``scan_en`` at 1 selects shift, in which both clock ports are driven by
the tester in phase at up to 200 MHz, as the shift constraints time it
(scan inputs and outputs with 40% of the period each). In functional use
``scan_en`` must be held at 0.

The 24 chains run from ``scan_in[i]`` to ``scan_out[i]``: 16 of 1,206
flops and 8 of 1,207, 28,952 flops in all. Chain 23 holds the 279
``clk_cfg`` flops first, then 928 ``clk`` flops behind a lockup latch
(``DLLx1``, open while ``clk_cfg`` is low). Every scan flop drives its scan
output from ``QN``, so each stage inverts; the eight chains of odd length
end in an inverter, and every chain shifts out what went in. Counting the
flops of a chain from ``scan_in`` and from 0, as the chain listing gives
them, an even-numbered flop holds the value shifted in and shifts out the
value it captured as they are, and an odd-numbered flop holds and shifts
out both inverted. The reset synchronizers are not scanned. The memories'
enables are held off while ``scan_en`` is high. The scan stitch stage
writes the chain listing to ``build/flow/reports/scan_chains.txt``.

Views
-----

``make views`` builds every view from the finished database
(``13_finish.odb``) into ``build/flow/views``; ``make views-update``
copies the LEF and both Liberty files into ``views/``, where they are
committed, and sign-off's rebuilt check compares the committed copies with
the ones just built in every whole run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is built
   * - GDS
     - ``build/flow/cfr.gds``
     - the finished DEF merged with the cells' layouts (``make gds``); the
       memories are their abstract views, with no layout inside
   * - LEF abstract
     - ``views/cfr.lef``
     - the layout tool's abstract of the finished layout, with the die as
       its size, the signal pins as pin placement made them, VDD and VSS
       on the M9 straps, and the obstructions above
   * - Liberty, SS and FF
     - ``views/cfr_SS_nldm.lib``, ``views/cfr_FF_nldm.lib``
     - the timing model of the extracted layout, each corner in a session
       of its own with only that corner loaded, from the functional
       constraints without ``set_driving_cell`` (a driving cell would be
       counted into every arc); setup and hold on every timed input with
       the sign-off derates, clock-to-output on every output, insertion
       delay on both clock pins, area (the die) and leakage at the corner
   * - netlist
     - ``build/flow/views/cfr.v``
     - the final Verilog netlist
   * - SPEF, slow and fast
     - ``build/flow/views/cfr_SS.spef``, ``cfr_FF.spef``
     - extraction of the finished layout; the kit has one set of extraction
       rules, so both come from it
   * - SDC, ``func`` and ``shift``
     - ``build/flow/views/cfr_func.sdc``, ``cfr_shift.sdc``
     - each mode's constraints as signed off, written out standing alone,
       with the clocks, uncertainty (30 ps between ``clk`` and ``clk_cfg``
       at the ports), derates, port budgets and exceptions

``make views-check`` holds the views to the layout: the LEF's size is the
die, and its pins are the RTL's ports, on the edges above and on the
layers that pin placement gave them; each Liberty file has the same pins
and directions; each file's input setup and hold and output clock-to-output
(latest and earliest) agree with the block's own extracted timing at that corner within 3 ps, a
tolerance that covers reading the model's tables between their load points
and no more (a wrong corner or a driving cell counted in moves an arc by
tens of ps); the FF view is faster than the SS view; and each written SDC
gives the same slack in every path group, clock pair and port as the
signed-off constraints. It failed on a LEF with one pin moved to the far
edge, on an FF view written with both corners loaded, and on written
constraints without the uncertainty between the clocks (run 014).

Sixteen ports have no arc in either Liberty file: the two low address bits
of each AXI4-Lite address, which the register port does not read, the
response codes, which are constant, and the top eight coefficient bits,
which the coefficient format leaves unread.

What rests on the memories' abstract views: the memories are black boxes in
the GDS and in sign-off's DRC and LVS, their timing views are typical only,
so the Liberty arcs of paths that touch a memory (none of the port arcs)
and the hold and setup inside the macro near them are estimates, and their
power is what their Liberty states.
