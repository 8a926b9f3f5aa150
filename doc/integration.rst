Llanquihue-CFR integration
==========================

``cfr`` is delivered as one flat ASAP7 macro with its signal pins on M4 and
M5 at the die edge and its supply pins on M9. This document gives what the
chip around it must provide. Sizes are those of run 006 (runs table) and
follow the synthesized netlist, so they move with the RTL until the layout
is frozen.

Outline and pins
----------------

The die is 361.800 by 242.730 um, and the core is inset by 2.16 um on
every side. Every port has one pin, spread evenly along its span.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span
   * - ``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``
     - north
     - M5
     - the centre, within 2 um of it
   * - ``cfg_*``
     - north
     - M5
     - from the west end of the lane 0 logic to the centre
   * - ``coef_*``
     - north
     - M5
     - from the centre to the east end of the lane 1 logic
   * - ``grid_*``
     - west
     - M4
     - above the grid memories
   * - ``out_*``
     - east
     - M4
     - above the grid memories
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - between the two grid memory blocks

Signals route on M1 to M7 inside the macro. M8 and M9 carry only the
supply mesh, so the chip may route over the macro on M10 and above.

Clocks
------

``clk`` (1474.56 MHz) and ``clk_cfg`` (737.28 MHz) come from one root, the
second divided by two with rising edges aligned with the first. The two
clock ports must be skewed by 30 ps at most at the macro boundary, because
paths between the two domains are timed as synchronous with only that
allowance. Each clock is driven at its pin by a cell no stronger than
``BUFx2_ASAP7_75t_R``.

Inside the macro both clocks reach their registers after the insertion
delays below, taken from the extracted layout of run 008 (runs table) as the
latest derated arrival at a register or memory clock pin. ``clk_cfg`` is
balanced to ``clk`` inside the macro, so the chip balances the two ports to
each other and not to these figures.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (ps)
     - ``clk_cfg`` (ps)
   * - SS
     - 402
     - 393
   * - TT
     - 299
     - 285
   * - FF
     - 245
     - 224

Port budgets count from the mean clock arrival at the registers inside the
macro. Inputs may arrive up to 45% of the ``clk`` period after the edge
(grid stream and ``out_tready``), 50% (coefficient stream) or 50% of the
``clk_cfg`` period (register port). Outputs are valid at most 40% of their
clock's period after the edge. Every port sees a load of 4 fF.

Resets
------

``rst_n`` and ``rst_cfg_n`` are asynchronous and active low. Each enters
its own two-flop synchronizer, so the chip may assert and release them at
any time. The wire from each port to its synchronizer is bounded at 600 ps.

Power
-----

The supply is one VDD and one VSS at 0.7 V typical. The mesh on M8 and M9
has straps of 1.6 um every 10.8 um per net, and the supply pins are its M9
straps. The chip is expected to feed it from a bump array of 40 um pitch
with alternating VDD and VSS bumps of 16 um pads, which is the array that
sign-off's drop analysis uses.

Test
----

``scan_en`` at 1 selects shift, in which both clock ports are driven by the
tester in phase at up to 200 MHz. The 24 chains run from ``scan_in[i]`` to
``scan_out[i]`` with 1,206 or 1,207 flops each (run 006). Chain 23 holds
the ``clk_cfg`` flops first, then ``clk`` flops behind a lockup latch. Every
chain shifts out what went in, without inversion, although the flops
inside invert from stage to stage. Counting the flops of a chain from
``scan_in`` and from 0, as the chain listing that the flow writes gives
them, an even-numbered flop holds the value shifted in and shifts out the
value it captured as they are, and an odd-numbered flop holds and shifts
out both inverted. The reset
synchronizers are not scanned. The memories' enables are held off while
``scan_en`` is high. In functional use ``scan_en`` must be held at 0.
