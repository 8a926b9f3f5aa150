003 Price of area in repair
===========================

After run 002 the placement repair stopped with 27,000 um2 of the core free
(99% of the cell area), because it priced 1% of period at 1.2% of area. The
core is sized by the plan's utilization and has the room, so the repair
hook now sets that price to 20%.

.. list-table::
   :header-rows: 1

   * - setting
     - placed WNS (ps)
     - placed TNS (ps)
     - design area (um2)
   * - default price (run 002)
     - -153.4
     - -153,302
     - 55,773
   * - 20% of area for 1% of period
     - -46.7
     - -5,487
     - 55,614
   * - same, synthesis at high effort
     - -94.7
     - -26,927
     - 54,797

The area did not grow: the repair traded the buffers it removed against
faster cells. A synthesis at high effort came out 48 ps worse after
placement, although its estimate was better, so the default effort stays.
The worst path is a twiddle multiplier row in lane 1 (-46.7 ps), in about
twelve XOR levels behind the conjugation select ``out_inverse``.
